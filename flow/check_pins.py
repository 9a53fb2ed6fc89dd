#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 0.5            # um between a pin's centre and its die edge


class CannotCheck(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not match:
        raise CannotCheck(f"no {name} section")
    items = [item.strip() for item in re.split(r";\s*$", match[2], flags=re.M) if item.strip().startswith("-")]
    if len(items) != int(match[1]):
        raise CannotCheck(f"{name} declares {match[1]} items but {len(items)} were read")
    return items


def read_pins(path):
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CannotCheck("no UNITS or DIEAREA")
    scale = float(units[1])
    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not name:
            raise CannotCheck(f"unreadable pin: {item[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layer or not placed:
            raise CannotCheck(f"pin {name[1]} has no layer or place")
        box = [int(value) / scale for value in layer.groups()[1:]]
        pins[name[1].replace("\\", "")] = {"net": name[2], "layer": layer[1],
                                          "x": int(placed[2]) / scale + (box[0] + box[2]) / 2,
                                          "y": int(placed[3]) / scale + (box[1] + box[3]) / 2}
    # A pin counts as routed when its net carries wires.
    routed = set()
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not nets:
        raise CannotCheck("no NETS section")
    for item in re.split(r";\s*$", nets[1], flags=re.M):
        head = re.match(r"\s*-\s+(\S+)", item)
        if head and "+ ROUTED" in item:
            for pin in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", item):
                routed.add(pin.replace("\\", ""))
    die_box = [int(value) / scale for value in die.groups()]
    return pins, routed, die_box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pins", type=Path, default=Path("floorplan/pin_order.csv"))
    args = parser.parse_args()
    problems = []
    try:
        if not args.def_file.is_file() or not args.pins.is_file():
            raise CannotCheck(f"missing {args.def_file if not args.def_file.is_file() else args.pins}")
        with args.pins.open() as stream:
            wanted = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        if not wanted or not {"pin", "edge", "order", "layer"} <= set(wanted[0]):
            raise CannotCheck(f"{args.pins} has no pin, edge, order and layer columns")
        pins, routed, die = read_pins(args.def_file)
    except (CannotCheck, OSError, ValueError) as error:
        print(f"check_pins: FAIL (cannot check: {error})")
        return 2

    # SET OF PINS
    names = {row["pin"] for row in wanted}
    problems += [f"{name} is in the layout but not in the pin order" for name in sorted(set(pins) - names)]
    problems += [f"{name} is missing from the layout" for name in sorted(names - set(pins))]
    problems += [f"{name} has no routed wire" for name in sorted(names & set(pins) - routed)]

    # EDGE, LAYER AND ORDER
    on_edge = {"west": lambda pin: abs(pin["x"] - die[0]) < EDGE_TOLERANCE,
               "east": lambda pin: abs(pin["x"] - die[2]) < EDGE_TOLERANCE,
               "south": lambda pin: abs(pin["y"] - die[1]) < EDGE_TOLERANCE,
               "north": lambda pin: abs(pin["y"] - die[3]) < EDGE_TOLERANCE}
    counts = {}
    for edge in sorted({row["edge"] for row in wanted}):
        if edge not in on_edge:
            problems.append(f"unknown edge {edge} in {args.pins}")
            continue
        rows = sorted((row for row in wanted if row["edge"] == edge and row["pin"] in pins), key=lambda row: int(row["order"]))
        counts[edge] = len(rows)
        for row in rows:
            pin = pins[row["pin"]]
            if not on_edge[edge](pin):
                problems.append(f"{row['pin']} at ({pin['x']:.3f}, {pin['y']:.3f}) is not on the {edge} edge")
            if pin["layer"] != row["layer"]:
                problems.append(f"{row['pin']} is on {pin['layer']}, not {row['layer']}")
        # Order runs west to east along the north and south edges, north to south along the others.
        key, sign = ("x", 1) if edge in ("north", "south") else ("y", -1)
        for before, after in zip(rows, rows[1:]):
            if sign * (pins[after["pin"]][key] - pins[before["pin"]][key]) <= 0:
                problems.append(f"{after['pin']} (order {after['order']}) does not follow {before['pin']} on the {edge} edge")

    summary = ", ".join(f"{count} on the {edge}" for edge, count in counts.items())
    for line in problems[:40]:
        print(f"FAIL: {line}")
    if len(problems) > 40:
        print(f"FAIL: ... {len(problems) - 40} more")
    print(f"check_pins: {'FAIL' if problems else 'PASS'} ({len(pins)} signal pins, {summary}, {len(routed & names)} routed)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
