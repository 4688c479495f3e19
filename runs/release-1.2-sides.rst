Release 1.2: holding the top's cells to their sides
=================================================

Release 1.2's first top (try B1, ``runs/release-1.2-top.rst``) passed every physical and timing
check of its sign-off but failed the floorplan check on its own plan, with 12 cells of sided units
off their side and 46 nets across the gate column without a bridge, and it missed its goals of
18,000 placed cells and 8.57 mW. The tries below were built on eight threads from main in the
build tree, against the partitions of run ``release-1.2-top`` (rebuilt from main, final DEFs
byte-identical), and judged at placement and global route before any was routed. Their logs and
databases were read on the build machine and are not kept.

Why B1 missed its plan
----------------------

Every cell that B1's floorplan check found off its side had been put there by the timed
placement, which moves every cell again after the bridges are built. Four of ``u_forward1``'s
registers, planned west, stood in the east side channel near the south edge (x = 182.6 um against
the column's east edge at 181.9 um). Some of synthesis's shared logic had crossed too::

    _07766_: _13645_/Y@110808,19440 u_forward1.u_row.q[14]$_SDFF_PP0_/D@182574,8370
    _07308_: _13187_/Y@183762,142020 load_slew11681/A@111456,147960

The bridge drivers came out large for the same reason. The timed placement estimates every wire
at the lower layers' resistance, so a 76 um bridge looked slow, and its repairs sized 498 of the
607 drivers up to BUFx16f before the wires were ever put on M6 and M7::

    5_gpl driver BUFx16f_ASAP7_75t_R 498 BUFx16f_ASAP7_75t_L 44 BUFx12f_ASAP7_75t_SL 54 ...

Changes
-------

- After the timed placement, a cell that its plan puts on one side and that stands over the
  column or beyond it goes back to the column's edge on its side (``keep_sides``), and the
  legalizer finds it a site there.
- A cell in a logic region that lies on one side takes that side in the plan. Planned from its
  driver, a reset inverter in egress's capture region had been put west, and its input crossed the
  column without a bridge.
- A clock gate moved to the centre of its registers keeps to its side. Bus stage 1's gate, whose
  registers span the whole north strip, went east of its enable's bridge.
- Bridge drivers and receivers keep their size until the global routes, where repair may size them
  by the routed wire.
- The floorplan check judges the channel ceilings on the legal placement, as the plan states them,
  also when it judges a later stage. Judged on the global routes it had counted the tree's and hold
  repair's cells against ceilings written for placement.

Tries
-----

=====  ==========================================  ===========================================
try    change                                      result
=====  ==========================================  ===========================================
B3     the changes above, and the placer's         tree at 477.1 and 262.5 ps, 0.5 ps over
       repairs undone (cells goal)                 the FF budget of 250 +/- 12 ps; stopped
B3b    B3 with the budget moved to 475 and 260     global route +21.1 / +16.4 ps after
       ps to see the rest                          repair, but 90 pins over 120 ps (worst
                                                   233.5 ps) and channels over their
                                                   ceilings; 21,685 cells; stopped
B4     B3's changes with the placer's repairs      global route +26.6 / +16.1 ps, 18 pins
       kept, budget back at 465 and 250 ps         over 120 ps; routed with 0 violations;
                                                   21,572 cells; 5 nets in the south strip
                                                   cross unbridged
B5     B4, with the placer's buffers and the       global route +55.3 / +16.5 ps, 3 pins
       edge strips' cells also held to their       over 120 ps; floorplan check passed; but
       sides                                       22,404 cells and hold cells at 11.06% of
                                                   the cell area (limit 10%)
=====  ==========================================  ===========================================

Undoing the placer's repairs (B3) was the third attempt at the top's cell goal, after release 1.1's
T2 and TA and release 1.2's bridges. It did not reduce the count. The repair stage after placement
put the buffers back (2,790 and 1,161 inserted) into a placement spread without their area, so
at the global routes the top held 21,685 cells against B1's 21,634, with 1,203 rebuffer cells
instead of 3,144 but 3,711 load_slew cells instead of 2,075 and 3,200 hold cells instead of 2,968.
The channels filled past their ceilings (west middle channel 85.4%, side channels 83.3% and 82.8%
on the global routes), and detailed routing still had 266 violations after its seventh iteration,
where it was stopped.

B5 cured the floorplan check's last misses, but its tree stood 22 ps later than B4's (472.2 against
449.8 ps at SS), and the ports, whose minimum input delay is 0, then needed more hold delay. By the
endpoint that each hold chain ends at, B5 had 1,813 hold cells on bus stage 1's data inputs, 425
on egress's scan inputs and 308 on ingress's data inputs, against 1,734, 340 and 200 in B4::

    FAIL hold_area engine: 3957 hold cells present of 3957 listed (8_cts 1519, 9_grt 2438,
      10_route 0), 342.82 um2 of 3098.42 um2 in 22404 cells, 11.06%, limit 10%

B4 is kept. It meets every target of the specification in the flow, and the floorplan check fails
it on one count, five nets in the south edge strip that the placer's own buffers carry across the
column (``load_slew6574`` at 110.5 um driving ``load_slew6575`` at 182.6 um, for example). Those
nets are in the bus stage 2 region, whose registers and buffers the legalizer put on either edge
of the column, and they routed without violations.

The top of B4
-------------

``runs/engine_bands.png`` shows B4's legal placement between the lanes, with the bridge bands as
lighter boxes in the side channels (generator ``flow/bands_picture.tcl``). The picture of B1 had
been drawn too small for the viewer to show any cell.

===========================================  ==================  ==================
figure                                       B1                  B4
===========================================  ==================  ==================
cells of sided units off their side          12                  0
nets across the column without a bridge      46                  5
fullest 12 um window at placement: middle    46.6%               see below
bridge drivers at the finish                 379 BUFx16f,        439 BUFx8,
                                             70 BUFx24           38 BUFx24
top registers at SS (mean)                   468.3 ps            449.8 ps
setup / hold at FF, global routes (flow)     +10.5 / +10.7 ps    +26.6 / +16.1 ps
pins over 120 ps on the global routes        55                  18
setup / hold at FF, finish (flow)            +69.6 / +13.9 ps    +62.3 / +14.9 ps
placed cells                                 21,640              21,572
hold cells                                   2,968               3,134
standard-cell power, sign-off (mW)           8.87                9.16
combinational / clock power (mW)             5.28 / 1.27         5.53 / 1.30
===========================================  ==================  ==================

B4's power was measured by sign-off's power check alone on the build tree (``--only power,size``),
B1's by its whole sign-off, with the same workload (18,559.6 ns), and run ``release-1.2`` gave
B4's figure again. Holding the bridge drivers at BUFx8 did not lower the top's power. Summed by
class from sign-off's per-cell power, B4 against B1 and against release 1.1's top (8.35 mW):

=====================  ==========  ==========  ==========
class                  1.1 (mW)    B1 (mW)     B4 (mW)
=====================  ==========  ==========  ==========
bus drivers            0.975       1.112       1.194
bus repeaters          0.946       1.099       1.116
bridge drivers         (none)      0.203       0.169
bridge receivers       (none)      0.060       0.073
hold cells             0.853       0.800       0.973
clock buffers          1.216       1.217       1.247
load_slew buffers      0.331       0.245       0.262
=====================  ==========  ==========  ==========

The bus repeaters went from BUFx4 to BUFx6f in release 1.2 (one east half run had reached 122 ps
with a BUFx4), and with them the bus drivers, which now drive a larger input, so the bus alone
adds 0.39 mW to release 1.1's top. The bridges add 0.24 mW and B4's hold cells 0.17 mW over B1's.
A BUFx6f only on the runs that need it was not tried. The goal of 8.57 mW stays open with B4's
figure. B1 is not taken instead, since it is further from the plan (58 misses of the floorplan
check against 5) and misses the goal as well.
