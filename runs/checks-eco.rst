Project checks on the ECO revision
==================================

The ECO revision is judged by the same scripts as the base, given ``REVISION=eco``. ``make
checks-eco`` runs them on the ECO's files under ``$(BUILD)/eco/LEVEL`` (``final.v``,
``final.spef``, ``final.def``, ``abstract/``, ``eco_cells.txt``) and writes every output there, so
the base's results in ``$(BUILD)/LEVEL/checks`` are never touched. The eco constraints are read
with ``DESIGN_REVISION=eco`` (hold uncertainty 10 ps at both corners, max transition 90 ps). A
missing ECO file fails its check, and no check falls back to a placed or estimated view as the
base's do before routing.

What each check takes from the base, and why:

=====================  ============================================  ==========================================
check                  ECO files                                     base files
=====================  ============================================  ==========================================
scan shift             final netlists of the level and partitions    ``chains.txt``, since the ECO moves no flop
reset state            final netlists (the top with its partitions)  none. RTL and synthesis are the same in
                                                                     both revisions, so ``check-reset-LEVEL``
                                                                     judges them once, as the output says
flat timing, skew      final netlists and SPEFs of every level,      none
                       the lane's read for u_lane0 to u_lane3
hold buffers           final netlist, ``eco_cells.txt``              ``hold_cells.list``
SRAM lead and hold     final netlist and SPEF at FF, at 10 ps        none
SLVT share             final netlists                                none
floorplan and chains   final DEF, partitions' abstracts              ``floorplan.log``, ``chains.txt``
outline, channels      the top's final DEF                           none. The starting utilization is the
                                                                     base's floorplan, judged by the base
stacked static drop    ``signoff/LEVEL_eco/report.json``             none
=====================  ============================================  ==========================================

The ECO's list of changes does not tell its hold buffers from its transition buffers, so the hold
share counts the base's hold cells and every cell that the ECO added. The figure is an upper bound.

Run on the closed base's ECO
----------------------------

