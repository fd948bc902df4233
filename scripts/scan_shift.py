#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

STAGES = ["final", "route", "clock", "cts", "detail"]
CHECKED_BITS = 128


def result(status, item, text):
    print("%s %-28s %s" % (status, item, text))
    return status == "PASS"


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, high, low)
        self.widths = {}         # name -> (high, low), ports and wires
        self.instances = {}      # name -> (master, {pin: [bit nets, MSB first]})
        self.assigns = []        # (left bits, right bits)

    def bits(self, name):
        if name in self.widths and self.widths[name] is not None:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_expression(tokens, position, module):
    """Bit nets of one connection expression, MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits += part
        return bits, position + 1
    if "'" in token:
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
        width = int(match.group(1) or 32)
        value = match.group(3).replace("_", "").lower()
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        number = int(value, base) if re.fullmatch(r"[0-9a-f]+", value) else 0
        return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position + 5
        return ["%s[%d]" % (name, high)], position + 3
    return module.bits(name), position


def read_netlist(path, modules):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                module.widths[name] = width
                if token != "wire":
                    high, low = width if width else (None, None)
                    module.ports[name] = (token, high, low)
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1, module)
            right, _ = parse_expression(tokens, equal + 1, module)
            module.assigns.append((left, right))
            position = end + 1
        else:
            master = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 2
            if tokens[position] == "#":
                raise SystemExit("%s: parameterized instance %s is not supported" % (path, name))
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position, module)
                    position += 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
            position = tokens.index(";", position) + 1
    return modules


def read_directions(paths):
    """Pin directions of cell and macro models, from their port lists."""
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]", match.group(2)):
                for name in re.findall(r"\w+", names):
                    if name not in ("wire", "reg", "logic"):
                        pins[name] = kind
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Graph:
    """Nets of one module with each net's driver and loads."""

    def __init__(self, module, directions, lows):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            kinds = directions.get(master, {})
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    key = pin if width == 1 else "%s[%d]" % (pin, lows.get((master, pin), 0) + width - 1 - offset)
                    self.pin_net[(name, key)] = net
                    if kinds.get(pin) == "output":
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        self.port_of = {}
        for port, (direction, high, low) in module.ports.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("", bit)
                else:
                    self.port_of.setdefault(net, []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def clock_source(graph, net, depth=0):
    """Input port that clocks a net, through buffers and clock gates."""
    if depth > 64:
        return "loop"
    source = graph.driver.get(net)
    if source is None:
        return "undriven"
    name, pin = source
    if name == "":
        return pin
    master = graph.module.instances[name][0]
    if master.startswith("ICG"):
        return clock_source(graph, graph.pin_net[(name, "CLK")], depth + 1)
    if is_buffer(master):
        return clock_source(graph, graph.pin_net[(name, "A")], depth + 1)
    return "logic %s (%s)" % (name, master)


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

def scan_sinks(graph, blocks, net, parity, depth=0):
    """Chain elements that a net reaches through buffers and inverters."""
    found = []
    for port in graph.port_of.get(net, []):
        if port.startswith("scan_out"):
            found.append(("out", port, parity))
    for name, pin in graph.loads.get(net, []):
        master = graph.module.instances[name][0]
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", name, parity))
        elif master in blocks and pin.startswith("scan_in["):
            found.append(("block", (name, int(pin[8:-1])), parity))
        elif is_buffer(master) and pin == "A" and depth < 32:
            output = graph.pin_net.get((name, "Y"))
            if output is not None:
                found += scan_sinks(graph, blocks, output, parity ^ is_inverter(master), depth + 1)
    return found


def trace_chains(module, graph, blocks, first_stage):
    chains = []
    for scan_in in sorted(module.bits("scan_in"), key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1))):
        chain = {"in": scan_in, "out": None, "length": 0, "parity": 0,
                 "domains": set(), "last": None, "last_first_stage": False,
                 "members": [], "fault": None}
        net = graph.find(scan_in)
        parity = 0
        seen = set()
        while True:
            sinks = scan_sinks(graph, blocks, net, parity)
            if len(sinks) != 1:
                chain["fault"] = "net %s reaches %d chain elements" % (net, len(sinks))
                break
            kind, target, parity = sinks[0]
            if kind == "out":
                chain["out"] = target
                break
            if target in seen:
                chain["fault"] = "loop at %s" % (target,)
                break
            seen.add(target)
            if kind == "flop":
                chain["length"] += 1
                parity ^= 1
                chain["domains"].add(clock_source(graph, graph.pin_net[(target, "CLK")]))
                chain["last"] = target
                chain["last_first_stage"] = first_stage(target)
                chain["members"].append(target)
                net = graph.pin_net.get((target, "QN"))
            else:
                name, index = target
                inner = blocks[module.instances[name][0]][index]
                if inner["fault"] or inner["out"] is None:
                    chain["fault"] = "chain %d of %s is broken" % (index, name)
                    break
                chain["length"] += inner["length"]
                parity ^= inner["parity"]
                for domain in inner["domains"]:
                    net_in = graph.pin_net.get((name, domain))
                    chain["domains"].add(clock_source(graph, net_in) if net_in else "open %s/%s" % (name, domain))
                chain["last"] = "%s/%s" % (name, inner["last"])
                chain["last_first_stage"] = inner["last_first_stage"]
                chain["members"] += ["%s/%s" % (name, member) for member in inner["members"]]
                net = graph.pin_net.get((name, inner["out"]))
            if net is None:
                chain["fault"] = "%s has no scan output net" % (target,)
                break
        chain["parity"] = parity
        chains.append(chain)
    return chains


