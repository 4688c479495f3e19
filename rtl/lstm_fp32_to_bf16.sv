// FP32 to BF16 in one stage, round to nearest even, subnormals to signed zero, NaN to 7FC0
module lstm_fp32_to_bf16 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [15:0] result
);

  logic round_up;
  logic [15:0] value;

  assign round_up = x[15] & ((x[14:0] != 15'd0) | x[16]);

  always_comb begin
    if ((x[30:23] == 8'hFF) & (x[22:0] != 23'd0)) begin
      value = 16'h7FC0;
    end else if (x[30:23] == 8'd0) begin
      value = {x[31], 15'd0};
    end else if (x[30:23] == 8'hFF) begin
      value = x[31:16];
    end else begin
      value = x[31:16] + 16'(round_up);
    end
  end

  logic gated_clk;

  lstm_clock_gate u_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= rst ? '0 : value;
  end

endmodule
