// Smoke testbench of the gate partition alone
`timescale 1ns/1ps

module lstm_gate_tb
  import lstm_pkg::*;
#(
  parameter int LANE_MULTIPLIERS = lstm_pkg::LANE_MULTIPLIERS
);

  localparam int STEP_COUNT = 3;
  localparam int CYCLES_PER_ROW = HEADS * ROWS / LANE_MULTIPLIERS;
  localparam int STEP_LENGTH = ROWS * CYCLES_PER_ROW;
  localparam int ROW_ARRIVAL = LANE_PRODUCT_DELAY + CYCLES_PER_ROW - 1 + LANE_PRE_DELAY + TOP_FORWARD_DELAY;
  localparam int FIRST_STEP = 1200;
  localparam int LOAD_START = 10;
  localparam int READ_LENGTH = 512 + 256 + 256;

  // The output is held back for a while after the first step's statistics, so that the second step's
  // statistics wait for it and the third step waits for a free normalization buffer, as the top's rule says.
  localparam int STALL_START = FIRST_STEP + STEP_LENGTH + 60;
  localparam int STALL_END = STALL_START + 500;

  // Step plan, as in make_cases.py
  localparam logic [STEP_COUNT-1:0] STEP_STREAM = 3'b010;
  localparam logic [STEP_COUNT-1:0] STEP_FIRST = 3'b001;
  localparam logic [STEP_COUNT-1:0] STEP_BUFFER = 3'b100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always #0.588 clk = ~clk;

  // Stimulus and expected values
  logic [127:0] state_initial [0:511];
  logic [127:0] state_final [0:511];
  logic [63:0] projection [0:STEP_COUNT*256-1];
  logic [127:0] preactivation [0:STEP_COUNT*256-1];
  logic [7:0] hidden [0:STEP_COUNT*256-1];
  logic [63:0] output_beat [0:STEP_COUNT*64-1];
  logic [63:0] norm_buffer [0:255];

  // A fault other than none must make the run fail: odd (a step starts on an odd cycle), late (rows one
  // cycle late), busy (a configuration write during a step) or value (one expected hidden value changed)
  string case_dir;
  string fault;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/gate";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $readmemh({case_dir, "/state_initial.hex"}, state_initial);
    $readmemh({case_dir, "/state_final.hex"}, state_final);
    $readmemh({case_dir, "/projection.hex"}, projection);
    $readmemh({case_dir, "/preactivation.hex"}, preactivation);
    $readmemh({case_dir, "/hidden.hex"}, hidden);
    $readmemh({case_dir, "/output.hex"}, output_beat);
    $readmemh({case_dir, "/norm_buffer.hex"}, norm_buffer);
    if (fault == "value") begin
      hidden[300] = hidden[300] ^ 8'h01;
    end
  end

  // Partition ports
  logic step_start;
  logic step_stream;
  logic step_first;
  logic step_buffer;
  logic cfg_valid;
  logic cfg_write;
  logic [2:0] cfg_mem;
  logic [7:0] cfg_address;
  logic [127:0] cfg_write_data;
  logic cfg_read_valid;
  logic [127:0] cfg_read_data;
  logic proj_valid;
  logic proj_stream;
  logic proj_buffer;
  logic [7:0] proj_address;
  logic [63:0] proj_data;
  logic [HEADS-1:0] pre_valid;
  logic [HEADS-1:0][127:0] pre_data;
  logic [HEADS-1:0] hid_valid;
  logic [HEADS-1:0][5:0] hid_row;
  logic [HEADS-1:0] hid_stream;
  logic [HEADS-1:0][7:0] hid_data;
  logic norm_valid;
  logic norm_ready;
  logic [63:0] norm_data;
  logic norm_stream;
  logic norm_last;
  logic status_proj_release;
  logic [GATE_SCAN_CHAINS-1:0] scan_out;

  lstm_gate #(.LANE_MULTIPLIERS(LANE_MULTIPLIERS)) dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .step_start(step_start),
    .step_stream(step_stream),
    .step_first(step_first),
    .step_buffer(step_buffer),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_mem(cfg_mem),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_read_valid(cfg_read_valid),
    .cfg_read_data(cfg_read_data),
    .cfg_norm_eps(NORM_EPS_RESET),
    .proj_valid(proj_valid),
    .proj_stream(proj_stream),
    .proj_buffer(proj_buffer),
    .proj_address(proj_address),
    .proj_data(proj_data),
    .pre0_valid(pre_valid[0]),
    .pre0_data(pre_data[0]),
    .pre1_valid(pre_valid[1]),
    .pre1_data(pre_data[1]),
    .pre2_valid(pre_valid[2]),
    .pre2_data(pre_data[2]),
    .pre3_valid(pre_valid[3]),
    .pre3_data(pre_data[3]),
    .hid0_valid(hid_valid[0]),
    .hid0_row(hid_row[0]),
    .hid0_stream(hid_stream[0]),
    .hid0_data(hid_data[0]),
    .hid1_valid(hid_valid[1]),
    .hid1_row(hid_row[1]),
    .hid1_stream(hid_stream[1]),
    .hid1_data(hid_data[1]),
    .hid2_valid(hid_valid[2]),
    .hid2_row(hid_row[2]),
    .hid2_stream(hid_stream[2]),
    .hid2_data(hid_data[2]),
    .hid3_valid(hid_valid[3]),
    .hid3_row(hid_row[3]),
    .hid3_stream(hid_stream[3]),
    .hid3_data(hid_data[3]),
    .norm_valid(norm_valid),
    .norm_ready(norm_ready),
    .norm_data(norm_data),
    .norm_stream(norm_stream),
    .norm_last(norm_last),
    .status_proj_release(status_proj_release)
  );

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Steps start as the top starts them: at most two with output pending, STEP_LENGTH apart, on even cycles
  int start_cycle [STEP_COUNT];
  int started = 0;
  int outputs_done = 0;
  int read_start = -1;

  initial begin
    for (int step = 0; step < STEP_COUNT; step++) begin
      start_cycle[step] = 1 << 30;
    end
  end

  function automatic int step_cycle(input int step);
    return start_cycle[step];
  endfunction

  function automatic int row_arrival();
    return ROW_ARRIVAL + ((fault == "late") ? 1 : 0);
  endfunction

  // Reset, then count cycles from its end; cycle 0 is even
  // Inputs change and outputs are sampled on the falling edge, away from the gated clocks' edges.
  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // Drive every input of this cycle, with random back-pressure on the output
  logic [15:0] lfsr = 16'hACE1;
  int beat = 0;

  always @(negedge clk) begin
    int now;
    bit ready;
    now = cycle;
    step_start <= 1'b0;
    step_stream <= 1'b0;
    step_first <= 1'b0;
    step_buffer <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    cfg_mem <= '0;
    cfg_address <= '0;
    cfg_write_data <= '0;
    proj_valid <= 1'b0;
    proj_stream <= 1'b0;
    proj_buffer <= 1'b0;
    proj_address <= '0;
    proj_data <= '0;
    pre_valid <= '0;
    pre_data <= '0;
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    ready = rst_n && (lfsr[2:0] != 3'd0) && (lfsr[7:4] != 4'd5) && (cycle < STALL_START || cycle >= STALL_END);
    norm_ready <= ready;
    if (rst_n) begin
      // Normalized output beats in step order
      if (norm_valid && ready) begin
        if (beat < STEP_COUNT * 64) begin
          check(norm_data == output_beat[beat], $sformatf("norm beat %0d: %016x, expected %016x",
                                                          beat, norm_data, output_beat[beat]));
          check(norm_last == (beat % 64 == 63), $sformatf("norm_last on beat %0d", beat));
          check(norm_stream == STEP_STREAM[beat / 64], $sformatf("norm_stream on beat %0d", beat));
        if (norm_last) begin
          outputs_done <= outputs_done + 1;
        end
        if (beat == STEP_COUNT * 64 - 1) begin
          read_start <= now + 100;
        end
        end else begin
          check(1'b0, "norm beat beyond the last step");
        end
        beat <= beat + 1;
      end

      // State banks through configuration writes
      if (now >= LOAD_START && now < LOAD_START + 512) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_mem <= (now - LOAD_START < 256) ? GATE_MEM_STATE0 : GATE_MEM_STATE1;
        cfg_address <= 8'(now - LOAD_START);
        cfg_write_data <= state_initial[now - LOAD_START];
      end

      // Projections of every step through the projection port
      if (now >= LOAD_START && now < LOAD_START + STEP_COUNT * 256) begin
        int step;
        step = (now - LOAD_START) / 256;
        proj_valid <= 1'b1;
        proj_stream <= STEP_STREAM[step];
        proj_buffer <= STEP_BUFFER[step];
        proj_address <= 8'(now - LOAD_START);
        proj_data <= projection[now - LOAD_START];
      end

      // Step notices and rows on the fixed schedule
      if (started < STEP_COUNT && now >= FIRST_STEP && started - outputs_done < 2
          && (started == 0 || now >= start_cycle[started - 1] + STEP_LENGTH)
          && (now % 2 == ((fault == "odd" && started == 1) ? 1 : 0))) begin
        step_start <= 1'b1;
        step_stream <= STEP_STREAM[started];
        step_first <= STEP_FIRST[started];
        step_buffer <= STEP_BUFFER[started];
        start_cycle[started] = now;
        started <= started + 1;
      end
      for (int step = 0; step < STEP_COUNT; step++) begin
        for (int lane = 0; lane < HEADS; lane++) begin
          int offset;
          offset = now - step_cycle(step) - row_arrival() - 2 * lane;
          if (offset >= 0 && offset % CYCLES_PER_ROW == 0 && offset / CYCLES_PER_ROW < ROWS) begin
            pre_valid[lane] <= 1'b1;
            pre_data[lane] <= preactivation[step * 256 + lane * 64 + offset / CYCLES_PER_ROW];
          end
        end
      end

      if (fault == "busy" && now == step_cycle(0) + 100) begin
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_mem <= GATE_MEM_NORM1;
      end

      // Read back every state word, the first projection buffer and both normalization buffers
      if (read_start >= 0 && now >= read_start && now < read_start + READ_LENGTH) begin
        int index;
        index = now - read_start;
        cfg_valid <= 1'b1;
        if (index < 512) begin
          cfg_mem <= (index < 256) ? GATE_MEM_STATE0 : GATE_MEM_STATE1;
          cfg_address <= 8'(index);
        end else if (index < 768) begin
          cfg_mem <= GATE_MEM_PROJ;
          cfg_address <= 8'(index - 512);
        end else begin
          cfg_mem <= (index < 896) ? GATE_MEM_NORM0 : GATE_MEM_NORM1;
          cfg_address <= 8'((index - 768) % 128);
        end
      end
    end
  end

  // Hidden values: lane k's row r returns GATE_DELAY cycles after it arrived
  always @(negedge clk) begin
    if (rst_n && cycle >= 1) begin
      for (int lane = 0; lane < HEADS; lane++) begin
        bit expected_valid;
        int expected_index;
        int expected_step;
        expected_valid = 1'b0;
        expected_index = 0;
        expected_step = 0;
        for (int step = 0; step < STEP_COUNT; step++) begin
          int offset;
          offset = cycle - GATE_DELAY - step_cycle(step) - ROW_ARRIVAL - 2 * lane;
          if (offset >= 0 && offset % CYCLES_PER_ROW == 0 && offset / CYCLES_PER_ROW < ROWS) begin
            expected_valid = 1'b1;
            expected_step = step;
            expected_index = step * 256 + lane * 64 + offset / CYCLES_PER_ROW;
          end
        end
        check(hid_valid[lane] == expected_valid, $sformatf("hid%0d_valid %0b", lane, hid_valid[lane]));
        if (expected_valid && hid_valid[lane]) begin
          check(hid_row[lane] == 6'(expected_index % 64) && hid_stream[lane] == STEP_STREAM[expected_step],
                $sformatf("hid%0d row %0d stream %0d", lane, hid_row[lane], hid_stream[lane]));
          check(hid_data[lane] == hidden[expected_index],
                $sformatf("hid%0d step %0d row %0d: %02x, expected %02x", lane, expected_step,
                          expected_index % 64, hid_data[lane], hidden[expected_index]));
        end
      end
    end
  end

  // Projection release right after each step's last read
  always @(negedge clk) begin
    if (rst_n && cycle >= 1) begin
      bit expected;
      expected = 1'b0;
      for (int step = 0; step < STEP_COUNT; step++) begin
        if (cycle == step_cycle(step) + ROW_ARRIVAL - 4 + (ROWS - 1) * CYCLES_PER_ROW + 2 * (HEADS - 1) + 1) begin
          expected = 1'b1;
        end
      end
      check(status_proj_release == expected, $sformatf("status_proj_release %0b", status_proj_release));
    end
  end

  // Configuration reads return exactly CFG_READ_DELAY cycles after the request
  always @(negedge clk) begin
    if (rst_n && cycle >= 1) begin
      int index;
      bit expected_valid;
      index = cycle - CFG_READ_DELAY - read_start;
      expected_valid = read_start >= 0 && index >= 0 && index < READ_LENGTH;
      check(cfg_read_valid == expected_valid, $sformatf("cfg_read_valid %0b", cfg_read_valid));
      if (expected_valid && cfg_read_valid) begin
        logic [127:0] expected;
        if (index < 512) begin
          expected = state_final[index];
        end else if (index < 768) begin
          expected = {64'b0, projection[index - 512]};
        end else begin
          expected = {64'b0, norm_buffer[index - 768]};
        end
        check(cfg_read_data == expected, $sformatf("cfg read %0d: %032x, expected %032x",
                                                   index, cfg_read_data, expected));
      end
    end
  end

  // Finish
  always @(negedge clk) begin
    if ((read_start >= 0 && cycle == read_start + READ_LENGTH + 20) || cycle == 40000) begin
      check(started == STEP_COUNT, $sformatf("%0d steps started, expected %0d", started, STEP_COUNT));
      check(beat == STEP_COUNT * 64, $sformatf("%0d norm beats, expected %0d", beat, STEP_COUNT * 64));
      for (int step = 0; step < STEP_COUNT; step++) begin
        $display("step %0d started in cycle %0d", step, start_cycle[step]);
      end
      $display("output done in cycle %0d", read_start - 100);
      $display("gate: %0d passed, %0d failed", checks - errors, errors);
      if (errors != 0) begin
        $fatal(1, "gate testbench failed");
      end
      $finish;
    end
  end

endmodule