def synchronizer_instances(files):
    """Instance names of the synchronizer wrappers in the RTL."""
    names = set()
    for path in files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\b(?:sync_bits|reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", text):
            names.add(match.group(1))
    return names


# ----------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------

def write_bench(path, module, design, chains):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    width = len(chains)
    lines = ["module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append("  logic %s = 1'b0;" % clock)
    lines += ["  logic [%d:0] scan_in = '0;" % (width - 1),
              "  wire  [%d:0] scan_out;" % (width - 1),
              "  int failures [%d];" % width, ""]
    connections = []
    for port, (direction, high, low) in sorted(module.ports.items()):
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (escape(port), port))
        elif port in ("scan_mode", "scan_en"):
            connections.append(".%s(1'b1)" % escape(port))
        elif direction == "input":
            # Resets are held asserted, so scan_mode alone must keep the
            # chains out of reset.
            connections.append(".%s('0)" % escape(port))
        else:
            connections.append(".%s()" % escape(port))
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    " + text for text in connections))
    lines += ["  );", ""]
    lines += [
        "  function automatic bit pattern(int chain, int index);",
        "    int unsigned value = index * 32'h9E3779B1 + chain * 32'h85EBCA77;",
        "    value ^= value >> 15;",
        "    value *= 32'h2C1B3C6D;",
        "    value ^= value >> 12;",
        "    return value[7];",
        "  endfunction", ""]
    lines += ["  initial begin", "    foreach (failures[index]) failures[index] = 0;"]
    for clock in clocks:
        members = [(index, chain) for index, chain in enumerate(chains) if chain["domains"] == {clock} and not chain["fault"]]
        if not members:
            continue
        cycles = max(chain["length"] for _, chain in members) + CHECKED_BITS
        lines.append("    // %s chains, with every other clock stopped" % clock)
        lines.append("    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles)
        for index, chain in members:
            lines.append("      scan_in[%d] = pattern(%d, cycle);" % (index, index))
        lines.append("      #2;")
        for index, chain in members:
            out = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
            lines.append("      if (cycle >= %d && cycle < %d && scan_out[%d] !== (pattern(%d, cycle - %d) ^ 1'b%d)) begin"
                         % (chain["length"], chain["length"] + CHECKED_BITS, out, index, chain["length"], chain["parity"]))
            lines.append("        if (failures[%d] < 5) $display(\"MISMATCH chain %d cycle %%0d\", cycle);" % (index, index))
            lines.append("        failures[%d]++;" % index)
            lines.append("      end")
        lines.append("      #3 %s = 1'b1;" % clock)
        lines.append("      #5 %s = 1'b0;" % clock)
        lines.append("    end")
        for index, _ in members:
            lines.append("    $display(\"SHIFTED chain %d failures %%0d\", failures[%d]);" % (index, index))
    lines += ["    $finish;", "  end", "", "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


def cell_models(folder, libraries):
    """Simulation models of every cell, from the Liberty functions."""
    target = os.path.join(folder, "cells.v")
    stamp = "\n".join(libraries)
    if os.path.exists(target) and open(target + ".libs").read() == stamp:
        return target
    commands = "".join("read_liberty -ignore_miss_func %s; " % library for library in libraries)
    subprocess.run(["yosys", "-q", "-p", commands + "write_verilog -noattr %s" % target],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    open(target + ".libs", "w").write(stamp)
    return target


def physical_models(folder, modules, known):
    """Empty modules for pinless physical cells (taps, fill, decap)."""
    masters = set()
    for module in modules.values():
        for master, pins in module.instances.values():
            if master not in known and master not in modules and not pins:
                masters.add(master)
    target = os.path.join(folder, "physical_cells.v")
    open(target, "w").write("".join("module %s;\nendmodule\n" % master for master in sorted(masters)))
    return target


def gate_models(folder, model, masters):
    """One copy of the clock gate model for each gate master in use."""
    text = open(model).read()
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    target = os.path.join(folder, "clock_gates.sv")
    copies = [re.sub(r"\b%s\b" % name, master, text) for master in sorted(masters)]
    open(target, "w").write("\n".join(copies))
    return target


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def latest_netlist(build, level, folder=None):
    for stage in STAGES:
        path = os.path.join(build, folder or level, stage, level + ".v")
        if os.path.exists(path):
            return stage, path
    return None, None


def source_root(design):
    """Folder that holds the rtl, models and tb trees of a design's RTL."""
    folder = os.path.commonpath(design["files"])
    while folder and os.path.basename(folder) != "rtl":
        folder = os.path.dirname(folder)
    return os.path.dirname(folder)


def chain_lengths(index, chain, reference, added):
    """Length of a chain against the same chain of a reference netlist,
    with the added flops at its end and the reference flops in order."""
    item = "chain/%d" % index
    if reference is None:
        print("NOTE %-28s %d flops" % (item + "/length", chain["length"]))
        return True
    if reference["fault"]:
        return result("FAIL", item + "/length", "reference chain broken: %s" % reference["fault"])
    expected = reference["length"] + added
    status = "PASS" if chain["length"] == expected else "FAIL"
    passed = result(status, item + "/length", "%d flops, expected %d (reference %d, %d added)"
                    % (chain["length"], expected, reference["length"], added))
    kept = reference["members"]
    moved = [position for position, (name, old) in enumerate(zip(chain["members"], kept)) if name != old]
    if moved:
        passed &= result("FAIL", item + "/order", "flop %d is %s, reference %s"
                         % (moved[0], chain["members"][moved[0]], kept[moved[0]]))
    elif len(chain["members"]) < len(kept):
        passed &= result("FAIL", item + "/order", "reference flop %d (%s) missing"
                         % (len(chain["members"]), kept[len(chain["members"])]))
    else:
        tail = chain["members"][len(kept):]
        passed &= result("PASS", item + "/order", "reference flops in place, %d after them%s"
                         % (len(tail), ", %s to %s" % (tail[0], tail[-1]) if tail else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", help="design description and build folder, default: the level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="default: the latest stage of the design")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=NETLIST of a hardened partition")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--gate-model", help="default: the clock gate model beside the design's RTL")
    parser.add_argument("--reference", help="netlist whose chains this one extends")
    parser.add_argument("--added", action="append", default=[], help="CHAIN=FLOPS added to a reference chain")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()

    folder = options.design or options.level
    design = json.load(open("designs/%s.json" % folder))
    root = source_root(design)
    gate_model = options.gate_model or os.path.join(root, "models", "ICGx1_ASAP7_75t_R.sv")
    stage = "given"
    netlist = options.netlist
    if not netlist:
        stage, netlist = latest_netlist(options.build, options.level, folder)
    if not netlist or not os.path.exists(netlist):
        result("FAIL", "input", "no netlist of %s under %s/%s/{%s}" % (options.level, options.build, folder, ",".join(STAGES)))
        return 1
    if options.reference and not os.path.exists(options.reference):
        result("FAIL", "input", "no reference netlist %s" % options.reference)
        return 1
    added = {}
    for entry in options.added:
        chain, count = entry.split("=", 1)
        added[int(chain)] = int(count)
    if not options.lib:
        result("FAIL", "input", "no Liberty given for the cell models")
        return 1
    os.makedirs(options.work, exist_ok=True)
    print("netlist %s (%s)" % (netlist, stage))

    # Models and pin directions
    cells = cell_models(options.work, options.lib)
    # A hardened partition has a design description of its own, and is
    # simulated from its netlist (--block), not from a model.
    macro_models = [os.path.join(root, "models", "%s.sv" % name) for name in design.get("macros", [])
                    if not os.path.exists("designs/%s.json" % name)]
    for path in macro_models + [gate_model]:
        if not os.path.exists(path):
            result("FAIL", "input", "no model %s" % path)
            return 1
    directions = read_directions([cells, gate_model] + macro_models)

    # Partitions first, so that the level sees their chains as elements
    modules = {}
    blocks = {}
    rtl = design["files"]
    for entry in options.block:
        name, path = entry.split("=", 1)
        if not os.path.exists(path):
            result("FAIL", "input", "no netlist %s of partition %s" % (path, name))
            return 1
        read_netlist(path, modules)
        block_design = json.load(open("designs/%s.json" % name))
        rtl = rtl + block_design["files"]
    lows = {}
    for name in list(modules):
        directions[name] = {port: kind for port, (kind, _, _) in modules[name].ports.items()}
        for port, (kind, high, low) in modules[name].ports.items():
            if high is not None:
                lows[(name, port)] = min(high, low)
    partitions = dict(modules)
    read_netlist(netlist, modules)
    top = modules[options.level]

    absent = [path for path in rtl if not os.path.exists(path)]
    if absent:
        result("FAIL", "input", "no RTL file %s" % absent[0])
        return 1
    synchronizers = synchronizer_instances(rtl)

    def first_stage(name):
        match = re.search(r"(?:^|\.)(\w+)\.stage1(\[\d+\])?\$", name)
        return bool(match and match.group(1) in synchronizers)

    for name in [entry.split("=", 1)[0] for entry in options.block]:
        graph = Graph(modules[name], directions, lows)
        blocks[name] = trace_chains(modules[name], graph, {}, first_stage)
    graph = Graph(top, directions, lows)
    chains = trace_chains(top, graph, blocks, first_stage)

    # Reference chains, with the same partitions
    references = [None] * len(chains)
    if options.reference:
        print("reference %s" % options.reference)
        reference_modules = dict(partitions)
        read_netlist(options.reference, reference_modules)
        reference_top = reference_modules[options.level]
        reference_graph = Graph(reference_top, directions, lows)
        references = trace_chains(reference_top, reference_graph, blocks, first_stage)
        if len(references) != len(chains):
            result("FAIL", "reference", "%d chains, the reference has %d" % (len(chains), len(references)))
            return 1
    for index in added:
        if index >= len(chains) or not options.reference:
            result("FAIL", "input", "flops added to chain %d need a reference and such a chain" % index)
            return 1

    # Structure
    passed = True
    on_chains = set()
    for index, chain in enumerate(chains):
        domains = ", ".join(sorted(chain["domains"])) or "none"
        item = "chain/%d" % index
        print("chain %d: %s to %s, %d flops, domain %s, last %s"
              % (index, chain["in"], chain["out"], chain["length"], domains, chain["last"]))
        on_chains.update(chain["members"])
        if chain["fault"]:
            passed &= result("FAIL", item + "/connected", chain["fault"])
            continue
        passed &= result("PASS", item + "/connected", "%s to %s, %d flops" % (chain["in"], chain["out"], chain["length"]))
        if len(chain["domains"]) == 1 and next(iter(chain["domains"])) in [clock["port"] for clock in design["clocks"]]:
            passed &= result("PASS", item + "/domain", domains)
        else:
            passed &= result("FAIL", item + "/domain", "clocked from %s" % domains)
        if chain["last_first_stage"]:
            passed &= result("FAIL", item + "/end", "ends on synchronizer first stage %s" % chain["last"])
        else:
            passed &= result("PASS", item + "/end", chain["last"])
        passed &= chain_lengths(index, chain, references[index], added.get(index, 0))

    flops = [name for name, (master, _) in top.instances.items() if is_scan_flop(master)]
    for name in [entry.split("=", 1)[0] for entry in options.block]:
        for instance, (master, _) in top.instances.items():
            if master == name:
                flops += ["%s/%s" % (instance, flop) for flop, (cell, _) in modules[name].instances.items() if is_scan_flop(cell)]
    missing = [flop for flop in flops if flop not in on_chains]
    if missing:
        passed &= result("FAIL", "coverage", "%d of %d scan flops on no chain, first %s" % (len(missing), len(flops), missing[0]))
    else:
        passed &= result("PASS", "coverage", "%d scan flops, all on chains" % len(flops))

    if options.trace_only:
        return 0 if passed else 1

    # Shift simulation
    bench = os.path.join(options.work, "scan_shift_tb.sv")
    write_bench(bench, top, design, chains)
    gates = set()
    for module in modules.values():
        gates.update(master for master, _ in module.instances.values() if master.startswith("ICG"))
    sources = [cells, gate_models(options.work, gate_model, gates),
               physical_models(options.work, modules, directions)] + macro_models
    sources += [entry.split("=", 1)[1] for entry in options.block] + [netlist, bench]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", options.threads,
               "--Mdir", os.path.join(options.work, "obj")] + sources
    log = os.path.join(options.work, "verilator.log")
    with open(log, "w") as output:
        built = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if built.returncode:
        result("FAIL", "simulation", "build failed, see %s" % log)
        return 1
    run = subprocess.run([os.path.join(options.work, "obj", "Vscan_shift_tb")],
                         capture_output=True, text=True)
    open(os.path.join(options.work, "simulation.log"), "w").write(run.stdout + run.stderr)
    shifted = {}
    for line in run.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
        match = re.match(r"SHIFTED chain (\d+) failures (\d+)", line)
        if match:
            shifted[int(match.group(1))] = int(match.group(2))
    for index, chain in enumerate(chains):
        item = "chain/%d/shift" % index
        if index not in shifted:
            passed &= result("FAIL", item, "not shifted: no single clock domain or no path to scan_out")
        else:
            passed &= result("PASS" if shifted[index] == 0 else "FAIL", item,
                             "%d bits through %d flops on %s, %d mismatches"
                             % (CHECKED_BITS, chain["length"], ", ".join(sorted(chain["domains"])), shifted[index]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
