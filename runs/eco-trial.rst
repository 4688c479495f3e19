ECO trial on the release layouts
================================

The ECO revision tightens hold uncertainty to 10 ps and the transition limit to 90 ps on the routed
base of each level, and may change up to 3% of the level's placed cells. This record covers the
first runs of the ECO stage (``make eco-LEVEL``, scripts in ``eco/``) on the release tree of the
base (dcaf48a RTL), before the closed base exists. What the constraints break there is in
``runs/eco-measure.rst``.

How the stage works
-------------------

Each level's ECO reads the base's ``11_final.odb`` and its ``final.spef`` at both corners, with the
constraints read under ``DESIGN_REVISION=eco``. Clock nets and the cells that drive them are held.
In a partition, a round repairs transition with 5% margin under the limit and hold with 6 ps of margin past the
10 ps uncertainty, locks every cell that the round did not change while the legalizer runs, takes
the wires off every net on a changed cell, routes them again (incremental global route, then
detailed route), fills, writes the files and extracts. Rounds go on while extraction still finds a
pin over the limit, up to six, and later rounds repair only the failing nets, with 20% margin and
every other net held. The stage fails if a miss is left, if the change exceeds 3%, if the router
leaves a marker, or if setup gets worse where it was met. GDS and the three timing views follow as
for the base, each view in a session of its own. The top repairs by driver instead, as its
section below explains.

Two things shaped it. Hold repair by default pads every end that comes near the margin: on the
lane it put in 583 buffers for one end that was 0.2 ps short, so it is held to the ends that miss
(``-hold_missed_only``). The router also reroutes untouched neighbours of each change (sign-off
counts 1,113 rerouted nets on the lane for 177 changed cells), and in the lane's crowded strip some
of those detours took nets that sat at 85 ps to 105 to 145 ps. A whole repair at the first margin
each round kept finding new ones, so later rounds touch only what fails.

Lane
----

The first version of the stage closed the lane in six rounds, on one thread of one core in
7.6 minutes with GDS and views.

=====  ==============  ===========================  =====================
round  nets rerouted   worst transition (ps)        pins over 90 ps
=====  ==============  ===========================  =====================
base                   106.1                        64
1      234             99.1                         16
2      29              122.0                        8
3      16              123.4                        7
4      8               104.5                        1
5      3               145.0                        2
6      3               89.1                         0
=====  ==============  ===========================  =====================

These are the flow's extraction, which reads a few ps slower than sign-off's. The ECO added 98
cells and resized 79, and moved none, 177 of the 849 allowed (0.63%). Sign-off's run of
``lane_eco.toml`` on the ECO'd lane (``--only frozen,goals,slack,electrical``) agrees with the
stage's own count::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.176 setup_slack_ns=0.053444 hold_slack_ns=0.00637 eco_cells_changed=177

==========================  ================  ================
sign-off figure             base lane         ECO lane
==========================  ================  ================
setup WNS at SS (ps)        +53.4             +53.4
setup TNS at SS (ps)        0                 0
hold WNS at FF, 10 ps (ps)  +5.6              +6.4
worst transition (ps)       100.6 (20 pins    84.1
                            over 90)
cells added / resized /     0                 98 / 79 / 0 / 0
moved / removed
nets rerouted               0                 1,113
==========================  ================  ================

The frozen check keeps the clock tree, pins, pin order, outline, ports and logic with no change.
``scripts/check_macros_frozen.py`` finds the five SRAMs where the base has them, and fails on a
scratch copy of the base lane with ``u_weight_f`` moved by one site (0.216 um)::

    u_weight_f.u_macro: fakeram_256x128 FIXED 36612 24000 N became fakeram_256x128 FIXED 36828 24000 N
    FAIL macros: 1 of 5 macros differ between build/lane/final.def and build/scratch/lane_moved_macro.def

