# Reference model self-check

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fp32_ops as fp
import mfd_model as model

RANDOM_TRIALS = 20000


def single(value):
    """Round a double to binary32 and return its encoding."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_normal(rng, low=-40, high=40):
    """Random binary32 encoding with an unbiased exponent in [low, high]."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


# FP32 operations against the host's rounding

def check_binary(name, operation, reference, rng):
    print("checking f_%s on %d random operand pairs" % (name, RANDOM_TRIALS))
    for _ in range(RANDOM_TRIALS):
        a = random_normal(rng)
        b = random_normal(rng)
        # Push half of the pairs close in exponent, so that add and sub cancel.
        if rng.getrandbits(1):
            b = (b & 0x807FFFFF) | (((a >> 23) & 0xFF) + rng.randint(-2, 2)) << 23
        expected = single(reference(fp.to_float(a), fp.to_float(b)))
        got = operation(a, b)
        assert got == expected, "f_%s(0x%08X, 0x%08X) = 0x%08X, expected 0x%08X" % (name, a, b, got, expected)


def test_add():
    check_binary("add", fp.f_add, lambda x, y: x + y, random.Random(1))


def test_sub():
    check_binary("sub", fp.f_sub, lambda x, y: x - y, random.Random(2))


def test_mul():
    check_binary("mul", fp.f_mul, lambda x, y: x * y, random.Random(3))


def test_div():
    check_binary("div", fp.f_div, lambda x, y: x / y, random.Random(4))


def test_sqrt():
    rng = random.Random(5)
    print("checking f_sqrt on %d random operands" % RANDOM_TRIALS)
    for _ in range(RANDOM_TRIALS):
        a = random_normal(rng) & 0x7FFFFFFF
        expected = single(math.sqrt(fp.to_float(a)))
        assert fp.f_sqrt(a) == expected, "f_sqrt(0x%08X)" % a


def test_from_int():
    rng = random.Random(6)
    print("checking f_from_int on %d random integers" % RANDOM_TRIALS)
    values = [0, 1, -1, 2**24, 2**24 + 1, 2**24 + 3, 2**31 - 1, -(2**31), 1_073_221_632, -262_016]
    values += [rng.randint(-(2**31), 2**31 - 1) for _ in range(RANDOM_TRIALS)]
    values += [rng.randint(-(2**26), 2**26) for _ in range(RANDOM_TRIALS)]
    for value in values:
        assert fp.f_from_int(value) == single(float(value)), "f_from_int(%d)" % value


# Special cases

PLUS_ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
SUBNORMAL = 0x00400000
NAN = fp.CANONICAL_NAN
OTHER_NAN = 0xFFC12345
INF = fp.POSITIVE_INFINITY
NINF = fp.NEGATIVE_INFINITY
PZ = fp.POSITIVE_ZERO
NZ = fp.NEGATIVE_ZERO

SPECIAL_CASES = [
    # add and subtract
    (fp.f_add, (PLUS_ONE, MINUS_ONE), PZ),
    (fp.f_sub, (TWO, TWO), PZ),
    (fp.f_add, (NZ, NZ), NZ),
    (fp.f_add, (PZ, NZ), PZ),
    (fp.f_sub, (NZ, PZ), NZ),
    (fp.f_add, (INF, NINF), NAN),
    (fp.f_sub, (INF, INF), NAN),
    (fp.f_add, (INF, MAX_FINITE), INF),
    (fp.f_add, (MAX_FINITE, MAX_FINITE), INF),
    (fp.f_sub, (NINF, MAX_FINITE), NINF),
    (fp.f_add, (OTHER_NAN, PLUS_ONE), NAN),
    (fp.f_add, (PLUS_ONE, SUBNORMAL), PLUS_ONE),
    (fp.f_add, (SUBNORMAL, SUBNORMAL), PZ),
    (fp.f_add, (SUBNORMAL | 0x80000000, NZ), NZ),
    (fp.f_sub, (0x00800001, MIN_NORMAL), PZ),
    (fp.f_sub, (0x01000001, 0x01000000), PZ),
    (fp.f_sub, (0x00800000, 0x80800000), 0x01000000),
    # multiply
    (fp.f_mul, (PZ, INF), NAN),
    (fp.f_mul, (NINF, NZ), NAN),
    (fp.f_mul, (MINUS_ONE, PZ), NZ),
    (fp.f_mul, (MINUS_ONE, INF), NINF),
    (fp.f_mul, (MAX_FINITE, TWO), INF),
    (fp.f_mul, (0x80800000, 0x3F000000), NZ),
    (fp.f_mul, (0x00800000, 0x3F7FFFFF), PZ),
    (fp.f_mul, (0x00FFFFFF, 0x3F000000), PZ),
    (fp.f_mul, (0x00800001, 0x3F7FFFFE), 0x00800000),
    (fp.f_mul, (SUBNORMAL, INF), NAN),
    (fp.f_mul, (OTHER_NAN, PZ), NAN),
    # divide
    (fp.f_div, (PLUS_ONE, PZ), INF),
    (fp.f_div, (PLUS_ONE, NZ), NINF),
    (fp.f_div, (MINUS_ONE, SUBNORMAL), NINF),
    (fp.f_div, (PZ, PZ), NAN),
    (fp.f_div, (INF, NINF), NAN),
    (fp.f_div, (MINUS_ONE, INF), NZ),
    (fp.f_div, (INF, MINUS_ONE), NINF),
    (fp.f_div, (NZ, PLUS_ONE), NZ),
    (fp.f_div, (MAX_FINITE, 0x3F000000), INF),
    (fp.f_div, (MIN_NORMAL, TWO), PZ),
    (fp.f_div, (PLUS_ONE, 0x40400000), 0x3EAAAAAB),
    # square root
    (fp.f_sqrt, (NZ,), NZ),
    (fp.f_sqrt, (PZ,), PZ),
    (fp.f_sqrt, (SUBNORMAL | 0x80000000,), NZ),
    (fp.f_sqrt, (MINUS_ONE,), NAN),
    (fp.f_sqrt, (NINF,), NAN),
    (fp.f_sqrt, (INF,), INF),
    (fp.f_sqrt, (OTHER_NAN,), NAN),
    (fp.f_sqrt, (TWO,), 0x3FB504F3),
    (fp.f_sqrt, (0x40800000,), TWO),
    # integer conversion
    (fp.f_from_int, (0,), PZ),
    (fp.f_from_int, (2**24 + 1,), 0x4B800000),
    (fp.f_from_int, (2**24 + 3,), 0x4B800002),
    (fp.f_from_int, (2**31 - 1,), 0x4F000000),
    (fp.f_from_int, (-(2**31),), 0xCF000000),
    (fp.f_from_int, (2**128 - 2**104,), MAX_FINITE),
    (fp.f_from_int, (2**128 - 2**103,), INF),
]


