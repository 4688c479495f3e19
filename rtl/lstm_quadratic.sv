// Exact sum of one quadratic table entry, a + b * local_value + c * square, each term at its alignment
module lstm_quadratic #(
  parameter int A_BITS = 28,
  parameter int B_BITS = 23,
  parameter int C_BITS = 17,
  parameter int LOCAL_BITS = 22,
  parameter int SQUARE_BITS = 17,
  parameter int A_SHIFT = 0,
  parameter int B_SHIFT = 0,
  parameter int C_SHIFT = 0,
  parameter int SUM_BITS = 52
) (
  input  logic signed [A_BITS-1:0]      a,
  input  logic signed [B_BITS-1:0]      b,
  input  logic signed [C_BITS-1:0]      c,
  input  logic        [LOCAL_BITS-1:0]  local_value,
  input  logic        [SQUARE_BITS-1:0] square,
  output logic signed [SUM_BITS-1:0]    sum
);

  logic signed [B_BITS+LOCAL_BITS:0] b_product;
  logic signed [C_BITS+SQUARE_BITS:0] c_product;
  logic signed [SUM_BITS-1:0] a_term;
  logic signed [SUM_BITS-1:0] b_term;
  logic signed [SUM_BITS-1:0] c_term;

  assign b_product = b * $signed({1'b0, local_value});
  assign c_product = c * $signed({1'b0, square});
  assign a_term = SUM_BITS'(a) <<< A_SHIFT;
  assign b_term = SUM_BITS'(b_product) <<< B_SHIFT;
  assign c_term = SUM_BITS'(c_product) <<< C_SHIFT;
  assign sum = a_term + b_term + c_term;

endmodule
