Lane grid split by the scale SRAM
=================================

The first lane floorplans put the scale SRAM at the west end of the south strip, under the i
weight SRAM, and then under f and z. Both times the grid check failed or warned. The weight SRAMs
span the whole width of the lane above the strip, so the M5 straps over a column of macros only
reach standard-cell rails where there are rows below them. Under i, the west column had no rails at
all. Under f and z, the strip's rails were cut in two, and the halves met only through the SRAMs'
own M4 rings. The grid's connectivity check failed on VDD: it hung together only through the
pins of blocks, and no wire or via joined 3 parts, with 843 cell and 3 block pins, to the main
part.

We now keep a lane of rows between the scale SRAM and the weight SRAMs, so the strip's rails run
across the whole lane. The least core height is 84 + 21.6 + 2 x 0.54 + 1.08 um, which rounds to
108.0 um on the eight-row grid. The scale SRAM stays under f and z, facing east towards the FP32
stage and the pin corner.

======================  =============  ==================
figure                  scale under i  scale under f, z,
                                       row lane above
======================  =============  ==================
core height (um)        103.7          108.0
VDD, VSS connectivity   failed         connected
parts joined by blocks  1              0
======================  =============  ==================

These runs used a stand-in netlist with the lane's ports and the committed SRAM wrappers, since the
lane RTL had not landed yet. The grid's IR drop was not checked.
