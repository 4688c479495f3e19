Lane partition sign-off
=======================

The lane was rebuilt by make from synthesis (``make lane-final lane-gds lane-views``,
about 3 minutes on four threads) at commit afdbfa1, with the RTL of dcaf48a, and the whole
sign-off command was then run on it with ``--record``. It passed every check that applies::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  crossings    2 of 2 items passed, 277 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  parasitics   3 of 3 items passed, 440 s
    PASS  electrical   13 of 13 items passed, 441 s
    PASS  slack        36 of 36 items passed, 441 s
    PASS  corners      11 of 11 items passed, 441 s
    PASS  coverage     3 of 3 items passed, 551 s
    PASS  exceptions   3 of 3 items passed, 763 s
    PASS  constrained  19 of 19 items passed, 763 s
    PASS  clocks       10 of 10 items passed, 763 s
    PASS  sdc          22 of 22 items passed, 764 s
    PASS  macros       11 of 11 items passed, 836 s
    PASS  power        3 of 3 items passed, 841 s
    PASS  bench        10 of 10 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  gatesim      14 of 14 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=512 bench_single_step_cycles=548 synth_cells=18730 die_area_um2=11524 core_area_um2=11524 cell_area_um2=3927.2 wire_length_um=1.7684e+05 power_mw=21.939 period_ns=1.176 setup_slack_ns=0.053376 hold_slack_ns=0.010649 timed_endpoints=20068 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier build of the same RTL with the flow of 4a4a4f2 had passed too (setup +54.5 ps). The
flow's later changes (partition views trimmed to the outline, routing's start check) give a
slightly different layout, so the run was repeated on the layout that the top uses.

Before this, the lane had never routed. The record of how its south strip was relieved is
``lane-congestion`` and ``lane-route``: an operand register per tree at the foot of its column
(hidden delay 3 to 4 cycles, restart distance unchanged at 548), write and read data copies beside
their SRAM pairs, and placement regions that keep each tree and its FP32 stage in its column.

=============================  ==============
figure                         this run
=============================  ==============
outline (um)                   106.704 x 108.0
setup slack, func SS (ps)      +53.4
hold slack, func FF (ps)       +10.6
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
