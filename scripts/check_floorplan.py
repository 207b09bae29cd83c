#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", __file__] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Floorplan targets per level, with edges in the level's own frame.
TARGETS = {
    "koala_bank": {
        "utilization": 53,
        "top_layer": "M6",
        "supply_layer": "M6",
        "pin_edges": [(r".*", "south")],
        "chains": {"clk": 8},
    },
    "koala_mac": {
        "utilization": 52,
        "top_layer": "M6",
        "supply_layer": "M6",
        "pin_edges": [(r"line_data\[", "north"), (r".*", "west")],
        "chains": {"clk": 8},
    },
    "koala_mie": {
        "utilization": None,
        "top_layer": "M7",
        "supply_layer": "M9",
        "pin_edges": [(r"(ctr|fetch|fill|wb)_", "east"), (r".*", "west")],
        "chains": {"clk": 8, "axi_clk": 1},
    },
}

# Placed utilization may grow by repair buffers over the starting figure.
UTILIZATION_BELOW = 3
UTILIZATION_ABOVE = 12
CHANNEL_MAX_UM = 12.0
PARTITION_ORIENTS = {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180", "u_mac": "MY"}


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if found:
                settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, detail=""):
        state = "PASS" if not problems else "FAIL"
        print(f"CHECK {state} {name}" + (f": {detail}" if detail else ""))
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  ... {len(problems) - 10} more")
        if problems:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    near = block.getDbUnitsPerMicron() // 10
    edges = []
    if box.xMin() <= die.xMin() + near:
        edges.append("west")
    if box.xMax() >= die.xMax() - near:
        edges.append("east")
    if box.yMin() <= die.yMin() + near:
        edges.append("south")
    if box.yMax() >= die.yMax() - near:
        edges.append("north")
    return edges


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB", "INV")) and not inst.getMaster().isBlock()


