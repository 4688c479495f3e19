ECO on the closed base
======================

The closed base is the tree of ``make signoff`` on main 6d63c32, whose sign-off passed at every
level. Its lane and gate are byte for byte those of the integration build of main 8cb666e, and its
top's ``final.def`` is that of the integration build's top after the slew stage (same sha1), so the
ECO ran on a copy of the integration build. The ECO revision asks for hold with 10 ps of
uncertainty and a transition limit of 90 ps, within 3% of each level's placed cells. What the eco
constraints break on this base is in ``runs/eco-measure.rst`` (section "The closed base"). The
allowance is lane 846, gate 1,570 and top 686 cells.

Partitions
----------

The lane and gate ECOs ran as committed (``make eco-lane eco-gate`` on cpus 12-14, three threads)
and closed by the flow's extraction:

=====  ======  =====================  ============================  ==================
level  rounds  cells added / resized  worst transition, flow (ps)   hold at FF, flow
               / moved (of allowed)                                 (ps, 10 ps)
=====  ======  =====================  ============================  ==================
lane   3       31 / 70 / 4 (846)      116.8 to 86.8                 +5.5 to +6.4
gate   1       25 / 17 / 37 (1,570)   103.7 to 81.9                 +3.3 to +5.7
=====  ======  =====================  ============================  ==================

Setup at SS stayed at +45.1 ps in the lane and +14.4 ps in the gate by the flow's extraction. The
lane's run is the same as the trial on the integration lane (``runs/eco-trial.rst``). After the
repair stage locked the clock tree's cells for the hold repair (below), both were run once more
and gave byte-identical DEFs.

Top
---

The top's ECO runs on the ECO'd partitions' views. The trial on the release top stopped at four
pins whose drivers stood in the full west side channel. The closed base is another layout: its
slew stage has already sized the worst drivers, and the nets left are of another kind.

The stage as committed
~~~~~~~~~~~~~~~~~~~~~~

The committed stage stopped with an error on its first pass: the base now holds every
port net with dont_touch so that no repair removes the port buffers, and the stage's buffer after
a port (``scan_in[39]``, whose only load is 107 um away) was refused. The stage now releases the
hold for that one insertion. With that, it ran all six rounds and left six pins over 90 ps:

=====  ==============  ===============  =====================  =================
round  nets rerouted   setup WNS at SS  worst transition (ps)  pins over 90 ps
=====  ==============  ===============  =====================  =================
base                   +78.6            125.0                  194
1      300             +44.3            164.3                  38
2      44              +73.2            112.9                  20
3      6               +73.9            131.8                  12
4      10              +73.0            106.0                  7
5      2               +73.0            124.6                  23
6      10              +73.0            106.0                  6
=====  ==============  ===============  =====================  =================

These are the flow's extraction. Every pin left is on two nets driven by ``rebuffer14092`` and
``rebuffer14129``, BUFx24 SLVT cells in the east side channel at x 185 um, whose loads sit 85 to
100 um away in the east middle channel (x 270 um). The drivers are already at their largest and
fastest, and the stage's last resort, a strong buffer for the farther half of the loads at their
centre, only put a BUFx12f beside the loads. The wire itself has to be split::

    eco_buffer18964/A                      90.00  105.99  -15.99 (VIOLATED)
    _12024_/A                              90.00  105.74  -15.74 (VIOLATED)
    eco_buffer18963/A                      90.00   91.06   -1.06 (VIOLATED)
    _12004_/A2                             90.00   90.58   -0.58 (VIOLATED)