def test_special_cases():
    print("checking %d special cases" % len(SPECIAL_CASES))
    for operation, operands, expected in SPECIAL_CASES:
        got = operation(*operands)
        text = ", ".join("0x%08X" % x if operation is not fp.f_from_int else str(x) for x in operands)
        assert got == expected, "%s(%s) = 0x%08X, expected 0x%08X" % (operation.__name__, text, got, expected)


# Block model on a worked example

def worked_example():
    """Class 0: 64 pixels at 1000 +/- 16 in one band each. Class 7: one pixel at 3400."""
    centroids = [[990] * 16] + [[2000 + 100 * c] * 16 for c in range(1, 7)] + [[3500] * 16]
    target = [1008] + [1000] * 15
    pixels = []
    for b in range(16):
        for offset in (16, -16, 16, -16):
            pixel = [1000] * 16
            pixel[b] += offset
            pixels.append(pixel)
    pixels.append([3400] * 16)
    return centroids, target, pixels


def test_worked_example():
    print("checking run_tile on the worked example")
    centroids, target, pixels = worked_example()
    words, detail = model.run_tile(1, centroids, target, pixels)

    # centroids: mean 1000 of class 0, class 7 moves onto its pixel
    assert detail.final_centroids[0] == [1000] * 16
    assert detail.final_centroids[7] == [3400] * 16
    assert detail.final_centroids[1:7] == centroids[1:7]
    assert detail.counts == [64, 0, 0, 0, 0, 0, 0, 1]

    # covariance: 4 pixels of (16 * 16) / 64 on each diagonal word
    for i in range(16):
        for j in range(i, 16):
            assert detail.covariance_words[0][model.pair_index(i, j)] == (16 if i == j else 0)
    assert detail.covariance_words[7] == [0] * model.PAIRS

    # weights: L = 4 I, y0 = 2, q = 4, z0 = 0.5, w0 = 0.125, E = -3 - 14
    class_zero = detail.classes[0]
    assert class_zero.valid
    assert class_zero.normalizer == 0x40800000
    assert class_zero.weights[0] == 0x3E000000
    assert class_zero.exponent == -17
    assert class_zero.mantissas == [16384] + [0] * 15

    # empty classes and the one-pixel class fail at the first pivot
    for c in range(1, 8):
        assert not detail.classes[c].valid
        assert detail.classes[c].reason == "pivot 0 is +0"

    # score = 16384 * d0 * 2^-1, so d0 = +16 and -16 give +2.0 and -2.0
    expected = []
    for b in range(16):
        for offset in (16, -16, 16, -16):
            expected.append((offset * 8192) & 0xFFFFFF if b == 0 else 0)
    expected.append(0x0F000000)
    assert words == expected


def test_centroid_rounding():
    print("checking the centroid update and tie rules")
    centroids = [[1000] * 16, [1002] * 16] + [[4000] * 16] * 6
    pixels = [[1000] * 16, [1001] * 16, [1002] * 16]

    # a pixel midway goes to the lower index, and 1000.5 rounds up
    assert model.classify([1001] * 16, centroids) == 0
    updated, sums, counts = model.iterate(centroids, pixels)
    assert counts[:2] == [2, 1]
    assert updated[0] == [1001] * 16
    assert updated[1] == [1002] * 16
    assert updated[2:] == centroids[2:]

    # negative products are floored
    words, _ = model.covariance([[1000] * 16] * 8, [[1001] + [1000] * 14 + [999]])
    assert words[0][model.pair_index(0, 15)] == -1
    assert words[0][model.pair_index(0, 0)] == 0


