// Group normalization statistics of the gate partition
// Every hidden value h is stored, two channels a word, in the normalization buffer of its step. When a head's
// sums S1 and S2 are final we form mean and q = rsqrt(var + eps), one head every two cycles through one
// multiplier and one adder, and keep them per buffer slot until the output of that step has been sent.
module lstm_gate_norm
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic h_valid,
  input  logic [1:0] h_lane,
  input  logic [5:0] h_row,
  input  logic h_slot,
  input  logic [31:0] h_value,

  input  logic sums_valid,
  input  logic [1:0] sums_head,
  input  logic sums_slot,
  input  logic sums_stream,
  input  logic [31:0] sum,
  input  logic [31:0] sum_squares,

  input  logic [31:0] norm_eps,

  output logic buffer_write_valid,
  output logic buffer_write_slot,
  output logic [6:0] buffer_write_address,
  output logic [63:0] buffer_write_data,

  output logic stats_done,
  output logic stats_done_slot,
  output logic stats_done_stream,
  output logic [1:0][HEADS-1:0][31:0] mean,
  output logic [1:0][HEADS-1:0][31:0] scale,

  output logic busy
);

  // Multiplying by 2^-6 only lowers the exponent by 6. The result is exact unless it leaves the normal range,
  // where it flushes to zero, so this gives the bits of mul(x, 2^-6) without a multiplier.
  function automatic logic [31:0] sixty_fourth(input logic [31:0] x);
    logic [7:0] exponent;
    exponent = x[30:23];
    if (exponent == 8'hFF) begin
      return (x[22:0] != 23'd0) ? 32'h7FC0_0000 : x;
    end else if (exponent <= 8'd6) begin
      return {x[31], 31'b0};
    end else begin
      return {x[31], exponent - 8'd6, x[22:0]};
    end
  endfunction

  // Normalization buffer, written on odd rows with the even row held
  logic [HEADS-1:0][31:0] even_row;

  for (genvar k = 0; k < HEADS; k++) begin : g_even_row
    lstm_gate_register #(.WIDTH(32)) u_even_row (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(h_valid & ~h_row[0] & (h_lane == 2'(k))),
      .d(h_value),
      .q(even_row[k])
    );
  end

  always_ff @(posedge clk) begin
    buffer_write_valid <= rst ? 1'b0 : h_valid & h_row[0];
  end

  lstm_gate_register #(.WIDTH(1 + 7 + 64)) u_buffer_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(h_valid & h_row[0]),
    .d({h_slot, h_lane, h_row[5:1], h_value, even_row[h_lane]}),
    .q({buffer_write_slot, buffer_write_address, buffer_write_data})
  );

  // Statistics pipeline, one head every two cycles
  localparam int TAG_WIDTH = 4;

  logic [14:1] valid;
  logic [14:1][TAG_WIDTH-1:0] tag_line;
  logic [1:0] head14;
  logic slot14;
  logic stream14;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[13:1], sums_valid};
  end

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(14)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({valid[13:1], sums_valid}),
    .d({sums_head, sums_slot, sums_stream}),
    .q(tag_line)
  );

  assign {head14, slot14, stream14} = tag_line[14];

  // Mean and mean of squares
  logic [31:0] mean_value;
  logic [31:0] mean_square;
  logic [3:2][31:0] mean_square_line;

  lstm_gate_register #(.WIDTH(64)) u_means (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(sums_valid),
    .d({sixty_fourth(sum), sixty_fourth(sum_squares)}),
    .q({mean_value, mean_square})
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(2)) u_mean_square_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[2:1]),
    .d(mean_square),
    .q(mean_square_line)
  );

  // Variance at + 3, clamped at +0, and eps added at + 6 in the same adder
  logic [31:0] mean_squared;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_result;
  logic variance_nan;
  logic [31:0] variance;

  lstm_fp32_mul u_mul_mean_squared (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[1]),
    .a(mean_value),
    .b(mean_value),
    .result(mean_squared)
  );

  assign variance_nan = (&add_result[30:23]) & (|add_result[22:0]);

  lstm_gate_register #(.WIDTH(32)) u_variance (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[5]),
    .d((add_result[31] & ~variance_nan) ? 32'b0 : add_result),
    .q(variance)
  );

  assign add_x = valid[3] ? mean_square_line[3] : variance;
  assign add_y = valid[3] ? {~mean_squared[31], mean_squared[30:0]} : norm_eps;

  lstm_fp32_add u_add (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[3] | valid[6]),
    .a(add_x),
    .b(add_y),
    .result(add_result)
  );

  // q = rsqrt(var + eps), + 8 to + 14
  logic [31:0] scale_value;

  lstm_fp32_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[8]),
    .x(add_result),
    .result(scale_value)
  );

  // Statistics per slot and head
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < HEADS; k++) begin : g_head
      lstm_gate_register #(.WIDTH(32)) u_mean (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(sums_valid & (sums_slot == 1'(s)) & (sums_head == 2'(k))),
        .d(sixty_fourth(sum)),
        .q(mean[s][k])
      );

      lstm_gate_register #(.WIDTH(32)) u_scale (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(valid[14] & (slot14 == 1'(s)) & (head14 == 2'(k))),
        .d(scale_value),
        .q(scale[s][k])
      );
    end
  end

  always_ff @(posedge clk) begin
    stats_done <= rst ? 1'b0 : valid[14] & (head14 == 2'(HEADS - 1));
  end

  lstm_gate_register #(.WIDTH(2)) u_stats_done (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(valid[14]),
    .d({slot14, stream14}),
    .q({stats_done_slot, stats_done_stream})
  );

  assign busy = (|valid) | buffer_write_valid;

endmodule
