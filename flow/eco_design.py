#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The ECO's design description is the frozen one with its RTL and bench read from the patched copy.
parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path)
parser.add_argument("--source", type=Path, required=True, help="folder holding the patched rtl/ and tb/")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

design = json.loads(args.design.read_text())


def patched(path):
    copy = args.source / path
    if not copy.is_file():
        raise SystemExit(f"eco_design: {copy} is missing from the patched copy")
    return str(copy)


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
