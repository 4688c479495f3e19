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
    FAIL placement cannot be legalized: [the legalizer's message]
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
* the floorplan check on the top: it legalized the top's global placement in its own session,
  failed on the legalizer's error, and then counted 461 cells in macro keep-outs on what its legalizer had
  left. That was a fault of the check, corrected below.
* ir_drop: the check looked for each level's ``ir_drop_pct`` before the top's sign-off report
  existed, so it summed nothing. The stack is not over 3%, as shown below.

The skew, slew and timing misses stand in ``signoff/pending`` under keys without a colon.

Stacked drop and floorplan check, corrected
-------------------------------------------

The stacked-drop check read ``ir_drop_pct`` from each report's figures. That figure is the worse
rail of one level, so a sum of them can add the top's VDD drop to a partition's VSS drop (with all
three reports present it gave 1.9137% + 0.6434% = 2.557%). The claim above that the stack was
over 3% was never measured. The check now reads the items ``drop/VDD`` and ``drop/VSS`` of the ir
check in each level's report, adds the top's drop to the worse partition's on the same rail, and
holds each sum to 3%. A missing report, ir check, rail or figure fails. The items in build/rel's
reports::

    lane    drop/VDD  0.27971 % (at most 1.5), 1.96 mV at clkbuf_leaf_22_core_clk (71.226, 27.27)
    lane    drop/VSS  0.47443 % (at most 1.5), 3.32 mV at u_hidden.g_stream[1]... (105.381, 0)
    gate    drop/VDD  0.16014 % (at most 1.5), 1.12 mV at sram_clock16879 (18.684, 235.17)
    gate    drop/VSS  0.64343 % (at most 1.5), 4.5 mV at sram_clock16880 (51.678, 235.44)
    engine  drop/VDD  1.9137 % (at most 1.5), 13.4 mV at u_gate (146.947, 127.6)
    engine  drop/VSS  1.7121 % (at most 1.5), 12 mV at u_gate (146.928, 127.786)

The worst points of the levels lie in different places, so each sum is an upper bound. The top's
own drop still misses its 1.5% share in sign-off (``engine:ir`` in ``signoff/pending``), and the
sums will move with the top's mesh.

The floorplan check read ``placed.def``, the global placement. It now judges the newest DEF that a
stage from 7_detail on wrote beside its database, as the flow left it, and runs check_placement on
it without changing it. Here that is ``11_final.def`` at every level, because the copies share one
file time and a later stage wins a tie. A global placement that is newer than every legal one, or
the only one, is still legalized in the check's session, since CI takes the lane only to global
placement. The lane's global placement legalizes there in 4 s. The top's alone still fails the
legalizer, now reported as "global placement cannot be legalized in this session, so its keep-outs
are not judged" and without a count.

``make BUILD=build CHECK_CPUS=12-13 check-targets check-outline`` ran on copies of build/rel's lane,
gate and engine and of their sign-off reports in a clone's own build folder (38 s, exit 0). Its
lines, in part::

    PASS multipliers: 32 per lane, a step of 512 cycles
    PASS ir_drop VDD: top 1.9137% + lane 0.27971% = 2.193%, limit 3%
    PASS ir_drop VSS: top 1.7121% + gate 0.64343% = 2.356%, limit 3%
    judging the legal placement build/engine/11_final.def
    pass macro keep-outs of 0.54 um are clear
    check_floorplan lane: all passed
    check_floorplan gate: all passed
    check_floorplan engine: all passed
    PASS channels engine: 12 channels, widest 11.880 um (u_lane1 to u_lane0), limit 12 um

=====================  ==========================================  ==========================================
check                  release run                                 corrected check
=====================  ==========================================  ==========================================
stacked drop, VDD      not summed, FAIL                            1.9137% + 0.27971% (lane) = 2.193%, PASS
stacked drop, VSS      not summed, FAIL                            1.7121% + 0.64343% (gate) = 2.356%, PASS
floorplan, top         own legalization failed, 461            ``11_final.def`` legal, keep-outs clear,
                       cells in keep-outs, FAIL                    PASS
floorplan, lane, gate  global placement legalized in the session   ``11_final.def``, PASS
=====================  ==========================================  ==========================================

Each corrected check was run once on a bad input, and failed:

==================  ====================================================  ====================================================
check               bad input                                             result
==================  ====================================================  ====================================================
stacked drop        ``tests/cases/ir_stack/raised``, the three reports'   ``FAIL ir_drop VSS: top 2.4121% + gate 0.64343% =
                    ir checks with the top's VSS raised to 2.4121%        3.056%, limit 3%``, make exits 2
stacked drop        ``tests/cases/ir_stack/no_rail``, the gate without    ``FAIL ir_drop: no figure for drop/VDD in
                    ``drop/VDD``                                          tests/cases/ir_stack/no_rail/gate/report.json``
stacked drop        a report whose VDD text reads ``n/a %``, and a        ``no figure for drop/VDD``, ``no ir check``, and
                    folder without reports (scratch copies)               ``cannot read`` for each missing report
floorplan           a copy of the top's ``7_detail.def`` with             ``FAIL placement in build/bad/engine_keepout.def is
                    ``_11149_`` (INVx1) moved from (110.808, 100.440) to  not legal``, ``_11149_ lies in the keep-out of
                    (112.000, 100.440) um, 0.374 um west of u_gate, by    u_gate``, ``FAIL 1 cells in macro keep-outs of 0.54
                    a short OpenROAD session (read_def, setLocation,      um``, make exits 2
                    write_def)
floorplan           the top's ``placed.def`` alone, as CI would have it   ``FAIL global placement cannot be legalized in this
                                                                          session, so its keep-outs are not judged``
==================  ====================================================  ====================================================

The committed cases and the moved cell were run by::

    make check-targets SIGNOFF_DIR=tests/cases/ir_stack/raised
    make check-targets SIGNOFF_DIR=tests/cases/ir_stack/no_rail
    make BUILD=build engine-check-floorplan CHECK_DEF=build/bad/engine_keepout.def

The moved cell also leaves its row, because the rows end at the keep-outs, so the bad top fails
legality as well as the count. The lane's ``placed.def`` alone, as in CI, passed every line.

Not run here: ``make ci`` and the rest of ``make checks`` (scan, reset, flat timing, SLVT and hold
area), whose figures above still stand.
