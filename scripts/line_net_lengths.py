#!/usr/bin/env python3
# Routed length of the top's line bus nets into the west banks

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser(description="routed wire length of the top nets that reach a line_data pin of the given banks")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--banks", nargs="+", default=["u_bank0", "u_bank2"])
    parser.add_argument("--over", type=float, default=300.0, help="length in um to count nets above")
    arguments = parser.parse_args()

    # read the routed database
    if not os.path.isfile(arguments.odb):
        print(f"FAIL line net lengths: no database {arguments.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # sum each net's routed wire
    lengths = []
    for net in block.getNets():
        if not any(iterm.getInst().getName() in arguments.banks and iterm.getMTerm().getName().startswith("line_data")
                   for iterm in net.getITerms()):
            continue
        wire = net.getWire()
        if wire is None:
            print(f"FAIL line net lengths: {net.getName()} has no routed wire")
            sys.exit(1)
        lengths.append((wire.getLength() / units, net.getName()))
    if not lengths:
        print(f"FAIL line net lengths: no net reaches a line_data pin of {' '.join(arguments.banks)}")
        sys.exit(1)

    # report
    lengths.sort(reverse=True)
    values = sorted(length for length, _ in lengths)
    over = sum(1 for length in values if length > arguments.over)
    print(f"line nets into {' '.join(arguments.banks)}: {len(values)}, over {arguments.over:.0f} um: {over}, "
          f"median {values[len(values) // 2]:.1f} um, longest {values[-1]:.1f} um")
    for length, name in lengths[:5]:
        print(f"  {length:.1f} um {name}")


if __name__ == "__main__":
    main()
