#!/usr/bin/env python3
"""Keep a level's flow results only while the content of its inputs is unchanged."""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ANCIENT = 946684800  # 2000-01-01, older than any result

PARTITION_VIEWS = {
    "koala_mie": ["koala_bank", "koala_mac"],
}


def level_inputs(level):
    """Files that the stages from synthesis to the final report read: the RTL
    that the level's rtl.list names (every RTL file where it has none), the
    shared flow files and the level's own.

    The timing ECO's scripts (eco_*.tcl, shared and the level's own) are left
    out: the ECO has a stamp of its own (eco_inputs), and a change to it
    leaves the stages before it as they were.
    """
    files = []
    rtl_list = ROOT / "flow" / level / "rtl.list"
    if rtl_list.exists():
        files += [ROOT / "rtl" / name for name in rtl_list.read_text().split()]
    else:
        files += sorted((ROOT / "rtl").rglob("*.sv"))
    files += [ROOT / "flow" / "common.mk", ROOT / "flow" / "flow.mk"]
    files += sorted((ROOT / "flow" / "scripts").glob("*.tcl"))
    files += sorted((ROOT / "flow" / level).iterdir())
    return [path for path in files if path.is_file() and not path.name.startswith("eco_")]


def view_files(level):
    views = []
    for partition in PARTITION_VIEWS.get(level, []):
        variant = os.environ.get("BANK_VARIANT", "eco") if partition == "koala_bank" else "base"
        results = ROOT / "build" / "flow" / partition / "results" / "asap7" / partition / variant
        for suffix in (".lef", "_slow.lib", "_fast.lib"):
            views.append(results / f"{partition}{suffix}")
    return views


def eco_inputs(level):
    """The timing ECO's own scripts, shared and the level's."""
    files = sorted((ROOT / "flow" / "scripts").glob("eco_*.tcl"))
    files += sorted((ROOT / "flow" / level).glob("eco_*.tcl"))
    return [path for path in files if path.is_file()]


def hash_files(hasher, paths):
    for path in paths:
        hasher.update(str(path.relative_to(ROOT)).encode())
        hasher.update(path.read_bytes() if path.exists() else b"missing")


def digest(level):
    hasher = hashlib.sha256()
    hash_files(hasher, level_inputs(level))
    hash_files(hasher, view_files(level))
    return hasher.hexdigest()


def eco_digest(level, rounds):
    """The ECO's results follow from the routed level (the digest of its
    stages), the partitions' views, the ECO's scripts and its rounds."""
    hasher = hashlib.sha256()
    hasher.update(digest(level).encode())
    hash_files(hasher, eco_inputs(level))
    hasher.update(f"rounds {rounds}".encode())
    return hasher.hexdigest()


ECO_RESULTS = ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef", "6_final.sdc")


def eco(action, level, rounds):
    """check-eco exits 0 when the ECO's results can be kept, else 1 after
    removing its stamp; record-eco records the inputs of a finished ECO."""
    work = ROOT / "build" / "flow" / level
    stamp = work / "eco_inputs.sha256"
    current = eco_digest(level, rounds)
    if action == "record-eco":
        stamp.write_text(current + "\n")
        print(f"{level}: recorded ECO inputs {current[:12]}")
        return 0
    variant = os.environ.get("BANK_VARIANT", "eco") if level == "koala_bank" else "eco"
    results = work / "results" / "asap7" / level / variant
    missing = [name for name in ECO_RESULTS if not (results / name).exists()]
    recorded = stamp.read_text().strip() if stamp.exists() else ""
    if recorded == current and not missing:
        print(f"{level}: ECO inputs unchanged ({current[:12]}), ECO results kept")
        return 0
    stamp.unlink(missing_ok=True)
    reason = f"missing {', '.join(missing)}" if missing else "inputs changed"
    print(f"{level}: ECO to run ({reason})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record", "check-eco", "record-eco"])
    parser.add_argument("level")
    parser.add_argument("--rounds", type=int, default=1, help="rounds of the timing ECO")
    args = parser.parse_args()

    if args.action in ("check-eco", "record-eco"):
        return eco(args.action, args.level, args.rounds)

    work = ROOT / "build" / "flow" / args.level
    stamp = work / "inputs.sha256"
    current = digest(args.level)

    # record the inputs that the finished stage was built from
    if args.action == "record":
        work.mkdir(parents=True, exist_ok=True)
        stamp.write_text(current + "\n")
        print(f"{args.level}: recorded inputs {current[:12]}")
        return 0

    # Keep the results and age the inputs when nothing changed, so that the
    # flow's date rules see them as up to date in a new checkout. The
    # partitions' views count as inputs too: a partition's build writes them
    # again with the same content, and their new dates would otherwise start
    # the top again from synthesis. Otherwise remove the results, because
    # hook scripts are not among those rules.
    recorded = stamp.read_text().strip() if stamp.exists() else ""
    if recorded == current:
        for path in level_inputs(args.level) + view_files(args.level):
            if path.exists():
                os.utime(path, (ANCIENT, ANCIENT))
        print(f"{args.level}: inputs unchanged ({current[:12]}), results kept")
        return 0

    for folder in ("results", "logs", "reports", "objects"):
        shutil.rmtree(work / folder / "asap7" / args.level / "base", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    print(f"{args.level}: inputs changed, results removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
