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
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Units of the top that hold registers, by clock. The top's own level is
# named koala_mie.
TOP_UNITS = {
    "clk": ["u_router", "u_sequencer", "u_fill_station", "u_writeback_station", "u_merge", "u_axi_regs",
            "u_core_reset_sync", "koala_mie"],
    "axi_clk": ["u_axi_regs", "u_axi_reset_sync"],
}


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


def table_groups(rows):
    """Sinks by clock and group: each partition's flops, each bank's tag and data SRAMs, the top's units."""
    found = {}
    for row in rows:
        found.setdefault((row["clock"], "all sinks"), []).append(row)
        instance = row["pin"].split("/", 1)[0]
        if instance in PARTITIONS:
            kind = "flops"
            for name, cell in SRAMS.items():
                if row["cell"] == cell:
                    kind = f"{name} SRAMs"
            name = f"{instance} {kind}"
        else:
            unit = instance if row["pin"].count("/") > 1 else "koala_mie"
            name = f"{unit} flops"
        found.setdefault((row["clock"], name), []).append(row)
    return found


def required_groups():
    """The groups that every flat run must have, in the table's order."""
    order = [(CORE_CLOCK, "all sinks")]
    for instance in BANKS:
        order += [(CORE_CLOCK, f"{instance} {kind}") for kind in ("flops", "tag SRAMs", "data SRAMs")]
    order.append((CORE_CLOCK, "u_mac flops"))
    for clock, units in TOP_UNITS.items():
        if clock != CORE_CLOCK:
            order.append((clock, "all sinks"))
        order += [(clock, f"{unit} flops") for unit in units]
    return order


def summary(members):
    """Minimum, mean and maximum late latency and their spread."""
    late = [row["late"] for row in members]
    return min(late), sum(late) / len(late), max(late), max(late) - min(late)


def rst_table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, corners, files, run, failures):
    """The groups of both corners as one table, for the run records."""
    missing = [corner for corner in CORNER_NAMES if corner not in corners]
    if missing:
        raise Failure(f"the group table needs both corners, and {' and '.join(missing)} was not given")
    found = {corner: table_groups(corners[corner]) for corner in CORNER_NAMES}

    # Check the required groups, then add any other group after them.
    order = required_groups()
    for corner in CORNER_NAMES:
        for clock, name in order:
            if (clock, name) not in found[corner]:
                raise Failure(f"{corner}: no sink in group '{name}' on {clock}")
    extra = set()
    for corner in CORNER_NAMES:
        extra |= set(found[corner]) - set(order)
    order += sorted(extra)

    rows = []
    for key in order:
        clock, name = key
        counts = {corner: len(found[corner].get(key, [])) for corner in CORNER_NAMES}
        if counts["slow"] != counts["fast"]:
            raise Failure(f"group '{name}' on {clock} has {counts['slow']} sinks at SS and {counts['fast']} at FF")
        row = [name, clock, f"{counts['slow']:,}"]
        for corner in CORNER_NAMES:
            row += [f"{value:.1f}" for value in summary(found[corner][key])]
        rows.append(row)
        print("group " + " ".join(row))

    header = ["Group", "Clock", "Sinks"]
    for short in CORNER_NAMES.values():
        header += [f"{short} min", f"{short} mean", f"{short} max", f"{short} skew"]
    title = "Clock insertion delay and skew by group"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Generated by scripts/clock_latency.py from {files['slow']} and",
        f"{files['fast']}. Run: {run}.",
        "",
    ]
    lines += rst_table(header, rows)
    lines += [
        "",
        "Figures are in ps. Each is the late arrival of the rising clock edge at",
        "the flop and SRAM clock pins of the group, from the clock's port, with 5%",
        "derating. The skew is the spread of those arrivals within the group. The",
        f"limits are {INSERTION_LIMIT_PS:.0f} ps at every pin of the {CORE_CLOCK} domain and "
        f"{SKEW_LIMIT_PS:.0f} ps of skew across it.",
        "",
        "Result: " + ("within the limits." if not failures else "; ".join(failures) + "."),
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="core clock insertion delay and skew from the flat run's sink files")
    parser.add_argument("--sinks", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="group table in reStructuredText, from the slow and fast corners")
    parser.add_argument("--run", default="<name the run>", help="the run named in the table's header")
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
    corners = {}
    files = {}
    for entry in arguments.sinks:
        if "=" not in entry:
            raise Failure(f"'{entry}' is not CORNER=FILE")
        corner, path = entry.split("=", 1)
        print(f"Reading {path}")
        rows = read_sinks(path)
        corners[corner] = rows
        files[corner] = os.path.basename(path)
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
    if arguments.table:
        write_table(arguments.table, corners, files, arguments.run, failures)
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
