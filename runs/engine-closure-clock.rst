Top clock skew and scan-enable slew
===================================

The top of the release run (``engine-signoff``) is routed clean and meets setup and hold, but its
sign-off missed port skew on core_clk and the slew limit at SS. These runs rebuild the top from
its placed database (7_detail of the release tree, copied with the release lane and gate) through
the clock trees, routing and fill, on the flow of this record's commits. The lane and gate are the
release layouts and were not rebuilt.

Port skew on core_clk
---------------------

``u_egress.u_skid.head_valid`` was clocked at 542.8 ps at SS against a mean of 452.5 ps over the
336 port registers, so port skew read 90.3 ps against 58.8. The same register was the late end of
the flat skew (132.9 ps). Its clock path in the release database shows why. The builder's branch
from ``clkbuf_3_2_0`` (185, 124 um) ran north along the east side channel to y = 175 um, where
three single-load BUFx4 cells added about 100 ps of delay on the way to u_forward2's clock gate
at y = 193 um. Another level then took the branch back south to y = 114 um, and the last leaf
buffer (``clkbuf_leaf_41``, at x = 184 um) drove head_valid at x = 250.5 um, 66 um away, with one
other register beside the buffer::

    clkbuf_10_4__f_core_clk/Y (BUFx4_ASAP7_75t_R)     503.6
    clkbuf_leaf_41_core_clk/Y (BUFx8_ASAP7_75t_R)     565.2
    u_egress.u_skid.head_valid$_SDFF_PP0_/CLK         577.6   (slew 60.2)

The stage's own estimate had already put the top's registers at 412 to 532 ps, so the far leaf
and the detour were both visible before routing. The flow checked only the partitions' offsets
against the top's mean, not the spread of the top's own registers.

The clock-tree stage now evens out the built tree at a 30 ps skew aim, by skew alone, right after
the tree is built and before the constraints take their reference pin (``even_out_clock_tree``,
which the router's hooks provide). The stage stops when any top register or partition lands more
than 40 ps off the top's mean. By the stage's estimate the top's registers then span 475 to 507 ps
at SS. The partitions keep their balancing from their records (offsets -10 to +24 ps at SS).

Slew at SS
----------

Only 2 of the release's 12 pins over 120 ps were on the scan-enable tree. The rest were 8 pins on
3 ingress data nets in the west middle channel and 2 bus nets (``bus_half88``, ``bus_half66``).
Every one of them was a detour by the router. A net spanning 25 um was routed 84 um long on M6 and
M7 (``net6455``, driven by a BUFx2, 143.7 ps at ``_10760_/A``), and the tree's branch into
``load_slew11455`` spanned 50 um and was routed 96 um long. The flow's own check reads only the
scan-enable tree, so it saw none of the data nets, and it read 124.9 ps where sign-off reads
128.6 ps at the same pin.

We compared the figures on the release database pin by pin:

* Via resistance and derates are not where they part. Extraction with the via values that
  sign-off sets gives the same slews as without, and both sessions read the same SDC derates.
* The flow's extraction reads 1 to 3% under sign-off's extraction of the same layout (124.9
  against 128.6 ps, 84.1 against 86.2 ps).
* The estimates part far more. The platform's ``setRC.tcl``, which every read of the constraints
  sources again, prices every signal wire at averaged values, and on the global routes it put
  ``bus_half88`` at 147.4 ps against 131.6 extracted. By the extraction rules the same route read
  133.2 ps. The estimates now use the rules (``estimate_by_rules``).
* On the global routes the flow did see the data nets: ``_10760_/A`` read 151 ps there. The top
  sized drivers up and then repaired hold, which sized 775 drivers back down, and never looked
  again.

The global-route stage now repairs setup and hold first and sizes drivers after, for up to eight
rounds, at an aim of 85 ps. A net that the largest driver leaves slow gets a repeater halfway out
to its far loads, and a repeater whose loads all lie in one region joins it (egress's region
keeps out every other cell, which left the reset repeaters of egress at x = 186 um, 93 um from
their loads at x = 279 um).

The scan-enable tree is now planned from the scan_en pin, level by level as before, but no
repair runs on it. With the case lifted, repair had chained BUFx2 cells across the die (the
release tree was 23 levels deep) and sized tree buffers down. A branch over 55 ps by the estimate
gets a repeater of its driver's cell halfway out, and the tree is then held.

Post-route repair with a 30% slew margin was tried in run 1 and dropped: it found 504 slew misses,
inserted 545 buffers and resized 665 cells, and the incremental detailed route ended at 3,259
markers in the middle channels.

Runs
----

Runs 1 and 2 start from the release's placed top, and runs 3 and 4 from run 2's clock-tree stage,
since their changes come after it. All were built by make on four threads.

=====  ===========================================================================================
run    content
=====  ===========================================================================================
1      tree evened out, planned scan-enable tree, estimates by rules, sizing after hold repair,
       and a post-route repair at 84 ps (dropped, 3,259 markers)
2      as 1 without the post-route repair
3      as 2, with eight sizing rounds and repeaters halfway out on the global routes
4      as 3, with repeaters joining their loads' region (the committed flow)
=====  ===========================================================================================

=====================================  ==============  ==============  ==============
figure                                 release         run 2           run 4
=====================================  ==============  ==============  ==============
port skew core_clk SS (ps)             90.3            10.0            12.5
port skew core_clk TT (ps)             60.0            9.6             7.0
port skew core_clk FF (ps)             42.2            11.6            9.3
port skew net_clk SS / TT / FF (ps)    35.2 / 29.8 /   31.7 / 23.3 /   32.0 / 23.5 /
                                       26.2            19.2            19.4
flat skew core_clk SS / FF (ps)        132.9 / 58.4    74.2 / 35.7     74.9 / 35.9
flat skew net_clk SS / FF (ps)         53.0 / 40.6     55.3 / 32.8     55.3 / 32.7
top registers at SS, estimate (ps)     412 to 532      475 to 507      475 to 507
pins over 120 ps at SS                 12              69              28
pins over 90 ps at SS                  253             216             262
worst slew at SS (ps)                  143.6           164.3           242.5
scan-enable tree worst at SS (ps)      128.7           86.2            94.8
setup func SS (ps)                     +73.0           +28.1           +28.1
hold func FF (ps)                      +16.7           +17.3           +19.4
=====================================  ==============  ==============  ==============

The skew and slack figures are from sign-off (``--only slack,electrical,clocks``) and the flat check
(``make check-timing-engine``), which has no TT corner. The counts over 90 ps and the scan-enable
tree's worst pin were read in a session of their own on sign-off's SS parasitics with scan_en's
case lifted, as sign-off's electrical check does (on the release it gives the same 12 pins and
143.7 ps). Run 3 stopped at the routing stage's clock check (one net at 85.9 ps against the flow's
85 ps) and was not signed off. The flow's extraction after its detailed route read 19 pins over
120 ps, worst 132.1 ps.