# Weights against a double-precision solve

def solve(matrix, vector):
    size = len(vector)
    rows = [list(map(float, matrix[i])) + [float(vector[i])] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                ratio = rows[r][column] / rows[column][column]
                rows[r] = [a - ratio * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def test_weights_against_double():
    print("checking the FP32 weights of correlated classes against a double-precision solve")
    rng = random.Random(8)
    centres = [[rng.randint(800, 3200) for _ in range(16)] for _ in range(2)]
    pixels = []
    for n in range(400):
        centre = centres[n % 2]
        factor = rng.gauss(0, 300)
        pixels.append([min(max(int(centre[b] + factor * (b - 7.5) / 8 + rng.gauss(0, 40)), 0), 4095)
                       for b in range(16)])
    centroids = centres + [[0] * 16] * 6
    target = [rng.randint(0, 4095) for _ in range(16)]
    _, detail = model.run_tile(1, centroids, target, pixels)

    for c in range(2):
        weights = detail.classes[c]
        assert weights.valid, weights.reason
        words = detail.covariance_words[c]
        matrix = [[words[model.pair_index(i, j)] for j in range(16)] for i in range(16)]
        offset = [t - m for t, m in zip(target, detail.final_centroids[c])]
        direction = solve(matrix, offset)
        normalizer = sum(u * v for u, v in zip(offset, direction))
        reference = [v / normalizer for v in direction]
        largest = max(abs(v) for v in reference)
        for i in range(16):
            assert abs(fp.to_float(weights.weights[i]) - reference[i]) < 1e-4 * largest, (c, i)

        # a pixel on the target scores 1.0 within the weight quantization
        accumulator = sum(m * u for m, u in zip(weights.mantissas, offset))
        score = accumulator * 2.0 ** (weights.exponent + 16)
        assert abs(score - 65536) < 65536 * 1e-3, score


# Stream rules

def tile_beats(config, pixels):
    pass_count = config[0]
    beats = []
    for _ in range(pass_count + 2):
        for n, pixel in enumerate(pixels):
            for b in range(16):
                beats.append((pixel[b], 0, 1 if (n == len(pixels) - 1 and b == 15) else 0))
    return beats


def packet_beats(config):
    values = model.config_beats(*config)
    return [(value, 1, 1 if k == len(values) - 1 else 0) for k, value in enumerate(values)]


def test_stream_rules():
    print("checking run_stream against run_tile and the packet and error rules")
    rng = random.Random(7)
    centroids = [[rng.randint(0, 4095) for _ in range(16)] for _ in range(8)]
    target = [rng.randint(0, 4095) for _ in range(16)]
    pixels = [[rng.randint(0, 4095) for _ in range(16)] for _ in range(20)]
    config = (2, centroids, target)
    expected, _ = model.run_tile(*config, pixels)
    tile = [(word, 1 if n == len(expected) - 1 else 0) for n, word in enumerate(expected)]

    # two tiles on one configuration
    words, done = model.run_stream(packet_beats(config) + tile_beats(config, pixels) * 2)
    assert words == tile * 2 and done == 2

    # pixels with no configuration are dropped
    words, done = model.run_stream(tile_beats(config, pixels) + packet_beats(config) + tile_beats(config, pixels))
    assert words == tile and done == 1

    # a short packet ends the configuration in force
    short = packet_beats(config)[:100]
    short[-1] = (short[-1][0], 1, 1)
    words, done = model.run_stream(packet_beats(config) + short + tile_beats(config, pixels))
    assert words == [] and done == 0

    # misplaced TLAST in the scoring pass after 5 pixels, then recovery
    beats = tile_beats(config, pixels)
    position = 3 * 20 * 16 + 5 * 16 + 7
    beats[position] = (beats[position][0], 0, 1)
    beats = packet_beats(config) + beats + packet_beats(config) + tile_beats(config, pixels)
    words, done = model.run_stream(beats)
    assert words == tile[:5] + [(model.ERROR_WORD, 1)] + tile and done == 2

    # a configuration beat in a tile is the first beat of the next packet
    beats = packet_beats(config) + tile_beats(config, pixels)[:100] + packet_beats(config) + tile_beats(config, pixels)
    words, done = model.run_stream(beats)
    assert words == [(model.ERROR_WORD, 1)] + tile and done == 2

    # a whole packet after a beat 144 without TLAST belongs to the discarded packet
    overlong = packet_beats(config)
    overlong[144] = (overlong[144][0], 1, 0)
    words, done = model.run_stream(overlong + packet_beats(config) + tile_beats(config, pixels))
    assert words == [] and done == 0

    # TUSER falling mid-packet ends it, and its pixel beat is dropped
    cut = packet_beats(config)[:50] + [(5, 0, 0)] * 15
    words, done = model.run_stream(cut + tile_beats(config, pixels) + packet_beats(config) + tile_beats(config, pixels))
    assert words == tile and done == 1


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
