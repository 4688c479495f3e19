Release 1.1 recovery trial: the placer's inverter pairs, and setup repair of failing paths only
===============================================================================================

Runs ip1 to ip6 built the lane and the gate partition from main 086d939 with the changes below,
one at a time, each partition on four threads; runs T1 to T4 built the top on eight threads
against them. Their logs and databases were read on the build machine and are not kept. The code
of every change is committed (8cbe418), off unless a level sets it, so main still builds release
1.0's partitions. The partitions met their cell goals, and the lane its power goal, but no top
against them passed the flow's transition aim, so the release keeps release 1.0's partitions.

What the kept repairs were
--------------------------

Release 1.0 keeps the repairs that timing-driven placement makes while the cells are still
spread. Counted on the lane's placed database of release 1.0 (``5_gpl``), 2,337 repair
inverters stand in pairs, the first driving only the second, and in 2,021 of them the two cells
lie within 2 um of each other, with the pair's driver within 5 um in 2,130. Each such pair is a
slow buffer on a net that the placed design no longer needs buffered. With
``collapse_inverter_pairs`` the repair stage takes every pair of repair inverters out, joins the
loads to the pair's input net and lets the stage's repairs buffer again what the placed design
needs. Pairs at a port or on a special net are kept. The top's placement keeps buffers and no
inverter pairs, so the top was not changed so::

    lane: inverter pairs: 2251 taken out of 6016 repair inverters
    gate: inverter pairs: 3754 taken out of 9727 repair inverters

===========================  ===============  ===============  ===============  ===============
after the repair stage       lane 1.0         lane, ip1        gate 1.0         gate, ip1
===========================  ===============  ===============  ===============  ===============
buffers for slew             274              683              110              677
buffers for setup            746              5                949              not counted
worst setup slack (ps)       +41.0            +66.1            +33.5            +45.4
placed cells (7_detail)      25,957           22,468           48,802           42,099
===========================  ===============  ===============  ===============  ===============

The pairs had cost setup as well as cells: the lane's placed slack rose by 25 ps without them.

What each partition run changed
-------------------------------

=====  ============================================  ===========================================
run    change on the run before                      result
=====  ============================================  ===========================================
ip1    inverter pairs taken out (lane and gate)      gate routed: 45,841 cells, +28.8 / +10.7 ps
                                                     in the flow; lane routed at +45.1 / +8.8 ps,
                                                     but its finish stopped on a scan-enable pin
                                                     at 149.0 ps
ip2    a scan-enable net wider than 40 um gets       lane: global route at -30.9 ps, over the
       a BUFx12f (lane)                              20 ps that detailed routing may start from
ip3    ip2, with 40 ps allowed at global route       lane routed, 25,728 cells, scan enable
       (ip3 to ip6)                                  101.1 ps, +42.8 / +11.9 ps
ip4    setup repair after the tree only where a      lane 25,089 cells, +45.4 / +10.1 ps; gate
       path fails (lane and gate)                    46,157 cells, +31.6 / +8.7 ps
ip5    BUFx6f leaves in the lane's scan-enable tree  lane 25,929 cells: 1,636 buffers added on
                                                     the global routes
ip6    setup repair on the global routes, too,       lane 24,633 cells, +44.3 / +9.5 ps; gate
       only on failing paths (lane and gate)         45,872 cells, +27.9 / +10.4 ps
=====  ============================================  ===========================================

Slack pairs are setup at SS and hold at FF on the extracted layout, as the flow's finish stage
reads them. The lane of ip6 started detailed routing from -18.3 ps, inside the usual 20 ps, and
a rebuild with 20 ps gave the same final DEF.

In ip1 the finish stage stopped on the lane's scan-enable tree. The net ran from a BUFx3 that
repair had put into the tree at (72.2, 20.4 um) to two tree buffers at x = 33.6 and 86.6 um in
the strip under the SRAMs, 53 um apart, and the router took 99 um of wire for it, so it read
149.0 ps against the estimate's 69 ps. ``scan_enable_strong_reach`` gives a BUFx12f to any tree
net whose loads spread wider than that reach, which held the worst scan-enable pin at 99.6 to
111.9 ps in the later runs.

In ip3 the setup repair after the clock tree was the largest source of cells. No path failed
there (+39.9 ps), yet the router's repair sized the whole lane for area, resized 7,370 cells,
removed 796 buffers and added 1,740, and left +21.4 ps. In ip5 the same happened on the global
routes: the slew repair there took a clock gate's enable path in tree 1 from -3.4 to -77.5 ps,
and the setup repair then removed 252 buffers and added 1,636 to mend 15 endpoints. With
``setup_repair_failing_only`` both stages call a repair that changes the cells of failing paths
alone, the router's hook that the top's tree stage already used. With the lane's scan-enable
leaves as BUFx6f, 9 tree nets were split after the tree instead of 281.

Partitions of ip6
-----------------

From ``signoff run --only placement,power,goals,slack,electrical,clocks`` on each, with release
1.0's figures from run release-1.1-base:

