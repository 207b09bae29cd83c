#!/usr/bin/env python3
# Clock-gate enable sources of a level

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_MODEL = os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")


class Failure(Exception):
    pass


def design_files(top):
    """The RTL files of design.json, read in its order."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if design["top"] != top:
        raise Failure(f"design.json has top {design['top']}, not {top}")
    return [os.path.join(ROOT, path) for path in design["files"]]


def read_design(top, files, blackboxes, out):
    """Elaborate and flatten the level with Yosys, with the partitions and the gate cell as black boxes."""
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, f"{top}.json")
    arguments = ["-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions", "--no-implicit-memories", "--top", top]
    for name in blackboxes + [GATE_CELL]:
        arguments += ["--blackboxed-module", name]
    script = os.path.join(out, "read.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(arguments)} {' '.join(files + [GATE_MODEL])}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nwrite_json {netlist}\n")
    log = os.path.join(out, "yosys.log")
    print(f"Reading {top} with Yosys from {len(files)} files, black boxes {', '.join(blackboxes) or 'none'}")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"Yosys failed, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][top]


def is_register(cell_type):
    return cell_type.startswith(("$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$sdffce", "$adffe", "$dffsr",
                                 "$aldff", "$_DFF", "$_SDFF", "$_DFFE", "$_SDFFE"))


def enable_sources(module):
    """For each gate cell, the ports and black-box outputs that reach its enable without a register."""
    cells = module["cells"]
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = (name, pin)
    sources = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        found = set()
        pending = [bit for bit in cell["connections"]["ENA"] if isinstance(bit, int)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            origin, pin = driver[bit]
            if origin == "port":
                found.add(f"port {pin}")
                continue
            origin_cell = cells[origin]
            if is_register(origin_cell["type"]):
                continue
            if not origin_cell["type"].startswith("$"):
                found.add(f"{origin}.{pin}")
                continue
            for input_pin, direction in origin_cell["port_directions"].items():
                if direction == "input":
                    pending += [value for value in origin_cell["connections"][input_pin] if isinstance(value, int)]
        sources[name] = sorted(found)
    return sources


def main():
    parser = argparse.ArgumentParser(description="clock-gate enables that do not start at registers")
    parser.add_argument("--top", default="koala_mie")
    parser.add_argument("--files", nargs="*", help="RTL files (default: those of design.json)")
    parser.add_argument("--blackbox", nargs="*", default=["koala_bank", "koala_mac"],
                        help="modules read as black boxes, whose outputs count as partition outputs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The SRAM models come along only so that the wrappers elaborate.
    files = arguments.files or design_files(arguments.top)
    macros = sorted(os.path.join(ROOT, "rtl/macros", name) for name in os.listdir(os.path.join(ROOT, "rtl/macros")))
    files += [path for path in macros if path not in files]
    module = read_design(arguments.top, files, arguments.blackbox, arguments.out)
    sources = enable_sources(module)
    if not sources:
        raise Failure(f"{arguments.top} has no {GATE_CELL}")
    failures = 0
    for gate in sorted(sources):
        if sources[gate]:
            failures += 1
            print(f"FAIL gate enable {gate}: {', '.join(sources[gate])}")
    if failures:
        print(f"FAIL gate enables {arguments.top}: {failures} of {len(sources)} gates have an enable "
              "that does not start at a register")
        return 1
    print(f"PASS gate enables {arguments.top}: every one of {len(sources)} gates is enabled from registers")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL gate enables: {error}")
        sys.exit(1)
