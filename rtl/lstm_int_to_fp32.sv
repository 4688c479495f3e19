// Signed 32-bit integer to FP32 in one stage, round to nearest even
module lstm_int_to_fp32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // Magnitude and leading zeros
  logic [31:0] magnitude;
  logic [4:0] leading_zeros;
  logic [31:0] normalized;

  assign magnitude = value[31] ? (~value + 32'd1) : value;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(31 - bit_index);
      end
    end
  end

  assign normalized = magnitude << leading_zeros;

  // Round to nearest even
  logic round_up;
  logic [23:0] rounded;
  logic [7:0] exponent;

  assign round_up = normalized[7] & ((normalized[6:0] != 7'd0) | normalized[8]);
  assign rounded = {1'b0, normalized[30:8]} + 24'(round_up);
  assign exponent = 8'd158 - {3'd0, leading_zeros} + {7'd0, rounded[23]};

  // Pack
  logic [31:0] packed_result;

  assign packed_result = !normalized[31] ? 32'd0
                       : {value[31], exponent, rounded[22:0]};

  // Output register
  logic gated_clk;

  lstm_clock_gate u_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= rst ? '0 : packed_result;
  end

endmodule
