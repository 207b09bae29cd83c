#!/usr/bin/env python3
# Four-state reset check of the top's control outputs

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_shift import Failure, cell_models  # noqa: E402


def sources(arguments):
    """The design files: the RTL, or the netlists with the cell models."""
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))
    if arguments.netlist is None:
        package = os.path.join(ROOT, "rtl/koala_pkg.sv")
        units = sorted(path for path in glob.glob(os.path.join(ROOT, "rtl/koala_*.sv")) if path != package)
        if not os.path.isfile(package) or not units:
            raise Failure("no RTL under rtl/")
        return [package] + units + macros + [os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")]
    files = [path for path in (arguments.netlist, arguments.bank, arguments.mac) if path is not None]
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"no netlist {path}")
    suffixes = set()
    for path in files:
        suffixes.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", open(path).read()))
    return files + cell_models(arguments.out, suffixes) + macros


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of koala_mie in Icarus")
    parser.add_argument("--netlist", help="top netlist; without it the RTL is simulated")
    parser.add_argument("--bank", help="bank netlist, where the top instantiates it")
    parser.add_argument("--mac", help="MAC netlist, where the top instantiates it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    view = "RTL" if arguments.netlist is None else "netlist"

    # compile
    os.makedirs(arguments.out, exist_ok=True)
    files = sources(arguments)
    image = os.path.join(arguments.out, "control_x.vvp")
    bench = os.path.join(ROOT, "scripts/control_x_tb.sv")
    print(f"Compiling the {view} with iverilog ({len(files)} files)")
    result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "control_x_tb", bench] + files,
                            capture_output=True, text=True)
    if result.returncode != 0:
        # print the first error of each source line
        places = {}
        for line in result.stderr.splitlines():
            found = re.match(r"(.+?):(\d+): error: (.*)$", line)
            if found:
                place = f"{os.path.relpath(found.group(1), ROOT)}:{found.group(2)}"
                places.setdefault(place, found.group(3))
        for place, message in list(places.items())[:20]:
            print(f"  {place}: {message}")
        raise Failure(f"iverilog cannot compile the {view} ({len(places)} source lines with errors)")

    # simulate
    print("Simulating")
    simulation = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, text=True)
    summary = None
    for line in simulation.stdout:
        line = line.rstrip()
        print(f"  {line}", flush=True)
        if line.startswith("CONTROL"):
            summary = line
    simulation.wait()
    if simulation.returncode != 0:
        raise Failure(f"vvp exited with {simulation.returncode}")
    if summary is None:
        raise Failure("the simulation gave no summary line")
    if summary.startswith("CONTROL timeout"):
        raise Failure(f"a handshake never completed ({summary})")
    found = re.match(r"CONTROL cycles (\d+) unknown (\d+) completions (\d+) reads (\d+)$", summary)
    if not found:
        raise Failure(f"cannot read '{summary}'")
    cycles, unknown, completions, reads = (int(value) for value in found.groups())

    # judge
    print(f"FIGURE control_unknown_cycles_{view.lower()} {unknown}")
    problems = []
    if unknown:
        problems.append(f"{unknown} unknown control output values in {cycles} cycles")
    if completions != 1:
        problems.append(f"{completions} completions of the one request")
    if reads != 1:
        problems.append(f"{reads} register reads completed, not 1")
    if problems:
        for problem in problems:
            print(f"FAIL control X {view}: {problem}")
        return 1
    print(f"PASS control X {view}: no unknown control output in {cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL control X: {error}")
        sys.exit(1)
