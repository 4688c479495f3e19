// sigmoid alone, on the shared tanh and sigmoid unit with its function fixed
module lstm_fp32_sigmoid (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [31:0] result
);

  lstm_fp32_tanh_sigmoid u_unit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .x(x),
    .sigmoid(1'b1),
    .result(result)
  );

endmodule
