Lane global routing
===================

Global routing of the placed lane, after its clock tree, stopped with overflow on the first
floorplan, on three trial floorplans and on the committed one, until the changes at the end of
this record. The congestion map shows each
time that a whole passage lacks tracks, which a layer adjustment does not make up.

First floorplan
---------------

The router gave up with 41% of the core over capacity, up to 1169% near (43.3, 14.8) um: 753 nets
had to cross the edge of the area from (0.0, 0.0) to (55.9, 108.0) um, across which it counted
76 tracks.

The map, summed over 3 um squares, has no overflow in the two tree columns. It is worst over the
scale SRAM in the middle of the south strip (x 44 to 60 um) and in the row lane just above it
(y 22 to 24 um), with lighter overflow over the f and z SRAMs. A partition routes on M1 to M5,
and only M2 and M4 run east and west. The SRAMs block M1 to M4, so the f and z SRAMs, which stand
back to back in the middle of the lane, cut its northern part in two. Every net between the west
half and the east half must pass through the south strip, and the scale SRAM in the middle of
the strip leaves only the 2 um row lane for them.

Trials
------

Both trials kept the netlist and changed only the floorplan settings, in a scratch copy.

The first moved the scale SRAM to the west end of the strip (MY, under the i SRAM) and made the
timed global placement routability-driven. The strip then carries the crossing, but is still too
narrow for it: 874 nets had to cross the edge of the area from (0.0, 0.0) to (51.3, 108.0) um,
across which the router counted 674 tracks.

The second made the strip 8.6 um taller as well (core 104.1 x 116.6 um). The strip's overflow
went away, and the limit moved to the foot of tree B's column: 889 nets had to cross the edge of
the area from (67.8, 33.1) to (87.8, 116.6) um, across which the router counted 648 tracks.

Tree B's logic was placed partly in the strip and partly in its 18.6 um column, with about 900
nets between the two parts. That outline does not fit the top's die, so it was not pursued.

A third trial took the lane RTL in which the configuration read data of the i, f and scale SRAMs
is selected in the west half, so one 128-bit word crosses instead of 320 bits, with the scale SRAM
at the west end and routability-driven placement as in the first trial. 830 nets had to cross
the edge of the area from (0.0, 0.0) to (65.0, 110.2) um, across which the router counted 637
tracks.

The crossing fell by 44 nets only. The overflow now sits at the feet of both tree columns
(y 21 to 27 um) and along the strip.

The scale SRAM's place and the routability-driven placement were then committed, with the
outline held at the top's 104.112 x 108 um (rounding had made it 104.5 x 110.2 um and 49.6% for
the larger netlist). Built from the floorplan on with the split read select, the lane passes the
floorplan check and its tree (setup +3.5 ps SS, hold +7.7 ps FF), and global routing fails as
in the trials: 919 nets had to cross the edge of the area from (0.0, 0.0) to (64.4, 108.0) um,
across which the router counted 708 tracks.

The overflow, 21% of the core and up to 176%, lies along the strip between x 20 and 65 um.
Since it is all on the east-west layers, one try at global route gave M2 and M4 an adjustment of
0.1 in place of 0.25. It moved the limit to the foot of tree A's column ("844 nets must cross
... the router counts 641 tracks") with 20% of the core still over, so the stock 0.25 stays.

With the configuration write data also split into a west and an east copy (26e6e9c, 18,002 cells)
and the outline following the measured area (105.4 x 108.0 um, 51.7%), the tree passes (setup
+36.4 ps SS, hold +6.8 ps FF) and global routing fails worse, 31% of the core over, up to 222%:
1636 nets had to cross the edge of the area from (36.5, 0.0) to (65.0, 108.0) um, across which
the router counted 1299 tracks.

The overflow again lies along the strip's middle. A region that keeps the hidden buffer in one
half of the strip was not tried, because by our estimate its cells (about 970 um2) do not fit
the 770 um2 of a half strip even when full.

====================================  ==============  ==============  ==============  ==============
figure                                first           scale SRAM      and 8.6 um      split read
                                      floorplan       at west end     taller strip    select (RTL)
====================================  ==============  ==============  ==============  ==============
core (um)                             104.1 x 108.0   104.1 x 108.0   104.1 x 116.6   104.1 x 108.0
placed WNS at SS, ideal clocks (ps)   +62.7           -136.4          +73.1           +48.5
WNS at SS after the tree (ps)         +27.7           +2.0            +24.4           +30.6
nets across the middle / tracks       753 / 76        874 / 674       889 / 648       830 / 637
share of the core over capacity       41%             17%             18%             18%
worst gcell                           1169%           165%            159%            144%
where                                 strip centre    strip centre    foot of tree B  tree feet
====================================  ==============  ==============  ==============  ==============

The floorplan and placement belong to the placement stages, so the fix was handed to them with
these figures.

What crossed, net by net
------------------------

A count of the nets across vertical cut lines, each traced back through buffers to its logic,
showed 660 to 690 nets at every cut from x = 38 to 67 um on the last of these runs. The hidden
buffer's own wiring was a small share. The largest groups were the weight words of each tree
reaching multipliers on the far side of the middle (111 nets at x = 52.7 um), the hidden bytes
(about 60 there), and the write and read words (about 150). The multipliers had left their
columns, because the byte select and the multiply formed one stage and the timing-driven placer
drew both trees towards the buffer. An operand register per tree, regions that hold each tree in
its column through global placement, and the west write word carried on the operand bus brought
the cuts down to 370 to 450 nets, and the lane then routed clean. The lane routing record has
the runs and figures.
