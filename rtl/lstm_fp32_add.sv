// FP32 adder, two stages, round to nearest even with subnormals read and written as zero.
// The first stage orders the operands by magnitude and aligns the smaller one, keeping a
// guard, a round and a sticky bit. The second adds or subtracts, normalizes with a
// leading-zero count over the whole sum and rounds. Special operands are decided in the
// first stage and only select the packed result in the second.
module lstm_fp32_add (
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
  logic a_infinity;
  logic b_infinity;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_top = (a[30:23] == 8'hFF);
  assign b_top = (b[30:23] == 8'hFF);
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);
  assign a_infinity = a_top & (a[22:0] == 23'd0);
  assign b_infinity = b_top & (b[22:0] == 23'd0);

  // Special results
  logic special;
  logic special_nan;
  logic special_infinity;
  logic special_sign;

  always_comb begin
    special = 1'b1;
    special_nan = 1'b0;
    special_infinity = 1'b0;
    special_sign = 1'b0;
    if (a_nan | b_nan | (a_infinity & b_infinity & (a[31] != b[31]))) begin
      special_nan = 1'b1;
    end else if (a_infinity) begin
      special_infinity = 1'b1;
      special_sign = a[31];
    end else if (b_infinity) begin
      special_infinity = 1'b1;
      special_sign = b[31];
    end else if (a_zero & b_zero) begin
      special_sign = a[31] & b[31];
    end else begin
      special = 1'b0;
    end
  end

  // Order by magnitude
  logic a_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic smaller_zero;

  assign a_larger = (a[30:0] >= b[30:0]);
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b[30:0] : a[30:0];
  assign smaller_zero = a_larger ? b_zero : a_zero;

  // Align the smaller significand
  logic [7:0] exponent_difference;
  logic [4:0] shift;
  logic [23:0] smaller_significand;
  logic [49:0] smaller_shifted;
  logic [26:0] aligned;

  assign exponent_difference = larger[30:23] - smaller[30:23];
  assign shift = (exponent_difference[7:5] != 3'd0) ? 5'd31 : exponent_difference[4:0];
  assign smaller_significand = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
  assign smaller_shifted = {smaller_significand, 26'd0} >> shift;
  assign aligned = {smaller_shifted[49:24], (smaller_shifted[23:0] != 24'd0)};

  // Stage 1 registers
  logic stage1_valid;
  logic stage1_clk;
  logic [22:0] larger_fraction_q;
  logic [26:0] aligned_q;
  logic [7:0] larger_exponent_q;
  logic subtract_q;
  logic sign_q;
  logic special_q;
  logic special_nan_q;
  logic special_infinity_q;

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
    larger_fraction_q <= rst ? '0 : larger[22:0];
    aligned_q <= rst ? '0 : aligned;
    larger_exponent_q <= rst ? '0 : larger[30:23];
    subtract_q <= rst ? '0 : (a[31] ^ b[31]);
    sign_q <= rst ? '0 : (special ? special_sign : larger[31]);
    special_q <= rst ? '0 : special;
    special_nan_q <= rst ? '0 : special_nan;
    special_infinity_q <= rst ? '0 : special_infinity;
  end

  // Add or subtract
  logic [27:0] sum;

  assign sum = subtract_q ? ({2'b01, larger_fraction_q, 3'd0} - {1'b0, aligned_q})
                          : ({2'b01, larger_fraction_q, 3'd0} + {1'b0, aligned_q});

  // Normalize
  logic [4:0] leading_zeros;
  logic [27:0] normalized;

  always_comb begin
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = sum << leading_zeros;

  // Round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic signed [9:0] exponent;

  assign round_up = normalized[3] & ((normalized[2:0] != 3'd0) | normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + 24'(round_up);
  assign exponent = $signed({2'b00, larger_exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros})
                  + $signed({9'd0, rounded[23]});

  // Pack
  logic [31:0] packed_result;

  always_comb begin
    if (special_q & special_nan_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (special_q & special_infinity_q) begin
      packed_result = {sign_q, 31'h7F80_0000};
    end else if (special_q | !normalized[27]) begin
      packed_result = {sign_q & special_q, 31'd0};
    end else if (exponent >= 10'sd255) begin
      packed_result = {sign_q, 31'h7F80_0000};
    end else if (exponent <= 10'sd0) begin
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
