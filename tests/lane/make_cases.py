#!/usr/bin/env python3
"""Write the lane testbench's memory images and expected pre-activations to tests/cases/lane."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lstm_numerics as numerics  # noqa: E402

ROWS = 64
GATES = "ifzo"

# Steps in the order the testbench starts them: (stream, first step). The last one runs after
# row 0's weights of gate i are complemented and its four scales rotated by one gate.
STEPS = [(0, True), (0, False), (1, True), (0, False), (1, False), (0, False)]

# A few special scales and biases: (row, gate, table, BF16 pattern)
SPECIALS = [
    (3, 0, "scale", 0x0001),
    (7, 2, "bias", 0x8000),
    (11, 3, "scale", 0x7F80),
    (12, 1, "bias", 0xFF80),
]


def pre_activation(total, scale, bias):
    """add(mul(int_to_fp32(total), bf16(scale)), bf16(bias))"""
    product = numerics.mul(numerics.int_to_fp32(total), numerics.bf16_to_fp32(scale))
    return numerics.add(product, numerics.bf16_to_fp32(bias))


def hidden_from_pre(pre):
    """The testbench's stand-in for the gate partition: INT8 from bits of i and o."""
    value = ((pre[0] >> 16) ^ pre[3]) & 0xFF
    value = value - 256 if value >= 128 else value
    return max(value, -127)


def random_bf16(rng, low_exponent, high_exponent):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent) + 127
    mantissa = rng.getrandbits(7)
    return (sign << 15) | (exponent << 7) | mantissa


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "lane")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    weights = [[[rng.randint(-128, 127) for _ in range(ROWS)] for _ in range(ROWS)] for _ in GATES]
    scales = [[random_bf16(rng, -12, -8) for _ in GATES] for _ in range(ROWS)]
    biases = [[random_bf16(rng, -2, 2) for _ in GATES] for _ in range(ROWS)]
    for row, gate, table, value in SPECIALS:
        (scales if table == "scale" else biases)[row][gate] = value

    # Weight memories: word 4r + j holds columns 16j to 16j + 15 of row r
    for g, name in enumerate(GATES):
        lines = []
        for row in range(ROWS):
            for word in range(4):
                value = 0
                for b in range(16):
                    value |= (weights[g][row][16 * word + b] & 0xFF) << (8 * b)
                lines.append(f"{value:032x}")
        (args.out / f"weight_{name}.hex").write_text("\n".join(lines) + "\n")

    # Scale memory: word 2r scales, 2r + 1 biases, gate g in bits [16g+15:16g]
    lines = []
    for row in range(ROWS):
        for table in (scales, biases):
            value = 0
            for g in range(len(GATES)):
                value |= table[row][g] << (16 * g)
            lines.append(f"{value:016x}")
    (args.out / "scale.hex").write_text("\n".join(lines) + "\n")

    # Expected pre-activations, one line per row of every step, FP32 o, z, f, i from the left
    hidden = {0: [0] * ROWS, 1: [0] * ROWS}
    lines = []
    for step, (stream, first) in enumerate(STEPS):
        if step == len(STEPS) - 1:
            weights[0][0] = [-value - 1 for value in weights[0][0]]
            scales[0] = scales[0][1:] + scales[0][:1]
        vector = [0] * ROWS if first else hidden[stream]
        returned = []
        for row in range(ROWS):
            pre = []
            for g in range(len(GATES)):
                total = sum(weights[g][row][j] * vector[j] for j in range(ROWS))
                pre.append(pre_activation(total, scales[row][g], biases[row][g]))
            lines.append(f"{pre[3]:08x}{pre[2]:08x}{pre[1]:08x}{pre[0]:08x}")
            returned.append(hidden_from_pre(pre))
        hidden[stream] = returned
    (args.out / "expected.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
