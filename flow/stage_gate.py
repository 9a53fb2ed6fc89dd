#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Figures that a stage's log gives, as the flow prints them.
FIGURES = {
    "place_repair": re.compile(r"^worst slack max (-?[\d.]+)$", re.M),
    "cts": re.compile(r"^slack repaired func_SS setup_wns (-?[\d.]+) ", re.M),
}
ROUTES = re.compile(r"^routability: (routes|overflows)$", re.M)


def last(pattern, path):
    matches = pattern.findall(path.read_text())
    if not matches:
        raise ValueError(f"{path} gives no line that matches {pattern.pattern}")
    return matches[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--place-repair", type=Path, required=True, help="log of the placement repair")
    parser.add_argument("--cts", type=Path, required=True, help="log of the clock tree stage")
    parser.add_argument("--routability", type=Path, required=True, help="log of the global route of the placement")
    parser.add_argument("--place-min", type=float, required=True, help="least WNS at SS after the placement repair, ps")
    parser.add_argument("--cts-min", type=float, required=True, help="least WNS at SS after the tree, ps")
    args = parser.parse_args()
    try:
        place = float(last(FIGURES["place_repair"], args.place_repair))
        tree = float(last(FIGURES["cts"], args.cts))
        routes = last(ROUTES, args.routability)
    except (OSError, ValueError) as error:
        print(f"stage_gate: FAIL, cannot read: {error}")
        return 1
    results = [("WNS at SS after the placement repair", place >= args.place_min, f"{place:+.2f} ps, at least {args.place_min:+g}"),
               ("WNS at SS after the tree, propagated", tree >= args.cts_min, f"{tree:+.2f} ps, at least {args.cts_min:+g}"),
               ("global route of the placement", routes == "routes", f"{routes}")]
    for name, good, detail in results:
        print(f"stage_gate: {'PASS' if good else 'FAIL'}  {name}: {detail}")
    if all(good for _, good, _ in results):
        print("stage_gate: PASS, detailed routing may start")
        return 0
    print("stage_gate: FAIL, detailed routing must not start")
    return 1


if __name__ == "__main__":
    sys.exit(main())
