#!/usr/bin/env python3
# Core clock insertion delay and skew from the flat run

import argparse
import csv
import os
import re
import sys

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_mac"]
BANKS = PARTITIONS[:4]
SRAMS = {"data": "fakeram_256x128", "tag": "fakeram7_64x28"}
CORE_CLOCK = "clk"


class Failure(Exception):
    pass


def read_sinks(path):
    """Rows of one corner's sink file: pin, cell, clock, early and late latency."""
    if not os.path.isfile(path):
        raise Failure(f"no sink file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["pin", "cell", "clock", "early_ps", "late_ps"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5:
                raise Failure(f"{path}:{number}: cannot read '{','.join(row)}'")
            try:
                early, late = float(row[3]), float(row[4])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows.append({"pin": row[0], "cell": row[1], "clock": row[2], "early": early, "late": late})
    if not rows:
        raise Failure(f"{path}: no sink")
    return rows


def groups_of(rows):
    """The core domain, split by partition instance, SRAM group and the top's own flops."""
    core = [row for row in rows if row["clock"] == CORE_CLOCK]
    groups = [("core domain", core)]
    for instance in PARTITIONS:
        groups.append((instance, [row for row in core if row["pin"].startswith(instance + "/")]))
    for instance in BANKS:
        for kind, cell in SRAMS.items():
            groups.append((f"{instance} {kind} SRAMs", [row for row in core
                                                         if row["pin"].startswith(instance + "/") and row["cell"] == cell]))
    own = [row for row in core if not any(row["pin"].startswith(instance + "/") for instance in PARTITIONS)]
    groups.append(("top flops", own))
    return groups


def main():
    parser = argparse.ArgumentParser(description="core clock insertion delay and skew from the flat run's sink files")
    parser.add_argument("--sinks", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [
        "Koala-MIE core clock, flat run",
        "",
        "Latencies are the late arrival of the rising edge of clk at each flop and",
        "SRAM clock pin, from the clk port, with 5% derating. Skew is the spread of",
        f"those latencies. Limits: {INSERTION_LIMIT_PS:.0f} ps insertion delay at every pin and"
        f" {SKEW_LIMIT_PS:.0f} ps skew across the core domain.",
        "",
        f"{'corner':8s} {'group':20s} {'sinks':>6s} {'min ps':>8s} {'max ps':>8s} {'skew ps':>8s}",
    ]
    failures = []
    for entry in arguments.sinks:
        if "=" not in entry:
            raise Failure(f"'{entry}' is not CORNER=FILE")
        corner, path = entry.split("=", 1)
        print(f"Reading {path}")
        rows = read_sinks(path)
        for name, members in groups_of(rows):
            if not members:
                raise Failure(f"{corner}: no sink in group '{name}'")
            if name.endswith("SRAMs") and len(members) != 4:
                raise Failure(f"{corner}: group '{name}' has {len(members)} clock pins, not 4")
            latest = max(row["late"] for row in members)
            earliest = min(row["late"] for row in members)
            skew = latest - earliest
            line = f"{corner:8s} {name:20s} {len(members):6d} {earliest:8.1f} {latest:8.1f} {skew:8.1f}"
            lines.append(line)
            print(line)
            if name == "core domain":
                key = re.sub(r"\W+", "_", corner)
                print(f"FIGURE clock_insertion_ps_{key} {latest:.1f}")
                print(f"FIGURE clock_skew_ps_{key} {skew:.1f}")
                if latest > INSERTION_LIMIT_PS:
                    worst = max(members, key=lambda row: row["late"])
                    failures.append(f"{corner}: insertion {latest:.1f} ps at {worst['pin']}")
                if skew > SKEW_LIMIT_PS:
                    failures.append(f"{corner}: skew {skew:.1f} ps across the core domain")

    lines.append("")
    lines.append("Result: " + ("within the limits" if not failures else "; ".join(failures)))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.report}")
    for failure in failures:
        print(f"FAIL clock latency: {failure}")
    if failures:
        return 1
    print("PASS clock latency")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL clock latency: {error}")
        sys.exit(1)
