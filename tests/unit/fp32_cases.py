#!/usr/bin/env python3
"""Bank images and expected weights for the FP32 unit bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32_ops as fp  # noqa: E402
import mfd_model as model  # noqa: E402

BANKS = 8
WORDS = 256
CENTER_BASE = 152
TARGET_BASE = 184
WORDS_PER_CLASS = 2 + model.BANDS + model.PAIRS


def class_words(rng, centroid, count, rank, spread):
    """Covariance words of count pixels spread around centroid in a subspace of the given rank."""
    mixing = [[rng.gauss(0, 1) for _ in range(rank)] for _ in range(model.BANDS)]
    words = [0] * model.PAIRS
    for _ in range(count):
        latent = [rng.gauss(0, spread) for _ in range(rank)]
        pixel = []
        for b in range(model.BANDS):
            value = centroid[b] + sum(m * z for m, z in zip(mixing[b], latent)) + rng.gauss(0, spread / 50)
            pixel.append(min(max(int(round(value)), 0), 4095))
        d = [x - m for x, m in zip(pixel, centroid)]
        for i in range(model.BANDS):
            for j in range(i, model.BANDS):
                p = model.pair_index(i, j)
                words[p] = min(max(words[p] + ((d[i] * d[j]) >> 6), model.COVARIANCE_MIN), model.COVARIANCE_MAX)
    return words


def random_definite_words(rng, scale):
    """Words of a random symmetric matrix, diagonal dominant or not."""
    words = [0] * model.PAIRS
    for i in range(model.BANDS):
        for j in range(i, model.BANDS):
            if i == j:
                value = rng.randint(0, scale)
            else:
                value = rng.randint(-scale // 8, scale // 8)
            words[model.pair_index(i, j)] = value
    return words


def factor_words(rng, diagonal, spread):
    """Words of L L' for a random integer lower triangle L with the given diagonal range."""
    factor = [[0] * model.BANDS for _ in range(model.BANDS)]
    for i in range(model.BANDS):
        for j in range(i):
            factor[i][j] = rng.randint(-spread, spread)
        factor[i][i] = rng.randint(*diagonal)
    words = [0] * model.PAIRS
    for i in range(model.BANDS):
        for j in range(i, model.BANDS):
            words[model.pair_index(i, j)] = sum(factor[i][k] * factor[j][k] for k in range(i + 1))
    return words


def make_case(rng, kind):
    target = [rng.randrange(4096) for _ in range(model.BANDS)]
    centroids = []
    words = []
    for c in range(model.CLASSES):
        centroid = [rng.randrange(300, 3800) for _ in range(model.BANDS)]
        if kind == "tile":
            count = rng.choice([0, 1, 15, 16, 17, 40, 200, 200, 600, 600])
            rank = rng.choice([16, 16, 16, 8, 15])
            spread = rng.choice([3, 20, 200, 900])
            class_data = class_words(rng, centroid, count, rank, spread)
        elif kind == "target":
            # the target equals the centroid of every odd class
            if c % 2:
                centroid = list(target)
            class_data = class_words(rng, centroid, 300, 16, rng.choice([10, 300]))
        elif kind == "wide":
            class_data = class_words(rng, centroid, 400, 16, rng.choice([500, 1500, 3000]))
        elif kind == "factor":
            class_data = factor_words(rng, rng.choice([(1, 3), (1, 2000), (500, 2000)]), rng.choice([10, 2000]))
        else:
            class_data = random_definite_words(rng, rng.choice([10, 1000, 2 ** 31 - 1]))
        centroids.append(centroid)
        words.append(class_data)
    return centroids, target, words


def bank_image(rng, centroids, target, words):
    image = [[rng.getrandbits(32) for _ in range(WORDS)] for _ in range(BANKS)]
    for c in range(model.CLASSES):
        for p in range(model.PAIRS):
            image[p % 8][17 * c + p // 8] = words[c][p] & 0xFFFFFFFF
        for b in range(model.BANDS):
            address = CENTER_BASE + 2 * c + b % 2
            image[b // 2][address] = (image[b // 2][address] & 0xFFFFF000) | centroids[c][b]
    for b in range(model.BANDS):
        address = TARGET_BASE + b % 2
        image[b // 2][address] = (image[b // 2][address] & 0xFFFFF000) | target[b]
    return image


def expectation(result):
    """valid, exponent, 16 mantissas and the factor of one class, pair order (0 where unchecked)."""
    rows = [1 if result.valid else 0, result.exponent & 0xFF]
    rows += [m & 0xFFFF for m in result.mantissas]
    for i in range(model.BANDS):
        for j in range(i, model.BANDS):
            rows.append(result.factor[j][i] if result.valid else 0)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="case file for $readmemh")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=8)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["tile", "target", "wide", "factor", "tile", "factor", "wide", "matrix"]
    reasons = {}
    with open(args.output, "w") as handle:
        for index in range(args.cases):
            kind = kinds[index % len(kinds)]
            centroids, target, words = make_case(rng, kind)
            image = bank_image(rng, centroids, target, words)
            for bank in image:
                handle.write("".join("%08x\n" % word for word in bank))
            for c in range(model.CLASSES):
                result = model.class_weights(words[c], centroids[c], target)
                reason = "valid" if result.valid else result.reason.split(" is ")[0]
                reasons[reason] = reasons.get(reason, 0) + 1
                handle.write("".join("%08x\n" % value for value in expectation(result)))
    print("fp32_cases: %d cases, classes: %s" % (args.cases, ", ".join("%s %d" % r for r in sorted(reasons.items()))))


if __name__ == "__main__":
    main()
