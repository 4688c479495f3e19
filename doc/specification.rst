kalsilite-lstm specification
============================

kalsilite-lstm is the recurrent-layer engine of a language-model inference accelerator.
It runs one layer of a scalar-memory LSTM with exponential gating: four heads of 64 rows
(hidden size 256), for two interleaved streams, with the weights resident in on-chip
SRAM. A chip carries twelve engines, one for each recurrent layer. The engine is built
in ASAP7 and runs at 850 MHz (1176 ps) on ``core_clk`` at the slow corner.

The engine has three levels. Each head has its own hardened lane, placed four times. One
gate partition does the nonlinear update for all four heads. The top joins them and adds
the ingress and egress ports, the configuration decoder, the sequencer, the
hidden-vector return and the two pipeline stages of the network bus.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``lstm_engine``
     - 1
     - ingress, registers, sequencer, egress, forward and return stages, network stages
   * - head lane
     - ``lstm_lane``
     - ``u_lane0`` to ``u_lane3``
     - recurrent weights of one head, 32 multipliers, scale and bias, hidden buffer
   * - gate partition
     - ``lstm_gate``
     - ``u_gate``
     - projections, stabilizer, cell and normalizer state, hidden output, group
       normalization

What is seen at the ports and registers is specified in the interface document
("Interface of kalsilite-lstm"). The bit-level arithmetic is in "Arithmetic of the
engine". This document gives the structure, the schedule, the sizes and the margins
behind them.

Data flow
---------

For head h, row r, stream s and step t, with gate g in {i, f, z, o}, the lane of head h
computes the pre-activation

    pre_g[r] = scale_g[r] x (sum over j of W_g[r][j] x hq[j]) + bias_g[r]

from its INT8 recurrent matrix W_g, the stream's previous INT8 hidden vector hq of the
same head, and the BF16 scale and bias of the row. The 1/127 of the INT8 hidden scale is
folded into scale_g, and the weights follow the 8-bit quantization of "Hardware
Architectures for Deep Learning", chapter 2, section 2.3.2. The gate structure follows
section 2.1.1, with an exponential input and forget gate.

The gate partition adds the BF16 input projection p_g[r] and keeps a log-domain
stabilizer m, so that the exponential gates cannot overflow:

* a = pre_f + (p_f + m_prev), i = pre_i + p_i, m = max(a, i);
* one of a - m and i - m is exactly zero, so a single ``exp(-|a - i|)`` gives both
  i' = exp(i - m) and f' = exp(a - m);
* z = tanh(pre_z + p_z), o = sigmoid(pre_o + p_o);
* c = f' c_prev + i' z, n = f' n_prev + i', h = c x (o x recip(n)).

