#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The design description of an ECO or of the grade is the frozen one with its RTL and bench read from the patched
# copy, and for the grade its own clock period and constraints.
parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path)
parser.add_argument("--source", type=Path, required=True, help="folder holding the patched rtl/ and tb/")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--period", action="append", default=[], help="CLOCK=NS, a clock period of its own")
parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints in place of the frozen ones")
args = parser.parse_args()

design = json.loads(args.design.read_text())


def patched(path):
    copy = args.source / path
    if not copy.is_file():
        raise SystemExit(f"eco_design: {copy} is missing from the patched copy")
    return str(copy)


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

for setting in args.period:
    name, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == name]
    if not clocks:
        raise SystemExit(f"eco_design: no clock {name}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

if args.sdc:
    design["flow"]["sdc"] = args.sdc
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
