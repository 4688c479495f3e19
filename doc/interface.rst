Interface of kalsilite-lstm
===========================

This document specifies what is seen at the engine's ports and registers, and at the
ports of its two partitions. A testbench can be written from it together with the
arithmetic in the specification (Arithmetic) and the reference model. Numbers such as
opcodes, field positions and pipeline offsets are also constants in ``rtl/lstm_pkg.sv``,
which is the one place the RTL takes them from.

A cycle is a period of ``core_clk``. A transfer on a valid/ready port happens at a rising
edge at which both valid and ready are 1. A signal "in cycle c" is sampled at the rising
edge that ends cycle c.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1176 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``net_clk``
     - in
     - 1
     -
     - network clock, 1000 ps, asynchronous to ``core_clk``
   * - ``net_rst_n``
     - in
     - 1
     - async
     - network reset, active low
   * - ``ingress_data``
     - in
     - 128
     - core
     - ingress beat
   * - ``ingress_valid``
     - in
     - 1
     - core
     - beat is valid
   * - ``ingress_last``
     - in
     - 1
     - core
     - final beat of a packet
   * - ``ingress_ready``
     - out
     - 1
     - core
     - engine takes the beat; driven by a register
   * - ``egress_data``
     - out
     - 64
     - core
     - egress beat
   * - ``egress_valid``
     - out
     - 1
     - core
     - beat is valid
   * - ``egress_last``
     - out
     - 1
     - core
     - final beat of a packet
   * - ``egress_ready``
     - in
     - 1
     - core
     - next layer takes the beat
   * - ``net_in_data``
     - in
     - 512
     - net
     - network bus in
   * - ``net_in_valid``
     - in
     - 1
     - net
     - network beat is valid
   * - ``net_out_data``
     - out
     - 512
     - net
     - network bus out, two cycles after ``net_in_data``
   * - ``net_out_valid``
     - out
     - 1
     - net
     - network beat is valid
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - both
     - scan chain outputs

Ingress and egress follow the usual valid/ready rules. A sender keeps valid, data and
last steady from the cycle valid rises until the transfer. The engine never takes back
``egress_valid`` before its transfer. ``ingress_ready`` does not depend on
``ingress_valid`` in the same cycle. ``ingress_ready`` and ``egress_valid`` are registers
ANDed with the synchronized reset, and the other egress outputs come from registers.

The network bus has no back-pressure. A beat presented with ``net_in_valid`` at a rising
edge of ``net_clk`` appears on ``net_out_data`` with ``net_out_valid`` two edges later.
``net_out_data`` is only meaningful while ``net_out_valid`` is 1.

Scan chains 0 to 5 are the top's ``core_clk`` chains and 6 to 7 its ``net_clk`` chains.
Chains 8 to 31 belong to the lanes (lane k has chains 8 + 6k to 13 + 6k) and 32 to 39
to the gate partition. In functional mode ``scan_en`` is 0 and ``scan_out`` carries no
information.

Ingress packets
---------------

Every packet starts with a header beat. The packet ends on the beat with
``ingress_last`` set, which may be the header itself.

.. list-table:: Header beat fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [127:120]
     - opcode
     - 01 projection, 02 register write, 03 register read, 04 memory load, 05 memory read
   * - [119:112]
     - target
     - projection: [112] stream, [113] first step; memory: see below
   * - [111:104]
     - address
     - register address, or the first memory word
   * - [103:96]
     - tag
     - returned in the response to a read
   * - [95:88]
     - count
     - memory load and read: number of words minus one (1 to 256 words)
   * - [31:0]
     - data
     - register write data

The memory target is [119] unit (0 a lane, 1 the gate partition), [118:117] the lane
number and [114:112] the memory. Header bits that the opcode does not use, [116:115] and a
gate target's lane bits among them, are ignored.

.. list-table:: Memories by target
   :header-rows: 1

   * - Unit
     - Memory
     - Contents
     - Words x bits
   * - lane k
     - 0 to 3
     - weights of gate i, f, z, o. Word 4r + j holds columns 16j to 16j + 15 of row r,
       column 16j + b in bits [8b+7:8b], INT8
     - 256 x 128
   * - lane k
     - 4
     - word 2r: the BF16 scales of row r, word 2r + 1: its biases, gate i in [15:0],
       f in [31:16], z in [47:32], o in [63:48]
     - 128 x 64
   * - gate
     - 0, 1
     - state bank b, heads 2b and 2b + 1. Address {stream, head bit 0, row}. FP32 c in
       [31:0], n in [63:32], m in [95:64]. A step writes [127:96] as 0
     - 256 x 128
   * - gate
     - 2 to 5
     - projection buffer of stream s and buffer b at memory 2 + 2s + b. Address
       {head, row}, BF16 i, f, z, o as in the scale memory
     - 256 x 64
   * - gate
     - 6, 7
     - normalization buffer 0 and 1. Word w holds channels 2w in [31:0] and 2w + 1 in
       [63:32] as FP32 hidden values h
     - 128 x 64

