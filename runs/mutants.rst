Mutant runs of the lane, gate and top
=====================================

We ran ``signoff run signoff/LEVEL.toml --only coverage,mutants`` on each level, read every
survivor against the RTL, and gave the bench a directed test wherever some input could make
the survivor visible at a port. The draw was left as it is. A survivor that no input can show
is listed below with the reason.

Results
-------

Each "before" run used the bench as it stood at the RTL commit given, each "after" run the bench
of 86e9e8e.

=========  ===========  ===========  ===========  ============  ==============
level      bench        RTL          all          control       lines /
                                                                branches (%)
=========  ===========  ===========  ===========  ============  ==============
lane       before       9ee21cb      26/30        18/20         99.1 / 99.5
lane       after        8315309      29/30        18/20         100 / 100
lane       after        4f05f9b      29/30        18/20         100 / 100
gate       before       9ee21cb      24/30        20/20         97.2 / 98.0
gate       after        8315309      29/30        20/20         98.6 / 99.0
engine     before       7b5f082      28/30        19/20         96.2 / 97.3
engine     after        86e9e8e      28/30        19/20         98.2 / 98.6
engine     after        8315309      28/30        19/20         98.2 / 98.6
=========  ===========  ===========  ===========  ============  ==============

The bars are 85% of all drawn mutants and 70% of the control ones at every level, so the gate
failed before (80%) and passes now. Coverage needs no exclusion at any level. The bench's seven
runs took 21.4 s of simulation in the sign-off's bench check after the change, and 23.8 s at
3544f6e (limit 40 s).

Tests added
-----------

All new checks sit in the ``numeric`` run (``model/gen_vectors.py``, ``run_lane_arithmetic``).
We use steps where h simply follows c_prev: biases of -100, 100, 0 and 100 make a - i about 200,
so f' = 1, i' = 0 and o = 1. A scale of 2^-16 on gate f then gives pre_f = 100 + total_f / 2^16,
which the state memory returns exactly as m. Every step of that kind shows the INT8 hidden
vector of the step before it.

* Designed lane totals. The hidden vector is set to 1 in column 0 and 127 elsewhere, so a row
  of weights can produce any total up to 1,016,190. In every lane, gates f and z get each top
  bit of the total from 0 to 19 with both signs. Every gate gets scale and bias pairs that drive
  the bias adder through every normalization shift it can reach (0 to 25, and 28 for an exact
  zero), a zero total, and except in gate f an overflow to infinity. Gates i and o miss a few
  small totals of one sign, where the adder shift wanted has no such pair. Stream 0 runs with
  p_f at the most negative BF16, so that m = pre_i and c = tanh(pre_z). Stream 1 runs on the
  negated hidden vector with p_i there, so that m = pre_f and h = o.
* A first step over NaN, infinite, zero and negative-zero scales and biases, with p = -0 so that
  m and c show pre_i and tanh(pre_z) unchanged.
* A step with h = +Inf and -Inf in head 0 (S1 = NaN), h near 1e19 in head 1 (S2 passes the
  largest float while S1 stays finite, so q = 0 and y = 0), and o = sigmoid(-100) = 0 in half
  of head 3.

