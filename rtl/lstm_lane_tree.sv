// Dot-product tree of the head lane
// The tree registers the selected hidden bytes at the foot of its own column, in the cycle before they
// meet the SRAM word. TREE signed INT8 products per cycle are then summed in two stages, groups of four
// and then the groups, and accumulated over the words of one gate row. The accumulator holds the
// exact row total in the cycle after the gate's last word.
module lstm_lane_tree #(
  parameter int TREE = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic read_valid,
  input  logic [TREE * 8 - 1:0] selected,

  input  logic fetch_valid,
  input  logic fetch_half,
  input  logic [127:0] weight_word,

  input  logic product_valid,
  input  logic partial_valid,
  input  logic sum_valid,
  input  logic sum_first,

  output logic signed [21:0] total
);

  localparam int GROUPS = TREE / 4;
  localparam int PRODUCT_BITS = 16;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 2;
  localparam int SUM_BITS = PARTIAL_BITS + $clog2(GROUPS);

  logic [TREE * 8 - 1:0] operand_q;
  logic signed [PRODUCT_BITS - 1:0] product_q [TREE];
  logic signed [PARTIAL_BITS - 1:0] partial_q [GROUPS];
  logic signed [SUM_BITS - 1:0] sum_q;
  logic signed [21:0] total_q;
  logic operand_clk;
  logic product_clk;
  logic partial_clk;
  logic sum_clk;
  logic total_clk;

  // Operand register
  lstm_clock_gate u_operand_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_q <= rst ? '0 : selected;
  end

  // Multipliers
  lstm_clock_gate u_product_gate (
    .clk(clk),
    .enable(rst | fetch_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // The product is formed in a signed variable first, because an unsigned reset value in the same
  // expression would make the multiply unsigned.
  logic signed [PRODUCT_BITS - 1:0] product [TREE];

  always_comb begin
    for (int b = 0; b < TREE; b++) begin
      logic signed [7:0] weight;
      logic signed [7:0] hidden;
      weight = weight_word[(TREE * 8 * int'(fetch_half)) + b * 8 +: 8];
      hidden = operand_q[b * 8 +: 8];
      product[b] = weight * hidden;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int b = 0; b < TREE; b++) begin
      product_q[b] <= rst ? '0 : product[b];
    end
  end

  // Groups of four
  lstm_clock_gate u_partial_gate (
    .clk(clk),
    .enable(rst | product_valid),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_q[g] <= rst ? '0 : PARTIAL_BITS'(product_q[4 * g]) + PARTIAL_BITS'(product_q[4 * g + 1])
                               + PARTIAL_BITS'(product_q[4 * g + 2]) + PARTIAL_BITS'(product_q[4 * g + 3]);
    end
  end

  // Sum of the groups
  logic signed [SUM_BITS - 1:0] sum_next;

  always_comb begin
    sum_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_next = sum_next + SUM_BITS'(partial_q[g]);
    end
  end

  lstm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(rst | partial_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= rst ? '0 : sum_next;
  end

  // Accumulator
  logic signed [21:0] total_next;

  assign total_next = (sum_first ? 22'sd0 : total_q) + 22'(sum_q);

  lstm_clock_gate u_total_gate (
    .clk(clk),
    .enable(rst | sum_valid),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= rst ? '0 : total_next;
  end

  assign total = total_q;

endmodule
