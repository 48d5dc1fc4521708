#!/usr/bin/env python3
# =============================================================================
# ct0_schedule.py : CT0 word collisions over block start gaps
# =============================================================================
"""Replays the CT0 write and read schedule of the forward transform for many
block start gaps and counts cycles in which the read port takes a word whose
other half the write port writes. Exits 1 on any such cycle or on a read that
does not return a sample of its own block."""

import argparse
import collections
import random
import sys

# A read of position q comes 226 cycles after the write of position q
TURN_OFFSET = 226


def transposed(position):
    return ((position & 15) << 4) | (position >> 4)


WORD = {
    "1.0": lambda slot: slot >> 1,
    "1.1": lambda slot: ((slot >> 1) & 0x77) | ((((slot >> 4) ^ slot) & 1) << 3),
}


def replay(gaps, word):
    starts = [0]
    for gap in gaps:
        starts.append(starts[-1] + gap)

    # The first block after reset is written transposed and read in order
    accesses = collections.defaultdict(dict)
    write_transposed = False
    for block, start in enumerate(starts):
        write_transposed = not write_transposed
        for position in range(256):
            slot = transposed(position) if write_transposed else position
            accesses[start + position]["write"] = (slot, block)
            slot = position if write_transposed else transposed(position)
            accesses[start + TURN_OFFSET + position]["read"] = (slot, block)

    collisions = 0
    wrong = 0
    contents = {}
    for cycle in sorted(accesses):
        access = accesses[cycle]
        if "read" in access and "write" in access and word(access["read"][0]) == word(access["write"][0]):
            collisions += 1
        if "read" in access:
            slot, block = access["read"]
            if contents.get(slot) != block:
                wrong += 1
        if "write" in access:
            slot, block = access["write"]
            contents[slot] = block
    return collisions, wrong, len(starts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", choices=sorted(WORD), required=True)
    args = parser.parse_args()
    word = WORD[args.map]

    collisions = wrong = blocks = 0
    for gap in range(256, 700):
        result = replay([gap] * 4, word)
        collisions, wrong, blocks = collisions + result[0], wrong + result[1], blocks + result[2]
    generator = random.Random(1)
    for _ in range(300):
        gaps = [generator.choice([256, 257, 258, 270, 285, 300, 341, 400, 511]) for _ in range(6)]
        result = replay(gaps, word)
        collisions, wrong, blocks = collisions + result[0], wrong + result[1], blocks + result[2]

    print(f"map {args.map}: {blocks} blocks, {collisions} same-word cycles, {wrong} wrong reads")
    sys.exit(1 if collisions or wrong else 0)


if __name__ == "__main__":
    main()