``make checks-eco BUILD=<copy of build/eco2> CHECK_CPUS=12-14`` ran the scripts of commit
1240ea4 on a copy of the eco2 tree: a closed base (its lane and gate netlists are the same files
as release 3's), the lane and gate ECOs that pass sign-off, and the top's third ECO attempt (654
of 686 cells), with the three ``*_eco`` sign-off reports. It passed every check (108 s, exit
0). Figures:

=======================  ===================================================================  ======
check                    figure                                                               result
=======================  ===================================================================  ======
scan, lane               6 chains, 4,419 flops in place                                       PASS
scan, gate               8 chains, 6,301 flops in place                                       PASS
scan, top                40 chains, 27,180 flops in place, through the ECO'd partitions       PASS
reset, final netlists    0 unknown of 416 (lane), 1,664 (gate), 832 (top), smoke 45 passed    PASS
timing, lane             setup +45.1 ps SS, hold +27.8 ps SS, +6.4 ps FF                      PASS
timing, gate             setup +14.4 ps SS, hold +19.5 ps SS, +4.9 ps FF                      PASS
timing, top, flat        setup +14.4 ps SS, hold +25.3 ps SS, +6.2 ps FF                      PASS
hold uncertainty seen    10.00 ps on every reported hold path, all three levels               note
skew, lane               54.0 ps SS, 34.1 ps FF, 40.1 ps TT                                   PASS
skew, gate               40.8 ps SS, 22.5 ps FF, 29.1 ps TT                                   PASS
skew, top, core_clk      81.5 ps SS, 54.8 ps FF, 62.6 ps TT over 26,152 flops                 PASS
skew, top, net_clk       62.6 ps SS, 40.8 ps FF, 48.5 ps TT over 1,028 flops                  PASS
slew at 90 ps            0 pins over, worst 86.8 ps (lane), 81.9 ps (gate), 88.5 ps (top)     PASS
hold buffers, lane       313 base and 31 ECO cells, 30.1 of 3,891.7 um2, 0.77%                PASS
hold buffers, gate       698 base and 25 ECO cells, 58.9 of 6,734.4 um2, 0.87%                PASS
SRAM hold at FF, lane    lead at least 31.0 ps, worst at 10 ps: data +22.4 ps                 PASS
SRAM hold at FF, gate    lead at least 24.7 ps, worst at 10 ps: data +26.0 ps                 PASS
SLVT                     lane 6.9%, gate 7.5%, top 3.4%, all levels 6.7% of 188,288           PASS
floorplan and chains     keep-outs clear, pins, layers, grids and chains at all three levels  PASS
outline, channels        294.300 x 235.440 um, 1.2500:1, widest channel 11.880 um             PASS
multipliers              32 per lane                                                          PASS
static drop, stacked     VDD 0.794% + 0.180% (lane) = 0.974%, VSS 0.852% + 0.643% (gate)      PASS
                         = 1.495%
=======================  ===================================================================  ======

The top's ECO attempt fails sign-off's electrical check on one pin (``_14657_/A`` at 90.97 ps at
SS), but the flat check passes it. The flat session reads the flow's SPEF, which puts the top's
worst pin at 88.5 ps (``route_repeater18933/A``) and ``_14657_/A`` well under it, while sign-off
extracts again and reads the M7 bus slower. The flat slew check is therefore no stand-in for
sign-off's, and this miss stays with the ECO's sign-off.

For a second look, ``make checks-lane-eco checks-gate-eco`` ran on a copy of the lane and gate
ECOs of the release base's ECO build, which had their GDS (exit 0). Their netlists are the same
files as above, byte for byte, and so are the bases, and every figure repeated. The top's ECO of
that build did not exist yet and was not checked.

The base is unchanged
---------------------

``make checks BUILD=<copy of release 3's build> CHECK_CPUS=12-14`` ran on the three levels and
their sign-off reports, once with the scripts before this change (ee8056e) and once with
1240ea4. Both passed and printed the same 327 lines, except for the run time in seconds on six
of them.

Bad inputs
----------

Each new behaviour was seen to fail once. ``make checks-eco`` ran on a tree in which the lane's
ECO files are the base lane's netlist and SPEF with no ``eco_cells.txt``, the gate's ECO has no
SPEF, the top's has no netlist or DEF, and the top's ECO sign-off report is missing. It failed
every group:

=====================  =================================================  ============================================
check                  bad input                                          result
=====================  =================================================  ============================================
flat timing, lane      the base lane's netlist and SPEF as its ECO        ``FAIL slew lane eco: 51 pins over the
                                                                          limit of 90 ps, worst 103.4 ps at
                                                                          _34010_/B2`` (the base passes at 120 ps)
flat timing, gate      no ECO SPEF                                        ``no ECO parasitics of gate``
flat timing, top       a partition's ECO SPEF missing                     ``no ECO parasitics of gate``
scan shift, top        no ECO netlist                                     ``no stitched netlist of engine``
reset, top             no ECO netlist                                     ``no netlist .../eco/engine/final.v``
hold buffers           no ``eco_cells.txt``                               ``no list of the ECO's changes``
SRAM hold, gate        no ECO SPEF                                        ``no routed .../eco/gate/final.spef``
SLVT                   no ECO netlist of the top                          ``no netlist in .../eco/engine``, and all
                                                                          levels fail
floorplan, top         no ECO DEF                                         ``no placement of engine to judge``
outline, channels      no ECO DEF                                         ``outline engine eco: no DEF``
static drop            no ``signoff/engine_eco/report.json``              ``no sign-off report of engine_eco``
=====================  =================================================  ============================================

A second bad tree held the ECO'd lane and gate with the base top's netlist and SPEF in place of
the top's ECO. ``make check-timing-engine-eco`` failed with ``FAIL slew engine eco: 190 pins over
the limit of 90 ps, worst 125.0 ps at _12357_/C``. The list includes lane input pins driven by
the top's nets (``u_lane2/input10105/A`` at 103.3 ps), which shows that each lane copy is timed
with the ECO'd lane. Hold at FF with 10 ps was +3.8 ps there.

Not run
-------

The top's flat slew was not seen to fail on a real ECO, for the reason above. The check of hold
buffers was not run on an ECO with a share near 10%, and no ECO's scan chain was broken on
purpose, since the judging code of both is the base's, which its own record shows failing.
