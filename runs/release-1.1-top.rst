Release 1.1 top: the gate without kept repair, and the top with and without it
==============================================================================

Each run here built the top on eight threads from main with the release 1.1 trial's flow and
settings (bus stage 1 ahead of net_clk's mean, 16 ps of hold margin on the global routes, no
repeater chains on nets under 20 um), against the trial gate built without the placer's kept
repairs (43,742 placed cells, gate sign-off setup +22.6 ps, hold +8.6 ps, structure passed once
the stitched scan_out ports' old nets were renamed) and release 1.0's lane. Their logs and
databases were read on the build machine and are not kept.

The top with the placer's repairs kept (tk)
-------------------------------------------

The clock tree stage stopped on its own check, as in the trial::

    top registers at the slow corner: 439.4 to 535.4 ps, mean 482.2 ps
    Error: engine_cts.tcl, 441 a partition's flops or a top register are clocked 53.1 ps off the top's mean

The early end is egress's word registers (u_egress.g_word[2], 439.4 ps), whose clock gate the
builder hung on a leaf two buffers above them. The late end is the sequencer's and return
stage's registers by the die's centre (526 to 535 ps), which the builder reached through chains
of five to six BUFx4 cells on one spot (clkbuf_7_3_0 to clkbuf_11_0 at 109, 169 um). Evening
out the tree by skew changed nothing (237.4 ps before and after by the builder's estimate).

The top without kept repair (T2)
--------------------------------

The clock tree stage passed (top registers 478.9 to 532.0 ps, partitions within 13.7 ps) and
bus stage 1 moved up one level, to a lead of 14.3 ps at FF (a second move would have led by
40.6 ps at SS, over the 35 ps cap). The top held 16,710 cells at the clock tree stage and
17,863 at the end, with 1,819 hold cells, against 22,890 and 4,518 in release 1.0. Global route
gave +47.6 ps and hold +6.4 ps at FF, detailed routing +63.0 ps. The slew stage then did not
converge: each round left two nets over 105 ps, and its buffers landed up to 74 um from their
aim in the full channels (utilization 94%), so later rounds buffered the same wires again. In
its first round the legalizer moved 83 cells over 12 rows, one new buffer by 73.8 um. A
configuration path to u_lane2 passed through five such buffers and ended at +0.03 ps, and
the finish stopped on the scan-enable net of u_egress.u_command's clock gate at 146.2 ps. Of that
gate's 58 registers 14 stand west of the gate column and 44 east of it, so their centre, where
the clock tree stage puts the gate, lies over the gate partition, and the gate was legalized
into the west side channel (110.6, 140.4 um), 73 um from the leaf buffer that drives its
scan-enable pin and fifteen others.

Run TA repeated T2 with setup repair that moves no cells, and with a slew stage that takes out
a buffer legalized over 10 um from its aim and undoes a resize moved that far. Setup stayed at
+61.5 ps, but 21 nets were left over 105 ps (worst 200.5 ps), and the same clock gate's
scan-enable pin read 154.1 ps. The clock gate had not been moved by repair but by the clock tree
stage, as above.

Neither top without kept repair can be signed off, and with the kept repairs the top's tree
does not close against the new gate's views. The release 1.1 base therefore keeps release
1.0's gate, and the top keeps its placement repairs.

Release 1.0's gate and lane, the top with kept repair (A1)
----------------------------------------------------------

Against release 1.0's partitions the tree closed (top registers 436.1 to 490.1 ps, mean 458.0
ps at SS, partitions within 7.2 ps). Bus stage 1's clock gate moved up three levels, to a lead
of 31.9 ps at SS and 11.5 ps at FF, and a fourth move (66.0 ps at SS) was undone. The top held
20,846 placed cells with 2,473 hold cells (7.02% of its cell area) and closed in the flow at
+62.0 ps and +6.9 ps at FF. Its sign-off, stopped once these were read, failed two items::

    fail slew/func/SS: 1 pins over; worst _14594_/A 0.1205 ns (at most 0.12)
    fail port_skew/func/SS/net_clk: 0.057113 ns (at most 0.05), u_net_stage2.u_data.q[228]$_SDFF_PP0_/CLK at 0.4952, mean 0.4381; 106 of 1026 port registers over

The slow pin is a bus net, bus_repeater368 (BUFx4, fixed in its row) driving 133 um of M7 to
stage 2's NOR2x1 at the south edge; the slew stage could not touch it, because it sized no
fixed cell. It now gives a fixed cell a faster threshold of the same footprint. The port skew
is the stage 1 lead itself: the port registers' mean falls with it, and stage 2's registers are
left late. A lead that helps hold at FF (11.5 ps) costs 32 ps at SS, more than the 50 ps of
port skew leaves, so the base of run release-1.1-base builds no lead, and bus stage 1's hold is
met by padding at 16 ps of margin as before.
