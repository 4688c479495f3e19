Release 1.1: the top against the recovered partitions, second series
====================================================================

Run ``release-1.1-integration`` (rows ``release-1.1-integration-parts`` and ``-top`` of the run
table): ip7 rebuilt the recovered lane of run ``release-1.1-recovery`` (ip6) with one change at
its output ports, and took the lane and the gate partition of ip6 through their whole sign-off and
their ECO revision. Runs T5 to T7 built the top against them on eight threads, with the changes of
the top's flow. The partitions passed every check of their sign-off but the record and, in the
gate, the power goal, which it missed by 0.008 mW. No top against them kept every net under 120
ps, so release 1.1 stays on release 1.0's partitions. The logs and databases were read on the
build machine and are not kept.

The changes
-----------

=====  ====================================================  =====================================
run    change                                                where
=====  ====================================================  =====================================
ip7    ip6's settings (``collapse_inverter_pairs``,          ``flow/lane.tcl``; the gate keeps
       ``setup_repair_failing_only``,                        ip6's settings, and its final DEF
       ``scan_enable_strong_reach`` 40, BUFx6f               is byte-identical to ip6's
       scan-enable leaves), and a hold buffer that drives
       an output port takes the port buffer's master
       (``strong_port_drivers``)
T5     setup repair on the global routes without             ``flow/engine_route.tcl``,
       buffering (T3); a fixed bus repeater may take a       ``flow/engine_slew.tcl``,
       wider master where the sites beside it are free       ``flow/engine.tcl``
       (T4); bus repeaters are BUFx6f instead of BUFx4
T6     T5, and the slew stage runs eight rounds instead of   ``flow/engine_slew.tcl``
       six, the last two sizing drivers only
T7     T6, and a slew buffer that legalization moves more    ``flow/engine_slew.tcl``
       than 12 um from its planned place is taken out
       again
=====  ====================================================  =====================================

Only ``strong_port_drivers`` is committed (off unless a level sets it). The rest of these
settings and changes are not, so main still builds release 1.1's layouts.

Port drivers of the lane
------------------------

In T3 and T4 the lane's ``cfg_read_data[119]`` port read 111.7 to 119.9 ps at the top. The lane
of ip6 drives 29 of its 264 output ports from a BUFx2 hold buffer, which hold repair on the
global routes put between the port buffer and the pin (release 1.0's lane drives every output
from its BUFx4 port buffer)::

    lane ip6:  output BUFx4_ASAP7_75t_R 235, hold BUFx2_ASAP7_75t_R 29
    lane ip7:  port drivers: 29 hold buffers take BUFx4_ASAP7_75t_R

With ``strong_port_drivers`` such a buffer takes the port buffer's master after each hold repair.
No lane port was over 105 ps in T5 to T7.

Partitions, whole sign-off
--------------------------

``make signoff-lane``, ``signoff-gate``, ``eco-signoff-lane`` and ``eco-signoff-gate`` on ip7's
lane and ip6's gate, with the ECO allowances taken as 3% of these bases' placed cells (738 and
1,376). Every check passed but the record, whose figures are release 1.1's, and the
goals, where the lane met both goals and the gate its cell goal, so sign-off asked for their
pending rows to be removed::

    SIGNOFF FAIL lane (not signed off): 26 passed; failed: goals, record
      placed_cells 24614 (at most 25000); cell_power_mw 4.7871 (at most 4.8)
    SIGNOFF FAIL gate (not signed off): 26 passed; failed: goals, record
      cell_power_mw 9.1283 (at most 9.12)
    SIGNOFF FAIL lane_eco (not signed off): 28 passed; failed: record
    SIGNOFF FAIL gate_eco (not signed off): 28 passed; failed: record

===========================  ===============  ===============  ===============  ===============
figure (sign-off)            lane 1.1         lane, ip7        gate 1.1         gate, ip6
===========================  ===============  ===============  ===============  ===============
placed cells (goal)          28,218           24,614 (25,000)  52,358           45,872 (47,000)
cell area (um2)              3,889.5          3,787.0          6,732.2          6,506.6
power (mW)                   21.88            21.86            28.95            28.96
standard-cell power (mW)     4.80             4.79             9.12             9.13
setup at SS (ps)             +52.7            +51.2            +22.3            +35.4
hold at FF (ps)              +10.1            +8.7             +8.9             +8.1
worst transition at SS (ps)  113.7            113.3            95.4             104.4
ECO cells (allowed)          105 (846)        430 (738)        79 (1,570)       477 (1,376)
ECO setup / hold (ps)        +52.7 / +5.5     +20.4 / +5.6     +22.3 / +5.0     +15.9 / +5.2
ECO worst transition (ps)    81.8             87.0             80.0             85.6
===========================  ===============  ===============  ===============  ===============

