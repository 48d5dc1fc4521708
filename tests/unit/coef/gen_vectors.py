#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : coefficient engine vectors from the reference model
# =============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import txpe_model as model  # noqa: E402

LATENCY = 25
CUTS = {"abort": 1, "reset": 2}
CORNERS = (-32768, -32767, -1, 0, 1, 32767)


def lambda_matters(h):
    """True where a lambda of 0, taken as written, would change the gain."""
    d = h[0] * h[0] + h[1] * h[1]
    if d == 0:
        return False
    r, e = model.reciprocal(d)
    raw = (model.sat(model.rnd(h[0] * r, e - 11)), model.sat(model.rnd(-h[1] * r, e - 11)))
    return raw != model.inverse_estimate(h, 1)


def random_reports(rng, kind):
    reports = []
    for _ in range(model.REPORT_BEATS):
        if kind == "lambda":
            while True:
                h = (rng.choice((-1, 1)) * rng.randint(150, 700), rng.randint(-40, 40))
                if lambda_matters(h):
                    break
            reports.append(h)
        elif kind == "sweep":
            # gains just below saturation, where the last bits of r show
            reports.append((rng.choice((-1, 1)) * rng.randint(4096, 8191), rng.randint(-64, 64)))
        elif kind == "zero":
            reports.append((0, 0))
        elif kind == "corner":
            reports.append((rng.choice(CORNERS), rng.choice(CORNERS)))
        elif kind == "small":
            reports.append((rng.randint(-63, 63), rng.randint(-63, 63)))
        elif kind == "spread":
            # magnitudes spread evenly in log scale, so every exponent shows up
            size = int(2 ** rng.uniform(0, 15))
            angle = rng.uniform(0, 2 * math.pi)
            reports.append((max(-32768, min(32767, round(size * math.cos(angle)))),
                            max(-32768, min(32767, round(size * math.sin(angle))))))
        else:
            reports.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    return reports


def stream(reports):
    words = []
    for index, (re, im) in enumerate(reports):
        words.append(((1 if index == 0 else 0) << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return words


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(11)

    # lambda, band edge, report kind, pace (0 burst, 1 one word per 2.25
    # cycles), cycles set_ready is held low, prefix (junk words, a set cut
    # by a restart, an abort or a reset, after so many words and cycles)
    cases = (
        (1 << 20,       128, "full",   0, 0,  None),
        (1,             128, "zero",   1, 0,  None),
        (1,             128, "corner", 0, 0,  None),
        ("random",      0,   "full",   1, 0,  None),
        ("random",      10,  "full",   0, 30, None),
        (0,             200, "lambda", 0, 0,  None),
        ("random",      64,  "full",   1, 0,  ("restart", 200, 0)),
        ("random",      128, "full",   0, 0,  ("abort", 300, 1)),
        ((1 << 31) - 1, 128, "corner", 1, 0,  ("junk", 5, 0)),
        (1,             128, "spread", 1, 0,  None),
        ("random",      128, "spread", 0, 0,  ("restart", 515, 0)),
        (1,             128, "sweep",  0, 0,  None),
        ("random",      127, "full",   0, 0,  ("abort", 516, LATENCY - 1)),
        ("random",      128, "full",   1, 0,  ("reset", 100, 1)),
    )

    header = [len(cases)]
    words = []
    expected = []
    for lam, band_edge, kind, pace, ready_delay, prefix in cases:
        if lam == "random":
            lam = int(2 ** rng.uniform(0, 31)) & 0x7FFFFFFF
        reports = random_reports(rng, kind)
        cut = (0, 0, 0)
        prefix_words = []
        if prefix is not None:
            what, count, delay = prefix
            if what == "junk":
                prefix_words = [rng.getrandbits(32) for _ in range(count)]
            else:
                prefix_words = stream(random_reports(rng, "full"))[:count]
                if what in CUTS:
                    cut = (CUTS[what], count, delay)
        case_words = prefix_words + stream(reports)
        header += [lam, band_edge, *cut, pace, ready_delay, len(case_words)]
        words += case_words
        for word in model.coefficient_set(reports, lam, band_edge):
            expected.append(model.bank_word(word))

    with open(os.path.join(out_dir, "cases.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in header)
    with open(os.path.join(out_dir, "words.hex"), "w") as handle:
        handle.writelines(f"{value:09x}\n" for value in words)
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        handle.writelines(f"{value:032x}\n" for value in expected)

    # Reciprocal: every mantissa twice, at the top exponent and at a random
    # one, and every value below 2^15
    values = []
    for mantissa in range(1 << 15, 1 << 16):
        values.append((mantissa << 16) | rng.getrandbits(16))
        shift = rng.randint(0, 15)
        values.append((mantissa << shift) | rng.getrandbits(shift) if shift else mantissa)
    values += list(range(1, 1 << 15))
    with open(os.path.join(out_dir, "reciprocal.hex"), "w") as handle:
        for value in values:
            r, e = model.reciprocal(value)
            handle.write(f"{value:08x}{r:04x}{e:02x}\n")


if __name__ == "__main__":
    main()
