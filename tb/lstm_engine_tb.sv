`timescale 1ns/1ps

// Top-level testbench: plays a script from model/gen_vectors.py and checks egress and the network bus
module lstm_engine_tb;

  import lstm_pkg::ENGINE_SCAN_CHAINS;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int RESPONSE_DEPTH = 32768;
  localparam int MAX_OUTPUTS = 512;
  localparam int MAX_FIGURES = 4;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int WAIT_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 80000;

  // Script entry kinds
  localparam logic [3:0] BEAT = 4'd0;
  localparam logic [3:0] BEAT_LAST = 4'd1;
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] WAIT_OUTPUTS = 4'd3;
  localparam logic [3:0] WAIT_RESPONSES = 4'd4;
  localparam logic [3:0] EGRESS_MODE = 4'd5;
  localparam logic [3:0] CORE_RESET = 4'd6;
  localparam logic [3:0] NET_RESET = 4'd7;
  localparam logic [3:0] FIGURE = 4'd8;
  localparam logic [3:0] WAIT_STALL = 4'd9;
  localparam logic [3:0] MARK = 4'd11;
  localparam logic [3:0] WAIT_MARK = 4'd12;
  localparam logic [3:0] END = 4'd15;

  // Egress ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_COUNT = 3;
  localparam int READY_LOW_FOR = 4;

  // Network beat expectations
  localparam logic [1:0] NET_PASS = 2'd0;
  localparam logic [1:0] NET_DROP = 2'd1;
  localparam logic [1:0] NET_ANY = 2'd2;

  // Ports
  logic core_clk = 1'b0;
  logic net_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;
  logic ingress_valid = 1'b0;
  logic ingress_last = 1'b0;
  logic [127:0] ingress_data = '0;
  logic ingress_ready;
  logic egress_valid;
  logic egress_last;
  logic [63:0] egress_data;
  logic egress_ready = 1'b0;
  logic [511:0] net_in_data = '0;
  logic net_in_valid = 1'b0;
  logic [511:0] net_out_data;
  logic net_out_valid;
  logic scan_en = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  lstm_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .net_clk(net_clk),
    .net_rst_n(net_rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_last(ingress_last),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_last(egress_last),
    .net_in_data(net_in_data),
    .net_in_valid(net_in_valid),
    .net_out_data(net_out_data),
    .net_out_valid(net_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_half_ns = 0.588;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #0.5 net_clk = ~net_clk;
    end
  end

  int unsigned core_cycle = 0;
  int unsigned net_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge net_clk) net_cycle <= net_cycle + 1;

  // Scripts and expected egress
  string run_name;
  logic [131:0] script [SCRIPT_DEPTH];
  logic [131:0] expected_output0 [OUTPUT_DEPTH];
  logic [131:0] expected_output1 [OUTPUT_DEPTH];
  logic [131:0] expected_response [RESPONSE_DEPTH];

  function automatic logic [131:0] expected_entry(int queue, int index);
    if (queue == 0 && index < OUTPUT_DEPTH) return expected_output0[index];
    if (queue == 1 && index < OUTPUT_DEPTH) return expected_output1[index];
    if (queue == 2 && index < RESPONSE_DEPTH) return expected_response[index];
    return {4'hF, 128'h0};
  endfunction

  // Errors and the end of a run
  int errors = 0;
  int figure_count = 0;
  int figure_which [MAX_FIGURES];
  int figure_first [MAX_FIGURES];
  int figure_last [MAX_FIGURES];
  int unsigned output_times [MAX_OUTPUTS];
  int output_headers = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s core cycle %0d: %s", run_name, core_cycle, message);
    end
  endfunction

  task automatic finish_run();
    for (int k = 0; k < figure_count; k++) begin
      int first = figure_first[k];
      int last = figure_last[k];
      if (last >= output_headers || last <= first) begin
        fail($sformatf("figure window %0d to %0d, but only %0d outputs", first, last, output_headers));
      end else begin
        int unsigned span = output_times[last] - output_times[first];
        int unsigned mean = (span + (last - first) - 1) / (last - first);
        string name;
        name = figure_which[k] == 0 ? "step_cycles" : "single_step_cycles";
        $display("FIGURE %s %0d", name, mean);
      end
    end
    $display("%s: %0d core cycles, %0d output packets, %0d errors", run_name, core_cycle, output_headers, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (core_cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
    if (errors > 4 * MAX_ERRORS) begin
      finish_run();
    end
  end

  // Pseudo-random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Egress monitor
  int output_pointer [2] = '{0, 0};
  int response_pointer = 0;
  int outputs_received = 0;
  int responses_received = 0;
  int reset_pointers [3];
  int unsigned egress_reset_cycle = 0;
  bit in_packet = 1'b0;
  int packet_queue = 0;
  int ready_mode = READY_ALWAYS;
  int ready_density = 256;
  int ready_count = 0;
  logic egress_valid_seen = 1'b0;
  logic egress_last_seen = 1'b0;
  logic [63:0] egress_data_seen = '0;
  bit core_reset_window = 1'b1;

  function automatic int pointer_of(int queue);
    return queue == 2 ? response_pointer : output_pointer[queue];
  endfunction

  function automatic void take_egress_beat(logic [63:0] data, logic last);
    logic [131:0] entry;
    logic [63:0] mask;
    int index;
    string name;
    if (!in_packet) begin
      if (data[63:56] == 8'h81) begin
        packet_queue = int'(data[48]);
        if (output_headers < MAX_OUTPUTS) begin
          output_times[output_headers] = core_cycle;
        end
        output_headers++;
      end else if (data[63:56] == 8'h83 || data[63:56] == 8'h85) begin
        packet_queue = 2;
      end else begin
        fail($sformatf("egress beat %016h where a header was due", data));
        return;
      end
      in_packet = 1'b1;
    end
    index = pointer_of(packet_queue);
    entry = expected_entry(packet_queue, index);
    name = packet_queue == 2 ? "response" : $sformatf("output stream %0d", packet_queue);
    if (entry[131:128] == 4'hF) begin
      fail($sformatf("%s beat %016h not expected (entry %0d)", name, data, index));
    end else begin
      mask = entry[127:64];
      if (((data ^ entry[63:0]) & mask) !== 64'h0 || last !== entry[128]) begin
        fail($sformatf("%s entry %0d: got %016h last %b, expected %016h last %b, mask %016h",
                       name, index, data, last, entry[63:0], entry[128], mask));
      end
      if (packet_queue == 2) begin
        response_pointer++;
      end else begin
        output_pointer[packet_queue]++;
      end
    end
    if (last) begin
      in_packet = 1'b0;
      if (packet_queue == 2) begin
        responses_received++;
      end else begin
        outputs_received++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    bit transfer;

    // Beats around a reset belong to a packet that the reset cuts, so they are not judged
    transfer = !core_reset_window && egress_valid_seen === 1'b1 && egress_ready;
    if (transfer) begin
      take_egress_beat(egress_data_seen, egress_last_seen);
      if (ready_mode == READY_COUNT && ready_count > 0) begin
        ready_count--;
      end
    end

    // A held beat must stay unchanged until it is taken
    if (!core_reset_window && egress_valid_seen === 1'b1 && !transfer) begin
      if (egress_valid !== 1'b1 || egress_data !== egress_data_seen || egress_last !== egress_last_seen) begin
        fail("egress beat changed or withdrawn before its transfer");
      end
    end

    // Drop the packet that the reset cut, and restart the queues where the script says
    if (egress_reset_cycle != 0 && core_cycle == egress_reset_cycle) begin
      in_packet = 1'b0;
      output_pointer[0] = reset_pointers[0];
      output_pointer[1] = reset_pointers[1];
      response_pointer = reset_pointers[2];
      egress_reset_cycle = 0;
    end

    case (ready_mode)
      READY_ALWAYS: egress_ready = 1'b1;
      READY_RANDOM: egress_ready = int'(next_random() & 32'hFF) < ready_density;
      READY_LOW: egress_ready = 1'b0;
      READY_COUNT: egress_ready = ready_count > 0;
      READY_LOW_FOR: begin
        egress_ready = 1'b0;
        if (ready_count > 0) begin
          ready_count--;
        end else begin
          ready_mode = READY_RANDOM;
        end
      end
      default: egress_ready = 1'b1;
    endcase

    egress_valid_seen = egress_valid;
    egress_data_seen = egress_data;
    egress_last_seen = egress_last;
  end

  // Network bus: random beats every cycle, each checked two edges later
  logic [511:0] net_sent_data [16];
  logic net_sent_valid [16];
  logic [1:0] net_sent_class [16];
  int net_reset_request = 0;
  int net_reset_left = 10;
  int unsigned net_fall = 32'h4000_0000;
  int unsigned net_rise = 0;

  initial begin
    for (int k = 0; k < 16; k++) begin
      net_sent_class[k] = NET_ANY;
      net_sent_valid[k] = 1'b0;
      net_sent_data[k] = '0;
    end
  end

  always @(negedge net_clk) begin
    int unsigned shown;
    int unsigned beat;
    int slot;

    // net_out now holds the beat sampled one edge ago
    shown = net_cycle - 1;
    slot = int'(shown % 16);
    if (net_cycle >= 1) begin
      if (net_sent_class[slot] == NET_PASS) begin
        if (net_out_valid !== net_sent_valid[slot]
            || (net_sent_valid[slot] && net_out_data !== net_sent_data[slot])) begin
          fail($sformatf("network beat %0d: valid %b, expected %b or data differs", shown, net_out_valid,
                         net_sent_valid[slot]));
        end
      end else if (net_sent_class[slot] == NET_DROP && net_out_valid !== 1'b0) begin
        fail($sformatf("network beat %0d should have been dropped by the reset", shown));
      end
    end

    // Reset requests from the script
    if (net_reset_left > 0) begin
      net_reset_left--;
      if (net_reset_left == 0) begin
        net_rst_n = 1'b1;
        net_rise = net_cycle;
      end
    end else if (net_reset_request > 0) begin
      net_rst_n = 1'b0;
      net_fall = net_cycle;
      net_reset_left = net_reset_request;
      net_reset_request = 0;
    end

    // The beat for the next edge
    beat = net_cycle + 1;
    slot = int'(beat % 16);
    if (!net_rst_n) begin
      net_sent_class[slot] = beat <= net_fall + 2 ? NET_ANY : NET_DROP;
    end else if (beat <= net_rise + 2) begin
      net_sent_class[slot] = NET_DROP;
    end else begin
      net_sent_class[slot] = NET_PASS;
    end
    for (int word = 0; word < 16; word++) begin
      net_in_data[32 * word +: 32] = next_random();
    end
    net_in_valid = (beat >= net_rise + 1 && beat <= net_rise + 4) || (next_random() & 32'h7) != 0;
    net_sent_data[slot] = net_in_data;
    net_sent_valid[slot] = net_in_valid;
  end

  // Ingress driver
  task automatic send_beat(logic [127:0] data, logic last);
    int waited = 0;
    logic ready_now;
    ingress_data = data;
    ingress_last = last;
    ingress_valid = 1'b1;
    ready_now = ingress_ready;
    forever begin
      @(negedge core_clk);
      if (ready_now === 1'b1) break;
      ready_now = ingress_ready;
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("ingress stalled");
        finish_run();
      end
    end
    ingress_valid = 1'b0;
  endtask

  task automatic wait_count(bit responses, int target);
    int waited = 0;
    string what;
    what = responses ? "responses" : "output packets";
    ingress_valid = 1'b0;
    while ((responses ? responses_received : outputs_received) < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("timed out waiting for %0d %s", target, what));
        finish_run();
      end
    end
  endtask

  task automatic check_quiet(string when);
    if (ingress_ready !== 1'b0) fail({"ingress_ready is not 0 ", when});
    if (egress_valid !== 1'b0) fail({"egress_valid is not 0 ", when});
  endtask

  task automatic core_reset(int cycles, int index);
    logic [131:0] next;
    next = script[index + 1];
    core_reset_window = 1'b1;
    ingress_valid = 1'b0;
    core_rst_n = 1'b0;
    egress_reset_cycle = core_cycle + 2;
    for (int k = 1; k <= cycles; k++) begin
      @(negedge core_clk);
      if (k >= 2) check_quiet("during a core reset");

      // The first packet after the reset is offered while the reset is still on
      if (k == 2 && (next[131:128] == BEAT || next[131:128] == BEAT_LAST)) begin
        ingress_data = next[127:0];
        ingress_last = next[131:128] == BEAT_LAST;
        ingress_valid = 1'b1;
      end
    end
    core_rst_n = 1'b1;
    @(negedge core_clk);
    check_quiet("one edge after a core reset");
    core_reset_window = 1'b0;
  endtask

  function automatic bit queues_done();
    return expected_entry(0, output_pointer[0])[131:128] == 4'hF
        && expected_entry(1, output_pointer[1])[131:128] == 4'hF
        && expected_entry(2, response_pointer)[131:128] == 4'hF;
  endfunction

  initial begin
    string base;
    int index;
    int waited;
    logic [131:0] entry;
    logic [127:0] payload;
    bit ended;
    int unsigned mark_cycle;

    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    for (int k = 0; k < SCRIPT_DEPTH; k++) script[k] = {4'hE, 128'h0};
    base = {"tests/cases/bench/", run_name};
    $readmemh({base, ".in.hex"}, script);
    $readmemh({base, ".out0.hex"}, expected_output0);
    $readmemh({base, ".out1.hex"}, expected_output1);
    $readmemh({base, ".resp.hex"}, expected_response);
    if (script[0][131:128] == 4'hE) begin
      fail({"no script for run ", run_name});
      finish_run();
    end

    // Power-up reset
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    core_reset_window = 1'b0;
    repeat (4) @(negedge core_clk);

    index = 0;
    ended = 1'b0;
    while (!ended) begin
      entry = script[index];
      payload = entry[127:0];
      case (entry[131:128])
        BEAT: send_beat(payload, 1'b0);
        BEAT_LAST: send_beat(payload, 1'b1);
        IDLE: begin
          ingress_valid = 1'b0;
          repeat (int'(payload[31:0])) @(negedge core_clk);
        end
        WAIT_OUTPUTS: wait_count(1'b0, int'(payload[31:0]));
        WAIT_RESPONSES: wait_count(1'b1, int'(payload[31:0]));
        EGRESS_MODE: begin
          ready_mode = int'(payload[3:0]);
          ready_density = int'(payload[23:8]);
          ready_count = int'(payload[63:32]);
        end
        CORE_RESET: begin
          reset_pointers[0] = int'(payload[63:32]);
          reset_pointers[1] = int'(payload[95:64]);
          reset_pointers[2] = int'(payload[127:96]);
          core_reset(int'(payload[31:0]), index);
        end
        NET_RESET: net_reset_request = int'(payload[31:0]);
        FIGURE: begin
          if (figure_count < MAX_FIGURES) begin
            figure_which[figure_count] = int'(payload[3:0]);
            figure_first[figure_count] = int'(payload[63:32]);
            figure_last[figure_count] = int'(payload[95:64]);
            figure_count++;
          end
        end
        WAIT_STALL: begin
          waited = 0;
          ingress_valid = 1'b0;
          while (!(ready_mode == READY_COUNT && ready_count == 0 && egress_valid === 1'b1)) begin
            @(negedge core_clk);
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail("timed out waiting for a stalled egress beat");
              finish_run();
            end
          end
        end
        MARK: mark_cycle = core_cycle;
        WAIT_MARK: begin
          ingress_valid = 1'b0;
          if (core_cycle > mark_cycle + payload[31:0]) begin
            fail($sformatf("script fell behind: at cycle %0d, wanted mark + %0d = %0d", core_cycle,
                           payload[31:0], mark_cycle + payload[31:0]));
          end
          while (core_cycle < mark_cycle + payload[31:0]) @(negedge core_clk);
        end
        END: ended = 1'b1;
        default: begin
          fail($sformatf("script entry %0d has kind %0h", index, entry[131:128]));
          finish_run();
        end
      endcase
      index++;
    end

    // Everything expected must arrive, and nothing more
    ingress_valid = 1'b0;
    waited = 0;
    while (!queues_done()) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("egress incomplete: stream 0 at %0d, stream 1 at %0d, responses at %0d",
                       output_pointer[0], output_pointer[1], response_pointer));
        finish_run();
      end
    end
    repeat (400) @(negedge core_clk);
    if (in_packet) fail("an egress packet was left open");
    finish_run();
  end

endmodule