hq = sat(round(127 h)) returns to the lane, since ``|c / n| <= 1`` and 0 < o < 1. After the
step, the 64 values of h of each head are normalized to zero mean and unit variance
(group normalization, without affine, which the next layer's projection absorbs) and
leave as BF16. The first step of a sequence uses hq = 0, c = n = 0 and a = -inf, so for
any i other than -inf and NaN, m = i, i' = 1, f' = 0 and n = 1 whatever the state memory
held.

Floating-point addition is not associative, so the order of evaluation above is part of
the specification. The reference model (``model/lstm_model.py`` with
``model/lstm_numerics.py``) follows it bit for bit, and so does the RTL.

Schedule and throughput
-----------------------

Each lane has two trees of 16 multipliers (``LANE_MULTIPLIERS`` = 32). Tree A reads the
i and then the f weight SRAM, tree B the z and then the o SRAM, one 16-byte word per
cycle each. A row of four gates is 4 x 64 = 256 products, so it takes 8 cycles, and a
step of 64 rows takes 512. The parameter also builds 16 multipliers (trees of 8, half a
word per cycle, 16-cycle rows, 1024-cycle steps). Step time is 16,384 divided by the
multiplier count.

All four lanes run the same step of the same stream, lane k starting 2k cycles after
lane 0. The gate partition therefore gets one row every 2 cycles in the order of the
lanes, with no arbitration. Steps start on even cycles, so every row reaches the gate on
one cycle parity, and the gate reads its state memories on even cycles and writes them
on odd ones.

The sequencer starts a step from fixed offsets, given in the interface document
(Schedule). The step notice reaches the gate partition 20 cycles before lane 0's first
row, which leaves time to read the state and the projection and form p_f + m_prev before
the row arrives. Each lane issues its first weight reads in the cycle after its own step
start, so its first product follows 3 cycles later and nothing is held across a stop.

Recurrence loop
~~~~~~~~~~~~~~~

One stream cannot start its next step before lane 0 holds the whole hidden vector of
the previous one. The loop from a lane's last product of a step until that row's hidden
value can enter the lane's operand registers is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - lane: last product register to pre-activation output (tree 2, accumulate 1,
       int to FP32 1, scale 2, bias 2, output register 1)
     - 9
   * - top: forward stage
     - 1
   * - gate: input port to hidden output (``GATE_DELAY``, budget 26)
     - 22
   * - top: return stage
     - 1
   * - lane: input register, buffer write and operand register
     - 3
   * - total, against 40
     - 36

The gate's own chain is serial: input register 1, the two adds 2, a - i and the max 2,
exp 3, the n update 4, reciprocal 4, o x recip(n) 2, times c 2, INT8 rounding 1 and the
output register 1, which is 22 cycles of its 26, and the RTL meets it exactly. It fits because p_f + m_prev is formed
ahead of the row and one exp serves both gates. c updates beside n, and tanh and sigmoid
run beside the stabilizer.

With the loop fixed, the distance between two starts of one stream is

    511 + 9 + 1 + GATE_DELAY + 1 + 4 = 526 + GATE_DELAY

cycles, rounded up to even (``RESTART_CYCLES`` in ``rtl/lstm_pkg.sv``). With the gate's 22
cycles this is 548, and at the budget of 26 it would be 552, the required figure for one
stream alone. With two streams ready, steps
alternate and start every 512 cycles, so each stream restarts every 1024 cycles, far
beyond the loop. The testbench measures both (``FIGURE step_cycles`` and
``FIGURE single_step_cycles``), and sign-off holds them to 512 and 552.

Memories
--------

All 28 SRAMs are the platform's fakeram macros. Each sits behind a wrapper with its own
clock gate, enabled by the chip enable, and has a behavioural model of our own in
``macros/``, because the platform's models OR the written data into the old word or are
empty. Their pins are on the left edge in M4, their obstructions cover M1 to M4, and only
a typical Liberty exists. Sign-off therefore derates them by 10%, and every timing figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Count
     - Macro
     - Size (um)
     - Organization
   * - lane
     - weights i, f, z, o
     - 4
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - word 4r + k holds columns 16k to 16k + 15 of row r
   * - lane
     - scales and biases
     - 1
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - word 2r the four scales of row r, 2r + 1 its biases
   * - gate
     - c, n, m state
     - 2
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - bank b holds heads 2b and 2b + 1, address {stream, head bit, row}
   * - gate
     - input projections
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one per stream and buffer, address {head, row}
   * - gate
     - normalization buffer
     - 2
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - ping-pong by step, two FP32 values of h per word

The hidden vectors stay in flops in each lane: for each stream, the vector that the
running step reads and the one that returning hidden values fill, 4 x 64 INT8 in all.

Each weight SRAM is read on half the cycles of a step (four words of its gate, then four
of the other gate of its tree). The scale SRAM is read twice per row. Each state bank
sees two reads and two writes every 8 cycles, and each projection buffer one read every 2
cycles while its step runs. Configuration loads and reads reach the SRAMs only while the
engine is stopped, so they never meet a step on a port.

Clocks, resets and test
-----------------------

