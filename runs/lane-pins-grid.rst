Lane pins on the supply straps
==============================

The floorplan check gained a test that no signal pin overlaps a supply wire on its layer. Its first
run found 14 of the lane's south-edge pins on the M5 straps, which run out to the edge as the
lane's supply pins::

    pin cfg_read_data[20] on M5 overlaps a supply wire
    pin cfg_read_data[62] on M5 overlaps a supply wire
    FAIL 14 signal pins overlap supply wires

The pins were placed before the grid existed, so the pin placer could not see the straps. We first
closed the edge stretches under the strap pairs to pins, computed from the strap pitch and offset.
That left one pin on a short VSS strap that the grid builder adds where a macro cuts a rail's straps
short, at x = 82.464 to 82.584 um beside the scale SRAM, which no pitch foretells.

We then moved the grid ahead of the pins in every level (stages 2_pdn and 3_pins). The pin placer
now leaves out the slots on special wires by itself, 1,848 of them on the lane's edges.

===========================  ==============  ==================  ===============
figure                       pins first      pins first, strap   grid first
                                             stretches closed
===========================  ==============  ==================  ===============
pins on supply wires         14              1                   0
lane WNS, placed (ps)        +57.9           +50.6               +48.9
lane TNS (ps)                0.0             0.0                 0.0
===========================  ==============  ==================  ===============

The lane's pins moved by a few tracks, so its abstract and the top changed with them. The lane RTL
and netlist also changed between the first and second columns.
