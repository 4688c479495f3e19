// exp(-|x|) in three stages. The first stage multiplies the significand by log2(e) exactly,
// the second shifts the product into t = |x| * log2(e) in fixed point with 28 fraction bits,
// takes r = 1 - frac(t) - 2**-28 by inverting the fraction bits and looks up the quadratic
// piece of 2**r. The third evaluates the piece and packs 2**r * 2**(-floor(t) - 1).
module lstm_fp32_exp
  import lstm_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam int SUM_BITS = EXP_SUM_FRACTION_BITS + 3;

  // Valid pipeline
  logic [1:0] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[0], in_valid};
  end

  // Stage 1: classes, product with log2(e) and shift distance
  logic top_exponent;
  logic input_nan;
  logic input_zero;
  logic input_large;
  logic [55:0] product;
  logic [7:0] distance;

  assign top_exponent = (x[30:23] == 8'hFF);
  assign input_nan = top_exponent & (x[22:0] != 23'd0);
  assign input_zero = (x[30:23] == 8'd0);
  assign input_large = (x[30:23] >= 8'd134);
  assign product = {1'b1, x[22:0]} * LOG2E_Q31;
  assign distance = 8'd133 - x[30:23];

  logic stage1_clk;
  logic [35:0] product_q;
  logic [5:0] shift_q;
  logic nan_q;
  logic one_q;
  logic zero_q;

  lstm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  // A distance of 36 or more shifts every product bit out, so it is held as 63.
  always_ff @(posedge stage1_clk) begin
    product_q <= rst ? '0 : product[55:20];
    shift_q <= rst ? '0 : ((distance >= 8'd36) ? 6'd63 : distance[5:0]);
    nan_q <= rst ? '0 : input_nan;
    one_q <= rst ? '0 : input_zero;
    zero_q <= rst ? '0 : (input_large & ~input_nan);
  end

  // Stage 2: fixed point t, reduced argument and table lookup
  logic [35:0] fixed;
  logic [27:0] reduced;
  logic signed [EXP_A_BITS-1:0] coefficient_a;
  logic signed [EXP_B_BITS-1:0] coefficient_b;
  logic signed [EXP_C_BITS-1:0] coefficient_c;
  logic [EXP_SQUARE_INPUT_BITS-1:0] square_input;
  logic [2*EXP_SQUARE_INPUT_BITS-1:0] square_full;

  assign fixed = product_q >> shift_q;
  assign reduced = ~fixed[27:0];

  lstm_exp_table u_table (
    .index(reduced[27:23]),
    .a(coefficient_a),
    .b(coefficient_b),
    .c(coefficient_c)
  );

  assign square_input = reduced[22:23-EXP_SQUARE_INPUT_BITS];
  assign square_full = square_input * square_input;

  logic stage2_clk;
  logic signed [EXP_A_BITS-1:0] a_q;
  logic signed [EXP_B_BITS-1:0] b_q;
  logic signed [EXP_C_BITS-1:0] c_q;
  logic [EXP_LOCAL_BITS-1:0] local_q;
  logic [EXP_SQUARE_BITS-1:0] square_q;
  logic [7:0] integer_q;
  logic nan2_q;
  logic one2_q;
  logic zero2_q;

  lstm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst | valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    a_q <= rst ? '0 : coefficient_a;
    b_q <= rst ? '0 : coefficient_b;
    c_q <= rst ? '0 : coefficient_c;
    local_q <= rst ? '0 : reduced[22:23-EXP_LOCAL_BITS];
    square_q <= rst ? '0 : square_full[2*EXP_SQUARE_INPUT_BITS-1:2*EXP_SQUARE_INPUT_BITS-EXP_SQUARE_BITS];
    integer_q <= rst ? '0 : fixed[35:28];
    nan2_q <= rst ? '0 : nan_q;
    one2_q <= rst ? '0 : one_q;
    zero2_q <= rst ? '0 : zero_q;
  end

  // Stage 3: evaluate 2**r, then pack
  logic signed [SUM_BITS-1:0] sum;
  logic [24:0] significand;
  logic [22:0] fraction;
  logic signed [9:0] exponent;

  lstm_quadratic #(
    .A_BITS(EXP_A_BITS),
    .B_BITS(EXP_B_BITS),
    .C_BITS(EXP_C_BITS),
    .LOCAL_BITS(EXP_LOCAL_BITS),
    .SQUARE_BITS(EXP_SQUARE_BITS),
    .A_SHIFT(EXP_A_SHIFT),
    .B_SHIFT(EXP_B_SHIFT),
    .C_SHIFT(EXP_C_SHIFT),
    .SUM_BITS(SUM_BITS)
  ) u_quadratic (
    .a(a_q),
    .b(b_q),
    .c(c_q),
    .local_value(local_q),
    .square(square_q),
    .sum(sum)
  );

  // 2**r may round up to 2.0, which moves the result up one binade.
  assign significand = sum[EXP_SUM_FRACTION_BITS+1:EXP_SUM_FRACTION_BITS-23];
  assign fraction = significand[24] ? significand[23:1] : significand[22:0];
  assign exponent = 10'sd126 - $signed({2'b00, integer_q}) + $signed({9'd0, significand[24]});

  logic [31:0] packed_result;

  always_comb begin
    if (nan2_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (one2_q) begin
      packed_result = 32'h3F80_0000;
    end else if (zero2_q | (exponent <= 10'sd0)) begin
      packed_result = 32'd0;
    end else begin
      packed_result = {1'b0, exponent[7:0], fraction};
    end
  end

  logic stage3_clk;

  lstm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(rst | valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    result <= rst ? '0 : packed_result;
  end

endmodule
