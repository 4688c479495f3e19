Lane SRAM clock lead
====================

The lane's five SRAMs (the 256x128 weight SRAMs i, f, z and o, and the 128x64 scale SRAM) are
clocked ahead of the registers that launch into their inputs, so that their 50 ps of hold is met
by the clock and not by buffers. The plan asks for 20 ps of lead at FF, because the ECO raises
hold uncertainty to 10 ps and its 3% allowance cannot pay for a cell on every SRAM input (design
review, SRAM hold and the ECO allowance). The release lane led by only 16.7 to 24.9 ps at FF, and
its weight SRAM z was short. This record covers the fix in the lane's clock-tree stage, and the
check that now measures lead and SRAM-input hold on the routed partitions.

All runs here were built by make from synthesis in a build folder of their own, on the release
RTL (dcaf48a). Synthesis and placement came out identical to the release lane, so the differences
start at the clock-tree stage.

Cause
-----

Each SRAM clock pin sits at the north end of its macro's pin edge, about 93 um above the root of
the tree in the south strip. The registers that launch into the SRAMs (the sequencer's read
counter ``u_sequencer.count_q`` and the configuration registers ``cfg_*_q``) sit in the strip
beside the root, and the tree reaches them about 8 ps before its mean at FF (127.1 against
135.5 ps on the release layout, extracted). The SRAM branch carries the whole run north: a tree or
tap buffer, the wrapper's ICGx5 and the BUFx12f at the pin. For SRAM z on the release layout the
branch arrivals at FF were 34.5 ps at the tap buffer, 59.8 at the gate, 87.6 at the pin buffer and
110.4 at the pin.

The wire delay of that run is about the same at both corners, while cell delays at FF are about
half of those at SS. So a branch that led by 36 to 54 ps at SS led by only 17 to 24 ps at FF. No
tap of the lane's tree is high enough to make up for it. Even the root net gave only 20 to 26 ps at
FF by the estimate, and a gate hung on it directly reached 88 to 111 ps of transition. The
gate's tree is deeper (157 ps of insertion at FF against the lane's 135) and its SRAM pins are
closer to their taps, which is why the same stage gives the gate 24.9 ps or more.

Fix
---

The three cells of each SRAM branch (tap buffer, clock gate and pin buffer) are now LVT, while the
register tree stays RVT, and each SRAM is hung 25 ps ahead of its launching registers by the
estimate. The 5 ps over the plan cover the difference between the estimate and extraction, which
was -1 to +10 ps on the release layout. Swapping the twelve cells in place on the release layout,
with its own parasitics, already raised the leads at FF from 16.7-24.9 to 27.2-32.0 ps (SLVT gave
30.6-37.7 ps, which was not needed). The settings are ``sram_clock_gate``, ``sram_clock_buffer``,
``sram_tap_buffer`` and ``sram_lead`` in ``flow/lane.tcl``. The gate sets none of them, and its
clock-tree stage rerun with the new ``flow/cts.tcl`` wrote a DEF identical to the release's.

Three more changes were needed before the rebuilt lane routed to GDS with its setup kept.

#. With only the LVT branch, setup repair sped the reset fan-out from ``core_rst_n`` to +107.7 ps,
   which left its port hold at +3.1 ps, and hold repair then put two BUFx2 on the reset's trunk.
   That path read -44.1 ps at the start of detailed routing and stopped the flow. Hold repair
   after the tree now keeps 60 ps of setup in hand (``hold_setup_margin``). On the same database
   the reset then kept 60.7 ps instead of 18.6.
#. The routed setup of the lane moves by 20 ps or more with any change of the tree, mostly on the
   reset fan-out (-10.0 to +26.9 ps extracted before repair in the runs below, against +46.3 on
   the release layout). The route stage now repairs setup on the extracted wires until the lane
   keeps 45 ps, as the release layout did (``route_setup_target``). The ECO's hold cells are paid
   from that slack.
#. The scan-enable tree's root stood among its loads, 38 um from the port, and the port's wire with
   the repeater that repair put on it was routed on M2-M3. The final stage read 105.3 ps at the next
   buffer's input on the release layout and 149 to 177 ps in the trial runs, against the 120 ps
   limit, where the placement estimate read 68 ps. The root now stands by the port, and every net
   that feeds a buffer of the tree runs on M4-M5 (``scan_enable_trunk_layers``).

A second repair round at global routing was also tried and dropped. It brought global routing to
+7.2 ps, but the extracted setup was only +19.8 ps.

Results
-------

The lead is the earliest launching register's clock arrival less the SRAM clock pin's, each the
mean of early and late, in the func mode at FF. Hold is the worst slack over each pin group
(address ``addr_in``, data ``wd_in``, enable ``ce_in`` and ``we_in``), with the SDC's 5 ps and
with 10 ps of hold uncertainty set in the checking session.