A channel is 64 x head + row.

Projection (01)
    129 beats. The header gives the stream and the first-step flag. Payload beat b
    (0 to 127) carries projection words 2b in [63:0] and 2b + 1 in [127:64], in the
    word format of the projection buffers. The packet provides the projections of the
    stream's next step that has none yet. A first-step flag of 1 starts a sequence: that
    step uses hq = 0, c = n = 0 and a = -inf, whatever the state memory holds.

Register write (02)
    One beat. Writes [31:0] to the register at [111:104].

Register read (03)
    One beat. The response is an egress register-data packet.

Memory load (04)
    A header and count + 1 payload beats, one word each. Word i goes to address
    (first + i) modulo the memory's depth. A 64-bit word is taken from [63:0].

Memory read (05)
    One beat. The response is an egress memory-data packet with count + 1 words.

An unknown opcode, a lane memory above 4, a register address above 6, or a packet whose
length differs from its header's sets error bit ``bad_packet``. Beats past the expected
length are discarded. A packet that ends early is used as far as it goes. A bad
register read or memory read is answered with an error response. A register packet with
surplus beats acts on its header. A read returns the register before the packet's own
bad_packet is set, and a write of ERROR that clears bad_packet leaves it set.

Egress packets
--------------

.. list-table:: Egress header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - type: 81 output, 83 register data, 85 memory data
   * - [55]
     - error: the request was dropped, and no payload follows
   * - [48]
     - output: stream
   * - [47:32]
     - output: step number, counted per stream from 0 after reset, low 16 bits
   * - [47:40]
     - responses: tag of the request
   * - [39:32]
     - responses: register address or first word address
   * - [31:0]
     - 0

Output (81)
    65 beats. Payload beat k carries channels 4k to 4k + 3 as BF16, channel 4k + j in
    bits [16j+15:16j]. One output packet follows every step, in the order the steps
    started.

Register data (83)
    Two beats. The payload beat holds the register value in [31:0] and 0 in [63:32].

Memory data (85)
    One header and two beats per word, bits [63:0] of the word first. A 64-bit memory
    gives 0 in its second beat.

An error response is a single beat with bit 55 set and ``egress_last`` 1.

The egress unit never interleaves two packets. When a response and an output packet
are both waiting between packets, the response goes first. A read is decoded in the cycle
after its header beat is taken, unless the packet ahead is still being decoded, the engine
is stopping or an earlier response has not yet been passed in full to the egress unit, and
its response is waiting from the next cycle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CONTROL
     - RW
     - 0
     - [0] run
   * - 1
     - STATUS
     - RO
     - 2
     - [0] run, [1] stopped (run is 0 and no step is in flight), [3:2] loaded projection
       packets of stream 0, [5:4] of stream 1
   * - 2
     - ERROR
     - RW1C
     - 0
     - [0] busy: a memory access or eps write while not stopped was dropped; [1]
       projection_dropped; [2] bad_packet
   * - 3
     - STEPS0
     - RO
     - 0
     - steps started on stream 0
   * - 4
     - STEPS1
     - RO
     - 0
     - steps started on stream 1
   * - 5
     - NORM_EPS
     - RW
     - 3727C5AC
     - FP32 epsilon of the group normalization (about 1e-5)
   * - 6
     - IDENT
     - RO
     - 4C530100
     - identification

Writes to read-only registers are ignored, and bits that the table does not list read
as 0. ERROR bits are cleared by writing 1. STATUS counts a projection packet as loaded
from its last beat until its step starts. STEPS0 and STEPS1 count up in the cycle a step
starts.

Running, stopping and steps
---------------------------

Writing CONTROL.run = 1 lets the sequencer start steps. A step of stream s starts when
all of the following hold, on an even cycle counted from the end of reset:

#. the stream's next projection packet is completely received;
#. the previous step of s started at least ``RESTART_CYCLES`` (548) cycles earlier, so
   that lane 0 holds its whole hidden vector before the first product;