The lane's ECO (158 cells added, 271 resized, 1 moved) lost setup in its first round (-1.9 ps in
the flow), won it back in the next rounds without a setup repair, and ended at +2.2 ps in the
flow and +20.4 ps at sign-off.

The top
-------

=====  ===================================  ================================================
run    slew stage                           result
=====  ===================================  ================================================
T5     six rounds: 144, 49, 20, 10, 12, 7   20,946 cells; 8 nets left over 105 ps, four
       nets over 105 ps                     over 120 ps (167.9, 160.4, 129.3, 121.0 ps);
                                            hold at FF +1.4 ps in the flow
T6     eight rounds, the last two sizing    3 nets left, 167.0, 161.7 and 121.0 ps; hold at
       only                                 FF +1.3 ps
T7     eight rounds: 144, 55, 6, 5, 4, 2,   2 nets left, 130.6 and 116.0 ps; the stage
       2, 2 nets over 105 ps; 12 buffers    stopped on hold at FF, which its sizing took
       taken out again                      from +6.5 to -2.8 ps
=====  ===================================  ================================================

T5 and T6 are the same up to round 5, since the stage is repeatable at a fixed thread count.
Three of the four pins over 120 ps were the inputs of slew buffers that round 5 added to nets
from the ingress unit's configuration registers to logic by the east lanes. Their drivers,
BUFx24 buffers of the placer's repairs in the west side channel, could not be sized further.
The stage plans a buffer halfway between the driver and the far loads, which for these nets lies
over the gate column, and the legalizer found no free site nearer than the far side: the
placement log of round 5 gives slew_buffer16786 a move of 47.4 um, and every earlier round moved
one of its buffers 39 to 47 um. On the routed database::

    net net1882, driver rebuffer1882 BUFx24_ASAP7_75t_SL at (109.5, 132.7 um), one load, 186.3 um of wire
    load slew_buffer16786 at (188.6, 119.2 um)

The driver's wire, 79 um across and 13 um up, was routed on M7 up to y = 150 um, over lane 2 and
back. In T7 a buffer moved so is taken out again and its net left to sizing.

With the displaced buffers taken out (T7), far fewer nets were left after the first rounds, but
the same driver was left with its load, a gate in the east side channel at (191.1, 120.5 um),
over 179 um of wire, 130.6 ps at the pin. The stage's sizing had meanwhile made a scan path in
the ingress unit too fast (a BUFx3 repair buffer taken to LVT), whose capture register is clocked
62 ps after its launch register at FF::

    slew repair at fast: setup 314.6 to 314.6 ps, hold 6.5 to -2.8 ps
    Error: engine_slew.tcl, 482 hold at fast fell from 6.5 to -2.8 ps

So the cause of the misses is not the slew stage but the wires across the gate column, which the
router detours round the crowded centre once the top's repairs have filled it, and the later
tree, which leaves the top's hold at FF within a few ps. These were not found in release 1.1's
top against release 1.0's partitions, whose slew stage finished in three rounds.

Against the recovered partitions the top's tree is about 40 ps later than release 1.1's (top
registers 471.3 to 528.4 ps at SS against 436.1 to 490.1 ps, and the lanes' clock pins 243.7 ps
against 195.4 ps), and the flow's hold at FF after the slew stage is +1.3 to +1.4 ps, against
+8.4 ps in release 1.1. The bus repeaters as BUFx6f left no bus net over 105 ps (T4 had three,
up to 122.0 ps).

What was not run
----------------

No top of this series reached sign-off, and flat timing of the engine was not run on them.
ip7's lane and ip6's gate were not built into a whole engine, so neither the engine's cell count
(4 x 24,614 + 45,872 + 20,946 = 165,274 with T5's top) nor its power was measured by sign-off.
