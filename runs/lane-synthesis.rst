Lane in synthesis
=================

The first complete lane synthesized at the slow corner to 17,582 cells with the team's script and
the lane's constraints at 1176 ps. Because synthesis only sizes cells until the clock is met, its
slack there says little, so we also ran the same RTL at tighter clocks. At 900 ps it still met.
At 800 ps the worst paths were the outputs of the read-data register against the 400 ps port
budget, and the worst register to register paths were the product stage and the FP32 multiply,
both about 8 ps short::

    Path from u_sequencer.g_stage[1].tag_q[9]$_SDFF_PP0_/QN to g_tree[1].u_tree.product_q[10][14]$_SDFF_PP0_/D:
      starts at 47.833, arrives at 724.047, is needed at 715.673, slack -8.375
    Path from g_tree[0].u_affine.scale_q[3]$_SDFF_PP0_/QN to g_tree[0].u_affine.u_scale.product_q[25]$_SDFF_PP0_/D:
      starts at 8.085, arrives at 714.264, is needed at 706.949, slack -7.315

The first path starts at the gate bit of the fetch tag, which selects between the two weight SRAMs
of a tree for all 256 multiplier inputs.

Two changes followed. The scale SRAM was read four times per row, once for each scale and bias
word of each half row. It is now read twice, with both biases of a tree held for the row, which
added 32 flops. The first version also loaded the hidden bytes into an operand register in the read
cycle and forwarded a value from the input register to meet the 3-cycle hidden delay. No legal
schedule reaches that forwarding path, because the last rows of a step are read last in the next
one. The bytes now go straight from the buffer to the multipliers in the product stage, which
meets the same delay with no forwarding and 128 fewer flops. The product stage is then the
lane's longest, and it still meets 850 ps::

    Path from u_hidden.fetch_slice_q[0]$_SDFF_PP0_/QN to g_tree[0].u_tree.product_q[6][14]$_SDFF_PP0_/D:
      starts at 49.809, arrives at 758.686, is needed at 763.658, slack 4.972

=============================================  =======  =========  =========  ======================
run                                            clock    cells      registers  slack by the estimate
=============================================  =======  =========  =========  ======================
first lane, 32 multipliers                     1176 ps  17,582     4,055      +2 ps
the same                                       900 ps   19,167     4,055      +10 ps
the same                                       800 ps   19,398     4,055      -24 ps (output port)
scale SRAM read twice per row                  1176 ps  17,586     4,087      +12 ps
the same                                       900 ps   19,172     4,087      +13 ps
hidden bytes straight from the buffer          1176 ps  17,527     3,964      +2 ps
the same                                       900 ps   19,639     3,964      +10 ps
the same                                       850 ps   20,047     3,964      +5 ps
read selection split by SRAM pair              1176 ps  17,642     4,093      +6 ps
first lane, 16 multipliers                     1176 ps  14,234     3,663      +22 ps
final lane, 16 multipliers                     1176 ps  13,864     3,637      +18 ps
=============================================  =======  =========  =========  ======================

The last change came from the layout, where the strip under the SRAMs is the lane's only
west-east passage and global routing found more nets crossing it than tracks. The read word of
the i and f SRAMs now passes a register of its own in the west half, so one 128-bit word crosses
instead of two, for 128 more flops.

The cell counts include the five SRAM macros and 311 clock gates. Since the final RTL meets
850 ps, every stage has about 300 ps in hand at 1176 ps by the synthesis estimate. The written
flags and the cycle counters of the lane's assertions were removed as unread in every run, and the
equivalence checker proved each 1176 ps netlist equal to the RTL. Nothing here was placed, and
the figures rest on the estimate of wires and buffers and on the typical SRAM Liberty.
