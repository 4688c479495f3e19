// FP32 multiplier, two stages, round to nearest even with subnormals read and written as zero.
// The first stage forms the 48-bit significand product and keeps its top 26 bits with a
// sticky bit for the rest. The second normalizes by at most one place, rounds, and
// flushes or saturates on the exponent after rounding.
module lstm_fp32_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // Operand classes
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_top = (a[30:23] == 8'hFF);
  assign b_top = (b[30:23] == 8'hFF);
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);

  // Special results
  logic special_nan;
  logic special_infinity;
  logic special_zero;

  assign special_nan = a_nan | b_nan | (a_top & b_zero) | (b_top & a_zero);
  assign special_infinity = a_top | b_top;
  assign special_zero = a_zero | b_zero;

  // Significand product
  logic [47:0] product;

  assign product = {1'b1, a[22:0]} * {1'b1, b[22:0]};

  // Stage 1 registers
  logic stage1_valid;
  logic stage1_clk;
  logic [25:0] product_q;
  logic sticky_q;
  logic signed [9:0] exponent_q;
  logic sign_q;
  logic special_nan_q;
  logic special_infinity_q;
  logic special_zero_q;

  always_ff @(posedge clk) begin
    stage1_valid <= rst ? 1'b0 : in_valid;
  end

  lstm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    product_q <= rst ? '0 : product[47:22];
    sticky_q <= rst ? '0 : (product[21:0] != 22'd0);
    exponent_q <= rst ? '0 : ($signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127);
    sign_q <= rst ? '0 : (a[31] ^ b[31]);
    special_nan_q <= rst ? '0 : special_nan;
    special_infinity_q <= rst ? '0 : special_infinity;
    special_zero_q <= rst ? '0 : special_zero;
  end

  // Normalize and round to nearest even
  logic [22:0] fraction;
  logic guard;
  logic sticky;
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] exponent;

  assign fraction = product_q[25] ? product_q[24:2] : product_q[23:1];
  assign guard = product_q[25] ? product_q[1] : product_q[0];
  assign sticky = sticky_q | (product_q[25] & product_q[0]);
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign exponent = exponent_q + $signed({9'd0, product_q[25]}) + $signed({9'd0, rounded[23]});

  // Pack
  logic [31:0] packed_result;

  always_comb begin
    if (special_nan_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (special_infinity_q | (exponent >= 10'sd255)) begin
      packed_result = {sign_q, 31'h7F80_0000};
    end else if (special_zero_q | (exponent <= 10'sd0)) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 2 register
  logic stage2_clk;

  lstm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst | stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    result <= rst ? '0 : packed_result;
  end

endmodule
