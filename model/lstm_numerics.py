"""Bit-exact arithmetic of the LSTM engine, on FP32 bit patterns held in Python ints."""

import math
import random
import struct
import sys
from decimal import Decimal, ROUND_HALF_EVEN, getcontext
from fractions import Fraction

getcontext().prec = 60

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
ONE = 0x3F800000
SIGN_BIT = 0x80000000
MASK32 = 0xFFFFFFFF


# Conversions between Python floats and patterns

def float_to_bits(value):
    """FP32 pattern of a Python float, rounded to nearest even (no flushing)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


# Fields

def _sign(bits):
    return (bits >> 31) & 1


def _exponent(bits):
    return (bits >> 23) & 0xFF


def _fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return _exponent(bits) == 0xFF and _fraction(bits) != 0


def is_infinity(bits):
    return _exponent(bits) == 0xFF and _fraction(bits) == 0


def is_zero(bits):
    """True for zeros and subnormals, which every operation reads as zero."""
    return _exponent(bits) == 0


def _signed_zero(sign):
    return sign << 31


def _significand(bits):
    """Value of a normal operand as (integer significand, power of two)."""
    return (1 << 23) | _fraction(bits), _exponent(bits) - 150


def _round_pack(sign, magnitude, power):
    """Round sign * magnitude * 2**power to 24 bits, nearest even, with an unbounded
    exponent, then flush a result below 2**-126 to a signed zero and take one of
    2**128 or above to infinity."""
    if magnitude == 0:
        return _signed_zero(sign)
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        power += shift
    else:
        kept = magnitude << (24 - length)
        power -= 24 - length
    biased = power + 23 + 127
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Basic operations

def add(x, y):
    x &= MASK32
    y &= MASK32
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    if is_infinity(x) and is_infinity(y):
        return x if x == y else CANONICAL_NAN
    if is_infinity(x):
        return x
    if is_infinity(y):
        return y
    if is_zero(x) and is_zero(y):
        return _signed_zero(_sign(x) & _sign(y))
    if is_zero(x):
        return y
    if is_zero(y):
        return x
    x_significand, x_power = _significand(x)
    y_significand, y_power = _significand(y)
    power = min(x_power, y_power)
    total = ((-1) ** _sign(x)) * (x_significand << (x_power - power)) \
        + ((-1) ** _sign(y)) * (y_significand << (y_power - power))
    if total == 0:
        return 0
    return _round_pack(1 if total < 0 else 0, abs(total), power)


def sub(x, y):
    return add(x, (y & MASK32) ^ SIGN_BIT)


def mul(x, y):
    x &= MASK32
    y &= MASK32
    sign = _sign(x) ^ _sign(y)
    if is_nan(x) or is_nan(y):
        return CANONICAL_NAN
    if is_infinity(x) or is_infinity(y):
        if is_zero(x) or is_zero(y):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero(x) or is_zero(y):
        return _signed_zero(sign)
    x_significand, x_power = _significand(x)
    y_significand, y_power = _significand(y)
    return _round_pack(sign, x_significand * y_significand, x_power + y_power)


def int_to_fp32(value):
    """Signed 32-bit integer (a pattern, or a Python int in range) to FP32, nearest even."""
    value &= MASK32
    if value & SIGN_BIT:
        value -= 1 << 32
    if value == 0:
        return 0
    return _round_pack(1 if value < 0 else 0, abs(value), 0)


def bf16_to_fp32(bits):
    """Append 16 zero bits. A BF16 subnormal becomes an FP32 subnormal, which every
    operation reads as zero."""
    return (bits & 0xFFFF) << 16


def fp32_to_bf16(x):
    x &= MASK32
    if is_nan(x):
        return 0x7FC0
    if is_zero(x):
        return (x >> 16) & 0x8000
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper


def hq(h):
    """INT8 hidden value: 127 * h rounded half to even, saturated to [-127, 127].
    Returns a Python int; the RTL carries it as an 8-bit two's complement pattern."""
    h &= MASK32
    if is_nan(h):
        return 0
    if is_infinity(h):
        return -127 if _sign(h) else 127
    if is_zero(h):
        return 0
    significand, power = _significand(h)
    scaled = Fraction(127 * significand) * Fraction(2) ** power
    rounded = round(scaled)
    rounded = min(rounded, 127)
    return -rounded if _sign(h) else rounded


def stabilize(a, i):
    """Selection rule of the gate: returns (m, i_gate, f_gate) for a = pre_f + (p_f + m_prev)
    and i = pre_i + p_i."""
    d = sub(a, i)
    forget_wins = not is_nan(d) and _sign(d) == 0
    e = exp_neg(d | SIGN_BIT)
    if forget_wins:
        return a, e, ONE
    return i, ONE, e


