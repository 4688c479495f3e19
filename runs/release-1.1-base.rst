Release 1.1 base: the top's hold repair at 16 ps, partitions as in release 1.0
==============================================================================

This run built every level of the base from main's flow, the commit that lands this record,
on a build tree (lane and gate on four threads, the top on eight), ran each level's whole
sign-off with ``--record``, which wrote ``runs/signoff.csv``, and counted the hold cells with
``make check-hold-LEVEL``. It is not a release run: the levels were built and judged in steps,
not by one ``make signoff`` from a clean checkout. The ECO revision's lane and gate were
rebuilt and signed off again (the same 105 and 79 changed cells as release 1.0); the top's ECO
on the new base is listed below.

What changed
------------

Lane and gate keep release 1.0's settings, since neither the lane nor the top without the
placer's kept repairs passed the flow's checks (``runs/release-1.1-lane.rst`` and
``runs/release-1.1-top.rst``). Both came out with release 1.0's cell counts, cell areas and
sign-off figures. The gate's scan stitching now renames a scan_out port's old net when it keeps
other loads, which changes nothing in these layouts and cured the double driver of the gate
built without kept repair.

The top repairs hold on its global routes with 16 ps of margin instead of 25 ps, and its slew
stage gives a fixed bus repeater a faster threshold of the same footprint. Bus stage 1 keeps its
place in the tree: leading it on net_clk's mean broke the port skew limit (run A1 in
``runs/release-1.1-top.rst``).

=======================  ==============  ==============
top                      release 1.0     this run
=======================  ==============  ==============
placed cells             22,890          21,707
rebuffer cells           3,248           3,248
load_slew cells          2,828           2,828
hold cells               4,518           3,350
hold cells, 8_cts        2,092           2,095
hold cells, 9_grt        2,412           1,255
hold cells, 10_route     14              0
cell area (um2)          3,083.7         2,989.6
hold share of cell area  11.84%          9.19%
flow setup SS / hold FF  +67.1 / +8.8    +65.4 / +8.4
=======================  ==============  ==============

The counts by class are by instance name prefix on each final database. The hold share is
``make check-hold-engine``::

    PASS hold_area engine: 3350 hold cells present of 3350 listed (8_cts 2095, 9_grt 1255, 10_route 0), 274.83 um2 of 2989.60 um2 in 21707 cells, 9.19%, limit 10%

The tree closed as in run A1 (top registers 436.1 to 490.1 ps, mean 458.0 ps at SS).
Global route read +2.5 ps at SS and +7.5 ps of hold at FF, detailed routing +74.9 ps and
+8.4 ps, and the slew stage left no net over 105 ps in four rounds (215 cells resized, 8
buffers added).

Sign-off
--------

Each level's whole sign-off ran on this build with ``--record``. Every check passed but the
goals listed in ``signoff/pending`` and, at the top, the check of levels, which reads the
partitions' OPEN verdicts::

    SIGNOFF OPEN lane (not signed off): 26 passed; open: goals; ...
    SIGNOFF OPEN gate (not signed off): 26 passed; open: goals; ...
    SIGNOFF OPEN engine (not signed off): 26 passed; open: levels, goals; ...
    fail placed_cells: 21707 (at most 18000) [open: ...]

========================  ===============  ===============  ===============
figure                    lane             gate             top
========================  ===============  ===============  ===============
placed cells              28,218           52,358           21,707
cell area (um2)           3,889.5          6,732.2          2,989.6
power (mW)                21.88            28.95            124.81 (engine)
standard-cell power (mW)  4.80             9.12             8.35 (8.57)
setup at SS (ps)          +52.7            +22.3            +63.5 (+65.7)
hold at FF (ps)           +10.1            +8.9             +8.9 (+9.6)
port skew (ps)            34.1             20.8             35.2
========================  ===============  ===============  ===============

The top's release 1.0 figures are in parentheses; lane and gate equal release 1.0's. The top's
setup is above half of release 1.0's (+32 ps).

The project's checks ran on this base (``make checks-engine``, ``checks-lane``,
``checks-gate``, ``check-slvt``, ``check-outline`` and ``check-targets``, one by one rather
than as one ``make checks``). All passed but the engine's total::

    PASS timing engine func_slow: setup WNS 14.4 ps TNS 0.0 ps, hold WNS 29.1 ps TNS 0.0 ps
    PASS timing engine func_fast: setup WNS 313.7 ps TNS 0.0 ps, hold WNS 8.4 ps TNS 0.0 ps
    PASS skew engine core_clk slow: 81.9 ps over 26152 flops
    PASS skew engine net_clk slow: 63.0 ps over 1028 flops
    PASS slvt all levels: build/engine/checks/all_levels.v has 186937 cells, 12353 SLVT (6.6%, limit 25%)
    PASS ir_drop VSS: top 0.85157% + gate 0.64343% = 1.495%, limit 3%
    FAIL engine_cells: 4 x lane 28218 + gate 52358 + top 21707 = 186937 placed cells, limit 165000

The lane's scan shift check failed once with "no kit cell models" while the gate's ran beside
it; run alone it passed (6 chains, 4,419 flops). The new engine_cells check failed on its two
inputs in ``tests/cases/engine_cells``: release 1.0's figures (188,120 cells) and a gate report
without the figure.

ECO revision
------------

The lane's and the gate's ECOs, run again on their unchanged bases, changed the same cells as
in release 1.0 (105 of 846 and 79 of 1,570), and their sign-offs passed::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gate_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The top's ECO on the new base closed in five rounds within its allowance, which
``signoff/engine_eco.toml`` now sets at 3% of the new base's 21,707 placed cells::

    eco: 43 cells added, 261 resized, 78 moved, 382 of 651 allowed
    eco round 5: setup WNS 63.8 ps TNS 0.0 ps at SS, hold WNS 6.1 ps FF 31.3 ps SS, worst transition 89.5 ps, 0 pins over its limit and 0 over the load limit

``make eco-check-macros-engine`` passed (5 macros keep their master, place and orientation).
A first sign-off of the top's ECO started before the gate's ECO report existed, so its power
and IR checks could not read it and it was stopped. The second, with ``--record``, passed::

    SIGNOFF PASS engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its setup is +63.6 ps at SS and its hold +3.9 ps at FF with 10 ps of uncertainty (release
1.0's top ECO: +66.5 and +11.8 ps).

Open
----

The lane's, the gate's and the top's placed cells and the lane's and the gate's standard-cell
power miss their goals, and so does the engine's total; each is listed in ``signoff/pending``
with its figure. ``make checks-eco`` and a release run from a clean checkout were not run.
The top ECO's hold at FF, +3.9 ps, is 7.9 ps below release 1.0's, because the base's hold
padding now keeps 16 ps instead of 25 ps on the global routes.
