#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lec_job.py  Equivalence job of a placed level against RTL
# ----------------------------------------------------------------------

import argparse
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", default=[])
args = parser.parse_args()

# The checker refuses inputs in its working folder and paths through a
# link, so the inputs sit one folder below the real job folder.
folder = os.path.realpath(args.folder)
hints = os.path.join(folder, "inputs", "stages")
shutil.rmtree(hints, ignore_errors=True)
shutil.copytree(os.path.realpath(args.stages), hints)


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


reference = "inputs/reference.v"
lines = [
    "input_paths:",
    "  - " + quoted([reference, reference + ".boxes"]),
    "  - " + quoted(["inputs/%s.v" % args.level, reference + ".boxes"]),
    "verilog_design1_top: '%s'" % args.level,
    "verilog_design2_top: '%s'" % args.level,
    "liberty_files: " + quoted(os.path.realpath(path) for path in args.lib),
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: " + quoted(args.clock),
    "constants: {scan_en: 0}",
    "control_rule: off",
    "hints: " + quoted(["inputs/stages"]),
    "budget_wall_s: %d" % args.budget,
    "threads: %s" % os.environ.get("THREADS", "4"),
    "report_json: lec.json",
]
print("\n".join(lines))
