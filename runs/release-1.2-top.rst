Release 1.2: the gate column's crossings, the clock budget and the gate's power
=============================================================================

Run ``release-1.2-top`` (rows ``release-1.2-parts`` and ``release-1.2-top`` of the run table)
rebuilt the recovered partitions with a power-recovery step and the clock budget, and built the
top against them with the crossing plan of the specification's floorplan section, on eight
threads, in six tries. The partitions' and the top's whole sign-off ran on the build tree, level
by level, not as a clean ``--release`` run. The logs and databases were read on the build
machine and are not kept.

Partitions
----------

The lane is ip7's (run ``release-1.1-integration``): its settings are now main's, and its final
DEF came out byte-identical. The gate gained two changes.

Its tree stage gives the setup slack above 20 ps back as power (``power_recovery_margin``), by
slower thresholds and smaller cells, before hold repair. The step changes nothing while any path
is under the margin, and on the global routes it changed nothing at all, so it runs on the
placement at the tree stage. With it, the north state SRAM's clock gate, which hung straight on a
tree net 80 um away, read 86.4 to 86.6 ps on the global routes against the tree's 85 ps (83.0 ps
in ip6)::

    clock transition: worst 86.6 ps at u_state0.u_clock_gate.u_icg/CLK, 1 nets over 85 ps

That gate now gets a tap buffer of its own whenever the placement reads its clock over 55 ps
(``sram_tap_slew``), where 65 ps had let it hang straight, and the net read 52.9 ps on the global
routes. The recovery resized 5,630 cells (848 to a smaller size, 4,105 to a slower threshold).

On the lane the same step with a 30 ps margin took the global routes from -17.8 to -43.0 ps of
setup after hold repair, and the route stage refused them, so the lane, which meets its power goal
already, does not set it.

Whole sign-off (``make signoff-lane`` and ``signoff-gate`` on a copy of the build tree), with
every check passing but the record, whose figures are release 1.1's, and the goals, whose pending
rows sign-off asked to remove::

    SIGNOFF FAIL gate (not signed off): 27 passed; failed: goals, record
      fail pending/placed_cells: nothing fails under the pending row gate:goals:placed_cells: remove the row
      fail pending/cell_power_mw: nothing fails under the pending row gate:goals:cell_power_mw: remove the row
    SIGNOFF FAIL lane (not signed off): 27 passed; failed: goals, record

===========================  ===============  ===============  ===============  ===============
figure (sign-off)            lane 1.1         lane 1.2         gate 1.1         gate 1.2
===========================  ===============  ===============  ===============  ===============
placed cells (goal)          28,218           24,614 (25,000)  52,358           45,781 (47,000)
cell area (um2)              3,889.5          3,787.0          6,732.2          6,493.9
power (mW)                   21.88            21.86            28.95            28.93
standard-cell power (mW)     4.80             4.79             9.12             9.10 (9.12)
setup at SS (ps)             +52.7            +51.2            +22.3            +38.8
hold at FF (ps)              +10.1            +8.7             +8.9             +10.0
===========================  ===============  ===============  ===============  ===============

Crossings of the top
--------------------

=====  ======================================================  ===========================================
try    change                                                  result
=====  ======================================================  ===========================================
A1     bridges (driver and receiver) in the last 14 um of      621 bridges; the tree stage stopped on
       each middle channel before the column                   net_clk's trunk at 101.9 ps; global route
                                                               overflowed, up to 212% near (179.0, 120.8)
A2     30 um bridge boxes, chains ordered by planned side      561 bridges; top registers 454.4 to
                                                               550.4 ps (61.0 ps off the mean); global
                                                               route overflowed again
B0     bridges in side-channel bands 26 um north and south     tree 459.9 to 503.9 ps; setup repair on
       of the middle channels                                  the global routes ended at -145.0 ps
B1     buffers and inverters take their driver's side; the     607 bridges; global route +10.5 / +10.7
       bridge cells may be sized; 30 um bands                  ps; routed and finished, one net at
                                                               112.4 ps; setup +69.6 ps, hold +13.9 ps
                                                               at FF in the flow
B2     B1 and a second bridge pass on the legal placement      87 more bridges; global route +61.0 /
                                                               +16.0 ps, but the slew stage stopped on
                                                               a full band (legalization 7 sites short)
=====  ======================================================  ===========================================

In A1 the crossings' 1,242 net ends crowded the inner ends of the middle channels, where the
lanes' configuration pins, the ingress registers and the gate's pins already meet. The global
router counted 2,029 nets across the edge of the box from (80.4, 111.2) to (112.9, 124.3 um)
against 2,050 tracks there.

A2 spread the bridges over 30 um and saw the same at the east end (1,843 nets against 2,069
tracks). The bands of B0 to B2 move the bridges up and down the side channels, clear of the
lane-to-gate pins, and the wires to and from them run on M7 over the lanes.

The tree stage also needed a change. Once the bridges kept every other load off the south strip's
branch, the stage that moves a clock buffer into the region of its loads took net_clk's trunk
buffer 88 um south into the strip, and its driver then reached it over 167 um::

    clock transition: worst 101.9 ps at clkbuf_2_0_0_net_clk/A, 1 nets over 85 ps

A trunk buffer of a port's own tree now stays in place if the move is over 30 um. Limiting every
buffer instead kept 74 of them in place and left gated trees' leaves at 88.6 ps.