First attempt: a buffer halfway
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A net whose driver cannot grow further and whose loads lie more than 40 um away now gets a BUFx12f
about halfway to the centre of its loads, at the first of the points at 50, 40, 60, 30, 70, 20 and
80% of the way where the rows have 4 um free. The east middle channel has room there (80 um of
free rows within 4 um of (228, 120) after the committed stage's run). This closed in three rounds, 436 cells
(17 added, 281 resized, 138 moved), worst 88.2 ps and setup +76.0 ps by the flow's extraction.

The buffers did not stand halfway, though. The middle channels are placement regions of the egress
and ingress modules and of the bus repeater rows, which keep every other cell out, and the hold
repair, which runs next, legalized the new buffers back beside their drivers in the east side
channel: asked for at (229.6, 119.5), ``eco_buffer18965`` stood at (185.9, 137.2). So the wire was
not split, and the close rested on a second strong stage at the driver.

Second attempt: halfway buffers in the region's group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new buffer now joins the placement group of the region it is asked for in, and the new buffers
of each pass are legalized at once with every other cell locked. In a scratch session that buffer
then moved 0.4 um. The ECO closed in five rounds with the buffers at x 224.7 to 232.2 um in the
east middle channel: 456 cells (19 added, 291 resized, 146 moved), worst 88.2 ps, setup +66.5 ps,
hold +6.3 ps at FF by the flow's extraction.

Sign-off's run of ``engine_eco.toml`` (``--only placement,frozen,goals,slack,electrical``, run
``eco-engine-closed-2``) on that layout failed two checks::

    FAIL  frozen       5 of 6 items passed, 71 s
        fail clock_tree: 1 changes: clkbuf_leaf_2_core_clk (was BUFx12f_ASAP7_75t_R on clkbuf_3_1__f_core_clk.Y at 186.192 119.07 MX, is BUFx12f_ASAP7_75t_R on clkbuf_3_1__f_core_clk.Y at 186.624 119.07 MX)
    FAIL  electrical   11 of 13 items passed, 109 s
        fail slew/func/SS: 19 pins over; worst _14524_/A 0.0967 ns (at most 0.09), _14666_/A 0.09651 ns (at most 0.09)

Every one of the 19 pins is on a network bus net (``bus_half``), 115 um of M7 over a lane, where
the flow's extraction reads 80.7 to 85.4 ps: sign-off reads these nets 9 to 17% slower. By the
flow's extraction 209 of the 1,024 bus nets are over 76 ps. The clock leaf buffer was moved by the
hold repair, the only step that moves cells that did not change. It moves neighbours to make room
for its buffers, whether they are dont_touch or not, and warns that it did so.

Third attempt: a wider margin on the bus, and the tree locked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes went into one run. The network bus nets (``bus_half``, ``bus_bit``) now aim 15% under
the limit (76.5 ps) and every other net 5% as before, and the repair stage locks the clock tree's
cells while the hold repair runs. The lane and gate ECOs were run again with the locked tree and
gave the same DEFs.

=====  ==============  ===============  =====================  =================
round  nets rerouted   setup WNS at SS  worst transition (ps)  pins over 90 ps
=====  ==============  ===============  =====================  =================
base                   +78.6            125.0                  194
1      315             +33.2            124.0                  83
2      128             +63.3            126.4                  24
3      36              +64.1            103.4                  8
4      12              +63.5            88.5                   0
=====  ==============  ===============  =====================  =================

The first pass found 385 nets over their aim, 160 more than before, all of them bus nets between
76.5 and 85.5 ps, and most of those took a faster threshold voltage in place. The ECO changed 654 of the 686 cells allowed (17 added,
471 resized, 166 moved), and hold stayed at +6.5 ps at FF by the flow's extraction. Sign-off's
partial run on it (the checks of the run above) passes placement and frozen, and leaves one pin
over the limit::

    PASS  frozen       6 of 6 items passed, 76 s
    FAIL  electrical   11 of 13 items passed, 111 s
        fail slew/func/SS: 1 pins over; worst _14657_/A 0.09097 ns (at most 0.09)
    PASS  slack        36 of 36 items passed, 111 s
    figures: die_area_um2=69290 core_area_um2=69290 cell_area_um2=3094.3 period_ns=1.176 setup_slack_ns=0.052057 hold_slack_ns=0.011155 eco_cells_changed=654

``_14657_/A`` is the end of ``bus_half508``, which runs 116 um on M7 over u_lane3 from its repeater
(now BUFx4 LVT) in the east repeater row down to net stage 2. The flow's extraction reads it at
74.2 ps, so sign-off reads this net 23% slower, more than the margin allows. That was the third
attempt, so we stopped there. The ``goals`` error in that run comes from ``--only``, which left
out the bench that measures the other goals.

