Project checks on the signed-off partitions and the routed top
===============================================================

``make checks BUILD=build/rel`` ran the project's own checks on the layouts of the lane and gate
sign-off runs and the routed top (commit afdbfa1, RTL of dcaf48a), before the top's sign-off
report existed. Its lines::

    PASS scan_shift lane: 6 chains, 4419 flops checked in place 25 times, 833 shift cycles, 1 s
    PASS reset_x lane rtl: 2 control outputs, 416 samples over 208 cycles, 0 unknown, 0 s
    PASS reset_x lane synth: 2 control outputs, 416 samples over 208 cycles, 0 unknown, 1 s
    PASS reset_x lane final: 2 control outputs, 416 samples over 208 cycles, 0 unknown, 0 s
    PASS timing lane func_slow: setup WNS 46.3 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
    PASS timing lane func_fast: setup WNS 373.4 ps TNS 0.0 ps, hold WNS 10.8 ps TNS 0.0 ps
    PASS timing lane shift_slow: setup WNS 4275.8 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
    PASS timing lane shift_fast: setup WNS 4597.4 ps TNS 0.0 ps, hold WNS 10.8 ps TNS 0.0 ps
    PASS skew lane core_clk slow: 53.4 ps over 4419 flops (239.7 at u_sequencer.run_first_q$_SDFF_PP0_/CLK to 293.1 at return_from_east_q$_SDFF_PP0_/CLK), limit 100
    PASS skew lane core_clk fast: 25.8 ps over 4419 flops (123.7 at u_sequencer.run_first_q$_SDFF_PP0_/CLK to 149.5 at write_data_west_q[30]$_SDFF_PP0_/CLK), limit 
    PASS clocking lane: 5 SRAMs, each behind a clock gate
    PASS slew lane: 0 pins over the limit
    PASS timing lane: every mode and corner, parasitics routed (10 s)
    PASS hold_area lane: 420 hold cells (420 listed), 37.3 um2 of 3927.2 um2, 0.95%, limit 10% in build/rel/lane/final.v
    PASS scan_shift gate: 8 chains, 6301 flops checked in place 25 times, 884 shift cycles, 2 s
    PASS reset_x gate rtl: 8 control outputs, 1664 samples over 208 cycles, 0 unknown, 0 s
    PASS reset_x gate synth: 8 control outputs, 1664 samples over 208 cycles, 0 unknown, 0 s
    PASS reset_x gate final: 8 control outputs, 1664 samples over 208 cycles, 0 unknown, 1 s
    PASS timing gate func_slow: setup WNS 15.0 ps TNS 0.0 ps, hold WNS 26.6 ps TNS 0.0 ps
    PASS timing gate func_fast: setup WNS 395.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
    PASS timing gate shift_slow: setup WNS 4322.6 ps TNS 0.0 ps, hold WNS 26.6 ps TNS 0.0 ps
    PASS timing gate shift_fast: setup WNS 4619.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
    PASS skew gate core_clk slow: 40.3 ps over 6301 flops (283.4 at u_update.u_tag_line.g_stage[21].u_stage.q[4]$_SDFF_PP0_/CLK to 323.7 at u_fetch.u_read_tag.q[1]$
    PASS skew gate core_clk fast: 22.2 ps over 6301 flops (150.6 at u_update.u_tag_line.g_stage[21].u_stage.q[4]$_SDFF_PP0_/CLK to 172.8 at u_fetch.u_read_tag.q[3]$
    PASS clocking gate: 8 SRAMs, each behind a clock gate
    PASS slew gate: 0 pins over the limit
    PASS timing gate: every mode and corner, parasitics routed (16 s)
    PASS hold_area gate: 698 hold cells (698 listed), 59.7 um2 of 6740.4 um2, 0.89%, limit 10% in build/rel/gate/final.v
    PASS scan_shift engine: 40 chains, 27180 flops checked in place 25 times, 884 shift cycles, 5 s
    PASS reset_x engine rtl: 4 control outputs, 832 samples over 208 cycles, 0 unknown, 0 s
    PASS reset_x engine rtl: smoke test 45 passed, 0 failed
    PASS reset_x engine synth: 4 control outputs, 832 samples over 208 cycles, 0 unknown, 0 s
    PASS reset_x engine synth: smoke test 45 passed, 0 failed
    PASS reset_x engine final: 4 control outputs, 832 samples over 208 cycles, 0 unknown, 1 s
    PASS reset_x engine final: smoke test 45 passed, 0 failed
    PASS timing engine func_slow: setup WNS 9.1 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps
    PASS timing engine func_fast: setup WNS 305.6 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
    PASS timing engine shift_slow: setup WNS 310.7 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps
    PASS timing engine shift_fast: setup WNS 401.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
    FAIL skew engine core_clk slow: 132.9 ps over 26152 flops (410.6 at u_lane2/u_sequencer.run_first_q$_SDFF_PP0_/CLK to 543.4 at u_egress.u_skid.head_valid$_SDFF_
    PASS skew engine net_clk slow: 53.0 ps over 1028 flops (376.5 at u_net_stage2.u_data.q[490]$_SDFF_PP0_/CLK to 429.5 at u_net_stage2.u_data.q[251]$_SDFF_PP0_/CLK
    PASS skew engine core_clk fast: 58.4 ps over 26152 flops (226.9 at u_gate/u_update.u_tag_line.g_stage[21].u_stage.q[4]$_SDFF_PP0_/CLK to 285.3 at u_egress.u_ski
    PASS skew engine net_clk fast: 40.6 ps over 1028 flops (199.3 at u_net_stage1.u_data.q[428]$_SDFF_PP0_/CLK to 239.9 at u_net_stage2.u_data.q[251]$_SDFF_PP0_/CLK
    PASS clocking engine: 28 SRAMs, each behind a clock gate
    PASS clocking engine: net_clk clocks 1028 registers, all in the network stages
    FAIL slew engine: 10 pins over the limit
    FAIL timing engine: see build/rel/engine/checks/timing/flat.log and build/rel/engine/checks/timing/paths.rpt (55 s, parasitics routed)
    PASS slvt lane: build/rel/lane/final.v has 28302 cells, 754 SLVT (2.7%, limit 25%)
    PASS slvt gate: build/rel/gate/final.v has 52406 cells, 3912 SLVT (7.5%, limit 25%)
    PASS slvt engine: build/rel/engine/final.v has 22882 cells, 850 SLVT (3.7%, limit 25%)
    PASS slvt all levels: build/rel/engine/checks/all_levels.v has 188496 cells, 7778 SLVT (4.1%, limit 25%)
    FAIL placement cannot be legalized: DPL-0017
    FAIL 461 cells in macro keep-outs of 0.54 um
    PASS utilization lane: 51.7% at the floorplan (106.7 x 108.0 um), target 52% +- 1
    PASS utilization gate: 51.7% at the floorplan (69.6 x 235.4 um), target 52% +- 1
    PASS outline engine: 294.300 x 235.440 um, 1.2500:1 east-west, target 1.25:1 from final.def
    PASS channels engine: 12 channels, widest 11.880 um (u_lane1 to u_lane0), limit 12 um
    PASS multipliers: 32 per lane, a step of 512 cycles
    FAIL ir_drop: no ir_drop_pct in build/rel/signoff/{lane,gate,engine}/report.json

What failed, and why:

* skew of core_clk through the hierarchy at SS, 132.9 ps against 100: the egress skid register
  at 543.4 ps is the same late port register that fails sign-off's port skew, and lane 2's
  sequencer is the earliest flop at 410.6 ps. At FF the spread is 58.4 ps.
* slew in the flat session, 10 pins: the top's scan-enable tree, as in sign-off's electrical check.
* timing engine: the script's summary fails on the two rows above; setup and hold pass in every
  mode and corner.
* the floorplan check on the top: its own legalization of the top's global placement fails
  (DPL-0017), and it then counts 461 cells in macro keep-outs. The flow's detailed placement of
  the same top is legal, and sign-off's placement check passes on the routed top.
* ir_drop: the check sums each level's drop from the sign-off reports, which did not exist yet.
  The top's own drop is 1.91% (run ``engine-signoff``), so the stack is over 3% as well.

Each of these stands in ``signoff/pending`` under a key without a colon.