In B0 the setup miss was the reset. Its inverters took their sides from the first placement, on
alternate sides of the column, and the path from the core reset synchronizer to lane 2 crossed
three times::

    u_core_reset_sync.second_stage -> bridge_driver1080 -> bridge_receiver1079 -> _10404_ (INV)
      -> bridge_driver1608 -> bridge_receiver1607 -> _10414_, _10415_ (INV) -> bridge_driver1614
      -> bridge_receiver1613 -> u_lane2/core_rst_n        slack -131.3 ps (tree stage)

In B1 a buffer or inverter takes its driver's side. Giving every shared cell the side of most of
its nets instead flipped 264 to 546 cells and gave 765 to 1,384 bridges, so it was not kept. B0
also stopped hold repair on a held bridge driver, since the repair cannot put a cell before a
held one, so the bridge cells are no longer held, only the wire between them.

The top of B1
-------------

Judged at placement and global route, against release 1.1's top:

==========================================  ===================  ===================
figure                                      release 1.1 top      B1
==========================================  ===================  ===================
crossing nets                               534, no bridges      607 bridges
bridge wire, routed against Manhattan       (none)               median 1.14, 95th
                                                                 percentile 1.62,
                                                                 worst 2.57 (76.7 um
                                                                 routed 197.1 um)
fullest 12 um window at placement: middle   45.9%                46.6%
fullest window, side channels               82.6%                66.7%
fullest window, edge strips                 40.0%                36.6%
legalizer's largest move, placement         119.5 um             111.2 um
top registers at SS (mean)                  436.1 to 490.1 ps    431.5 to 494.1 ps
                                            (458.0)              (468.3)
gate pin, lane pins at SS                   156.5, 195.4 to      163.6, 205.6 to
                                            202.5 ps             210.0 ps
setup / hold at FF, global routes (flow)    +2.5 / +7.5 ps       +10.5 / +10.7 ps
slew stage                                  3 rounds             8 rounds, one net
                                                                 left at 112.4 ps
setup / hold at FF, finish (flow)           +62.0 / +6.9 ps      +69.6 / +13.9 ps
placed cells                                21,707               21,640
==========================================  ===================  ===================

The floorplan check fails B1 on two counts, which stay listed misses: 12 cells of sided units
stand off their side (four of ``u_forward1``'s registers in the east side channel near the south
edge, for example), and 46 nets cross the column without a bridge, from shared cells that the
timing-driven placement put on the other side of where the first placement had them. B2's second
pass cured both in the flow but filled a band, so it is not kept.

The new checks of the floorplan check were each seen failing on a bad input:

==============================  ===========================================  ==============================================
check                           bad input                                    result
==============================  ===========================================  ==============================================
sides of the column             release 1.1's placed top                     ``36 of 2207 cells of the sided units lie off
                                                                             their side of the gate column``
bridges                         release 1.1's placed top                     ``534 nets cross the gate column without a
                                                                             bridge``
held tracks                     B1's final DEF with one bridge wire over     ``1 bridge wires over the gate column lie off
                                the column moved from M7 to M5               M6-M7``
channel ceilings                release 1.1's placed top                     ``1 channels over their utilization ceiling``
                                                                             (west side channel 82.6%)
top latency budget              T7's tree (run release-1.1-integration)      ``top registers at 499.3 ps at the slow
                                                                             corner, budget 465 +/- 20 ps``
partition insertion budget      the lane's insertion.txt set to 283.4 ps     ``insertion delay 283.4 ps at the slow
                                                                             corner, budget 270 +/- 10 ps``
==============================  ===========================================  ==============================================

Sign-off of B1
--------------

B1 went through the top's whole sign-off on a copy of the build tree beside the partitions'
reports. Every physical and timing check passed, slack, transition, port skew, DRC, LVS and IR
among them. It failed the partitions' verdicts, which are themselves open on the record and the
pending rows, the record, whose figures are release 1.1's, and two goals::

    SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels, goals, record
      fail cell_power_mw: 8.8719 (at most 8.57)
      fail placed_cells: 21640 (at most 18000)

===========================  ===============  ===============
figure (sign-off)            top 1.1          top 1.2, B1
===========================  ===============  ===============
placed cells (goal)          21,707           21,640 (18,000)
cell area (um2)              2,989.6          3,081.8
standard-cell power (mW)     8.35             8.87 (8.57)
wire length (mm)             451.0            510.4
setup at SS (ps)             +63.5            +73.6
hold at FF (ps)              +8.9             +8.1
===========================  ===============  ===============

The engine holds 4 x 24,614 + 45,781 + 21,640 = 165,877 placed cells against 165,000. The top's
power rose with the bridges: 1,214 cells, most drivers sized up to BUFx16f by repair, and about
59 mm more wire to and from the bands.

Main's flow rebuilt the partitions and the top from its committed scripts after these runs, with
the latency checks and settings added, and gave final DEFs byte-identical to the signed ones.

Project checks
--------------

``make checks`` on the build tree passed the lane's checks and the gate's but one: the power
recovery adds a hold buffer of its own, which the tree stage records with no list::

    FAIL hold_area gate: cells named hold* that no list names: 1 of 1620 in build/gate/final.v (hold25303)

Moving the record after the recovery was written and is not committed, since it would rebuild
every level and that rebuild could not be checked before this record. The top's own checks and
the targets check did not finish in the build tree before the record was written, except the
top's scan shift through its 40 chains and its reset check, which passed. The outline check ran
the floorplan check on the final top and failed on the two plan misses above. The targets check
failed at first because the sign-off reports stood beside the copy of the build tree and not in
it.

What was not run
----------------

The ECO revision was not run again on this base, and no ``--release`` or ``--record`` run was
made. None of the project checks ran on B2.
