#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

LIMIT_PCT = 25.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def finish(level, message):
    print(f"FAIL SLVT share {level}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    # read the database
    if not os.path.isfile(arguments.odb):
        finish(arguments.level, f"no database {arguments.odb}")
    print(f"Reading {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        finish(arguments.level, f"{arguments.odb} holds no design")

    # count cells by threshold voltage, leaving out macros and physical cells
    counts = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or PHYSICAL_ONLY.match(master.getName()):
            continue
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if not found:
            finish(arguments.level, f"cannot tell the threshold voltage of {master.getName()}")
        counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        finish(arguments.level, f"{arguments.odb} holds no standard cell")
    for flavor in sorted(counts):
        print(f"  {flavor}: {counts[flavor]} cells")

    share = 100.0 * counts.get("SL", 0) / total
    print(f"FIGURE slvt_cell_pct_{arguments.level} {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {arguments.level}: {share:.2f}% of {total} cells against the limit of {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS SLVT share {arguments.level}: {share:.2f}% of {total} cells against the limit of {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