#. a normalization buffer is free, that is, fewer than two steps are pending. A step is
   pending from its start until the gate partition hands the last beat of its output to
   the egress unit (``norm_last`` with ``norm_ready``);
#. the previous step of either stream started at least 512 cycles earlier.

When both streams can start, the one that did not start last goes first, and stream 0 if
neither has started since reset.

Writing CONTROL.run = 0 stops the engine: no new step starts, and ingress decodes no
further packet, register reads included, until every started step has written back its
hidden vector and sent its output packet, the last beat of which has left the egress port.
Only then is the engine stopped (STATUS.stopped = 1). Meanwhile the input buffer still
takes up to two beats. A memory load or read directly behind the stop therefore waits, and
is then accepted.

Memory loads and reads, and NORM_EPS writes, are accepted only while the engine is
stopped. Otherwise a load is discarded, a read gets an error response, and ERROR.busy is
set. A lane memory above 4 sets bad_packet alone, whether or not the engine is stopped.
Register reads and other register writes are accepted at any time.

Projection buffers
------------------

Each stream has two projection buffers, used in turn, starting with buffer 0 after
reset. The decoder writes one payload beat every other cycle, since each beat is written
as two words into one single-port buffer, so once the two-beat input buffer is full
``ingress_ready`` lets one beat in every two cycles. A buffer is free from reset, is
filled by one projection packet, and stays occupied until the gate partition has made
the last projection read of the step that used it. A projection packet is only written
into a free buffer. When it arrives with no free buffer:

* while the engine is running, it waits at ingress until a buffer frees. The header is
  taken, and ``ingress_ready`` drops once the beats behind it fill the input buffer (at
  most two beats);
* while the engine is stopped, it is discarded with ERROR.projection_dropped.

A stream can therefore hold at most two projection packets beyond its last started
step, and a packet that waits never blocks a buffer that a running step still reads. A
projection packet that ends early still counts as loaded, with its missing words as the
buffer held them.

The gate partition writes each step's hidden values into the normalization buffers in
turn, starting with buffer 0 (memory 6) after reset.

Resets
------

Each reset pin goes through a two-flop synchronizer in its own clock domain, so logic
enters and leaves reset two edges after the pin changes. Memory contents are kept
through both resets.

Core reset alone
    Every ``core_clk`` register is cleared: CONTROL.run = 0, ERROR = 0, step counts 0,
    both streams' buffers free, no step in flight, egress empty. The lanes' hidden
    vectors are cleared too, so a step that is not a first step, started right after a
    core reset, uses hq = 0 with the state memory as it stands. ``ingress_ready`` and
    ``egress_valid`` are 0 from the second edge after ``core_rst_n`` falls until at
    least the second edge after it rises. Beats that the engine has taken but not yet
    acted on are lost. These are the beats in its two-beat input buffer and a load word
    that left the buffer at the edge before the one that clears its registers, while a
    load word that left it earlier is written whole. A load word leaves the buffer at
    the edge after it is taken or, if it waited behind a stop or behind a packet still
    being decoded, at the edge after the beat ahead of it. After a stop the waiting
    header leaves at the edge after the last output beat has left egress. The network
    stages keep running.

Net reset alone
    Both stage valids are cleared. After ``net_rst_n`` falls, the beat sampled at the
    first edge still passes, later beats are dropped, and ``net_out_valid`` is 0 from the
    third edge. Beats sampled at the first two ``net_clk`` edges after ``net_rst_n``
    rises are dropped, and the beat at the third edge passes. The core logic is not
    affected.

Packet framing across a core reset
    A core reset ends any open packet on both links. The first ingress beat that the
    engine takes after a reset is read as a header, so the matrix engine must abandon a
    packet that it had open and restart with a header. The next layer must likewise
    discard an egress packet that had no last beat when the engine's reset began. The
    engine's first egress beat after a reset is a header.

Where requests meet
-------------------

* Ingress packets are handled in order. A register write takes effect before the next
  packet is decoded.
* Two loads to one word: the later packet wins.
* A memory read behind a load of the same word returns the loaded data.
* A register read behind a write of the same register returns the written value.
* Egress responses leave in the order of their requests. Their order relative to output
  packets is decided at packet boundaries as above.
* Memory accesses and steps never meet on an SRAM, because accesses need a stopped
  engine.

Partition ports
---------------

