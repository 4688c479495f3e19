Release 1.1 lane: twelve layouts without kept placement repair, none signed off
===============================================================================

The lane's goal is 25,000 placed standard cells against release 1.0's 28,218. Release 1.0
keeps the repairs that timing-driven placement makes as it goes, and they leave 6,802 rebuffer
cells in the routed lane. Counted by master and fanout on the release 1.0 layout (rebuilt here,
the same counts), 3,508 of them are INVx1 cells driving one load, most of them driven by another
rebuffer cell, so they stand in inverter pairs::

    masters: INVx1_ASAP7_75t_R 3508 INVx1_ASAP7_75t_L 686 INVx2_ASAP7_75t_R 454 ...
    fanouts: 1 4425 2 904 >10 570 ...

Runs lx1 to lx12 built the lane from main with the release 1.1 trial's flow, without
the kept repairs (``place_keep_resize_overflow 0``), each on four threads. Their logs and
databases were read on the build machine and are not kept. None reached a lane that passes the
flow's own checks, so the lane of this release stays release 1.0's, and its two goals stay in
``signoff/pending``. The flow changes that the runs used are not committed.

What each run changed and where it stopped
------------------------------------------

=====  ========================================  ====================================================
run    change on the one before                  result
=====  ========================================  ====================================================
lx1    no kept repair                            placed -1,783 ps; the repair stage added 1,997 slew
                                                 buffers and 3,573 setup buffers (to +47 ps, where
                                                 sizing alone had reached +18 ps); 23,788 cells at
                                                 7_detail; global route -40.9 ps on the core_rst_n
                                                 fan-out, stopped before detailed routing
lx2    setup repair before the tree without      the global route stage stopped on a gated clock
       buffering                                 root net at 87.7 ps, over 85 ps
lx3    setup repair before the tree on a few     the repair changed no cell (-252 ps), the tree
       cells of failing paths only               stage's repair closed it (+25.7 ps); 22,751 cells at
                                                 8_cts; global route -28.7 ps, stopped
lx4    lx3 and 40 ps allowed at global route     routed clean; extracted +18.5 ps, repaired to +45.4
                                                 ps; 24,301 cells; the scan-enable check at the end
                                                 stopped it: 560.9 ps at scan_enable30782/A
lx5    lx3 and estimates by extraction rules     global route -16.2 ps, routed clean, extracted +20.2
                                                 ps, +45.8 ps after repair; 24,294 cells; stopped by
                                                 the same scan-enable net at 341.9 ps
lx6    lx5 without repair in the scan-enable     the clock tree stage stopped on its scan-enable
       tree, splits alone                        check: 141.6 ps by the estimate, over 80 ps
lx7    lx6 and every split across the lane       91.7 ps by the estimate; the splits of two-load nets
                                                 made a chain of ten buffers in the strip
lx8    lx5 and a per-half level in the           global route stopped on the i SRAM's tap on the
       scan-enable tree                          clock root net, 100.1 ps
lx9    lx8, the SRAM taps kept off the root      scan-enable tree 78.9 ps by the estimate; routed
       net, 40 ps allowed at global route        with 40 ps allowed; +44.5 ps; 26,224 cells (3,028
                                                 rebuffers from the repair on extracted wires);
                                                 stopped on the scan-enable root at 127.4 ps
lx10   lx9 and a BUFx16f root at the port        global route stopped on congestion in
                                                 the pin strip under the f and z SRAMs
lx11   lx10 with a BUFx8 root                    global route stopped on the f SRAM's clock gate at
                                                 90.0 ps, over 85 ps
lx12   lx11 and 10 ps more for clock nets on     global route +19.9 ps; detailed routing left 1,240
       the global routes                         violations and extraction refused the layout
=====  ========================================  ====================================================

Causes found
------------

The scan-enable net of lx4 and lx5 ran from a repair buffer at the top of the west tree column
(29.97, 107.73 um) to the tree's BUFx16f at the top of the east column (75.06, 107.73 um). Over
the SRAMs M4 is blocked and M5 runs north, so the router took it round through the strip, 251 um
for 44 um apart. The tree had split its root net along its longer side, which paired the two
columns' tops. In lx9 each half got a buffer of its own for the column's whole height, which
removed that net, but repair had sized the root at the port down to a BUFx3, and it drove 67 um
of trunk at 127.4 ps once extracted. Giving the root a BUFx16f in lx10 moved enough cells that
the incremental global route overflowed in the strip (capacity 15 to 18 tracks, usage 22 to 25
at x 59 to 70 um, y 14 to 23 um), where earlier attempts without kept repair had also ended
with route shorts. A smaller root (lx11, lx12) moved the failure to a clock net and then to
detailed routing, so each fix of one check let another fail, and the strip has no room left
for the cells that the lane needs without the kept repairs.

The two layouts that routed (lx4, lx5) held 24,294 to 24,301 placed cells, under the goal, with
setup at +45 ps after the repair on extracted wires. What is missing is a scan-enable tree and a
strip that survive without the kept repairs, not timing.
