Top placed from the partitions' abstracts
=========================================

The top was placed from the placed abstracts of the lane and the gate partition (LEF and one timing
view a corner, written after detailed placement) and from a synthesis of the top with both
partitions as black boxes (9,128 cells, 3,231 registers). The gate column spans the die at its
centre, the lanes stand in the four corners (u_lane0 R0, u_lane1 MX, u_lane2 MY, u_lane3 R180), and
the die comes out at 294.30 x 235.44 um, 1.250:1. The side channels are 8.48 um, the middle channels
10.8 um and the edge strips 4.32 um. The bus stages are kept to the strips and ingress and egress to
the outer three quarters of the middle channels by placement regions. The pins are on M6 and M7
over the partitions, and the mesh on M6 and M7 joins the partitions' M5 supply pins through 200
vias a lane and 286 on the gate for each net.

Failures on the way
-------------------

The pin placer refused the clock pins at the north centre: the region from 139.15 to 155.15 um
of the north edge, which was to hold the 4 pins, had no free slot.

It closes every edge slot where a partition touches the die, on every layer, although the
partitions stop at M5. The top's pins are therefore spread by the flow's own loop over the M6 and
M7 tracks of each group's stretch, in bit order, off the mesh straps.

The global-placement stage then stopped on its endpoint check. The reset pins carry only a
set_max_delay, which the timer lists as missing input delays, and the synchronizers' first stages
as unconstrained. The check now accepts exactly these, named as the level's asynchronous inputs,
and still fails on anything else.

In the next run the regions held almost nothing (3 um2 in egress's), because the scan swap makes
every flop anew and the new flops had left their placement groups. The swap now keeps the group.

Timing
------

=============================  ==========  =============  ===========  ===============  ==========
run                            regions     grid before    chains end   net chain ports  mesh slots
                               kept        pins           west         at edge ends     corrected
=============================  ==========  =============  ===========  ===============  ==========
WNS core_clk (ps)              -10.5       +54.9          +65.9        -30.0            +91.3
WNS net_clk (ps)               -5.9        -417.0         -270.1       +97.3            +135.4
TNS (ps)                       -16.4       -476.1         -270.1       -54.1            0.0
worst hold, ideal (ps)         +26.7       +28.4          +26.8        +27.3            +22.7
=============================  ==========  =============  ===========  ===============  ==========

Every worst path in these runs ended at a scan output, which in func mode carries the ingress budget
of 440 ps. In the first run the gate's scan_out[32] left its east edge and crossed the gate to the
top's scan pins on the west edge (-10.5 ps), so the gate's scan ports moved to its west edge.
Once the grid came before the pins, the stitching of the top's net_clk chains by vertical bands let
chain 6 end in the south strip at x = 182 um, 180 um from its pin::

    u_net_stage2.u_data.q[250]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)      74.72
    load_slew14131/Y (BUFx6f_ASAP7_75t_SL)                            794.91
    scan_out[6] (out)                                                 946.98
    slack (VIOLATED)                                                 -416.98

The top now cuts horizontal bands, so its chains run east and back west and end at the west edge.
Chain 6 then still ended at the south-west corner, 180 um below the scan pins (-270 ps), so the
ports of chains 6 and 7 moved to the ends of the west edge, beside the strip of their bus stage.
The last two columns differ only in where the mesh gaps left the pins, a few tracks, and the
worst paths (partition scan outputs to the top's scan pins) swung by 120 ps with them. So the
placed slack of the top is only good to that much until these paths get a tighter placement.

In the last run the net bus crosses the die in one net_clk cycle with +136.6 ps, stage 1 in the
north strip to stage 2 in the south strip through eleven cells. The top's cells take 2,804 um2,
34.9% of the area outside the partitions, against 1,433 um2 in synthesis. Scan flops and the
repeaters of the 512-bit bus and the lane-to-gate buses make the difference.

The lane-to-gate paths through the forward and return stages keep over 500 ps each, because each
partition's side of them is budgeted at 400 ps. The reset-gated port outputs meet with room:
ingress_ready +139.9 ps and egress_valid +252.8 ps.

A clean checkout of 3e63a27 rebuilt all three levels to the last column's figures, and the early
sign-off of the top's placed DEF, with the partitions' placed views, passed sdc, constrained,
exceptions and placement (taps). It first stopped because the views had no typical corner, which
the abstracts now get as well.

Unchecked
---------

All of this is before the clock tree, with ideal clocks and estimated wires, and the partitions are
timed by their abstracts, so paths inside them count only at their pins. Flat timing across the
levels, hold, congestion over the M6 and M7 tracks that the bus shares with the mesh, and static IR
were not run.