``core_clk`` (1176 ps) runs everything but the network stages, which run on ``net_clk``
(1000 ps). The two are asynchronous and no data passes between them, so there is no
synchronizer on data. The block's SDC writes no exception between them, so that a path
that crept in would be timed, and the chip's SDC can declare them as asynchronous groups.
In scan shift both run at 100 MHz.

Each reset pin goes through a two-flop synchronizer of its own domain in the top. Every
register has a synchronous reset, because ASAP7's scan flops have none, so a reset takes
effect two edges after the pin falls, with the clock running. The reset is ORed into
every clock gate's enable, since a bank behind a closed gate (a stalled egress register,
for example) would otherwise keep its value through reset and power up unknown.

Every register bank and every SRAM is clock-gated with the kit's integrated clock gates,
whose test enable is ``scan_en``. This includes the gate partition's copy of NORM_EPS, whose
gate opens when the copy differs from the top's register. Only valid, state and counter bits,
which change nearly every cycle, are clocked straight from a clock port, 322 of the engine's
27,180 flop bits at synthesis (run ``release-1.3``, counted by ``scripts/clock_port_flops.py``). A gate that drives an SRAM clock pin (25 fF) is an
ICGx5, so that its edge stays within 85 ps at the slow corner. All flops are scan flops,
stitched by location after placement, one clock domain per chain and at most about 1000
flops per chain. Each partition's chains reach the top's scan ports.

The clock trees are planned rather than left at their defaults. The partitions' insertion
delay is budgeted and the top's tree is built to match, so skew stays within 100 ps per
domain across the hierarchy in flat timing. SRAM clock pins are clocked at least 20 ps
ahead of the registers that launch into them, so the macros' 50 ps hold is met mostly by
skew rather than by buffers, and hold is repaired with 5 ps of margin at both corners.
Every clock net is built to at most 85 ps of transition at the slow corner, since the
tree is frozen before the ECO's 90 ps limit.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

Each partition's tree is built to a fixed insertion delay from its clock pin to the mean of its
flops, and its clock-tree stage stops if the tree misses it. The top's tree is built so that its
own registers, and every partition's flops through the partition's budget, are clocked within a
band of the top's figure. A partition rebuilt for another reason, such as power or cell count,
therefore moves neither the top's tree nor the hold margins that the top was closed with.

.. list-table:: Clock latency budget, ps (placement estimates at the clock-tree stage)
   :header-rows: 1

   * - Level
     - SS
     - FF
     - Tolerance (SS, FF)
   * - lane, pin to flops
     - 270
     - 145
     - 10, 6
   * - gate partition, pin to flops
     - 305
     - 165
     - 10, 6
   * - top registers, from ``core_clk``
     - 465
     - 250
     - 20, 12

The top's tree clocks the gate's pin and the lanes' pins earlier by their budgets, so the gate's
pin is reached about 165 ps and the lanes' about 200 ps after ``core_clk`` at SS, and every
partition's flops must land within 40 ps of the top registers' mean. Release 1.1's top stood at
458.0 and 248.4 ps against release 1.0's partitions (run ``release-1.1``). Built against the
recovered partitions without the crossing plan it came out at 499.3 and 264.7 ps (run
``release-1.1-integration``), which this budget refuses. The partitions' figures hardly moved
(lane 262.6 to 269.5 ps, gate 294.3 to 295.0 ps routed), so the late tree was the top's own, and
came from trunk buffers legalized into the crowded centre of the side channels.

Release 1.3's top (run ``release-1.3``) stands at 475.7 and 252.9 ps by the tree stage's
estimate, with the registers from 445.0 to 500.6 ps at SS, the gate's pin at 179.0 ps and the
lanes' at 204.9 to 207.0 ps, and every partition's flops within 1.7 ps before and 7.3 ps after
the top registers' mean. Clock gates whose registers stand more than 30 ps ahead of the mean get a
delay buffer ahead of their clock pin. The tree left egress's word banks, whose gates hang off a
trunk leaf beside them, 42.5 ps ahead, and three of them took one. The routed tree reads 490.2 and
262.2 ps at sign-off, 5.2 and 0.2 ps past the band, which the stage judges on its estimate alone.
The mean moved by up to 26 ps between builds whose placements differed (449.8 ps in release 1.2's
try B4). A later tree costs hold cells at the ports, whose minimum input delay is 0, so the budget is kept and not widened.

