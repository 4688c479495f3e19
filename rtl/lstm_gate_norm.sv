// Group normalization statistics of the gate partition
// Each hidden value h is added to its head's sums S1 and S2 in row order and stored, two channels a word, in
// the normalization buffer of its step. After a head's row 63 we form mean and q = rsqrt(var + eps) and keep
// them per buffer slot until the output of that step has been sent.
module lstm_gate_norm
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic h_valid,
  input  logic [1:0] h_lane,
  input  logic [5:0] h_row,
  input  logic h_stream,
  input  logic h_slot,
  input  logic [31:0] h_value,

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

  localparam logic [31:0] FP32_ONE_SIXTY_FOURTH = 32'h3C80_0000;
  localparam int TAG_WIDTH = 10;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] row;
    logic stream;
    logic slot;
  } norm_tag_t;

  // Valids, h_valid + 1 to + 4
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[3:1], h_valid};
  end

  norm_tag_t tag;
  logic [4:1][TAG_WIDTH-1:0] tag_line;
  norm_tag_t tag2;
  norm_tag_t tag4;

  assign tag = {h_lane, h_row, h_stream, h_slot};

  lstm_gate_delay #(.WIDTH(TAG_WIDTH), .DEPTH(4)) u_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({valid[3:1], h_valid}),
    .d(tag),
    .q(tag_line)
  );

  assign tag2 = tag_line[2];
  assign tag4 = tag_line[4];

  // Sum of h
  logic [HEADS-1:0][31:0] sum;
  logic [HEADS-1:0][31:0] sum_squares;
  logic [31:0] sum_operand;
  logic [31:0] sum_result;

  assign sum_operand = (h_row == 6'd0) ? 32'b0 : sum[h_lane];

  lstm_fp32_add u_add_sum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(h_valid),
    .a(sum_operand),
    .b(h_value),
    .result(sum_result)
  );

  // Sum of h squared
  logic [31:0] square;
  logic [31:0] squares_operand;
  logic [31:0] squares_result;

  lstm_fp32_mul u_mul_square (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(h_valid),
    .a(h_value),
    .b(h_value),
    .result(square)
  );

  assign squares_operand = (tag2.row == 6'd0) ? 32'b0 : sum_squares[tag2.lane];

  lstm_fp32_add u_add_squares (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid[2]),
    .a(squares_operand),
    .b(square),
    .result(squares_result)
  );

  for (genvar k = 0; k < HEADS; k++) begin : g_sums
    lstm_gate_register #(.WIDTH(32)) u_sum (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[2] & (tag2.lane == 2'(k))),
      .d(sum_result),
      .q(sum[k])
    );

    lstm_gate_register #(.WIDTH(32)) u_sum_squares (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(valid[4] & (tag4.lane == 2'(k))),
      .d(squares_result),
      .q(sum_squares[k])
    );
  end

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

  // Statistics of one head, from its final sums
  localparam int STATS_TAG_WIDTH = 4;

  logic stats_start;
  logic [14:1] stats_valid;
  logic [14:1][STATS_TAG_WIDTH-1:0] stats_tag_line;
  logic [1:0] head2;
  logic slot2;
  logic [1:0] head14;
  logic slot14;
  logic stream14;

  assign stats_start = valid[4] & (tag4.row == 6'(ROWS - 1));

  always_ff @(posedge clk) begin
    stats_valid <= rst ? '0 : {stats_valid[13:1], stats_start};
  end

  lstm_gate_delay #(.WIDTH(STATS_TAG_WIDTH), .DEPTH(14)) u_stats_tag_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load({stats_valid[13:1], stats_start}),
    .d({tag4.lane, tag4.slot, tag4.stream}),
    .q(stats_tag_line)
  );

  assign {head2, slot2} = stats_tag_line[2][3:1];
  assign {head14, slot14, stream14} = stats_tag_line[14];

  // Mean and mean of squares
  logic [31:0] mean_value;
  logic [31:0] mean_square;
  logic [4:3][31:0] mean_square_line;

  lstm_fp32_mul u_mul_mean (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_start),
    .a(sum[tag4.lane]),
    .b(FP32_ONE_SIXTY_FOURTH),
    .result(mean_value)
  );

  lstm_fp32_mul u_mul_mean_square (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_start),
    .a(squares_result),
    .b(FP32_ONE_SIXTY_FOURTH),
    .result(mean_square)
  );

  lstm_gate_delay #(.WIDTH(32), .DEPTH(2)) u_mean_square_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_valid[3:2]),
    .d(mean_square),
    .q(mean_square_line)
  );

  // Variance, clamped at +0
  logic [31:0] mean_squared;
  logic [31:0] variance;
  logic [31:0] variance_clamped;
  logic variance_nan;

  lstm_fp32_mul u_mul_mean_squared (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[2]),
    .a(mean_value),
    .b(mean_value),
    .result(mean_squared)
  );

  lstm_fp32_add u_sub_variance (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[4]),
    .a(mean_square_line[4]),
    .b({~mean_squared[31], mean_squared[30:0]}),
    .result(variance)
  );

  assign variance_nan = (&variance[30:23]) & (|variance[22:0]);
  assign variance_clamped = (variance[31] & ~variance_nan) ? 32'b0 : variance;

  // q = rsqrt(var + eps)
  logic [31:0] variance_eps;
  logic [31:0] scale_value;

  lstm_fp32_add u_add_eps (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[6]),
    .a(variance_clamped),
    .b(norm_eps),
    .result(variance_eps)
  );

  lstm_fp32_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stats_valid[8]),
    .x(variance_eps),
    .result(scale_value)
  );

  // Statistics per slot and head
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < HEADS; k++) begin : g_head
      lstm_gate_register #(.WIDTH(32)) u_mean (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(stats_valid[2] & (slot2 == 1'(s)) & (head2 == 2'(k))),
        .d(mean_value),
        .q(mean[s][k])
      );

      lstm_gate_register #(.WIDTH(32)) u_scale (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(stats_valid[14] & (slot14 == 1'(s)) & (head14 == 2'(k))),
        .d(scale_value),
        .q(scale[s][k])
      );
    end
  end

  always_ff @(posedge clk) begin
    stats_done <= rst ? 1'b0 : stats_valid[14] & (head14 == 2'(HEADS - 1));
  end

  lstm_gate_register #(.WIDTH(2)) u_stats_done (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(stats_valid[14]),
    .d({slot14, stream14}),
    .q({stats_done_slot, stats_done_stream})
  );

  assign busy = (|valid) | (|stats_valid);

endmodule
