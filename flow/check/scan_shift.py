#!/usr/bin/env python3
"""Scan shift simulation of every chain of a gate netlist, in Verilator."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

MAX_CHAIN_LENGTH = 2000
ALTERNATING_BITS = 64
RANDOM_BITS = 448
MARGIN_CYCLES = 64
# Patterns start after a few settling cycles, because the core domain leaves
# its reset synchronizer only at the second clock edge.
SETTLE_CYCLES = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Liberty pins

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def read_liberty_pins(path, cells):
    """Add {cell: {pin: (direction, function)}} from one Liberty file."""
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    stack = []
    cell = None
    pin = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            group = stack.pop()
            if group[0] == "cell":
                cell = None
            elif group[0] in ("pin", "bus") and group[2] == 1:
                pin = None
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                depth = sum(1 for g in stack if g[0] in ("pin", "bus"))
                stack.append((token, arguments, depth + 1))
                if token == "cell":
                    cell = arguments[0]
                    cells[cell] = {}
                elif token in ("pin", "bus") and cell is not None and depth == 0:
                    pin = arguments[0]
                    cells[cell][pin] = ["", ""]
                index = close + 2
            else:
                index = close + 2 if close + 1 < count and tokens[close + 1] == ";" else close + 1
            continue
        if index + 2 < count and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            if pin is not None and cell is not None:
                if token == "direction":
                    cells[cell][pin][0] = value
                elif token == "function":
                    cells[cell][pin][1] = value.replace(" ", "")
            index += 3
            if index < count and tokens[index] == ";":
                index += 1
            continue
        index += 1
    if not cells:
        fail(f"no cells read from {path}")


# netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.wires = set()


def parse_netlist(path, modules):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = [t.rstrip() if t.startswith("\\") else t for t in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 6):position + 6])
            fail(f"{path}: expected '{expected}' at '{token}' near: {context}")
        position += 1
        return token

    def parse_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def parse_expression():
        """A list of bit terms, MSB first: ('net', name, index) or ('const', value)."""
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(parse_expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        take()
        if "'" in token:
            width, _, rest = token.partition("'")
            base = rest[0].lower()
            digits = rest[1:].replace("_", "").lower()
            width = int(width)
            if base == "b":
                value = digits.rjust(width, "0")[-width:]
            elif base == "h":
                value = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
                value = value.rjust(width, "0")[-width:]
            elif base == "d":
                value = format(int(digits), "b").rjust(width, "0")[-width:]
            else:
                fail(f"{path}: constant base not handled: {token}")
            return [("const", bit) for bit in value]
        if token[0].isdigit():
            fail(f"{path}: unsized constant {token}")
        name = token
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [("net", name, i) for i in range(msb, lsb + step, step)]
            take("]")
            return [("net", name, msb)]
        return [("name", name)]

    while position < len(tokens):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                declared = None
                if peek() == "[":
                    declared = parse_range()
                while True:
                    name = take()
                    module.wires.add(name)
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                left = parse_expression()
                take("=")
                right = parse_expression()
                take(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                if peek() == "#":
                    fail(f"{path}: parameterized instance of {cell} not handled")
                name = take()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = parse_expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
        nets = set(module.ranges) | set(module.directions) | module.wires
        clashes = sorted(name for _, name, _ in module.instances if name in nets)
        if clashes:
            fail(f"{path}: {len(clashes)} instances of {module.name} share a name with a net, "
                 f"first {clashes[0]}")
        modules[module.name] = module


def expand(module, bits):
    """Resolve whole-vector names into single bits, MSB first."""
    result = []
    for bit in bits:
        if bit[0] == "name":
            name = bit[1]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                result.extend(("net", name, i) for i in range(msb, lsb + step, step))
            else:
                result.append(("net", name, None))
        else:
            result.append(bit)
    return result


class Design:
    """The flattened netlist: nets with their drivers and loads."""

    def __init__(self, modules, top, cells):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.port_nets = {}
        self.top = modules[top]
        self._flatten(self.top, "", None)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for index, (path, cell, connections) in enumerate(self.leaves):
            pins = cells[cell]
            for pin, nets in connections.items():
                direction = pins[pin][0]
                for bit, net in enumerate(nets):
                    root = self.find(net)
                    if direction == "output":
                        self.drivers[root].append((index, pin, bit))
                    else:
                        self.loads[root].append((index, pin, bit))
        for name in self.top.ports:
            direction = self.top.directions[name]
            for bit, net in self.port_nets[name].items():
                root = self.find(net)
                if direction == "input":
                    self.drivers[root].append((-1, name, bit))
                else:
                    self.loads[root].append((-1, name, bit))

    def find(self, node):
        parent = self.parent
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        if a[0] == "const":
            a, b = b, a
        self.parent[a] = b

    def _node(self, prefix, bit):
        if bit[0] == "const":
            return ("const", bit[1])
        return ("net", prefix + bit[1], bit[2])

    def _flatten(self, module, prefix, bindings):
        if bindings is None:
            for name in module.ports:
                bits = expand(module, [("name", name)])
                self.port_nets[name] = {b[2] or 0: self._node(prefix, b) for b in bits}
        else:
            for name, outside in bindings.items():
                if name not in module.directions:
                    fail(f"{module.name} has no port {name}")
                inside = [self._node(prefix, b) for b in expand(module, [("name", name)])]
                if len(inside) != len(outside):
                    fail(f"{prefix}{name}: {len(outside)} bits bound to a {len(inside)}-bit port")
                for a, b in zip(inside, outside):
                    self.union(a, b)
        for left, right in module.assigns:
            left = [self._node(prefix, b) for b in expand(module, left)]
            right = [self._node(prefix, b) for b in expand(module, right)]
            if len(left) != len(right):
                fail(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)
        for cell, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                bound = {pin: [self._node(prefix, b) for b in expand(module, bits)]
                         for pin, bits in connections.items()}
                self._flatten(self.modules[cell], path + "/", bound)
            elif cell in self.cells:
                nets = {}
                for pin, bits in connections.items():
                    if pin not in self.cells[cell]:
                        fail(f"{path}: {cell} has no pin {pin}")
                    nets[pin] = [self._node(prefix, b) for b in expand(module, bits)]
                self.leaves.append((path, cell, nets))
            else:
                fail(f"{path}: no model or module for {cell}")

    def net_of_pin(self, index, pin, bit=0):
        return self.find(self.leaves[index][2][pin][bit])

    def port_net(self, name, bit):
        return self.find(self.port_nets[name][bit])


def net_name(node):
    if node[0] == "const":
        return f"1'b{node[1]}"
    return node[1] if node[2] is None else f"{node[1]}[{node[2]}]"


# chain tracing

def buffer_inversion(cells, cell):
    """For a one-input, one-output cell: 0 for a buffer, 1 for an inverter, else None."""
    pins = cells[cell]
    inputs = [p for p, (d, _) in pins.items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in pins.items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0][1]
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return 1
    return None


def is_scan_flop(cells, cell):
    pins = cells[cell]
    return "SCD" in pins and "SCE" in pins and ("Q" in pins or "Q_N" in pins)


def scan_endpoints(design, net, inversion, seen):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    for index, pin, bit in design.loads[net]:
        if index < 0:
            if pin == "scan_out":
                found.append(("port", bit, inversion))
            continue
        cell = design.leaves[index][1]
        if pin == "SCD" and is_scan_flop(design.cells, cell):
            found.append(("flop", index, inversion))
            continue
        flip = buffer_inversion(design.cells, cell)
        if flip is None or index in seen:
            continue
        seen.add(index)
        output = next(p for p, (d, _) in design.cells[cell].items() if d == "output")
        found.extend(scan_endpoints(design, design.net_of_pin(index, output), inversion ^ flip, seen))
    return found


def flop_output(design, index):
    pins = design.cells[design.leaves[index][1]]
    if "Q" in pins and "Q" in design.leaves[index][2]:
        return design.net_of_pin(index, "Q"), 0
    if "Q_N" in design.leaves[index][2]:
        return design.net_of_pin(index, "Q_N"), 1
    return None, 0


def clock_root(design, index, cache):
    """The input port whose clock reaches a flop, through buffers and clock gates."""
    net = design.net_of_pin(index, "CLK")
    path = []
    root = None
    for _ in range(200):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        drivers = design.drivers[net]
        if len(drivers) != 1:
            break
        driver, pin, _ = drivers[0]
        if driver < 0:
            root = pin
            break
        cell = design.leaves[driver][1]
        pins = design.cells[cell]
        if "GCLK" in pins and "CLK" in pins:
            net = design.net_of_pin(driver, "CLK")
        elif buffer_inversion(design.cells, cell) is not None:
            source = next(p for p, (d, _) in pins.items() if d == "input")
            net = design.net_of_pin(driver, source)
        else:
            break
    for visited in path:
        cache[visited] = root
    return root


def reset_from_scan_flops(design):
    """Scan flops whose output reaches reset pins through buffers only, with the count."""
    sources = defaultdict(int)
    for index, (_, cell, connections) in enumerate(design.leaves):
        for pin in ("RESET_B", "SET_B"):
            if pin not in connections or not is_scan_flop(design.cells, cell):
                continue
            net = design.net_of_pin(index, pin)
            for _ in range(100):
                drivers = design.drivers.get(net, [])
                if len(drivers) != 1 or drivers[0][0] < 0:
                    break
                driver = drivers[0][0]
                driver_cell = design.leaves[driver][1]
                if is_scan_flop(design.cells, driver_cell):
                    sources[driver] += 1
                    break
                if buffer_inversion(design.cells, driver_cell) is None:
                    break
                source = next(p for p, (d, _) in design.cells[driver_cell].items() if d == "input")
                net = design.net_of_pin(driver, source)
    return sources


def trace_chains(design, chain_count):
    chains = []
    for chain in range(chain_count):
        members = []
        inversion = 0
        problem = None
        net = design.port_net("scan_in", chain)
        visited = set()
        while True:
            endpoints = scan_endpoints(design, net, inversion, set())
            if not endpoints:
                where = design.leaves[members[-1]][0] if members else f"scan_in[{chain}]"
                problem = f"broken after {where}"
                break
            if len(endpoints) > 1:
                where = design.leaves[members[-1]][0] if members else f"scan_in[{chain}]"
                problem = f"forks after {where} into {len(endpoints)} scan inputs"
                break
            kind, target, inversion = endpoints[0]
            if kind == "port":
                if target != chain:
                    problem = f"reaches scan_out[{target}]"
                break
            if target in visited:
                problem = f"loops at {design.leaves[target][0]}"
                break
            visited.add(target)
            members.append(target)
            net, flip = flop_output(design, target)
            if net is None:
                problem = f"{design.leaves[target][0]} drives nothing"
                break
            inversion ^= flip
        chains.append({"members": members, "inversion": inversion, "problem": problem})
    return chains


def expected_clock(level, chain):
    if level == "tpr_port":
        return "clk_core" if chain == 7 else "clk_port"
    if chain >= 32 or chain % 8 == 7:
        return "clk_core"
    return f"clk_p{chain // 8}"


# simulation

def stimulus(chain_count, cycles):
    patterns = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        bits = [generator.getrandbits(1) for _ in range(SETTLE_CYCLES)]
        bits += [(t + chain) % 2 for t in range(ALTERNATING_BITS)]
        bits += [generator.getrandbits(1) for _ in range(cycles - SETTLE_CYCLES - ALTERNATING_BITS)]
        patterns.append(bits)
    return patterns


def write_testbench(path, module, chain_count):
    """A wrapper that holds every input of the level at its shift value."""
    lines = ["module scan_shift_tb (", "  input logic clk,",
             f"  input logic [{chain_count - 1}:0] scan_in,",
             f"  output logic [{chain_count - 1}:0] scan_out", ");", "",
             f"  {module.name} u_dut ("]
    bindings = []
    for name in module.ports:
        direction = module.directions[name]
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name.startswith("clk"):
            value = "clk"
        elif name in ("scan_en", "test_mode", "rst_n", "core_rst_n") or name.endswith("link_up"):
            value = "1'b1"
        else:
            value = "'0"
        bindings.append(f"    .{name} ({value})")
    lines.append(",\n".join(bindings))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, cpus, timeout):
    if cpus:
        command = ["taskset", "-c", cpus] + command
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        fail(f"{' '.join(command[:4])} ... failed ({result.returncode}), see {log}:\n{''.join(tail)}")


def build_cell_models(work, liberty, cpus):
    models = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), cpus, 300)
    return models


def find_measured_delay(sent, received, longest):
    """The delay and polarity at which the whole sent pattern appears."""
    for delay in range(0, longest + 1):
        for polarity in (0, 1):
            if all(received[delay + t] == (sent[t] ^ polarity) for t in range(len(sent))):
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tpr_port", "tpr_top"])
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", default="")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    started = time.time()
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    liberty = f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")

    # cells and netlist
    cells = {}
    read_liberty_pins(liberty, cells)
    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    macros = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules and cell not in cells and cell.startswith("RM_IHPSG13"):
                macros.add(cell)
    for macro in sorted(macros):
        for directory in (f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{flow}/platforms/ihp-sg13g2/lib"):
            path = f"{directory}/{macro}_typ_1p20V_25C.lib"
            if os.path.isfile(path):
                read_liberty_pins(path, cells)
                break
        else:
            fail(f"no Liberty view of {macro}")
    design = Design(modules, arguments.level, cells)
    top = modules[arguments.level]
    if len(design.port_nets.get("scan_in", [])) != arguments.chains:
        fail(f"{arguments.level} has {len(design.port_nets.get('scan_in', []))} scan inputs, "
             f"expected {arguments.chains}")

    # Two drivers on one net read as a clean value in Verilator, so they are
    # caught here (a scan output left on its old tie net, for example).
    failures = []
    contended = [net for net, drivers in design.drivers.items() if len(drivers) > 1 or net[0] == "const"]
    for net in contended[:5]:
        drivers = ", ".join(f"{design.leaves[i][0]} ({design.leaves[i][1]})" if i >= 0 else f"port {pin}"
                            for i, pin, _ in design.drivers[net])
        failures.append(f"net {net_name(net)} has more than one driver: {drivers or 'a constant'}"
                        + (" and a constant" if net[0] == "const" and drivers else ""))
    if len(contended) > 5:
        failures.append(f"{len(contended) - 5} more nets with more than one driver")

    # A reset that comes straight from a scan flop pulses while the chains
    # shift and clears the flops behind it.
    for source, count in reset_from_scan_flops(design).items():
        failures.append(f"reset pins of {count} scan flops follow scan flop {design.leaves[source][0]}, "
                        "which has no test mode bypass")

    # chains in the netlist
    chains = trace_chains(design, arguments.chains)
    owner = {}
    for chain, traced in enumerate(chains):
        for index in traced["members"]:
            if index in owner:
                failures.append(f"chain {chain}: {design.leaves[index][0]} is also on chain {owner[index]}")
            owner[index] = chain
    scan_flops = [i for i, leaf in enumerate(design.leaves) if is_scan_flop(cells, leaf[1])]
    missing = [i for i in scan_flops if i not in owner]
    if missing:
        names = ", ".join(design.leaves[i][0] for i in missing[:5])
        failures.append(f"{len(missing)} scan flops on no chain, first {names}")
    clock_cache = {}
    for chain, traced in enumerate(chains):
        roots = {clock_root(design, i, clock_cache) for i in traced["members"]}
        traced["clock"] = ",".join(sorted(str(r) for r in roots))
        if traced["problem"]:
            failures.append(f"chain {chain}: {traced['problem']}")
        if len(traced["members"]) > MAX_CHAIN_LENGTH:
            failures.append(f"chain {chain}: {len(traced['members'])} flops, over {MAX_CHAIN_LENGTH}")
        if traced["members"] and roots != {expected_clock(arguments.level, chain)}:
            failures.append(f"chain {chain}: clocked by {traced['clock']}, "
                            f"expected {expected_clock(arguments.level, chain)}")

    # Verilator model
    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    write_testbench(testbench, top, arguments.chains)
    models = build_cell_models(arguments.work, liberty, arguments.cpus)
    sram_files = [f"{sram_models}/{m}.v" for m in sorted(macros)]
    if macros:
        sram_files.append(f"{sram_models}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    obj = os.path.join(arguments.work, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(arguments.jobs),
               "--top-module", "scan_shift_tb", "--prefix", "Vscan", "-Mdir", obj,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "--no-timing", "-DFUNCTIONAL",
               "-CFLAGS", "-O1", "-CFLAGS", f"-DCHAINS={arguments.chains}",
               os.path.join(here, "scan_shift_cells.v"), models] + sram_files + \
        arguments.netlist + [testbench, os.path.join(here, "scan_shift_main.cpp")]
    build_started = time.time()
    run(command, os.path.join(arguments.work, "verilator.log"), arguments.cpus, 1500)
    build_seconds = time.time() - build_started

    # shift
    longest = max([len(c["members"]) for c in chains] + [MAX_CHAIN_LENGTH])
    pattern_bits = ALTERNATING_BITS + RANDOM_BITS
    cycles = SETTLE_CYCLES + longest + pattern_bits + MARGIN_CYCLES
    patterns = stimulus(arguments.chains, cycles)
    stimulus_file = os.path.join(arguments.work, "stimulus.txt")
    response_file = os.path.join(arguments.work, "response.txt")
    with open(stimulus_file, "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(patterns[c][t]) for c in range(arguments.chains)) + "\n")
    if os.path.exists(response_file):
        os.remove(response_file)
    run([os.path.join(obj, "Vscan"), stimulus_file, response_file],
        os.path.join(arguments.work, "shift.log"), arguments.cpus, 600)
    with open(response_file) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(r) != arguments.chains or set(r) - set("01") for r in responses):
        fail(f"{response_file}: expected {cycles} lines of {arguments.chains} bits")

    # results
    print(f"{'chain':>5} {'clock':>9} {'traced':>7} {'measured':>9} {'inverted':>9}  result")
    for chain, traced in enumerate(chains):
        received = [int(r[chain]) for r in responses]
        sent = patterns[chain][SETTLE_CYCLES:cycles - longest]
        received = received[SETTLE_CYCLES:]
        delay, polarity = find_measured_delay(sent, received, longest)
        length = len(traced["members"])
        result = "ok"
        if delay is None:
            result = "pattern not seen"
        elif delay != length:
            result = f"shifts {delay} cycles, traced {length}"
        elif polarity != traced["inversion"]:
            result = "polarity differs from the traced chain"
        if result != "ok":
            failures.append(f"chain {chain}: {result}")
        elif traced["problem"]:
            result = traced["problem"]
        measured = "-" if delay is None else str(delay)
        inverted = "-" if polarity is None else ("yes" if polarity else "no")
        print(f"{chain:>5} {traced['clock']:>9} {length:>7} {measured:>9} {inverted:>9}  {result}")

    on_chains = sum(len(c["members"]) for c in chains)
    print(f"{arguments.level}: {arguments.chains} chains, {on_chains} of {len(scan_flops)} scan flops "
          f"on chains, {cycles} shift cycles, Verilator build {build_seconds:.0f} s, "
          f"total {time.time() - started:.0f} s")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        print(f"scan-shift {arguments.level}: FAIL ({len(failures)} problems)")
        return 1
    print(f"scan-shift {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("scan-shift: FAIL (could not run)")
        sys.exit(1)