Floorplan
---------

.. code-block:: text

                  net_in (north), clocks and resets at the centre
    +----------------------------+---------+----------------------------+
    | lane0 (R0)                 |  gate   | lane2 (MY)                 |
    |              pins SE ->    | state   |    <- pins SW              |
    |-- west mid channel --------| logic   |-------- east mid channel --|
    | ingress west               | band,   |                egress east |
    |              pins NE ->    | pins    |    <- pins NW              |
    | lane1 (MX)                 | proj    | lane3 (R180)               |
    +----------------------------+---------+----------------------------+
                  net_out (south)

The lanes sit west and east of a full-height gate column, so each lane is one channel
away from the gate. A lane's pins are clustered at one corner and its copies are
mirrored, so all four clusters and the clock pins meet at the die centre beside the
gate's logic band. Inside a lane the four weight SRAMs stand in a row along the side away
from the pins, in pairs facing each other across a tree column (i MY, tree A, f R0, z MY,
tree B, o R0). The hidden buffer, the FP32 stage and the scale SRAM lie in a strip along
the pin side. The gate partition keeps its state SRAMs at the north end and its
projection SRAMs at the south end, pins facing inward, and its logic and pins in the
middle band and in the gap between the state SRAMs. The top's own logic lies in channels
of at most 12 um: ingress at the west end of the west mid channel, the decoder,
sequencer and loop stages by the centre, egress at the east end, bus stage 1 along the
north edge and stage 2 along the south edge, each bus bit re-buffered in a mid channel
and routed on M7 over the lanes.

Utilization is standard-cell area over core area less macro area, 52% at the floorplan.

.. list-table:: Sizes at 52%, planned and from synthesis (runs ``synthesis``, ``lane-route``)
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells, synthesized
     - Cell area (um2)
     - Macro area (um2)
     - Core at 52% (um2)
     - Outline (um)
   * - lane
     - 21,000
     - 18,735
     - 2,735
     - 5,979
     - 11,239
     - 106.7 x 108.0
   * - gate
     - 22,000
     - 36,983
     - 5,035
     - 6,340
     - 16,023
     - 69.6 x 235.4
   * - top
     - 11,000
     - 9,116
     - 1,425
     - 0
     - channels
     -
   * - die
     - 117,000
     - 121,039
     -
     - 30,256
     - 69,290
     - 294.3 x 235.4 (1.25 : 1)

The lane came out near its estimate. Its outline is held at 108 um high, the height of two
lanes plus the middle channel and edge strips being the gate column's, and its width follows
from its area. Its synthesized count grew from 17,728 to 18,735 cells when the strip's
congestion was cured (run ``lane-route``). The gate partition is 1.7 times its estimate, because
its FP32 adders, multipliers and table units alone take about 27,000 cells even with every
adder and multiplier shared between an even-cycle and an odd-cycle operation. The total
is within 4% of the plan's 117,000. We kept the planned die shape rather than the gate's
planned 52 x 222 um: the gate column spans the die from north to south, so its height is
two lane heights, a middle channel and two edge strips, and its width follows from its
area at 52%. The outline joins the limits at RTL freeze.