# Tables

def _fixed(value, fraction_bits):
    """Round a Decimal to an integer count of 2**-fraction_bits, ties to even."""
    return int((value * (Decimal(2) ** fraction_bits)).to_integral_value(rounding=ROUND_HALF_EVEN))


def _quadratic(function, start, width):
    """Coefficients of the parabola through a segment's start, middle and end, for the
    local coordinate u = (w - start) / width in [0, 1)."""
    f0 = function(start)
    f1 = function(start + width / 2)
    f2 = function(start + width)
    return f0, 4 * f1 - 3 * f0 - f2, 2 * f0 - 4 * f1 + 2 * f2


class QuadraticTable:
    """Entries (A, B, C) with A, B, C rounded to FA, FB, FC fraction bits. An entry is
    evaluated at a 23-bit local coordinate u (value u / 2**23) as

        S = A * 2**(G - FA) + B * ub * 2**(G - FB - UB) + C * sq * 2**(G - FC - SQ)

    with ub = u >> (23 - UB), us = u >> (23 - US), sq = (us * us) >> (2 * US - SQ). The sum
    is exact, so S / 2**G is the value. A optionally includes a rounding constant."""

    def __init__(self, name, segments, fa, fb, fc, ub, us, sq, rounding=0):
        self.name = name
        self.fa, self.fb, self.fc = fa, fb, fc
        self.ub, self.us, self.sq = ub, us, sq
        self.rounding = rounding
        self.g = max(fa, fb + ub, fc + sq)
        self.entries = []
        for function, start, width in segments:
            f0, b, c = _quadratic(function, start, width)
            self.entries.append((_fixed(f0, fa) + rounding, _fixed(b, fb), _fixed(c, fc)))

    def evaluate(self, index, u):
        a, b, c = self.entries[index]
        ub = u >> (23 - self.ub)
        us = u >> (23 - self.us)
        sq = (us * us) >> (2 * self.us - self.sq)
        return (a << (self.g - self.fa)) + ((b * ub) << (self.g - self.fb - self.ub)) \
            + ((c * sq) << (self.g - self.fc - self.sq))

    def widths(self):
        """Bits of A, B and C as stored (B and C as two's complement when any is negative)."""
        result = []
        for column in range(3):
            values = [entry[column] for entry in self.entries]
            bits = max(abs(v).bit_length() for v in values)
            result.append(bits + (1 if min(values) < 0 else 0))
        return tuple(result)


def _d(value):
    return Decimal(value.numerator) / Decimal(value.denominator) if isinstance(value, Fraction) else Decimal(value)


def _pow2(w):
    return (Decimal(2).ln() * _d(w)).exp()


def _tanh(x):
    e = (2 * x).exp()
    return (e - 1) / (e + 1)


# exp(-y) = 2**-t with t = y * log2(e). The table holds 2**r on r in [0, 1).
LOG2E = _fixed(1 / Decimal(2).ln(), 31)
EXP_TABLE = QuadraticTable(
    "exp",
    [(_pow2, Fraction(j, 32), Fraction(1, 32)) for j in range(32)],
    fa=24, fb=24, fc=24, ub=18, us=12, sq=12, rounding=1)

# recip: the table holds 2 / w on w in [1, 2)
RECIP_TABLE = QuadraticTable(
    "recip",
    [(lambda w: 2 / _d(w), 1 + Fraction(j, 64), Fraction(1, 64)) for j in range(64)],
    fa=24, fb=24, fc=24, ub=17, us=12, sq=12, rounding=1)

# rsqrt: the table holds 2 / sqrt(w), entries 0-31 on w in [1, 2), 32-63 on w in [2, 4)
RSQRT_TABLE = QuadraticTable(
    "rsqrt",
    [(lambda w: 2 / _d(w).sqrt(), 1 + Fraction(j, 32), Fraction(1, 32)) for j in range(32)]
    + [(lambda w: 2 / _d(w).sqrt(), 2 + Fraction(j, 16), Fraction(1, 16)) for j in range(32)],
    fa=24, fb=24, fc=24, ub=18, us=12, sq=12, rounding=1)

# tanh: binade E of |x| split into 2**J segments. With y(w) = tanh(w * 2**E) / 2**min(E, 0)
# the table holds y(w) - w for E < 0, where y is close to w, and y(w) itself for E >= 0.
TANH_SEGMENT_BITS = {-12: 0, -11: 0, -10: 0, -9: 0, -8: 1, -7: 1, -6: 2, -5: 2,
                     -4: 3, -3: 3, -2: 4, -1: 4, 0: 5, 1: 5, 2: 4, 3: 0}
TANH_BASE = {}


