// Reciprocal square root in six stages. With x = w * 2**(2k) and w in [1, 4), the exponent's
// parity and the top five fraction bits pick a quadratic piece of 2 / sqrt(w), and the
// remaining 18 bits are its local coordinate. Stage 1 looks up the piece and squares the
// coordinate, stage 2 evaluates it, stage 3 packs the result with exponent 126 - k, and
// stages 4 to 6 only delay it.
module lstm_fp32_rsqrt
  import lstm_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam int SUM_BITS = RSQRT_SUM_FRACTION_BITS + 3;

  // Valid pipeline
  logic [4:0] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[3:0], in_valid};
  end

  // Stage 1: classes, table lookup and square of the local coordinate
  logic top_exponent;
  logic input_zero;
  logic odd;
  logic signed [RSQRT_A_BITS-1:0] coefficient_a;
  logic signed [RSQRT_B_BITS-1:0] coefficient_b;
  logic signed [RSQRT_C_BITS-1:0] coefficient_c;
  logic [2*RSQRT_SQUARE_INPUT_BITS-1:0] square_full;
  logic signed [9:0] half_power;

  assign top_exponent = (x[30:23] == 8'hFF);
  assign input_zero = (x[30:23] == 8'd0);

  // The unbiased exponent e - 127 is odd when e is even.
  assign odd = ~x[23];
  assign half_power = ($signed({2'b00, x[30:23]}) - 10'sd127 - $signed({9'd0, odd})) >>> 1;

  lstm_rsqrt_table u_table (
    .index({odd, x[22:18]}),
    .a(coefficient_a),
    .b(coefficient_b),
    .c(coefficient_c)
  );

  assign square_full = x[17:18-RSQRT_SQUARE_INPUT_BITS] * x[17:18-RSQRT_SQUARE_INPUT_BITS];

  logic stage1_clk;
  logic signed [RSQRT_A_BITS-1:0] a_q;
  logic signed [RSQRT_B_BITS-1:0] b_q;
  logic signed [RSQRT_C_BITS-1:0] c_q;
  logic [RSQRT_LOCAL_BITS-1:0] local_q;
  logic [RSQRT_SQUARE_BITS-1:0] square_q;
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
    local_q <= rst ? '0 : x[17:18-RSQRT_LOCAL_BITS];
    square_q <= rst ? '0 : square_full[2*RSQRT_SQUARE_INPUT_BITS-1:2*RSQRT_SQUARE_INPUT_BITS-RSQRT_SQUARE_BITS];
    exponent_q <= rst ? '0 : 8'(10'sd126 - half_power);
    sign_q <= rst ? '0 : x[31];
    nan_q <= rst ? '0 : ((top_exponent & (x[22:0] != 23'd0)) | (x[31] & ~input_zero));
    infinity_q <= rst ? '0 : input_zero;
    zero_q <= rst ? '0 : top_exponent;
  end

  // Stage 2: evaluate 2 / sqrt(w)
  logic signed [SUM_BITS-1:0] sum;

  lstm_quadratic #(
    .A_BITS(RSQRT_A_BITS),
    .B_BITS(RSQRT_B_BITS),
    .C_BITS(RSQRT_C_BITS),
    .LOCAL_BITS(RSQRT_LOCAL_BITS),
    .SQUARE_BITS(RSQRT_SQUARE_BITS),
    .A_SHIFT(RSQRT_A_SHIFT),
    .B_SHIFT(RSQRT_B_SHIFT),
    .C_SHIFT(RSQRT_C_SHIFT),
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
    significand_q <= rst ? '0 : sum[RSQRT_SUM_FRACTION_BITS+1:RSQRT_SUM_FRACTION_BITS-23];
    exponent2_q <= rst ? '0 : exponent_q;
    sign2_q <= rst ? '0 : sign_q;
    nan2_q <= rst ? '0 : nan_q;
    infinity2_q <= rst ? '0 : infinity_q;
    zero2_q <= rst ? '0 : zero_q;
  end

  // Stage 3: pack. The value reaches 2.0 at w = 1, which moves the result up one binade.
  logic [22:0] fraction;
  logic [7:0] exponent;
  logic [31:0] packed_result;

  assign fraction = significand_q[24] ? significand_q[23:1] : significand_q[22:0];
  assign exponent = exponent2_q + {7'd0, significand_q[24]};

  always_comb begin
    if (nan2_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinity2_q) begin
      packed_result = {sign2_q, 31'h7F80_0000};
    end else if (zero2_q) begin
      packed_result = 32'd0;
    end else begin
      packed_result = {1'b0, exponent, fraction};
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

  // Stages 4 to 6: delay to the fixed latency
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic [31:0] delay4_q;
  logic [31:0] delay5_q;

  lstm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(rst | valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  lstm_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(rst | valid[3]),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  lstm_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(rst | valid[4]),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage4_clk) begin
    delay4_q <= rst ? '0 : packed_q;
  end

  always_ff @(posedge stage5_clk) begin
    delay5_q <= rst ? '0 : delay4_q;
  end

  always_ff @(posedge stage6_clk) begin
    result <= rst ? '0 : delay5_q;
  end

endmodule
