#!/usr/bin/env python3
# Cell count per unit after synthesis

import re
import sys

WRAPPERS = ("koala_clock_gate", "koala_sram_tag", "koala_sram_data", "koala_sync", "koala_reset_sync")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py synth_stat.txt")
    text = open(sys.argv[1]).read()

    # collect each kept module's own cells, less its submodule instances
    units = {}
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        if name == "design hierarchy":
            continue
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", block, re.M)
        area = re.search(r"Chip area for module '\\?[^']+': ([0-9.]+)", block)
        submodules = sum(int(count) for count, _ in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+\$\S+)$", block, re.M))
        own = int(cells.group(1)) - submodules if cells else 0
        unit = name.split("$")[0]
        instance = name.split("$")[1] if "$" in name else name
        units[instance] = (unit, own, float(area.group(1)) if area else 0.0)

    # fold wrappers into the unit that holds them
    folded = {}
    for instance, (unit, own, area) in units.items():
        owner = instance
        while "." in owner and (owner not in units or units[owner][0] in WRAPPERS):
            owner = owner.rsplit(".", 1)[0]
        key = (owner, units.get(owner, (owner,))[0])
        count, total = folded.get(key, (0, 0.0))
        folded[key] = (count + own, total + area)

    hierarchy = re.search(r"=== design hierarchy ===.*?^\s+(\d+)\s+\S+\s+cells$", text, re.M | re.S)
    total_cells = int(hierarchy.group(1)) if hierarchy else sum(count for count, _ in folded.values())
    print(f"{'instance':44} {'unit':26} {'cells':>8} {'area um2':>10}")
    for (instance, unit), (count, area) in sorted(folded.items(), key=lambda item: -item[1][0]):
        print(f"{instance:44} {unit:26} {count:8d} {area:10.1f}")
    print(f"{'whole level':44} {'':26} {total_cells:8d}")


main()
