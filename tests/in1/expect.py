#!/usr/bin/env python3
# IN-1 case expectations

import argparse
import sys
from pathlib import Path
from typing import NamedTuple

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import koala_model as model  # noqa: E402

SETTINGS = ("region_base", "region_size", "tree_base", "key_hash", "key_cipher")

# optional settings and their defaults
CASE_SETTINGS = {"fill_latency": 24, "full_set_check": 1, "writeback_latency": 0}


class Request(NamedTuple):
    update: bool
    leaf: int
    slot: int
    ident: int
    after: int
    full: bool
    within: int
    copy: int
    copies: int


def read_case(path):
    settings = dict(CASE_SETTINGS)
    requests = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("verify", "update") and len(words) >= 4:
            leaf, slot, ident = (int(word, 0) for word in words[1:4])
            options = read_options(words[4:])
            if options is None or (options["after"] and not requests) or not 0 <= ident <= 255:
                sys.exit(f"{path}:{number}: cannot read '{text.strip()}'")
            first, last = options["ids"] or (ident, ident + options["repeat"] - 1)
            if not first <= ident <= last <= 255:
                sys.exit(f"{path}:{number}: the IDs of '{text.strip()}' leave the range {first} to {last}")

            # expand a repeated request, one slot and one ID further for each copy
            for copy in range(options["repeat"]):
                requests.append(Request(words[0] == "update", leaf, (slot + copy) % 128,
                                        first + (ident - first + copy) % (last - first + 1), options["after"],
                                        options["full"], options["within"], copy, options["repeat"]))
        elif words[0] in SETTINGS + tuple(CASE_SETTINGS) and len(words) == 2:
            settings[words[0]] = int(words[1], 0)
        else:
            sys.exit(f"{path}:{number}: cannot read '{text.strip()}'")
    missing = [name for name in SETTINGS if name not in settings]
    if missing or not requests:
        sys.exit(f"{path}: needs {', '.join(missing) or 'requests'}")
    return settings, requests


def read_options(words):
    # "after N" sends the request N cycles after the one before it is accepted, without waiting for its completion.
    # "within N" asks for its completion N cycles after it is first offered. "repeat N" sends it N times, and
    # "ids A-B" gives the IDs that the copies take in turn.
    options = {"after": 0, "full": False, "within": 0, "repeat": 1, "ids": None}
    while words:
        if words[0] == "full":
            options["full"] = True
            words = words[1:]
        elif words[0] in ("after", "within", "repeat") and len(words) >= 2 and words[1].isdigit() \
                and int(words[1]) >= 1:
            options[words[0]] = int(words[1])
            words = words[2:]
        elif words[0] == "ids" and len(words) >= 2 and "-" in words[1]:
            bounds = words[1].split("-", 1)
            if not all(bound.isdigit() for bound in bounds):
                return None
            options["ids"] = (int(bounds[0]), int(bounds[1]))
            words = words[2:]
        else:
            return None
    return options


def place(level, index):
    bank, set_index, _ = model.bank_set_tag(level, index)
    return bank, set_index


def check_premise(tree, requests, target_request):
    # Find the nodes of levels 1 to 3 that the other requests' walks leave in the request's leaf set.
    target = place(0, target_request.leaf)
    crowd = set()
    for request in requests:
        if request is target_request or not tree.contains(tree.region_base + (request.leaf << 7)):
            continue
        for step in tree.path(tree.region_base + (request.leaf << 7))[1:model.MEMORY_LEVELS]:
            if place(step.level, step.index) == target:
                crowd.add((step.level, step.index))
    names = ", ".join(f"L{level} node {index}" for level, index in sorted(crowd, reverse=True))
    print(f"expect: leaf {target_request.leaf} maps to bank {target[0]}, set {target[1]}, with {len(crowd)} nodes of "
          f"levels 1 to 3 of the other walks: {names}")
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
    for leaf in dict.fromkeys(request.leaf for request in requests):
        path = tree.path(tree.region_base + (leaf << 7))[:model.MEMORY_LEVELS]
        print(f"expect: leaf {leaf} walks " + ", ".join(
            f"L{step.level} node {step.index} (bank {place(step.level, step.index)[0]}, "
            f"set {place(step.level, step.index)[1]})" for step in path))

    # check the full set of each request marked full, or of the final request when none is marked
    if not settings["full_set_check"]:
        print("expect: the case turns the full-set check off")
    checked = [request for request in requests if request.full] or requests[-1:]
    for request in checked if settings["full_set_check"] else []:
        if not check_premise(tree, requests, request):
            sys.exit(f"expect: the case does not fill the set of leaf {request.leaf} with four counted nodes")

    # INIT of the model writes and seals every node
    print(f"expect: INIT of the model, {sum(counts)} node lines")
    engine = model.KoalaEngine()
    if not engine.configure(settings["region_base"], size, settings["tree_base"], settings["key_hash"],
                            settings["key_cipher"]):
        sys.exit("expect: the model refuses INIT")

    # predict each request in order, with the event counters after it
    rows = []
    for update, leaf, slot, ident, after, _, within, copy, copies in requests:
        address = (tree.region_base + (leaf << 7) + slot) & model.ADDR_MASK
        completion = engine.update(address) if update else engine.verify(address)
        counters = [engine.read_register(offset)[0]
                    for offset in (model.REG_VERIFY_COUNT, model.REG_UPDATE_COUNT, model.REG_FAIL_COUNT)]
        rows.append((int(update), address, ident, int(completion.fail), completion.value,
                     tree.node_address(0, leaf), *counters, after, within))
        if copy != 0:
            continue
        print(f"expect: request {ident} {'update' if update else 'verify'} of leaf {leaf} slot {slot} at "
              f"{address:09x} returns {completion.value:016x}{' with ctr_fail' if completion.fail else ''}"
              + (f", sent {after} cycles after the request before it" if after else "")
              + (f", due within {within} cycles" if within else "")
              + (f", the first of {copies} copies" if copies > 1 else ""))

    # write the bench's file, all fields in hexadecimal
    lines = [" ".join(f"{settings[name]:x}" for name in SETTINGS)
             + f" {sum(counts):x} {len(rows):x} {settings['fill_latency']:x} {settings['writeback_latency']:x}"]
    lines += [" ".join(f"{field:x}" for field in row) for row in rows]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"expect: wrote {arguments.output}")


if __name__ == "__main__":
    main()
