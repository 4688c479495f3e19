// Step sequencer and projection buffer bookkeeping
// A step of a stream starts on an even cycle once its projections are loaded, its own
// previous step is RESTART_CYCLES old, fewer than two output packets are pending and the
// last step of either stream is STEP_CYCLES old. The notice goes to the gate and lane 0
// in cycle S and to lane k in cycle S + 2k. Each stream has two projection buffers that
// go free, loading, loaded, in use and free again on the gate's release pulse.
module lstm_sequencer
  import lstm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic run,

  // Projection packets from the decoder
  input  logic proj_claim,
  input  logic proj_done,
  input  logic proj_claim_stream,
  input  logic proj_claim_first,
  output logic [1:0] buffer_free,
  output logic [1:0] fill_buffer,

  // Step completion
  input  logic proj_release,
  input  logic norm_packet_done,
  input  logic output_sent,

  // Step notice, gate and lane 0 first, lane k 2k cycles later
  output logic step_start,
  output logic step_stream,
  output logic step_first,
  output logic step_buffer,
  output logic [HEADS-1:0] lane_start,
  output logic [HEADS-1:0] lane_stream,
  output logic [HEADS-1:0] lane_first,

  // Status
  output logic stopped,
  output logic [1:0] loaded0,
  output logic [1:0] loaded1,
  output logic [31:0] steps0,
  output logic [31:0] steps1
);

  localparam int RESTART_WIDTH = $clog2(RESTART_CYCLES);
  localparam int SPACING_WIDTH = $clog2(STEP_CYCLES);
  localparam int DELAY = LANE_STAGGER * (HEADS - 1);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    IN_USE
  } buffer_state_t;

  // Cycle parity from the end of reset
  logic parity;

  always_ff @(posedge clk) begin
    parity <= rst ? 1'b0 : !parity;
  end

  // Buffer pointers per stream: next to fill, next to start, next to release
  buffer_state_t buffer_state [STREAMS][2];
  logic [1:0] buffer_first [STREAMS];
  logic [1:0] fill_pointer;
  logic [1:0] start_pointer;
  logic [1:0] release_pointer;

  // Start conditions
  logic [RESTART_WIDTH-1:0] restart_wait [STREAMS];
  logic [SPACING_WIDTH-1:0] spacing_wait;
  logic [1:0] pending;
  logic [2:0] unsent;
  logic last_stream;
  logic [1:0] can_start;
  logic fire;
  logic fire_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      can_start[s] = run
                   & parity
                   & (buffer_state[s][start_pointer[s]] == LOADED)
                   & (restart_wait[s] == '0)
                   & (spacing_wait == '0)
                   & (pending < 2'd2);
    end
  end

  assign fire = |can_start;
  assign fire_stream = (can_start == 2'b11) ? !last_stream : can_start[1];

  // Release order across both streams
  logic [3:0] release_queue;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic release_stream;

  assign release_stream = release_queue[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_queue <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (fire) begin
        release_queue[queue_tail] <= fire_stream;
        queue_tail <= queue_tail + 2'd1;
      end
      if (proj_release) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // Buffer states
  // A claim and a load can meet on one buffer (a projection header with last set), and the load wins.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (rst) begin
          buffer_state[s][b] <= FREE;
          buffer_first[s][b] <= 1'b0;
        end else begin
          if (proj_done && proj_claim_stream == 1'(s) && fill_pointer[s] == 1'(b)) begin
            buffer_state[s][b] <= LOADED;
          end else if (proj_claim && proj_claim_stream == 1'(s) && fill_pointer[s] == 1'(b)) begin
            buffer_state[s][b] <= LOADING;
          end else if (fire && fire_stream == 1'(s) && start_pointer[s] == 1'(b)) begin
            buffer_state[s][b] <= IN_USE;
          end else if (proj_release && release_stream == 1'(s) && release_pointer[s] == 1'(b)) begin
            buffer_state[s][b] <= FREE;
          end
          if (proj_claim && proj_claim_stream == 1'(s) && fill_pointer[s] == 1'(b)) begin
            buffer_first[s][b] <= proj_claim_first;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        fill_pointer[s] <= 1'b0;
        start_pointer[s] <= 1'b0;
        release_pointer[s] <= 1'b0;
      end else begin
        if (proj_done && proj_claim_stream == 1'(s)) begin
          fill_pointer[s] <= !fill_pointer[s];
        end
        if (fire && fire_stream == 1'(s)) begin
          start_pointer[s] <= !start_pointer[s];
        end
        if (proj_release && release_stream == 1'(s)) begin
          release_pointer[s] <= !release_pointer[s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      buffer_free[s] = (buffer_state[s][fill_pointer[s]] == FREE);
    end
  end

  assign fill_buffer = fill_pointer;
  assign loaded0 = 2'((buffer_state[0][0] == LOADED)) + 2'((buffer_state[0][1] == LOADED));
  assign loaded1 = 2'((buffer_state[1][0] == LOADED)) + 2'((buffer_state[1][1] == LOADED));

  // Spacing counters
  // A start loads them and they run down to zero, so the next start is allowed exactly
  // RESTART_CYCLES or STEP_CYCLES later.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        restart_wait[s] <= '0;
      end else if (fire && fire_stream == 1'(s)) begin
        restart_wait[s] <= RESTART_WIDTH'(RESTART_CYCLES - 1);
      end else if (restart_wait[s] != '0) begin
        restart_wait[s] <= restart_wait[s] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_wait <= '0;
    end else if (fire) begin
      spacing_wait <= SPACING_WIDTH'(STEP_CYCLES - 1);
    end else if (spacing_wait != '0) begin
      spacing_wait <= spacing_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_stream <= 1'b1;
    end else if (fire) begin
      last_stream <= fire_stream;
    end
  end

  // Steps in flight
  // A step is pending until the gate has handed over its last normalized beat, and unsent
  // until that beat has left the egress port.
  always_ff @(posedge clk) begin
    pending <= rst ? '0 : pending + 2'(fire) - 2'(norm_packet_done);
    unsent <= rst ? '0 : unsent + 3'(fire) - 3'(output_sent);
  end

  assign stopped = !run & (unsent == '0);

  // Step notice
  always_ff @(posedge clk) begin
    step_start <= rst ? 1'b0 : fire;
  end

  lstm_register_bank #(
    .WIDTH(3)
  ) u_step_fields (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fire),
    .d({fire_stream, buffer_first[fire_stream][start_pointer[fire_stream]], start_pointer[fire_stream]}),
    .q({step_stream, step_first, step_buffer})
  );

  // Lane stagger, one delay line tapped every LANE_STAGGER cycles
  logic [2:0] notice_delay [DELAY];

  always_ff @(posedge clk) begin
    for (int d = 0; d < DELAY; d++) begin
      if (d == 0) begin
        notice_delay[d] <= rst ? '0 : {step_start, step_stream, step_first};
      end else begin
        notice_delay[d] <= rst ? '0 : notice_delay[d-1];
      end
    end
  end

  always_comb begin
    lane_start[0] = step_start;
    lane_stream[0] = step_stream;
    lane_first[0] = step_first;
    for (int k = 1; k < HEADS; k++) begin
      lane_start[k] = notice_delay[LANE_STAGGER*k-1][2];
      lane_stream[k] = notice_delay[LANE_STAGGER*k-1][1];
      lane_first[k] = notice_delay[LANE_STAGGER*k-1][0];
    end
  end

  // Step counts per stream
  lstm_register_bank #(
    .WIDTH(32)
  ) u_steps0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fire & !fire_stream),
    .d(steps0 + 32'd1),
    .q(steps0)
  );

  lstm_register_bank #(
    .WIDTH(32)
  ) u_steps1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(fire & fire_stream),
    .d(steps1 + 32'd1),
    .q(steps1)
  );

  // Checks start once a reset has been seen, because registers power up at random
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Parity check
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!step_start || !parity)
        else $error("step started on an odd cycle");
    end
  end

endmodule
