#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : reference blocks for the inverse transform unit test
# =============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txpe_model as model  # noqa: E402

# Cycles without valid ahead of each block, and the kind of its bins
SCHEDULE = [
    (0, "moderate"),
    (0, "moderate"),
    (0, "full_scale"),
    (1, "moderate"),
    (17, "forward"),
    (300, "moderate"),
    (0, "extremes"),
    (1, "forward"),
    (17, "moderate"),
    (0, "moderate"),
]

# A bin amplitude of 500 keeps every word of the inverse below 2^15: S3 gains
# at most 16 sqrt(2) and the first S4 stage 2.
MODERATE = 500


def stream_order(bins):
    """Bins by k -> the 256 words of the S3 input stream."""
    words = []
    for r in range(16):
        for q in range(16):
            words.append(bins[model.bitrev4(r) + 16 * model.bitrev4(q)])
    return words


def random_bins(rng, kind):
    if kind == "moderate":
        return [(rng.randint(-MODERATE, MODERATE), rng.randint(-MODERATE, MODERATE))
                for _ in range(256)]
    if kind == "full_scale":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                for _ in range(256)]
    if kind == "extremes":
        corners = (-32768, -32767, 32767, 0, 1, -1)
        return [(rng.choice(corners), rng.choice(corners)) for _ in range(256)]
    # bins of a 12-bit block through the forward transform and unit coefficients
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(256)]
    bins = model.forward(samples)
    return model.mirror_multiply(bins, model.identity_set(), 0)


def saturations(bins):
    """Number of words that the inverse clamps."""
    count = [0]
    plain = model.sat

    def counting(value, bits=16):
        result = plain(value, bits)
        if result != value:
            count[0] += 1
        return result

    model.sat = counting
    try:
        model.inverse(bins)
    finally:
        model.sat = plain
    return count[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "inv"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    inputs = []
    outputs = []
    blocks = []
    for gap, kind in SCHEDULE:
        bins = random_bins(rng, kind)
        clamps = saturations(bins)
        if kind in ("moderate", "forward") and clamps:
            sys.exit(f"gen_vectors: a {kind} block saturates {clamps} words")
        if kind in ("full_scale", "extremes") and not clamps:
            sys.exit(f"gen_vectors: the {kind} block never saturates")
        pol = rng.randint(0, 1)
        coef_sel = rng.randint(0, 3)
        blocks.append((gap << 3) | (coef_sel << 1) | pol)
        inputs.extend(stream_order(bins))
        outputs.extend(model.inverse(bins))

    with open(os.path.join(args.out, "blocks.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in blocks)
    with open(os.path.join(args.out, "in.hex"), "w") as handle:
        handle.writelines(f"{model.to_word(s):08x}\n" for s in inputs)
    with open(os.path.join(args.out, "out.hex"), "w") as handle:
        handle.writelines(f"{model.to_word(s):08x}\n" for s in outputs)
    print(f"gen_vectors: {len(blocks)} blocks in {args.out}")


if __name__ == "__main__":
    main()
