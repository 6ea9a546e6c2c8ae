#!/usr/bin/env python3
"""Operator test vectors for the FP32 unit, with results from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32_ops as fp  # noqa: E402
import mfd_model as model  # noqa: E402

OPERATIONS = ["add", "sub", "mul", "div", "sqrt", "convert", "quantize"]

SPECIALS = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x807FFFFF, 0x00400000, 0x80000123,  # subnormals
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,  # largest normals
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,  # NaNs
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000,  # small integers
    0x3FFFFFFF, 0x3F800001, 0x40400000, 0x1F800000,
    0x5F800000, 0x20000000,
]


def normal(rng, exponent_low=1, exponent_high=254, sparse=False):
    sign = rng.getrandbits(1)
    exponent = rng.randint(exponent_low, exponent_high)
    if sparse:
        fraction = 0
        for _ in range(rng.randint(0, 3)):
            fraction |= 1 << rng.randrange(23)
    else:
        fraction = rng.getrandbits(23)
    return (sign << 31) | (exponent << 23) | fraction


def with_exponent(value, exponent):
    return (value & 0x807FFFFF) | (exponent << 23)


def add_pairs(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        choice = rng.randrange(6)
        if choice == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif choice == 1:
            a = normal(rng)
            b = with_exponent(normal(rng), max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-30, 30))))
        elif choice == 2:
            # cancellation at distance 0 and 1
            a = normal(rng)
            b = a ^ 0x80000000 ^ rng.getrandbits(rng.randint(1, 23))
            if rng.getrandbits(1):
                b = with_exponent(b, max(1, ((a >> 23) & 0xFF) - 1))
        elif choice == 3:
            # results near 2^-126
            a = normal(rng, 1, 4)
            b = normal(rng, 1, 4)
        elif choice == 4:
            # overflow
            a = normal(rng, 252, 254) & 0x7FFFFFFF
            b = normal(rng, 250, 254) & 0x7FFFFFFF
        else:
            # ties from sparse mantissas
            a = normal(rng, 100, 140, sparse=True)
            b = with_exponent(normal(rng, sparse=True), ((a >> 23) & 0xFF) - rng.randint(20, 26))
        pairs.append((a, b))
    return pairs


def mul_pairs(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        choice = rng.randrange(5)
        if choice == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif choice == 1:
            a, b = normal(rng, 64, 190), normal(rng, 64, 190)
        elif choice == 2:
            # products near 2^-126
            a = normal(rng, 40, 90)
            b = with_exponent(normal(rng), 127 - 126 + 127 - ((a >> 23) & 0xFF) + rng.randint(-2, 1))
            if rng.getrandbits(1):
                a |= 0x007FFF00
                b |= 0x007FFF00
        elif choice == 3:
            # products near overflow
            a = normal(rng, 150, 230)
            b = with_exponent(normal(rng), max(1, min(254, 127 + 127 - ((a >> 23) & 0xFF) + rng.randint(-1, 1))))
        else:
            # ties
            a, b = normal(rng, 100, 150, sparse=True), normal(rng, 100, 150, sparse=True)
        pairs.append((a, b))
    return pairs


def div_pairs(rng, count):
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(count):
        choice = rng.randrange(5)
        if choice == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif choice == 1:
            a, b = normal(rng, 64, 190), normal(rng, 64, 190)
        elif choice == 2:
            # quotients near 2^-126
            a = normal(rng, 1, 40)
            b = with_exponent(normal(rng), ((a >> 23) & 0xFF) + 126 + rng.randint(-2, 1))
        elif choice == 3:
            # quotients near overflow
            a = normal(rng, 200, 254)
            b = with_exponent(normal(rng), max(1, ((a >> 23) & 0xFF) - 127 + rng.randint(-1, 2)))
        else:
            # equal and neighbouring mantissas
            a = normal(rng)
            b = with_exponent(a ^ rng.getrandbits(2), rng.randint(1, 254))
        pairs.append((a, b))
    return pairs


def sqrt_operands(rng, count):
    operands = list(SPECIALS)
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            operands.append(rng.getrandbits(32))
        elif choice == 1:
            operands.append(normal(rng) & 0x7FFFFFFF)
        elif choice == 2:
            # exact squares
            root = rng.getrandbits(12) | 0x800
            operands.append(fp.f_from_int(root * root))
        else:
            operands.append(normal(rng, sparse=True) & 0x7FFFFFFF)
    return operands


def convert_operands(rng, count):
    operands = [0, 1, -1, 2 ** 31 - 1, -(2 ** 31), 2 ** 24, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 24 + 1),
                2 ** 25 + 2, 2 ** 25 + 6, 2 ** 30 + 64, 1073221632, -1073221632, 4095, -4095]
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            operands.append(rng.getrandbits(32) - 2 ** 31)
        elif choice == 1:
            operands.append(rng.randint(-4095, 4095))
        elif choice == 2:
            width = rng.randint(1, 31)
            operands.append(rng.choice([-1, 1]) * (rng.getrandbits(width) | (1 << (width - 1))))
        else:
            # ties: exactly half a unit below 24 significant bits
            width = rng.randint(25, 31)
            kept = (1 << 23) | rng.getrandbits(23)
            operands.append(rng.choice([-1, 1]) * ((kept << (width - 24)) | (1 << (width - 25))))
    return [max(min(v, 2 ** 31 - 1), -(2 ** 31)) for v in operands]


def quantize_pairs(rng, count):
    """A weight and the largest biased exponent of its class."""
    pairs = []
    for _ in range(count):
        largest = rng.choice([rng.randint(1, 254), rng.randint(1, 20), rng.randint(100, 160)])
        choice = rng.randrange(5)
        if choice == 0:
            weight = normal(rng, largest, largest)
        elif choice == 1:
            # mantissas that round up to the clamp
            weight = with_exponent(rng.getrandbits(1) << 31 | 0x7FFF00 | rng.getrandbits(8), largest)
        elif choice == 2:
            # ties at the last kept bit
            weight = with_exponent(normal(rng, sparse=True), max(1, largest - rng.randint(0, 16)))
        elif choice == 3:
            weight = rng.choice([0x00000000, 0x80000000])
        else:
            weight = with_exponent(normal(rng), max(1, largest - rng.randint(0, 30)))
        pairs.append((weight, largest))
    return pairs


def quantized(weight, largest):
    _, mantissas = model.quantize([weight, largest << 23])
    return mantissas[0] & 0xFFFF


def vectors(seed, count):
    rng = random.Random(seed)
    rows = []
    for a, b in add_pairs(rng, count):
        rows.append((0, a, b, fp.f_add(a, b)))
        rows.append((1, a, b, fp.f_sub(a, b)))
    for a, b in mul_pairs(rng, count):
        rows.append((2, a, b, fp.f_mul(a, b)))
    for a, b in div_pairs(rng, count):
        rows.append((3, a, b, fp.f_div(a, b)))
    for a in sqrt_operands(rng, count):
        rows.append((4, a, 0, fp.f_sqrt(a)))
    for value in convert_operands(rng, count):
        rows.append((5, value & 0xFFFFFFFF, 0, fp.f_from_int(value)))
    for weight, largest in quantize_pairs(rng, count):
        rows.append((6, weight, largest, quantized(weight, largest)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file for $readmemh, four words per vector")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000, help="random vectors per operation")
    args = parser.parse_args()

    rows = vectors(args.seed, args.count)
    with open(args.output, "w") as handle:
        for row in rows:
            handle.write("%08x %08x %08x %08x\n" % row)
    counts = {name: sum(1 for row in rows if row[0] == index) for index, name in enumerate(OPERATIONS)}
    print("fp32_vectors: %d vectors (%s)" % (len(rows), ", ".join("%s %d" % item for item in counts.items())))


if __name__ == "__main__":
    main()
