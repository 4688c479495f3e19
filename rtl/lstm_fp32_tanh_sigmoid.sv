// tanh(x), or sigmoid(x) = (1 + tanh(x / 2)) / 2 when sigmoid is set, in four stages, with a
// new operand and function every cycle. Stage 1 takes |x| = w * 2**E (for sigmoid E is one
// lower), picks the quadratic piece of y(w) = tanh(|x|) / 2**min(E, 0) by binade and top
// fraction bits, and squares the local coordinate. Below 1 the table holds y(w) - w, so
// stage 2 adds w back while it evaluates y. For tanh, stage 3 normalizes y by at most one
// place and rounds, and stage 4 delays the result. For sigmoid, stage 3 forms 1 + tanh or
// 1 - tanh with 30 fraction bits, and stage 4 normalizes and rounds it.
module lstm_fp32_tanh_sigmoid
  import lstm_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic        sigmoid,
  output logic [31:0] result
);

  localparam int G = TANH_SUM_FRACTION_BITS;
  localparam int SUM_BITS = G + 3;
  localparam int FIXED_BITS = 30;

  // Valid pipeline
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[1:0], in_valid};
  end

  // Stage 1: exponent of the tanh argument, classes, piece lookup and square
  logic [7:0] exponent;
  logic top_exponent;
  logic input_zero;
  logic pass;
  logic [7:0] index;
  logic [2:0] local_shift;
  logic [22:0] local_value;
  logic signed [TANH_A_BITS-1:0] coefficient_a;
  logic signed [TANH_B_BITS-1:0] coefficient_b;
  logic signed [TANH_C_BITS-1:0] coefficient_c;
  logic [2*TANH_SQUARE_INPUT_BITS-1:0] square_full;
  logic [7:0] distance;

  assign top_exponent = (x[30:23] == 8'hFF);
  assign input_zero = (x[30:23] == 8'd0);
  assign exponent = x[30:23] - {7'd0, sigmoid & ~input_zero};
  assign pass = (exponent < 8'd115);

  lstm_tanh_index u_index (
    .binade(4'(exponent - 8'd115)),
    .segment(x[22:18]),
    .index(index),
    .local_shift(local_shift)
  );

  lstm_tanh_table u_table (
    .index(index),
    .a(coefficient_a),
    .b(coefficient_b),
    .c(coefficient_c)
  );

  assign local_value = x[22:0] << local_shift;
  assign square_full = local_value[22:23-TANH_SQUARE_INPUT_BITS] * local_value[22:23-TANH_SQUARE_INPUT_BITS];

  // Right shift from y * 2**30 to tanh(|x|) * 2**30, used by sigmoid
  assign distance = (exponent < 8'd127) ? (8'd127 - exponent) : 8'd0;

  logic stage1_clk;
  logic signed [TANH_A_BITS-1:0] a_q;
  logic signed [TANH_B_BITS-1:0] b_q;
  logic signed [TANH_C_BITS-1:0] c_q;
  logic [TANH_LOCAL_BITS-1:0] local_q;
  logic [TANH_SQUARE_BITS-1:0] square_q;
  logic [22:0] fraction_q;
  logic identity_q;
  logic [7:0] exponent_q;
  logic [5:0] shift_q;
  logic sigmoid_q;
  logic sign_q;
  logic nan_q;
  logic zero_q;
  logic saturate_q;

  lstm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst | in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    a_q <= rst ? '0 : (pass ? '0 : coefficient_a);
    b_q <= rst ? '0 : (pass ? '0 : coefficient_b);
    c_q <= rst ? '0 : (pass ? '0 : coefficient_c);
    local_q <= rst ? '0 : local_value[22:23-TANH_LOCAL_BITS];
    square_q <= rst ? '0 : square_full[2*TANH_SQUARE_INPUT_BITS-1:2*TANH_SQUARE_INPUT_BITS-TANH_SQUARE_BITS];
    fraction_q <= rst ? '0 : x[22:0];
    identity_q <= rst ? '0 : (exponent < 8'd127);
    exponent_q <= rst ? '0 : ((exponent < 8'd127) ? exponent : 8'd127);
    shift_q <= rst ? '0 : ((distance >= 8'd63) ? 6'd63 : distance[5:0]);
    sigmoid_q <= rst ? '0 : sigmoid;
    sign_q <= rst ? '0 : x[31];
    nan_q <= rst ? '0 : (top_exponent & (x[22:0] != 23'd0));
    zero_q <= rst ? '0 : input_zero;
    saturate_q <= rst ? '0 : (exponent >= 8'd131);
  end

  // Stage 2: evaluate y
  logic signed [SUM_BITS-1:0] piece;
  logic signed [SUM_BITS-1:0] sum;

  lstm_quadratic #(
    .A_BITS(TANH_A_BITS),
    .B_BITS(TANH_B_BITS),
    .C_BITS(TANH_C_BITS),
    .LOCAL_BITS(TANH_LOCAL_BITS),
    .SQUARE_BITS(TANH_SQUARE_BITS),
    .A_SHIFT(TANH_A_SHIFT),
    .B_SHIFT(TANH_B_SHIFT),
    .C_SHIFT(TANH_C_SHIFT),
    .SUM_BITS(SUM_BITS)
  ) u_quadratic (
    .a(a_q),
    .b(b_q),
    .c(c_q),
    .local_value(local_q),
    .square(square_q),
    .sum(piece)
  );

  assign sum = piece + (identity_q ? (SUM_BITS'({1'b1, fraction_q}) <<< (G - 23)) : '0);

  logic stage2_clk;
  logic [FIXED_BITS:0] scaled_q;
  logic [7:0] exponent2_q;
  logic [5:0] shift2_q;
  logic sigmoid2_q;
  logic sign2_q;
  logic nan2_q;
  logic zero2_q;
  logic saturate2_q;

  lstm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst | valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    scaled_q <= rst ? '0 : sum[G:G-FIXED_BITS];
    exponent2_q <= rst ? '0 : exponent_q;
    shift2_q <= rst ? '0 : shift_q;
    sigmoid2_q <= rst ? '0 : sigmoid_q;
    sign2_q <= rst ? '0 : sign_q;
    nan2_q <= rst ? '0 : nan_q;
    zero2_q <= rst ? '0 : zero_q;
    saturate2_q <= rst ? '0 : saturate_q;
  end

  // Stage 3, tanh: y lies in [0.5, 2), so it normalizes by at most one place, then rounds half up
  logic high;
  logic [23:0] rounded;
  logic [7:0] tanh_exponent;
  logic [31:0] tanh_result;

  assign high = scaled_q[FIXED_BITS];
  assign rounded = high ? ({1'b0, scaled_q[FIXED_BITS-1:FIXED_BITS-23]} + 24'(scaled_q[FIXED_BITS-24]))
                        : ({1'b0, scaled_q[FIXED_BITS-2:FIXED_BITS-24]} + 24'(scaled_q[FIXED_BITS-25]));
  assign tanh_exponent = exponent2_q - {7'd0, ~high} + {7'd0, rounded[23]};

  always_comb begin
    if (nan2_q) begin
      tanh_result = 32'h7FC0_0000;
    end else if (zero2_q) begin
      tanh_result = {sign2_q, 31'd0};
    end else if (saturate2_q) begin
      tanh_result = {sign2_q, 31'h3F80_0000};
    end else begin
      tanh_result = {sign2_q, tanh_exponent, rounded[22:0]};
    end
  end

  // Stage 3, sigmoid: one plus or minus tanh(|x| / 2), 30 fraction bits
  logic [FIXED_BITS:0] shifted;
  logic [FIXED_BITS:0] magnitude;
  logic [31:0] total;

  assign shifted = scaled_q >> shift2_q;

  // The piece on [8, 16) overshoots 1 by up to 3e-8, so tanh is clamped to 1 here.
  assign magnitude = (shifted[FIXED_BITS] & (shifted[FIXED_BITS-1:0] != '0)) ? (FIXED_BITS+1)'(1) << FIXED_BITS : shifted;
  assign total = sign2_q ? ((32'd1 << FIXED_BITS) - 32'(magnitude)) : ((32'd1 << FIXED_BITS) + 32'(magnitude));

  logic stage3_clk;
  logic [31:0] word_q;
  logic sigmoid3_q;
  logic sign3_q;
  logic nan3_q;
  logic zero3_q;
  logic saturate3_q;

  lstm_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(rst | valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    word_q <= rst ? '0 : (sigmoid2_q ? total : tanh_result);
    sigmoid3_q <= rst ? '0 : sigmoid2_q;
    sign3_q <= rst ? '0 : sign2_q;
    nan3_q <= rst ? '0 : nan2_q;
    zero3_q <= rst ? '0 : zero2_q;
    saturate3_q <= rst ? '0 : saturate2_q;
  end

  // Stage 4, sigmoid: normalize total * 2**-31 and round half up
  logic [5:0] leading_zeros;
  logic [31:0] normalized;
  logic [23:0] sigmoid_rounded;
  logic [7:0] sigmoid_exponent;
  logic [31:0] packed_result;

  always_comb begin
    leading_zeros = 6'd32;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (word_q[bit_index]) begin
        leading_zeros = 6'(31 - bit_index);
      end
    end
  end

  assign normalized = word_q << leading_zeros;
  assign sigmoid_rounded = {1'b0, normalized[30:8]} + 24'(normalized[7]);
  assign sigmoid_exponent = 8'd127 - {2'd0, leading_zeros} + {7'd0, sigmoid_rounded[23]};

  always_comb begin
    if (!sigmoid3_q) begin
      packed_result = word_q;
    end else if (nan3_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (zero3_q) begin
      packed_result = 32'h3F00_0000;
    end else if (saturate3_q) begin
      packed_result = sign3_q ? 32'd0 : 32'h3F80_0000;
    end else if (!normalized[31]) begin
      packed_result = 32'd0;
    end else begin
      packed_result = {1'b0, sigmoid_exponent, sigmoid_rounded[22:0]};
    end
  end

  logic stage4_clk;

  lstm_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(rst | valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    result <= rst ? '0 : packed_result;
  end

endmodule
