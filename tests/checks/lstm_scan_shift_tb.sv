// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module lstm_scan_shift_tb;

  // Chain lengths, the netlist's instance and its flops, written from the chain lists
  `include "scan_chains.svh"

  localparam int EXTRA = 96;
  localparam int SNAPSHOTS = 24;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 shift_clock = !shift_clock;

  `include "scan_dut.svh"

  // Bits driven before each rising edge, and scan_out as seen there
  logic sent [CHAINS][CYCLES+1];
  logic seen [CHAINS][CYCLES+1];
  int failed = 0;
  int flops_checked = 0;
  int flops_wrong = 0;

  // Each scan flop (SDFH) inverts, so a bit leaves a chain of odd length inverted.
  function automatic logic expected_flop(int edges, int chain, int position);
    return sent[chain][edges - position] ^ logic'((position + 1) % 2);
  endfunction

  // A flop listed in the wrong place matches by chance in one snapshot, so several are taken.
  task automatic check_flop(int edges, int chain, int position, logic value);
    flops_checked++;
    if (value !== expected_flop(edges, chain, position)) begin
      flops_wrong++;
      if (flops_wrong <= 10) begin
        $display("FAIL chain %0d position %0d holds %b after %0d edges, expected %b", chain, position,
                 value, edges, expected_flop(edges, chain, position));
      end
    end
  endtask

  // Lag and polarity at which scan_out repeats scan_in over the last EXTRA cycles, or -1
  function automatic int measured_lag(int chain, output logic inverted);
    for (int lag = 1; lag <= CYCLES - EXTRA / 2; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int cycle = CYCLES - EXTRA / 2 + 1; cycle <= CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ logic'(polarity))) begin
            match = 0;
          end
        end
        if (match) begin
          inverted = logic'(polarity);
          return lag;
        end
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge shift_clock);
      if (cycle > CYCLES - SNAPSHOTS) begin
        check_flops(cycle - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = logic'($urandom % 2);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge shift_clock);

    // scan_out: each bit after exactly LENGTH cycles, inverted for odd lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic inverted;
      automatic int lag;
      automatic int errors = 0;
      for (int cycle = LENGTH[chain] + 1; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ logic'(LENGTH[chain] % 2))) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, scan_out after %0d cycles, %s", chain, LENGTH[chain],
                 LENGTH[chain], LENGTH[chain] % 2 ? "inverted" : "true");
      end else begin
        failed++;
        lag = measured_lag(chain, inverted);
        if (lag < 0) begin
          $display("FAIL chain %0d: %0d flops listed, scan_out never follows scan_in (%0d bits wrong)",
                   chain, LENGTH[chain], errors);
        end else begin
          $display("FAIL chain %0d: %0d flops listed, scan_out follows after %0d cycles, %s",
                   chain, LENGTH[chain], lag, inverted ? "inverted" : "true");
        end
      end
    end

    // Every listed flop holds the bit of its place in the list
    check_flops(CYCLES);
    if (flops_wrong > 0) begin
      failed++;
    end
    $display("%0d chains, %0d flops checked in place %0d times, %0d shift cycles", CHAINS,
             flops_checked / (SNAPSHOTS + 1), SNAPSHOTS + 1, CYCLES);
    if (failed > 0) begin
      $error("scan shift: %0d failures", failed);
    end
    $finish;
  end

  `include "scan_flops.svh"

endmodule
