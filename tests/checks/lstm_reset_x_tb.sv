// Control outputs of a level are known once reset has acted, four-state, inputs idle
`timescale 1ns / 1ps

module lstm_reset_x_tb;
  import lstm_pkg::*;

  // Control outputs and their names, written from the level's port list
  `include "reset_controls.svh"

  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 200;

  // Reset needs its synchronizer and one register stage before the outputs settle.
  localparam int SETTLE_CYCLES = 4;

  logic core_clk = 1'b0;
  logic net_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;
  logic [CONTROLS-1:0] control;

  always #0.588 core_clk = !core_clk;
  always #0.5 net_clk = !net_clk;

  `include "reset_dut.svh"

  int unknown = 0;
  int checked = 0;

  task automatic check_controls(input int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      checked++;
      if ($isunknown(control[i])) begin
        unknown++;
        if (unknown <= 10) begin
          $display("FAIL %s is %b in cycle %0d", CONTROL_NAMES[i], control[i], cycle);
        end
      end
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        net_rst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        check_controls(cycle);
      end
    end
    $display("%0d control outputs, %0d samples over %0d cycles, %0d unknown", CONTROLS, checked,
             RESET_CYCLES + RUN_CYCLES - SETTLE_CYCLES, unknown);
    if (unknown > 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
