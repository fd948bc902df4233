#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py  Power by group and SRAM access duty of a run
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1

# The dequeue grant's valid bit, the other enable that the link read
# clocks were weighed against, is shown beside them.
SHARED_ENABLES = [("links", "rclk", "u_dequeue.grant_valid")]

ENABLE_CLOCKS = {"ce_in": "clk", "wen_in": "wclk", "ren_in": "rclk"}
KINDS = [
    ("banks", r"g_bank\[(\d+)\]\.u_bank\.", "bank"),
    ("links", r"u_link_store\.g_bank\[(\d+)\]\.", "link"),
    ("free lists", r"u_free_lists\.g_macro\[(\d+)\]\.", "free list"),
    ("FIFO", r"u_fifo\.", "FIFO"),
]

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ----------------------------------------------------------------------
# Configuration and report
# ----------------------------------------------------------------------

def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_config(path, root):
    try:
        with open(need(path), "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(os.path.join(root, name), root))
    return config


def read_report(path):
    try:
        report = json.load(open(need(path)))
        return report, float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figures.power_mw")


# ----------------------------------------------------------------------
# Liberty: energy of each clock pin of a memory macro
# ----------------------------------------------------------------------

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    children.append((name, arguments, inner_attributes, inner_children))
                    position += 1
                else:
                    attributes[name] = arguments
            else:
                raise ValueError(f"unexpected '{name}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, children

    return group()


def table_mean(children, kind):
    values = []
    for name, _, attributes, _ in children:
        if name == kind:
            values += [float(value) for row in attributes.get("values", [])
                       for value in row.replace(",", " ").split()]
    return sum(values) / len(values) if values else None


def clock_pin_energy(path, skip):
    """Energy per clock edge in J, by cell and clock pin."""
    text = open(path).read()
    if set(re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)) <= skip:
        return {}, []
    try:
        _, libraries = liberty_groups(text)
        _, _, library, cells = libraries[0]
    except (ValueError, IndexError) as error:
        fail(f"{path} can't be read: {error}")
    farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    volts = {"V": 1.0, "mV": 1e-3}
    try:
        scale, unit = library["capacitive_load_unit"]
        volt = re.fullmatch(r"(\d+)(m?V)", library.get("voltage_unit", "1V"))
        joule = float(scale) * farads[unit.lower()] * (float(volt.group(1)) * volts[volt.group(2)]) ** 2
    except (KeyError, ValueError, AttributeError):
        fail(f"{path} gives no capacitive_load_unit or voltage_unit that can be read")

    energies, notes = {}, []
    for kind, arguments, _, children in cells:
        if kind != "cell" or arguments[0] in skip:
            continue
        pins = [child for child in children if child[0] == "pin"]
        pins += [inner for child in children if child[0] == "bus" for inner in child[3] if inner[0] == "pin"]
        for _, (pin, *_), attributes, groups in pins:
            if attributes.get("clock") != "true":
                continue
            energy = 0.0
            for name, _, power, tables in groups:
                if name != "internal_power":
                    continue
                if "when" in power:
                    fail(f"{path}: {arguments[0]}/{pin} has internal power under a when condition")
                rise, fall = table_mean(tables, "rise_power"), table_mean(tables, "fall_power")
                edges = [value for value in (rise, fall) if value is not None]
                energy += sum(edges) / len(edges) if edges else 0.0
                flat = [float(value) for _, _, table, _ in tables
                        for row in table.get("values", []) for value in row.replace(",", " ").split()]
                if flat and max(flat) - min(flat) > 1e-9:
                    notes.append(f"{arguments[0]}/{pin}: energy varies with slew, the table's mean is used")
            energies.setdefault(arguments[0], {})[pin] = energy * joule
    return energies, notes


# ----------------------------------------------------------------------
# Workload activity and layout netlist
# ----------------------------------------------------------------------

def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    loop, last = False, ""
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            last = line.strip() or last
            loop = loop or line.startswith("foreach ")
            if not line.startswith("set "):
                continue
            match = pattern.fullmatch(line.rstrip("\n"))
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number} can't be read: {line.strip()[:80]}")
    # The file ends with the loop that applies the table
    if not activity or not loop or last != "}":
        fail(f"{path} ends early or holds no activity")
    return activity


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
    instances, ports, aliases = {}, set(), {}
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", re.S)
    for entry in text.split(";"):
        entry = entry.strip()
        if entry.startswith("endmodule"):
            entry = entry[len("endmodule"):].strip()
        words = entry.split(None, 1)
        if not words or words[0] in ("module", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", words[1]).split(","):
                ports.add(plain(name))
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases[plain(right)] = plain(left)
            continue
        match = statement.fullmatch(entry)
        if not match:
            fail(f"{path}: statement can't be read: {entry[:80]}")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            pins[pin] = [plain(net) for net in nets.strip("{}").split(",") if net.strip()]
        instances[plain(match.group(2))] = (match.group(1), pins)
    loads = {}
    for instance, (_, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((instance, pin))
    return instances, ports, aliases, loads


def clock_network(instances, ports, aliases, loads, clocks):
    """Buffers, inverters and gates from the clock ports to their sinks."""
    nets = [port for port in ports if any(fnmatch.fnmatchcase(port, clock) for clock in clocks)]
    if not nets:
        fail(f"no port of the netlist matches the clocks {' '.join(clocks)}")
    network, seen = set(), set(nets)
    while nets:
        net = nets.pop()
        if net in aliases and aliases[net] not in seen:
            seen.add(aliases[net])
            nets.append(aliases[net])
        for instance, pin in loads.get(net, []):
            master, pins = instances[instance]
            if BUFFER.match(master) and pin == "A":
                outputs = pins.get("Y", [])
            elif CLOCK_GATE.match(master) and pin == "CLK":
                outputs = pins.get("GCLK", [])
            else:
                continue
            network.add(instance)
            for output in outputs:
                if output not in seen:
                    seen.add(output)
                    nets.append(output)
    return network


def pin_activity(activity, loads, instance, pin, net):
    """The macro pin's activity, checked against the driver on its net."""
    own = activity.get(f"{instance}.{pin}")
    driver = next(((name, port) for name, port in loads.get(net, []) if port in OUTPUT_PINS), None)
    other = activity.get(f"{driver[0]}.{driver[1]}") if driver else None
    if own and other and abs(own[0] - other[0]) > 1e-4 * max(own[0], 1.0):
        fail(f"{instance}/{pin} and its driver {'/'.join(driver)} on {net} have different activity")
    if not (own or other):
        fail(f"no activity for {instance}/{pin} or for the driver of {net}")
    return own or other, "/".join(driver) if driver else "-"


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def print_table(header, rows, numeric):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in numeric else text.ljust(widths[column]))
        print("  ".join(cells).rstrip())


def kind_of(instance, master):
    for kind, pattern, label in KINDS:
        match = re.search(pattern, instance)
        if match:
            return kind, f"{label} {match.group(1)}" if match.groups() else label
    return master, instance


def main():
    parser = argparse.ArgumentParser(description="Power by group and SRAM access duty of a sign-off run")
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/aspidiske")
    parser.add_argument("config", help="the level's configuration, e.g. signoff/aspidiske.toml")
    parser.add_argument("--netlist", help="layout netlist (default: the run's layout/final.v)")
    options = parser.parse_args()

    run = options.run.rstrip("/")
    root = os.path.dirname(os.path.dirname(os.path.abspath(options.config)))
    config = read_config(options.config, root)
    report, power_mw = read_report(os.path.join(run, "report.json"))

    # Fixed figures and hardened blocks
    fixed = config.get("power", {}).get("macro_mw", {})
    blocks = {}
    for macro in config.get("macro", []):
        if "gds" in macro and "lib" in macro:
            path = os.path.join(root, macro["report"]) if "report" in macro else \
                os.path.join(os.path.dirname(run), macro["name"], "report.json")
            blocks[macro["name"]] = fixed.get(macro["name"]) or read_report(path)[1]

    # Clock pin energies of the memories
    power_dir = os.path.join(run, "power")
    libraries = sorted(name for name in os.listdir(power_dir) if re.fullmatch(r"macro\d*\.lib", name)) \
        if os.path.isdir(power_dir) else []
    energies, notes = {}, []
    for name in libraries:
        found, found_notes = clock_pin_energy(os.path.join(power_dir, name), set(blocks))
        energies.update(found)
        notes += found_notes
    memories = {macro["name"] for macro in config.get("macro", []) if macro["name"] not in blocks}

    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    netlist = options.netlist or os.path.join(run, "layout", "final.v")
    instances, ports, aliases, loads = read_netlist(netlist)
    clocks = [clock["name"] for clock in config.get("timing", {}).get("clock", [])]
    network = clock_network(instances, ports, aliases, loads, clocks)

    # Instance power
    groups = {}
    macros = []
    table = need(os.path.join(power_dir, "instances.tsv"))
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} has no header line of the power script")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, master = fields[0], fields[1]
                internal, _, _, total = (float(value) for value in fields[2:])
            except (IndexError, ValueError):
                fail(f"{table}:{number} can't be read: {line.strip()[:80]}")
            if master in memories:
                if not energies.get(master):
                    fail(f"no clock pin of {master} in {power_dir}/macro*.lib")
                macros.append((instance, master, internal, total))
                continue
            if master in blocks:
                group = master
            elif instance in network:
                group = "clock"
            elif REGISTER.match(master):
                group = "registers"
            else:
                group = "logic"
            # Fill and tap cells are left out of the netlist and the count
            count, watts = groups.get(group, (0, 0.0))
            groups[group] = (count + (instance in instances), watts + total)

    # Macro clock pins and the rest of each macro
    by_kind, clock_pins, rows_duty, kinds_seen = {}, {}, [], []
    for instance, master, internal, total in macros:
        if instance not in instances:
            fail(f"{instance} is not in {netlist}")
        _, pins = instances[instance]
        kind, label = kind_of(instance, master)
        if kind not in kinds_seen:
            kinds_seen.append(kind)
        clock_watts = 0.0
        for pin, energy in energies[master].items():
            net = (pins.get(pin) or [None])[0]
            (density, _), _ = pin_activity(activity, loads, instance, pin, net)
            # A clock pin's share is its Liberty energy per edge (rise and
            # fall tables averaged) times the pin's toggle rate in the
            # workload, as the power tool charges an input pin. The rest of
            # the macro's figure is its other pins, output switching and
            # leakage.
            watts = energy * density
            clock_pins[(instance, pin)] = (watts, net)
            clock_watts += watts
        if clock_watts > internal + 1e-9:
            fail(f"{instance}: clock pins at {clock_watts * 1e3:.4f} mW exceed its internal power")
        entry = by_kind.setdefault(kind, {"master": master, "count": 0, "clock": 0.0, "rest": 0.0, "pins": 0})
        entry["count"] += 1
        entry["pins"] += len(energies[master])
        entry["clock"] += clock_watts
        entry["rest"] += total - clock_watts

        for enable in ("ce_in", "wen_in", "ren_in"):
            if enable not in pins:
                continue
            net = pins[enable][0]
            (density, duty), driver = pin_activity(activity, loads, instance, enable, net)
            clock = ENABLE_CLOCKS[enable]
            watts, clock_net = clock_pins.get((instance, clock), (0.0, "-"))
            rows_duty.append((kind, label, enable, net, driver, duty, density, clock, clock_net, watts))

    # Groups in mW
    order = [kind for kind, _, _ in KINDS]
    kinds_seen.sort(key=lambda kind: order.index(kind) if kind in order else len(order))
    rows = []
    for kind in kinds_seen:
        entry = by_kind[kind]
        mw = fixed.get(entry["master"], 0.0)
        if mw:
            rows.append((f"Fixed figure, {kind} ({mw:g} mW each)", entry["count"], entry["count"] * mw))
    for kind in kinds_seen:
        entry = by_kind[kind]
        rows.append((f"Macro clock pins, {kind}", entry["pins"], entry["clock"] * 1e3))
    rows.append(("Macro data pins, output switching, leakage", sum(entry["count"] for entry in by_kind.values()),
                 sum(entry["rest"] for entry in by_kind.values()) * 1e3))
    for name, mw in blocks.items():
        if name not in groups:
            continue
        count, watts = groups[name]
        rows.append((f"Partitions, {name} ({mw:.2f} mW each)", count, count * mw + watts * 1e3))
    for group, label in (("clock", "Standard cells, clock network"), ("registers", "Standard cells, registers"),
                         ("logic", "Standard cells, other logic")):
        count, watts = groups.get(group, (0, 0.0))
        rows.append((label, count, watts * 1e3))

    total_mw = sum(row[2] for row in rows)
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        fail(f"groups add up to {total_mw:.3f} mW, and {run}/report.json says power_mw {power_mw:.3f}")

    # Tables
    figures = report.get("figures", {})
    print(f"{report.get('name', os.path.basename(run))}: {power_mw:.2f} mW on the workload "
          f"({figures.get('workload_ns', 0):g} ns), report.json")
    print()
    body = [(label, count, f"{mw:.2f}", f"{100 * mw / power_mw:.1f}") for label, count, mw in rows]
    body.append(("Total", "", f"{total_mw:.2f}", "100.0"))
    print_table(("Group", "Count", "mW", "Share %"), body, {1, 2, 3})
    print()
    print(f"Sign-off's own split of the standard cells: clock {figures.get('clock_power_mw', 0):.2f}, "
          f"sequential {figures.get('sequential_power_mw', 0):.2f}, "
          f"combinational {figures.get('combinational_power_mw', 0):.2f} mW")
    for note in sorted(set(notes)):
        print(f"Note: {note}")
    print()

    # The workload run has no cell delays, so an enable changes only at
    # its clock's edges and its time high is its share of cycles
    duty_rows = []
    rows_duty.sort(key=lambda row: (kinds_seen.index(row[0]), int(re.sub(r"\D", "", row[1]) or 0)))
    for _, label, enable, net, driver, duty, density, clock, clock_net, watts in rows_duty:
        duty_rows.append((label, enable, net, driver, f"{100 * duty:.1f}", f"{density / 1e6:.1f}", clock,
                          clock_net, f"{watts * 1e3:.3f}", f"{watts * duty * 1e3:.3f}"))
    for kind, clock, register in SHARED_ENABLES:
        flop = next((name for name in instances if name.startswith(register + "$") or name == register), None)
        pins = [(instance, pin) for (instance, pin) in clock_pins if pin == clock and kind_of(instance, "")[0] == kind]
        if not flop or not pins:
            continue
        output = "Q" if "Q" in instances[flop][1] else "QN"
        net = instances[flop][1][output][0]
        (density, duty), _ = pin_activity(activity, loads, flop, output, net)
        duty = duty if output == "Q" else 1.0 - duty
        watts = sum(clock_pins[key][0] for key in pins)
        duty_rows.append((f"{kind}, all {len(pins)}", register.split(".")[-1], net, f"{flop}/{output}",
                          f"{100 * duty:.1f}", f"{density / 1e6:.1f}", clock, "-", f"{watts * 1e3:.3f}",
                          f"{watts * duty * 1e3:.3f}"))
    print_table(("Macro", "Enable", "Net", "Driver", "Duty %", "Toggles M/s", "Clock pin", "Clock net",
                 "Clock mW", "At duty mW"), duty_rows, {4, 5, 8, 9})


if __name__ == "__main__":
    main()
