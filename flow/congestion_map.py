#!/usr/bin/env python3
import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import lef_sizes  # noqa: E402

SCALE = 4                       # pixels per um
COLOURS = [(0, (20, 20, 60)), (40, (30, 90, 200)), (60, (40, 180, 90)), (80, (230, 210, 40)), (95, (240, 120, 30)),
           (100, (230, 30, 30)), (120, (255, 255, 255))]


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heat_map", type=Path, help="gcell usage in percent, as the router's heat map writes it")
    parser.add_argument("--floorplan", type=Path, required=True, help="floorplan.json of the layout")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--spots", type=int, default=10, help="tightest gcells to list")
    args = parser.parse_args()

    plan = json.loads(args.floorplan.read_text())
    kit = json.loads((args.kit / "kit.json").read_text())
    sizes = lef_sizes(kit["macro_lef"])
    boxes = []
    for macro in plan["macros"]:
        if macro["master"] not in sizes:
            sys.exit(f"congestion_map: no LEF size for {macro['master']}")
        width, height = sizes[macro["master"]]
        boxes.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))
    halo_x, halo_y = plan["settings"]["row_halo"]
    keep_outs = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes]
    with args.heat_map.open() as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"congestion_map: {args.heat_map} has no heat map header")
    cells = []
    for line in rows[1:]:
        try:
            cells.append(tuple(float(value) for value in line[:5]))
        except (ValueError, IndexError):
            sys.exit(f"congestion_map: cannot read the line {line} of {args.heat_map}")
    if not cells:
        sys.exit(f"congestion_map: {args.heat_map} holds no gcell")

    die = plan["die"]
    width, height = round(die[2] * SCALE), round(die[3] * SCALE)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    for x0, y0, x1, y1, value in cells:
        image[height - round(y1 * SCALE):height - round(y0 * SCALE), round(x0 * SCALE):round(x1 * SCALE)] = colour(value)
    for box in boxes:
        left, bottom, right, top = (round(value * SCALE) for value in box)
        image[height - top:height - bottom, [left, right - 1]] = (255, 255, 255)
        image[[height - top, height - bottom - 1], left:right] = (255, 255, 255)
    args.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, image)

    # Gcells over a macro or its keep-out are partly blocked, not crowded by cells, and are listed apart.
    open_cells = [cell for cell in cells if not any(overlaps(cell[:4], box) for box in keep_outs)]
    values = np.array([cell[4] for cell in open_cells])
    print(f"congestion_map: {len(cells)} gcells, {len(open_cells)} clear of the macros and their keep-outs; usage median {np.median(values):.1f}%, "
          f"99th percentile {np.percentile(values, 99):.1f}%, {int((values > 100).sum())} over 100%")
    for x0, y0, x1, y1, value in sorted(open_cells, key=lambda cell: -cell[4])[:args.spots]:
        print(f"congestion_map: tight gcell ({x0:.1f}, {y0:.1f}) ({x1:.1f}, {y1:.1f}) um at {value:.1f}%")


if __name__ == "__main__":
    main()
