#!/usr/bin/env python3
# Set sharing of a node and its ancestors under the level hash
import argparse
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--level-step", type=lambda text: int(text, 0), default=0x47,
                    help="hash step per level, 0x47 in the RTL")
args = parser.parse_args()

hashes = [(level * args.level_step) & 0xFF for level in range(5)]
index_bits = {0: 26, 1: 19, 2: 12, 3: 5}
worst = 0

# Count, for every node of levels 0 to 3, the ancestors (the root included) that map to its bank and set.
for level, bits in index_bits.items():
    shared = {}
    for start in range(0, 1 << bits, 1 << 22):
        index = np.arange(start, min(start + (1 << 22), 1 << bits), dtype=np.int64)
        own = (index & 0xFF) ^ hashes[level]
        count = np.zeros_like(index)
        for up in range(1, 5 - level):
            above = index >> (7 * up)
            same = ((above & 0xFF) ^ hashes[level + up]) == own
            if level + up == 4:
                same &= above == 0
            count += same
        values, numbers = np.unique(count, return_counts=True)
        for value, number in zip(values, numbers):
            shared[int(value)] = shared.get(int(value), 0) + int(number)
    print(f"level {level}: nodes by ancestors in their own set {dict(sorted(shared.items()))}")
    worst = max(worst, max(shared))

# Level 3 has at most 32 nodes, so it also needs distinct sets for the second half of the claim.
level3 = {(index ^ hashes[3]) & 0xFF for index in range(32)}
print(f"level 3: {len(level3)} distinct bank sets for 32 nodes")
if worst > 2 or len(level3) != 32:
    print(f"FAIL: up to {worst} ancestors share a set, level 3 uses {len(level3)} sets")
    sys.exit(1)
print("PASS: at most two ancestors and one level 3 node share any set")
