#!/usr/bin/env python3
# Verilog cell models from the ASAP7 Liberty files

import argparse
import glob
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class Failure(Exception):
    pass


# Liberty reading

def library_files(suffix):
    """The typical-corner files of one threshold voltage."""
    folder = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{THRESHOLDS[suffix]}_TT_nldm_*.lib*")))
        found = [path for path in found if re.search(r"_nldm_\d+\.lib(\.gz)?$", path)]
        if not found:
            raise Failure(f"no {group} {THRESHOLDS[suffix]} Liberty file in {folder}")
        files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index after the brace that closes the group opened at text[start]."""
    depth = 0
    for found in re.compile(r'"[^"]*"|[{}]').finditer(text, start):
        token = found.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return found.end()
    raise Failure("unbalanced braces in Liberty text")


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    # Close simple attributes that end their line without a semicolon.
    text = re.sub(r"^(\s*\w+\s*:[^;\n{}]*?)\s*$", r"\1;", text.replace("\\\n", " "), flags=re.M)
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";" and tokens[position] != "}":
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Failure(f"cannot read Liberty near '{name} {tokens[position]}'")
        raise Failure(f"group {kind} {arguments} is not closed")

    if tokens[0:1] != ["cell"]:
        raise Failure("expected a cell group")
    position = 2
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("cell", [tokens[2].strip('"')])


def find_cells(names):
    """Parsed Liberty groups of the named cells."""
    wanted = {}
    for name in names:
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if not found or found.group(1) not in THRESHOLDS:
            raise Failure(f"{name} is no ASAP7 standard cell")
        wanted.setdefault(found.group(1), set()).add(name)
    cells = {}
    for suffix, group_names in sorted(wanted.items()):
        for path in library_files(suffix):
            text = read_text(path)
            for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = found.group(1)
                if name in group_names and name not in cells:
                    cells[name] = parse_group(text[found.start():block_end(text, found.end() - 1)])
    missing = sorted(set(names) - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {' '.join(missing)}")
    return cells


# Verilog writing

def expression(function):
    """A Liberty Boolean function in Verilog."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\S", function)
    result = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token) is not None
        if operand_start and previous is not None and re.match(r"[A-Za-z0-9_)']", previous):
            result.append("&")
        if token in ("0", "1"):
            result.append(f"1'b{token}")
        elif token == "!":
            result.append("~")
        elif token in ("*", "&"):
            result.append("&")
        elif token in ("+", "|"):
            result.append("|")
        elif token in ("^", "(", ")"):
            result.append(token)
        elif token == "'":
            raise Failure(f"postfix negation in '{function}' is not supported")
        elif re.match(r"[A-Za-z_]", token):
            result.append(token)
        else:
            raise Failure(f"cannot translate '{function}'")
        previous = token
    if not result:
        raise Failure("empty Liberty function")
    return " ".join(result)


def edge(signal_expression, wire, lines):
    """Sensitivity of a clock or an asynchronous control."""
    text = signal_expression.strip()
    plain = re.fullmatch(r"\(?\s*([A-Za-z_]\w*)\s*\)?", text)
    if plain:
        return f"posedge {plain.group(1)}"
    inverted = re.fullmatch(r"\(?\s*!\s*([A-Za-z_]\w*)\s*\)?", text)
    if inverted:
        return f"negedge {inverted.group(1)}"
    lines.append(f"  wire {wire} = {expression(text)};")
    return f"posedge {wire}"


def pins_of(cell):
    pins = {}
    for kind, arguments, attributes, _ in cell[3]:
        if kind == "pin":
            for name in arguments:
                pins[name] = attributes
        elif kind == "bus":
            raise Failure(f"{cell[1][0]} has a bus pin")
    return pins


