Arithmetic of the engine
========================

Every value that leaves the lanes' integer dot products is FP32, and every operation on
it is one of a small set of units: an adder, a multiplier, conversions to and from
integers and BF16, and five table-based functions (exp, reciprocal, reciprocal square
root, tanh and sigmoid). Each unit is defined bit for bit by the reference model
``model/lstm_numerics.py``, and the RTL units in ``rtl/`` match it on every input. The
lane and the gate partition apply the units in a fixed order, given at the end. An
independent model can be built from this document, with the reference model to settle
any doubt.

Formats
-------

FP32 is IEEE binary32 with three changes, which apply to every unit below:

* A subnormal operand is read as a zero of the same sign.
* A result is rounded to 24 significant bits with an unbounded exponent. A rounded
  result below 2^-126 in magnitude then becomes a zero of the result's sign, and one of
  2^128 or more becomes an infinity.
* Any NaN result is the canonical ``7FC00000``, whatever NaN came in.

Infinities behave as in IEEE. The function units deviate from correct rounding by
their approximation error, given per unit below, and round as described there.

BF16 is the top half of an FP32 word. A BF16 value becomes FP32 by appending 16 zero
bits, so a BF16 subnormal becomes an FP32 subnormal, which the next unit reads as zero.
FP32 becomes BF16 by rounding to nearest even on the low 16 bits. A subnormal gives a
BF16 zero of the same sign, a NaN gives ``7FC0``, and rounding can overflow to infinity.

The hidden value returned to the lanes is INT8, two's complement, in [-127, 127].

Units
-----

Every unit has the inputs ``clk``, ``rst`` (active high, synchronous), ``scan_en`` and
``in_valid``, its operands and one ``result``. Operands presented with ``in_valid`` in
cycle c give the result in cycle c + L from the unit's own output register, which holds
it until the next valid operands reach it. A unit has no output valid, so callers keep
their own valid pipelines. Each stage's registers sit behind their own clock gate, opened
by the valid bit of that stage or by ``rst``. All registers read zero after reset.

.. list-table::
   :header-rows: 1

   * - Module
     - Operands
     - Result
     - L
   * - ``lstm_fp32_add``
     - ``a[31:0]``, ``b[31:0]``
     - add(a, b)
     - 2
   * - ``lstm_fp32_mul``
     - ``a[31:0]``, ``b[31:0]``
     - mul(a, b)
     - 2
   * - ``lstm_int_to_fp32``
     - ``value[31:0]``, signed
     - int_to_fp32(value)
     - 1
   * - ``lstm_fp32_exp``
     - ``x[31:0]``
     - exp_neg(x) = exp(-\|x\|)
     - 3
   * - ``lstm_fp32_tanh_sigmoid``
     - ``x[31:0]``, ``sigmoid``
     - sigmoid(x) if ``sigmoid`` is 1, else tanh(x)
     - 4
   * - ``lstm_fp32_recip``
     - ``x[31:0]``
     - recip(x)
     - 4
   * - ``lstm_fp32_rsqrt``
     - ``x[31:0]``
     - rsqrt(x)
     - 6
   * - ``lstm_fp32_to_hq``
     - ``h[31:0]``
     - ``result[7:0]`` = hq(h)
     - 1
   * - ``lstm_fp32_to_bf16``
     - ``x[31:0]``
     - ``result[15:0]``
     - 1

``lstm_fp32_tanh_sigmoid`` takes a new operand and function every cycle, so one core can
serve both the cell input z and the output gate o.

The first stage of every unit starts at its operand ports, so operands should come
straight from registers. The model's names are the result column, plus ``sub``,
``bf16_to_fp32``, ``stabilize`` and ``float_to_bits`` and ``bits_to_float`` for tests.

Adder and multiplier
--------------------

add(x, y) is the exact sum rounded as above. Its zeros follow IEEE rounding to nearest:
x + (-x) is +0, and -0 + -0 is -0. A flushed tiny sum keeps the sign of the exact sum.
inf - inf is NaN. sub(x, y) is add(x, y with its sign bit flipped).

The adder orders its operands by magnitude in the first stage and shifts the smaller
significand right, keeping a guard bit, a round bit and a sticky bit. The second stage
adds or subtracts 28 bits, counts leading zeros over the whole sum, normalizes, rounds
to nearest even and packs.

mul(x, y) is the exact product rounded as above, with the sign the exclusive OR of the
operands' signs for zeros and infinities too. inf x 0 is NaN. The first stage forms the
48-bit significand product and keeps its top 26 bits with a sticky bit. The second
shifts by at most one place and rounds. For example, mul(``00800000``, ``3F7FFFFF``) is
exactly 2^-126 x (1 - 2^-24). It needs no rounding and lies below 2^-126, so it is +0.

