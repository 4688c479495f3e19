// Engine top level: ingress, registers, sequencer, egress, loop stages and network bus
// The top owns both reset synchronizers. Partitions get the synchronized core reset, and
// the network stages run on net_clk with their own reset and nothing shared with the core.
module lstm_engine
  import lstm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic net_clk,
  input  logic net_rst_n,

  input  logic ingress_valid,
  output logic ingress_ready,
  input  logic [127:0] ingress_data,
  input  logic ingress_last,

  output logic egress_valid,
  input  logic egress_ready,
  output logic [63:0] egress_data,
  output logic egress_last,

  input  logic [511:0] net_in_data,
  input  logic net_in_valid,
  output logic [511:0] net_out_data,
  output logic net_out_valid,

  input  logic scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_NET_SCAN_CHAINS;

  // Resets
  logic core_rst_sync_n;
  logic core_rst;
  logic net_rst_sync_n;
  logic net_rst;

  lstm_sync2 u_core_reset_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_sync_n)
  );

  lstm_sync2 u_net_reset_sync (
    .clk(net_clk),
    .async_in(net_rst_n),
    .sync_out(net_rst_sync_n)
  );

  assign core_rst = !core_rst_sync_n;
  assign net_rst = !net_rst_sync_n;

  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Engine state
  logic run;
  logic stopped;
  logic [1:0] buffer_free;
  logic [1:0] fill_buffer;
  logic [1:0] loaded0;
  logic [1:0] loaded1;
  logic [31:0] steps0;
  logic [31:0] steps1;
  logic [31:0] norm_eps;

  // Decoder to registers, sequencer and egress
  logic proj_claim;
  logic proj_done;
  logic proj_claim_stream;
  logic proj_claim_first;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic error_busy;
  logic error_projection_dropped;
  logic error_bad_packet;
  logic resp_valid;
  logic resp_memory;
  logic resp_error;
  logic [7:0] resp_tag;
  logic [7:0] resp_address;
  logic [7:0] resp_count;
  logic [31:0] resp_data;
  logic resp_busy;
  logic read_credit;
  logic read_issue;
  logic norm_packet_done;
  logic output_sent;

  // Partition configuration
  logic [HEADS:0] cfg_valid;
  logic cfg_write;
  logic [2:0] cfg_mem;
  logic [7:0] cfg_address;
  logic [127:0] cfg_write_data;
  logic [HEADS:0] cfg_read_valid;
  logic [127:0] cfg_read_data [HEADS+1];

  // Projection writes
  logic proj_valid;
  logic proj_stream;
  logic proj_buffer;
  logic [7:0] proj_address;
  logic [63:0] proj_data;

  // Step notice
  logic step_start;
  logic step_stream;
  logic step_first;
  logic step_buffer;
  logic [HEADS-1:0] lane_start;
  logic [HEADS-1:0] lane_stream;
  logic [HEADS-1:0] lane_first;

  // Loop stage wires
  logic lane_pre_valid [HEADS];
  logic [127:0] lane_pre_data [HEADS];
  logic gate_pre_valid [HEADS];
  logic [127:0] gate_pre_data [HEADS];
  logic gate_hid_valid [HEADS];
  logic [5:0] gate_hid_row [HEADS];
  logic gate_hid_stream [HEADS];
  logic [7:0] gate_hid_data [HEADS];
  logic lane_hid_valid [HEADS];
  logic [5:0] lane_hid_row [HEADS];
  logic lane_hid_stream [HEADS];
  logic [7:0] lane_hid_data [HEADS];

  // Normalized output
  logic norm_valid;
  logic norm_ready;
  logic [63:0] norm_data;
  logic norm_stream;
  logic norm_last;
  logic proj_release;

  // Ingress and decoder
  lstm_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_last(ingress_last),
    .run(run),
    .stopped(stopped),
    .buffer_free(buffer_free),
    .fill_buffer(fill_buffer),
    .proj_claim(proj_claim),
    .proj_done(proj_done),
    .proj_claim_stream(proj_claim_stream),
    .proj_claim_first(proj_claim_first),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .error_busy(error_busy),
    .error_projection_dropped(error_projection_dropped),
    .error_bad_packet(error_bad_packet),
    .resp_valid(resp_valid),
    .resp_memory(resp_memory),
    .resp_error(resp_error),
    .resp_tag(resp_tag),
    .resp_address(resp_address),
    .resp_count(resp_count),
    .resp_data(resp_data),
    .resp_busy(resp_busy),
    .read_credit(read_credit),
    .read_issue(read_issue),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .proj_valid(proj_valid),
    .proj_stream(proj_stream),
    .proj_buffer(proj_buffer),
    .proj_address(proj_address),
    .proj_data(proj_data)
  );

  // Registers
  lstm_registers u_registers (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .write(reg_write),
    .address(reg_address),
    .write_data(reg_write_data),
    .read_data(reg_read_data),
    .error_busy(error_busy),
    .error_projection_dropped(error_projection_dropped),
    .error_bad_packet(error_bad_packet),
    .stopped(stopped),
    .loaded0(loaded0),
    .loaded1(loaded1),
    .steps0(steps0),
    .steps1(steps1),
    .run(run),
    .norm_eps(norm_eps)
  );

  // Sequencer
  lstm_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .run(run),
    .proj_claim(proj_claim),
    .proj_done(proj_done),
    .proj_claim_stream(proj_claim_stream),
    .proj_claim_first(proj_claim_first),
    .buffer_free(buffer_free),
    .fill_buffer(fill_buffer),
    .proj_release(proj_release),
    .norm_packet_done(norm_packet_done),
    .output_sent(output_sent),
    .step_start(step_start),
    .step_stream(step_stream),
    .step_first(step_first),
    .step_buffer(step_buffer),
    .lane_start(lane_start),
    .lane_stream(lane_stream),
    .lane_first(lane_first),
    .stopped(stopped),
    .loaded0(loaded0),
    .loaded1(loaded1),
    .steps0(steps0),
    .steps1(steps1)
  );

  // Egress
  lstm_egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_last(egress_last),
    .resp_valid(resp_valid),
    .resp_memory(resp_memory),
    .resp_error(resp_error),
    .resp_tag(resp_tag),
    .resp_address(resp_address),
    .resp_count(resp_count),
    .resp_data(resp_data),
    .resp_busy(resp_busy),
    .read_credit(read_credit),
    .read_issue(read_issue),
    .cfg_read_valid(cfg_read_valid),
    .cfg_read_data(cfg_read_data),
    .norm_valid(norm_valid),
    .norm_ready(norm_ready),
    .norm_data(norm_data),
    .norm_stream(norm_stream),
    .norm_last(norm_last),
    .norm_packet_done(norm_packet_done),
    .output_sent(output_sent)
  );

  // Loop stages
  lstm_forward_stage u_forward0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(lane_pre_valid[0]),
    .in_data(lane_pre_data[0]),
    .out_valid(gate_pre_valid[0]),
    .out_data(gate_pre_data[0])
  );

  lstm_return_stage u_return0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(gate_hid_valid[0]),
    .in_row(gate_hid_row[0]),
    .in_stream(gate_hid_stream[0]),
    .in_data(gate_hid_data[0]),
    .out_valid(lane_hid_valid[0]),
    .out_row(lane_hid_row[0]),
    .out_stream(lane_hid_stream[0]),
    .out_data(lane_hid_data[0])
  );
  lstm_forward_stage u_forward1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(lane_pre_valid[1]),
    .in_data(lane_pre_data[1]),
    .out_valid(gate_pre_valid[1]),
    .out_data(gate_pre_data[1])
  );

  lstm_return_stage u_return1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(gate_hid_valid[1]),
    .in_row(gate_hid_row[1]),
    .in_stream(gate_hid_stream[1]),
    .in_data(gate_hid_data[1]),
    .out_valid(lane_hid_valid[1]),
    .out_row(lane_hid_row[1]),
    .out_stream(lane_hid_stream[1]),
    .out_data(lane_hid_data[1])
  );
  lstm_forward_stage u_forward2 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(lane_pre_valid[2]),
    .in_data(lane_pre_data[2]),
    .out_valid(gate_pre_valid[2]),
    .out_data(gate_pre_data[2])
  );

  lstm_return_stage u_return2 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(gate_hid_valid[2]),
    .in_row(gate_hid_row[2]),
    .in_stream(gate_hid_stream[2]),
    .in_data(gate_hid_data[2]),
    .out_valid(lane_hid_valid[2]),
    .out_row(lane_hid_row[2]),
    .out_stream(lane_hid_stream[2]),
    .out_data(lane_hid_data[2])
  );
  lstm_forward_stage u_forward3 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(lane_pre_valid[3]),
    .in_data(lane_pre_data[3]),
    .out_valid(gate_pre_valid[3]),
    .out_data(gate_pre_data[3])
  );

  lstm_return_stage u_return3 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(gate_hid_valid[3]),
    .in_row(gate_hid_row[3]),
    .in_stream(gate_hid_stream[3]),
    .in_data(gate_hid_data[3]),
    .out_valid(lane_hid_valid[3]),
    .out_row(lane_hid_row[3]),
    .out_stream(lane_hid_stream[3]),
    .out_data(lane_hid_data[3])
  );

  // Lanes
  lstm_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .step_start(lane_start[0]),
    .step_stream(lane_stream[0]),
    .step_first(lane_first[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid[0]),
    .cfg_read_data(cfg_read_data[0]),
    .pre_valid(lane_pre_valid[0]),
    .pre_data(lane_pre_data[0]),
    .hid_valid(lane_hid_valid[0]),
    .hid_row(lane_hid_row[0]),
    .hid_stream(lane_hid_stream[0]),
    .hid_data(lane_hid_data[0])
  );
  lstm_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .step_start(lane_start[1]),
    .step_stream(lane_stream[1]),
    .step_first(lane_first[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid[1]),
    .cfg_read_data(cfg_read_data[1]),
    .pre_valid(lane_pre_valid[1]),
    .pre_data(lane_pre_data[1]),
    .hid_valid(lane_hid_valid[1]),
    .hid_row(lane_hid_row[1]),
    .hid_stream(lane_hid_stream[1]),
    .hid_data(lane_hid_data[1])
  );
  lstm_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .step_start(lane_start[2]),
    .step_stream(lane_stream[2]),
    .step_first(lane_first[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid[2]),
    .cfg_read_data(cfg_read_data[2]),
    .pre_valid(lane_pre_valid[2]),
    .pre_data(lane_pre_data[2]),
    .hid_valid(lane_hid_valid[2]),
    .hid_row(lane_hid_row[2]),
    .hid_stream(lane_hid_stream[2]),
    .hid_data(lane_hid_data[2])
  );
  lstm_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .step_start(lane_start[3]),
    .step_stream(lane_stream[3]),
    .step_first(lane_first[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid[3]),
    .cfg_read_data(cfg_read_data[3]),
    .pre_valid(lane_pre_valid[3]),
    .pre_data(lane_pre_data[3]),
    .hid_valid(lane_hid_valid[3]),
    .hid_row(lane_hid_row[3]),
    .hid_stream(lane_hid_stream[3]),
    .hid_data(lane_hid_data[3])
  );

  // Gate partition
  lstm_gate u_gate (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + HEADS*LANE_SCAN_CHAINS +: GATE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + HEADS*LANE_SCAN_CHAINS +: GATE_SCAN_CHAINS]),
    .step_start(step_start),
    .step_stream(step_stream),
    .step_first(step_first),
    .step_buffer(step_buffer),
    .cfg_valid(cfg_valid[HEADS]),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid[HEADS]),
    .cfg_read_data(cfg_read_data[HEADS]),
    .cfg_norm_eps(norm_eps),
    .proj_valid(proj_valid),
    .proj_stream(proj_stream),
    .proj_buffer(proj_buffer),
    .proj_address(proj_address),
    .proj_data(proj_data),
    .pre0_valid(gate_pre_valid[0]),
    .pre0_data(gate_pre_data[0]),
    .pre1_valid(gate_pre_valid[1]),
    .pre1_data(gate_pre_data[1]),
    .pre2_valid(gate_pre_valid[2]),
    .pre2_data(gate_pre_data[2]),
    .pre3_valid(gate_pre_valid[3]),
    .pre3_data(gate_pre_data[3]),
    .hid0_valid(gate_hid_valid[0]),
    .hid0_row(gate_hid_row[0]),
    .hid0_stream(gate_hid_stream[0]),
    .hid0_data(gate_hid_data[0]),
    .hid1_valid(gate_hid_valid[1]),
    .hid1_row(gate_hid_row[1]),
    .hid1_stream(gate_hid_stream[1]),
    .hid1_data(gate_hid_data[1]),
    .hid2_valid(gate_hid_valid[2]),
    .hid2_row(gate_hid_row[2]),
    .hid2_stream(gate_hid_stream[2]),
    .hid2_data(gate_hid_data[2]),
    .hid3_valid(gate_hid_valid[3]),
    .hid3_row(gate_hid_row[3]),
    .hid3_stream(gate_hid_stream[3]),
    .hid3_data(gate_hid_data[3]),
    .norm_valid(norm_valid),
    .norm_ready(norm_ready),
    .norm_data(norm_data),
    .norm_stream(norm_stream),
    .norm_last(norm_last),
    .status_proj_release(proj_release)
  );

  // Network bus, two stages on net_clk
  logic net_middle_valid;
  logic [511:0] net_middle_data;

  lstm_net_stage u_net_stage1 (
    .clk(net_clk),
    .rst(net_rst),
    .scan_en(scan_en),
    .in_valid(net_in_valid),
    .in_data(net_in_data),
    .out_valid(net_middle_valid),
    .out_data(net_middle_data)
  );

  lstm_net_stage u_net_stage2 (
    .clk(net_clk),
    .rst(net_rst),
    .scan_en(scan_en),
    .in_valid(net_middle_valid),
    .in_data(net_middle_data),
    .out_valid(net_out_valid),
    .out_data(net_out_data)
  );

endmodule
