#!/usr/bin/env python3
# IN-1 case expectations

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import koala_model as model  # noqa: E402

SETTINGS = ("region_base", "region_size", "tree_base", "key_hash", "key_cipher")


def read_case(path):
    settings = {}
    requests = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("verify", "update") and len(words) == 4:
            leaf, slot, ident = (int(word, 0) for word in words[1:])
            requests.append((words[0] == "update", leaf, slot, ident))
        elif words[0] in SETTINGS and len(words) == 2:
            settings[words[0]] = int(words[1], 0)
        else:
            sys.exit(f"{path}:{number}: cannot read '{text.strip()}'")
    missing = [name for name in SETTINGS if name not in settings]
    if missing or not requests:
        sys.exit(f"{path}: needs {', '.join(missing) or 'requests'}")
    return settings, requests


def place(level, index):
    bank, set_index, _ = model.bank_set_tag(level, index)
    return bank, set_index


def check_premise(tree, requests):
    # Find the nodes of levels 1 to 3 that the earlier walks leave in the final leaf's set.
    *earlier, final = requests
    target = place(0, final[1])
    crowd = set()
    for _, leaf, _, _ in earlier:
        if not tree.contains(tree.region_base + (leaf << 7)):
            continue
        for step in tree.path(tree.region_base + (leaf << 7))[1:model.MEMORY_LEVELS]:
            if place(step.level, step.index) == target:
                crowd.add((step.level, step.index))
    names = ", ".join(f"L{level} node {index}" for level, index in sorted(crowd, reverse=True))
    print(f"expect: leaf {final[1]} maps to bank {target[0]}, set {target[1]}, with {len(crowd)} nodes of levels "
          f"1 to 3 of the earlier walks: {names}")
    return len(crowd) >= 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    settings, requests = read_case(arguments.case)

    # check the region against the register limits
    size = settings["region_size"]
    if size % 128 or not 0 < size <= (1 << 33) - 128 or settings["region_base"] + size > 1 << 33:
        sys.exit(f"expect: region_size {size} is outside what the registers accept")
    tree = model.Tree(settings["region_base"], size, settings["tree_base"])
    counts = tree.counts()[:model.MEMORY_LEVELS]
    print(f"expect: region of {size} lines, nodes per level {list(counts)}")
    for _, leaf, _, ident in requests:
        path = tree.path(tree.region_base + (leaf << 7))[:model.MEMORY_LEVELS]
        print(f"expect: request {ident} walks " + ", ".join(
            f"L{step.level} node {step.index} (bank {place(step.level, step.index)[0]}, "
            f"set {place(step.level, step.index)[1]})" for step in path))
    if not check_premise(tree, requests):
        sys.exit("expect: the case does not fill the final leaf's set with four counted nodes")

    # INIT of the model writes and seals every node
    print(f"expect: INIT of the model, {sum(counts)} node lines")
    engine = model.KoalaEngine()
    if not engine.configure(settings["region_base"], size, settings["tree_base"], settings["key_hash"],
                            settings["key_cipher"]):
        sys.exit("expect: the model refuses INIT")

    # predict each request in order, with the event counters after it
    rows = []
    for update, leaf, slot, ident in requests:
        address = (tree.region_base + (leaf << 7) + slot) & model.ADDR_MASK
        completion = engine.update(address) if update else engine.verify(address)
        counters = [engine.read_register(offset)[0]
                    for offset in (model.REG_VERIFY_COUNT, model.REG_UPDATE_COUNT, model.REG_FAIL_COUNT)]
        rows.append((int(update), address, ident, int(completion.fail), completion.value,
                     tree.node_address(0, leaf), *counters))
        print(f"expect: request {ident} {'update' if update else 'verify'} of leaf {leaf} slot {slot} at "
              f"{address:09x} returns {completion.value:016x}{' with ctr_fail' if completion.fail else ''}")

    # write the bench's file, all fields in hexadecimal
    lines = [" ".join(f"{settings[name]:x}" for name in SETTINGS) + f" {sum(counts):x} {len(rows):x}"]
    lines += [" ".join(f"{field:x}" for field in row) for row in rows]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"expect: wrote {arguments.output}")


if __name__ == "__main__":
    main()
