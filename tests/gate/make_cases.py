#!/usr/bin/env python3
"""Write the gate partition testbench's inputs and expected results to tests/cases/gate."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lstm_numerics as num  # noqa: E402

HEADS = 4
ROWS = 64
NEG_INF = 0xFF800000
TWO_POW_M6 = 0x3C800000
NORM_EPS = 0x3727C5AC

# Steps in the order the testbench starts them: (stream, first step, projection buffer)
STEPS = [(0, True, 0), (1, False, 0), (0, False, 1)]


def fp32(value):
    return num.float_to_bits(value)


def bf16(value):
    return num.fp32_to_bf16(fp32(value))


def cell(pre, projection, first, c_prev, n_prev, m_prev):
    """One row of the gate partition, in the order of the arithmetic specification."""
    pre_i, pre_f, pre_z, pre_o = pre
    p_i, p_f, p_z, p_o = projection
    i = num.add(pre_i, p_i)
    if first:
        a = NEG_INF
        c_prev = 0
        n_prev = 0
    else:
        a = num.add(pre_f, num.add(p_f, m_prev))
    m, i_gate, f_gate = num.stabilize(a, i)
    z = num.tanh(num.add(pre_z, p_z))
    o = num.sigmoid(num.add(pre_o, p_o))
    c = num.add(num.mul(f_gate, c_prev), num.mul(i_gate, z))
    n = num.add(num.mul(f_gate, n_prev), i_gate)
    h = num.mul(c, num.mul(o, num.recip(n)))
    return c, n, m, h


def group_norm(values):
    s1 = 0
    s2 = 0
    for h in values:
        s1 = num.add(s1, h)
        s2 = num.add(s2, num.mul(h, h))
    mean = num.mul(s1, TWO_POW_M6)
    ex2 = num.mul(s2, TWO_POW_M6)
    variance = num.sub(ex2, num.mul(mean, mean))
    if (variance >> 31) and not num.is_nan(variance):
        variance = 0
    q = num.rsqrt(num.add(variance, NORM_EPS))
    return [num.fp32_to_bf16(num.mul(num.sub(h, mean), q)) for h in values]


def state_address(stream, head, row):
    return (stream << 7) | ((head & 1) << 6) | row


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "gate")
    args = parser.parse_args()
    generator = random.Random(args.seed)

    # Stream 1 starts from a valid state; stream 0's first step must ignore what its words hold
    state = [[0] * 256 for bank in range(2)]
    stale = [fp32(200.0), 0x7F800000, num.CANONICAL_NAN, 0xFF800000]
    for head in range(HEADS):
        for row in range(ROWS):
            c = fp32(generator.uniform(-2.0, 2.0))
            n = fp32(generator.uniform(0.5, 3.0))
            m = fp32(generator.uniform(-3.0, 3.0))
            state[head >> 1][state_address(1, head, row)] = c | (n << 32) | (m << 64)
            junk_m = stale[row % 4] if row < 16 else fp32(generator.uniform(-300.0, 300.0))
            junk_c = fp32(generator.uniform(-50.0, 50.0))
            state[head >> 1][state_address(0, head, row)] = junk_c | (0 << 32) | (junk_m << 64)
    write_hex(args.out / "state_initial.hex", state[0] + state[1], 32)

    projections = []
    preactivations = []
    hidden = []
    outputs = []
    norm_buffers = [None, None]
    for index, (stream, first, buffer) in enumerate(STEPS):
        words = []
        for channel in range(HEADS * ROWS):
            gates = [bf16(generator.uniform(-2.0, 2.0)) for gate in range(4)]
            if channel % 37 == 5:
                gates[1] = bf16(generator.uniform(-12.0, -6.0))
            words.append(gates[0] | (gates[1] << 16) | (gates[2] << 32) | (gates[3] << 48))
        projections.extend(words)
        step_h = []
        for head in range(HEADS):
            bank = state[head >> 1]
            head_h = []
            for row in range(ROWS):
                pre = [fp32(generator.uniform(-4.0, 4.0)) for gate in range(4)]
                if row % 11 == 3:
                    pre[1] = fp32(generator.uniform(6.0, 12.0))
                preactivations.append(pre[0] | (pre[1] << 32) | (pre[2] << 64) | (pre[3] << 96))
                word = words[(head << 6) | row]
                projection = [num.bf16_to_fp32((word >> (16 * gate)) & 0xFFFF) for gate in range(4)]
                address = state_address(stream, head, row)
                previous = bank[address]
                c, n, m, h = cell(pre, projection, first, previous & 0xFFFFFFFF,
                                  (previous >> 32) & 0xFFFFFFFF, (previous >> 64) & 0xFFFFFFFF)
                bank[address] = c | (n << 32) | (m << 64)
                hidden.append(num.hq(h) & 0xFF)
                head_h.append(h)
            step_h.append(head_h)
            outputs.extend(group_norm(head_h))
        channels = [h for head_h in step_h for h in head_h]
        norm_buffers[index % 2] = [channels[2 * w] | (channels[2 * w + 1] << 32) for w in range(128)]

    beats = []
    for index in range(len(STEPS)):
        step_outputs = outputs[index * 256:(index + 1) * 256]
        for beat in range(64):
            value = 0
            for lane in range(4):
                value |= step_outputs[4 * beat + lane] << (16 * lane)
            beats.append(value)

    write_hex(args.out / "projection.hex", projections, 16)
    write_hex(args.out / "preactivation.hex", preactivations, 32)
    write_hex(args.out / "hidden.hex", hidden, 2)
    write_hex(args.out / "output.hex", beats, 16)
    write_hex(args.out / "state_final.hex", state[0] + state[1], 32)
    write_hex(args.out / "norm_buffer.hex", norm_buffers[0] + norm_buffers[1], 16)


if __name__ == "__main__":
    main()
