// Gate partition: nonlinear update and group normalization of all four heads
// The top's step notice starts a sequencer that reads each row's state and projections just ahead of its
// pre-activations, which then run one shared pipeline and return as INT8 hidden values to the lanes. The
// hidden values of a step also go to a normalization buffer, and once the step's statistics are known the
// buffer is sent out as BF16 channels. Configuration accesses reach every SRAM while the engine is stopped.
module lstm_gate
  import lstm_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = lstm_pkg::LANE_MULTIPLIERS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [GATE_SCAN_CHAINS-1:0] scan_in,
  output logic [GATE_SCAN_CHAINS-1:0] scan_out,

  input  logic step_start,
  input  logic step_stream,
  input  logic step_first,
  input  logic step_buffer,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [2:0] cfg_mem,
  input  logic [7:0] cfg_address,
  input  logic [127:0] cfg_write_data,
  output logic cfg_read_valid,
  output logic [127:0] cfg_read_data,
  input  logic [31:0] cfg_norm_eps,

  input  logic proj_valid,
  input  logic proj_stream,
  input  logic proj_buffer,
  input  logic [7:0] proj_address,
  input  logic [63:0] proj_data,

  input  logic pre0_valid,
  input  logic [127:0] pre0_data,
  input  logic pre1_valid,
  input  logic [127:0] pre1_data,
  input  logic pre2_valid,
  input  logic [127:0] pre2_data,
  input  logic pre3_valid,
  input  logic [127:0] pre3_data,

  output logic hid0_valid,
  output logic [5:0] hid0_row,
  output logic hid0_stream,
  output logic [7:0] hid0_data,
  output logic hid1_valid,
  output logic [5:0] hid1_row,
  output logic hid1_stream,
  output logic [7:0] hid1_data,
  output logic hid2_valid,
  output logic [5:0] hid2_row,
  output logic hid2_stream,
  output logic [7:0] hid2_data,
  output logic hid3_valid,
  output logic [5:0] hid3_row,
  output logic hid3_stream,
  output logic [7:0] hid3_data,

  output logic norm_valid,
  input  logic norm_ready,
  output logic [63:0] norm_data,
  output logic norm_stream,
  output logic norm_last,

  output logic status_proj_release
);

  logic clk;
  logic rst;

  assign clk = core_clk;
  assign rst = ~core_rst_n;
  assign scan_out = '0;

  // Cycle parity from the end of reset, even first
  logic parity;

  always_ff @(posedge clk) begin
    parity <= rst ? 1'b0 : ~parity;
  end

  // Step sequencer
  logic issue_valid;
  logic [1:0] issue_lane;
  logic [5:0] issue_row;
  logic issue_stream;
  logic issue_buffer;
  logic read_valid;
  logic [1:0] read_lane;
  logic [5:0] read_row;
  logic read_stream;
  logic read_first;
  logic read_buffer;
  logic read_slot;
  logic fetch_busy;

  lstm_gate_fetch #(.LANE_MULTIPLIERS(LANE_MULTIPLIERS)) u_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_start(step_start),
    .step_stream(step_stream),
    .step_first(step_first),
    .step_buffer(step_buffer),
    .issue_valid(issue_valid),
    .issue_lane(issue_lane),
    .issue_row(issue_row),
    .issue_stream(issue_stream),
    .issue_buffer(issue_buffer),
    .read_valid(read_valid),
    .read_lane(read_lane),
    .read_row(read_row),
    .read_stream(read_stream),
    .read_first(read_first),
    .read_buffer(read_buffer),
    .read_slot(read_slot),
    .release_pulse(status_proj_release),
    .busy(fetch_busy)
  );

  // Configuration request, one cycle after the port
  logic config_valid;
  logic config_write;
  logic [2:0] config_mem;
  logic [7:0] config_address;
  logic [127:0] config_data;

  always_ff @(posedge clk) begin
    config_valid <= rst ? 1'b0 : cfg_valid;
  end

  lstm_gate_register #(.WIDTH(1 + 3 + 8 + 128)) u_config_request (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(cfg_valid),
    .d({cfg_write, cfg_mem, cfg_address, cfg_write_data}),
    .q({config_write, config_mem, config_address, config_data})
  );

  // Projection words from ingress, one cycle after the port
  logic projection_valid;
  logic [1:0] projection_buffer;
  logic [7:0] projection_address;
  logic [63:0] projection_data;

  always_ff @(posedge clk) begin
    projection_valid <= rst ? 1'b0 : proj_valid;
  end

  lstm_gate_register #(.WIDTH(2 + 8 + 64)) u_projection_write (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(proj_valid),
    .d({proj_stream, proj_buffer, proj_address, proj_data}),
    .q({projection_buffer, projection_address, projection_data})
  );

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Epsilon copy
  // The top's register changes only while the engine is stopped, so the bank is clocked only when
  // the port differs from the copy, which leaves the copy one cycle behind the port as before.
  logic [31:0] norm_eps;

  lstm_gate_register #(.WIDTH(32)) u_norm_eps (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(cfg_norm_eps != norm_eps),
    .d(cfg_norm_eps),
    .q(norm_eps)
  );

  // State banks
  logic write_valid;
  logic write_bank;
  logic [7:0] write_address;
  logic [95:0] write_data;
  logic [1:0] state_config;
  logic [1:0] state_read;
  logic [1:0] state_write;
  logic [1:0] state_enable;
  logic [1:0] state_write_enable;
  logic [1:0][7:0] state_address;
  logic [1:0][127:0] state_data;
  logic [1:0][127:0] state_read_data;
  logic reread_valid;
  logic [1:0] reread_lane;
  logic [5:0] reread_row;
  logic reread_stream;

  for (genvar b = 0; b < 2; b++) begin : g_state
    assign state_config[b] = config_valid & (config_mem == 3'(GATE_MEM_STATE0 + b));
    assign state_read[b] = (issue_valid & (issue_lane[1] == 1'(b))) | (reread_valid & (reread_lane[1] == 1'(b)));
    assign state_write[b] = write_valid & (write_bank == 1'(b));
    assign state_enable[b] = state_config[b] | state_read[b] | state_write[b];
    assign state_write_enable[b] = state_config[b] ? config_write : state_write[b];

    always_comb begin
      if (state_config[b]) begin
        state_address[b] = config_address;
        state_data[b] = config_data;
      end else if (state_write[b]) begin
        state_address[b] = write_address;
        state_data[b] = {32'b0, write_data};
      end else if (reread_valid & (reread_lane[1] == 1'(b))) begin
        state_address[b] = {reread_stream, reread_lane[0], reread_row};
        state_data[b] = {32'b0, write_data};
      end else begin
        state_address[b] = {issue_stream, issue_lane[0], issue_row};
        state_data[b] = {32'b0, write_data};
      end
    end

    // Reads on even cycles, writes on odd, never both
    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert (!state_read[b] || !parity);
        assert (!state_write[b] || parity);
        assert (!(state_read[b] && state_write[b]));
        assert (!(state_config[b] && (state_read[b] || state_write[b])));
        assert (!(issue_valid && issue_lane[1] == 1'(b) && reread_valid && reread_lane[1] == 1'(b)));
      end
    end
  end

  lstm_sram_256x128 u_state0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(state_enable[0]),
    .write_enable(state_write_enable[0]),
    .address(state_address[0]),
    .write_data(state_data[0]),
    .read_data(state_read_data[0])
  );

  lstm_sram_256x128 u_state1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(state_enable[1]),
    .write_enable(state_write_enable[1]),
    .address(state_address[1]),
    .write_data(state_data[1]),
    .read_data(state_read_data[1])
  );

  // Projection buffers, memory 2 + 2 * stream + buffer
  logic [3:0] projection_enable;
  logic [3:0] projection_write_enable;
  logic [3:0][7:0] projection_sram_address;
  logic [3:0][63:0] projection_sram_data;
  logic [3:0][63:0] projection_read_data;

  for (genvar p = 0; p < 4; p++) begin : g_projection
    logic buffer_config;
    logic buffer_write;
    logic buffer_read;

    assign buffer_config = config_valid & (config_mem == 3'(GATE_MEM_PROJ + p));
    assign buffer_write = projection_valid & (projection_buffer == 2'(p));
    assign buffer_read = issue_valid & ({issue_stream, issue_buffer} == 2'(p));
    assign projection_enable[p] = buffer_config | buffer_write | buffer_read;
    assign projection_write_enable[p] = buffer_config ? config_write : buffer_write;

    always_comb begin
      if (buffer_config) begin
        projection_sram_address[p] = config_address;
        projection_sram_data[p] = config_data[63:0];
      end else if (buffer_write) begin
        projection_sram_address[p] = projection_address;
        projection_sram_data[p] = projection_data;
      end else begin
        projection_sram_address[p] = {issue_lane, issue_row};
        projection_sram_data[p] = projection_data;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert ($onehot0({buffer_config, buffer_write, buffer_read}));
      end
    end
  end

  lstm_sram_256x64 u_proj0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(projection_enable[0]),
    .write_enable(projection_write_enable[0]),
    .address(projection_sram_address[0]),
    .write_data(projection_sram_data[0]),
    .read_data(projection_read_data[0])
  );

  lstm_sram_256x64 u_proj1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(projection_enable[1]),
    .write_enable(projection_write_enable[1]),
    .address(projection_sram_address[1]),
    .write_data(projection_sram_data[1]),
    .read_data(projection_read_data[1])
  );

  lstm_sram_256x64 u_proj2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(projection_enable[2]),
    .write_enable(projection_write_enable[2]),
    .address(projection_sram_address[2]),
    .write_data(projection_sram_data[2]),
    .read_data(projection_read_data[2])
  );

  lstm_sram_256x64 u_proj3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(projection_enable[3]),
    .write_enable(projection_write_enable[3]),
    .address(projection_sram_address[3]),
    .write_data(projection_sram_data[3]),
    .read_data(projection_read_data[3])
  );

  // Row update
  logic [HEADS-1:0] pre_valid;
  logic [HEADS-1:0][127:0] pre_data;
  logic [HEADS-1:0] hid_valid;
  logic [HEADS-1:0][5:0] hid_row;
  logic [HEADS-1:0] hid_stream;
  logic [HEADS-1:0][7:0] hid_data;
  logic h_valid;
  logic [1:0] h_lane;
  logic [5:0] h_row;
  logic h_slot;
  logic [31:0] h_value;
  logic step_done;
  logic step_done_slot;
  logic step_done_stream;
  logic [HEADS-1:0][31:0] final_sum;
  logic [HEADS-1:0][31:0] final_sum_squares;
  logic final_sum_write;
  logic update_busy;

  assign pre_valid = {pre3_valid, pre2_valid, pre1_valid, pre0_valid};
  assign pre_data = {pre3_data, pre2_data, pre1_data, pre0_data};

  lstm_gate_update u_update (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_lane(read_lane),
    .read_row(read_row),
    .read_stream(read_stream),
    .read_first(read_first),
    .read_slot(read_slot),
    .state_word({state_read_data[1][95:0], state_read_data[0][95:0]}),
    .projection_word(projection_read_data[{read_stream, read_buffer}]),
    .reread_valid(reread_valid),
    .reread_lane(reread_lane),
    .reread_row(reread_row),
    .reread_stream(reread_stream),
    .pre_valid(pre_valid),
    .pre_data(pre_data),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .hid_valid(hid_valid),
    .hid_row(hid_row),
    .hid_stream(hid_stream),
    .hid_data(hid_data),
    .h_valid(h_valid),
    .h_lane(h_lane),
    .h_row(h_row),
    .h_slot(h_slot),
    .h_value(h_value),
    .step_done(step_done),
    .step_done_slot(step_done_slot),
    .step_done_stream(step_done_stream),
    .final_sum(final_sum),
    .final_sum_squares(final_sum_squares),
    .final_sum_write(final_sum_write),
    .busy(update_busy)
  );

  assign {hid3_valid, hid2_valid, hid1_valid, hid0_valid} = hid_valid;
  assign {hid3_row, hid2_row, hid1_row, hid0_row} = hid_row;
  assign {hid3_stream, hid2_stream, hid1_stream, hid0_stream} = hid_stream;
  assign {hid3_data, hid2_data, hid1_data, hid0_data} = hid_data;

  // Group normalization and output
  logic buffer_write_valid;
  logic buffer_write_slot;
  logic [6:0] buffer_write_address;
  logic [63:0] buffer_write_data;
  logic drain_read_valid;
  logic drain_read_slot;
  logic [6:0] drain_read_address;
  logic [1:0][63:0] norm_read_data;
  logic stats_pending;
  logic norm_busy;

  lstm_gate_norm u_norm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .h_valid(h_valid),
    .h_lane(h_lane),
    .h_row(h_row),
    .h_slot(h_slot),
    .h_value(h_value),
    .step_done(step_done),
    .step_done_slot(step_done_slot),
    .step_done_stream(step_done_stream),
    .final_sum(final_sum),
    .final_sum_squares(final_sum_squares),
    .norm_eps(norm_eps),
    .buffer_write_valid(buffer_write_valid),
    .buffer_write_slot(buffer_write_slot),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .read_valid(drain_read_valid),
    .read_slot(drain_read_slot),
    .read_address(drain_read_address),
    .buffer_read_data(norm_read_data),
    .norm_valid(norm_valid),
    .norm_ready(norm_ready),
    .norm_data(norm_data),
    .norm_stream(norm_stream),
    .norm_last(norm_last),
    .stats_pending(stats_pending),
    .busy(norm_busy)
  );

  // Normalization buffers, one per step in turn
  logic [1:0] norm_enable;
  logic [1:0] norm_write_enable;
  logic [1:0][6:0] norm_address;
  logic [1:0][63:0] norm_sram_data;

  for (genvar n = 0; n < 2; n++) begin : g_norm_buffer
    logic buffer_config;
    logic buffer_write;
    logic buffer_read;

    assign buffer_config = config_valid & (config_mem == 3'(GATE_MEM_NORM0 + n));
    assign buffer_write = buffer_write_valid & (buffer_write_slot == 1'(n));
    assign buffer_read = drain_read_valid & (drain_read_slot == 1'(n));
    assign norm_enable[n] = buffer_config | buffer_write | buffer_read;
    assign norm_write_enable[n] = buffer_config ? config_write : buffer_write;

    always_comb begin
      if (buffer_config) begin
        norm_address[n] = config_address[6:0];
        norm_sram_data[n] = config_data[63:0];
      end else if (buffer_write) begin
        norm_address[n] = buffer_write_address;
        norm_sram_data[n] = buffer_write_data;
      end else begin
        norm_address[n] = drain_read_address;
        norm_sram_data[n] = buffer_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert ($onehot0({buffer_config, buffer_write, buffer_read}));
      end
    end
  end

  lstm_sram_128x64 u_norm0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(norm_enable[0]),
    .write_enable(norm_write_enable[0]),
    .address(norm_address[0]),
    .write_data(norm_sram_data[0]),
    .read_data(norm_read_data[0])
  );

  lstm_sram_128x64 u_norm1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chip_enable(norm_enable[1]),
    .write_enable(norm_write_enable[1]),
    .address(norm_address[1]),
    .write_data(norm_sram_data[1]),
    .read_data(norm_read_data[1])
  );

  // Configuration read data, returned CFG_READ_DELAY cycles after the request
  logic [CFG_READ_DELAY:2] config_read_valid;
  logic [2:0] config_read_mem;
  logic [127:0] config_read_word;
  logic [127:0] config_read_capture;

  always_ff @(posedge clk) begin
    config_read_valid <= rst ? '0 : {config_read_valid[CFG_READ_DELAY-1:2], config_valid & ~config_write};
  end

  lstm_gate_register #(.WIDTH(3)) u_config_read_mem (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(config_valid & ~config_write),
    .d(config_mem),
    .q(config_read_mem)
  );

  always_comb begin
    case (config_read_mem)
      GATE_MEM_STATE0: config_read_word = state_read_data[0];
      GATE_MEM_STATE1: config_read_word = state_read_data[1];
      GATE_MEM_NORM0: config_read_word = {64'b0, norm_read_data[0]};
      GATE_MEM_NORM1: config_read_word = {64'b0, norm_read_data[1]};
      default: config_read_word = {64'b0, projection_read_data[config_read_mem[1:0] - 2'd2]};
    endcase
  end

  lstm_gate_register #(.WIDTH(128)) u_config_read_capture (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(config_read_valid[2]),
    .d(config_read_word),
    .q(config_read_capture)
  );

  lstm_gate_register #(.WIDTH(128)) u_config_read_data (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(config_read_valid[3]),
    .d(config_read_capture),
    .q(cfg_read_data)
  );

  assign cfg_read_valid = config_read_valid[CFG_READ_DELAY];

  // Step timing and stopped-only access
  logic steps_busy;

  assign steps_busy = fetch_busy | update_busy | norm_busy;

  // A step's final sums are read once the previous step's output is through the arithmetic, and the next
  // step must not overwrite them before. The top's rule of at most two steps with output pending keeps this.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!step_start || !parity);
      assert (!(|pre_valid) || !parity);
      assert (!cfg_valid || !steps_busy);
      assert (!(final_sum_write && stats_pending));
    end
  end

endmodule
