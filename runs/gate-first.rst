Gate partition placed
=====================

The gate partition was placed three times while its RTL changed, each time from a synthesis of the
work tree of the moment, not of a committed revision. Its floorplan did not change between the
runs. The two state SRAMs stand at the north end (u_state0 MY on the west edge, u_state1 R0 on the
east edge) and the four projection SRAMs at the south end in two stacks, each pin edge facing the
logic between them. The normalization buffers sit on the projection stacks, at the edge of the
middle band. The pins are on M4 in the middle band only, because the SRAMs cover both long edges
above and below it.

Outline
-------

The first synthesis of the complete gate had 5,844 um2 of cells, more than twice the 2,700 um2 that
the plan assumed, so the planned 52 x 222 um could not hold it at 52%. We kept the plan's shape of
the die instead. The gate column spans the die from north to south, a lane and a side channel stand
on either side, and the die is 1.25:1, so the gate's height H solves
1.25 H = 2 x (104.112 + 8.0) + A / H, with A the core area at 52%. The floorplan computes it from the
measured area. With 5,133 um2 of cells this gives 69.12 x 235.44 um and a die of 294.3 x 235.44 um,
against the plan's 286 x 229 um.

Results
-------

=====================  ===============  ===============  ====================
figure                 first netlist    shared units     scan pins west,
                                                         grid before pins
=====================  ===============  ===============  ====================
cells (synthesis)      41,625           36,487           36,487
registers              6,925            6,333            6,301
outline (um)           73.87 x 239.76   69.55 x 235.44   69.12 x 235.44
floorplan utilization  51.4%            51.4%            51.7%
placed utilization     63.0%                             63.9% (6,344 um2)
WNS core_clk (ps)      +62.1            +66.9            +30.0
TNS (ps)               0.0              0.0              0.0
hold, ideal (ps)       +24.8            -5.5             -4.4
=====================  ===============  ===============  ====================

Slack is at SS with ideal clocks, the 35 ps uncertainty, 5% derates and the SRAMs' typical Liberty
with its 10% derate, before the clock tree and routing, so every figure here is an estimate. The
target was a WNS no worse than about 5% of 1176 ps (-59 ps), which every run met, so no path went
back to the RTL.

The last run's worst paths start at the operand select of the shared multiplier and end in its
product register, with 35 cells on the path::

    Startpoint: u_update.select_mul_a_exp$_SDFF_PP0_
    Endpoint: u_update.u_mul_a.product_q[17]$_SDFF_PP0_
                                     30.04   slack (MET)

Its slack fell from +66.9 ps when the select moved in front of the multiplier, which the
arithmetic units' note advises against. It still meets, with 30 ps.

The last column's netlist is that of a clean checkout of 3e63a27, which gave the same figures, and
the early sign-off of its placed DEF passed sdc, constrained, exceptions and placement (taps).

Unchecked
---------

Hold, clock skew and routing congestion of the gate were not looked at here. The middle band
carries the whole loop datapath and 1,079 pins at about half the M4 tracks, so global routing is the
next thing to judge.
