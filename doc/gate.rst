Gate partition
==============

The gate partition ``lstm_gate`` turns the pre-activations of all four lanes into new cell,
normalizer and stabilizer state and an INT8 hidden value per row, and applies the group
normalization to each step's hidden vector. Its ports and the cycles at which rows arrive
are fixed by the interface document (Partition ports, Schedule), and its arithmetic by the
specification's order of evaluation. This note describes how the RTL meets them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lstm_gate``
     - the eight SRAMs and their multiplexers, projection and configuration registers,
       configuration read-back, the cycle parity flop and the protocol assertions
   * - ``lstm_gate_fetch``
     - step notice, lead count and the read rotation that follows the lanes
   * - ``lstm_gate_update``
     - the row pipeline from the state reads to ``hidK_*``, the write-back and the
       running sums of h and h * h
   * - ``lstm_gate_norm``
     - normalization buffer writes, statistics, output reads, BF16 beats and the output
       queue
   * - ``lstm_gate_register``, ``lstm_gate_delay``
     - a clock-gated register bank, and a chain of them loading on the stage valids

Rows reach the partition on even cycles only, one every two cycles at most, so a single
pipeline serves all four lanes. Every adder and multiplier takes one operation on even
cycles and another on odd cycles. Operations off the critical chain were moved by a cycle
to pair up this way, which halves the number of FP32 units.

Row pipeline
------------

The step notice in cycle S starts the fetch sequencer. Lane k's row r arrives in cycle
G = S + 12 + ROW_CYCLES * (r + 1) + 2k, and the sequencer reads its state and projection
words four cycles earlier. The table gives every stage of one row relative to G. Shared
units are named by letter as in the RTL.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operation
   * - G - 4
     - first state read (for m) and projection read
   * - G - 2
     - adder A: add(p_f, m_prev)
   * - G
     - second state read (for c and n), pre-activations at the ports
   * - G + 1
     - adder A: i = add(pre_i, p_i), adder B: add(pre_f, p_f + m_prev)
   * - G + 2
     - adder B: add(pre_z, p_z), adder C: add(pre_o, p_o)
   * - G + 3
     - adder C: d = sub(a, i), with a = -inf on a first step
   * - G + 5
     - m chosen, ``exp(-|d|)`` starts, tanh of the cell sum starts
   * - G + 6
     - sigmoid of the output sum starts in the same core
   * - G + 8
     - multiplier A: mul(f', n_prev)
   * - G + 9
     - multiplier A: mul(f', c_prev), multiplier B: mul(i', z)
   * - G + 10
     - adder D: n
   * - G + 11
     - adder D: c
   * - G + 12
     - reciprocal of n starts
   * - G + 13
     - c, n and m written back (an odd cycle)
   * - G + 16
     - multiplier B: mul(o, recip(n))
   * - G + 18
     - multiplier C: h = mul(c, o * recip(n))
   * - G + 20
     - INT8 rounding, adder E: S1 + h
   * - G + 21
     - multiplier C: h * h
   * - G + 22
     - ``hidK_valid`` and its data at the port, so GATE_DELAY is 22
   * - G + 23
     - adder E: S2 + h * h

Each shared unit's operand select is a flop of its own, loaded one cycle ahead, and every
table unit (exp, tanh and sigmoid, reciprocal, rsqrt) takes its operand straight from a
register. Previous c and n are read again at G rather than carried from G - 4, which saves
256 flops. The first step's rule is applied on the way in: c_prev and n_prev are replaced
by zero when they are captured, and a is forced to -inf at the input of adder C.

State SRAM accesses
-------------------

Each state bank is read only on even cycles and written only on odd cycles, counted by the
parity flop from the end of reset. The first cycle with ``core_rst_n`` high is even. Every
row makes two reads (G - 4 and G) and one write (G + 13) to the bank of its lane. With a
row every two cycles the two lanes of a bank use all four even slots of a row period for
reads and two odd slots for writes, so no bank ever sees two accesses in one cycle. The
RTL asserts the parity of every step access and that a bank never gets a read and a write,
or a step access and a configuration access, in the same cycle. Configuration accesses
need a stopped engine and follow no parity.

Normalization and output
------------------------

Hidden values are written to the step's normalization buffer as they leave multiplier C.
The even row of a pair is held in a register per head until the odd row completes the
word. The first step after reset uses buffer 0, and the buffers alternate from then on.
Row 63's sums go to registers of their own (``final_sum``), so the next step can start its
own sums at once.

The statistics of a step run once its final sums are in and the previous step's output has
left the arithmetic. They use the same adder and multiplier as the output, one head every
two cycles: mean and E[h^2] by lowering the exponent by 6 (which equals mul(x, 2^-6) bit for
bit, including the flush below the normal range), mean^2 on the multiplier, the variance
and var + eps on the adder, and q on the rsqrt unit. Only one set of mean and q is kept.
This relies on the top's rule of at most two steps with output pending, because the step
after next would overwrite the final sums. The RTL asserts it.

The output reads the buffer in channel order and processes one channel a cycle, so a beat
of four channels takes four cycles and a step's 64 beats about 256 cycles when
``norm_ready`` stays high. A beat is only started while the three-entry output queue has
room for it, counting beats still in the arithmetic, so back-pressure stalls the reads and
never the arithmetic. Entry 0 of the queue drives ``norm_*`` directly.

Configuration access
--------------------

A request in cycle C is registered and reaches its SRAM in C + 1. Read data is captured at the end of
C + 2 and sent from the output register in C + 4, zero-extended for the 64-bit memories.
Accesses may come every cycle.

Checks in the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
   * - step notices and rows only on even cycles
     - ``lstm_gate``
   * - state reads even, writes odd, never two accesses to one bank in a cycle
     - ``lstm_gate``
   * - one access per projection and normalization buffer per cycle
     - ``lstm_gate``
   * - no configuration access while a step, statistics or output is in progress
     - ``lstm_gate``
   * - no final sums overwritten while a step's statistics are pending
     - ``lstm_gate``
   * - at most one lane's row per cycle, on the schedule of its reads, from the lane
       whose state was read for it
     - ``lstm_gate_update``
   * - no output queue overflow, no step done on a busy buffer, no two operations on a
       shared unit in one cycle
     - ``lstm_gate_norm``

Testbench
---------

``tests/gate/run.sh`` builds the partition's own testbench in Verilator at 32 and 16
multipliers. It loads the state banks through configuration writes and three steps'
projections through ``proj_*``, starts the steps by the top's rules, drives every row on the
schedule, and checks each ``hidK_*`` value and its cycle, every output beat under random
back-pressure, each ``status_proj_release`` pulse, and a read-back of all state words, one
projection buffer and both normalization buffers with their latency. The first step finds
stale state (m = 200, infinity, NaN) that it must ignore. A long stall of the output makes
the second step's statistics wait and the third step wait for a free buffer. Four injected
faults (a step on an odd cycle, late rows, a configuration write during a step and one
wrong expected value) must each make the run fail. The expected values come from
``tests/gate/make_cases.py``, which uses the arithmetic model.

Size and timing
---------------

Synthesis at the slow corner with the team's script gives 36,487 cells, 6,301 of them
registers, with 201 clock gates and 11.6% SLVT cells. The 1176 ps clock is met by the layout
estimate, and the same RTL still meets 1058 ps, so every stage has at least 118 ps in hand.
The FP32 and table units are about three quarters of the cells. The runs are recorded under
runs (Gate partition in synthesis).
