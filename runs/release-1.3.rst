Release 1.3: clock gates on every register bank, and the SRAM derate in the top's constraints
=============================================================================================

Two places were weaker than the specification. The top's constraints derated the cells and nets
by 5% but not the SRAMs by 10%, so the flat timing check, and a chip team timing the engine with
its hand-off SDC, gave every SRAM read about 11 ps more than the specification allows. And the
gate partition's copy of NORM_EPS, 32 flops, was clocked every cycle straight from ``core_clk``,
against the requirements' clock gating of every register bank. Looking for other banks without a
gate found the register file's CONTROL bit and its three ERROR bits. Commits f984f78 and d70d625
put the three banks behind clock gates (the epsilon copy opens its gate when the port differs from
it, so it still follows the port one cycle later), and 759f6fa adds the derate of the three SRAM
masters to ``constraints/engine.sdc``.

Run ``release-1.3`` rebuilt every level from the RTL in a fresh clone with an empty ``build/``,
from commit 61d0189 to d9559b5 as the top's flow was mended on the way (below). The partitions
were built once. Each level's sign-off ran with ``--record`` on its own, one after another, and
not as one ``make signoff``, so that the partitions' sign-off and ECO could go on while the top
was rebuilt.

The two mends
-------------

The flat check now judges the SRAM derate itself: the late and early delays of one SRAM's clock to
output arc at SS must stand in the ratio 1.10 / 0.90. On the synthesized netlists of 4659a0f it
fails with the top's old constraints and passes with the new ones::

    FAIL sram derate engine fakeram_256x128: clock to u_gate/u_state0.u_macro/rd_out[127] 228.9 ps late, 207.1 ps early at SS, ratio 1.105 against 1.222
    PASS sram derate engine fakeram_256x128: clock to u_gate/u_state0.u_macro/rd_out[127] 239.8 ps late, 196.2 ps early at SS, ratio 1.222 against 1.222

The same figures hold for ``fakeram_256x64`` and ``fakeram7_128x64``, and ``make checks`` of this
run gave 239.8 / 196.2 ps at every level.

``scripts/clock_port_flops.py`` counts the flop bits of a synthesized level whose clock pin is on
a clock port, by bank. Before, on 4659a0f, and after, in this run:

=======================  ==========  ==========  =====================================
level (flop bits)        before      after       banks that changed
=======================  ==========  ==========  =====================================
lane (4,419)             22          22
gate (6,301)             137         105         ``norm_eps`` (32)
top (3,203)              133         129         ``u_registers.error`` (3), ``run`` (1)
engine (27,180)          358         322
=======================  ==========  ==========  =====================================

What is left is valid bits, selects, state and counters that change nearly every cycle, and the
two reset synchronizers. Synthesis of the new gate gave 36,436 cells instead of 36,983, with the
same 6,301 registers.

The layout
----------

The partitions built at the first attempt. The top took four builds, each stopped by a check of
its own flow, and each fix went in before the next:

=====  ===============================================  ==========================================
build  stopped at                                       fix
=====  ===============================================  ==========================================
1      placement: ``net net_out_valid drives port       a cell of no planned unit that drives an
       net_out_valid across the column``. The           output port takes the port's side
       inverter before the port, whose pin stands       (61d0189)
       over the column's east half, was placed west
       of the centre line
2      clock tree: ``a partition's flops or a top       a clock gate whose registers stand more
       register are clocked 42.5 ps off the top's       than 30 ps ahead of the mean gets a
       mean``; egress's word banks were at 427.3 ps     BUFx4 ahead of its clock pin, up to
       against a mean of 469.8 ps at SS                 twice (7239214); three gates took one,
                                                        and the registers span 445.0 to 500.6 ps
3      routed, but ``make checks`` failed the top's     hold repaired on the global routes with
       hold cells (3,743, 10.19% of its cell area)      12 ps of margin instead of 16 (d9559b5),
       and one pin at 121.3 ps in flat timing; the      since the routed top had kept the whole
       flow's hold at FF was +16.0 ps                   16 ps
4      routed and signed off (below)
=====  ===============================================  ==========================================