=========================  ===========  ===========  ===========  ===========
top ECO                    committed    first        second       third
                           stage        attempt      attempt      attempt
=========================  ===========  ===========  ===========  ===========
rounds                     6 (stopped)  3            5            4
cells changed of 686       414          436          456          654
pins over 90 ps, flow      6            0            0            0
worst transition, flow     106.0        88.2         88.2         88.5
setup WNS at SS, flow      +73.0        +76.0        +66.5        +63.5
sign-off electrical        not run      not run      19 pins      1 pin
                                                     (96.7 ps)    (91.0 ps)
sign-off frozen            not run      not run      FAIL (clock  PASS
                                                     leaf moved)
=========================  ===========  ===========  ===========  ===========

Sign-off
--------

Each ECO level had one whole sign-off run of its own configuration, one after another on cpus 0-14
with ``-j 15``, the partitions with ``--record``: ``signoff run signoff/LEVEL_eco.toml -D build=build
--out build/signoff/LEVEL_eco``. The figures before the ECO come from sign-off's slack and
electrical checks of the same configurations on the base, in a scratch build whose ``eco/LEVEL``
files were the base's. Hold is at FF with the eco constraints' 10 ps of uncertainty, and the
worst transition at SS.

======  ======================  =================  ======================  ====================
level   setup WNS / TNS at SS   hold WNS at FF     worst transition at SS  cells changed
        (ps), before / after    (ps), before /     (ps), before / after    (allowed)
                                after
======  ======================  =================  ======================  ====================
lane    +52.7 / 0, +52.7 / 0    +5.1, +5.5         113.7 (18 pins over),   105 (846)
                                                   81.8
gate    +22.3 / 0, +22.3 / 0    +3.9, +5.0         95.4 (1 pin over),      79 (1,570)
                                                   80.0
top     +64.2 / 0, +52.1 / 0    +4.6, +11.2        118.7 (220 pins over),  654 (686)
                                                   91.0 (1 pin over)
======  ======================  =================  ======================  ====================

The lane (run ``eco-lane-closed``) and the gate (run ``eco-gate-closed``) pass every check of
their configurations, and ``runs/signoff.csv`` now has their ``lane_eco`` and ``gate_eco`` rows.
The frozen check counts 31 cells added, 70 resized, 4 moved and 774 nets rerouted in the lane,
and 25 added, 17 resized, 37 moved and 159 nets rerouted in the gate::

    SIGNOFF PASS lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top (run ``eco-engine-closed-3``) passes 28 checks, among them frozen (17 added, 471 resized,
166 moved, 3,829 nets rerouted), slack, clocks, levels, goals, routing, DRC and LVS, and fails two::

    FAIL  electrical   11 of 13 items passed, 73 s
        fail slew/func/SS: 1 pins over; worst _14657_/A 0.09097 ns (at most 0.09)
        fail slew/shift/SS: 1 pins over; worst _14657_/A 0.09097 ns (at most 0.09)
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for engine_eco: run once with --record, and commit it
    SIGNOFF FAIL engine_eco (not signed off): 28 passed; failed: electrical, record; not applicable: lock, antenna, rebuilt, faults

The top's ECO was not recorded, because it does not pass. Its setup fell from +64.2 to +52.1 ps
at sign-off, while the flow's extraction reads +63.5 ps, and we have not traced that gap. The
worst transition at TT and FF is 80.3 and 79.7 ps.

``make eco-check-macros`` passes at every level (5, 8 and 5 macros keep their master, place and
orientation).

What is open
------------

The top's ECO missed the limit on one network bus net by 1 ps at SS (``bus_half508``, 91.0 ps),
because sign-off read that net 23% slower than the flow's extraction and the bus margin allowed
for about 17%. The cause, the shape of the two extractions' RC networks, was traced afterwards,
and the fourth attempt on the signed-off base, which extracts as sign-off does, closed the top
(``runs/eco-release.rst``).
