#!/usr/bin/env python3
# Clock tree slew against the constraints' limit

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def commands(path):
    """The SDC's commands, with comments dropped and continued lines joined."""
    text = open(path, errors="replace").read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def main():
    parser = argparse.ArgumentParser(description="find clock-path transition limits in the flow's SDC files")
    parser.add_argument("--root", default=os.path.join(ROOT, "flow"), help="folder searched for SDC files")
    parser.add_argument("--pins", nargs="*", default=[], help="clock tree pin files of the flat sessions")
    arguments = parser.parse_args()

    # collect the constraint files
    if not os.path.isdir(arguments.root):
        print(f"FAIL clock slew: no folder {arguments.root}")
        return 1
    files = []
    for folder, _, names in os.walk(arguments.root):
        files += [os.path.join(folder, name) for name in names if name.endswith(".sdc")]
    if not files:
        print(f"FAIL clock slew: no SDC file under {arguments.root}")
        return 1

    # look for set_max_transition on clock paths
    limits = []
    for path in sorted(files):
        print(f"Reading {os.path.relpath(path, ROOT)}")
        for command in commands(path):
            if re.search(r"\bset_max_transition\b", command) and re.search(r"\s-clock_path\b", command):
                limits.append((path, command))

    if not limits:
        print(f"No SDC of {len(files)} under {os.path.relpath(arguments.root, ROOT)} sets set_max_transition -clock_path,"
              " so no clock-path slew limit applies and none is measured.")
        print("N/A clock slew: no clock-path transition limit to measure against")
        return 0

    # take the tightest limit for every clock pin
    values = []
    for path, command in limits:
        print(f"  {os.path.relpath(path, ROOT)}: {command}")
        numbers = [token for token in command.split()[1:] if re.match(r"^\d+(\.\d+)?$", token)]
        if not numbers:
            print(f"FAIL clock slew: cannot read the limit in '{command}'")
            return 1
        values.append(float(numbers[0]))
    limit = min(values)
    print(f"Clock-path transition limit: {limit:g} ps")
    if not arguments.pins:
        print("FAIL clock slew: a limit is set and no clock pin file of the flat run was given")
        return 1

    # judge the slew at every clock tree pin of each flat session
    failures = 0
    for path in arguments.pins:
        if not os.path.isfile(path):
            print(f"FAIL clock slew: no clock pin file {path}")
            return 1
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != ["pin", "slew_ps"] or len(rows) < 2:
            print(f"FAIL clock slew: {path} has no clock pins")
            return 1
        worst_pin, worst = None, -1.0
        over = 0
        for row in rows[1:]:
            try:
                slew = float(row[1])
            except (IndexError, ValueError):
                print(f"FAIL clock slew: cannot read '{','.join(row)}' in {path}")
                return 1
            over += slew > limit
            if slew > worst:
                worst_pin, worst = row[0], slew
        session = os.path.splitext(os.path.basename(path))[0].replace("clock_pins_", "")
        print(f"FIGURE clock_slew_ps_{session} {worst:.1f}")
        print(f"  {session}: {len(rows) - 1} pins, worst {worst:.1f} ps at {worst_pin}, {over} over the limit")
        failures += over > 0
    if failures:
        print(f"FAIL clock slew: {failures} sessions have clock pins over {limit:g} ps")
        return 1
    print(f"PASS clock slew: every clock tree pin within {limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
