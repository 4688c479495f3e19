Clock transition at the slow corner
===================================

The clock tree is frozen before the ECO, whose transition limit is 90 ps, so every clock net is
built to at most 85 ps at SS. The clock-tree stage walks the clock network from core_clk through
buffers, inverters and clock gates, writes the worst transition of every net
(clock_slew*.rpt beside the stage's database) and stops when one is over 85 ps. The global-route,
route and final stages repeat the check, the last one on extracted parasitics.

The tree is built to a 55 ps aim at the registers. Each SRAM clock pin is driven by a BUFx12f
beside it, and the wrapper's ICGx5 drives only that buffer. Without the buffer the SRAM clock
nets reached 85 to 104 ps on the first lane tree, because the ICGx5 alone gives about 80 ps into
the 25 fF pin at SS.

==============================  =============  ===========  =================  =================
level and run                   parasitics     clock nets   worst net (ps)     worst SRAM clock
                                                                               pin (ps)
==============================  =============  ===========  =================  =================
lane, first tree, no buffer     placement      634          104.1              104.1 (u_scale)
lane, 70 ps aim, SRAM buffers   placement      639          62.3               55.5 (u_scale)
lane, trial, 55 ps aim          placement      621          59.1               40.6
gate, second routed run         extracted      871          51.5               40.6
gate, SRAMs apart, clean route  extracted      776          57.4               40.3
gate, final                     extracted      763          61.4               40.4
lane, release build             extracted                   54.9
gate, release build             extracted                   59.6
top, release build              extracted                   58.8
==============================  =============  ===========  =================  =================

No clock net passes 85 ps in any run since the SRAM buffers went in. The release rows come
from the final stage's check on the layouts signed off (lane and gate) or sign-off run (top),
which gives the worst net only. The SRAMs' clock pin load is taken from
their typical Liberty.
