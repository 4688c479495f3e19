Top routed
==========

The top was taken from synthesis (HEAD after the pre-activation tags were dropped, 9,130 cells)
through placement, clock trees, global and detailed routing, fill and extraction. The gate is
placed from its routed views (its build by make, 69.552 x 235.44 um). No routed lane exists
yet, so the lanes are placed from stand-in views written after the clock-tree stage of the clean
lane (104.112 x 108 um). Every figure here therefore rests on a stand-in lane and is an estimate
for the lane's side of each path.

Why the top did not route
-------------------------

The top of "Top clock trees and first global route" overflowed already on the placed database.
Rerun on the same scripts with today's gate views, the router's estimate was::

    18% of the die asks for more than detailed routing can fill, up to 322% near (86.6, 123.1) um

The congestion map has two hot areas in each middle channel, x 60 to 120 um and 168 to 240 um,
and the side channels beside them. Counting the nets and cells there showed three causes.

* Egress read data. Egress merged the five partitions' 128-bit read words in its own region at the
  east end of the east channel, so 1,848 nets crossed the region's west edge at x = 216 um (640
  read bits, their repeaters and the merge logic), against about 340 tracks.
* The network bus. The placer had scrambled stage 2 (bit 100's register stood at x = 214 um, its
  pin at 59 um), and its reset gates were free cells, so they stood wherever the reset net pulled
  them, bit 100's in the west side channel. Repair then strung each bit through 5 to 10 buffers,
  priced at the lower layers' 32 ohm/um, and the legalizer could only put them in the side
  channels: about 4,850 of the side channels' 12,500 cells were bus buffers.
* Long nets everywhere got repeaters in the channels (6,005 buffers from repair at placement).

Holding the bus and scan nets to M6 and M7 from the floorplan on changed nothing (6,042 buffers):
the placement estimate does not follow set_net_routing, in the same session or later, so the
order of holds and repairs does not matter to it. It matters only to the router.

Floorplan now
-------------

* The middle channels are 11.88 um (44 rows) instead of 10.8, and the edge strips 3.78 um.
* Egress captures the read word at the west end of the east channel, where the gate's and the east
  lanes' read pins meet (x 190 to 221 um), and keeps its word buffer and output stage from there to
  the east port. Ingress keeps its input stage at the west port and its configuration and
  projection registers at the east end of the west channel. A region also takes the logic that
  feeds only its registers, so the merge sits with the capture.
* Each bus bit runs straight from stage 1 to stage 2 on M7 over a lane: its pins are over the
  lanes in bit order, a driver sits beside its stage 1 register, and a repeater in two rows along
  the middle channel's centre line halves the run. Reset gates and output inverters join their
  stage's region. The repeaters are placed by script under their bit's pin, because the placer
  left them up to 90 um off (550 ps edges at their inputs on the global routes).
* The valid pins of the bus stand at the north and south centre, beside their stage's clock gate,
  which is placed at the centre of its 512 registers.

Global routing then has no overflow at all: 120 gcell edges exceed their adjusted capacity by
120 tracks in all, and every one of them has free tracks.

Global route and repair
-----------------------

The repair of limits on global routes also buffers every net over a partition against crosstalk,
which no limit asks for: it found 1,711 nets into or over blocks that it held to need sharper
edges, and inserted 4,997 buffers in 4,724 nets.

Setup fell to -264 ps, and the incremental route overflowed the east side channel (up to 174%).
Limits are now repaired after the tree with a 25% slew margin. On the global routes the stage
only gives a net that is still over 95 ps (a clock net over 80 ps) a larger driver, splits it when
the largest driver is not enough, and repairs timing where it misses. Setup repair there had left
repeaters driving 90 um at 155 ps, which sign-off found at first (36 pins over 120 ps).

The port budgets count from the mean clock arrival, which at_mean_arrival picks when the
constraints are read. A stage that reads them before its parasitics gets a reference pin from an
unrouted tree: on the same global routes the routing stage read hold -17.6 ps where the
global-route stage read +25 ps, and sign-off later found +19.7 ps. The global-route stage reads
the constraints again after each change of clock drivers, and our copy of the routing stage read
them again after its estimate, which then gave +24.0 ps.

Detailed routing
----------------

The first detailed route stopped at 10,047 markers, all at the lanes' south edges, where their
configuration and scan pins stand::

    Violations left: 4012 Lef58EolKeepOut on M6, 1543 Short on M6, 1332 Cut Spacing on V6, 902 Cut Spacing on V5, ...

