#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

from floorplan import lef_sizes

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)  # V1 to V8 in the kit's layer map
WINDOW = 10.0                   # um, the deck's nominal window


class Unplaced(Exception):
    pass


def window_centre(path):
    # A window's file holds the vias inside the window and a small margin, while wires and cells that reach
    # into it stay whole; the span of the vias is taken as the window.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    span = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            span += shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
    if span.empty():
        raise Unplaced(f"{path}: no via, the window cannot be placed")
    return span.center().x, span.center().y, top.dbbox()


def read_draw(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise Unplaced(f"{report} is missing")
    drc = json.loads(report.read_text())["checks"].get("drc")
    if not drc:
        raise Unplaced(f"{report} has no drc check")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.search(r"window(\d+)", path.name)[1]))
    if not files:
        raise Unplaced(f"{folder / 'drc'} holds no window files")
    return drc, files


def places(plan, bank_size, tiles, grid):
    # Windows that meet the bank rows, the pin channels, the abutments of neighbouring pairs, the east ends
    # of the rows, and the die's west, east and north edges. Banks are placed without rotation, so their
    # LEF size holds in every orientation.
    columns, rows, width, height = grid
    step_x, step_y = width / columns, height / rows
    banks = [macro for macro in plan["macros"] if macro["master"] == plan["settings"]["bank"]]
    bank_width, bank_height = bank_size
    west_edges = sorted({macro["x"] for macro in banks})
    east_edges = [x + bank_width for x in west_edges]
    channels = [(east, west) for east, west in zip(east_edges, west_edges[1:]) if west - east > 1.0]
    abutments = [(east + west) / 2 for east, west in zip(east_edges, west_edges[1:]) if west - east <= 1.0]
    row_spans = sorted({(macro["y"], macro["y"] + bank_height) for macro in banks})
    counted, checked = {}, {}
    for column in range(columns):
        for row in range(rows):
            x0, x1, y0, y1 = column * step_x, (column + 1) * step_x, row * step_y, (row + 1) * step_y
            kinds = []
            if any(y0 < top and y1 > bottom for bottom, top in row_spans):
                kinds.append("bank rows")
                if any(x0 < west and x1 > east for east, west in channels):
                    kinds.append("pin channels")
                if any(x0 <= x <= x1 for x in abutments):
                    kinds.append("pair abutments")
                if x0 <= east_edges[-1] <= x1:
                    kinds.append("east ends of the rows")
            if column == 0:
                kinds.append("west edge")
            if column == columns - 1:
                kinds.append("east edge")
            if row == rows - 1:
                kinds.append("north edge")
            for kind in kinds:
                counted[kind] = counted.get(kind, 0) + 1
                checked[kind] = checked.get(kind, 0) + ((column, row) in tiles)
    return [f"{kind}: {checked[kind]} of {counted[kind]} windows checked" for kind in counted]


def touched_windows(path, tiles, grid):
    # An object counts as checked when every window that its box meets was drawn at least once.
    columns, rows, width, height = grid
    step_x, step_y = width / columns, height / rows
    rows_read = [line.split("\t") for line in path.read_text().splitlines()[1:] if line.strip()]
    if not rows_read:
        raise Unplaced("no touched object listed")
    lines = ["touched objects and their windows (column, row from the south-west):"]
    checked = {}
    for kind, name, *box in rows_read:
        x0, y0, x1, y1 = (float(value) for value in box)
        windows = [(column, row)
                   for column in range(int(x0 / step_x), min(columns - 1, int(x1 / step_x)) + 1)
                   for row in range(int(y0 / step_y), min(rows - 1, int(y1 / step_y)) + 1)]
        missing = [window for window in windows if window not in tiles]
        total, done = checked.get(kind, (0, 0))
        checked[kind] = (total + 1, done + (not missing))
        state = "checked" if not missing else f"{len(missing)} unchecked: {' '.join(f'{c},{r}' for c, r in missing)}"
        lines.append(f"  {kind} {name}: {len(windows)} windows, {state}")
    lines.append("touched: " + ", ".join(f"{done} of {total} {kind}s wholly in checked windows"
                                         for kind, (total, done) in checked.items()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", type=Path, help="output folders of sign-off runs that ran drc")
    parser.add_argument("--floorplan", type=Path, help="floorplan.json, to count the windows at the banks and edges")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"), help="generated kit, for the bank's LEF size")
    parser.add_argument("--table", type=Path, help="text file of the listing")
    parser.add_argument("--touched", type=Path, help="cells and wires that a change touched (kind, name and box "
                        "in um, tab-separated with a header), to list the windows that hold them")
    args = parser.parse_args()

    tiles = {}
    lines = []
    grid = None
    try:
        if args.floorplan:
            plan = json.loads(args.floorplan.read_text())
            kit = json.loads((args.kit / "kit.json").read_text())
            bank = plan["settings"]["bank"]
            bank_size = lef_sizes(kit["macro_lef"]).get(bank)
            if bank_size is None:
                raise Unplaced(f"no LEF size for the bank {bank} in {args.kit}")
        for folder in args.draws:
            drc, files = read_draw(folder)
            drawn = set()
            for path in files:
                x, y, die = window_centre(path)
                columns, rows = math.ceil(die.width() / WINDOW), math.ceil(die.height() / WINDOW)
                if grid and grid != (columns, rows, die.width(), die.height()):
                    raise Unplaced(f"{path}: die {die} differs from the other draws'")
                grid = (columns, rows, die.width(), die.height())
                column = min(columns - 1, int(x / (die.width() / columns)))
                row = min(rows - 1, int(y / (die.height() / rows)))
                drawn.add((column, row))
            if len(drawn) != len(files):
                raise Unplaced(f"{folder}: {len(files)} window files fall on {len(drawn)} distinct windows")
            figures = drc.get("figures", {})
            violations = figures.get("drc_violations", {}).get("value")
            lines.append(f"{folder.name}: drc {drc['status']}, {violations} violations, {len(drawn)} windows")
            new = len(drawn - set(tiles))
            lines[-1] += f", {new} not in an earlier draw"
            for tile in drawn:
                tiles.setdefault(tile, []).append(folder.name)
    except Unplaced as problem:
        print(f"drc_windows: {problem}", file=sys.stderr)
        sys.exit(1)

    columns, rows, width, height = grid
    lines.append(f"distinct windows: {len(tiles)} of {columns * rows} "
                 f"({columns} x {rows} windows of {width / columns:.3f} x {height / rows:.3f} um)")
    # MAP, NORTH AT THE TOP
    # Each window shows how many draws checked it: '.' none, a digit otherwise.
    lines.append("map, north at the top, west at the left:")
    for row in reversed(range(rows)):
        lines.append("  " + "".join(str(min(9, len(tiles.get((column, row), [])))) if (column, row) in tiles else "."
                                    for column in range(columns)))
    if args.floorplan:
        lines += places(plan, bank_size, tiles, grid)
    if args.touched:
        try:
            lines += touched_windows(args.touched, tiles, grid)
        except (Unplaced, OSError, ValueError, IndexError) as problem:
            print(f"drc_windows: {args.touched}: {problem}", file=sys.stderr)
            sys.exit(1)
    print("\n".join(lines))
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
