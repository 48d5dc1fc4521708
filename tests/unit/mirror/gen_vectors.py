#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : mirror multiply vectors from the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import txpe_model as model  # noqa: E402

CORNERS = (-32768, -32767, -1, 0, 1, 32767)


def bitrev8(value):
    return int(f"{value & 255:08b}"[::-1], 2)


def random_pair(rng, mode):
    if mode == "corner":
        return (rng.choice(CORNERS), rng.choice(CORNERS))
    if mode == "small":
        return (rng.randint(-64, 64), rng.randint(-64, 64))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def coefficient_set(rng, mode):
    if mode == "ties":
        # halves and quarters make many products end exactly on a rounding tie
        values = (-4096, -2048, 0, 2048, 4096, 8192)
        return [tuple((rng.choice(values), rng.choice(values)) for _ in range(4))
                for _ in range(256)]
    return [tuple(random_pair(rng, mode) for _ in range(4)) for _ in range(256)]


# Block schedule: gap before the block, polarization, coefficient select,
# optional bank reload (bank, set) and the kind of bins. A bank is reloaded
# only when neither of the two blocks before uses it.
SCHEDULE = (
    (4,   0, 0b00, None,   "full"),
    (0,   1, 0b10, None,   "full"),
    (0,   0, 0b11, None,   "full"),
    (1,   1, 0b11, None,   "full"),
    (17,  0, 0b10, None,   "full"),
    (300, 1, 0b10, (1, 2), "full"),
    (0,   0, 0b11, None,   "corner"),
    (0,   1, 0b11, None,   "corner"),
    (0,   0, 0b00, (0, 3), "corner"),
    (0,   0, 0b10, None,   "small"),
    (1,   1, 0b10, None,   "small"),
    (0,   0, 0b11, None,   "full"),
    (17,  1, 0b00, None,   "full"),
)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(7)

    sets = [coefficient_set(rng, "full"), coefficient_set(rng, "full"),
            coefficient_set(rng, "corner"), coefficient_set(rng, "ties")]
    banks = [0, 1]

    control = [len(SCHEDULE)]
    samples = []
    expected = []
    for gap, pol, sel, reload, kind in SCHEDULE:
        if reload is not None:
            banks[reload[0]] = reload[1]
        control += [gap, pol, sel, int(reload is not None),
                    reload[0] if reload else 0, reload[1] if reload else 0]
        bins = [random_pair(rng, kind) for _ in range(256)]
        words = sets[banks[sel & 1]] if sel & 2 else model.default_set()
        result = model.mirror_multiply(bins, words, pol)
        for position in range(256):
            k = bitrev8(position)
            samples.append(model.to_word(bins[k]))
            expected.append(model.to_word(result[k]))

    with open(os.path.join(out_dir, "control.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in control)
    with open(os.path.join(out_dir, "samples.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in samples)
    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in expected)
    with open(os.path.join(out_dir, "sets.hex"), "w") as handle:
        for words in sets:
            handle.writelines(f"{model.bank_word(word):032x}\n" for word in words)


if __name__ == "__main__":
    main()
