// Reciprocal in four stages. The top six fraction bits pick a quadratic piece of 2 / w for
// the significand w, and the remaining 17 bits are its local coordinate. Stage 1 looks up
// the piece and squares the coordinate, stage 2 evaluates it, stage 3 packs the result
// with exponent 253 - e, and stage 4 only delays it.
module lstm_fp32_recip
  import lstm_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam int SUM_BITS = RECIP_SUM_FRACTION_BITS + 3;

  // Valid pipeline
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[1:0], in_valid};
  end

  // Stage 1: classes, table lookup and square of the local coordinate
  logic top_exponent;
  logic signed [RECIP_A_BITS-1:0] coefficient_a;
  logic signed [RECIP_B_BITS-1:0] coefficient_b;
  logic signed [RECIP_C_BITS-1:0] coefficient_c;
  logic [2*RECIP_SQUARE_INPUT_BITS-1:0] square_full;

  assign top_exponent = (x[30:23] == 8'hFF);

  lstm_recip_table u_table (
    .index(x[22:17]),
    .a(coefficient_a),
    .b(coefficient_b),
    .c(coefficient_c)
  );

  assign square_full = x[16:17-RECIP_SQUARE_INPUT_BITS] * x[16:17-RECIP_SQUARE_INPUT_BITS];

  logic stage1_clk;
  logic signed [RECIP_A_BITS-1:0] a_q;
  logic signed [RECIP_B_BITS-1:0] b_q;
  logic signed [RECIP_C_BITS-1:0] c_q;
  logic [RECIP_LOCAL_BITS-1:0] local_q;
  logic [RECIP_SQUARE_BITS-1:0] square_q;
  logic [7:0] exponent_q;
  logic sign_q;
  logic nan_q;
  logic infinity_q;
  logic zero_q;

  lstm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    a_q <= rst ? '0 : coefficient_a;
    b_q <= rst ? '0 : coefficient_b;
    c_q <= rst ? '0 : coefficient_c;
    local_q <= rst ? '0 : x[16:17-RECIP_LOCAL_BITS];
    square_q <= rst ? '0 : square_full[2*RECIP_SQUARE_INPUT_BITS-1:2*RECIP_SQUARE_INPUT_BITS-RECIP_SQUARE_BITS];
    exponent_q <= rst ? '0 : x[30:23];
    sign_q <= rst ? '0 : x[31];
    nan_q <= rst ? '0 : (top_exponent & (x[22:0] != 23'd0));
    infinity_q <= rst ? '0 : (x[30:23] == 8'd0);
    zero_q <= rst ? '0 : top_exponent;
  end

  // Stage 2: evaluate 2 / w
  logic signed [SUM_BITS-1:0] sum;

  lstm_quadratic #(
    .A_BITS(RECIP_A_BITS),
    .B_BITS(RECIP_B_BITS),
    .C_BITS(RECIP_C_BITS),
    .LOCAL_BITS(RECIP_LOCAL_BITS),
    .SQUARE_BITS(RECIP_SQUARE_BITS),
    .A_SHIFT(RECIP_A_SHIFT),
    .B_SHIFT(RECIP_B_SHIFT),
    .C_SHIFT(RECIP_C_SHIFT),
    .SUM_BITS(SUM_BITS)
  ) u_quadratic (
    .a(a_q),
    .b(b_q),
    .c(c_q),
    .local_value(local_q),
    .square(square_q),
    .sum(sum)
  );

  logic stage2_clk;
  logic [24:0] significand_q;
  logic [7:0] exponent2_q;
  logic sign2_q;
  logic nan2_q;
  logic infinity2_q;
  logic zero2_q;

  lstm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst | valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    significand_q <= rst ? '0 : sum[RECIP_SUM_FRACTION_BITS+1:RECIP_SUM_FRACTION_BITS-23];
    exponent2_q <= rst ? '0 : exponent_q;
    sign2_q <= rst ? '0 : sign_q;
    nan2_q <= rst ? '0 : nan_q;
    infinity2_q <= rst ? '0 : infinity_q;
    zero2_q <= rst ? '0 : zero_q;
  end

  // Stage 3: pack. The value reaches 2.0 at w = 1, which moves the result up one binade.
  logic [22:0] fraction;
  logic signed [9:0] exponent;
  logic [31:0] packed_result;

  assign fraction = significand_q[24] ? significand_q[23:1] : significand_q[22:0];
  assign exponent = 10'sd253 - $signed({2'b00, exponent2_q}) + $signed({9'd0, significand_q[24]});

  always_comb begin
    if (nan2_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinity2_q) begin
      packed_result = {sign2_q, 31'h7F80_0000};
    end else if (zero2_q | (exponent <= 10'sd0)) begin
      packed_result = {sign2_q, 31'd0};
    end else begin
      packed_result = {sign2_q, exponent[7:0], fraction};
    end
  end

  logic stage3_clk;
  logic [31:0] packed_q;

  lstm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(rst | valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    packed_q <= rst ? '0 : packed_result;
  end

  // Stage 4: delay to the fixed latency
  logic stage4_clk;

  lstm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(rst | valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    result <= rst ? '0 : packed_q;
  end

endmodule