def loads(net):
    """Input pins reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def ports_reached(net):
    names = []
    pending = [net]
    while pending:
        current = pending.pop()
        names += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        pending.append(output.getNet())
    return names


def source_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = next((term.getNet() for term in driver.getInst().getITerms() if term.isInputSignal()), None)
    return None


def check_layers(check, block, settings, target):
    problems = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top != target["top_layer"]:
        problems.append(f"MAX_ROUTING_LAYER is {top}, the level routes up to {target['top_layer']}")
    tech = block.getTech()
    top_level = tech.findLayer(target["top_layer"]).getRoutingLevel()
    supply_pins = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins += 1
                    if layer.getName() != target["supply_layer"]:
                        problems.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                elif layer.getRoutingLevel() > top_level:
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    if supply_pins == 0:
        problems.append("no supply pins")
    check.result("routing layers", problems, f"signals up to {top}, {supply_pins} supply pin shapes")


def check_utilization(check, block, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    problems = []
    start = target["utilization"]
    if start is not None and not start - UTILIZATION_BELOW <= percent <= start + UTILIZATION_ABOVE:
        problems.append(f"{percent:.1f}% lies outside {start - UTILIZATION_BELOW}% to {start + UTILIZATION_ABOVE}%")
    check.result("utilization", problems, f"{percent:.1f}% of {core_area:.0f} um2, starting target {start}%")


def check_keepouts(check, block, settings):
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if (box.xMin() < keep.xMax() + halo_x and keep.xMin() - halo_x < box.xMax()
                    and box.yMin() < keep.yMax() + halo_y and keep.yMin() - halo_y < box.yMax()):
                problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
    partitions = [macro for macro in macros if macro.getName() in PARTITION_ORIENTS]
    for first in partitions:
        for second in partitions:
            a, b = first.getBBox(), second.getBBox()
            if first.getName() >= second.getName():
                continue
            overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            gap_x = max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())
            gap_y = max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())
            if overlap_y > 0 and 0 < gap_x and microns(block, gap_x) > CHANNEL_MAX_UM:
                problems.append(f"channel of {microns(block, gap_x):.1f} um between {first.getName()} and {second.getName()}")
            if overlap_x > 0 and 0 < gap_y and microns(block, gap_y) > CHANNEL_MAX_UM and "u_mac" not in (first.getName(), second.getName()):
                if {first.getName(), second.getName()} not in ({"u_bank0", "u_bank2"}, {"u_bank1", "u_bank3"}):
                    problems.append(f"channel of {microns(block, gap_y):.1f} um between {first.getName()} and {second.getName()}")
    detail = f"{len(macros)} macros, halo {microns(block, halo_x)} x {microns(block, halo_y)} um"
    check.result("keep-outs and channels", problems, detail)


def check_pins(check, block, target):
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        counted += 1
        wanted = next(edge for pattern, edge in target["pin_edges"] if re.match(pattern, bterm.getName()))
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{bterm.getName()} is not placed")
            continue
        box = boxes[0]
        edges = edge_of(block, box)
        if wanted not in edges:
            problems.append(f"{bterm.getName()} on {edges or 'no edge'}, expected {wanted}")
    check.result("pin sides", problems, f"{counted} signal pins")


def check_macros(check, block, level):
    problems = []
    core = block.getCoreArea()
    if level == "koala_bank":
        data = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                      key=lambda inst: inst.getBBox().xMin())
        tags = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x28"),
                      key=lambda inst: inst.getBBox().xMin())
        if len(data) != 4 or len(tags) != 4:
            problems.append(f"{len(data)} data and {len(tags)} tag SRAMs, four of each expected")
        orients = [inst.getOrient() for inst in data]
        if orients != ["MY", "R0", "MY", "R0"]:
            problems.append(f"data SRAMs west to east are {' '.join(orients)}, expected MY R0 MY R0")
        if len({inst.getBBox().yMin() for inst in data}) > 1:
            problems.append("data SRAMs are not in one row")
        for inst in data:
            if core.yMax() - inst.getBBox().yMax() > block.getDbUnitsPerMicron():
                problems.append(f"{inst.getName()} is not against the north edge")
        for inst in tags:
            if inst.getBBox().yMax() > core.yMin() + core.dy() // 3:
                problems.append(f"{inst.getName()} is not near the south pin face")
            if inst.getOrient() not in ("R0", "MY"):
                problems.append(f"{inst.getName()} is turned to {inst.getOrient()}")
        west = [inst.getOrient() for inst in tags if inst.getBBox().xMin() < (core.xMin() + core.xMax()) // 2]
        if set(west) - {"MY"}:
            problems.append("tag SRAMs west of the middle do not face east")
        detail = f"data {' '.join(orients)}"
    elif level == "koala_mie":
        for name, orient in PARTITION_ORIENTS.items():
            inst = block.findInst(name)
            if inst is None:
                problems.append(f"{name} is missing")
            elif inst.getOrient() != orient:
                problems.append(f"{name} is {inst.getOrient()}, expected {orient}")
        detail = "partitions"
    else:
        macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
        if macros:
            problems.append(f"unexpected macros {macros}")
        detail = "no macros expected"
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    check.result("macro placement and orientation", problems, detail)


def check_scan(check, block, target, keep_off):
    problems = []
    scan_flops = {}
    kept = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        key = any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in keep_off)
        if name.startswith("SDFH"):
            scan_flops[inst.getName()] = inst
            if key:
                problems.append(f"{inst.getName()} is a key register on a scan chain")
        elif name.startswith(("DFFHQ", "DFFLQ", "SDFL")):
            if key:
                kept += 1
            else:
                problems.append(f"{inst.getName()} ({name}) is not a scan flop")
    if keep_off and kept == 0:
        problems.append(f"no key register off the chains matches {' '.join(keep_off)}")
    for inst in scan_flops.values():
        if source_port(inst.findITerm("SE")) != "scan_en":
            problems.append(f"{inst.getName()}/SE is not driven from scan_en")
    on_chain = set()
    lengths = {}
    chain = 0
    for port, count in target["chains"].items():
        for _ in range(count):
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = f"scan_out[{chain}]"
            net = scan_in.getNet() if scan_in else None
            length = 0
            while net is not None:
                if scan_out in ports_reached(net):
                    break
                next_pins = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SI"
                             or (iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"))]
                if len(next_pins) != 1:
                    problems.append(f"chain {chain} breaks after {length} flops ({len(next_pins)} successors)")
                    net = None
                    break
                inst = next_pins[0].getInst()
                if inst.getMaster().isBlock():
                    pin = next_pins[0].getMTerm().getName().replace("scan_in", "scan_out")
                    net = inst.findITerm(pin).getNet()
                    continue
                if inst.getName() in on_chain:
                    problems.append(f"chain {chain} loops at {inst.getName()}")
                    net = None
                    break
                on_chain.add(inst.getName())
                if source_port(inst.findITerm("CLK")) not in (port, None):
                    problems.append(f"{inst.getName()} on chain {chain} is not clocked from {port}")
                length += 1
                net = inst.findITerm("QN").getNet()
            lengths.setdefault(port, []).append(length)
            chain += 1
    missing = set(scan_flops) - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for port, counts in lengths.items():
        if counts and max(counts) - min(counts) > max(2, 0.02 * max(counts)):
            problems.append(f"{port} chains are unbalanced: {counts}")
    summary = ", ".join(f"{port} {counts}" for port, counts in lengths.items())
    check.result("scan flops and chains", problems,
                 f"{len(scan_flops)} scan flops, {kept} key flops off the chains, chains {summary}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", action="append", default=[],
                        help="further settings files, read after the level's config.mk")
    args = parser.parse_args()

    settings = read_settings([os.path.join(ROOT, "flow", "common.mk"),
                              os.path.join(ROOT, "flow", args.level, "config.mk")] + args.settings)
    print(f"Checking {args.odb} as {args.level}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    target = TARGETS[args.level]

    check = Check()
    check_layers(check, block, settings, target)
    check_utilization(check, block, target)
    check_keepouts(check, block, settings)
    check_pins(check, block, target)
    check_macros(check, block, args.level)
    check_scan(check, block, target, settings.get("SCAN_KEEP_OFF", "").split())

    if check.failures:
        print(f"FLOORPLAN CHECK FAIL: {check.failures} of 6 checks failed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


main()
