// Step sequencer of the head lane
// A step reads the weight SRAMs for 64 rows from the cycle after step_start, first the four words of
// gates i and z, then those of f and o. Every read carries a tag down the fetch, product, tree and
// accumulate stages. The last read of a gate also carries one through the FP32 stages, where the tags
// time the scale SRAM reads, the operand loads and the two output banks.
module lstm_lane_sequencer #(
  parameter int ROW_CYCLES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step_start,
  input  logic step_stream,
  input  logic step_first,

  output logic read_valid,
  output logic read_stream,
  output logic read_first,
  output logic read_phase,
  output logic read_word_start,
  output logic [5:0] read_row,
  output logic [1:0] read_word,
  output logic [$clog2(ROW_CYCLES / 2) - 1:0] read_slice,
  output logic busy,

  output logic fetch_valid,
  output logic fetch_phase,
  output logic fetch_half,
  output logic product_valid,
  output logic partial_valid,
  output logic sum_valid,
  output logic sum_first,
  output logic total_valid,
  output logic converted_valid,
  output logic scaled_valid,

  output logic scale_read,
  output logic [6:0] scale_address,
  output logic scale_load,
  output logic scale_load_phase,
  output logic bias_load,
  output logic bias_phase,

  output logic biased_valid,
  output logic biased_phase,

  output logic in_flight
);

  import lstm_pkg::*;

  localparam int CYCLES_PER_STEP = ROWS * ROW_CYCLES;
  localparam int COUNT_BITS = $clog2(CYCLES_PER_STEP);
  localparam int SLICES = ROW_CYCLES / 2;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int HALVES = SLICES / 4;

  // Stage numbers: 0 read, 1 fetch, 2 product, 3 partial sums, 4 tree sum, 5 accumulator total,
  // then 6 converted, 7 and 8 scaled, 9 and 10 biased for the last read of each gate only
  localparam int STAGES = 11;
  localparam int TOTAL = 5;

  typedef struct packed {
    logic phase;
    logic first;
    logic last;
    logic stream;
    logic [5:0] row;
  } tag_t;

  logic [COUNT_BITS - 1:0] count_q;
  logic busy_q;
  logic run_stream_q;
  logic run_first_q;
  logic count_clk;
  logic run_clk;

  logic [STAGES - 1:0] valid;
  tag_t tag [STAGES];

  // Read counter
  assign read_valid = step_start | busy_q;
  assign read_stream = step_start ? step_stream : run_stream_q;
  assign read_first = step_start ? step_first : run_first_q;
  assign read_slice = count_q[SLICE_BITS - 1:0];
  assign read_phase = count_q[SLICE_BITS];
  assign read_row = count_q[COUNT_BITS - 1 -: 6];
  assign read_word = 2'(read_slice / HALVES);
  assign read_word_start = (32'(read_slice) % HALVES) == 0;
  assign busy = busy_q;

  lstm_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= rst ? '0 : count_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    busy_q <= rst ? 1'b0 : read_valid & (count_q != COUNT_BITS'(CYCLES_PER_STEP - 1));
  end

  lstm_clock_gate u_run_gate (
    .clk(clk),
    .enable(rst | step_start),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_stream_q <= rst ? 1'b0 : step_stream;
    run_first_q <= rst ? 1'b0 : step_first;
  end

  // Tag pipeline
  assign valid[0] = read_valid;
  assign tag[0].phase = read_phase;
  assign tag[0].first = read_slice == '0;
  assign tag[0].last = read_slice == SLICE_BITS'(SLICES - 1);
  assign tag[0].stream = read_stream;
  assign tag[0].row = read_row;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic enter;
    logic valid_q;
    tag_t tag_q;
    logic stage_clk;

    if (stage == TOTAL + 1) begin : g_last_only
      assign enter = valid[stage - 1] & tag[stage - 1].last;
    end else begin : g_every
      assign enter = valid[stage - 1];
    end

    always_ff @(posedge clk) begin
      valid_q <= rst ? 1'b0 : enter;
    end

    lstm_clock_gate u_tag_gate (
      .clk(clk),
      .enable(rst | enter),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag_q <= rst ? '0 : tag[stage - 1];
    end

    assign valid[stage] = valid_q;
    assign tag[stage] = tag_q;
  end

  // Half of the fetched word, used with 16 multipliers
  logic fetch_half_q;
  logic fetch_clk;

  lstm_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_half_q <= rst ? 1'b0 : (HALVES > 1) & read_slice[0];
  end

  assign fetch_half = fetch_half_q;

  // Datapath enables
  assign fetch_valid = valid[1];
  assign fetch_phase = tag[1].phase;
  assign product_valid = valid[2];
  assign partial_valid = valid[3];
  assign sum_valid = valid[4];
  assign sum_first = tag[4].first;
  assign total_valid = valid[TOTAL] & tag[TOTAL].last;
  assign converted_valid = valid[6];
  assign scaled_valid = valid[8];

  // Scale SRAM, two reads per row
  // The biases are read three cycles before gate i's total and held for the row. The scales follow
  // two cycles later and stay on the SRAM output until the next row's bias read, which comes after
  // the multiply of gate f.
  logic bias_read;
  logic scale_word_read;

  assign bias_read = valid[2] & tag[2].last & !tag[2].phase;
  assign scale_word_read = valid[4] & tag[4].last & !tag[4].phase;
  assign scale_read = bias_read | scale_word_read;
  assign scale_address = scale_word_read ? {tag[4].row, 1'b0} : {tag[2].row, 1'b1};
  assign scale_load = total_valid;
  assign scale_load_phase = tag[TOTAL].phase;
  assign bias_load = scale_word_read;
  assign bias_phase = tag[8].phase;

  // Output banks
  assign biased_valid = valid[10];
  assign biased_phase = tag[10].phase;

  assign in_flight = read_valid | (|valid[STAGES - 1:1]);

endmodule
