What the ECO constraints break on the base
==========================================

The ECO revision keeps setup as it is and tightens two margins: hold uncertainty goes from 5 to
10 ps at both corners, and the transition limit from 120 to 90 ps. Before writing the ECO we
timed the base layouts under the eco constraints to see how much each level needs, and whether
that fits in the allowance of 3% of each level's placed cells.

How it was measured
-------------------

The base is the release tree of the signed-off partitions and the routed top (dcaf48a RTL, the
layouts behind runs ``lane-signoff``, ``gate-signoff`` and ``engine-signoff``). We used sign-off's
own netlists and parasitics of those runs (``layout/final.v`` and ``parasitics/SS.spef`` under each
level's sign-off folder), so the figures match what sign-off reads. The flow's own ``final.spef``
reads the lane's worst nets 3 to 6 ps slower and finds 38 nets over 90 ps where sign-off's finds
12 (both without the scan enable tree).

``scripts/eco_measure.tcl`` reads the netlists, links the level (the top with all four lane copies
and the gate, each with its own SPEF by ``read_spef -path``), and reads the SDC with
``DESIGN_REVISION`` set to ``eco`` in both modes at both corners, as ``scripts/flat_timing.tcl``
does. It lists every hold end under a 6 ps margin, SRAM inputs apart, and every net with a pin over
90 ps at SS, by partition copy::

    LEVEL=engine WORK=DIR REVISION=eco HOLD_MARGIN=6 $ROUTER scripts/eco_measure.tcl

Hold
----

Hold at 10 ps of uncertainty passes everywhere on the base. Hold repair ran with 5 ps of margin in
the base, so every end already had about 10 ps, and the worst end now sits at +4.4 ps.

==========================  ==============  ==============  =============  ===================
level                       hold WNS FF     ends under 0    ends under     SRAM inputs
                            (ps, eco)                       6 ps           under 6 ps
==========================  ==============  ==============  =============  ===================
lane alone                  +5.7            0               1              0
gate alone                  +4.4            0               26             0
top flat, own logic         over +6         0               0              0
top flat, each lane copy    +5.7            0               1              0
top flat, u_gate            +4.4            0               26             0
==========================  ==============  ==============  =============  ===================

The slow corner's worst hold is +24 ps at every level, and shift mode gives the same ends as
func, since the scan paths are timed in both. The ends near the margin are scan paths (SI pins)
in the lane's hidden buffer and in the gate. No SRAM input comes near: the flow's
``sram_hold.rpt`` has the lane's SRAM inputs at +22.4 to +28.5 ps at FF with 5 ps, so +17 ps or
more with 10 ps. Flat timing reads each partition's hold exactly as the partition alone reads it.

Transition
----------

This is what binds. Pins over 90 ps at SS, with the nets that carry them:

================================  ======  =====  ==========  ===================================
where                             nets    pins   worst (ps)  kind
================================  ======  =====  ==========  ===================================
lane alone                        14      23     100.6       long nets in the strip on small
                                                             drivers (INVx4, BUFx2, one SDFHx1),
                                                             two of them on the scan enable tree
gate alone                        0       0      85.3        none
top flat, every lane copy         14      23     100.6       the lane's own 14
top flat, u_lane0 ports           11      11     117.5       cfg_write_data in from the top,
                                                             cfg_read_data out
top flat, u_lane1 ports           7       7      117.3       cfg_write_data, scan_in[5]
top flat, u_gate port             1       1      91.0        pre1_data[19] from the top
top's own logic                   139     232    143.7       see below
================================  ======  =====  ==========  ===================================

scan_en is held constant in both modes, so the timer gives its tree no edges unless its case is
lifted, which the script does for this count. Sign-off judges the tree all the same: its run of
``lane_eco.toml`` on the base lane reads 20 pins over 90 ps, three of them on the tree
(``scan_enable11122/A`` at 98.3 ps). The gate's worst pin in sign-off's run of ``gate_eco.toml`` on
the base gate is 85.3 ps, so the gate alone passes both new targets.

The top's own 139 nets are of these kinds:

===========================================  =====  ==========
kind                                         nets   worst (ps)
===========================================  =====  ==========
network bus, repeater to repeater            58     131.6
network bus, stage driver to first repeater  10     96.8
other buffered nets (ingress, egress, loop)  45     143.7
partition outputs on long top wires          8      117.0
register outputs                             8      109.9
scan enable tree                             6      128.7
scan_out ports                               4      112.4
===========================================  =====  ==========

The network bus repeaters are BUFx4 cells driving 115 um of M7 each over a lane, placed fixed and
held dont_touch by the flow, with no room for a buffer between them. Sizing one up is enough: on
the flow's extraction ``bus_half88`` goes from 129.8 ps with BUFx4 to 96.5 (BUFx8), 85.2 (BUFx12f)
and 79.6 ps (BUFx24), while its input net, driven by the stage's BUFx8, rises from 92.6 to 101.8 ps,
so the driver has to grow with it. The top's ECO sizes these cells up itself and keeps them away
from the general repair, which would put buffers over the lanes. The port nets of
u_lane0 and u_lane1 are driven or loaded by the top, so the top's ECO mends them and the lane's
ECO only has to close its own 14 nets, which then holds in every copy.

Size of the change
------------------

The allowance counts added, resized and moved cells against 3% of the base's placed cells, fill
and taps aside (sign-off's ``placed_cells``).

========  ============  ==========  =====================================================
level     base cells    allowed     expected change
========  ============  ==========  =====================================================
lane      28,302        849         a resize or a buffer on about 14 nets, at most a few
                                    dozen cells once the margin is added
gate      52,406        1,572       a few hold buffers for the 26 ends under 6 ps, if any
top       22,882        686         about 150 to 300 cells for 139 own nets and 19 port nets
========  ============  ==========  =====================================================

So the change fits well inside 3% at every level. What is not measured here is how much the
router's reroutes of untouched neighbours add, which the trial has to show.

Sign-off of the eco configurations on the base
----------------------------------------------

Each ``*_eco.toml`` was run with ``--only slack,electrical`` on the base layouts (a scratch build
folder whose ``eco/LEVEL`` files are the base's), to see the new targets bind.

==========  ==========  ===========================================  ===========================
level       slack       electrical                                   verdict
==========  ==========  ===========================================  ===========================
lane        PASS        FAIL, 20 pins over 90 ps at SS in each       FAIL
            (hold       mode, worst ``_33902_/A`` 100.6 ps
            +5.6 ps)
gate        PASS        PASS, worst 85.3 ps                          PARTIAL (nothing failed)
            (hold
            +4.4 ps)
top         PASS        FAIL, 251 pins over 90 ps at SS, 46 at TT    FAIL
            (hold       and 40 at FF, worst ``_10760_/A`` 143.6 ps
            +11.7 ps)
==========  ==========  ===========================================  ===========================

The lane's electrical check reports::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 20 pins over; worst _33902_/A 0.1006 ns (at most 0.09), scan_enable11122/A 0.0983 ns (at most 0.09)
        fail slew/shift/SS: 20 pins over; worst _33902_/A 0.1006 ns (at most 0.09), scan_enable11122/A 0.0983 ns (at most 0.09)

The top is timed there by its partitions' Liberty views, so its count covers the top's own pins
and the partitions' pins. Note that at 90 ps the fast and typical corners bind too: the bus
repeater input ``_14468_/A`` reads 103.6 ps at TT.


The closed base
---------------

The closed base is the tree that ``make signoff`` of main 6d63c32 builds. Its lane and gate
databases are byte for byte those of the integration build of main 8cb666e, and its top adds the
post-route slew stage (``10_slew``) to that build. We measured it as above, on sign-off's netlists
and SS parasitics from the integration build's own runs: the whole lane and gate runs, and the
top's run of slack, electrical, clocks, IR and levels (``engine.q2``, setup +64.2 ps, hold +9.6 ps,
worst slew 118.7 ps against the base's 120 ps)::

    LEVEL=lane WORK=DIR REVISION=eco HOLD_MARGIN=6 $ROUTER scripts/eco_measure.tcl

Hold at 10 ps of uncertainty still passes everywhere, with less room in the gate than before.
No SRAM input comes under 6 ps.

==========================  ==============  ==============  =============
level                       hold WNS FF     ends under 0    ends under
                            (ps, eco)                       6 ps
==========================  ==============  ==============  =============
lane alone                  +5.2            0               6
gate alone                  +3.3            0               49
top flat                    +4.2            0               3 own, 27 in
                                                            u_gate, 6 in
                                                            each lane copy
==========================  ==============  ==============  =============

Transition at SS, with the nets over 90 ps:

================================  ======  =====  ==========  ===================================
where                             nets    pins   worst (ps)  kind
================================  ======  =====  ==========  ===================================
lane alone                        10      18     113.7       the lane's own nets (``net11130``)
gate alone                        1       1      95.4        ``net16534``
top flat, every lane copy         10      18     113.7       the lane's own 10
top flat, u_lane0 ports           4                          ``cfg_write_data[35]``, ``[73]``,
                                                             ``cfg_mem[0]``, ``scan_in[1]``
top flat, u_lane1 ports           1                          ``cfg_mem[0]``
top flat, u_lane2 ports           7                          ``cfg_write_data``, ``cfg_mem[2]``
top flat, u_lane3 ports           8                          ``cfg_write_data``, ``cfg_mem[2]``
top flat, u_gate ports            2              98.8        ``pre3_data[0]``, ``proj_data[59]``
top's own logic                   121     198    118.8       network bus 53 (``bus_half`` 43
                                                             up to 102.8 ps, ``bus_bit`` 10 up to
                                                             98.7 ps), scan enable 1 (103.6 ps),
                                                             other buffered nets 67
================================  ======  =====  ==========  ===================================

The slew stage took the worst of the top's own nets from 143.7 to 118.8 ps, but 121 of them are
still over 90 ps, against 139 on the release top, since it aims at the base's 120 ps. The worst is
the input of one of the slew stage's own far-load buffers (``slew_buffer18961``).

The allowance is 3% of the closed base's placed cells, counted as sign-off's placement check
counts them (fill, taps and macros aside), and set in each ``[[goal]]``:

========  ============  ==========
level     base cells    allowed
========  ============  ==========
lane      28,218        846
gate      52,358        1,570
top       22,892        686
========  ============  ==========
