Project checks
==============

Sign-off judges each level alone. The scripts below cover what it leaves out: scan shift, the
state of the control outputs after reset, timing and skew across the hierarchy, and the targets of
the specification that no sign-off check measures. Each prints PASS or FAIL with its figure and
exits nonzero on a miss or when it cannot run. ``make checks`` runs them all, and ``make
checks-LEVEL`` one level's. Outputs go to ``$(BUILD)/LEVEL/checks/``.

Checks
------

=====================  ==========================  ===========================================  ===================
target                 make target                 what is measured                             limit
=====================  ==========================  ===========================================  ===================
scan shift             ``check-scan-LEVEL``        every chain of ``chains.txt`` shifted in     exact length and
                                                   the stitched netlist with the kit's cell     polarity, every
                                                   models (the top through the partitions'      flop in its listed
                                                   chains), scan_out and each flop compared     place
reset state            ``check-reset-LEVEL``       control outputs in a four-state run from X,  no X or Z from the
                                                   12 cycles of reset and 200 idle, on the      4th cycle on
                                                   RTL, the synthesized and the latest layout
                                                   netlist, and at the top the top's smoke
                                                   test on the same sources
flat timing            ``check-timing-LEVEL``      setup and hold WNS and TNS, func and shift,  no negative slack
                                                   slow and fast, all levels in one session
skew                   ``check-timing-LEVEL``      spread of clock arrival over every flop of   100 ps per domain
                                                   the hierarchy, derates off, SRAMs printed
SRAM clock gating      ``check-timing-LEVEL``      driver of each SRAM clock pin, through       a clock gate
                                                   buffers
network clock          ``check-timing-engine``     registers on net_clk                         network stages and
                                                                                                their reset only
slew, flat             ``check-timing-LEVEL``      pins over the SDC's max transition           none
SLVT share             ``check-slvt``              each level and all levels together (four     25% of cells
                                                   lanes), by ``scripts/check_vt.sh``
hold buffers           ``check-hold-LEVEL``        area of the cells listed in                  under 10% of cell
                                                   ``hold_cells.list``, in the final netlist    area
                                                   or the latest clock-tree or routed DEF
starting utilization   ``check-outline``           partitions' floorplan log                    52% within 1 point
outline, channels      ``check-outline``           top DEF: die aspect, free strips between     1.25:1 within
                                                   partitions and to the die edge               0.5%, 12 um
floorplan and chains   ``check-outline``           ``LEVEL-check-floorplan`` of the layout      as in that script
                                                   flow, called for each level on its newest
                                                   legal placement (7_detail or later)
multipliers            ``check-targets``           ``LANE_MULTIPLIERS``, no override at the     16 to 48
                                                   top
static drop, stacked   ``check-targets``           for VDD and for VSS, the top's drop plus     3% per rail
                                                   the worse partition's, from the items
                                                   ``drop/VDD`` and ``drop/VSS`` of each
                                                   level's ir check in its sign-off report
=====================  ==========================  ===========================================  ===================

Before routing, ``check-timing`` takes each level's latest placed DEF (clock tree, detailed
placement, global placement, floorplan), writes its netlist and estimates parasitics from
placement, and says so in its output. Clock nets are estimated on M4 and M5, where the tree is
routed. Once every level has ``final.v`` and its SPEF, those are read instead, the partitions'
with ``read_spef -path`` for each copy. The skew check fails while any level has no clock tree.

The scan testbench takes 25 snapshots of every listed flop, because a flop listed one place off
matches its expected bit half the time in any one snapshot.

The rest of the specification's targets are judged by sign-off at each level: the clock periods,
corners, uncertainty and derates (sdc, corners, slack, with hold at the fast corner), the modes,
the port budgets (sdc), max transition at each level (electrical), the routing layers (routing),
the static drop of each level at 1.5% with the SRAM powers (ir, power), the planned cells (size),
the network clock's crossings (crossings), and the throughput and 40-cycle loop (goals on the
bench's step figures).

Results on today's layouts
--------------------------

The lane and gate were taken at detailed placement and the top at its floorplan. The lane was
also taken from the first clock-tree database. All timing figures are estimates from placement.

=====================  ======================================================  =======
check                  figure                                                  result
=====================  ======================================================  =======
scan, lane             6 chains of 681 to 682 flops, 4,087 flops in place      PASS
scan, lane after tree  6 chains of 675 to 676, 4,055 flops in place            PASS
scan, gate             8 chains of 791 to 792, 6,333 flops in place            PASS
scan, top              no scan-stitched top yet                                FAIL
scan, top stand-in     40 chains, 22,697 flops in place (see below)            PASS
reset, lane            RTL, synthesized and placed: 0 unknown of 416           PASS
reset, gate            RTL, synthesized and placed: 0 unknown of 1,664         PASS
reset, top             RTL and synthesized (partitions synthesized): 0 of 832  PASS
smoke test, top        RTL and synthesized, four-state: 45 passed, 0 failed    PASS
timing, lane           setup +57.9 ps slow, hold -8.8 ps fast (before repair)  FAIL
timing, lane, tree     setup +27.5 ps slow, hold +11.7 slow and +3.2 ps fast   PASS
timing, gate           setup +66.8 ps slow, hold -5.5 slow and -7.5 ps fast    FAIL
timing, top            setup +57.9 ps, hold -8.8 ps, top nets unannotated      FAIL
skew, lane, tree       61.3 ps slow and 31.7 ps fast over 4,055 flops          PASS
skew, others           clocks ideal, no tree                                   FAIL
SRAM clock gates       28 of 28 behind a clock gate                            PASS
network clock          1,028 registers, all in the network stages              PASS
SLVT                   lane 6.8%, gate 17.8%, top 0.5% (synthesis), all 9.8%   PASS
hold buffers, lane     535 cells, 41.7 of 3,582.9 um2, 1.16% (see below)       PASS
hold buffers, gate     no clock tree yet                                       FAIL
utilization            lane 51.5%, gate 51.2%                                  PASS
outline                294.300 x 235.440 um, 1.2500:1                          PASS
channels               widest 10.776 um (between the stacked lanes)            PASS
multipliers            32 per lane, step 512 cycles                            PASS
static drop, stacked   no sign-off reports yet                                 FAIL
=====================  ======================================================  =======