def _tanh_segments():
    segments = []
    for binade, bits in TANH_SEGMENT_BITS.items():
        TANH_BASE[binade] = len(segments)
        scale = Decimal(2) ** binade
        divisor = Decimal(2) ** min(binade, 0)
        identity = 1 if binade < 0 else 0
        for k in range(1 << bits):
            segments.append((lambda w, s=scale, q=divisor, i=identity: _tanh(_d(w) * s) / q - i * _d(w),
                             1 + Fraction(k, 1 << bits), Fraction(1, 1 << bits)))
    return segments


TANH_TABLE = QuadraticTable("tanh", _tanh_segments(), fa=25, fb=25, fc=25, ub=18, us=12, sq=12)


# Elementary functions

def exp_neg(x):
    """exp(-|x|). The sign bit is ignored, so any input is read as -|x|."""
    x &= MASK32
    if is_nan(x):
        return CANONICAL_NAN
    if is_infinity(x):
        return 0
    if is_zero(x):
        return ONE
    power = _exponent(x) - 127
    if power >= 7:
        return 0
    product = ((1 << 23) | _fraction(x)) * LOG2E
    shift = 26 - power
    fixed = product >> shift
    integer = fixed >> 28
    reduced = ~fixed & ((1 << 28) - 1)
    index = reduced >> 23
    local = reduced & 0x7FFFFF
    total = EXP_TABLE.evaluate(index, local)
    mantissa = total >> (EXP_TABLE.g - 23)
    biased = 126 - integer
    if mantissa >= 1 << 24:
        mantissa >>= 1
        biased += 1
    if biased <= 0:
        return 0
    return (biased << 23) | (mantissa & 0x7FFFFF)


