#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : reference vectors for the forward transform unit tests
# =============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txpe_model as model  # noqa: E402

# Gaps between blocks, in cycles without valid, ahead of each block
BLOCK_GAPS = [0, 0, 1, 17, 300, 0, 5]
CMUL_CASES = 4000
ROTATE_CASES = 4000


def hex16(value):
    return f"{value & 0xFFFF:04x}"


def hex_word(sample):
    return f"{model.to_word(sample):08x}"


def full_scale_sample(rng):
    # 12-bit I and Q, with the extremes drawn often
    corners = (-2048, -2047, 2047, 0)
    def draw():
        if rng.random() < 0.2:
            return rng.choice(corners)
        return rng.randint(-2048, 2047)
    return (draw(), draw())


# -----------------------------------------------------------------------------
# Primitives
# -----------------------------------------------------------------------------

def write_twiddle(folder):
    with open(os.path.join(folder, "twiddle.hex"), "w") as out:
        for exponent in range(256):
            w = model.twiddle(exponent)
            out.write(f"{hex16(w[1])}{hex16(w[0])}\n")


def write_cmul(folder, rng):
    edges = (-32768, -32767, -16384, -8192, -3, -1, 0, 1, 3, 8192, 16383, 16384, 32767)
    def operand():
        if rng.random() < 0.3:
            return rng.choice(edges)
        return rng.randint(-32768, 32767)
    with open(os.path.join(folder, "cmul.hex"), "w") as out:
        for index in range(CMUL_CASES):
            if index < len(edges) ** 2:
                a = (edges[index % len(edges)], edges[index // len(edges)])
                b = (edges[index // len(edges)], edges[index % len(edges)])
            else:
                a = (operand(), operand())
                b = (operand(), operand())
            p = model.cmul(a, b, model.TWIDDLE_BITS)
            out.write(f"{hex16(a[1])}{hex16(a[0])}{hex16(b[1])}{hex16(b[0])}"
                      f"{hex16(p[1])}{hex16(p[0])}\n")


def w16(position):
    k1 = (position >> 3) & 1
    k2 = (position >> 2) & 1
    n3 = position & 3
    return model.twiddle(16 * n3 * (k1 + 2 * k2))


def write_rotate(folder, rng):
    # Every position, with random words, extremes and, where one can occur, a
    # tie of the rounding on each side of zero
    cases = []
    for position in range(16):
        w = w16(position)
        found = set()
        tries = 0 if w[0] % 16384 == 0 and w[1] % 16384 == 0 else 100000
        for _ in range(tries):
            a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            re = a[0] * w[0] - a[1] * w[1]
            if re % 16384 == 8192 and (re < 0) not in found:
                found.add(re < 0)
                cases.append((position, a))
            if len(found) == 2:
                break
        for a in ((-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (-8192, 0)):
            cases.append((position, a))
    while len(cases) < ROTATE_CASES:
        cases.append((rng.randint(0, 15), (rng.randint(-32768, 32767), rng.randint(-32768, 32767))))
    with open(os.path.join(folder, "w16.hex"), "w") as out:
        for position, a in cases[:ROTATE_CASES]:
            p = model.cmul(a, w16(position), model.TWIDDLE_BITS)
            out.write(f"{position:01x}{hex16(a[1])}{hex16(a[0])}{hex16(p[1])}{hex16(p[0])}\n")


# -----------------------------------------------------------------------------
# Forward transform blocks
# -----------------------------------------------------------------------------

def write_blocks(folder, rng):
    inputs = []
    outputs = []
    sidebands = []
    for index, gap in enumerate(BLOCK_GAPS):
        if index == 3:
            samples = [(2047, 2047)] * 256
        elif index == 4:
            samples = [(-2048, -2048) if n % 2 else (2047, 2047) for n in range(256)]
        elif index == 5:
            # 16-bit words, beyond the 12-bit format, to reach every saturation
            samples = [(rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                        rng.choice((-32768, 32767, rng.randint(-32768, 32767))))
                       for _ in range(256)]
        else:
            samples = [full_scale_sample(rng) for _ in range(256)]
        bins = model.forward(samples)
        for t in range(256):
            n2 = t // 16
            n1 = t % 16
            inputs.append(hex_word(samples[n2 + 16 * n1]))
        for t in range(256):
            r = t // 16
            q = t % 16
            k1 = model.bitrev4(r)
            k2 = model.bitrev4(q)
            outputs.append(hex_word(bins[k1 + 16 * k2]))
        sidebands.append(f"{gap:03x}{rng.randint(0, 7):01x}")
    with open(os.path.join(folder, "fwd_in.hex"), "w") as out:
        out.write("\n".join(inputs) + "\n")
    with open(os.path.join(folder, "fwd_out.hex"), "w") as out:
        out.write("\n".join(outputs) + "\n")
    with open(os.path.join(folder, "fwd_blocks.hex"), "w") as out:
        out.write("\n".join(sidebands) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "fwd"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    write_twiddle(args.out)
    write_cmul(args.out, rng)
    write_rotate(args.out, rng)
    write_blocks(args.out, rng)


if __name__ == "__main__":
    main()
