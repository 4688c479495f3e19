SRAM-input hold and hold cells
==============================

The SRAMs need 50 ps of hold at every corner, and the ECO may change only 3% of a partition's
cells, fewer than its SRAM inputs. So the SRAM hold is met by clocking each SRAM at least 20 ps
ahead of the registers that launch into it, and hold repair runs with 5 ps of margin at both
corners, in func and again in shift.

The clock-tree stage takes each SRAM's clock gate off the clock net before the tree is built and
hangs it afterwards on the tree net that gives at least 20 ps of lead at both corners with the
least lead at SS (sram_clocks.rpt). The lead shrinks at FF with every other delay, so FF binds,
and the leads at SS come out between 49 and 118 ps. The stage also writes the cells that hold
repair added (hold_cells.list) and their area share (hold_cells.txt). The final stage writes the
worst hold slack at each SRAM's inputs at FF on extracted parasitics (sram_hold.rpt).

============================  ============  ================  =================  ===============
level and run                 parasitics    SRAM lead at FF   SRAM-input hold    hold cells,
                                            (ps), least       at FF (ps)         share of area
============================  ============  ================  =================  ===============
lane, first floorplan         placement     21.0              20.6 to 81.5       533, 1.16%
lane, trial from a329901      placement     21.4              not measured       232, 0.48%
gate, first routed run        extracted     21.1              24.9 to 59.9       922, 1.18%
gate, second routed run       extracted     21.0              40.7 to 71.8       507, 0.58%
gate, SRAMs apart, clean      extracted     23.7              34.3 to 65.1       574, 0.68%
gate, final                   extracted     20.6              27.6 to 65.0       699, 0.82%
============================  ============  ================  =================  ===============

Less its own lead, the lane's weight SRAM o would have sat at about 0 ps of hold slack at FF,
so the skew carries it as planned. Every level stays far under the 10% limit on hold cells, and
most of them sit on scan paths (the lane's worst hold before repair was -77 ps at an SI pin).

The SRAM timing rests on their typical Liberty with a 10% derate, so these figures are
estimates. The lane has no extracted figures yet, because it has not routed.
