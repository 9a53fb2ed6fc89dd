#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path


class CannotCheck(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise CannotCheck(f"{path}: {name} has no SIZE or CLASS")
            masters.setdefault(name, (float(size[1]) * float(size[2]), kind[1]))
    return masters


def group(name, kind):
    if kind.startswith("BLOCK"):
        return "macros"
    if kind == "CORE WELLTAP" or name.startswith("TAPCELL"):
        return "taps"
    if kind == "CORE SPACER":
        return "fill"
    return "cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--floorplan", type=Path, default=Path("build/floorplan/floorplan.json"))
    args = parser.parse_args()
    try:
        kit = json.loads((args.kit / "kit.json").read_text())
        core = json.loads(args.floorplan.read_text())["core"]
        masters = lef_masters(kit["cell_lef"] + kit["macro_lef"])
        text = args.def_file.read_text()
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotCheck("no COMPONENTS section")
        components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
        if len(components) != int(section[1]):
            raise CannotCheck(f"COMPONENTS declares {section[1]} but {len(components)} were read")
        unknown = sorted(set(components) - set(masters))
        if unknown:
            raise CannotCheck(f"no LEF for {', '.join(unknown[:5])}")
    except (CannotCheck, OSError, ValueError, KeyError) as error:
        print(f"check_utilization: FAIL (cannot check: {error})")
        return 2

    areas = collections.Counter()
    counts = collections.Counter()
    for master in components:
        area, kind = masters[master]
        areas[group(master, kind)] += area
        counts[group(master, kind)] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100 * used / core_area
    print(f"{'group':8} {'instances':>10} {'area um2':>10}")
    for name in ("cells", "taps", "macros", "fill"):
        print(f"{name:8} {counts[name]:10d} {areas[name]:10.1f}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2")
    print(f"utilization {utilization:.1f}% (cells, taps and macros over the core); "
          f"{100 * (used + areas['fill']) / core_area:.1f}% with fill and decaps")
    print(f"placed instances {counts['cells'] + counts['taps'] + counts['macros']} (fill and decaps aside)")
    if not 0 < utilization <= 100:
        print(f"check_utilization: FAIL (utilization {utilization:.1f}% is impossible)")
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
