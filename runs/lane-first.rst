Lane placed on its first RTL
============================

The first lane RTL synthesized to 17,661 cells (4,055 flops) and 2,712 um2 of cells. At 52% the
floorplan came out at 104.1 x 108.0 um, against the planned 103 x 107. The global-placement stage's
checks passed, the six chains hold 675 or 676 flops each, and the floorplan check passed once it
traced chains through the clock inverters that repair had put on one scan net.

Placed timing at the slow corner, with ideal clocks, the 35 ps uncertainty and 5% derates, missed by
150 ps. The worst paths run from the hidden operand registers (u_hidden.operand_q) to the product
registers of both trees. Every operand byte fans out to 16 multipliers in each tree column, and
repair_design met slew on those nets with chains of up to four buffers::

    u_hidden.operand_q[19]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)       81.18
    load_slew10395/Y (BUFx3_ASAP7_75t_R)                            237.07
    load_slew10456/Y (BUFx3_ASAP7_75t_R)                            539.99
    g_tree[0].u_tree.product_q[2][14]$_SDFF_PP0_/D                 1259.10
    slack (VIOLATED)                                               -150.47

We added setup repair to the repair stage, after repair_design and before legalization. It rebuilt
those trees for timing and also removed area.

===================  ==============  =====================
figure               repair_design   plus setup repair
===================  ==============  =====================
WNS core_clk (ps)    -150.5          +62.7
TNS (ps)             -1,106.3        0.0
worst hold (ps)      +2.3            +2.2
design area (um2)    9,616           9,555
===================  ==============  =====================

These figures are before the clock tree and routing, and rest on the SRAMs' typical Liberty with a
10% derate, so they are estimates. The netlist came from the RTL in the work tree at the time, not from
a committed revision.