Each survivor below marked "caught" was seen to fail the new run with its mutant on, for
example the lane's NaN bias mutant::

    ERROR numeric core cycle 33489: response entry 4107: got 3f8000007fc00000 last 0,
    expected 7fc000007fc00000 last 0, mask ffffffffffffffff

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Verdict
   * - lane 14
     - ``lstm_fp32_add.sv:133``, tree B bias adder, one step of the leading-zero chain bit 2
       stuck at 1 (shifts 17 to 19 and 24 to 25)
     - caught by the designed totals
   * - lane 16
     - ``lstm_int_to_fp32.sv:22``, tree B, magnitude bit 17 ignored by the leading-zero count
     - caught by the designed totals
   * - lane 29
     - ``lstm_fp32_add.sv:29``, tree A bias adder, ``b_top`` stuck at 0
     - caught by the NaN biases
   * - lane 96
     - ``lstm_lane_hidden.sv:72``, reset term of one hidden entry's clock gate stuck at 0
     - open, see below
   * - lane 6
     - ``lstm_lane.sv``, ``hid_valid_q`` stuck at 1
     - equivalent under the step rules
   * - lane 113
     - ``lstm_sram_128x64.sv:18``, scale SRAM clock gate always on
     - equivalent
   * - gate 6
     - ``lstm_fp32_tanh_sigmoid.sv:212``, ``sign3_q`` stuck at 0
     - caught by o = sigmoid(-100)
   * - gate 19
     - ``lstm_tanh_index.sv:13``, index constant of one binade
     - caught by the new numeric steps
   * - gate 25
     - ``lstm_fp32_add.sv:27``, adder A ``b_zero`` stuck at 0
     - caught by the new numeric steps
   * - gate 27, 32
     - ``lstm_fp32_add.sv:114`` and ``:30``, adder E (running sums): special results dropped,
       and an infinite sum read as NaN
     - caught by h = +-Inf and the overflowing squares
   * - gate 10
     - ``lstm_fp32_to_hq.sv:18``, ``product[6]`` inverted
     - equivalent
   * - engine 4
     - ``lstm_fp32_add.sv:80``, shift cap 31 changed to 27 (adder A of the gate)
     - equivalent
   * - engine 16
     - ``lstm_int_to_fp32.sv:34``, ``round_up`` reduced to ``normalized[7]`` (lane 3)
     - unreachable
   * - engine 100
     - ``lstm_gate_register.sv:17``, reset term of the clock gate of head 1's mean register
     - unreachable

Reasons for the survivors that stay:

* Engine 4. The cap only applies for an exponent difference of 32 or more. Any shift of 26 or
  more moves the whole 24-bit significand below the guard position, so the aligned operand is
  the sticky bit alone, 27'd1, for a shift of 27 as for 31. This holds in every instance of
  the adder.
* Engine 16. ``normalized[7]`` is set only for magnitudes of 2^24 or more. A lane total is at
  most 64 x 128 x 127 = 1,040,384, below 2^20, so the converter never rounds. For the same
  reason magnitude bits 20 and up are never set.
* Engine 100. ``mean[k]`` is read only by the output drain, and every drain follows the
  statistics of its step, which write all four means. A reset clears the pending steps, so the
  reset value is never read.
* Gate 10. The flip only matters where 127 times the significand lies exactly on a rounding
  tie after it. We enumerated all 2^23 significands in the eight binades that reach the
  arithmetic (magnitudes from 2^-8 up to 1), and no hq changes.
* Lane 6. The stuck valid rewrites the last hidden value into its entry every cycle. After the
  stream's next step_start it lands in the last row's entry of the new write buffer, which the
  same step's own last row overwrites before the step after it reads that buffer. The restart
  rule (548 cycles) keeps that order for every legal schedule.
* Lane 113. The clock runs on every edge, but the macro does nothing while ``ce_in`` is low, so
  only power changes.

Gate-level simulation
---------------------

``signoff run signoff/LEVEL.toml --only gatesim`` runs the seven bench runs on the synthesized
and the final netlist, each from three random starts and from all ones.

=========  ===================================  ===============================================
level      netlists                             result
=========  ===================================  ===============================================
gate       synthesis and routed final, RTL of   14 of 14 items pass
           8315309
gate       synthesis and routed final, RTL      14 of 14 items pass
           before 4bf1eee
lane       synthesis and routed final, RTL of   14 of 14 items pass
           c382334
lane       synthesis, RTL of 26e6e9c            7 of 7 runs pass from every start
engine     synthesis and routed final of        14 of 14 items pass (partitions simulated
           3544f6e                              from their RTL)
=========  ===================================  ===============================================

Open
----

Lane 96 shows only when a later step (first flag 0) runs straight after a core reset, which
reads the cleared buffer (hq = 0, in the model as in the RTL). Such a run catches it, but the
lane's assertion that every value read was written by the stream's previous step fires on it.
The interface document does not say whether that step is legal, so the test is not in the bench
yet. If it is made legal, the assertion must count the reset as a write and the run goes into
``resets``. If it is ruled out, the mutant is unreachable by legal input.

The survivor numbers are those of the runs at 8315309 (the top's three are the same at
86e9e8e). The lane's run at 4f05f9b (an operand
register per tree) left the same three, with the scale SRAM's clock gate numbered 112.