int_to_fp32 rounds a signed 32-bit integer to nearest even. Zero gives +0.

hq(h) is 127 x h rounded half to even and saturated to [-127, 127], with 127 x h taken
exactly. A NaN gives 0, an infinity gives 127 or -127, and a zero or subnormal gives 0.
The unit forms 127 x m as (m << 7) - m for the 24-bit significand m. Only \|h\| in
[2^-8, 1) needs that product, because larger values saturate and smaller ones round to 0.
Below saturation, exact ties occur only at \|h\| = 0.5 (63.5 rounds to 64).

Function units
--------------

The five functions share one scheme. The argument is reduced to a variable w, the range
of w is cut into segments, and each segment k holds a quadratic piece

    P(u) = A_k + B_k u + C_k u^2,  with u = (w - w_k) / h_k in [0, 1)

where w_k is the segment's start and h_k its width. The piece interpolates the target
function f at the segment's start, middle and end:

    A = f(w_k),  B = 4 f(w_k + h/2) - 3 f(w_k) - f(w_k + h),  C = 2 f(w_k) - 4 f(w_k + h/2) + 2 f(w_k + h)

Each coefficient is rounded to nearest (ties to even) at a fixed number of fraction bits
(FA, FB, FC). The values of f are computed to 60 decimal digits, so the tables do not
depend on the host's floating point. A can include a rounding constant. Because the
piece is exact at the segment's start, powers of two give exact reciprocals and
reciprocal square roots (recip(1) = 1, rsqrt(4) = 0.5).

The local coordinate u is held as a 23-bit fraction. The B term uses its top UB bits
(ub = u >> (23 - UB)), and the C term uses the square of its top US bits, truncated to
SQ bits: sq = (us x us) >> (2 US - SQ). The sum

    S = A x 2^(G - FA) + B x ub x 2^(G - FB - UB) + C x sq x 2^(G - FC - SQ),   G = max(FA, FB + UB, FC + SQ)

is exact, and S / 2^G is the value of the piece. All truncations are toward zero. In the
RTL, ``lstm_quadratic`` forms S as one sum of two products, and the tables are generated
from the model by ``model/gen_tables.py`` together with ``rtl/lstm_table_pkg.sv``, which
carries the widths below.

.. list-table:: Table parameters
   :header-rows: 1

   * - Function
     - Segments
     - f(w)
     - FA, FB, FC
     - UB, US, SQ
     - G
     - Rounding constant in A
   * - exp
     - 32 on [0, 1)
     - 2^w
     - 24, 24, 24
     - 18, 12, 12
     - 42
     - 1
   * - recip
     - 64 on [1, 2)
     - 2 / w
     - 24, 24, 24
     - 17, 12, 12
     - 41
     - 1
   * - rsqrt
     - 32 on [1, 2), 32 on [2, 4)
     - 2 / sqrt(w)
     - 24, 24, 24
     - 18, 12, 12
     - 42
     - 1
   * - tanh, sigmoid
     - 145 by binade, see below
     - tanh(w 2^E) / 2^min(E, 0), less w for E < 0
     - 25, 25, 25
     - 18, 12, 12
     - 43
     - 0

exp, recip and rsqrt produce a value in [1, 2]. Its significand is M = S >> (G - 23),
which already includes rounding half up through the constant in A. If M reaches 2^24
(the value rounded to 2.0), the result moves up one binade and its fraction is
M[23:1].

exp
~~~

exp_neg(x) = exp(-\|x\|): the unit reads any input as -\|x\|, so the gate's -\|d\| and a
positive operand give the same result. With the 24-bit significand m and exponent E of
\|x\|, the first stage forms P = m x L exactly, where L = round(log2(e) x 2^31) =
``B8AA3B29``. The second stage forms t = \|x\| log2(e) in fixed point with 28 fraction
bits, T = floor(P / 2^(26 - E)) (0 when the shift reaches 56). With k = T >> 28 and
f = T mod 2^28, it takes r = 2^28 - 1 - f by inverting f, which stands for
1 - frac(t) - 2^-28. The top 5 bits of r select the segment and the low 23 bits are u.
The result is 2^r x 2^(-k-1), so its biased exponent is 126 - k, plus one if 2^r rounded
to 2.0. A biased exponent of 0 or less gives +0. The 2^-28 bias makes the result about
3e-9 low in relative terms, and it lets exp of a tiny argument reach exactly 1.0 through
the 2.0 case.

.. list-table:: exp special inputs
   :header-rows: 1

   * - Input
     - Result
   * - zero or subnormal (either sign)
     - 1.0
   * - \|x\| >= 128, infinity
     - +0
   * - \|x\| above about 87.34
     - +0 (by the exponent rule)
   * - NaN
     - NaN

