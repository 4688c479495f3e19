Lane partition sign-off
=======================

The lane was built by make from an empty build folder (``make lane-final lane-gds lane-views``,
3.2 minutes on four threads) at commit 4a4a4f2, with the lane RTL of 4f05f9b and the floorplan of
c382334. The whole sign-off run, with ``--record``, was made on it after dcaf48a, whose only RTL
change is an assertion flag that synthesis removes. It passed every check that applies::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  corners      11 of 11 items passed, 249 s
    PASS  routing      6 of 6 items passed, 257 s
    PASS  macros       11 of 11 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  bench        10 of 10 items passed, 438 s
    PASS  crossings    2 of 2 items passed, 475 s
    PASS  power        3 of 3 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 656 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  clocks       10 of 10 items passed, 656 s
    PASS  sdc          22 of 22 items passed, 656 s
    PASS  rtl          7 of 7 items passed, 859 s
    PASS  gatesim      14 of 14 items passed, 908 s
    PASS  ir           2 of 2 items passed, 929 s
    PASS  drc          3 of 3 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 1177 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=512 bench_single_step_cycles=548 synth_cells=18730 die_area_um2=11524 core_area_um2=11524 cell_area_um2=3927.2 wire_length_um=1.7694e+05 power_mw=21.935 period_ns=1.176 setup_slack_ns=0.0545 hold_slack_ns=0.010156 timed_endpoints=20068 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Before this, the lane had never routed. The record of how its south strip was relieved is
``lane-congestion`` and ``lane-route``: an operand register per tree at the foot of its column
(hidden delay 3 to 4 cycles, restart distance unchanged at 548), write and read data copies beside
their SRAM pairs, and placement regions that keep each tree and its FP32 stage in its column.

=============================  ==============
figure                         this run
=============================  ==============
outline (um)                   106.704 x 108.0
setup slack, func SS (ps)      +54.5
hold slack, func FF (ps)       +10.2
clock skew (ps)                53.5
clock latency (ps)             252.6
port skew (ps)                 29.7
clock slew at TT (ps)          34.0
IR drop                        0.47% (3.3 mV)
power, workload (mW)           21.9
cells synthesized / placed     18,730 / 28,302
cell area (um2)                3,927
router markers                 0
lines / branches covered       100% / 100%
mutants caught                 96.7%, control 95%
=============================  ==============

Not met, and not judged by the sign-off command: the four weight SRAMs are clocked 11 to 18 ps
ahead of their launching registers at FF, against the 20 ps of the plan (the sequencer's read
counter launches early), so their hold rests partly on buffers. The SRAMs have only a typical
Liberty, so timing and power figures that rest on them are estimates.
