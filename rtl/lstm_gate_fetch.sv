// Step sequencer of the gate partition
// A step notice arrives well before lane 0's first row. We wait FETCH_LEAD cycles and then read the state
// and projection words of every row exactly READ_AHEAD cycles before its pre-activations reach the partition,
// following the lanes' fixed rotation. The last projection read of a step releases its buffer.
module lstm_gate_fetch
  import lstm_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = lstm_pkg::LANE_MULTIPLIERS,
  parameter int READ_AHEAD = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step_start,
  input  logic step_stream,
  input  logic step_first,
  input  logic step_buffer,

  output logic issue_valid,
  output logic [1:0] issue_lane,
  output logic [5:0] issue_row,
  output logic issue_stream,
  output logic issue_buffer,

  output logic read_valid,
  output logic [1:0] read_lane,
  output logic [5:0] read_row,
  output logic read_stream,
  output logic read_first,
  output logic read_buffer,
  output logic read_slot,

  output logic release_pulse,
  output logic busy
);

  // Lane 0's row 0 reaches the partition this many cycles after the notice
  localparam int CYCLES_PER_ROW = HEADS * ROWS / LANE_MULTIPLIERS;
  localparam int ROW_ARRIVAL = LANE_PRODUCT_DELAY + CYCLES_PER_ROW - 1 + LANE_PRE_DELAY + TOP_FORWARD_DELAY;
  localparam int FETCH_LEAD = ROW_ARRIVAL - READ_AHEAD;
  localparam int LEAD_BITS = $clog2(FETCH_LEAD);
  localparam int ROW_BITS = $clog2(CYCLES_PER_ROW);
  localparam int TIME_BITS = $clog2(ROWS * CYCLES_PER_ROW);
  localparam int LAST_ISSUE = (ROWS - 1) * CYCLES_PER_ROW + 2 * (HEADS - 1);

  logic notice_stream;
  logic notice_first;
  logic notice_buffer;
  logic [LEAD_BITS-1:0] lead_count;
  logic [LEAD_BITS-1:0] lead_count_next;
  logic lead_load;
  logic fetch_start;
  logic active;
  logic active_stream;
  logic active_first;
  logic active_buffer;
  logic active_slot;
  logic next_slot;
  logic [TIME_BITS-1:0] fetch_time;
  logic [TIME_BITS-1:0] fetch_time_next;
  logic [ROW_BITS-1:0] phase;
  logic last_issue;

  // Notice and lead count
  lstm_gate_register #(.WIDTH(3)) u_notice (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(step_start),
    .d({step_stream, step_first, step_buffer}),
    .q({notice_stream, notice_first, notice_buffer})
  );

  assign lead_load = step_start | (lead_count != '0);
  assign lead_count_next = step_start ? LEAD_BITS'(FETCH_LEAD - 1) : lead_count - 1'b1;
  assign fetch_start = (lead_count == LEAD_BITS'(1));

  lstm_gate_register #(.WIDTH(LEAD_BITS)) u_lead_count (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(lead_load),
    .d(lead_count_next),
    .q(lead_count)
  );

  // Step being fetched
  lstm_gate_register #(.WIDTH(4)) u_active_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fetch_start),
    .d({notice_stream, notice_first, notice_buffer, next_slot}),
    .q({active_stream, active_first, active_buffer, active_slot})
  );

  lstm_gate_register #(.WIDTH(1)) u_next_slot (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fetch_start),
    .d(~next_slot),
    .q(next_slot)
  );

  lstm_gate_register #(.WIDTH(1)) u_active (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fetch_start | last_issue),
    .d(fetch_start),
    .q(active)
  );

  // Row rotation
  assign fetch_time_next = fetch_start ? '0 : fetch_time + 1'b1;

  lstm_gate_register #(.WIDTH(TIME_BITS)) u_fetch_time (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fetch_start | active),
    .d(fetch_time_next),
    .q(fetch_time)
  );

  assign phase = fetch_time[ROW_BITS-1:0];
  assign issue_valid = active & ~phase[0] & (int'(phase) < 2 * HEADS);
  assign issue_lane = phase[2:1];
  assign issue_row = fetch_time[TIME_BITS-1:ROW_BITS];
  assign issue_stream = active_stream;
  assign issue_buffer = active_buffer;
  assign last_issue = issue_valid & (fetch_time == TIME_BITS'(LAST_ISSUE));

  // Read data stage
  always_ff @(posedge clk) begin
    read_valid <= rst ? 1'b0 : issue_valid;
    release_pulse <= rst ? 1'b0 : last_issue;
  end

  lstm_gate_register #(.WIDTH(12)) u_read_tag (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(issue_valid),
    .d({issue_lane, issue_row, active_stream, active_first, active_buffer, active_slot}),
    .q({read_lane, read_row, read_stream, read_first, read_buffer, read_slot})
  );

  assign busy = active | (lead_count != '0);

endmodule
