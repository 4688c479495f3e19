// INT8 hidden value in one stage: 127 * h rounded half to even, saturated to [-127, 127].
// Only |h| in [2**-8, 1) needs arithmetic: above it the result saturates, below it rounds to
// zero. 127 * h is formed exactly as (m << 7) - m before the shift.
module lstm_fp32_to_hq (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] h,
  output logic [7:0]  result
);

  // Exact product and alignment
  logic [30:0] product;
  logic [2:0] shift;
  logic [38:0] shifted;

  assign product = {1'b1, h[22:0], 7'd0} - {7'd0, 1'b1, h[22:0]};
  assign shift = 3'(8'd126 - h[30:23]);
  assign shifted = {product, 8'd0} >> shift;

  // Round to nearest even
  logic [6:0] integer_part;
  logic round_up;
  logic [6:0] magnitude;

  assign integer_part = shifted[38:32];
  assign round_up = shifted[31] & ((shifted[30:0] != 31'd0) | integer_part[0]);
  assign magnitude = integer_part + 7'(round_up);

  // Classes
  logic [7:0] value;

  always_comb begin
    if ((h[30:23] == 8'hFF) & (h[22:0] != 23'd0)) begin
      value = 8'd0;
    end else if (h[30:23] >= 8'd127) begin
      value = 8'd127;
    end else if (h[30:23] < 8'd119) begin
      value = 8'd0;
    end else begin
      value = {1'b0, magnitude};
    end
  end

  // Output register
  logic gated_clk;

  lstm_clock_gate u_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= rst ? '0 : (h[31] ? (8'd0 - value) : value);
  end

endmodule