The first version of the flat session read the SDC before the parasitics. With the tree built,
the SDC takes the register nearest the mean clock arrival as the reference of every port budget,
and without wires that register was one that arrives 29 ps before the port registers. The lane
then showed port hold misses after its tree that the clock-tree stage did not see::

  149.77 ^ cfg_read_data_q[105]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)   reference pin
  179.04 ^ step_start_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -3.07   slack (VIOLATED)

Reading the parasitics first (into scenes that already exist, since a file read before them
reaches only the first scene) gave these figures on the same database:

=====================  ==============  ==============
lane after its tree    SDC first       parasitics first
=====================  ==============  ==============
hold, slow             -0.4 ps         +11.7 ps
hold, fast             -3.1 ps         +3.2 ps
setup, slow            +27.5 ps        +27.5 ps
=====================  ==============  ==============

The clock-tree stage does not write ``hold_cells.list`` yet, so for the lane the list was made
from the ``hold*`` names in its ``8_cts.def``. The figure agrees with the stage's own record
(``hold_share_pct 1.16``, cell area 3,582.9 um2).

The lane's 17 slew misses after the tree are on the scan-enable tree: the port ``scan_en``
(265 ps) drives the 13 first-level buffers, whose inputs see up to 393 ps, with the SDC's
BUFx4 driver on the port. The top's slew misses (344 pins) are on top nets that are neither placed nor buffered yet.

Bad inputs
----------

Each check was run once on a bad input, a copy of today's files changed as listed, and failed.

=====================  =================================================  ==================================================
check                  bad input                                          result
=====================  =================================================  ==================================================
scan shift             chain 2 positions 10 and 11 swapped in the list    ``FAIL chain 2 position 10 holds 1 after 754
                                                                          edges, expected 0``
scan shift             SI of chain 3 flop 100 tied to 0 in the netlist    ``scan_out never follows scan_in (52 bits
                                                                          wrong)``
scan shift             last flop of chain 1 left out of the list          ``680 flops listed, scan_out follows after 681
                                                                          cycles``
scan shift             chain 4 flop 5 left out of the list                ``chain list is not continuous``
scan shift             stand-in top with the ports of u_lane0 and         ``FAIL chain 8 position 4 holds 0 after 864
                       u_lane1 swapped                                    edges, expected 1``
reset                  input of the pre_valid driver left floating        ``pre_valid is x in cycle 4``
smoke test             the same lane netlist in the synthesized top       idle run passes, smoke test ``37 passed, 11
                                                                          failed``
flat timing            top netlist without parasitics                     ``engine has no parasitics``
skew                   lane before its tree, taken as built               2,134.6 ps at the slow corner
SLVT                   every lane cell renamed to SLVT                    lane 100%, all levels 69.1%
hold buffers           every buffer and inverter of the lane's tree       20.19% of 3,582.9 um2
                       database listed
hold buffers           a name that is not in the netlist                  ``none of the 1 listed cells is in``
utilization            lane floorplan log with 3,100 um2 of cells         58.9%
outline                die 306 um wide                                    1.2997:1
channels               u_lane2 and u_lane3 moved 11.7 um east             widest 19.926 um
static drop            reports of 1.2% at the top and 1.9% in the gate    3.1%
=====================  =================================================  ==================================================

Until the top is stitched, its path through the partitions was tried on a stand-in top netlist:
two scan flops on each of the top's eight chains (two of them on net_clk), the four placed lanes
and the placed gate on the top's scan ports as the RTL numbers them. All 40 chains shifted, and
every partition flop was found in its place under its instance.

The idle run cannot see a fault behind an idle control output, which is why the top also runs
its smoke test on the netlists.

In the first version of the scan testbench each flop was compared once, and the swapped pair
passed (a one-in-four chance). It now compares 25 snapshots.

Open
----

- The top has no scan chains, placement or clock tree yet, so its scan shift, parasitics and
  skew are unchecked, and its flat timing has no top wires.
- No level has routed parasitics. Every timing figure above is an estimate from placement.
- The hold-buffer check waits for the clock-tree stage to write ``hold_cells.list``. The lane's
  figure above rests on a list made by name.
- The stacked static drop waits for full sign-off runs with ``ir_drop_pct``.
- The clock gating of register banks other than the SRAMs is not checked by structure. The
  layout flow's floorplan check confirms that every clock gate is test-enabled by scan_en.
- The ECO revision's 10 ps hold uncertainty and 90 ps transition come from its own SDC, which
  these scripts read once it exists.
