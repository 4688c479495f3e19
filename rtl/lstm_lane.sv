// Head lane: one head's recurrent matrix products and gate pre-activations
// Tree A reads the i and then the f weight SRAM, tree B the z and then the o SRAM, and each row's four
// gate totals are scaled and biased in FP32 and leave together on pre_*. The hidden values that return
// on hid_* are kept per stream in flops for the stream's next step. The SRAMs are loaded and read through
// cfg_* while the engine is stopped.
module lstm_lane #(
  parameter int LANE_MULTIPLIERS = lstm_pkg::LANE_MULTIPLIERS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [lstm_pkg::LANE_SCAN_CHAINS - 1:0] scan_in,
  output logic [lstm_pkg::LANE_SCAN_CHAINS - 1:0] scan_out,

  input  logic step_start,
  input  logic step_stream,
  input  logic step_first,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [2:0] cfg_mem,
  input  logic [7:0] cfg_address,
  input  logic [127:0] cfg_write_data,
  output logic cfg_read_valid,
  output logic [127:0] cfg_read_data,

  output logic pre_valid,
  output logic [127:0] pre_data,

  input  logic hid_valid,
  input  logic [5:0] hid_row,
  input  logic hid_stream,
  input  logic [7:0] hid_data
);

  import lstm_pkg::*;

  localparam int CYCLES_PER_ROW = HEADS * ROWS / LANE_MULTIPLIERS;
  localparam int TREE = LANE_MULTIPLIERS / 2;
  localparam int SLICE_BITS = $clog2(CYCLES_PER_ROW / 2);

  logic clk;
  logic rst;

  assign clk = core_clk;
  assign rst = !core_rst_n;
  assign scan_out = '0;

  // Step input register
  logic step_start_q;
  logic step_stream_q;
  logic step_first_q;
  logic step_clk;

  always_ff @(posedge clk) begin
    step_start_q <= rst ? 1'b0 : step_start;
  end

  lstm_clock_gate u_step_gate (
    .clk(clk),
    .enable(rst | step_start),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_stream_q <= rst ? 1'b0 : step_stream;
    step_first_q <= rst ? 1'b0 : step_first;
  end

  // Hidden value input register
  logic hid_valid_q;
  logic [5:0] hid_row_q;
  logic hid_stream_q;
  logic [7:0] hid_data_q;
  logic hid_clk;

  always_ff @(posedge clk) begin
    hid_valid_q <= rst ? 1'b0 : hid_valid;
  end

  lstm_clock_gate u_hid_gate (
    .clk(clk),
    .enable(rst | hid_valid),
    .test_enable(scan_en),
    .gated_clk(hid_clk)
  );

  always_ff @(posedge hid_clk) begin
    hid_row_q <= rst ? '0 : hid_row;
    hid_stream_q <= rst ? 1'b0 : hid_stream;
    hid_data_q <= rst ? '0 : hid_data;
  end

  // Configuration input register
  logic cfg_valid_q;
  logic cfg_write_q;
  logic [2:0] cfg_mem_q;
  logic [7:0] cfg_address_q;
  logic [127:0] write_data_west_q;
  logic [127:0] write_data_east_q;
  logic cfg_clk;
  logic west_data_clk;
  logic east_data_clk;

  always_ff @(posedge clk) begin
    cfg_valid_q <= rst ? 1'b0 : cfg_valid;
  end

  lstm_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(rst | cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= rst ? 1'b0 : cfg_write;
    cfg_mem_q <= rst ? '0 : cfg_mem;
    cfg_address_q <= rst ? '0 : cfg_address;
  end

  // Write data, one copy beside each SRAM pair
  // The i, f and scale SRAMs sit west of the strip's middle and z, o east of it, and a
  // single bank fanning out to both halves crossed the strip twice for many bits. The west
  // copy takes its word from the operand bus below, which passes it while no step reads.
  logic [127:0] operand_bus;
  logic write_west;
  logic write_east;

  assign write_west = cfg_valid & cfg_write
                    & (cfg_mem == LANE_MEM_WI | cfg_mem == LANE_MEM_WF | cfg_mem == LANE_MEM_SCALE);
  assign write_east = cfg_valid & cfg_write & (cfg_mem == LANE_MEM_WZ | cfg_mem == LANE_MEM_WO);

  lstm_clock_gate u_west_data_gate (
    .clk(clk),
    .enable(rst | write_west),
    .test_enable(scan_en),
    .gated_clk(west_data_clk)
  );

  always_ff @(posedge west_data_clk) begin
    write_data_west_q <= rst ? '0 : operand_bus;
  end

  lstm_clock_gate u_east_data_gate (
    .clk(clk),
    .enable(rst | write_east),
    .test_enable(scan_en),
    .gated_clk(east_data_clk)
  );

  always_ff @(posedge east_data_clk) begin
    write_data_east_q <= rst ? '0 : cfg_write_data;
  end

  // Sequencer
  logic read_valid;
  logic read_stream;
  logic read_first;
  logic read_phase;
  logic read_word_start;
  logic [5:0] read_row;
  logic [1:0] read_word;
  logic [SLICE_BITS - 1:0] read_slice;
  logic busy;
  logic fetch_valid;
  logic fetch_phase;
  logic fetch_half;
  logic product_valid;
  logic partial_valid;
  logic sum_valid;
  logic sum_first;
  logic total_valid;
  logic converted_valid;
  logic scaled_valid;
  logic scale_read;
  logic [6:0] scale_address;
  logic scale_load;
  logic scale_load_phase;
  logic bias_load;
  logic bias_phase;
  logic biased_valid;
  logic biased_phase;
  logic in_flight;

  lstm_lane_sequencer #(
    .ROW_CYCLES(CYCLES_PER_ROW)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_start(step_start_q),
    .step_stream(step_stream_q),
    .step_first(step_first_q),
    .read_valid(read_valid),
    .read_stream(read_stream),
    .read_first(read_first),
    .read_phase(read_phase),
    .read_word_start(read_word_start),
    .read_row(read_row),
    .read_word(read_word),
    .read_slice(read_slice),
    .busy(busy),
    .fetch_valid(fetch_valid),
    .fetch_phase(fetch_phase),
    .fetch_half(fetch_half),
    .product_valid(product_valid),
    .partial_valid(partial_valid),
    .sum_valid(sum_valid),
    .sum_first(sum_first),
    .total_valid(total_valid),
    .converted_valid(converted_valid),
    .scaled_valid(scaled_valid),
    .scale_read(scale_read),
    .scale_address(scale_address),
    .scale_load(scale_load),
    .scale_load_phase(scale_load_phase),
    .bias_load(bias_load),
    .bias_phase(bias_phase),
    .biased_valid(biased_valid),
    .biased_phase(biased_phase),
    .in_flight(in_flight)
  );

  // Weight SRAMs, gates i, f, z, o
  logic [7:0] weight_address;
  logic memory_write;
  logic [GATES - 1:0] weight_enable;
  logic [127:0] weight_word [GATES];

  assign weight_address = cfg_valid_q ? cfg_address_q : {read_row, read_word};
  assign memory_write = cfg_valid_q & cfg_write_q;

  for (genvar g = 0; g < GATES; g++) begin : g_weight_enable
    assign weight_enable[g] = (read_valid & read_word_start & (read_phase == 1'(g % 2)))
                            | (cfg_valid_q & (cfg_mem_q == 3'(g)));
  end

  lstm_sram_256x128 u_weight_i (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(weight_enable[0]),
    .write_enable(memory_write),
    .address(weight_address),
    .write_data(write_data_west_q),
    .read_data(weight_word[0])
  );

  lstm_sram_256x128 u_weight_f (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(weight_enable[1]),
    .write_enable(memory_write),
    .address(weight_address),
    .write_data(write_data_west_q),
    .read_data(weight_word[1])
  );

  lstm_sram_256x128 u_weight_z (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(weight_enable[2]),
    .write_enable(memory_write),
    .address(weight_address),
    .write_data(write_data_east_q),
    .read_data(weight_word[2])
  );

  lstm_sram_256x128 u_weight_o (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(weight_enable[3]),
    .write_enable(memory_write),
    .address(weight_address),
    .write_data(write_data_east_q),
    .read_data(weight_word[3])
  );

  // Scale and bias SRAM
  logic [63:0] scale_word;

  lstm_sram_128x64 u_scale (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(scale_read | (cfg_valid_q & (cfg_mem_q == LANE_MEM_SCALE))),
    .write_enable(memory_write),
    .address(cfg_valid_q ? cfg_address_q[6:0] : scale_address),
    .write_data(write_data_west_q[63:0]),
    .read_data(scale_word)
  );

  // Hidden buffers
  logic [TREE * 8 - 1:0] selected;

  lstm_lane_hidden #(
    .ROW_CYCLES(CYCLES_PER_ROW),
    .TREE(TREE)
  ) u_hidden (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_start(step_start_q),
    .step_stream(step_stream_q),
    .hid_valid(hid_valid_q),
    .hid_stream(hid_stream_q),
    .hid_row(hid_row_q),
    .hid_data(hid_data_q),
    .read_valid(read_valid),
    .read_stream(read_stream),
    .read_first(read_first),
    .read_slice(read_slice),
    .selected(selected)
  );

  // Operand bus
  // The selected hidden bytes go to both tree columns. While no step reads, the same wires carry the
  // configuration write word to the west copy, so that the strip under f and z holds one 128-bit
  // bus for both. A write never meets a read, since accesses wait for a stopped engine.
  assign operand_bus = read_valid ? 128'(selected) : cfg_write_data;

  // Trees and FP32 stages, A for gates i and f, B for z and o
  logic [31:0] result [2];

  for (genvar t = 0; t < 2; t++) begin : g_tree
    logic signed [21:0] total;

    lstm_lane_tree #(
      .TREE(TREE)
    ) u_tree (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .read_valid(read_valid),
      .selected(operand_bus[TREE * 8 - 1:0]),
      .fetch_valid(fetch_valid),
      .fetch_half(fetch_half),
      .weight_word(fetch_phase ? weight_word[2 * t + 1] : weight_word[2 * t]),
      .product_valid(product_valid),
      .partial_valid(partial_valid),
      .sum_valid(sum_valid),
      .sum_first(sum_first),
      .total(total)
    );

    lstm_lane_affine u_affine (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .total_valid(total_valid),
      .total(total),
      .scale_load(scale_load),
      .scale(scale_word[32 * t + 16 * int'(scale_load_phase) +: 16]),
      .converted_valid(converted_valid),
      .bias_load(bias_load),
      .biases(scale_word[32 * t +: 32]),
      .bias_phase(bias_phase),
      .scaled_valid(scaled_valid),
      .result(result[t])
    );
  end

  // Output banks
  // Gates i and z finish half a row before f and o and wait in the first bank.
  logic pre_valid_q;
  logic [31:0] pre_i_q;
  logic [31:0] pre_f_q;
  logic [31:0] pre_z_q;
  logic [31:0] pre_o_q;
  logic first_bank_clk;
  logic second_bank_clk;

  lstm_clock_gate u_first_bank_gate (
    .clk(clk),
    .enable(rst | (biased_valid & !biased_phase)),
    .test_enable(scan_en),
    .gated_clk(first_bank_clk)
  );

  always_ff @(posedge first_bank_clk) begin
    pre_i_q <= rst ? '0 : result[0];
    pre_z_q <= rst ? '0 : result[1];
  end

  lstm_clock_gate u_second_bank_gate (
    .clk(clk),
    .enable(rst | (biased_valid & biased_phase)),
    .test_enable(scan_en),
    .gated_clk(second_bank_clk)
  );

  always_ff @(posedge second_bank_clk) begin
    pre_f_q <= rst ? '0 : result[0];
    pre_o_q <= rst ? '0 : result[1];
  end

  always_ff @(posedge clk) begin
    pre_valid_q <= rst ? 1'b0 : biased_valid & biased_phase;
  end

  assign pre_valid = pre_valid_q;
  assign pre_data = {pre_o_q, pre_z_q, pre_f_q, pre_i_q};

  // Configuration read return
  // The SRAM word is selected one cycle after the access and held one more cycle, which makes
  // the four cycles from request to cfg_read_valid. The first selection is split by SRAM pair, so
  // that only one 128-bit word crosses from the i and f half of the lane to the pins.
  logic [2:0] return_valid_q;
  logic [2:0] return_mem_q;
  logic [127:0] return_west;
  logic [127:0] return_east;
  logic [127:0] return_west_q;
  logic [127:0] return_east_q;
  logic return_from_east_q;
  logic [127:0] cfg_read_data_q;
  logic return_mem_clk;
  logic return_word_clk;
  logic read_data_clk;

  always_ff @(posedge clk) begin
    return_valid_q <= rst ? '0 : {return_valid_q[1:0], cfg_valid_q & !cfg_write_q};
  end

  lstm_clock_gate u_return_mem_gate (
    .clk(clk),
    .enable(rst | (cfg_valid_q & !cfg_write_q)),
    .test_enable(scan_en),
    .gated_clk(return_mem_clk)
  );

  always_ff @(posedge return_mem_clk) begin
    return_mem_q <= rst ? '0 : cfg_mem_q;
  end

  always_comb begin
    case (return_mem_q)
      LANE_MEM_WI: return_west = weight_word[0];
      LANE_MEM_WF: return_west = weight_word[1];
      default: return_west = {64'h0, scale_word};
    endcase
  end

  assign return_east = (return_mem_q == LANE_MEM_WO) ? weight_word[3] : weight_word[2];

  lstm_clock_gate u_return_word_gate (
    .clk(clk),
    .enable(rst | return_valid_q[0]),
    .test_enable(scan_en),
    .gated_clk(return_word_clk)
  );

  always_ff @(posedge return_word_clk) begin
    return_west_q <= rst ? '0 : return_west;
    return_east_q <= rst ? '0 : return_east;
    return_from_east_q <= rst ? 1'b0 : (return_mem_q == LANE_MEM_WZ) | (return_mem_q == LANE_MEM_WO);
  end

  lstm_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(rst | return_valid_q[1]),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    cfg_read_data_q <= rst ? '0 : (return_from_east_q ? return_east_q : return_west_q);
  end

  assign cfg_read_valid = return_valid_q[2];
  assign cfg_read_data = cfg_read_data_q;

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Protocol checks
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(step_start_q && busy))
        else $error("lane: step_start while the previous step is still reading");
      assert (!(cfg_valid_q && in_flight))
        else $error("lane: configuration access while a step is in flight");
    end
  end

endmodule
