Top sign-off
============

The top was built by make (``make engine-route engine-final engine-gds engine-views``, eight
threads) at commit afdbfa1 on the routed views of the signed-off lane and gate partition, in one
build folder with them, and the whole sign-off command was run on it with ``--record``. The
engine is therefore not signed off. The run gave::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  grid         7 of 7 items passed, 146 s
    FAIL  crossings    3 of 4 items passed, 160 s
            fail other/core_rst_n: core_rst_n, net_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    PASS  parasitics   3 of 3 items passed, 161 s
    FAIL  electrical   11 of 13 items passed, 164 s
            fail slew/func/SS: 12 pins over; worst _10760_/A 0.1436 ns (at most 0.12), _10815_/A 0.1394 ns (at most 0.12)
            fail slew/shift/SS: 12 pins over; worst _10760_/A 0.1436 ns (at most 0.12), _10815_/A 0.1394 ns (at most 0.12)
    PASS  slack        36 of 36 items passed, 165 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  bench        11 of 11 items passed, 178 s
    PASS  routing      6 of 6 items passed, 336 s
    PASS  exceptions   3 of 3 items passed, 343 s
    FAIL  clocks       14 of 16 items passed, 343 s
            fail port_skew/func/SS/core_clk: 0.090275 ns (at most 0.0588), u_egress.u_skid.head_valid$_SDFF_PP0_/CLK at 0.5428, mean 0.4525; 1 of 336 port registers over
            fail port_skew/func/TT/core_clk: 0.060021 ns (at most 0.0588), u_egress.u_skid.head_valid$_SDFF_PP0_/CLK at 0.3807, mean 0.3207; 1 of 336 port registers over
    PASS  constrained  19 of 19 items passed, 343 s
    PASS  sdc          23 of 23 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 350 s
    PASS  macros       11 of 11 items passed, 363 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  power        4 of 4 items passed, 399 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  gatesim      14 of 14 items passed, 471 s
    FAIL  ir           0 of 2 items passed, 505 s
            fail drop/VDD: 1.9137 % (at most 1.5), 13.4 mV at u_gate (146.947, 127.6)
            fail drop/VSS: 1.7121 % (at most 1.5), 12 mV at u_gate (146.928, 127.786)
    PASS  drc          3 of 3 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 1721 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail lstm_gate: build/rel/signoff/gate/report.json says PASS, but changed since: rtl/lstm_lane_hidden.sv
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=512 bench_single_step_cycles=548 synth_cells=9111 die_area_um2=69290 core_area_um2=69290 cell_area_um2=3156.1 wire_length_um=4.691e+05 power_mw=125.26 period_ns=1.176 setup_slack_ns=0.072951 hold_slack_ns=0.016719 timed_endpoints=17008 exceptions=3 excepted_endpoints=8 max_delays_ns=0.5
    SIGNOFF FAIL engine (not signed off): 24 passed; failed: crossings, ir, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Two of the five failures were in the project's configuration, not in the layout:

* crossings: an entry for the reset pins in shift mode matched nothing, because sign-off does not
  search shift mode. It was dropped, and ``--only crossings`` on the same layout then passed
  (3 of 3).
* levels: the gate's passing run came before an RTL change in the lane (an assertion flag in
  ``lstm_lane_hidden.sv``), which the gate's bench also simulates, so the gate's whole sign-off
  was run again on the same layout, and passed again (SIGNOFF PASS, 27 checks).

After both fixes, ``--only crossings,levels`` on the same top passed (3 of 3 and 2 of 2). The
whole top run was not repeated.

The three that stand are listed in ``signoff/pending`` with their figures:

* electrical: 12 pins over 120 ps at SS, worst 143.6 ps, on the top's scan-enable tree, which
  spans the die from the west scan pins. The flow's own check reads 124.9 ps at one of them.
* clocks: port skew on core_clk 90.3 ps at SS against 58.8, from one port register
  (``u_egress.u_skid.head_valid``) clocked 90 ps after the mean.
* ir: 1.91% on VDD and 1.71% on VSS against the top's 1.5%, worst over the gate column. The
  mesh carries each partition's own power (about 29 mW for the gate and 22 mW for each lane),
  which is what the second review's case R2 asked for, and at that current the M6 and M7 straps
  over the gate column are too thin.

============================  ==============
figure                        this run
============================  ==============
die (um)                      294.3 x 235.44 (1.25 : 1)
setup slack, func SS (ps)     +73.0
hold slack, func FF (ps)      +16.7
clock latency (ps)            452.5
clock skew, top only (ps)     129.1
power, workload (mW)          125.3
cells, all levels placed      120,682
top cells placed              22,882
router markers                0
lines / branches covered      98.2% / 98.6%
mutants caught                93.3%, control 95%
============================  ==============

The project's flat timing across the three levels passes setup and hold in every mode and corner
(func SS setup +9.1 ps, func FF hold +9.5 ps) and finds the flat skew of core_clk at SS at
132.9 ps over 26,152 flops against 100 (at FF 58.4 ps), also listed as pending. The SRAMs have
only a typical Liberty, so every timing and power figure is an estimate.
