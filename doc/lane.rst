Head lane
=========

The lane ``lstm_lane`` computes one head's gate pre-activations. For every row it forms
the four exact INT8 dot products of the row's weights with the stream's previous hidden
vector, converts each total to FP32, scales and biases it, and sends the four results
together on ``pre_*``. Its ports and its cycle offsets are fixed by the interface
document (Partition ports, Schedule). This note describes how the RTL meets them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lstm_lane``
     - input registers, the five SRAMs, configuration access, output banks, protocol
       assertions
   * - ``lstm_lane_sequencer``
     - read counter, the tag pipeline that times every later stage, scale SRAM reads
   * - ``lstm_lane_hidden``
     - the four hidden buffers (two per stream) and their read selection, loop and
       written-before-read assertions
   * - ``lstm_lane_tree``
     - operand register, multipliers, two adder stages and the accumulator of one tree
   * - ``lstm_lane_affine``
     - integer to FP32, scale and bias of one tree, shared by its two gates

Tree A reads the i SRAM and then the f SRAM, tree B the z and then the o SRAM. Both trees
use the same hidden bytes in the same cycle, because word 4r + j of every weight SRAM
holds the same columns. With 32 multipliers each tree takes one 16-byte word per cycle,
so a row is 4 words of the first gate and 4 of the second, 8 cycles. With 16 multipliers
a word is read once and used over two cycles, low half first, and a row takes 16 cycles.

Pipeline
--------

A step starts with ``step_start`` in cycle S. The sequencer reads the weight SRAMs from
S + 1 on, with nothing read ahead, so a configuration access while the engine is stopped
can never leave a stale word behind. Each read carries a tag (gate, first and last word,
row, stream) through the stages below. Times are given for the last read of a gate, in
cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Valid in that cycle
   * - t
     - address and chip enable at the SRAM, hidden bytes selected from the buffer
   * - t + 1
     - weight word on the SRAM output, hidden bytes in each tree's operand register
   * - t + 2
     - product register (the last product register of the schedule)
   * - t + 3
     - sums of groups of four products
   * - t + 4
     - tree sum
   * - t + 5
     - accumulator, the gate's exact total
   * - t + 6
     - FP32 total
   * - t + 8
     - scaled total
   * - t + 10
     - biased total
   * - t + 11
     - output bank of the gate, and ``pre_valid`` after gates f and o

Gates i and z finish half a row before f and o. They use the same three FP32 units of
their tree half a row earlier and wait in the first output bank, so that one
``pre_valid`` carries the whole row. The accumulator holds a total for one cycle only,
because the next gate's first word follows at once.

The scale SRAM is read twice per row. The bias word is read at t + 2 of gate i and held
in a 32-bit register per tree. The scale word follows two cycles later and stays on the
SRAM output until the next row's bias read, which comes after gate f's multiply has
taken its scale.

Hidden buffers
--------------

Each stream has two buffers of 64 bytes. The running step of a stream reads one, and the
hidden values of that step return into the other. At the stream's next step start the
two trade roles. In the cycle of ``step_start`` itself the roles have not traded yet, so
the first read uses the buffer that is still marked for writing.

A returning value is in the input register one cycle after ``hid_valid`` and in the
buffer one cycle later. The 16 bytes of a word are selected in the read cycle, beside the
SRAM address, and each tree registers them at the foot of its own column. In the next
cycle they meet the SRAM word in the multipliers. A product can therefore use a hidden
value four cycles after its ``hid_valid``, as the schedule allows. A first step selects
zeros, whatever the buffer holds.

The operand registers are there for the layout. The selected bytes must reach both tree
columns through the strip under the f and z SRAMs, which is the lane's only west-east
passage. Without a register, the byte selection and both trees' multipliers formed one
stage, and the placer drew the multipliers out of their columns towards the buffer, so
that far more than 128 nets crossed the strip.

Configuration access
--------------------

A request is registered at the port and reaches its SRAM one cycle later. The write word
is registered beside each SRAM pair. The west copy (i, f and scale) takes it from the
operand bus, which carries the configuration word while no step reads, so the same 128
wires serve both. For a read, in the cycle after the access the word is selected per SRAM
pair and registered, the i, f and scale words in the west half of the lane and the z and
o words in the east half. The output register then
takes one of the two, so ``cfg_read_valid`` follows the request by exactly four cycles and
only one read word crosses the lane. Requests can come in consecutive cycles, and a read
straight behind a write of the same word returns the new word. A read of the scale
memory returns its 64 bits with zeros above.

Assertions
----------

The lane checks the rules below in simulation. Each one was seen to fail in the lane
testbench with a fault injected for it (``tests/lane/run.sh``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Fault that breaks it
   * - a row's hidden value can enter the operand registers at most 40 cycles after the
       row's last product register
     - one value returned 5 cycles late
   * - every hidden value a product reads was written during the previous step of its
       stream, unless the step is a first step
     - one value never returned
   * - ``step_start`` comes at least a step (512 or 1024 cycles) after the previous one
     - a step started 2 cycles after the previous one
   * - no configuration access while a step reads or any pipeline stage is busy
     - a read during a step

The written flags and the cycle counters behind the first two rules feed nothing else,
so synthesis removes them.
