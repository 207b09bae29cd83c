#!/usr/bin/env python3
"""Partition port budgets from flat timing"""

import argparse
import csv
import math
import sys
from collections import defaultdict

# constant in each mode, held by case analysis in the partitions' sign-off
STATIC_PORTS = ("scan_en", "test_mode")

GROUPS = [
    ("req_", "request"),
    ("rsp_", "response"),
    ("seq_", "sequencer"),
    ("line_", "line"),
    ("victim_", "victim"),
    ("mac_in_", "MAC in"),
    ("mac_out_", "MAC out"),
    ("key_", "key"),
    ("rst_n", "reset"),
    ("scan_", "scan"),
]


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    return None


def read_ports(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no port")
    return rows


def value(row, key):
    text = row[key]
    return float(text) if text else None


def shares(rows, period, setup_uncertainty, hold_uncertainty):
    """Each port's share outside the partition, from its mean clock arrival.

    An input's share is its arrival at the partition's first cells. An
    output's share is what the top needs after the pin, the period less the
    required time at the partition's driver. The minimum shares are the same
    figures for hold.
    """
    found = []
    for row in rows:
        if row["port"] in STATIC_PORTS:
            continue
        group = group_of(row["port"])
        if group is None:
            raise ValueError(f"{row['instance']}/{row['port']} is in no port group")
        mean = float(row["mean_ps"])
        late = value(row, "arrival_max_ps")
        early = value(row, "arrival_min_ps")
        required_late = value(row, "required_max_ps")
        required_early = value(row, "required_min_ps")
        entry = {
            "instance": row["instance"],
            "module": row["module"],
            "port": row["port"],
            "direction": row["direction"],
            "group": group,
            "far_end": row["far_end"],
        }
        if row["direction"] == "input":
            entry["share_max"] = None if late is None else late - mean
            entry["share_min"] = None if early is None else early - mean
            entry["inside"] = None if required_late is None else period - (required_late - mean)
        else:
            entry["share_max"] = None if required_late is None else period + mean - setup_uncertainty - required_late
            entry["share_min"] = None if required_early is None else mean + hold_uncertainty - required_early
            entry["inside"] = None if late is None else late - mean
        found.append(entry)
    return found


def cap_of(direction, floor, period, setup_uncertainty):
    """The largest budget in percent that leaves the partition its floor."""
    margin = 0.0 if direction == "input" else setup_uncertainty
    return math.floor(1000 * (period - margin - floor) / period) / 10


def worst(entries, key, pick):
    timed = [entry for entry in entries if entry[key] is not None]
    if not timed:
        return None
    return pick(timed, key=lambda entry: entry[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="ports file of the slow corner")
    parser.add_argument("--fast", required=True, help="ports file of the fast corner")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--setup-uncertainty", type=float, default=33.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    arguments = parser.parse_args()

    print(f"Reading {arguments.slow} and {arguments.fast}")
    try:
        slow = shares(read_ports(arguments.slow), arguments.period,
                      arguments.setup_uncertainty, arguments.hold_uncertainty)
        fast = shares(read_ports(arguments.fast), arguments.period,
                      arguments.setup_uncertainty, arguments.hold_uncertainty)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL port budgets: {error}")
        return 1

    # group by partition type, group and direction
    slow_groups = defaultdict(list)
    fast_groups = defaultdict(list)
    for entry in slow:
        slow_groups[(entry["module"], entry["group"], entry["direction"])].append(entry)
    for entry in fast:
        fast_groups[(entry["module"], entry["group"], entry["direction"])].append(entry)

    # The partition keeps at least its own fastest path of each direction,
    # so a top share above the period less that floor is capped there. An
    # input's own path already holds the setup uncertainty.
    floors = {}
    for entry in slow:
        if entry["inside"] is None:
            continue
        key = (entry["module"], entry["direction"])
        floors[key] = min(floors.get(key, entry["inside"]), entry["inside"])

    # write one row per group with the worst port of each figure
    period = arguments.period
    print(f"Period {period:.0f} ps, setup uncertainty {arguments.setup_uncertainty:.0f} ps")
    for (module, direction), floor in sorted(floors.items()):
        cap = cap_of(direction, floor, period, arguments.setup_uncertainty)
        print(f"FLOOR {module} {direction} {floor:.1f} ps, budget at most {cap:.1f}%")
    print("BUDGET module,group,direction,ports,share_max_ps,worst_max,inside_max_ps,"
          "share_min_ps,worst_min,max_pct,min_pct,capped")
    missing = 0
    for key in sorted(slow_groups):
        module, group, direction = key
        late = worst(slow_groups[key], "share_max", max)
        inside = worst(slow_groups[key], "inside", max)
        early = worst(fast_groups.get(key, []), "share_min", min)
        if late is None or early is None:
            print(f"FAIL port budgets: {module} {group} {direction} has no timed path")
            missing += 1
            continue
        cap = cap_of(direction, floors[(module, direction)], period, arguments.setup_uncertainty)
        max_pct = math.ceil(1000 * late["share_max"] / period) / 10
        capped = max_pct > cap
        max_pct = min(max_pct, cap)
        min_pct = math.floor(1000 * early["share_min"] / period) / 10
        inside_text = "" if inside is None else f"{inside['inside']:.1f}"
        print(f"BUDGET {module},{group},{direction},{len(slow_groups[key])},"
              f"{late['share_max']:.1f},{late['instance']}/{late['port']},{inside_text},"
              f"{early['share_min']:.1f},{early['instance']}/{early['port']},"
              f"{max_pct:.1f},{min_pct:.1f},{'capped' if capped else ''}")
    if missing:
        return 1
    print(f"Derived the budgets of {len(slow_groups)} port groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
