#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop.py  Unknown control outputs after reset, four-state
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

# The shared readers live beside this script, which must leave no cache
# in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (STAGES, cell_models, gate_models, latest_netlist,  # noqa: E402
                        physical_models, read_directions, read_netlist, source_root)


def fail(item, text):
    print("FAIL %-28s %s" % (item, text))
    return 1


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a level's control outputs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", help="design description and build folder, default: the level")
    parser.add_argument("--source", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="default: the latest stage of the design")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=NETLIST of a hardened partition")
    parser.add_argument("--rtl", action="append", default=[], help="RTL file in place of the level's list")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--gate-model", help="default: the clock gate model beside the design's RTL")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    # The bench and models come from the tree that holds the design's RTL,
    # which for an ECO is the patched copy.
    folder = options.design or options.level
    design = json.load(open("designs/%s.json" % folder))
    root = source_root(design)
    bench = os.path.join(root, "tb", "xprop_%s_tb.sv" % options.level)
    gate_model = options.gate_model or os.path.join(root, "models", "ICGx1_ASAP7_75t_R.sv")
    # A hardened partition has a design description of its own, and is
    # simulated from its RTL or its netlist (--block), not from a model.
    models = [os.path.join(root, "models", "%s.sv" % name) for name in design.get("macros", [])
              if not os.path.exists("designs/%s.json" % name)] + [gate_model]
    os.makedirs(options.work, exist_ok=True)

    # Sources
    if options.source == "rtl":
        files = options.rtl or design["files"]
        files = files + [model for model in models if model not in files]
    else:
        netlist = options.netlist
        stage = "given"
        if not netlist:
            stage, netlist = latest_netlist(options.build, options.level, folder)
        if not netlist or not os.path.exists(netlist):
            return fail("input", "no netlist of %s under %s/%s/{%s}"
                        % (options.level, options.build, folder, ",".join(STAGES)))
        if not options.lib:
            return fail("input", "no Liberty given for the cell models")
        print("netlist %s (%s)" % (netlist, stage))
        blocks = []
        for entry in options.block:
            path = entry.split("=", 1)[1]
            if not os.path.exists(path):
                return fail("input", "no netlist %s" % path)
            blocks.append(path)
        cells = cell_models(options.work, options.lib)
        modules = {}
        for path in blocks + [netlist]:
            read_netlist(path, modules)
        gates = set()
        for module in modules.values():
            gates.update(master for master, _ in module.instances.values() if master.startswith("ICG"))
        known = read_directions([cells] + models)
        models = [model for model in models if model != gate_model]
        files = [os.path.join(root, "rtl", "aspidiske_pkg.sv"), cells, gate_models(options.work, gate_model, gates),
                 physical_models(options.work, modules, known)] + models + blocks + [netlist]
    for path in files + [bench]:
        if not os.path.exists(path):
            return fail("input", "no file %s" % path)
    print("bench %s" % bench)

    file_list = os.path.join(options.work, "files.f")
    open(file_list, "w").write("\n".join(files + [bench]) + "\n")
    log = os.path.join(options.work, "simulation.log")
    run = subprocess.run([options.simulator, file_list, "xprop_%s_tb" % options.level, log])
    text = open(log).read() if os.path.exists(log) else ""

    # Results
    failures = 0
    for line in text.splitlines():
        match = re.match(r"(PASS|FAIL) (\S+) (.*)", line)
        if match:
            print("%s %-28s %s" % (match.group(1), "%s/%s" % (options.source, match.group(2)), match.group(3)))
            failures += match.group(1) == "FAIL"
    done = re.search(r"XPROP DONE failures (\d+)", text)
    if not done:
        print("\n".join(text.splitlines()[-20:]))
        return fail("%s/run" % options.source, "simulation did not finish (exit %d), see %s" % (run.returncode, log))
    if run.returncode:
        return fail("%s/run" % options.source, "simulator exit %d, see %s" % (run.returncode, log))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