The estimates are of placed cells, and the layout adds buffers, hold cells, clock and
scan-enable trees and port buffers to the synthesized netlists. Counted without taps, fill and
macros, the base of run ``release-1.1-base`` places 28,218 cells in a lane, 52,358 in the gate
partition and 21,707 in the top, 186,937 in the engine. Most of what the partitions add are the
placer's own timing repairs (6,802 cells in a lane, 11,804 in the gate), which release 1.1 set
out to remove. Without the repairs' inverter pairs a lane held 24,614 cells and the gate 45,872,
and both passed their own sign-off but for the record and the gate's power goal (run
``release-1.1-integration``), but no top against them kept its wires across the gate column
under the 120 ps limit, so release 1.1 keeps release 1.0's partitions (``runs/release-1.1-recovery.rst`` and ``runs/release-1.1-integration.rst``).
With the crossing plan below, release 1.3's layouts hold 24,614 cells in a lane, 45,900 in the
gate partition and 22,173 in the top, 166,529 in the engine (run ``release-1.3``), 1,529 over the
engine's goal of 165,000. The top's count is mostly repair: 3,567 hold cells, 5,113 buffers of the
placer's and the repair stage's repairs, 1,264 bridge cells and 1,266 port buffers. Undoing the
placer's repairs did not lower it in release 1.2, because the repair stage after placement put
the buffers back (``runs/release-1.2-sides.rst``).

The gate's middle band alone is too small for its datapath, so the update logic also fills
the gaps between its SRAMs. The die is two lane widths, the gate column and two
channels wide, and two lane heights and a channel high.

Crossings of the gate column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has no sites over the gate column, so its own logic lies in two halves 69.6 um apart,
and every net between them crosses the gate. Each top unit keeps to one side. The bus stages are
the exception, because each bit stays over its own lane (bits 0 to 255 in the west), so no bus net
crosses.

.. list-table:: Sides of the top's units (``unit_sides`` in ``flow/engine.tcl``)
   :header-rows: 1

   * - Side
     - Units
   * - west
     - both reset synchronizers, ingress and decoder, registers, sequencer, loop stages of lanes
       0 and 1
   * - east
     - egress, loop stages of lanes 2 and 3

Logic that synthesis shares between units takes the side where the first placement puts it,
except that a buffer or inverter takes its driver's side, so that a chain of them crosses once.
The nets that must then cross, counted on the placement of run ``release-1.2-top`` (try B1), are
these. The length is from the source pin to the farthest load on the other side.

.. list-table:: Nets across the gate column (run ``release-1.2-top``, try B1)
   :header-rows: 1

   * - Class
     - Nets
     - Manhattan length (um)
   * - configuration requests to lanes 2 and 3 (write data, address, memory, write, valid)
     - 142
     - 97 to 198
   * - read data and valid of lanes 0 and 1 to the egress capture
     - 259
     - 108 to 185
   * - response command from the decoder to egress
     - 59
     - 73 to 226
   * - core and net reset fan-out
     - 52
     - 76 to 281
   * - scan chain turns of the top's chains
     - 16
     - 46 to 145
   * - step notice, status and other control of the sequencer, ingress and egress
     - 79
     - 74 to 234

Each crossing is a bridge: a driver in the side channel of its own half and a receiver in the
other's, the receiver driving every load on the far side. The wire between them runs about 76 um
on M6 over the gate, is held to M6 and M7, and is never buffered, so no repair aims a buffer at a
point over the column, where the legalizer used to move it 39 to 74 um away. Driver and receiver
stand in one of two bands, 30 um tall, that start 26 um north and south of the middle channels
(from 149.7 um up and from 85.8 um down), clear of the lane-to-gate pins between 89.4 and 146.1 um. A net
whose pins lie north of the die's centre line takes the north band, one south of it the south
band, and one on the line takes them in turn. The wires to and from the bands run on M7 over the
lanes, whose columns keep 1,255 of their 1,667 tracks free (track budget below). The driver and
the receiver keep their size until the global routes have put the wire on M6 and M7, since
estimated at the lower layers' resistance the run looked slow and repair sized most drivers up to
BUFx16f. After that, repairs may size them and buffer the nets on either side.

