Lane clock tree
===============

The lane's clock tree was built on the placed lane of the first floorplan (7_detail, 4,060 clock
sinks, 311 clock gates). The tree is priced with the M4 and M5 wire values (about 20 ohm/um), since
its nets are routed there, and built of RVT buffers from BUFx4 to BUFx12f under a BUFx16f root,
20 sinks a cluster, with the skew bounded to 40 ps.

SRAM clocks
-----------

The first tree left the SRAM clock pins over the 85 ps limit, though each is driven by the ICGx5
of its wrapper as the plan asks. The kit's table gives the ICGx5 about 80 ps of rise into the
25 fF pin with no wire at all, and the gates that the placer had left a few um away reached 104 ps::

    _04654_ 104.1 u_scale.u_clock_gate.u_icg/GCLK
    _04674_ 95.2 u_weight_z.u_clock_gate.u_icg/GCLK
    _04671_ 90.6 u_weight_f.u_clock_gate.u_icg/GCLK

A larger gate does not help much (ICGx8DC gives 87 ps in the same place). We now put a BUFx12f
between each SRAM's gate and its clock pin, and move both into the free rows beside the pin.
The pin's edge is then about 40 ps, and the gate drives one buffer input.

The SRAM gates are taken off the clock net before the tree is built and hung on it afterwards.
Each one is tried on the nearest tree nets that arrive early enough, and stays on the one that
leaves the macro at least 20 ps ahead of its earliest launching register at both corners, with the
least lead at the slow corner. Two fixes were needed on the way:

* Without a transition check, three gates went onto one upper net, which then reached 117 ps.
  A net is now taken only while its transition stays under 75 ps.
* With the tree built to a 70 ps aim, the upper nets had too little room left for a gate, and
  some SRAMs found no net. At a 55 ps aim the lane found one for every SRAM.

==========================================  ===========  =============  ==============
figure (lane, first floorplan)              first tree   SRAMs hung,    55 ps aim,
                                                         70 ps aim      SRAM buffers
==========================================  ===========  =============  ==============
worst clock transition at SS (ps)           104.1        62.4           49.9 (trial)
SRAM lead at FF (ps), least of five         none         21.0           25.8 (trial)
SRAM lead at SS (ps), largest of five       none         94.3           65.3 (trial)
insertion delay SS / FF (ps)                             312.5 / 168.3  305.4 / 162.4
==========================================  ===========  =============  ==============

The last column comes from the lane trial floorplan, not the committed one, because the
committed floorplan does not route (see the congestion record).

Scan enable
-----------

scan_en is held at a constant in both modes, so repair had buffered it as it found it: 379 cells
in chains up to 14 deep. The stage takes those out and builds a tree by place, BUFx4 leaves over
10 um tiles, then BUFx8, BUFx16f and one BUFx24 root, at most 16 loads a net. The cells are
marked dont_touch, since setup repair otherwise took the tree apart again (it went from 3 levels
back to 7, with 94 loads on one net). With the root, the port drives one pin, which cleared the
17 slew misses that the flat timing check found on the first-level buffers. The tree's edges
are measured with the case lifted. Later fixes, made on the gate, where sign-off read the edges
on extracted wires, are in the gate's record.

Timing after the tree
---------------------

The SDC is read again with the tree built, so port delays count from the mean clock arrival.
Setup is repaired, then hold at both corners with 5 ps of margin.

===========================================  ==============
figure (lane 8_cts, first floorplan)         value
===========================================  ==============
setup WNS at SS (ps)                         +27.7
hold WNS at FF (ps)                          +7.5
hold cells                                   533, 41.5 um2
hold share of cell area                      1.16%
SRAM-input hold slack at FF (ps)             20.6 (o) to 81.5 (i)
SRAM-input hold slack at SS (ps)             107.7 to 228.7
===========================================  ==============

The hold slack at the SRAM inputs is from placement parasitics. Less the SRAM's own lead, the
weight SRAM o would sit at about 0 ps, so the skew is what carries it, as intended. Most of the
hold cells sit on scan paths (worst -77 ps at SI pins before repair).

These figures rest on the SRAMs' typical Liberty with a 10% derate and on placement parasitics,
so they are estimates. Routed and extracted figures are not available, because the lane did not
route.