Build 4 added 1,942 hold cells on the global routes instead of 2,118, and its hold at FF is
+11.9 ps by the flow's timer and +11.4 ps at sign-off. Its tree is 26 ps later than release 1.2's
(475.7 against 449.8 ps at SS by the tree stage's estimate, 490.2 ps routed), which is why the top
needs more hold cells at its ports than release 1.2's.

Base revision
-------------

::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gate (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail cell_power_mw: 9.2285 (at most 9.12)
    SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
            fail lstm_gate: build/signoff/gate/report.json says FAIL
            fail placed_cells: 22173 (at most 18000)
            fail cell_power_mw: 9.0817 (at most 8.57)

Before is release 1.2 (run ``release-1.2``, the same flow on the RTL before the mends), after is
this run:

===========================  ===============  ===============  ===============  ===============  ===============  ===============
figure (sign-off)            lane 1.2         lane 1.3         gate 1.2         gate 1.3         top 1.2          top 1.3
===========================  ===============  ===============  ===============  ===============  ===============  ===============
synthesized cells            18,730           18,730           36,975           36,436           9,111            9,025
placed cells                 24,614           24,614           45,781           45,900           21,572           22,173
hold cells, share of area    2.27%            2.27%            2.00%            2.22%            9.11%            9.61%
standard-cell power (mW)     4.79             4.79             9.10             9.23             9.16             9.08
setup at SS (ps)             +51.2            +51.2            +38.8            +32.8            +55.2            +81.5
hold at FF (ps)              +8.7             +8.7             +10.0            +9.0             +14.9            +11.4
clock latency SS (ps)        268.0            268.0            291.9            292.7            462.8            490.2
port skew SS (ps)            26.5             26.5             20.6             21.7             33.4             32.4
static IR drop               0.43%            0.43%            0.55%            0.51%            0.85%            0.85%
===========================  ===============  ===============  ===============  ===============  ===============  ===============

The lane's RTL did not change and its layout came out the same. The gate partition's netlist is
new, and against release 1.2's gate rebuilt by the same flow (whose sign-off power, 28.93 mW,
repeats release 1.2's), sign-off's per-cell power gives the cause of its miss: the placer's
repairs of the new netlist add 0.26 mW (4,657 rebuffer and 785 load_slew cells against 4,384 and
762), while flops, clock buffers and logic draw 0.13 mW less, the epsilon bank's clock gate
included. One attempt at the goal was made on a copy of the gate: giving back the setup slack
above 12 ps instead of 20 ps after its clock tree (``power_recovery_margin``) took the flow's setup
at SS from +25.5 to +21.0 ps and sign-off's power from 29.056 to 29.051 mW, 0.005 mW, so it was not
kept. The power goes to the repairs' buffers, which recovery after the tree does not take back.

``make checks`` passed every check but two, both in ``signoff/pending``::

    FAIL 4 nets cross the gate column without a bridge
    FAIL engine_cells: 4 x lane 24614 + gate 45900 + top 22173 = 166529 placed cells, limit 165000

Flat timing gave setup +25.5 ps at SS and hold +9.2 ps at FF in func, flat skew 74.5 / 55.4 /
47.0 ps on core_clk and 67.9 / 46.4 / 36.6 ps on net_clk at SS / TT / FF, and no pin over 120 ps.
The top's hold cells are 9.61% of its cell area, SLVT cells 8.3% of the engine's, and the static
drop of the top and its worse partition 0.987% on VDD and 1.365% on VSS.

ECO revision
------------

The lane's ECO changed 430 of its 738 allowed cells and the gate partition's 564 of 1,377. Both
passed their ECO checks (``make checks-lane-eco checks-gate-eco check-slvt-eco``), with flat
setup +2.2 and +24.2 ps at SS and hold +6.1 ps at FF for each, and hold cells at 2.28% and 2.23%.
Their ECO sign-off gave (setup +20.4 and +32.8 ps at SS, hold +5.6 and +5.5 ps at FF, worst
transition 87.0 and 85.8 ps)::

    SIGNOFF PASS lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gate_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's ECO stopped on its own check::

    eco round 10: setup WNS 41.9 ps TNS 0.0 ps at SS, hold WNS 6.2 ps FF 31.4 ps SS, worst transition 96.7 ps, 9 pins over its limit and 0 over the load limit
    Error: engine.tcl, 265 9 pins are still over the transition limit after 10 rounds

    bus_repeater352/A                      90.00   96.66   -6.66 (VIOLATED)
    bus_repeater364/A                      90.00   96.33   -6.33 (VIOLATED)
    bus_repeater396/A                      90.00   94.68   -4.68 (VIOLATED)
    eco_buffer16862/A                      90.00   94.55   -4.55 (VIOLATED)
    bus_repeater374/A                      90.00   94.18   -4.18 (VIOLATED)
    bridge_receiver1911/A                  90.00   94.00   -4.00 (VIOLATED)

From the fifth round on no round changed a cell. A round starts with the global routes, whose
estimate replaces the extracted parasitics and reads these nets under the 85.5 ps aim. A trial of
``eco/engine.tcl`` that also fed every round the nets that the last extraction found over the
limit stopped on the same nine pins, because none of them has a driver left to grow: every bus
driver is BUFx24 in the base already, the bridge's net is held, and the other two drivers are at
their largest size. The bus bits' first halves are wire-limited. Measured on the routed
databases:

=============  ===============  ===============  ==================================
net            base (um)        ECO (um)         straight run (um)
=============  ===============  ===============  ==================================
bus_bit351     121.2            166.7            115
bus_bit363     168.4            168.4            115
bus_bit373     119.9            160.9            115
bus_bit379     174.7            174.7            115
bus_bit381     170.9            170.9            115
bus_bit395     158.5            158.5            115
=============  ===============  ===============  ==================================

They run over the west edge of lane 2, next to its pin cluster at the die centre, where the top's
M6 and M7 tracks carry the bridges and the lane-to-gate nets, and the router detours them 45 to
60 um in steps between M7 tracks. Two were straight in the base and detoured only when the ECO
resized their repeaters and routed them again. The trial's script change was not kept, since it
changed no result. So release 1.3 has no ECO revision of the top, and ``make checks-eco`` of the
top and the ECO hand-off were not run. This is the third attempt at the top's ECO after release
1.2's, and the miss stands in ``signoff/pending`` (row ``eco-engine-transition``).

Hand-off, and what was not run
------------------------------

``make handoff`` wrote the base revision's 39 files (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode and corner, for every level), and the top's SDC carries the SRAM
derate::

    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

Its ECO half wrote the lane's and the gate partition's 26 files and stopped on the top's missing
ones (``hand-off incomplete: eco``). No ``--release`` run was made, since the gate's power goal and
the top's goals and ECO are open. ``runs/signoff.csv`` holds this run's figures for every level but
``engine_eco``, whose rows are still release 1.1's.