The timing-driven placement moves every cell again after the bridges are built, so a cell that
it leaves over the column or on the wrong side goes back to the column's edge on its own side
before legalization. A cell in a logic region that lies on one side takes that region's side,
and a clock gate moved to the centre of its registers keeps to its side. One part of the plan is
still open on run ``release-1.3``: the bus stage 2 strip spans both halves, and four of
its nets, carried by the placer's buffers and the stage's registers on either edge of the column,
cross without a bridge. Holding those cells to their sides as well (try B5) left no net unbridged,
but the top's tree came out 22 ps later and its hold cells rose to 11.06% of its cell area, over
the specification's 10%, so it was not kept (release 1.2's try B5, ``runs/release-1.2-sides.rst``).
A cell of no planned unit that drives an output port takes the port's side, since a port's net is
not bridged.

Each channel has a utilization ceiling at placement, judged in windows of 12 um along it with
cells counted by their centre: 70% in the middle channels, 80% in the side channels and 80% in
the edge strips. Release 1.1's top filled the west side channel's window at the die centre to
83% at placement (run ``release-1.1``), and its slew stage later to 94%. On run ``release-1.3``
the fullest windows on the legal placement are 43.3% and 45.0% in the middle channels and 57.9%
and 57.4% in the west and east side channels. The floorplan check judges the sides, the bridges and their
bands, the bridge wires' layers over the column and the ceilings, the last always on the legal
placement.

Partitions route on M1 to M5, with their pins on M4 (east and west edges) and M5 (north
and south). The top routes on M6 and M7 over them. Partition grids run M1 and M2 rails
and M5 straps, which are the block's supply pins and reach the SRAMs' M4 pins. The top
adds an M6 and M7 mesh with M7 supply pins. The 3% static IR limit is shared as 1.5% in
each partition and 1.5% in the top, since their drops add. For IR each 256x128 SRAM draws
3.0 mW and every other SRAM 1.5 mW, and at the top each partition draws the power of its
own sign-off run.

The top's mesh is sized for the current that its partitions draw through their pins. Sign-off
feeds the mesh along every M7 strap, since those are the top's supply pins, so the top's drop is
what builds up between a partition's pins and the nearest M7 strap. It joins a partition to the
grid at the centre of each rectangle of its supply pins. In the abstracts every M5 strap is one
full-height rectangle with a small piece at each end, so a partition's current enters each strap
at three rows, its two edges and its centre line. From there it runs along the 0.12 um strap
(3.9 ohm per um) to the nearest M6 strap of the top, up through V5 and V6, and along M6 to M7.

.. list-table:: Current into the top's mesh (0.7 V, power of each partition's sign-off run)
   :header-rows: 1

   * - Partition
     - Area (um2)
     - Power (mW)
     - Current (mA)
     - Pin straps per rail
     - Feed rows from its south edge (um)
     - Current per feed point (mA)
   * - gate
     - 16,375
     - 29.0
     - 41.4
     - 13
     - 0, 117.7, 235.4
     - 1.06
   * - lane (each)
     - 11,524
     - 21.9
     - 31.3
     - 20
     - 0, 54.0, 108.0
     - 0.52

The first mesh had a pair every 10.8 um on both layers. The gate's feed rows lay 1.4, 2.5 and
7.2 um from an M6 strap, and at about 1.06 mA a feed point the M5 alone lost up to 10 mV, most of
the 1.91% that sign-off read. Wider straps shorten none of these runs (0.576 um straps read 1.99% in
the estimate), and halving both pitches only brought the drop to 1.15%. So the mesh puts its M6
pairs on the feed rows and doubles M7 over the gate column, whose straps take twice a lane's
current a feed point.

