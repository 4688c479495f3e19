`timescale 1ns / 1ps
// Smoke testbench of the head lane
module lstm_lane_tb;

  parameter int LANE_MULTIPLIERS = 32;
  parameter string CASES = "tests/cases/lane";

  localparam int ROWS = lstm_pkg::ROWS;
  localparam int CYCLES_PER_ROW = lstm_pkg::HEADS * ROWS / LANE_MULTIPLIERS;
  localparam int STEP_LENGTH = ROWS * CYCLES_PER_ROW;
  localparam int RESTART_RAW = STEP_LENGTH - 1 + lstm_pkg::LANE_PRE_DELAY + lstm_pkg::TOP_FORWARD_DELAY
                             + lstm_pkg::GATE_DELAY + lstm_pkg::TOP_RETURN_DELAY + lstm_pkg::LANE_HIDDEN_DELAY;
  localparam int RESTART = RESTART_RAW + RESTART_RAW % 2;
  localparam int RETURN_DELAY = lstm_pkg::TOP_FORWARD_DELAY + lstm_pkg::GATE_DELAY + lstm_pkg::TOP_RETURN_DELAY;
  localparam int LOOP_LIMIT = 40;
  localparam int LATE = LOOP_LIMIT + 1 - (lstm_pkg::LANE_PRE_DELAY + RETURN_DELAY + 3);
  localparam int STEPS = 6;

  // Steps as the case generator models them: stream 0 restarts as early as allowed, then the
  // two streams alternate back to back. Before the last step the engine is stopped and row 0's
  // weights of gate i and its scales are loaded anew.
  localparam int STEP_STREAM [STEPS] = '{0, 0, 1, 0, 1, 0};
  localparam bit STEP_FIRST [STEPS] = '{1, 0, 1, 0, 0, 0};
  localparam int STEP_OFFSET [STEPS] = '{0, RESTART, RESTART + STEP_LENGTH, RESTART + 2 * STEP_LENGTH,
                                         RESTART + 3 * STEP_LENGTH, RESTART + 4 * STEP_LENGTH + 80};
  localparam int RELOAD_OFFSET = RESTART + 4 * STEP_LENGTH + 40;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [lstm_pkg::LANE_SCAN_CHAINS - 1:0] scan_in = '0;
  logic [lstm_pkg::LANE_SCAN_CHAINS - 1:0] scan_out;
  logic step_start = 1'b0;
  logic step_stream = 1'b0;
  logic step_first = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [2:0] cfg_mem = '0;
  logic [7:0] cfg_address = '0;
  logic [127:0] cfg_write_data = '0;
  logic cfg_read_valid;
  logic [127:0] cfg_read_data;
  logic pre_valid;
  logic [127:0] pre_data;
  logic hid_valid = 1'b0;
  logic [5:0] hid_row = '0;
  logic hid_stream = 1'b0;
  logic [7:0] hid_data = '0;

  lstm_lane #(
    .LANE_MULTIPLIERS(LANE_MULTIPLIERS)
  ) dut (
    .*
  );

  always #0.588 core_clk = !core_clk;

  // A fault named by +fault= breaks one rule of the schedule, to see the lane's own checks fire:
  // late (a hidden value one cycle past the loop bound), missing (one hidden value never returns),
  // early (a step starts while the previous one reads) and busy (a read while a step is in flight)
  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
  end

  // Cycle count and failures
  int cycle = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Memory images and expected rows
  logic [127:0] weight_i [256];
  logic [127:0] weight_f [256];
  logic [127:0] weight_z [256];
  logic [127:0] weight_o [256];
  logic [63:0] scales [128];
  logic [127:0] expected [STEPS * ROWS];

  initial begin
    $readmemh({CASES, "/weight_i.hex"}, weight_i);
    $readmemh({CASES, "/weight_f.hex"}, weight_f);
    $readmemh({CASES, "/weight_z.hex"}, weight_z);
    $readmemh({CASES, "/weight_o.hex"}, weight_o);
    $readmemh({CASES, "/scale.hex"}, scales);
    $readmemh({CASES, "/expected.hex"}, expected);
  end

  function automatic logic [127:0] memory_word(int mem, int address);
    case (mem)
      0: return weight_i[address];
      1: return weight_f[address];
      2: return weight_z[address];
      3: return weight_o[address];
      default: return {64'h0, scales[address % 128]};
    endcase
  endfunction

  // Configuration accesses, one per cycle, with the read data expected exactly four cycles later
  typedef struct {
    int cycle;
    logic [127:0] data;
  } read_t;

  read_t reads [$];

  task automatic cfg_access(bit write, int mem, int address, logic [127:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_mem = 3'(mem);
    cfg_address = 8'(address);
    cfg_write_data = write ? data : 128'hx;
    if (!write) begin
      reads.push_back('{cycle + lstm_pkg::CFG_READ_DELAY, data});
    end
  endtask

  task automatic cfg_idle();
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (cfg_read_valid) begin
      checks++;
      if (reads.size() == 0) begin
        fail("cfg_read_valid without a read");
      end else begin
        read_t read;
        read = reads.pop_front();
        if (read.cycle != cycle) begin
          fail($sformatf("read data in cycle %0d, expected %0d", cycle, read.cycle));
        end
        if (cfg_read_data !== read.data) begin
          fail($sformatf("read data %h, expected %h", cfg_read_data, read.data));
        end
      end
    end
  end

  // Control outputs are known from the end of reset on
  always @(negedge core_clk) begin
    if (core_rst_n && $isunknown({pre_valid, cfg_read_valid})) begin
      fail("pre_valid or cfg_read_valid unknown");
    end
  end

  // Rows of pre-activations, checked in order, and the hidden value each one returns
  typedef struct {
    int cycle;
    logic [5:0] row;
    logic stream;
    logic [7:0] data;
  } hidden_t;

  hidden_t returns [$];
  int step_cycle [STEPS];
  int rows_seen = 0;

  function automatic logic [7:0] hidden_from_pre(logic [127:0] pre);
    logic [7:0] value;
    value = pre[23:16] ^ pre[103:96];
    return value == 8'h80 ? 8'h81 : value;
  endfunction

  always @(negedge core_clk) begin
    if (pre_valid) begin
      int step;
      int row;
      int due;
      checks++;
      step = rows_seen / ROWS;
      row = rows_seen % ROWS;
      rows_seen++;
      if (step >= STEPS) begin
        fail("pre_valid after the last step");
      end else begin
        due = step_cycle[step] + lstm_pkg::LANE_PRODUCT_DELAY + CYCLES_PER_ROW * (row + 1) - 1
            + lstm_pkg::LANE_PRE_DELAY;
        if (cycle != due) begin
          fail($sformatf("step %0d row %0d in cycle %0d, expected %0d", step, row, cycle, due));
        end
        if (pre_data !== expected[step * ROWS + row]) begin
          fail($sformatf("step %0d row %0d: pre_data %h, expected %h",
                         step, row, pre_data, expected[step * ROWS + row]));
        end
        if (!(fault == "missing" && step == 0 && row == 5)) begin
          returns.push_back('{cycle + RETURN_DELAY + (fault == "late" && step == 1 && row == 9 ? LATE : 0),
                              6'(row), 1'(STEP_STREAM[step]), hidden_from_pre(pre_data)});
        end
      end
    end
  end

  always @(negedge core_clk) begin
    hid_valid = 1'b0;
    hid_row = 'x;
    hid_stream = 1'bx;
    hid_data = 'x;
    if (returns.size() > 0 && returns[0].cycle == cycle) begin
      hidden_t value;
      value = returns.pop_front();
      hid_valid = 1'b1;
      hid_row = value.row;
      hid_stream = value.stream;
      hid_data = value.data;
    end
  end

  // Test sequence
  initial begin
    int start;

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // Load every memory back to back, then read a sample back
    for (int mem = 0; mem < 5; mem++) begin
      for (int address = 0; address < (mem < 4 ? 256 : 128); address++) begin
        cfg_access(1'b1, mem, address, memory_word(mem, address));
      end
    end
    for (int mem = 0; mem < 5; mem++) begin
      for (int address = 0; address < 256; address += 37) begin
        cfg_access(1'b0, mem, address, memory_word(mem, address));
      end
    end

    // A read straight behind a write of the same word returns the new word
    cfg_access(1'b1, 2, 5, ~weight_z[5]);
    cfg_access(1'b0, 2, 5, ~weight_z[5]);
    cfg_access(1'b1, 2, 5, weight_z[5]);
    cfg_access(1'b0, 2, 5, weight_z[5]);
    cfg_idle();
    repeat (8) @(negedge core_clk);

    // Steps on even cycles
    if (cycle % 2 != 0) begin
      @(negedge core_clk);
    end
    start = cycle;
    for (int step = 0; step < STEPS; step++) begin
      if (step == STEPS - 1) begin
        while (cycle < start + RELOAD_OFFSET) begin
          @(negedge core_clk);
        end
        for (int address = 0; address < 4; address++) begin
          weight_i[address] = ~weight_i[address];
          cfg_access(1'b1, 0, address, weight_i[address]);
        end
        scales[0] = {scales[0][15:0], scales[0][63:16]};
        cfg_access(1'b1, 4, 0, {64'h0, scales[0]});
        cfg_idle();
      end
      while (cycle < start + STEP_OFFSET[step] - (fault == "early" && step == 2 ? STEP_LENGTH - 2 : 0)) begin
        @(negedge core_clk);
        if (fault == "busy" && cycle == start + 100) begin
          cfg_access(1'b0, 4, 0, memory_word(4, 0));
          cfg_idle();
        end
      end
      step_cycle[step] = cycle;
      step_start = 1'b1;
      step_stream = 1'(STEP_STREAM[step]);
      step_first = STEP_FIRST[step];
      @(negedge core_clk);
      step_start = 1'b0;
      step_stream = 1'bx;
      step_first = 1'bx;
    end

    // Drain, then check that the SRAMs still answer with their own words
    repeat (STEP_LENGTH + 64) @(negedge core_clk);
    for (int mem = 0; mem < 5; mem++) begin
      cfg_access(1'b0, mem, 0, memory_word(mem, 0));
      cfg_access(1'b0, mem, 127, memory_word(mem, 127));
    end
    cfg_idle();
    repeat (8) @(negedge core_clk);

    if (rows_seen != STEPS * ROWS) begin
      fail($sformatf("%0d rows seen, expected %0d", rows_seen, STEPS * ROWS));
    end
    if (reads.size() != 0 || returns.size() != 0) begin
      fail("reads or hidden returns left over");
    end
    if (scan_out !== '0) begin
      fail("scan_out not tied to 0");
    end
    $display("lane testbench, %0d multipliers: %0d checks", LANE_MULTIPLIERS, checks);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0) begin
      $fatal(1, "lane testbench failed with %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #(1.176 * 20000);
    $fatal(1, "lane testbench timed out");
  end

endmodule