===========================  ===============  ===============  ===============  ===============
figure                       lane 1.0         lane, ip6        gate 1.0         gate, ip6
===========================  ===============  ===============  ===============  ===============
placed cells (goal)          28,218           24,633 (25,000)  52,358           45,872 (47,000)
rebuffer cells               6,802            2,791            11,804           4,384
load_slew cells              347              1,086            62               771
hold cells                   1,219            1,092            1,615            1,700
cell area (um2)              3,889.5          3,788.0          6,732.2          6,506.6
power (mW)                   21.88            21.87            28.95            28.96
standard-cell power (mW)     4.80             4.79             9.12             9.13
setup at SS (ps)             +52.7            +53.1            +22.3            +35.4
hold at FF (ps)              +10.1            +8.4             +8.9             +8.1
===========================  ===============  ===============  ===============  ===============

The lane met both goals (4.7904 mW against 4.80) and the gate its cell goal, while the gate's
cell power rose by 0.004 mW (9.1283 against 9.1248). The cell count fell by far more than the
power. In release 1.0's lane the 6,802 rebuffer cells drew 0.85 mW of the 4.80 mW at the bench's
workload; in ip6 the 2,791 left drew 0.50 mW, but the 1,086 load_slew buffers that took their
place drew 0.33 mW, and the logic's own cells, sized up by the repairs, 3.82 mW instead of
3.70 mW. Most of the standard-cell power is in the registers, the clock tree and the datapath,
which the recovery does not touch.

The recovered partitions left more nets between 90 and 120 ps for the ECO revision: 420 pins
over 90 ps in the lane (54 in release 1.0) and 577 in the gate (2). The gate's ECO closed with
477 of its 1,376 allowed cells at +9.1 ps in the flow (+14.4 in release 1.0). The lane's ECO
stopped after four rounds: its first round's transition buffers on the reset fan-out into tree
0's operands took setup from +48.0 to -4.8 ps once routed::

    eco round 4: setup WNS -6.3 ps TNS -10.5 ps at SS, hold WNS 6.5 ps FF 24.0 ps SS, worst transition 88.1 ps, 0 pins over its limit and 0 over the load limit
    Error: lane.tcl, 14 the ECO cost setup: WNS -6.3 ps at SS

The ECO now sizes the failing paths in place when a round's routes have lost setup, and goes on
until setup is back. Run so, the lane's ECO closed in three rounds at +7.1 ps, with 435 of 738
allowed cells and a worst transition of 88.4 ps. On release 1.0's partitions the ECO never
loses setup, so this step does not run there.

The top against them
--------------------

====  ======================================================  ==================================
run   top flow                                                result
====  ======================================================  ==================================
T1    main's, against ip4's partitions                        tree closed (registers 484.9 to
                                                              523.5 ps, partitions within
                                                              14.1 ps), global route +70.4 ps,
                                                              slew stage round 0: 53 nets over
                                                              105 ps to 0; stopped for T2
T2    main's, against ip6's partitions                        global route stopped on overflow
                                                              in the east side channel
T3    setup repair on the global routes without buffering     routed, 21,466 cells, +84.4 /
                                                              +11.2 ps, but 6 nets left over
                                                              105 ps, two over 120 ps
T4    T3, and a fixed bus repeater may take a wider master    21,467 cells, 121.98 ps left
      where the sites beside it are free
====  ======================================================  ==================================

In T2 the setup repair on the global routes started from -107.3 ps on scan_out paths through
chains of the placer's buffers, removed 699 buffers, added 4,291 and still ended at -9.9 ps, and
1,301 nets then had to cross the east side channel at (181 to 188, 124 to 150 um). A repair of
failing paths alone changed one cell and left -94.3 ps, since only removing buffers mends those
chains. Without buffering (T3) the repair removed 699 buffers, added 180 and reached +85.5 ps.
The slew stage then left two pins over the 120 ps limit: ``_14595_/A`` at 129.85 ps, at the end
of ``bus_half370``, whose fixed BUFx4 repeater in the east middle channel drives 140.7 um of
M7 for a 114 um span, and ``slew_buffer14291/A`` at 124.77 ps, which u_lane2's cfg_read_data
port drives over 47.9 um, because the slew stage's buffer could only be placed in the side
channel. In T4 the repeater found no free site to grow into and the pin read 121.98 ps.

Neither change of the top is committed. The engine with ip6's partitions and T3's top would hold
4 x 24,633 + 45,872 + 21,466 = 165,870 placed cells.

What was not run
----------------

No whole sign-off ran on these layouts, and flat timing of the engine was not run on them. The
partitions' final netlists of ip6, with the inverter pairs gone, were proved equal to their RTL
by the project's equivalence step (``make equiv-lane`` and ``equiv-gate`` with ``NETLIST`` on
each ``final.v``)::

    equiv.sh: build/lane/final.v is equal to the RTL of lstm_lane
    equiv.sh: build/gate/final.v is equal to the RTL of lstm_gate