Both partitions take ``core_clk``, ``core_rst_n`` (already synchronous to ``core_clk``),
``scan_en``, ``scan_in`` and ``scan_out``. Every partition output comes from a register.
The gate partition counts cycle parity from the end of its reset. The first cycle with
``core_rst_n`` high is even, and step notices must come on even cycles.

.. list-table:: Lane ``lstm_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``step_start``
     - in
     - 1
     - one-cycle pulse: a step starts
   * - ``step_stream``
     - in
     - 1
     - its stream
   * - ``step_first``
     - in
     - 1
     - first step of a sequence: hq = 0
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - one access per pulse, only while stopped
   * - ``cfg_mem``
     - in
     - 3
     - memory 0 to 4
   * - ``cfg_address``
     - in
     - 8
     - word address
   * - ``cfg_write_data``
     - in
     - 128
     - write word ([63:0] for the scale memory)
   * - ``cfg_read_valid``
     - out
     - 1
     - read data, exactly 4 cycles after the request
   * - ``cfg_read_data``
     - out
     - 128
     - read word, zero-extended
   * - ``pre_valid``
     - out
     - 1
     - one row of pre-activations, on the schedule below, so it carries no row or
       stream
   * - ``pre_data``
     - out
     - 128
     - FP32 i [31:0], f [63:32], z [95:64], o [127:96]
   * - ``hid_valid``
     - in
     - 1
     - one hidden value
   * - ``hid_row``, ``hid_stream``
     - in
     - 6, 1
     - its row and stream
   * - ``hid_data``
     - in
     - 8
     - INT8 hq

.. list-table:: Gate partition ``lstm_gate``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``step_start``, ``step_stream``, ``step_first``
     - in
     - 1 each
     - step notice, in the cycle lane 0 gets its ``step_start``
   * - ``step_buffer``
     - in
     - 1
     - projection buffer of the step
   * - ``cfg_*``
     - 
     -
     - as the lane, memories 0 to 7
   * - ``cfg_norm_eps``
     - in
     - 32
     - FP32 epsilon, static while steps run
   * - ``proj_valid``
     - in
     - 1
     - write one projection word, never in the same cycle as a configuration access to
       the same buffer
   * - ``proj_stream``, ``proj_buffer``
     - in
     - 1, 1
     - buffer to write
   * - ``proj_address``
     - in
     - 8
     - {head, row}
   * - ``proj_data``
     - in
     - 64
     - four BF16
   * - ``pre0_*`` to ``pre3_*``
     - in
     -
     - lane k's ``pre_*``, through the top's forward stage
   * - ``hid0_*`` to ``hid3_*``
     - out
     -
     - lane k's ``hid_*``, before the top's return stage
   * - ``norm_valid``, ``norm_ready``
     - out, in
     - 1, 1
     - output beats, valid/ready
   * - ``norm_data``
     - out
     - 64
     - four BF16 channels, in channel order
   * - ``norm_stream``, ``norm_last``
     - out
     - 1, 1
     - stream of the step, and the 64th beat
   * - ``status_proj_release``
     - out
     - 1
     - pulse: the last projection read of the oldest step in flight is done

Schedule
--------

All offsets are fixed. Lane k gets ``step_start`` 2k cycles after lane 0, which gets it
in the same cycle as the gate's step notice (cycle S).

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle (lane 0; add 2k for lane k)
   * - step notice at the gate, ``step_start`` at lane 0
     - S
   * - first product register of row 0 valid
     - S + 3
   * - last product register of row r valid
     - S + 3 + 8r + 7
   * - ``pre_valid`` of row r at the lane
     - S + 19 + 8r
   * - ``pre0_valid`` of row r at the gate
     - S + 20 + 8r
   * - ``hid0_valid`` of row r at the gate
     - S + 20 + 8r + ``GATE_DELAY``
   * - ``hid_valid`` of row r at the lane
     - S + 21 + 8r + ``GATE_DELAY``
   * - first product of the next step that may use it
     - four cycles after ``hid_valid``

Rows therefore reach the gate every 2 cycles in the order lane 0, 1, 2, 3, all on one
cycle parity. ``GATE_DELAY`` is 22 (at most 26), so the time from a lane's last product of a
step until that row's hidden value can be used again is 36 cycles (at most 40), within the
40-cycle loop. In general a row takes ``ROW_CYCLES`` = 256 / ``LANE_MULTIPLIERS`` cycles, and
row r reaches the gate in S + 12 + ``ROW_CYCLES`` x (r + 1) + 2k, which is S + 28 + 16r +
2k with 16 multipliers.