Clock skew is closed. Port skew passes at every corner with 18 ps of margin or more (46 ps on
core_clk), and the flat skew of every domain is under 75 ps at SS. Sign-off reports that the two pending port-skew rows no longer
match a failure.

The slew limit is not met. On the global routes, runs 3 and 4 read no pin over 120 ps by the
extraction rules. The misses come from the detailed router's detours in the congested east side
channel and middle channels, and they fall on different nets in each run:

* run 2: the core reset's branch into egress's AO332 gates at x = 279 um, driven from x = 187 um
  through 117 um of wire (164.3 ps at ``_11832_/A1``).
* run 4: ``rebuffer8915`` (BUFx4, x = 183 um) to ``rebuffer5667``, 46 um apart in the east side
  channel and routed 137 um long (242.5 ps). The reset branch is at 138.9 ps.

The scan-enable tree is the same in runs 2 and 4, and its worst pin moved from 86.2 to 94.8 ps
with the routing alone. A fix that holds must either give the east side channel more room or
resize the drivers of the few nets over the limit after detailed routing, in a round small enough
for the router to finish (run 1 shows the limit).

Setup at SS fell from +73.0 to +28.1 ps. The worst path is now ``net_in_valid`` to the clock gate
of network stage 1, whose budget counts from the mean net_clk arrival, which rose from 387 to 442
ps at SS.

The stage's new stop was seen failing on the release's clock-tree database, with the stage's own
lines run on it in a scratch session: "a partition's flops or a top register are clocked 82.8 ps
off the top's mean". On the rebased flow the clock-tree stage gives run 2's figures again.

Not checked
-----------

DRC, LVS, IR, the GDS merge, gate-level simulation and the rest of sign-off were not run on these
layouts, and the top's views were not written. The runs use the release's placement, not the
resized mesh and pins of the IR closure, which reshuffle the top's placement, so the slew misses
will fall elsewhere on the next build.
