Gate partition in synthesis
===========================

The first complete gate RTL gave every operation of the row update its own FP32 unit, 14 adders
and 11 multipliers in all. With the table units still missing (black boxes) it synthesized to
40,728 cells, so the units alone were clearly most of the partition. We then shared every adder
and multiplier between an operation on even cycles and one on odd cycles. Rows only arrive on
even cycles, and the operations off the critical chain (the cell and output gate sums, the c
products and sum, h * h and S2) were moved by one cycle to pair them up. GATE_DELAY stayed 22.

With all the table units in, the gate came to 45,031 cells. Three more changes brought it down.
The statistics now wait until the previous step's output has left the arithmetic and share its
adder and multiplier, with one set of mean and q. Previous c and n are read a second time on
arrival instead of being carried for eleven cycles. The arithmetic role added one tanh core that
computes tanh and sigmoid on alternate cycles, which replaced the two separate units.

Sharing put multiplexers in front of the units' first stages. The first run with the shared
core met the clock by 1 ps in the layout estimate, and its worst path started at a stage valid
that also drove the multiplexers of three operands::

    Path from u_norm.stats_valid[3]$_SDFF_PP0_/QN to u_norm.u_add.aligned_q[0]$_SDFF_PP0_/D:
      starts at 36.349, arrives at 1124.509, is needed at 1125.182, slack 0.673
       272.907   33.7469    91.949    29  OR2x4_ASAP7_75t_SL (_64255_)

Each operand select is now a flop of its own, loaded one cycle ahead, and the table units take
their operands straight from registers.

==============================================  =======  =========  ======================
run                                             cells    registers  slack by the estimate
==============================================  =======  =========  ======================
one unit per operation, table units as boxes    40,728   6,763      +11 ps
even/odd sharing, all units                     45,031   7,003      +7 ps
statistics after output, second state read      39,275   6,515      +4 ps
one tanh and sigmoid core                       36,551   6,256      +1 ps
operand selects from their own flops            36,070   6,333      +17 ps
tanh and sigmoid operand from a register        35,885   6,301      +7 ps
the same RTL at 1058 ps                         37,293   6,301      +0 ps
==============================================  =======  =========  ======================

These runs used the team's synthesis script of the time at the slow corner with RVT, LVT and
SLVT cells and the gate's constraints at 1176 ps, except the last, whose clock was set to
1058 ps. Synthesis sizes cells only until the clock is met, so the small slacks at 1176 ps say
little about the margin. The last run shows that every stage has at least 118 ps in hand.

The script now adds a 5% late derate for the scan multiplexers and placement and prices SLVT
cells up. With it the final RTL gives 36,487 cells, 6,301 registers and 201 clock gates, meets
1176 ps by 6 ps in the estimate, and uses 11.6% SLVT cells. At 1058 ps it still meets, by 5 ps
with 37,924 cells. The equivalence checker proved the 1176 ps netlist equal to the RTL. Nothing
here was placed, and all figures rest on the synthesis estimate of wires and buffers.