recip
~~~~~

For x = m x 2^E with m in [1, 2), the top 6 fraction bits select the segment and the
remaining 17 are u. The piece gives 2/m in (1, 2], and the biased exponent is
253 - e for the biased input exponent e, plus one when 2/m rounded to 2.0 (m = 1). A
biased exponent of 0 or less gives a signed zero, so recip of more than 2^126 is zero.

.. list-table:: recip special inputs
   :header-rows: 1

   * - Input
     - Result
   * - zero or subnormal
     - infinity of the same sign
   * - infinity
     - zero of the same sign
   * - NaN
     - NaN

rsqrt
~~~~~

x = w x 2^(2j) with w in [1, 4): w = m for an even unbiased exponent and 2m for an odd
one. The parity and the top 5 fraction bits select one of 64 segments, and the remaining
18 bits are u. The piece gives 2/sqrt(w) in (1, 2], and the biased exponent is 126 - j,
plus one when the piece rounded to 2.0. The result is always normal. Stages 4 to 6 only
delay the packed result.

.. list-table:: rsqrt special inputs
   :header-rows: 1

   * - Input
     - Result
   * - +0 or positive subnormal
     - +inf
   * - -0 or negative subnormal
     - -inf
   * - negative number or -inf
     - NaN
   * - +inf
     - +0
   * - NaN
     - NaN

tanh
~~~~

The table covers \|x\| = w x 2^E for the binades E = -12 to 3, with w in [1, 2). Binade E
is cut into 2^J(E) equal segments: J is 0 for E = -12 to -9 and for E = 3, 1 for -8
and -7, 2 for -6 and -5, 3 for -4 and -3, 4 for -2, -1 and 2, and 5 for 0 and 1. The
segment is the top J fraction bits, and u is the fraction shifted left by J, so that the
same 23-bit field serves every binade. Segments are numbered from E = -12 upwards.

The function in the table is y(w) = tanh(w 2^E) / 2^min(E, 0). Below 1, y is close to w,
so the table holds y(w) - w and the unit adds the exact significand w back into S. Thus
y lies in [0.76, 2), and tanh(\|x\|) = y x 2^min(E, 0). For \|x\| below 2^-12 the
coefficients are zero, so y = w and the result is x itself, which is also its correct
rounding. The result is normalized by at most one place: with y >= 1 its significand is
S >> (G - 23), otherwise S >> (G - 24) with the exponent one lower, each rounded half up
by adding the next bit down. Rounding to 2.0 moves up one binade. The sign is that of x.

.. list-table:: tanh special inputs
   :header-rows: 1

   * - Input
     - Result
   * - zero or subnormal
     - zero of the same sign
   * - \|x\| >= 16, infinity
     - 1.0 with the sign of x
   * - NaN
     - NaN

The piece on [8, 16) exceeds 1 by up to 3e-8. That is below half an ulp of 1.0, so
tanh never returns more than 1.0.

sigmoid
~~~~~~~

sigmoid(x) = (1 + tanh(x / 2)) / 2. The unit halves x by lowering its exponent by one
and evaluates y for \|x\| / 2 with the tanh pieces, so E below is the exponent of
\|x\| / 2. It then forms tanh(\|x\| / 2) with 30 fraction bits,
t = floor(S / 2^(G - 30 - min(E, 0))), clamps t to at most 2^30 (the
overshoot above), and takes V = 2^30 + t for x >= 0 or 2^30 - t for x < 0. The result is
V x 2^-31, normalized by its leading one and rounded half up at 24 significant bits. V = 0
gives +0. The result is accurate in absolute terms, so for large negative x few of its
bits are significant: sigmoid(-16) is 6% high, and sigmoid(-20) gives 4.7e-8 against
2.1e-9.

.. list-table:: sigmoid special inputs
   :header-rows: 1

   * - Input
     - Result
   * - zero or subnormal
     - 0.5
   * - x >= 32, +inf
     - 1.0
   * - x <= -32, -inf
     - +0
   * - NaN
     - NaN

Accuracy
~~~~~~~~

The figures below are the worst errors against Python's double-precision math over
20,000 random arguments each, as printed by ``python3 model/lstm_numerics.py``.

.. list-table::
   :header-rows: 1

   * - Function
     - Worst error
   * - exp_neg (results above 2^-126)
     - 3.1e-7 relative
   * - recip
     - 3.2e-7 relative
   * - rsqrt
     - 6.8e-7 relative
   * - tanh
     - 5.6e-7 absolute, 5.7e-7 relative
   * - sigmoid
     - 3.0e-7 absolute

Size and timing
~~~~~~~~~~~~~~~

