#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from liberty_cells import Failure as CellFailure, write_models  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CHAINS = {"koala_bank": 8, "koala_mac": 8, "koala_mie": 9}
PARTITIONS = ("koala_bank", "koala_mac")
SHIFT_PERIOD_NS = 5.0
TIMEOUTS = {"icarus": 7200, "verilator": 1800}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{},]")


def split_name(token):
    if token.startswith("\\"):
        return token[1:], None
    found = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", token)
    if not found:
        fail(f"cannot read net '{token}'")
    name, high, low = found.groups()
    if high is None:
        return name, None
    if low is None:
        return f"{name}[{high}]", None
    return name, (int(high), int(low))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is None and name not in self.widths:
            return [name]
        high, low = select if select else self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, expression):
        result = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                width = int(token.split("'")[0])
                result.extend(["<constant>"] * width)
                continue
            name, select = split_name(token)
            result.extend(self.bits(name, select))
        return result


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = strip_comments(open(path).read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(found.group(1).lstrip("\\"))
        for statement in found.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.replace(",", " ").split():
                    name = name.lstrip("\\")
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: cannot read statement '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {pin: expression for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)}
            module.instances.append((cell, name.lstrip("\\"), pins))
        modules[module.name] = module
    if not modules:
        fail(f"{path}: no module")
    return modules


# chain tracing

def is_buffer(cell):
    return re.match(r"(BUF|HB)[^_]*_ASAP7_75t_", cell) is not None


def is_inverter(cell):
    return re.match(r"INV[^_]*_ASAP7_75t_", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


class Level:
    """Connectivity of one module, enough to follow scan chains forward."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.loads = {}
        for cell, name, pins in module.instances:
            child = library.get(cell)
            for pin, expression in pins.items():
                nets = module.expand(expression)
                if child is not None:
                    width = child.widths.get(pin)
                    indices = range(width[0], width[1] - 1, -1) if width else [None]
                    if len(nets) != len(indices):
                        fail(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} declares {len(indices)}")
                    for net, index in zip(nets, indices):
                        label = pin if index is None else f"{pin}[{index}]"
                        self.loads.setdefault(net, []).append((cell, name, label, pins))
                elif len(nets) == 1:
                    self.loads.setdefault(nets[0], []).append((cell, name, pin, pins))
        for target, source in module.assigns:
            for bit_target, bit_source in zip(module.expand(target), module.expand(source)):
                self.loads.setdefault(bit_source, []).append(("assign", bit_target, "A", {"Y": bit_target}))
        self.outputs = set(module.bits("scan_out")) if "scan_out" in module.ports else set()

    def net_of(self, cell, pins, pin):
        child = self.library.get(cell)
        if cell == "assign":
            return pins["Y"]
        if child is not None:
            base, index = re.match(r"(\w+)(?:\[(\d+)\])?$", pin).groups()
            nets = self.module.expand(pins[base])
            width = child.widths.get(base)
            if width is None:
                return nets[0]
            return nets[width[0] - int(index)]
        if pin not in pins:
            return None
        nets = self.module.expand(pins[pin])
        return nets[0] if nets else None

    def trace(self, start, memo):
        """Follow one chain from a net to an output port: flop names in order, inversions, port, segments."""
        flops = []
        inversions = 0
        segments = []
        net = start
        visited = set()
        while net not in visited:
            visited.add(net)
            if net in self.outputs:
                return flops, inversions, net, segments
            steps = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, inverted = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in self.outputs and current != net:
                    steps.append(("port", current, inverted, None))
                for cell, name, pin, pins in self.loads.get(current, []):
                    if cell == "assign" or (is_buffer(cell) and pin == "A"):
                        pending.append((self.net_of(cell, pins, "Y"), inverted))
                    elif is_inverter(cell) and pin == "A":
                        pending.append((self.net_of(cell, pins, "Y"), inverted + 1))
                    elif is_scan_flop(cell) and pin == "SI":
                        steps.append(("flop", self.net_of(cell, pins, "QN"), inverted, name))
                    elif cell in self.library and pin.startswith("scan_in["):
                        steps.append(("partition", (cell, name, pin, pins), inverted, name))
            if len(steps) != 1:
                where = f"after {len(flops)} flops from {start}"
                if not steps:
                    fail(f"{self.module.name}: chain from {start} ends {where} at net {net}")
                fail(f"{self.module.name}: chain from {start} branches {where}: {[step[3] or step[1] for step in steps]}")
            kind, target, inverted, _ = steps[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, target, segments
            if kind == "flop":
                flops.append(steps[0][3])
                inversions += 1
                net = target
                continue
            cell, name, pin, pins = target
            if cell not in memo:
                memo[cell] = (Level(self.library[cell], self.library), {})
            inner_level, inner = memo[cell]
            if pin not in inner:
                inner[pin] = inner_level.trace(pin, memo)
            inner_flops, inner_inversions, inner_port, _ = inner[pin]
            segments.append((name, len(inner_flops)))
            flops += [f"{name}/{flop}" for flop in inner_flops]
            inversions += inner_inversions
            net = self.net_of(cell, pins, inner_port)
        fail(f"{self.module.name}: chain from {start} runs in a loop at net {net}")


# simulation

def cell_models(out, suffixes):
    """Write the kit's cell models for each threshold voltage in use."""
    source = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
    files = sorted(name for name in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(files) != 5:
        fail(f"found {len(files)} of the 5 cell model files in {source}")
    text = ""
    for name in files:
        body = open(os.path.join(source, name)).read()
        if "_SEQ_" in name:
            # Give every register output 1 ns. In zero delay a flop behind a
            # longer clock buffer chain would take the data that its
            # neighbour has just shifted.
            body = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #1 (\2, ", body, flags=re.M)
            body = re.sub(r"module ICGx1_ASAP7_75t_R .*?endmodule", "", body, flags=re.S)
        text += body + "\n"
    gate = open(os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")).read()
    paths = []
    for suffix in sorted(suffixes):
        path = os.path.join(out, f"cells_{suffix}.v")
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/scan_shift.py from the kit's cell models, {suffix} cells\n")
            handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
        paths.append(path)
        gate_path = os.path.join(out, f"clock_gate_{suffix}.sv")
        with open(gate_path, "w") as handle:
            handle.write(f"// Generated by scripts/scan_shift.py from tb/models, {suffix} cells\n")
            handle.write(gate.replace("ICGx1_ASAP7_75t_R", f"ICGx1_ASAP7_75t_{suffix}"))
        paths.append(gate_path)
    return paths


def bench_head(module):
    """Opening lines of a bench: a signal for every port and the design as dut."""
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    for name, kind in module.ports.items():
        width = module.widths.get(name)
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {'wire' if kind == 'output' else 'reg'}{span} {name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in module.ports))
    lines += ["  );", ""]
    return lines


def testbench(path, module, chains, seed):
    """Shift a random pattern through every chain and compare it at scan_out."""
    rng = random.Random(seed)
    longest = max(chain["flops"] for chain in chains)
    patterns = [[rng.randint(0, 1) for _ in range(chain["flops"])] for chain in chains]
    cycles = 2 * longest + 2
    count = len(chains)

    # write the patterns, one bit a line and each chain padded to the longest
    pattern_path = os.path.join(os.path.dirname(path), "patterns.mem")
    with open(pattern_path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift.py, seed {seed}\n")
        for pattern in patterns:
            handle.write("".join(f"{bit}\n" for bit in pattern + [0] * (longest - len(pattern))))

    lines = bench_head(module)
    lines.append(f"  integer cycle, chain, errors [0:{count - 1}], checked [0:{count - 1}];")
    lines.append(f"  reg expected;")
    lines.append(f"  reg pattern [0:{count * longest - 1}];")
    lines.append(f"  integer length [0:{count - 1}];")
    lines.append(f"  reg inverted [0:{count - 1}];")
    lines += ["", "  initial begin"]
    for name, kind in module.ports.items():
        if kind != "input":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "axi_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    $readmemb(\"{os.path.abspath(pattern_path)}\", pattern);")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['flops']}; inverted[{index}] = {chain['inverted']};")
        lines.append(f"    errors[{index}] = 0; checked[{index}] = 0;")
    half = SHIFT_PERIOD_NS / 2
    clocks = [name for name in ("clk", "axi_clk") if name in module.ports]
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle < length[chain])",
        f"          scan_in[chain] = pattern[chain * {longest} + cycle];",
        "        else",
        "          scan_in[chain] = 1'b0;",
        "      end",
        f"      #{half};",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle >= length[chain] && cycle < 2 * length[chain]) begin",
        f"          expected = pattern[chain * {longest} + cycle - length[chain]] ^ inverted[chain];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (errors[chain] < 5)",
        "              $display(\"MISMATCH chain %0d bit %0d: scan_out %b, expected %b\", chain, cycle - length[chain], scan_out[chain], expected);",
        "            errors[chain] = errors[chain] + 1;",
        "          end",
        "        end",
        "      end",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      if (cycle % 500 == 0)",
        "      begin",
        f"        $display(\"shifted %0d of {cycles} cycles\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
        f"    for (chain = 0; chain < {count}; chain = chain + 1)",
        "      $display(\"CHAIN %0d length %0d checked %0d errors %0d\", chain, length[chain], checked[chain], errors[chain]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# key words of the register map and the key-valid bits of STATUS