=============================================  ===================  ===================
figure                                         release layout       lane-sram-lead
=============================================  ===================  ===================
SRAM lead at FF, extracted (ps)                16.7 (z) to 24.9     30.8 (o) to 43.8
SRAM lead at FF, clock-tree estimate (ps)      11.1 to 21.0         28.3 to 41.0
SRAM lead at SS, clock-tree estimate (ps)      27.7 to 42.0         65.2 to 86.4
SRAM-input hold at FF, 5 ps (ps)               22.4 (data)          27.3 (data)
SRAM-input hold at FF, 10 ps (ps)              17.4 (data)          22.3 (data)
setup at SS, extracted, final stage (ps)       +46.3                +45.1
hold at FF, extracted, final stage (ps)        +10.8                +10.5
setup at SS, sign-off (ps)                     +53.4                +52.7
hold, sign-off (ps)                            +10.6                +10.1
clock latency / port skew, sign-off (ps)       252.5 / 29.8         260.8 / 34.1
hold cells after the tree                      420 (0.84%)          313 (0.64%)
worst clock net at SS, global routes (ps)      65.5                 76.1
worst clock net at SS, extracted (ps)          54.9                 55.2
scan enable at the tree's input (ps)           105.3                116.8
insertion delay SS / FF, extracted (ps)        254.4 / 135.5        262.6 / 139.9
=============================================  ===================  ===================

The release column comes from ``build/rel/lane``, its stage reports and its sign-off report, with
the lead and SRAM figures from the new check run on its ``final.v`` and ``final.spef``. The
rebuilt lane's whole sign-off run gave SIGNOFF PASS (28 checks passed), and ``make
check-timing-lane check-hold-lane`` passed on it (flat skew 54.0 ps at SS, hold cells 0.71% of
cell area). The lane's insertion delay grew by 8 ps at SS, so a top built on the release lane's
views must be rebuilt on the new ones.

The SRAM check on the rebuilt lane (``make check-sram-lane``)::

    PASS sram lane u_weight_o.u_macro: lead 30.8 ps (launch 135.4, clock pin 104.6), hold at 5 ps:
      address +127.5, data +32.9, enable +124.6, hold at 10 ps: address +122.5, data +27.9, enable +119.6
    worst lane SRAM-input hold at FF with 5 ps of uncertainty: address +48.5 ps, data +27.3 ps, enable +60.1 ps
    worst lane SRAM-input hold at FF with 10 ps of uncertainty: address +43.5 ps, data +22.3 ps, enable +55.1 ps

and on the release layout, where it fails as it should::

    FAIL sram lane u_weight_z.u_macro: lead 16.7 ps (launch 127.1, clock pin 110.4), hold at 5 ps:
      address +100.2, data +23.1, enable +118.4, hold at 10 ps: address +95.2, data +18.1, enable +113.4

The gate, checked on its release layout (``build/rel/gate``), passes with leads of 24.9 ps
(``u_norm0``) to 36.4 ps. The data pins bind at both levels.

=====================================  ==========  ==========  ==========
worst SRAM-input hold at FF (ps)       address     data        enable
=====================================  ==========  ==========  ==========
lane, 5 ps                             +48.5       +27.3       +60.1
lane, 10 ps                            +43.5       +22.3       +55.1
gate, 5 ps                             +40.7       +30.7       +50.9
gate, 10 ps                            +35.7       +25.7       +45.9
=====================================  ==========  ==========  ==========

Runs
----

Each run adds its change to the last run kept, and the second-round run was not kept.

=========================  ============================================  ==============================
run                        change                                        outcome
=========================  ============================================  ==============================
lane-sram-lvt              LVT branch, 25 ps of lead                     -39.0 ps at global routing,
                                                                         stopped at the route start
lane-sram-hold-margin      hold repair keeps 60 ps of setup              -35.4 ps at global routing,
                                                                         stopped at the route start
lane-sram-grt-rounds       second repair round at global routing         +19.8 ps extracted, scan
                                                                         enable 169.0 ps
lane-sram-route-target     route repair to 45 ps                         +45.3 ps, scan enable 172.2 ps
lane-sram-scan-root        scan-enable root by the port                  +46.1 ps, scan enable 176.8 ps
lane-sram-scan-root-net    the root's own net on M4-M5                   +45.3 ps, scan enable 149.0 ps
lane-sram-lead             every upper scan-enable net on M4-M5          +45.1 ps, GDS and views
=========================  ============================================  ==============================

The route-target, scan-root and scan-root-net runs let detailed routing start from down to -60 ps
at global routing, which the last run does not need (+20.3 ps there).

What was not checked
--------------------

The SRAM check times the func mode only. In shift every clock gate is held open by scan_en, and the
timer passes no edge through such a gate, so the SRAMs are untimed there; sign-off times them. The
SRAMs have only a typical Liberty, derated by 10%, so every SRAM figure here is an estimate. The
10 ps figures come from a plain timing run with the uncertainty raised, with no repair. The
scan-enable tree's input is 3.2 ps under its limit. The top was not rebuilt on the new lane views.