The goal on ``die_area_um2`` gave an error in that run only because ``--only`` left out the
placement check that measures it. A whole run of ``lane_eco.toml`` on the same layout then
passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` has no row for
``lane_eco`` yet (lock was not applicable in a clone outside the project's folder). Before it,
two partial runs passed every check they ran: equiv, rtl and structure against the base's synthesized netlist and
the RTL (rtl rests on random cycles for 590 of 14,151 points, as on the base), and placement,
macros, grid, routing, DRC, LVS, parasitics, corners, clocks, sdc, constrained and exceptions
(antenna has nothing to judge). The stage gives the same lane on four threads as on one: the
DEF is byte-identical.

Faster threshold voltages first
-------------------------------

The top's fifth try (below) showed that a faster threshold voltage of the same cell mends a slow
net without a new place or wire, so the stage now does that first at every level, up to twice
(RVT to LVT to SLVT), and repairs the rest as before. Registers, clock gates and the clock tree
keep theirs. This is the stage as committed. On the lane it reroutes a quarter of the nets and
closes in half the rounds:

=============================  =============  =============  =========================
run                            release lane   release lane   integration lane
                               (first         (faster Vt     (faster Vt first,
                               version)       first)         main 8cb666e)
=============================  =============  =============  =========================
rounds                         6              3              3
nets rerouted, round 1         234            59             78
cells added / resized / moved  98 / 79 / 0    29 / 81 / 0    31 / 70 / 4
cells changed of allowed       177 of 849     110 of 849     105 of 846
setup WNS at SS, flow (ps)     46.3 to 46.3   46.3 to 46.3   45.1 to 45.1
worst transition, flow (ps)    106.1 to 89.1  106.1 to 87.6  116.8 to 86.8
=============================  =============  =============  =========================

Without the faster threshold voltages the integration lane had not closed after six rounds (one
pin at 90.1 ps) and had lost 15 ps of setup to rerouted nets. Sign-off's partial run of
``lane_eco.toml`` on the integration lane's ECO passes placement, frozen (31 added, 70 resized,
4 moved, 774 nets rerouted), routing, electrical (worst 81.8 ps), slack (setup +52.7 ps as on that
base, hold +5.5 ps at FF with 10 ps) and goals (105 of 846). The same checks pass on the release
lane's ECO by the committed stage: setup +53.4 ps, hold +6.4 ps, 110 cells.

Gate partition
--------------

The gate passes both new targets as it stands (``runs/eco-measure.rst``). Its ECO pads the 26 ends
under 6 ps of hold margin and sizes two drivers over the 85.5 ps aim, in one round: 21 cells added
and 2 resized, 23 of the 1,572 allowed. By the flow's extraction, hold at FF went from +4.5 to
+6.1 ps, the worst transition from 86.3 to 82.0 ps, and setup stayed at +15.0 ps at SS with no
negative slack. Sign-off's run of ``gate_eco.toml`` (``--only frozen,goals,slack,electrical``)
passes frozen (21 added, 2 resized, 44 nets rerouted), slack and electrical. It reads setup
+22.9 ps as on the base, the worst transition 81.2 ps, and hold +4.5 ps at FF, against +4.4 ps
on the base: the ends that the flow's extraction put under 6 ps are not the ones that sign-off's
puts lowest, so the padding bought little there. Hold passes in both. The gate's eight SRAMs keep
their places and orientations (``scripts/check_macros_frozen.py``).

One lane for four copies
------------------------

The flat session of ``scripts/eco_measure.tcl`` on the base top with the ECO'd lane in all four
places and the ECO'd gate (their ``final.v`` and the flow's ``final.spef``, the top's sign-off
netlist and SPEF) finds none of the lane's own nets over 90 ps in any copy. What is left at the
partitions is the top's: 11 port nets of u_lane0 and 8 of u_lane1 (``cfg_write_data`` from the
decoder, up to 118.4 ps, ``cfg_read_data``, ``scan_in[5]``) and ``pre1_data[19]`` into u_gate.
Hold is +6.1 ps at FF with 10 ps of uncertainty (+4.4 ps on the base), with no end under zero in
either mode. Flat setup at SS reads +7.4 ps against +11.5 ps on the base, but the ECO'd partitions
are read here with the flow's extraction, which is slower than sign-off's, so the two are not on
one footing.

Top
---

The top's ECO runs on the ECO'd partitions' views and has to close its own 139 nets and the 19
port nets above, with 686 cells allowed. Three tries were stopped:

==================================  ========================================================
try                                 outcome
==================================  ========================================================
repair of every net, as for the     359 slew misses found, 368 cells resized and 369 buffers
partitions                          added in round one, with 96 size steps on the bus: over
                                    the allowance before routing. Most buffers went on nets
                                    over and into the partitions, against crosstalk
repair of the failing nets only     394 cells, 1,521 nets rerouted; after routing setup
                                    -77.4 ps at SS (``egress_ready`` to its clock gate got
                                    six more buffers in a chain), 177 pins over, worst
                                    166.9 ps
stronger drivers, and a BUFx12f     round one +18.9 ps setup and 55 pins over, round two
after a driver that cannot grow     +19.6 ps and 20 pins; rounds three to five fell to
                                    -420 ps, since each pass put another BUFx12f behind the
                                    same weak registers (``u_registers.u_norm_eps.q[1]/QN``
                                    at 214 ps)
==================================  ========================================================

The stage now gives a driver that cannot grow one BUFx4, once, which then grows like any other
driver, and splits a net's farther loads at most once. That fourth try ran all six rounds on one
thread in 14 minutes and stopped on the misses it left:

=====  ==============  ===============  =====================  =================
round  nets rerouted   setup WNS at SS  worst transition (ps)  pins over 90 ps
=====  ==============  ===============  =====================  =================
base                   +21.1            143.9                  248
1      404             +17.2            148.6                  51
2      106             +17.4            148.5                  18
3      31              +16.3            148.5                  12
4      12              +16.2            148.5                  12
5, 6   0               +16.2            148.5                  12
=====  ==============  ===============  =====================  =================

It changed 432 of the 686 cells allowed (47 added, 218 resized, 167 moved), hold stayed at
+12.4 ps at FF, and the route was clean every round. The cause of what is left is room: the top's
channels have few free sites, so with every unchanged cell locked, a larger cell had to move up
to 29.5 um (50 of them more than 5 um, 53 of them bus repeaters) and a new buffer up to 107.5 um,
which lengthens the very net it was to speed up. ``u_registers.u_norm_eps.q[1]`` is the worst: its
BUFx4 landed far away, and the register's own output reads 147.8 ps. The worst of the twelve
pins left::

    eco_buffer17740/A                      90.00  148.51  -58.51 (VIOLATED)
    u_registers.u_norm_eps.q[1]$_SDFF_PP0_/QN   90.00  147.79  -57.79 (VIOLATED)
    eco_buffer17761/A                      90.00  137.12  -47.12 (VIOLATED)
    u_ingress.u_proj_request.u_clock_gate.u_icg/ENA   90.00  136.78  -46.78 (VIOLATED)
    _11396_/Y                              90.00  127.68  -37.68 (VIOLATED)
    _13318_/A2                             90.00  107.89  -17.89 (VIOLATED)

A fifth try first gives a driver the next faster threshold voltage (RVT to LVT to SLVT), which has
the same footprint and pins, so the cell keeps its place and its wires, and only then a larger
size. That rerouted 140 nets in round one instead of 404 and left the bus repeaters where they
stand:

======  ==============  ===============  =====================  =================
round   nets rerouted   setup WNS at SS  worst transition (ps)  pins over 90 ps
======  ==============  ===============  =====================  =================
base                    +21.1            143.9                  248
1       140             +20.1            148.1                  24
2       23              +18.9            149.4                  9
3       6               +20.2            149.3                  4
4 to 6  0               +20.2            149.3                  4
======  ==============  ===============  =====================  =================

It changed 268 of the 686 cells allowed (36 added, 195 resized, 37 moved), with hold at +12.8 ps
at FF. The four pins left are on two nets whose drivers are registers in the full west side
channel beside u_gate. The BUFx4 after ``u_registers.u_norm_eps.q[1]`` found its nearest free site
32 um away, so the register now drives that wire instead (149.3 ps at the buffer's input). A
sixth try that also put new cells into their driver's placement group left six pins, so that was
dropped.

So the top's ECO does not close on the release top. It needs free sites beside its weak drivers,
which the base layout has to leave, or a base whose own slew repair after routing already leaves
its nets well under 90 ps.

Not run yet
-----------

Sign-off's equivalence, RTL, routing, antenna, DRC and LVS checks have not been run on the ECO'd
gate, and no sign-off check on a top ECO, since none closed. The whole lane run was on the first
version of the stage; the committed version was judged on both lanes by partial runs only. The
ECO of the closed base has not been run.
