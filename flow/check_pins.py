#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 0.5            # um between a pin's centre and its die edge
FILE_TOLERANCE = 0.0005         # um, half the last digit that a pin file gives

# PIN FILES FOR THE NEIGHBOURS
PIN_FILES = {"west": ("pins_west_fec_decoders.csv", "FEC decoders"),
             "east": ("pins_east_reassembly_engine.csv", "reassembly engine"),
             "north": ("pins_north_chip_top.csv", "chip top")}
PIN_FILE_COLUMNS = ["order", "pin", "direction", "layer", "position_um", "width_um", "depth_um"]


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
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not layer or not placed:
            raise CannotCheck(f"pin {name[1]} has no layer or place")
        if placed[4] != "N":
            raise CannotCheck(f"pin {name[1]} is placed {placed[4]}, and only N is read")
        box = [int(value) / scale for value in layer.groups()[1:]]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        pins[name[1].replace("\\", "")] = {"net": name[2], "layer": layer[1],
                                          "direction": direction[1].lower() if direction else "",
                                          "x": int(placed[2]) / scale + (box[0] + box[2]) / 2,
                                          "y": int(placed[3]) / scale + (box[1] + box[3]) / 2,
                                          "dx": box[2] - box[0], "dy": box[3] - box[1]}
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


def along_edge(edge, pin):
    # Position of the centre along the edge from the die's origin, width along the edge, depth into the die.
    if edge in ("north", "south"):
        return pin["x"], pin["dx"], pin["dy"]
    return pin["y"], pin["dy"], pin["dx"]


def check_pin_files(folder, wanted, pins):
    problems = []
    for edge, (name, neighbour) in PIN_FILES.items():
        path = folder / name
        if not path.is_file():
            raise CannotCheck(f"missing pin file {path}")
        with path.open() as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        if not rows or list(rows[0]) != PIN_FILE_COLUMNS:
            raise CannotCheck(f"{path} has no rows or not the columns {', '.join(PIN_FILE_COLUMNS)}")
        expected = sorted((row for row in wanted if row["edge"] == edge), key=lambda row: int(row["order"]))
        if [row["pin"] for row in rows] != [row["pin"] for row in expected]:
            problems.append(f"{name} does not list the {len(expected)} {edge} pins of the pin order in its order")
        for row, order in zip(rows, expected):
            if row["pin"] != order["pin"]:
                continue
            pin = pins.get(row["pin"])
            if pin is None:
                problems.append(f"{name}: {row['pin']} is not in the layout")
                continue
            if row["order"] != order["order"] or row["direction"] != order["direction"]:
                problems.append(f"{name}: {row['pin']} has order {row['order']} and direction {row['direction']}, "
                                f"the pin order {order['order']} and {order['direction']}")
            if row["layer"] != pin["layer"]:
                problems.append(f"{name}: {row['pin']} is on {row['layer']}, the layout on {pin['layer']}")
            for column, value in zip(PIN_FILE_COLUMNS[4:], along_edge(edge, pin)):
                try:
                    given = float(row[column])
                except ValueError:
                    raise CannotCheck(f"{name}: unreadable {column} '{row[column]}' of {row['pin']}")
                if abs(given - value) > FILE_TOLERANCE:
                    problems.append(f"{name}: {row['pin']} {column} {given:.3f}, the layout {value:.3f}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pins", type=Path, default=Path("floorplan/pin_order.csv"))
    parser.add_argument("--pin-files", type=Path, help="folder of the neighbours' pin files to hold to the layout")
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
        if args.pin_files:
            problems += check_pin_files(args.pin_files, wanted, pins)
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
    if args.pin_files:
        summary += f", {len(PIN_FILES)} pin files in {args.pin_files}"
    for line in problems[:40]:
        print(f"FAIL: {line}")
    if len(problems) > 40:
        print(f"FAIL: ... {len(problems) - 40} more")
    print(f"check_pins: {'FAIL' if problems else 'PASS'} ({len(pins)} signal pins, {summary}, {len(routed & names)} routed)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
