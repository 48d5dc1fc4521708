#!/usr/bin/env python3
# =============================================================================
# make_smoke.py : blocks and expected output for the top smoke test
# =============================================================================
"""Writes blocks.hex (64 beats a block) and expect.hex (48 beats a block) for
blocks X, Y, X, Y with the default coefficient set of a slice that has no set
yet, from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import txpe_model as model  # noqa: E402

BLOCKS = 4


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "blocks.hex"), "w") as blocks, \
         open(os.path.join(out, "expect.hex"), "w") as expect:
        for block in range(BLOCKS):
            samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                       for _ in range(model.BLOCK)]
            kept = model.process_block(samples, model.default_set(), block % 2)
            for beat in model.pack_beats(samples):
                blocks.write(f"{beat:032x}\n")
            for beat in model.pack_beats(kept):
                expect.write(f"{beat:032x}\n")


if __name__ == "__main__":
    main()