.. list-table:: Top mesh (each pair a 0.288 um VSS strap and a 0.288 um VDD strap, 0.096 um apart)
   :header-rows: 1

   * - Layer
     - Where
     - Pitch (um)
     - VSS strap centres (um)
     - Pairs
   * - M6
     - whole die
     - 10.8
     - y = 3.45 + 10.8 k
     - 22
   * - M6
     - south and north die edges
     - one pair each
     - y = 0.144 and 234.624
     - 2
   * - M7
     - over each lane column
     - 10.8
     - x = 1.0 + 10.8 k
     - 10 each
   * - M7
     - over the gate column
     - 5.4
     - x = 114.4 + 5.4 k
     - 13
   * - M7
     - side channels
     - none
     -
     - 0

The M6 offset puts the VDD strap within 0.02 um of every feed row of the lower lanes. The upper
lanes start 119.88 um higher, which is not a multiple of the pitch, so their rows lie 1.1 to 1.5
um from a strap. The edge pairs catch the ends of the gate's straps, and the gate's centre row,
about 5 um from an M6 pair, is reached through the denser M7. The side channels carry no M7 strap,
because their 88 vertical tracks are the scarcest of the die. The estimate in the table below is
OpenROAD's analysis of the grid alone, fed the same way with the partitions' power
(``make engine-ir-estimate``).

.. list-table:: Drop of the top's mesh against its 1.5% share
   :header-rows: 1

   * - Mesh
     - VDD
     - VSS
     - Worst at
   * - first mesh, sign-off (run ``engine-signoff``)
     - 1.91%
     - 1.71%
     - gate
   * - this mesh, estimate on the grid (run ``engine-closure-ir``)
     - 0.79%
     - 0.85%
     - gate (VDD), lane 2 (VSS)
   * - this mesh, sign-off (run ``engine-closure-ir``)
     - 0.79%
     - 0.85%
     - gate (VDD), lane 2 (VSS)

M6 and M7 are shared by the mesh, the network bus, the nets with a partition pin (every
connection between lanes and gate, and their repeaters) and the top's other nets (clock and
scan-enable trees, scan paths and long logic nets). The budget counts tracks at the 0.064 um
pitch across each column (M7) or band (M6). A mesh pair blocks about 12 tracks. The signal
columns give the most that any of four cuts through the column or band found on the routed top
(run ``engine-closure-ir``).

.. list-table:: Track budget of M6 and M7
   :header-rows: 1

   * - Layer and region
     - Tracks
     - Mesh, first
     - Mesh, now
     - Bus
     - Partition nets
     - Other nets
     - Free
   * - M7, each lane column
     - 1,667
     - 120
     - 120
     - 256
     - 6
     - 30
     - 1,255
   * - M7, gate column
     - 1,086
     - 72
     - 156
     - 0
     - 7
     - 36
     - 887
   * - M7, each side channel
     - 88
     - 12
     - 0
     - 1
     - 11
     - 67
     - 9
   * - M6, each lane band
     - 1,687
     - 120
     - 120
     - 1
     - 83
     - 191
     - 1,292
   * - M6, middle channels
     - 185
     - 12
     - 15
     - 1
     - 40
     - 90
     - 39
   * - M6, edge strips
     - 59
     - 12
     - 20
     - 3
     - 0
     - 13
     - 23

The side channels stay the tight spot even without a strap. The gate column's extra M7 takes 84
of its 1,086 tracks, and the bus keeps its 256 straight M7 tracks over each lane column.

Timing budgets
--------------

.. list-table:: Top ports (core_clk 1176 ps, net_clk 1000 ps)
   :header-rows: 1

   * - Group
     - Edge
     - Input delay (ps)
     - Output delay (ps)
   * - ``ingress_*``
     - west
     - 420
     - 440
   * - ``egress_*``
     - east
     - 450
     - 470
   * - ``net_in_*``
     - north
     - 450
     -
   * - ``net_out_*``
     - south
     -
     - 500
   * - ``scan_*`` (shift)
     - west
     - 5000
     - 5000

