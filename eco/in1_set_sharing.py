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
worst_ancestors = 0
worst_kept = 0

# Level 3 has at most 32 nodes, and each must have a set of its own.
level3 = {(index ^ hashes[3]) & 0xFF for index in range(32)}
print(f"level 3: {len(level3)} distinct bank sets for 32 nodes")

# For every node of levels 0 to 3, count the ancestors (the root included) in the set that it installs into, and
# the ways of that set that a purge for it may not take: those ancestors and a level 3 node that is not one of them.
for level, bits in index_bits.items():
    ancestors = {}
    kept = {}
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
        other = np.zeros_like(index)
        if level < 3:
            third = own ^ hashes[3]
            other = ((third < 32) & (third != index >> (7 * (3 - level)))).astype(np.int64)
        for table, values in ((ancestors, count), (kept, count + other)):
            numbers = np.unique(values, return_counts=True)
            for value, number in zip(*numbers):
                table[int(value)] = table.get(int(value), 0) + int(number)
    print(f"level {level}: nodes by ancestors in their own set {dict(sorted(ancestors.items()))}, "
          f"by ways that their purge may not take {dict(sorted(kept.items()))}")
    worst_ancestors = max(worst_ancestors, max(ancestors))
    worst_kept = max(worst_kept, max(kept))

# check the claim that the purge's choice rests on
if worst_ancestors > 2 or worst_kept > 2 or len(level3) != 32:
    print(f"FAIL: up to {worst_ancestors} ancestors of a node share the set that it installs into, up to {worst_kept} "
          f"of its ways may not be purged, level 3 uses {len(level3)} sets")
    sys.exit(1)
print("PASS: the set that a node installs into holds at most two of its ancestors and at most one level 3 node, "
      "so at least two of its four ways may be purged")
