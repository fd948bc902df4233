#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION = {"tool_port": 55.0, "aspidiske": 52.0}
UTILIZATION_BAND = 2.5
TOP_LAYER = {"tool_port": "M6", "aspidiske": "M7"}
TOP_SUPPLY_LAYER = {"tool_port": "M6", "aspidiske": "M9"}
ROWS_BESIDE_MACRO = 14.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    """Scalar `set` lines and the pin table of a level's setup.tcl."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\S[^\n]*?)\s*$", text, re.M):
        value = match.group(2).strip()
        if value.startswith("{") and not value.endswith("}"):
            continue
        settings[match.group(1)] = value.strip("{}")
    for name in ("pin_table", "macro_orientations"):
        match = re.search(r"^set\s+%s\s+\{(.*?)^\}" % name, text, re.M | re.S)
        if match:
            settings[name] = match.group(1)
    table = {}
    body = settings.get("pin_table", "")
    for edge, entries in re.findall(r"(\w+)\s*\{([^}]*)\}", body):
        table[edge] = entries.split()
    settings["pin_table"] = table
    orientations = {}
    for line in settings.get("macro_orientations", "").splitlines():
        words = line.split()
        if words:
            orientations[words[0]] = words[1:]
    settings["macro_orientations"] = orientations
    return settings


def read_sizes(platform, macros, extra_lefs):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    blocks = {os.path.splitext(os.path.basename(path))[0] for path in extra_lefs}
    files += [os.path.join(platform, "lef", name + ".lef") for name in macros if name not in blocks]
    files += extra_lefs
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / scale, "y": int(y) / scale, "orient": orient})
        elif entry.strip().startswith("-"):
            words = entry.split()
            design["components"].append({"name": words[1], "master": words[2], "status": "UNPLACED",
                                         "x": 0.0, "y": 0.0, "orient": "N"})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+ USE\s+(\S+)", entry)
        design["pins"][name.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", section.group(1)))
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, key, ok, text):
        print("%-4s %-14s %s" % ("PASS" if ok else "FAIL", key, text))
        if not ok:
            self.failures.append(key)


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    if pin["y"] is None:
        return "unplaced"
    sides = {"south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"]),
             "west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"])}
    return min(sides, key=sides.get)


def expected_sides(table, names):
    sides = {}
    for edge, entries in table.items():
        for entry in entries:
            match = re.match(r"^(.+)\[(\d+):(\d+)\]$", entry)
            for name in names:
                base, index = name, None
                bit = re.match(r"^(.+)\[(\d+)\]$", name)
                if bit:
                    base, index = bit.group(1), int(bit.group(2))
                if match:
                    if base == match.group(1) and index is not None and \
                            int(match.group(2)) <= index <= int(match.group(3)):
                        sides[name] = edge
                elif re.fullmatch(entry.replace("*", ".*"), base):
                    sides[name] = edge
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    macros = settings.get("macros", "").strip("{}").split()
    sizes = read_sizes(args.platform, macros, args.lef)
    report = Report()
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["core_margin"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["macro_halo"])
    site = 0.054
    row = 0.270

    # Utilization
    used = 0.0
    missing = set()
    for component in design["components"]:
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    report.check("views", not missing, "sizes of every master" + (": missing " + " ".join(sorted(missing)) if missing else ""))
    utilization = 100.0 * used / core_area
    target = UTILIZATION[args.level]
    report.check("utilization", abs(utilization - target) <= UTILIZATION_BAND and
                 float(settings["utilization"]) == target,
                 "%.1f%% of a %.1f x %.1f um core, target %.0f%% +-%.1f" %
                 (utilization, core[2] - core[0], core[3] - core[1], target, UTILIZATION_BAND))

    # Placement status
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, "%d unplaced instances" % len(unplaced))

    # Macros: orientation, grid, core, keep-out and rows beside them
    blocks = [c for c in design["components"] if c["master"] in macros]
    cells = [c for c in design["components"] if c["master"] not in macros]
    report.check("macros", len(blocks) > 0, "%d macros" % len(blocks))
    for block in blocks:
        width, height = sizes[block["master"]]
        if block["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        bx0, by0, bx1, by1 = block["x"], block["y"], block["x"] + width, block["y"] + height
        allowed = settings["macro_orientations"].get(block["master"], [])
        report.check("orientation", ORIENTATIONS.get(block["orient"]) in allowed,
                     "%s is %s, allowed %s" % (block["name"], ORIENTATIONS.get(block["orient"]), " ".join(allowed)))
        on_grid = abs(round((bx0 - core[0]) / site) * site - (bx0 - core[0])) < 1e-6 and \
            abs(round((by0 - core[1]) / row) * row - (by0 - core[1])) < 1e-6 and \
            block["status"] in ("FIXED", "FIRM")
        report.check("macro_grid", on_grid, "%s at %.3f %.3f on the site and row grid, %s" %
                     (block["name"], bx0, by0, block["status"]))
        inside = bx0 >= core[0] - 1e-6 and by0 >= core[1] - 1e-6 and bx1 <= core[2] + 1e-6 and by1 <= core[3] + 1e-6
        report.check("macro_core", inside, "%s inside the core" % block["name"])
        intruders = []
        for cell in cells:
            size = sizes.get(cell["master"])
            if not size:
                continue
            if cell["x"] < bx1 + halo and cell["x"] + size[0] > bx0 - halo and \
                    cell["y"] < by1 + halo and cell["y"] + size[1] > by0 - halo:
                intruders.append(cell["name"])
        report.check("keepout", not intruders, "%d cells within %.1f um of %s%s" %
                     (len(intruders), halo, block["name"], (": " + " ".join(intruders[:3])) if intruders else ""))
        gaps = {"west": bx0 - core[0], "east": core[2] - bx1, "south": by0 - core[1], "north": core[3] - by1}
        flush = {"west": site, "east": site, "south": row, "north": row}
        bad = ["%s %.2f um" % (side, gap) for side, gap in gaps.items()
               if flush[side] <= gap < ROWS_BESIDE_MACRO + halo]
        report.check("macro_rows", not bad, "%s flush or with %.0f um of rows beside it%s" %
                     (block["name"], ROWS_BESIDE_MACRO, (": " + ", ".join(bad)) if bad else ""))

    # Pin sides from the pin table, pin layers
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    expected = expected_sides(settings["pin_table"], signal_pins)
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        side = pin_side(pin, design["die"])
        if expected.get(name) != side:
            wrong.append("%s on %s, table %s" % (name, side, expected.get(name, "none")))
    report.check("pin_side", not wrong, "%d signal pins against the pin table%s" %
                 (len(signal_pins), (": " + "; ".join(wrong[:5])) if wrong else ""))
    pin_layers = {pin["layer"] for pin in signal_pins.values()}
    report.check("pin_layer", pin_layers <= {settings["pin_layer"]},
                 "signal pins on %s, setting %s" % (" ".join(sorted(filter(None, pin_layers))), settings["pin_layer"]))

    # Routing layers
    top = TOP_LAYER[args.level]
    limit = LAYERS.index(top)
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report.check("routing_layers", LAYERS.index(signal_top) <= limit and LAYERS.index(clock_top) <= limit,
                 "signal %s, clock %s, top layer %s" % (settings["signal_layers"], settings["clock_layers"], top))
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    supply_limit = LAYERS.index(TOP_SUPPLY_LAYER[args.level])
    high = [layer for layer in design["special_layers"] | supply if layer in LAYERS and LAYERS.index(layer) > supply_limit]
    report.check("supply_layers", not high and supply == {settings["supply_layer"]},
                 "grid on %s, supply pins on %s" % (" ".join(sorted(design["special_layers"])), " ".join(sorted(supply))))

    # Scan flops and chains
    plain = [c["name"] for c in cells if c["master"].startswith("DFFHQN")]
    scan = {c["name"] for c in cells if c["master"].startswith("SDF")}
    report.check("scan_flops", not plain and scan, "%d scan flops, %d plain DFFHQN%s" %
                 (len(scan), len(plain), (": " + " ".join(plain[:3])) if plain else ""))
    # Chains are followed through the buffers and inverters that repair
    # puts on them.
    repeaters = {c["name"] for c in cells if c["master"].startswith(("BUF", "INV", "HB"))}
    following = {}
    for net, terminals in design["nets"].items():
        driver = None
        for inst, pin in terminals:
            if (pin == "QN" and inst in scan) or (pin == "Y" and inst in repeaters):
                driver = inst
            elif inst == "PIN" and pin.startswith("scan_in"):
                driver = pin
        if not driver:
            continue
        following[driver] = [inst for inst, pin in terminals
                             if (pin == "SI" and inst in scan) or (pin == "A" and inst in repeaters)]
        following[driver] += [pin for inst, pin in terminals if inst == "PIN" and pin.startswith("scan_out")]
    chains = re.findall(r"\{(scan_in\[\d+\])\s+(scan_out\[\d+\])\}", open(args.settings).read())
    seen = set()
    for scan_in, scan_out in chains:
        step, length, visited = scan_in, 0, set()
        while step != scan_out and step not in visited:
            visited.add(step)
            # The next scan load may sit behind any branch of repeaters.
            frontier, reached, seen_repeaters = [step], [], set()
            while frontier and not reached:
                loads = [item for node in frontier for item in following.get(node, [])]
                reached = [item for item in loads if item in scan or item == scan_out]
                frontier = [item for item in loads if item in repeaters and item not in seen_repeaters]
                seen_repeaters.update(frontier)
            step = (reached or [None])[0]
            if step is None:
                break
            if step in scan:
                seen.add(step)
                length += 1
        report.check("chain", step == scan_out and length > 0, "%s to %s through %d flops" % (scan_in, scan_out, length))
    report.check("chain_cover", seen == scan, "%d of %d scan flops on a chain" % (len(seen & scan), len(scan)))

    if report.failures:
        print("FAIL: " + " ".join(sorted(set(report.failures))))
        return 1
    print("PASS: floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
