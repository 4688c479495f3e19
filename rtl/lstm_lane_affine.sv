// Scale and bias of one tree's gate totals in FP32
// The two gates of a tree share the units, half a row apart.
module lstm_lane_affine (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic total_valid,
  input  logic signed [21:0] total,

  input  logic scale_load,
  input  logic [15:0] scale,
  input  logic converted_valid,

  input  logic bias_load,
  input  logic [31:0] biases,
  input  logic bias_phase,
  input  logic scaled_valid,

  output logic [31:0] result
);

  logic [31:0] converted;
  logic [31:0] scaled;
  logic [15:0] scale_q;
  logic [31:0] biases_q;
  logic scale_clk;
  logic bias_clk;

  // Integer total to FP32
  lstm_int_to_fp32 u_convert (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(total_valid),
    .value(32'(total)),
    .result(converted)
  );

  // Scale
  lstm_clock_gate u_scale_gate (
    .clk(clk),
    .enable(rst | scale_load),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_q <= rst ? '0 : scale;
  end

  lstm_fp32_mul u_scale (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(converted_valid),
    .a(converted),
    .b({scale_q, 16'h0000}),
    .result(scaled)
  );

  // Bias
  // Both biases of the tree's gates are held for the whole row.
  lstm_clock_gate u_bias_gate (
    .clk(clk),
    .enable(rst | bias_load),
    .test_enable(scan_en),
    .gated_clk(bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    biases_q <= rst ? '0 : biases;
  end

  lstm_fp32_add u_bias (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(scaled_valid),
    .a(scaled),
    .b({bias_phase ? biases_q[31:16] : biases_q[15:0], 16'h0000}),
    .result(result)
  );

endmodule
