#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Broken, read_def, read_lef  # noqa: E402

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="a placed DEF, whose rows, macros and taps the floorplan made")
    parser.add_argument("--floorplan", type=Path, required=True, help="floorplan.json of its floorplan stage")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()
    try:
        plan = json.loads(args.floorplan.read_text())
        kit = json.loads((args.kit / "kit.json").read_text())
        masters = read_lef(kit["cell_lef"] + kit["macro_lef"])
        design = read_def(args.def_file)
    except (Broken, OSError, ValueError, KeyError) as error:
        print(f"floorplan_report: cannot read: {error}")
        return 1
    if not design["rows"]:
        print(f"floorplan_report: {args.def_file} has no rows")
        return 1

    # ROWS
    core = plan["core"]
    core_area = area(core)
    row_area = sum((row[3] + SITE_WIDTH) * ROW_HEIGHT for row in design["rows"])
    heights = len({round(row[2], 3) for row in design["rows"]})
    band = plan["band"]
    band_rows = sum((row[3] + SITE_WIDTH) * ROW_HEIGHT for row in design["rows"] if band[0] - 1e-6 <= row[2] < band[1])
    widths = sorted(row[3] + SITE_WIDTH for row in design["rows"])

    # BLOCKED AREA
    macro_area = sum(area([0, 0, *masters[component[0]]["size"]]) for component in design["components"].values()
                     if masters[component[0]]["class"].startswith("BLOCK"))
    fixed_cells = [component for component in design["components"].values() if component[0].startswith("TAPCELL")]
    tap_area = sum(area([0, 0, *masters[component[0]]["size"]]) for component in fixed_cells)
    blocked = core_area - row_area
    cells = plan["cell_area"]

    lines = [
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2, {plan['rows']} rows",
        f"rows: {len(design['rows'])} row pieces at {heights} heights, {row_area:.0f} um2 "
        f"({row_area / core_area * 100:.1f}% of the core); pieces {widths[0]:.2f} to {widths[-1]:.2f} um wide",
        f"band between the bank rows: {band[1] - band[0]:.1f} um tall, rows {band_rows:.0f} um2; "
        f"rows outside the band {row_area - band_rows:.0f} um2",
        f"blocked: {blocked:.0f} um2 of the core (macros {macro_area:.0f} um2, with their keep-outs, the pin channels and "
        f"row pieces under the shortest length {blocked - macro_area:.0f} um2)",
        f"taps and end caps: {len(fixed_cells)} cells, {tap_area:.0f} um2",
        f"start: cells {cells:.0f} um2 with their scan twins and macros {plan['macro_area']:.0f} um2 over the core "
        f"{(cells + plan['macro_area']) / core_area * 100:.1f}%; cells over the rows {cells / row_area * 100:.1f}%, "
        f"with taps {(cells + tap_area) / row_area * 100:.1f}%",
    ]
    standard = sum(area([0, 0, *masters[component[0]]["size"]]) for component in design["components"].values()
                   if not masters[component[0]]["class"].startswith("BLOCK"))
    lines.append(f"placed: standard cells with taps {standard:.0f} um2, {standard / row_area * 100:.1f}% of the rows; "
                 f"with macros {(standard + macro_area) / core_area * 100:.1f}% of the core")
    for line in lines:
        print(f"floorplan_report: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
