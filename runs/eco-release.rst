ECO of the signed-off base
==========================

This record covers the top's fourth ECO attempt and the ECO of every level on the signed-off
base, the tree of run ``release-base`` (main dedf8ab). Its lane and gate are byte for byte those
of release run 1, on which the lane and gate ECOs had already passed sign-off
(``runs/eco-closed-base.rst``). Its top differs from release run 1's after the slew stage.

Why sign-off read the bus slower
--------------------------------

The third attempt left one pin over the limit, ``_14657_/A`` at the end of ``bus_half508``, read
at 91.0 ps by sign-off and 74.2 ps by the flow. Total capacitance and resistance of the net agree
within 1% between the two SPEFs (16.25 and 16.28 fF, 1,643 and 1,651 ohm), and the router's timer
gives 91.1 ps on sign-off's SPEF and 74.2 ps on the flow's, with one corner loaded or two. So the
timer is not the cause. The difference is in the shape of the RC network::

    flow (34 pieces of at most 50 ohm, coupling spread along them)
    3 *11636:2 *11636:3 8.13865
    4 *11636:3 *11636:4 49.4436
    5 *11636:4 *11636:5 49.4751

    sign-off (one piece for the straight M7 run, 11.2 fF of coupling on its far node)
    3 *11891:22 *11891:24 8.2
    4 *11891:24 *11891:26 1435.09
    5 *11891:26 *11891:38 47.6434

Sign-off extracts with OpenROAD's extractor, which keeps a straight wire whole and puts its
coupling on one node. The router's extractor cuts every wire into pieces of at most 50 ohm. On
the third attempt's layout, over the 2,394 top load pins above 70 ps, the ratio of the two
readings runs from 0.86 to 1.23 (mean 1.01), depending on where the coupling lands, so no margin
on one class of nets fits it. Letting
the router's extractor build pieces of any size (``-max_res 100000``) made the wire one piece but
split its coupling between both ends, which did not match either.

Fourth attempt: extraction as sign-off does it
----------------------------------------------

The top's ECO now extracts each layout it judges with OpenROAD (``eco/extract.tcl``): the base's
``final.def`` before the first round and each round's DEF after routing, with the platform's cut
resistances and rules file, as sign-off does. On the release base this gave a SPEF identical to
sign-off's ``parasitics/SS.spef`` apart from the header, in 11 s. Every net, the bus too, now aims
5% under the limit (85.5 ps), and the stage may take ten rounds.

``make eco`` on a copy of the release tree (CPUs 0-7 for the top, 8 threads; lane and gate as
before):

=====  ==============  ===============  =================  =====================  ================
round  nets rerouted   setup WNS at SS  hold WNS at FF,    worst transition (ps)  pins over 90 ps
                       (ps)             10 ps (ps)
=====  ==============  ===============  =================  =====================  ================
base                   +65.9            +4.2               103.9                  208
1      205             +67.1            +6.8               123.8                  40
2      37              +65.5            +6.8               104.5                  7
3      10              +67.0            +6.8               111.9                  5
4      6               +66.7            +6.8               129.9                  6
5      6               +66.2            +6.8               122.8                  21
6      10              +66.6            +6.8               95.1                   1
7      0               +66.6            +6.8               87.3                   0
=====  ==============  ===============  =================  =====================  ================

The base figures equal sign-off's on run ``release-base`` (setup +65.7 ps, worst transition
104.0 ps). Each round's new misses are untouched nets that the router detoured around the
round's changes (``u_lane0/cfg_write_data[79]`` at 126.7 ps after round 4, gone after round 5).
Round 7 closed the last one by a faster threshold voltage alone, with no wire changed. The ECO
changed 403 of the 686 cells allowed: 9 added, 305 resized (most of them a faster threshold
voltage in place) and 89 moved. The lane (105 cells) and gate (79) gave the same DEFs as on
release run 1's base, and the lane gave the same DEF on four threads as on three.

The project's flat check on this ECO (``make check-timing-engine-eco``, the ECO'd lane in all four
places, every level's ECO SPEF) passes: setup +14.4 ps at SS, hold +6.2 ps at FF with 10 ps,
core_clk skew 78.8 / 63.4 / 56.3 ps at SS / TT / FF, and no pin over 90 ps (worst 87.3 ps at
``route_repeater18933/A``).

Sign-off on the copy (run ``eco-release-copy``)
-----------------------------------------------

Each ECO level had a whole sign-off run of its own configuration on that copy, the partitions
on CPUs 8-11 (``-j 4``) and the top on CPUs 0-7 (``-j 8``, ``--record``)::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gate_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL engine_eco (not signed off): 25 passed; failed: power, ir, electrical, levels,
      record; not applicable: lock, antenna, rebuilt, faults

The top's run started before the gate's had ended, so power, IR and levels found no
``gate_eco`` report, and electrical and record failed only on the rows of ``signoff/pending``
under which nothing failed any more (``nothing fails under the pending row
engine_eco:electrical:slew/func/SS: remove the row``). With the rows removed and the gate's
report in place, a run of those checks (``--only power,ir,electrical,levels,record``) passed::

    PASS  electrical   13 of 13 items passed, 90 s
    PASS  power        4 of 4 items passed, 122 s
    PASS  ir           2 of 2 items passed, 172 s
    PASS  levels       2 of 2 items passed, 0 s

======  ======================  =====================  ======================  ================
level   setup WNS at SS (ps),   hold WNS at FF,        worst transition at     cells changed
        TNS 0 before and after  10 ps (ps), before /   SS (ps), before /       (allowed)
                                after                  after
======  ======================  =====================  ======================  ================
lane    +52.7, +52.7            +5.1, +5.5             113.7, 81.8             105 (846)
gate    +22.3, +22.3            +3.9, +5.0             95.4, 80.0              79 (1,570)
top     +65.7, +66.5            +4.2, +11.8            104.0, 87.3             403 (686)
======  ======================  =====================  ======================  ================

The "before" figures are sign-off's on the base (``runs/eco-closed-base.rst`` for lane and gate,
the ECO stage's reading of sign-off's extraction for the top's hold). The frozen check found no
change to the clock tree, pins, pin order, outline, ports or logic, and counted 9 cells added,
305 resized and 89 moved at the top. ``runs/signoff.csv`` has the top's ``engine_eco`` rows from
this run. The whole sign-off of both revisions from a clean checkout is the release run
(``runs/release-1.0.rst``).
