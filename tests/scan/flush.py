#!/usr/bin/env python3
# ============================================================================
# flush.py : scan chain flush of a layout netlist
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT        = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
GATE_MODEL  = os.path.join(ROOT, "tests", "unit", "part", "sg13g2_slgcp_1.sv")
HELD_HIGH   = ["test_mode", "scan_en"]


class FlushError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["fie_part", "fie_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist that defines a hardened block")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--extra", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--result")
    fault = parser.add_mutually_exclusive_group()
    fault.add_argument("--break-chain", type=int, help="tie the scan enable of one flop of this chain low")
    fault.add_argument("--cut-chain", type=int, help="tie the scan input of one flop of this chain low")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Pin directions and functions; a buffer or inverter is a cell whose output
# is its one input or that input's complement.
class Cell:
    def __init__(self, name):
        self.name      = name
        self.inputs    = []
        self.outputs   = {}
        self.state     = None
        self.scan_flop = False

    def finish(self):
        self.scan_flop = self.state is not None and "SCD" in self.inputs

    def follow(self, pin):
        """(input pin, inverted) behind an output pin, None if it is no path."""
        function = self.outputs.get(pin, "")
        if self.state is not None:
            if function in self.state and self.scan_flop:
                return "SCD", self.state.index(function) == 1
            return None
        if len(self.inputs) != 1:
            return None
        if function == self.inputs[0]:
            return self.inputs[0], False
        if function == "!" + self.inputs[0]:
            return self.inputs[0], True
        return None


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                if cell is not None:
                    cell.finish()
                cell = Cell(found.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
            if found:
                cell.state = [found.group(1), found.group(2)]
                continue
            found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if found and pin is not None:
                if found.group(1) == "input":
                    cell.inputs.append(pin)
                elif found.group(1) == "output":
                    cell.outputs.setdefault(pin, "")
                continue
            found = re.match(r'function\s*:\s*"([^"]*)"', line)
            if found and pin is not None:
                cell.outputs[pin] = re.sub(r"[\s()]", "", found.group(1))
    if cell is not None:
        cell.finish()
    if not cells:
        raise FlushError(f"no cells in {path}")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


class Instance:
    def __init__(self, cell, name):
        self.cell  = cell
        self.name  = name
        self.pins  = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.ranges    = {}
        self.inputs    = set()
        self.outputs   = set()
        self.aliases   = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda found: " " * len(found.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda found: " " * len(found.group(0)), text)
    tokens = []
    for found in TOKEN.finditer(text):
        if found.group(1) is not None:
            name = found.group(1) if PLAIN.match(found.group(1)) else "\\" + found.group(1)
            tokens.append(("name", name, found.start(), found.end(1)))
        elif found.group(2) is not None:
            tokens.append(("name", found.group(2), found.start(), found.end()))
        elif found.group(3) is not None:
            tokens.append(("constant", found.group(3), found.start(), found.end()))
        elif found.group(4) is not None:
            tokens.append(("number", found.group(4), found.start(), found.end()))
        else:
            tokens.append(("mark", found.group(5), found.start(), found.end()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise FlushError(f"unknown bits in constant {text}")
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path     = path
        self.tokens   = tokenize(self.text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise FlushError(f"{self.path}: unexpected end")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise FlushError(f"{self.path}:{line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, start, _ = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            line = self.text.count("\n", 0, start) + 1
            raise FlushError(f"{self.path}:{line}: unexpected '{value}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.skip_statement()
                continue
            self.take("module")
            module = Module(self.take()[1])
            self.skip_statement()
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range()
                names = [self.take()[1]]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take()[1])
                self.take(";")
                for name in names:
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.ports.append((word, name))
                    if word == "input":
                        module.inputs.update(module.bits(name))
                    elif word == "output":
                        module.outputs.update(module.bits(name))
                continue
            if word == "assign":
                self.take()
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise FlushError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
                module.aliases.update(zip(targets, sources))
                continue
            self.instance(module)

    def instance(self, module):
        cell = self.take()[1]
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek() == ".":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            first = self.tokens[self.position][2]
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            instance.spans[pin] = (first, self.tokens[self.position][2])
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Each scan output is followed back through scan flops (SCD), buffers,
# inverters and the chains of hardened blocks to the scan input of the same
# index.
class Chain:
    def __init__(self, index):
        self.index    = index
        self.length   = 0
        self.inverted = False
        self.flops    = []
        self.blocks   = []
        self.error    = None


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells   = cells
        self.traced  = {}

    def pin_bits(self, instance, pin):
        """Connected bits of a pin, keyed by the pin's own bit names."""
        nets = instance.pins[pin]
        if instance.cell in self.modules:
            names = self.modules[instance.cell].bits(pin)
        else:
            names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        if len(names) != len(nets):
            raise FlushError(f"{instance.name}.{pin}: {len(nets)} bits on a port of {len(names)}")
        return dict(zip(names, nets))

    def output_bits(self, instance):
        if instance.cell in self.modules:
            outputs = self.modules[instance.cell].outputs
        elif instance.cell in self.cells:
            outputs = set(self.cells[instance.cell].outputs)
        else:
            return {}
        found = {}
        for pin in instance.pins:
            for name, net in self.pin_bits(instance, pin).items():
                if name in outputs:
                    found[net] = name
        return found

    def drivers(self, module):
        found = {}
        for instance in module.instances:
            for net, pin in self.output_bits(instance).items():
                if net in found:
                    raise FlushError(f"net {net} has two drivers in {module.name}")
                found[net] = (instance, pin)
        return found

    def scan_flop_count(self, name):
        module = self.modules[name]
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.scan_flop_count(instance.cell)
            elif instance.cell in self.cells and self.cells[instance.cell].scan_flop:
                count += 1
        return count

    def chains(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        drivers = self.drivers(module)
        if "scan_out" not in module.ranges or "scan_in" not in module.ranges:
            raise FlushError(f"{name} has no scan_in and scan_out buses")
        found = []
        used = set()
        for bit in module.bits("scan_out"):
            chain = Chain(int(re.search(r"\[(\d+)\]", bit).group(1)))
            try:
                self.trace(module, drivers, bit, chain, used)
            except FlushError as error:
                chain.error = str(error)
            found.append(chain)
        self.traced[name] = sorted(found, key=lambda chain: chain.index)
        return self.traced[name]

    def trace(self, module, drivers, bit, chain, used):
        net = bit
        head = f"scan_in[{chain.index}]"
        steps = 0
        while True:
            steps += 1
            if steps > 10_000_000:
                raise FlushError("no end found")
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net == head:
                return
            if net in module.inputs:
                raise FlushError(f"reaches input {net}, not {head}")
            if net.startswith("1'b"):
                raise FlushError(f"reaches the constant {net}")
            if net not in drivers:
                raise FlushError(f"net {net} has no driver that can be followed")
            instance, pin = drivers[net]
            if instance.cell in self.modules:
                inner = [item for item in self.chains(instance.cell) if f"scan_out[{item.index}]" == pin]
                if not inner:
                    raise FlushError(f"reaches {instance.name}.{pin}, no scan output")
                inner = inner[0]
                if inner.error is not None:
                    raise FlushError(f"{instance.name} chain {inner.index}: {inner.error}")
                if (instance.name, inner.index) in used:
                    raise FlushError(f"{instance.name} chain {inner.index} is on two chains")
                used.add((instance.name, inner.index))
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.blocks.append((instance.name, inner.index, inner.length))
                net = self.pin_bits(instance, "scan_in")[f"scan_in[{inner.index}]"]
                continue
            cell = self.cells.get(instance.cell)
            path = cell.follow(pin) if cell is not None else None
            if path is None:
                raise FlushError(f"reaches {instance.name}.{pin} ({instance.cell})")
            source, inverted = path
            if cell.scan_flop:
                if instance.name in used:
                    raise FlushError(f"{instance.name} is on two chains, or the chain loops")
                used.add(instance.name)
                chain.length += 1
                chain.flops.append(instance)
            chain.inverted ^= inverted
            net = self.pin_bits(instance, source)[source]


# ----------------------------------------------------------------------------
# Faults for the check of the check
# ----------------------------------------------------------------------------
# The flop nearest the middle of the chain takes the fault. A scan enable
# tied low shows only where the flop's data input is another net than its
# scan input: a chain that runs along a delay line links each flop to the
# one that also drives its data input, and there the fault changes nothing.
def net_of(module, net):
    while net in module.aliases:
        net = module.aliases[net]
    return net


def faulty_netlist(parser, design, module, chain, pin, path):
    if chain.error is not None or not chain.flops:
        raise FlushError(f"chain {chain.index} has no flop of {module.name} to change")
    middle = len(chain.flops) // 2
    flop = None
    for index in sorted(range(len(chain.flops)), key=lambda at: (abs(at - middle), at)):
        candidate = chain.flops[index]
        if pin == "SCE":
            data = net_of(module, design.pin_bits(candidate, "D")["D"])
            scan = net_of(module, design.pin_bits(candidate, "SCD")["SCD"])
            if data == scan:
                continue
        flop = candidate
        break
    if flop is None:
        raise FlushError(f"chain {chain.index}: every flop's data input is its scan input")
    start, end = flop.spans[pin]
    with open(path, "w") as handle:
        handle.write(parser.text[:start] + "1'b0" + parser.text[end:])
    return flop.name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def bench(module, design_file, chains, cycles, folder):
    clocks = [clock["port"] for clock in design_file["clocks"]]
    resets = [design_file["reset"]["port"]] + [reset["port"] for reset in design_file.get("more_resets", [])]
    held = set(HELD_HIGH + resets)
    lines = [
        "// ============================================================================",
        "// flush_tb.sv : scan flush bench, written by tests/scan/flush.py",
        "// ============================================================================",
        "module flush_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  logic [{chains - 1}:0] pattern [CYCLES];",
        "  int out;",
    ]
    connections = []
    for direction, name in module.ports:
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            value = "'1" if name in held else "'0"
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  logic {width}{name};")
        connections.append(f".{name}({name})")
    for name in clocks + resets + HELD_HIGH + ["scan_in", "scan_out"]:
        if name not in [port for _, port in module.ports]:
            raise FlushError(f"{module.name} has no port {name}")
    lines += [
        f"  {module.name} dut ({', '.join(connections)});",
        "  initial begin",
        f'    $readmemb("{folder}/pattern.mem", pattern);',
        f'    out = $fopen("{folder}/scan_out.txt", "w");',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #10;",
        '      $fwrite(out, "%b\\n", scan_out);',
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #10;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $fclose(out);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def run(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def tail(path, count=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def simulate(arguments, netlists, module, design_file, chains, cycles):
    folder = os.path.abspath(arguments.build)
    rng = random.Random(arguments.seed)
    pattern = [[rng.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    with open(f"{folder}/pattern.mem", "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(f"{folder}/flush_tb.sv", "w") as handle:
        handle.write(bench(module, design_file, chains, cycles, folder))

    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; write_verilog -noattr {folder}/cells.v"],
           f"{folder}/cells.log") != 0:
        raise FlushError(f"yosys could not model the cells:\n{tail(folder + '/cells.log')}")

    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [f"{folder}/cells.v", GATE_MODEL] + [os.path.join(sram, name) for name in SRAM_MODELS]
    sources += netlists + [f"{folder}/flush_tb.sv"]
    for path in sources:
        if not os.path.isfile(path):
            raise FlushError(f"missing {path}")

    started = time.time()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               "-j", str(arguments.threads), "--top-module", "flush_tb", "--Mdir", f"{folder}/obj", "-o", "flush_sim"]
    if run(command + sources, f"{folder}/build.log") != 0:
        raise FlushError(f"verilator could not build the bench:\n{tail(folder + '/build.log')}")
    build_time = time.time() - started

    started = time.time()
    if os.path.exists(f"{folder}/scan_out.txt"):
        os.remove(f"{folder}/scan_out.txt")
    status = run([f"{folder}/obj/flush_sim", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                 f"{folder}/run.log")
    run_time = time.time() - started
    if status != 0 or not os.path.exists(f"{folder}/scan_out.txt"):
        raise FlushError(f"the simulation did not run (exit {status}):\n{tail(folder + '/run.log')}")
    with open(f"{folder}/scan_out.txt") as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chains or set(row) - {"0", "1"} for row in rows):
        raise FlushError(f"the simulation wrote {len(rows)} of {cycles} samples, or unreadable ones")
    observed = [[int(row[chains - 1 - index]) for row in rows] for index in range(chains)]
    shifted_in = [[bits[index] for bits in pattern] for index in range(chains)]
    return shifted_in, observed, build_time, run_time


def compare(shifted_in, observed, chain):
    """Differing bits of the output against the input delayed by the chain."""
    flip = 1 if chain.inverted else 0
    differ = 0
    for cycle in range(chain.length, len(observed)):
        if observed[cycle] != shifted_in[cycle - chain.length] ^ flip:
            differ += 1
    return differ, len(observed) - chain.length


def measured_delay(shifted_in, observed, longest):
    for delay in range(longest + 1):
        for flip in (0, 1):
            if all(observed[cycle] == shifted_in[cycle - delay] ^ flip for cycle in range(delay, len(observed))):
                return delay, flip
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    os.makedirs(arguments.build, exist_ok=True)
    started = time.time()

    for path in [arguments.netlist, arguments.liberty] + arguments.block:
        if not os.path.isfile(path):
            raise FlushError(f"missing {path}")
    with open(os.path.join(ROOT, "designs", f"{arguments.top}.json")) as handle:
        design_file = json.load(handle)

    cells = read_liberty(arguments.liberty)
    modules = {}
    for path in arguments.block:
        modules.update(Parser(path).modules())
    top_parser = Parser(arguments.netlist)
    top_modules = top_parser.modules()
    if arguments.top not in top_modules:
        raise FlushError(f"{arguments.netlist} defines no module {arguments.top}")
    modules.update(top_modules)
    module = modules[arguments.top]
    for instance in module.instances:
        if instance.cell not in modules and instance.cell not in cells and not instance.cell.startswith("RM_IHPSG13"):
            raise FlushError(f"no definition of {instance.cell} ({instance.name})")

    design = Design(modules, cells)
    chains = design.chains(arguments.top)

    netlists = list(arguments.block) + [arguments.netlist]
    fault = None
    for option, pin in (("break_chain", "SCE"), ("cut_chain", "SCD")):
        index = getattr(arguments, option)
        if index is None:
            continue
        if not 0 <= index < len(chains):
            raise FlushError(f"no chain {index}")
        faulty = os.path.join(arguments.build, f"{arguments.top}_fault.v")
        flop = faulty_netlist(top_parser, design, module, chains[index], pin, faulty)
        fault = f"{flop}.{pin} tied low on chain {index}"
        netlists[-1] = faulty
        modules.update(Parser(faulty).modules())
        design = Design(modules, cells)
        chains = design.chains(arguments.top)
    trace_time = time.time() - started

    longest = max([chain.length for chain in chains if chain.error is None] + [0])
    cycles = longest + arguments.extra
    shifted_in, observed, build_time, run_time = simulate(arguments, netlists, module, design_file, len(chains), cycles)

    lines = []
    if fault is not None:
        lines.append(f"fault: {fault}")
    lines.append(f"{arguments.top}: {len(chains)} chains, {cycles} shift cycles")
    failed = 0
    for chain in chains:
        if chain.error is not None:
            failed += 1
            lines.append(f"chain {chain.index:<3d} length -      FAIL  untraceable: {chain.error}")
            continue
        differ, compared = compare(shifted_in[chain.index], observed[chain.index], chain)
        inverted = " inverted" if chain.inverted else ""
        through = "".join(f", through {name} chain {index}" for name, index, _ in chain.blocks)
        if differ == 0:
            lines.append(f"chain {chain.index:<3d} length {chain.length:<6d} PASS  {compared} bits{inverted}{through}")
            continue
        failed += 1
        found = measured_delay(shifted_in[chain.index], observed[chain.index], longest)
        seen = "no delay matches" if found is None else f"output matches a delay of {found[0]}" + (" inverted" if found[1] else "")
        lines.append(f"chain {chain.index:<3d} length {chain.length:<6d} FAIL  {differ} of {compared} bits differ, {seen}")

    passed = len(chains) - failed
    total = design.scan_flop_count(arguments.top)
    chained = sum(chain.length for chain in chains if chain.error is None)
    if chained == total:
        passed += 1
        lines.append(f"scan flops {total}, on traced chains {chained}: PASS")
    else:
        failed += 1
        lines.append(f"scan flops {total}, on traced chains {chained}: FAIL")
    lines.append(f"time: trace {trace_time:.1f} s, build {build_time:.1f} s, run {run_time:.1f} s")
    lines.append(f"{passed} passed, {failed} failed")
    print("\n".join(lines))

    if failed == 0 and arguments.result:
        with open(arguments.result, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FlushError, OSError, ValueError, KeyError) as error:
        print(f"flush: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
