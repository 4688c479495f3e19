// tanh in four stages. For |x| = w * 2**E with E in [-12, 3], the binade and the top fraction
// bits pick a quadratic piece of y(w) = tanh(|x|) / 2**min(E, 0), and the fraction bits below
// them, left-aligned, are the local coordinate. Below 1 the table holds y(w) - w, so w is
// added back as a fourth term. Inputs below 2**-12 take the same path with zero coefficients,
// which returns x itself. Stage 3 normalizes y by at most one place and rounds half up.
module lstm_fp32_tanh
  import lstm_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic [31:0] result
);

  localparam int G = TANH_SUM_FRACTION_BITS;
  localparam int SUM_BITS = G + 3;

  // Valid pipeline
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    valid <= rst ? '0 : {valid[1:0], in_valid};
  end

  // Stage 1: classes, piece lookup and square of the local coordinate
  logic top_exponent;
  logic pass;
  logic [3:0] binade;
  logic [7:0] index;
  logic [2:0] local_shift;
  logic [22:0] local_value;
  logic signed [TANH_A_BITS-1:0] coefficient_a;
  logic signed [TANH_B_BITS-1:0] coefficient_b;
  logic signed [TANH_C_BITS-1:0] coefficient_c;
  logic [2*TANH_SQUARE_INPUT_BITS-1:0] square_full;

  assign top_exponent = (x[30:23] == 8'hFF);
  assign pass = (x[30:23] < 8'd115);
  assign binade = 4'(x[30:23] - 8'd115);

  lstm_tanh_index u_index (
    .binade(binade),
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

  logic stage1_clk;
  logic signed [TANH_A_BITS-1:0] a_q;
  logic signed [TANH_B_BITS-1:0] b_q;
  logic signed [TANH_C_BITS-1:0] c_q;
  logic [TANH_LOCAL_BITS-1:0] local_q;
  logic [TANH_SQUARE_BITS-1:0] square_q;
  logic [22:0] fraction_q;
  logic identity_q;
  logic [7:0] exponent_q;
  logic sign_q;
  logic nan_q;
  logic zero_q;
  logic one_q;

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
    identity_q <= rst ? '0 : (x[30:23] < 8'd127);
    exponent_q <= rst ? '0 : ((x[30:23] < 8'd127) ? x[30:23] : 8'd127);
    sign_q <= rst ? '0 : x[31];
    nan_q <= rst ? '0 : (top_exponent & (x[22:0] != 23'd0));
    zero_q <= rst ? '0 : (x[30:23] == 8'd0);
    one_q <= rst ? '0 : (x[30:23] >= 8'd131);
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
  logic [25:0] scaled_q;
  logic [7:0] exponent2_q;
  logic sign2_q;
  logic nan2_q;
  logic zero2_q;
  logic one2_q;

  lstm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst | valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    scaled_q <= rst ? '0 : sum[G:G-25];
    exponent2_q <= rst ? '0 : exponent_q;
    sign2_q <= rst ? '0 : sign_q;
    nan2_q <= rst ? '0 : nan_q;
    zero2_q <= rst ? '0 : zero_q;
    one2_q <= rst ? '0 : one_q;
  end

  // Stage 3: y lies in [0.5, 2), so it normalizes by at most one place, then rounds half up
  logic high;
  logic [23:0] rounded;
  logic [7:0] exponent;
  logic [31:0] packed_result;

  assign high = scaled_q[25];
  assign rounded = high ? ({1'b0, scaled_q[24:2]} + 24'(scaled_q[1]))
                        : ({1'b0, scaled_q[23:1]} + 24'(scaled_q[0]));
  assign exponent = exponent2_q - {7'd0, ~high} + {7'd0, rounded[23]};

  always_comb begin
    if (nan2_q) begin
      packed_result = 32'h7FC0_0000;
    end else if (zero2_q) begin
      packed_result = {sign2_q, 31'd0};
    end else if (one2_q) begin
      packed_result = {sign2_q, 31'h3F80_0000};
    end else begin
      packed_result = {sign2_q, exponent, rounded[22:0]};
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