def recip(x):
    x &= MASK32
    sign = _sign(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_infinity(x):
        return _signed_zero(sign)
    if is_zero(x):
        return (sign << 31) | POSITIVE_INFINITY
    fraction = _fraction(x)
    total = RECIP_TABLE.evaluate(fraction >> 17, (fraction & 0x1FFFF) << 6)
    mantissa = total >> (RECIP_TABLE.g - 23)
    biased = 253 - _exponent(x)
    if mantissa >= 1 << 24:
        mantissa >>= 1
        biased += 1
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def rsqrt(x):
    x &= MASK32
    sign = _sign(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return (sign << 31) | POSITIVE_INFINITY
    if sign:
        return CANONICAL_NAN
    if is_infinity(x):
        return 0
    power = _exponent(x) - 127
    odd = power & 1
    fraction = _fraction(x)
    index = (odd << 5) | (fraction >> 18)
    total = RSQRT_TABLE.evaluate(index, (fraction & 0x3FFFF) << 5)
    mantissa = total >> (RSQRT_TABLE.g - 23)
    biased = 127 - ((power - odd) >> 1) - 1
    if mantissa >= 1 << 24:
        mantissa >>= 1
        biased += 1
    return (biased << 23) | (mantissa & 0x7FFFFF)


def _tanh_core(binade, fraction):
    """Scaled tanh of |x| = (1 + fraction / 2**23) * 2**binade for binade in [-12, 3],
    as an integer count of 2**-G of the table (value tanh(|x|) / 2**min(binade, 0))."""
    bits = TANH_SEGMENT_BITS[binade]
    index = TANH_BASE[binade] + (fraction >> (23 - bits))
    local = (fraction << bits) & 0x7FFFFF
    total = TANH_TABLE.evaluate(index, local)
    if binade < 0:
        total += ((1 << 23) | fraction) << (TANH_TABLE.g - 23)
    return total


def _normalize_round(sign, value, fraction_bits, power):
    """Pack sign * value / 2**fraction_bits * 2**power, value > 0, rounding half up at
    24 significant bits. Results below 2**-126 flush to a signed zero."""
    length = value.bit_length()
    if length > 24:
        shift = length - 24
        value = (value + (1 << (shift - 1))) >> shift
        if value == 1 << 24:
            value >>= 1
            shift += 1
    else:
        shift = length - 24
        value <<= 24 - length
    biased = power + shift - fraction_bits + 23 + 127
    if biased <= 0:
        return _signed_zero(sign)
    return (sign << 31) | (biased << 23) | (value & 0x7FFFFF)


def tanh(x):
    x &= MASK32
    sign = _sign(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return _signed_zero(sign)
    power = _exponent(x) - 127
    if power >= 4:
        return (sign << 31) | ONE
    if power < -12:
        return x
    total = _tanh_core(power, _fraction(x))
    return _normalize_round(sign, total, TANH_TABLE.g, min(power, 0))


SIGMOID_FRACTION_BITS = 30


def sigmoid(x):
    """(1 + tanh(x / 2)) / 2, formed in fixed point with 2**-30 steps of tanh."""
    x &= MASK32
    sign = _sign(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return 0x3F000000
    half_power = _exponent(x) - 128
    if is_infinity(x) or half_power >= 4:
        return 0 if sign else ONE
    if half_power < -12:
        total = (1 << 23) | _fraction(x)
        scaled_bits = 23
    else:
        total = _tanh_core(half_power, _fraction(x))
        scaled_bits = TANH_TABLE.g
    shift = scaled_bits - SIGMOID_FRACTION_BITS - min(half_power, 0)
    # The piece on [8, 16) overshoots 1 by up to 3e-8, which shows at 2**-30.
    magnitude = min(total >> shift, 1 << SIGMOID_FRACTION_BITS)
    value = (1 << SIGMOID_FRACTION_BITS) + (-magnitude if sign else magnitude)
    if value == 0:
        return 0
    return _normalize_round(0, value, SIGMOID_FRACTION_BITS + 1, 0)


# Self-test against Python's math

def _relative(result, reference):
    if reference == 0:
        return abs(result)
    return abs(result - reference) / abs(reference)


def _random_pattern(generator, low, high):
    return float_to_bits(generator.uniform(low, high))


def _self_test(samples=20000, seed=1):
    generator = random.Random(seed)
    report = []

    worst = 0.0
    for _ in range(samples):
        x = _random_pattern(generator, 0.0, 88.0) if generator.random() < 0.7 \
            else float_to_bits(2.0 ** generator.uniform(-30, 6))
        value = bits_to_float(x)
        reference = math.exp(-value)
        if reference < 2.0 ** -126:
            continue
        worst = max(worst, _relative(bits_to_float(exp_neg(x)), reference))
    report.append(("exp_neg", "relative", worst))

    worst = 0.0
    for _ in range(samples):
        value = bits_to_float(float_to_bits(2.0 ** generator.uniform(-120, 120)))
        worst = max(worst, _relative(bits_to_float(recip(float_to_bits(value))), 1.0 / value))
    report.append(("recip", "relative", worst))

    worst = 0.0
    for _ in range(samples):
        value = bits_to_float(float_to_bits(2.0 ** generator.uniform(-120, 120)))
        worst = max(worst, _relative(bits_to_float(rsqrt(float_to_bits(value))), value ** -0.5))
    report.append(("rsqrt", "relative", worst))

    for name, function, reference_function in (
            ("tanh", tanh, math.tanh),
            ("sigmoid", sigmoid, lambda v: 1.0 / (1.0 + math.exp(-v)))):
        worst_absolute = 0.0
        worst_relative = 0.0
        for _ in range(samples):
            value = generator.uniform(-20.0, 20.0) if generator.random() < 0.7 \
                else generator.choice((-1, 1)) * 2.0 ** generator.uniform(-30, 5)
            value = bits_to_float(float_to_bits(value))
            reference = reference_function(value)
            result = bits_to_float(function(float_to_bits(value)))
            worst_absolute = max(worst_absolute, abs(result - reference))
            if abs(reference) > 1e-3:
                worst_relative = max(worst_relative, _relative(result, reference))
        report.append((name, "absolute", worst_absolute))
        report.append((name, "relative above 1e-3", worst_relative))

    for name, operation, reference_function in (
            ("add", add, lambda a, b: a + b),
            ("mul", mul, lambda a, b: a * b)):
        mismatches = 0
        for _ in range(samples):
            a = float_to_bits(generator.uniform(-1e3, 1e3) * 2.0 ** generator.randint(-20, 20))
            b = float_to_bits(generator.uniform(-1e3, 1e3) * 2.0 ** generator.randint(-20, 20))
            expected = float_to_bits(reference_function(bits_to_float(a), bits_to_float(b)))
            if operation(a, b) != expected:
                mismatches += 1
        report.append((name, "mismatches against the host", mismatches))

    failures = 0
    limits = {"exp_neg": 1e-6, "recip": 1e-6, "rsqrt": 1e-6, "tanh": 1e-6, "sigmoid": 1e-6}
    for name, kind, figure in report:
        line = f"{name:8s} {kind:30s} {figure:.3e}" if isinstance(figure, float) \
            else f"{name:8s} {kind:30s} {figure}"
        bad = (kind in ("relative", "absolute") and figure > limits[name]) \
            or (kind.startswith("mismatches") and figure != 0)
        failures += bad
        print(line + ("   FAIL" if bad else ""))

    for table in (EXP_TABLE, RECIP_TABLE, RSQRT_TABLE, TANH_TABLE):
        print(f"table {table.name:6s} entries {len(table.entries):4d} widths A B C {table.widths()}")
    return failures


if __name__ == "__main__":
    sys.exit(1 if _self_test() else 0)
