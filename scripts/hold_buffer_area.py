#!/usr/bin/env python3
# Hold buffer area of a level

import argparse
import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

LIMIT_PCT = 10.0

# repair_timing names every buffer that it inserts for hold "hold<N>", under
# the hierarchy scope of the driver when the database keeps one.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def finish(level, message):
    print(f"FAIL hold buffer area {level}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="hold buffer area as a share of standard-cell area")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--logs", nargs="*", default=[], help="flow logs, to compare with the buffers repair_timing reports")
    arguments = parser.parse_args()

    # read the database
    if not os.path.isfile(arguments.odb):
        finish(arguments.level, f"no database {arguments.odb}")
    print(f"Reading {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        finish(arguments.level, f"{arguments.odb} holds no design")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # sum the standard-cell and hold buffer areas
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / units / units
        cell_area += area
        if HOLD_NAME.search(inst.getName()):
            if not re.match(r"(BUF|HB)", master.getName()):
                finish(arguments.level, f"{inst.getName()} is named as a hold buffer but is a {master.getName()}")
            hold_area += area
            hold_cells[master.getName()] = hold_cells.get(master.getName(), 0) + 1
    if cell_area == 0:
        finish(arguments.level, f"{arguments.odb} holds no standard cell")
    count = sum(hold_cells.values())
    for name in sorted(hold_cells):
        print(f"  {name}: {hold_cells[name]}")

    # compare with what the flow reports inserting
    inserted = None
    for pattern in arguments.logs:
        paths = glob.glob(pattern)
        if not paths:
            finish(arguments.level, f"no flow log {pattern}")
        for path in paths:
            for line in open(path, errors="replace"):
                found = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
                if found:
                    inserted = (inserted or 0) + int(found.group(1))
    if inserted is not None:
        print(f"Hold buffers inserted by the flow: {inserted}, left in the database: {count}")
        if inserted > 0 and count == 0:
            finish(arguments.level, "the flow inserted hold buffers but none carries a hold name")

    share = 100.0 * hold_area / cell_area
    print(f"Hold buffers: {count} cells, {hold_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area")
    print(f"FIGURE hold_buffer_area_pct_{arguments.level} {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL hold buffer area {arguments.level}: {share:.2f}% against the limit of {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS hold buffer area {arguments.level}: {share:.2f}% against the limit of {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
