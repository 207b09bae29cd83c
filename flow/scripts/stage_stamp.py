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
    """Files that the stages from synthesis to the final report read.

    The timing ECO's scripts (eco_*.tcl, shared and the level's own) are left
    out: the ECO runs again on every build from the routed database, and a
    change to it leaves the stages before it as they were.
    """
    files = []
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


def digest(level):
    hasher = hashlib.sha256()
    for path in level_inputs(level):
        hasher.update(str(path.relative_to(ROOT)).encode())
        hasher.update(path.read_bytes())
    for path in view_files(level):
        hasher.update(str(path.relative_to(ROOT)).encode())
        hasher.update(path.read_bytes() if path.exists() else b"missing")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("level")
    args = parser.parse_args()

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
    # flow's date rules see them as up to date in a new checkout. Otherwise
    # remove the results, because hook scripts are not among those rules.
    recorded = stamp.read_text().strip() if stamp.exists() else ""
    if recorded == current:
        for path in level_inputs(args.level):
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
