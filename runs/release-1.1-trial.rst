Release 1.1 trial: placement without kept repair, and bus stage 1 ahead of its clock
===================================================================================

Release 1.1 is to recover the cells that the layout adds at every level, and to bring the top's
hold cells under 10% of its cell area. This run built the lane and the gate to GDS from main
c6cd934 with the trial settings below (make -j2, lane and gate on four threads each), ran the
gate's whole sign-off on the result, and took the top as far as its clock tree stage, where it
stopped. Its settings are not switched on in the committed level files, so main still rebuilds
release 1.0's layouts. The flow code that they need is committed and does nothing until a level
sets them.

Trial settings
--------------

=========  ============================================  ==================================
level      setting                                       purpose
=========  ============================================  ==================================
gate       ``place_keep_resize_overflow 0``              undo the placer's timing repairs
top        ``early_clock_gates`` (stage 1, net_clk,      clock bus stage 1 ahead of the
           20 ps) and ``early_clock_cap 35``             mean, against net_in's 0 ps minimum
top        ``route_hold_margin 16`` (was 25)             fewer hold cells on global routes
top        ``split_min_reach 20``                        no repeater chains on short nets
=========  ============================================  ==================================

The gate
--------

Without the kept repair the gate's placed standard cells fell from release 1.0's 52,358 to
43,742, under the 47,000 goal. The gate's sign-off (run on this build, not a release run):

=======================  ==============  ==============
figure                   release 1.0     trial
=======================  ==============  ==============
placed cells             52,358          43,742
cell area (um2)          not in record   6,441.7
setup at SS (ps)         +22.3           +22.6
hold at FF (ps)          +8.9            +8.6
power (mW)               29.0            28.83
cell power (mW)          9.12            8.99
hold cells               1,615 (1.85%)   1,750 (2.17%)
=======================  ==============  ==============

Sign-off's verdict was FAIL on two checks. The record check failed on the changed figures,
which is expected before ``runs/signoff.csv`` is recorded again. The structure check failed::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Release 1.0's gate passes this check with the same scan stitching. The placed database shows
the cause. Stitching moves each scan_out port onto its chain's last net, and the port's old
net keeps its loads and its name::

    - scan_out[0] + NET _05109_ + DIRECTION OUTPUT + USE SIGNAL
    - scan_out[0] ( _70337_ Y ) + USE SIGNAL ;

The routed DEF, which sign-off reads, still holds both (the port on net51611, and a net named
scan_out[0] driven by buffer _70337_), and sign-off takes the net of the port's name as the
port's, so the port has two drivers. The flow's own Verilog names that net net_scan_out_0_. The next run renames
the old net as the port leaves it. Release 1.0's lane and gate were not examined for the same
name after stitching, so whether the rename moves their layouts is not known.

The lane was built with release 1.0's settings and came out at 28,218 placed cells with 1,219
hold cells (2.53%), the same counts as release 1.0.

The top
-------

The top's clock tree stage ran with the trial gate's views and stopped on its own check::

    top registers at the slow corner: 439.4 to 535.4 ps, mean 482.2 ps
    Error: engine_cts.tcl, 441 a partition's flops or a top register are clocked 53.1 ps off the top's mean

The tree builder left core_clk's tree at 237.4 ps of skew by its estimate, and evening out
the tree did not bring it down, against 40 ps allowed around the mean. The partitions' offsets were within 14.3 ps. The gate's view gives a slow-corner
insertion of 296.0 ps, and the top's tree is built against it, so the next step is to compare
the trees built against release 1.0's gate view and against this one.

Before it stopped, the stage measured the bus stage 1 lead on net_clk's mean, which is the
cause of about 2,000 of the top's hold cells in release 1.0::

    u_net_stage1.u_data.u_clock_gate.u_icg: 512 registers, lead 1.8 ps slow, 1.2 ps fast
    u_net_stage1.u_data.u_clock_gate.u_icg: clock moved up to clknet_3_1__f_net_clk, lead 20.7 ps slow, 9.8 ps fast
    u_net_stage1.u_data.u_clock_gate.u_icg: clock moved up to clknet_2_0_0_net_clk, lead 30.0 ps slow, 13.9 ps fast
    u_net_stage1.u_data.u_clock_gate.u_icg: a move up to clknet_1_0_0_net_clk would lead by 58.5 ps slow, undone

So two levels give 13.9 ps of lead at FF, short of the 20 ps aim, within the 35 ps cap at SS.

What was not run
----------------

The lane's, the top's and the ECO revision's sign-off, the flat checks and a release run were
not run on this trial. The cell-count check of the whole engine (four lanes, the gate and the
top against 165,000) is not written yet. Earlier attempts on the lane without kept repair
(runs lane18, lane21 and lane8b) are known only by their figures, since their logs were lost
with the build machine: 21,400 to 24,300 cells before routing, then 79 and 345 route shorts
in the pin strip under the f and z SRAMs, and a routed lane of 25,786 cells with a scan-enable
net at 381.7 ps. These misses stand in ``signoff/pending``.