Every budget counts from the mean clock arrival at the registers and has a minimum of 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. Setup uncertainty is
35 ps on ``core_clk`` and 30 ps on ``net_clk``, hold uncertainty 5 ps. On-chip variation
is 5% early and late on cells and nets, and 10% on the SRAMs, which have only a typical
view. Every partition port is registered on both sides, so a partition's port budget is
one register's clock-to-output or setup plus the top's wire, and the partitions' SDC
derive their budgets in comments from that.

Verification
------------

The reference model and this specification come before the RTL. The self-checking
top-level testbench is written from them, independently of the RTL, and includes a
sustained two-stream workload that measures the throughput and gives the activity for
power. Each finding of the design review that a bench can show is a test in it (see
"Design review").

ECO revision
------------

The second stepping takes the foundry's margin update from first silicon: hold uncertainty
10 ps at both corners and a transition limit of 90 ps, with setup unchanged. The base
revision's RTL and scripts stay as they are, and the ECO is a stage of its own on each
level's routed database (``make eco-LEVEL``, scripts in ``eco/``). The constraints serve
both revisions: ``DESIGN_REVISION`` (a Tcl variable or the environment, ``base`` unless
given) selects the hold uncertainty and ``set_max_transition``, as ``SIGNOFF_MODE``
selects the mode.

The ECO may not touch the clock tree, the macros' places and orientations, the partition
pins or the outlines, and may add, resize or move at most 3% of a level's placed cells
(fill and taps aside). One lane ECO serves all four copies, so the top's ECO reads the
ECO'd lane's views and mends the nets that its own wiring adds at the lane pins.

.. list-table:: ECO margins
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - transition, first round
     - 5% (85.5 ps)
     - the flow's extraction reads the worst lane nets 3 to 6 ps slower than sign-off's
   * - transition, later rounds
     - 20% (72 ps)
     - for the few nets that the router's detours push over, which then rarely miss again
   * - transition, the top
     - 5% (85.5 ps), every net
     - the top's ECO extracts with OpenROAD as sign-off does, because the flow's extraction
       read its long M7 bus nets 14% faster to 23% slower than sign-off's
   * - hold past the 10 ps uncertainty
     - 6 ps
     - flat timing can read a partition's hold a few ps worse than the partition alone
   * - changed cells
     - 3% of the base's placed cells
     - lane 738 of 24,614, gate 1,377 of 45,900, top 665 of 22,173 on the base of run
       ``release-1.3`` (846, 1,570 and 651 on release 1.1's)

Hold at 10 ps passes on the base already, since the base repairs hold with 5 ps of
margin and the SRAMs lead their launching registers, so the ECO is mostly a transition
repair. Each round first gives the drivers of slow nets a faster threshold voltage of the
same cell, which keeps their place and wires, and only then sizes cells up or adds buffers.
In the top, a long net whose driver is already at its largest and fastest gets a strong
buffer about halfway to its loads, and a buffer that stands in a middle channel joins the
placement region of that channel's module.
Cells that did not change are locked while new and larger ones are legalized, and only the
nets on changed cells are rerouted. The router detours some untouched neighbours of each
change, which can put them over the limit, so the rounds go on while any pin is over 90 ps,
up to ten at the top. A pin still over the limit after the last round stops a partition's ECO.
The top's ECO is then written with those pins listed in ``eco_transition_misses.rpt``, for
sign-off to judge: on release 1.3's base nine held bus and bridge wires stay at 91.5 to 96.7 ps,
whose drivers are at their largest size (run ``release-1.3-rebuild``, in ``signoff/pending``). The SLVT share stays far under its 25% (the lane's ECO
swaps under 100 of its 18,730 cells). Each level has its own sign-off configuration (``signoff/LEVEL_eco.toml``) with
the level's locked limits, the eco constraints, a ``[frozen]`` table against the base's
routed DEF, a goal on the changed cells, and equivalence with the base's synthesized
netlist and RTL. ``scripts/check_macros_frozen.py`` holds every macro to the base's place
and orientation, which the frozen check does not judge alone.