def header(name, pins):
    ports = [pin for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    return lines


def clock_gate(name, cell, pins):
    """Latch-based gate: the enable is caught while the clock is low."""
    kind = cell[2]["clock_gating_integrated_cell"]
    if kind != "latch_posedge_precontrol":
        raise Failure(f"{name}: clock gate type {kind} has no model")
    role = {}
    for pin, attributes in pins.items():
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attributes.get(key) == "true":
                role[key] = pin
    if len(role) != 4:
        raise Failure(f"{name}: clock gate pins not all marked")
    clock = role["clock_gate_clock_pin"]
    lines = header(name, pins)
    lines += [
        "  reg enable_latched;",
        "  always_latch",
        f"    if (!{clock})",
        f"      enable_latched = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
        f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latched;",
    ]
    return lines


def flop(name, cell, pins, state):
    _, (first, second), attributes, _ = state
    if "next_state" not in attributes or "clocked_on" not in attributes:
        raise Failure(f"{name}: ff group without next_state or clocked_on")
    lines = header(name, pins)
    lines.append(f"  reg {first};")
    lines.append(f"  wire next_{first} = {expression(attributes['next_state'])};")
    events = [edge(attributes["clocked_on"], "clock_event", lines)]
    branches = []
    controls = []
    for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if control in attributes:
            lines.append(f"  wire {control} = {expression(attributes[control])};")
            events.append(f"posedge {control}")
            controls.append(control)
            branches.append((control, value))
    if len(controls) == 2:
        # Order the two controls by the state Liberty gives when both are active.
        both = attributes.get("clear_preset_var1")
        if both == "H":
            branches.reverse()
        elif both != "L":
            raise Failure(f"{name}: clear_preset_var1 {both} has no model")
    lines.append(f"  always @({' or '.join(events)})")
    keyword = "if"
    for control, value in branches:
        lines.append(f"    {keyword} ({control})")
        lines.append(f"      {first} <= {value};")
        keyword = "else if"
    if branches:
        lines.append("    else")
    lines.append(f"{'  ' if branches else ''}    {first} <= next_{first};")
    if len(controls) == 2:
        both = "1'b1" if attributes.get("clear_preset_var2") == "H" else "1'b0"
        lines.append(f"  wire {second} = (clear & preset) ? {both} : ~{first};")
    else:
        lines.append(f"  wire {second} = ~{first};")
    for pin, pin_attributes in pins.items():
        if pin_attributes.get("direction") == "output":
            if "function" not in pin_attributes:
                raise Failure(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(pin_attributes['function'])};")
    return lines


def model(name, cell):
    pins = pins_of(cell)
    if "clock_gating_integrated_cell" in cell[2]:
        lines = clock_gate(name, cell, pins)
    else:
        states = [child for child in cell[3] if child[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
        if len(states) > 1 or (states and states[0][0] != "ff"):
            raise Failure(f"{name}: {' '.join(state[0] for state in states)} has no model")
        if states:
            lines = flop(name, cell, pins, states[0])
        else:
            lines = header(name, pins)
            for pin, attributes in pins.items():
                if attributes.get("direction") == "output":
                    if "function" not in attributes:
                        raise Failure(f"{name}: output {pin} has no function")
                    lines.append(f"  assign {pin} = {expression(attributes['function'])};")
    return lines + ["endmodule", ""]


def write_models(path, names):
    cells = find_cells(sorted(set(names)))
    lines = [f"// Generated by scripts/liberty_cells.py from the ASAP7 typical-corner Liberty files, {len(cells)} cells",
             ""]
    for name in sorted(cells):
        lines += model(name, cells[name])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def netlist_cells(paths):
    """Cells that the netlists use and do not define."""
    used = set()
    defined = set()
    for path in paths:
        text = open(path).read()
        defined.update(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;#]", text, re.M))
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", text, re.M))
    return sorted(used - defined)


def main():
    parser = argparse.ArgumentParser(description="Verilog cell models from the ASAP7 Liberty files")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("netlists", nargs="+", help="netlists whose cells are modelled")
    arguments = parser.parse_args()
    names = netlist_cells(arguments.netlists)
    print(f"Writing {len(names)} cell models to {arguments.out}")
    write_models(arguments.out, names)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL cell models: {error}")
        sys.exit(1)