Each unit was synthesized alone at the slow corner (0.63 V, 100 C, RVT and LVT cells)
with its operands driven from registers. Against a 1058 ps clock with 35 ps of
uncertainty, that is 10% below the 1176 ps period, every stage meets timing by the
synthesis layout estimate, so each stage has at least 118 ps in hand at 1176 ps. The
cell counts and areas below are from synthesis against 1176 ps, before placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``lstm_fp32_add``
     - 1,290
     - 121
   * - ``lstm_fp32_mul``
     - 1,412
     - 167
   * - ``lstm_int_to_fp32``
     - 420
     - 40
   * - ``lstm_fp32_exp``
     - 2,688
     - 298
   * - ``lstm_fp32_recip``
     - 2,090
     - 243
   * - ``lstm_fp32_rsqrt``
     - 2,329
     - 280
   * - ``lstm_fp32_tanh_sigmoid``
     - 3,853
     - 400
   * - the same, tanh only
     - 3,026
     - 332
   * - the same, sigmoid only
     - 3,818
     - 399
   * - ``lstm_fp32_to_hq``
     - 180
     - 16
   * - ``lstm_fp32_to_bf16``
     - 81
     - 10

The function units are dominated by the quadratic sum (two products and three terms in
one carry-save tree) and by the tables. The coefficient widths keep the quantization
error near 1e-7, well inside the approximation error. A first choice with two to five
more bits in each term was about 30% larger.

Lane and gate equations
-----------------------

The order below is part of the specification, because FP32 addition is not associative.
bf16() is bf16_to_fp32, and 1 is ``3F800000``.

In the lane, for gate g in {i, f, z, o} and row r, with the stream's previous INT8 hidden
vector hq of the head (all zero on a first step):

#. acc_g = sum over j of W_g[r][j] x hq[j], an exact integer.
#. pre_g = add(mul(int_to_fp32(acc_g), bf16(scale_g[r])), bf16(bias_g[r])).

In the gate partition, for head k, row r and stream s, with the step's BF16 projections
p_g and the state m_prev, c_prev and n_prev:

#. i = add(pre_i, bf16(p_i)).
#. a = add(pre_f, add(bf16(p_f), m_prev)). A first step uses a = -inf, c_prev = 0 and
   n_prev = 0 instead.
#. d = sub(a, i).
#. If d is not NaN and its sign bit is clear, m = a, f' = 1 and i' = exp_neg(d).
   Otherwise m = i, i' = 1 and f' = exp_neg(d). The model's ``stabilize(a, i)`` returns
   (m, i', f'). exp_neg of a NaN is NaN.
#. z = tanh(add(pre_z, bf16(p_z))) and o = sigmoid(add(pre_o, bf16(p_o))).
#. c = add(mul(f', c_prev), mul(i', z)).
#. n = add(mul(f', n_prev), i').
#. h = mul(c, mul(o, recip(n))).
#. hq(h) goes back to lane k, c, n and m are written back to the state, and h is kept
   for the normalization.

For example, on a first step a = -inf, so for any i other than -inf and NaN, d = -inf,
m = i, i' = 1 and f' = exp_neg(-inf) = 0. Then c = z, n = 1 and h = mul(z, o), since
recip(1) is exactly 1, whatever the state memory held.

Group normalization
-------------------

Per head, over its 64 rows in row order, with eps the FP32 NORM_EPS register:

#. S1 = +0 and S2 = +0. For r = 0 to 63, S1 = add(S1, h_r) and S2 = add(S2, mul(h_r, h_r)).
#. mean = mul(S1, 2^-6) and ex2 = mul(S2, 2^-6).
#. var = sub(ex2, mul(mean, mean)). If var has its sign bit set and is not NaN, var = +0.
#. q = rsqrt(add(var, eps)).
#. y_r = fp32_to_bf16(mul(sub(h_r, mean), q)).

A head whose 64 values are all zero gives var = +0 and q = rsqrt(eps), so every y_r is a
BF16 zero. A NaN in any h_r makes every y_r of that head ``7FC0``.

Testing the units
-----------------

``tests/units/run.sh`` builds one Verilator testbench with all the units and runs it once
per unit on the vectors in ``tests/cases/units``. The vectors are written by
``model/gen_unit_vectors.py`` from the model: every pair of special operands for the
adder and multiplier, every exponent with a zero, a full and a random fraction for the
functions, about 3,000 random and near-tie cases per unit, and results at the edges of the
exponent range. The shared tanh and sigmoid unit gets a random function with every
operand. The testbench feeds them with random gaps, changes the operands while
``in_valid`` is low, and checks that every result reads zero after reset. A run prints
BENCH PASS only when every vector was checked and matched.
