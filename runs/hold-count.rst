Hold cells counted at every stage
=================================

Hold buffers must stay under 10% of the cell area at every level, the top's own cells included.
Until now the check judged only the cells that the clock-tree stage listed in
``hold_cells.list``. Hold repair runs again on the global routes and, where extracted timing
misses, in the routing stage's repair round, and the router's setup repair pads hold where its
own changes break it (4 hold buffers inside the lane's setup repair at the clock tree). None of
those cells was counted. The top was not checked at all, and the ECO revision counted every cell
that the ECO added, transition buffers too, as an upper bound.

Now every repair that can add hold buffers records them. Around each ``repair_timing -hold``
the stage takes a snapshot of the instance names and appends every new cell to
``hold_cells.STAGE.list`` in the level's build folder (``8_cts``, ``9_grt``, ``10_route``, and
``hold_cells.eco.list`` under ``build/eco/LEVEL`` for every ECO round). Around each setup repair
only the new cells named ``hold*`` are kept, since its other buffers are setup buffers. A session
starts a list anew at its first record, and the routing stage writes an empty list before its
round, so a stage that runs again never keeps stale names. ``scripts/check_hold_area.sh`` takes
the union of the lists (the ECO revision adds the ECO's list), counts the cells still present in
the final netlist at their final size, and fails when a cell named ``hold*`` is in no list, when
a list or the netlist is missing, or when a netlist statement does not parse.
``check-hold-engine`` and ``check-hold-engine-eco`` join ``make checks`` and ``make checks-eco``.

Release 1.0, counted again
--------------------------

Run ``hold-count-rebuild`` copied the build tree of run ``release-1.0`` and rebuilt it from the
clock tree on with commit 4b67637 (the flow that writes the lists), on CPUs 12 to 14 with the
pinned thread counts: ``make lane-final FROM=8_cts`` (134 s), then ``make engine-final
FROM=8_cts``, which rebuilt the gate from its clock tree, both partitions' views and the top from
its floorplan (879 s), then the ECO of the lane and gate (120 s) and of the top with the ECO'd
partitions' views (651 s). Every ``final.v`` and
``final.def`` came out byte for byte equal to the release's, base and ECO, so the figures below
are those of release 1.0's layouts.

==========  ================  ================  ================  ==============  ===========  =========
level       clock tree        global route      routing round     ECO, all        hold* cells  counted
            (setup, hold)     (setup, hold)     (setup, hold)     rounds          in final     share
==========  ================  ================  ================  ==============  ===========  =========
lane        4, 313            7, 737            0, 158            2 (3 rounds)    1,219        2.53%
gate        14, 698           2, 901            did not run       25 (1 round)    1,615        1.85%
top         3, 2,092          11, 2,412         did not run       3 (7 rounds)    4,518        11.84%
==========  ================  ================  ================  ==============  ===========  =========

Every cell named ``hold*`` in each final netlist is in a list, and every listed cell is still
present. Running the lane's routing stage and its ECO once more (``make lane-final
FROM=10_route``, then the lane's ECO database removed and made again) left 158 and 2 names in
their lists, so a rerun rewrites a list rather than adding to it. The check's lines::

    PASS hold_area lane: 1219 hold cells present of 1219 listed (8_cts 317, 9_grt 744, 10_route 158), 98.55 um2 of 3889.51 um2 in 28218 cells, 2.53%, limit 10%; 1219 cells named hold*, all listed, in build/lane/final.v
    PASS hold_area gate: 1615 hold cells present of 1615 listed (8_cts 712, 9_grt 903, 10_route 0), 124.73 um2 of 6732.20 um2 in 52358 cells, 1.85%, limit 10%; 1615 cells named hold*, all listed, in build/gate/final.v
    FAIL hold_area engine: 4518 hold cells present of 4518 listed (8_cts 2095, 9_grt 2423, 10_route 0), 365.08 um2 of 3083.68 um2 in 22890 cells, 11.84%, limit 10%
    PASS hold_area lane eco: 1221 hold cells present of 1221 listed (8_cts 317, 9_grt 744, 10_route 158, eco 2), 98.69 um2 of 3891.66 um2 in 28249 cells, 2.54%, limit 10%; 1221 cells named hold*, all listed, in build/eco/lane/final.v
    PASS hold_area gate eco: 1640 hold cells present of 1640 listed (8_cts 712, 9_grt 903, 10_route 0, eco 25), 126.96 um2 of 6734.43 um2 in 52383 cells, 1.89%, limit 10%; 1640 cells named hold*, all listed, in build/eco/gate/final.v
    FAIL hold_area engine eco: 4521 hold cells present of 4521 listed (8_cts 2095, 9_grt 2423, 10_route 0, eco 3), 365.30 um2 of 3089.97 um2 in 22899 cells, 11.82%, limit 10%

========================  ==============================  ==============================
level                     before (release-1.0's check)    after (``hold-count-rebuild``)
========================  ==============================  ==============================
lane                      313 cells, 0.71%                1,219 cells, 2.53%
gate                      698 cells, 0.84%                1,615 cells, 1.85%
top                       not checked (2,092 listed,      4,518 cells, 11.84%, FAIL
                          5.74%)
lane, ECO                 344 cells, 0.77%, upper bound   1,221 cells, 2.54%
gate, ECO                 723 cells, 0.87%, upper bound   1,640 cells, 1.89%
top, ECO                  not checked                     4,521 cells, 11.82%, FAIL
========================  ==============================  ==============================

The partitions stay far under the limit, but the top does not. Its global-route loop repairs hold
at ``route_hold_margin`` and added 2,412 buffers in one call, more than the clock-tree stage's
2,092, so the top's hold cells take 11.84% of its own cell area in the signed-off base. Release
1.0's figure for the partitions was low by a factor of about three, and the ECO's upper bound
was not one, because it left out the global-route and routing cells.

Bad inputs
----------

The committed cases in ``tests/cases/hold_area`` are small lane netlists and lists written by
``make_cases.sh`` in that folder. Each was run once:

==================  =================================================  ==================================================
case                input                                              result
==================  =================================================  ==================================================
``pass``            two hold buffers listed, one listed cell gone, an  ``PASS hold_area lane: 2 hold cells present of 3
                    empty routing list                                 listed ... 4.29%``
``pass``, ECO       one ECO hold buffer more                           ``PASS hold_area lane eco: 3 hold cells present of
                                                                       4 listed ... 6.30%``
``over``            four more hold buffers from the routing stage      ``FAIL hold_area lane: 6 hold cells present of 6
                                                                       listed ... 11.86%, limit 10%``
``unlisted``        ``hold4`` in the netlist and in no list            ``FAIL hold_area lane: cells named hold* that no
                                                                       list names: 1 of 3 ... (hold4), so a hold repair
                                                                       went unrecorded``
``no_list``         no ``hold_cells.10_route.list``                    ``FAIL hold_area lane: no list of hold cells
                                                                       .../no_list/lane/hold_cells.10_route.list``
==================  =================================================  ==================================================

They run with::

    make check-hold-lane BUILD=tests/cases/hold_area/pass
    make check-hold-lane-eco BUILD=tests/cases/hold_area/pass
    make check-hold-lane BUILD=tests/cases/hold_area/over
    make check-hold-lane BUILD=tests/cases/hold_area/unlisted
    make check-hold-lane BUILD=tests/cases/hold_area/no_list

Scratch copies of ``pass`` (not committed) failed as well: an instance without its parenthesis
(``unparsed statement``), a list line with two names, a netlist without standard cells, a missing
netlist, an unknown cell (``no LEF size for INVx9_ASAP7_75t_R``), a netlist cut before
``endmodule``, and a missing platform. Release 1.0's own build tree, which has only the old
``hold_cells.list``, fails with ``no list of hold cells .../hold_cells.8_cts.list``.

Not checked
-----------

A hold repair that went unrecorded is seen only through the ``hold*`` names that the router
gives its hold buffers. The setup repair of the placement stage (before the clock tree) is not
recorded, and added no hold buffers in these runs (``7_detail.def`` holds none). The clock-tree
stage still stops on its own hold repair's share (``hold_cells.txt``), which leaves out its setup
repair's few. Sign-off does not measure this target. The top's share was not brought under 10%
here.
