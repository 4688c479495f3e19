Top clock trees and first global route
======================================

The top's clock trees were built on its placed database (7_detail of the clean rebuild at
3e63a27) with partition views that carry a real tree, because no routed partition views exist yet.
The gate's views were written from the routed gate (11_final), and the lane's from a clock-tree
stage run on the clean placed lane (8_cts, estimated wires). Their mean insertion delays are 289.1
ps (gate) and 282.8 ps (lane) at SS, and 155.6 and 152.2 ps at FF. The figures below are
therefore estimates that rest on stand-in views.

Clock trees
-----------

Both trees are built in one call. A partition's clock pin is a sink whose view gives its own tree
as max_clock_tree_path, so the builder clocks the pin about 300 ps ahead of the top's registers.
The stage then compares each partition's pin arrival plus its mean insertion delay with the mean
arrival at the top's own flops, and stops when one is more than 40 ps off.

The first trees left the partitions' registers 30 to 42 ps ahead of the top's at SS. Two faults
made that worse than it had to be:

* The bus stages' clock gates (ICGx2) sat by their enable logic, up to 76 um from the first tree
  buffer, and reached it in 124 ps. The gates now move to the centre of their registers, and a gate
  with more registers than a cluster becomes an ICGx4.
* The regions of the bus stages, ingress and egress keep out every cell outside their group, and
  the tree's buffers join no group. Egress leaf buffers were left 50 um from their flops, and the
  leaf nets reached 94 ps::

    net clknet_leaf_7__04553_ driver clkbuf_leaf_7__04553_ BUFx4_ASAP7_75t_R at 217404 115290
      loads 9 bbox 56.751 x 8.921 slew 92.163818

  A clock buffer whose loads all lie in one group now joins it at their centre.

The builder aims a partition's pin at the view's latest register, not the mean, so one BUFx4 is
put ahead of each pin while the offset at SS is beyond 15 ps. The trees are routed and priced on M6
and M7 alone, since they cross the partitions.

Flat timing and skew were measured with the project's own check (check_timing.sh, partitions
estimated from their stand-in DEFs, clock wires estimated on M4 and M5):

============================================  ==============  ==============  ===============
figure                                        gates moved     pins delayed,   last run, shared
                                                              M6-M7 clocks    scripts of HEAD
============================================  ==============  ==============  ===============
worst offset of a partition, SS / FF (ps)     -42.1 / -17.2   -14.0 / 8.7     -14.6 / 4.3
top registers at SS (ps)                      570 to 616      501 to 541      510 to 547
worst clock transition at SS (ps)             76.2            73.0            55.0
flat skew core_clk, SS / FF (ps)              106.4 / 57.1    74.0 / 49.5     not run
flat skew net_clk, SS / FF (ps)               23.2 / 21.5     61.4 / 34.6     not run
setup at SS, stage / flat (ps)                +32.1 / -2.2    +36.9 / -31.4   -258.5 / not run
hold at FF, stage (ps)                        +5.7            +7.3            +7.8
hold cells                                    252             198             441
============================================  ==============  ==============  ===============

The flat check passes skew in every domain with the second column's database. Its setup and hold
misses there (-31.4 ps at SS, -0.4 ps at FF) come from its estimate, which prices the upper-layer
scan and bus nets at the lower layers' 32 ohm/um.

Scan enable
-----------

A tree with the partitions' levels reached 582.7 ps at its root by the estimate, because its
branches span the die. The top's tree gets one level more, a BUFx16f at the west pin that drives
the root near the centre, BUFx6f leaves for the partitions' 11 fF scan_en pins, and every net
above the leaves held to M6 and M7 (set_net_routing, which the estimate follows: one die-wide net
went from 588 to 280 ps). The worst pin is then 84.9 ps.

Setup in the last run
---------------------

Adding repair_design after the tree split the long scan paths from the east lanes to the west
scan pins into chains of small buffers, and u_lane2's scan output missed its 440 ps budget by 139
ps. Those nets are now held to M6 and M7 too. With the shared scripts of HEAD, whose scan-enable
tree runs a design-wide repair of its own before the top's scan paths are assigned, the last run
still misses by 258.5 ps::

    Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[10] (output port clocked by core_clk)                      -258.49
    Startpoint: net_in_valid (input port clocked by net_clk)
    Endpoint: u_net_stage1.u_data.u_clock_gate.u_icg                              -111.09

The second path is new with the gates moved to their registers' centre, which took the stage 1
gate away from net_in_valid. Both are open.

Global route
------------

Global routing stops on overflow, and this comes from the placement, not from the trees.
The router's estimate of the placed database alone, with no tree, gives::

    14% of the die asks for more than detailed routing can fill, up to 306% near (208.6, 123.1) um.

With no layer adjustment at all it is still 298%, and with the trees 363%. Over 7,700 gcells are
congested, in both middle channels and the side channels by the gate. Of the 5,504 nets in the
congested gcells at the east middle channel, 1,503 belong to u_egress and 2,732 join only top
buffers. The rest are the lanes' and the gate's cfg, pre and norm ports and the forward stages.
Egress holds 1,803 cells in a region 78 um long and 10.8 um high, so its wiring has nowhere to go
but along the channel. A floorplan that spreads egress and ingress over more than the channel's
outer three quarters, or moves their banks out of the middle channels, is needed before the top can
route. Routability-driven placement of the top was not tried.

Unchecked
---------

Detailed routing, fill, the GDS merge, the top's own views, the routed picture and every sign-off
check were not reached. The partitions' routed views did not exist, so the top still places on
their placed abstracts, and the flat figures rest on stand-in partition trees.