The lane's abstract obstructs M5 from y = -0.023 um, so each M5 pin at the edge lies inside the
obstruction and can be reached only from M6 above. With pins 0.1 to 0.4 um apart the vias
collide. With the M5 obstruction trimmed to the outline in the stand-in view, the same layout
routes with no marker. The routed views of the partitions need the same trim (views and abstract
scripts); the gate is not affected, because its obstructions are bloated in y only and its pins
are on the east and west edges.

On the routed lane
------------------

The routed lane came out 106.704 um wide, 2.6 um more than the stand-in, so the side channels
shrink from 8.26 to 5.67 um on the 1.25:1 die. The top was run once more on that lane's views,
trimmed to their outline like the views scripts now write them. It placed with +98.8 ps, met the
tree stage at setup +33.0 ps SS and hold +5.3 ps FF, and global routing had no overflow (setup
+43.5 ps, hold +25.0 ps). Detailed routing had not closed after 12 minutes, when it was stopped: the markers fell from
3,439 to between 28 and 80 and then went up and down, all in the east side channel at x 180 to 190
um and y 100 to 130 um, where the gate's east pins, the east lanes' loop pins and the egress capture
meet. The figures below are from the stand-in lane.

Figures
-------

The first column is the earlier floorplan on today's views, the second the new floorplan
placed, the third its first detailed route and the last the routed top that sign-off read
(``signoff --only slack,electrical,clocks``)::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst scan_enable9416/A 0.1203 ns (at most 0.12)
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.063249 ns (at most 0.0588), 1 of 336 port registers over
            fail port_skew/func/SS/net_clk: 0.053865 ns (at most 0.05), 14 of 1026 port registers over

==========================================  ==============  ==============  ==============  ==============
figure                                      earlier         new floorplan   first route     routed
==========================================  ==============  ==============  ==============  ==============
global route of the placed top              18% over,       no overflow     no overflow     no overflow
                                            up to 322%
buffers from repair at placement            6,005           1,393                           1,849
setup after the tree, SS (ps)               -258.5          +32.7           +18.8           +42.3
hold after the tree, FF (ps)                +7.8            +5.2            +5.2            +5.9
router markers                              not reached     not reached     10,047          0
setup, sign-off SS (ps)                                                                     +102.1
hold, sign-off FF (ps)                                                                      +19.7
pins over the slew limit, sign-off SS                                       36 (155 ps)     1 (120.3 ps)
worst clock net, extracted SS (ps)                                                          62.1
top cells and area (um2)                    2,804 placed    2,464 placed                    22,262, 3,060
hold cells                                  441             1,331 (tree)                    about 5,500
==========================================  ==============  ==============  ==============  ==============

The first column gives the tree figures of "Top clock trees and first global route", and the overflow and repair count of
its floorplan rerun on today's gate views. The second column's tree figures are from the old gate
views. The slew count in the third column is from sign-off on a routed run between the last two,
before drivers were sized on the global routes.

The two setup misses of the earlier run are gone. The east lanes' scan outputs meet their budget
by +36.9 ps at global route, and net_in_valid reaches its stage's clock gate with +25.6 ps now that
its pin stands beside the gate at the north centre. We did not reproduce the -258.5 ps run, so
whether the order of holds and repairs caused it is not shown; as written above, the holds never
reach the placement estimate.

Not done or not checked
-----------------------

* The lanes are stand-in views, because no lane routes yet. Their south-edge M5
  obstruction was trimmed by hand in our copy. The partitions' view scripts must trim it before
  the top can route on real lane views.
* The routing stage ran from a copy that reads the constraints again after its estimate. The
  shared stage reads them only at load and stopped at its start check (hold -17.6 ps there, +24.0
  ps in the copy), so ``make engine-route`` does not yet go through.
* The port-skew misses are open: one ingress register 63.2 ps and 14 bus stage 2 registers up to
  53.9 ps from their clock's mean. A skew bound of 25 ps on the tree builder changed nothing.
* Hold on the global routes is repaired with 25 ps of margin, which took about 4,000 buffers on
  the bus and port paths. A run with 10 ps and the scan-enable tree's drivers also sized missed
  setup in its second round of repair and left two clock nets at 99 to 106 ps, so it was dropped.
* The one slew miss is on the scan-enable tree, which the stage builds to 92 ps by the estimate
  whatever its aim (60 or 70 ps). A repeater between the pin's buffer and the root did not touch
  that net, and its run ended with 33 slew misses elsewhere (159 ps), so it was dropped.
* The GDS stream stops on the lane, which has no layout (``cells without a layout: lstm_lane``).
  The gate's GDS and the cells merge. The top's own views (LEF and one timing view a corner) were
  written from the routed top.
* DRC, LVS, IR and flat timing across the levels were not run. The prerequisite of the top is not
  switched to the partitions' routed views, because the lane has none.