KEY_WORDS = ((0x030, "hash", 0), (0x034, "hash", 1), (0x040, "cipher", 0), (0x044, "cipher", 1),
             (0x048, "cipher", 2), (0x04C, "cipher", 3))
STATUS_OFFSET = 0x008
STATUS_KEYS_VALID = 0b1100
FUNCTIONAL_PERIOD_NS = 10.0


def key_testbench(path, module, chains, seed):
    """Write both keys over AXI in functional mode, enter shift mode and unload every chain.

    The +complement run writes the inverted keys, so a chain position that differs between the two runs
    holds a key bit or something computed from one."""
    rng = random.Random(seed)
    key_hash = rng.getrandbits(64)
    key_cipher = rng.getrandbits(128)
    longest = max(chain["flops"] for chain in chains)
    count = len(chains)
    step = FUNCTIONAL_PERIOD_NS / 2
    half = SHIFT_PERIOD_NS / 2

    lines = bench_head(module)
    lines += [
        "  reg [63:0] key_hash;",
        "  reg [127:0] key_cipher;",
        "  reg [31:0] status;",
        "  reg functional;",
        f"  reg unload [0:{count * longest - 1}];",
        f"  integer length [0:{count - 1}];",
        "  integer step, cycle, chain;",
        "",
        "  // Run both clocks at a slow functional rate, axi_clk at half clk with aligned rising edges.",
        "  initial begin : functional_clocks",
        "    clk = 1'b0;",
        "    axi_clk = 1'b0;",
        "    step = 0;",
        "    functional = 1'b1;",
        "    while (functional) begin",
        f"      #{step};",
        "      if (functional) begin",
        "        step = step + 1;",
        "        clk = step % 2;",
        "        axi_clk = (step % 4 == 1) || (step % 4 == 2);",
        "      end",
        "    end",
        "  end",
        "",
        "  // write one register, address and data together, and take the response",
        "  task axi_write(input [11:0] address, input [31:0] data);",
        "    reg address_go, data_go;",
        "    begin",
        "      @(negedge axi_clk);",
        "      s_axi_awaddr = address;",
        "      s_axi_awvalid = 1'b1;",
        "      s_axi_wdata = data;",
        "      s_axi_wstrb = 4'hF;",
        "      s_axi_wvalid = 1'b1;",
        "      s_axi_bready = 1'b1;",
        "      while (s_axi_awvalid || s_axi_wvalid) begin",
        "        address_go = s_axi_awvalid && s_axi_awready;",
        "        data_go = s_axi_wvalid && s_axi_wready;",
        "        @(negedge axi_clk);",
        "        if (address_go) s_axi_awvalid = 1'b0;",
        "        if (data_go) s_axi_wvalid = 1'b0;",
        "      end",
        "      while (!s_axi_bvalid) @(negedge axi_clk);",
        "      @(negedge axi_clk);",
        "    end",
        "  endtask",
        "",
        "  // read one register",
        "  task axi_read(input [11:0] address, output [31:0] data);",
        "    begin",
        "      @(negedge axi_clk);",
        "      s_axi_araddr = address;",
        "      s_axi_arvalid = 1'b1;",
        "      s_axi_rready = 1'b1;",
        "      while (!s_axi_arready) @(negedge axi_clk);",
        "      @(negedge axi_clk);",
        "      s_axi_arvalid = 1'b0;",
        "      while (!s_axi_rvalid) @(negedge axi_clk);",
        "      data = s_axi_rdata;",
        "      @(negedge axi_clk);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for name, kind in module.ports.items():
        if kind == "input" and name not in ("clk", "axi_clk"):
            lines.append(f"    {name} = '0;")
    lines += [
        f"    key_hash = 64'h{key_hash:016x};",
        f"    key_cipher = 128'h{key_cipher:032x};",
        "    if ($test$plusargs(\"complement\")) begin",
        "      key_hash = ~key_hash;",
        "      key_cipher = ~key_cipher;",
        "    end",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['flops']};")
    lines += [
        "",
        "    // reset both domains in functional mode",
        "    repeat (16) @(negedge axi_clk);",
        "    rst_n = 1'b1;",
        "    axi_rst_n = 1'b1;",
        "    repeat (16) @(negedge axi_clk);",
        "    $display(\"writing both keys\");",
    ]
    for offset, name, word in KEY_WORDS:
        lines.append(f"    axi_write(12'h{offset:03x}, key_{name}[{32 * word + 31}:{32 * word}]);")
    lines += [
        "    repeat (8) @(negedge axi_clk);",
        f"    axi_read(12'h{STATUS_OFFSET:03x}, status);",
        "    $display(\"STATUS %h\", status);",
        "",
        "    // stop the functional clocks with both low, then enter shift mode at once",
        "    @(negedge clk);",
        "    if (axi_clk) @(negedge clk);",
        "    functional = 1'b0;",
        f"    #{4 * step};",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    $display(\"shift mode, unloading\");",
        f"    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin",
        f"      #{half};",
        f"      for (chain = 0; chain < {count}; chain = chain + 1)",
        f"        unload[chain * {longest} + cycle] = scan_out[chain];",
        "      clk = 1'b1;",
        "      axi_clk = 1'b1;",
        f"      #{half};",
        "      clk = 1'b0;",
        "      axi_clk = 1'b0;",
        "      if (cycle % 1000 == 0)",
        "        $display(\"shifted %0d cycles\", cycle);",
        "    end",
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "      $write(\"UNLOAD %0d \", chain);",
        "      for (cycle = 0; cycle < length[chain]; cycle = cycle + 1)",
        f"        $write(\"%b\", unload[chain * {longest} + cycle]);",
        "      $write(\"\\n\");",
        "    end",
        "    $fflush;",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def judge_keys(top, chains, runs):
    """Fail where a chain position differs between the key and the complement run."""
    for run, results in runs.items():
        status = results.get("status")
        if status is None:
            fail(f"no STATUS line in the {run} run")
        if status & STATUS_KEYS_VALID != STATUS_KEYS_VALID:
            fail(f"STATUS {status:08x} in the {run} run: the key writes did not take")
        for index, chain in enumerate(chains):
            bits = results.get("unload", {}).get(index)
            if bits is None or len(bits) != chain["flops"]:
                fail(f"chain {index} was not unloaded whole in the {run} run")
    first, second = runs["key"]["unload"], runs["complement"]["unload"]
    failures = 0
    total = 0
    registers = {}
    for index, chain in enumerate(chains):
        # The bit unloaded in shift cycle c left the flop c places before the chain's end.
        length = chain["flops"]
        differ = [cycle for cycle in range(length) if first[index][cycle] != second[index][cycle]]
        total += len(differ)
        if differ:
            names = [chain["order"][length - 1 - cycle] for cycle in differ]
            for name in names:
                register = re.sub(r"\[\d+\].*$", "", name)
                registers[register] = registers.get(register, 0) + 1
            print(f"FAIL scan keys {top.name} chain {index}: {len(differ)} of {length} bits follow the keys, "
                  f"such as {', '.join(names[:4])}")
            failures += 1
        else:
            print(f"PASS scan keys {top.name} chain {index}: no key bit in {length} bits")
    if failures:
        print("Key bits by register: " + ", ".join(f"{name} {count}" for name, count in sorted(registers.items())))
        print(f"FAIL scan keys {top.name}: {total} key bits on {failures} of {len(chains)} chains")
        return 1
    print(f"PASS scan keys {top.name}: no key bit on any of {len(chains)} chains")
    return 0


def cell_names(library):
    """Standard cells that the netlists instantiate."""
    return sorted({cell for module in library.values() for cell, _, _ in module.instances
                   if re.search(r"_ASAP7_75t_[A-Z]+$", cell) and cell not in library})


def start(command, output):
    """Start a tool in its own process group, so that a time-out can end all of it."""
    try:
        return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")


def stop(process):
    os.killpg(process.pid, signal.SIGKILL)
    process.wait()


def compile_step(command, log, timeout, tool):
    """Run a compiler with its output in a log, and fail on an error or time-out."""
    started = time.time()
    with open(log, "w") as handle:
        process = start(command, handle)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            fail(f"{tool} took more than {timeout} s")
    text = open(log).read()
    if process.returncode != 0:
        errors = [line for line in text.splitlines() if "rror" in line] or text.splitlines()
        print("\n".join(errors[:20]))
        fail(f"{tool} failed (log {log})")
    warnings = sum(1 for line in text.splitlines() if line.startswith("%Warning"))
    print(f"Compiled in {time.time() - started:.0f} s" + (f", {warnings} warnings in {log}" if warnings else ""))


def simulate(runs, timeout):
    """Run the simulations side by side and collect each one's chain results."""
    results = {name: {} for name in runs}
    processes = {}
    lock = threading.Lock()
    started = time.time()

    def read(name, process):
        for line in process.stdout:
            # keep the unloaded chains of the key case, which are too long to print
            unloaded = re.match(r"UNLOAD (\d+) ([01]*)$", line.rstrip())
            if unloaded:
                results[name].setdefault("unload", {})[int(unloaded.group(1))] = unloaded.group(2)
                continue
            with lock:
                sys.stdout.write(f"  {name}: {line.rstrip()}\n")
                sys.stdout.flush()
            found = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", line)
            if found:
                results[name][int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
            status = re.match(r"STATUS ([0-9a-fA-F]+)", line)
            if status:
                results[name]["status"] = int(status.group(1), 16)

    readers = []
    for name, command in runs.items():
        process = start(command, subprocess.PIPE)
        processes[name] = process
        reader = threading.Thread(target=read, args=(name, process))
        reader.start()
        readers.append(reader)
    expired = []
    for name, process in processes.items():
        try:
            process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            expired.append(name)
            stop(process)
    for reader in readers:
        reader.join()
    if expired:
        fail(f"the {' and '.join(expired)} simulation took more than {timeout} s")
    for name, process in processes.items():
        if process.returncode != 0:
            fail(f"the {name} simulation exited with {process.returncode}")
    print(f"Simulated in {time.time() - started:.0f} s")
    return results


def run_icarus(out, bench, files, library, srams, timeout):
    suffixes = {re.search(r"_ASAP7_75t_([A-Z]+)$", cell).group(1) for cell in cell_names(library)}
    models = cell_models(out, suffixes)
    image = os.path.join(out, "scan_shift.vvp")
    print("Compiling with iverilog")
    compile_step(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + files + models + srams,
                 os.path.join(out, "iverilog.log"), timeout, "iverilog")
    return simulate({"icarus": ["vvp", "-n", image]}, timeout)


def run_verilator(out, bench, files, library, top, srams, timeout, jobs, plusargs=None):
    """Two-state simulation, once with every unknown read as 0 and once as 1, or once for each named plusargs."""
    models = os.path.join(out, "cells.v")
    names = cell_names(library)
    print(f"Writing {len(names)} cell models from Liberty to {models}")
    try:
        write_models(models, names)
    except CellFailure as error:
        fail(str(error))

    # Verilate each partition on its own, so that the top's four banks share one model.
    config = os.path.join(out, "scan_shift.vlt")
    blocks = [name for name in PARTITIONS if name in library and name != top]
    with open(config, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n`verilator_config\n")
        handle.writelines(f'hier_block -module "{name}"\n' for name in blocks)

    # Skip the DFG pass and C++ optimization, which cost minutes and save seconds of simulation.
    build = os.path.join(out, "verilator")
    command = ["verilator", "--binary", "-j", str(jobs), "--threads", "1", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/10ps", "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-MULTIDRIVEN",
               "--Mdir", build, "-o", "scan_shift_sim"]
    if blocks:
        command.append("--hierarchical")
    command += [config, bench] + files + [models] + srams
    print(f"Compiling with verilator, {jobs} jobs" + (f", {' and '.join(blocks)} apart" if blocks else ""))
    compile_step(command, os.path.join(out, "verilator.log"), timeout, "verilator")

    # An undriven net or a flop never loaded reads 0 in one run and 1 in the other, so it cannot match twice.
    binary = os.path.join(build, "scan_shift_sim")
    runs = {"zeros": [binary, "+verilator+rand+reset+0"], "ones": [binary, "+verilator+rand+reset+1"]}
    if plusargs:
        runs = {name: [binary] + arguments for name, arguments in plusargs.items()}
    if jobs >= 2:
        return simulate(runs, timeout)
    results = {}
    for name, command in runs.items():
        results.update(simulate({name: command}, timeout))
    return results


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank", help="bank netlist, for the top")
    parser.add_argument("--mac", help="MAC netlist, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    parser.add_argument("--keys", action="store_true",
                        help="write both keys in functional mode, then shift and look for key bits (top only)")
    parser.add_argument("--simulator", choices=sorted(TIMEOUTS),
                        help="verilator for the top and icarus for a partition unless given")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs and simulations at a time")
    parser.add_argument("--timeout", type=int, help="seconds allowed for each compile and simulation")
    arguments = parser.parse_args()

    # read the netlists
    files = [arguments.netlist]
    if arguments.level == "koala_mie":
        if not arguments.bank or not arguments.mac:
            fail("the top needs --bank and --mac netlists")
        files += [arguments.bank, arguments.mac]
    library = {}
    for path in files:
        print(f"Reading {path}")
        for name, module in read_netlist(path).items():
            if name in library:
                fail(f"module {name} is defined twice")
            library[name] = module
    for name in [arguments.level] + (list(PARTITIONS) if arguments.level == "koala_mie" else []):
        if name not in library:
            fail(f"no module {name} in {' '.join(files)}")
    top = library[arguments.level]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if port not in top.ports:
            fail(f"{top.name} has no port {port}")
    count = CHAINS[arguments.level]
    if top.widths.get("scan_in") != (count - 1, 0) or top.widths.get("scan_out") != (count - 1, 0):
        fail(f"{top.name} does not have {count} scan inputs and outputs")

    # trace every chain
    level = Level(top, {name: module for name, module in library.items() if name in PARTITIONS and name != top.name})
    chains = []
    memo = {}
    for index in range(count):
        order, inversions, port, segments = level.trace(f"scan_in[{index}]", memo)
        flops = len(order)
        if port != f"scan_out[{index}]":
            fail(f"chain {index} ends at {port}")
        if flops == 0:
            fail(f"chain {index} holds no flop")
        inverted = inversions % 2
        through = "".join(f", {name} {length}" for name, length in segments)
        print(f"Chain {index}: {flops} flops, {inversions} inversions, scan_out {'inverted' if inverted else 'true'}{through}")
        chains.append({"flops": flops, "inverted": inverted, "own": flops - sum(length for _, length in segments),
                       "order": order})
    in_netlist = sum(1 for cell, _, _ in top.instances if is_scan_flop(cell))
    on_chains = sum(chain["own"] for chain in chains)
    print(f"Scan flops of {top.name}: {in_netlist}, on its chains: {on_chains}")
    if on_chains != in_netlist:
        fail(f"{in_netlist - on_chains} scan flops of {top.name} are on no chain")
    if arguments.trace_only:
        return 0

    # simulate
    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    srams = [os.path.join(ROOT, "rtl/macros", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl/macros")))]
    simulator = arguments.simulator or ("verilator" if arguments.level == "koala_mie" else "icarus")
    timeout = arguments.timeout or TIMEOUTS[simulator]
    if arguments.keys:
        if arguments.level != "koala_mie" or simulator != "verilator":
            fail("the key case runs on the top in Verilator")
        key_testbench(bench, top, chains, arguments.seed)
        print(f"Writing both keys and unloading {max(chain['flops'] for chain in chains)} shift cycles in verilator, "
              f"{timeout} s allowed for each step")
        plusargs = {"key": ["+verilator+rand+reset+0"], "complement": ["+verilator+rand+reset+0", "+complement"]}
        runs = run_verilator(arguments.out, bench, files, library, top.name, srams, timeout, arguments.jobs, plusargs)
        return judge_keys(top, chains, runs)
    testbench(bench, top, chains, arguments.seed)
    print(f"Simulating {2 * max(chain['flops'] for chain in chains) + 2} shift cycles in {simulator}, "
          f"{timeout} s allowed for each step")
    if simulator == "icarus":
        runs = run_icarus(arguments.out, bench, files, library, srams, timeout)
    else:
        runs = run_verilator(arguments.out, bench, files, library, top.name, srams, timeout, arguments.jobs)

    # judge every chain in every run
    failures = 0
    for index, chain in enumerate(chains):
        problems = []
        for run, results in runs.items():
            if index not in results:
                fail(f"no result line for chain {index} in the {run} run")
            length, checked, errors = results[index]
            if length != chain["flops"] or checked != chain["flops"] or errors:
                problems.append(f"{errors} of {checked} bits wrong ({run})")
        if problems:
            print(f"FAIL scan shift {top.name} chain {index}: {', '.join(problems)}")
            failures += 1
        else:
            print(f"PASS scan shift {top.name} chain {index}: {checked} bits through {length} flops ({', '.join(runs)})")
    if failures:
        print(f"FAIL scan shift {top.name}: {failures} of {count} chains")
        return 1
    print(f"PASS scan shift {top.name}: {count} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
