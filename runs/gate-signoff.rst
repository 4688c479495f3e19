Gate partition sign-off
=======================

The gate partition was built by make from an empty build folder (``make gate-final gate-gds
gate-views``, about 6.5 minutes on four threads) at commit 8315309, with the RTL of 4bf1eee, and
the whole sign-off command was then run on it with ``--record``. It passed every check that
applies::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  crossings    2 of 2 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 530 s
    PASS  parasitics   3 of 3 items passed, 531 s
    PASS  slack        36 of 36 items passed, 533 s
    PASS  corners      11 of 11 items passed, 533 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  bench        10 of 10 items passed, 892 s
    PASS  power        3 of 3 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  macros       15 of 15 items passed, 1187 s
    PASS  rtl          7 of 7 items passed, 1438 s
    PASS  exceptions   3 of 3 items passed, 1531 s
    PASS  constrained  19 of 19 items passed, 1531 s
    PASS  clocks       10 of 10 items passed, 1531 s
    PASS  sdc          22 of 22 items passed, 1532 s
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  gatesim      14 of 14 items passed, 1735 s
    PASS  mutants      2 of 2 items passed, 1881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_step_cycles=512 bench_single_step_cycles=548 synth_cells=36975 die_area_um2=16375 core_area_um2=16375 cell_area_um2=6740.4 wire_length_um=2.8367e+05 power_mw=28.957 period_ns=1.176 setup_slack_ns=0.022881 hold_slack_ns=0.009418 timed_endpoints=27566 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS gate: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run, on a layout built before 4bf1eee and before the scan-enable fix, failed three checks,
and each was fixed at its cause before this run:

* structure: 28 unread inputs, the row and stream tags of the pre-activations. The gate runs on its
  own schedule and read them only in an assertion, so the tags were dropped from the lane, the top's
  forward stages and the gate (4bf1eee).
* electrical: 51 scan-enable pins over 120 ps at SS, worst 180 ps at the state SRAM's clock gate,
  which had moved to its SRAM pin after the scan-enable tree was built. The tree is now built after
  the SRAM gates move and split where a net stays over 80 ps.
* record: no row in ``runs/signoff.csv`` yet.

=============================  ==============  ==============
figure                         first run       this run
=============================  ==============  ==============
setup slack, func SS (ps)      +35.9           +22.9
hold slack, func FF (ps)       +8.1            +9.4
scan-enable slew, worst (ps)   180             within 120
clock skew (ps)                                38.3
clock latency (ps)                             292.2
port skew (ps)                                 20.0
IR drop                                        0.64% (4.5 mV)
power, workload (mW)           28.9            29.0
cell area (um2)                6,673           6,740
router markers                 0               0
lines / branches covered                       98.6% / 99.0%
mutants caught                                 96.7%, control 100%
=============================  ==============  ==============

The SRAMs have only a typical Liberty, derated 10%, so every timing and power figure that rests on
them is an estimate. The gate's utilization in the sign-off report (80.3%) counts cells, taps,
fill and macros over the core, not the 52% of the floorplan.

The same layout was signed off again after dcaf48a (an assertion-only change in the lane's RTL,
which the gate's bench simulates), in the release build folder beside the lane and the top:
SIGNOFF PASS, 27 checks, with the same figures.
