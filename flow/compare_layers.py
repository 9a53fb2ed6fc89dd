#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

# Layers of two GDS files of the same block, compared in the top cell: the wiring that the top cell draws
# itself, the via instances per via cell (the cut and the two metals), and the other cell instances with
# their places. A layer counts as changed when the two shape sets differ anywhere.
parser = argparse.ArgumentParser()
parser.add_argument("before", type=Path)
parser.add_argument("after", type=Path)
parser.add_argument("--layer-names", type=Path, help="layer properties file (.lyp) that names the layer numbers")
parser.add_argument("--out", type=Path, help="table of the result")
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_layers: FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


VIA_CELL = re.compile(r"^VIA")


def instances(layout, cell):
    placed = collections.Counter()
    for instance in cell.each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.trans), instance.is_regular_array())] += 1
    return placed


def names(path):
    found = {}
    if path:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", path.read_text()):
            found[(int(match[1]), int(match[2]))] = f"{match[3]} {match[4]}"
    return found


before_layout, before_top = read(args.before)
after_layout, after_top = read(args.after)
if before_top.name != after_top.name:
    print(f"compare_layers: FAIL the top cells differ ({before_top.name}, {after_top.name})")
    sys.exit(1)

before_shapes = layer_shapes(before_layout, before_top)
after_shapes = layer_shapes(after_layout, after_top)
rows = []
for key in sorted(set(before_shapes) | set(after_shapes)):
    old = before_shapes.get(key, db.Region())
    new = after_shapes.get(key, db.Region())
    gone = (old - new).merged()
    added = (new - old).merged()
    rows.append((key, old.count(), new.count(), gone.count(), added.count()))

layer_names = names(args.layer_names)
before_cells = instances(before_layout, before_top)
after_cells = instances(after_layout, after_top)
gone_cells = before_cells - after_cells
added_cells = after_cells - before_cells
lines = [f"{'layer':>8} {'name':<14} {'shapes before':>14} {'shapes after':>13} {'areas gone':>11} {'areas added':>12}"]
changed = []
for (layer, datatype), old, new, gone, added in rows:
    lines.append(f"{layer:>5}/{datatype:<2} {layer_names.get((layer, datatype), '-'):<14} {old:>14} {new:>13} {gone:>11} {added:>12}")
    if gone or added:
        changed.append(layer_names.get((layer, datatype), f"{layer}/{datatype}").split()[0])
vias = sorted({key[0] for key in gone_cells | added_cells if VIA_CELL.match(key[0])})
for via in vias:
    cell = (after_layout.cell(via) or before_layout.cell(via))
    layout = after_layout if after_layout.cell(via) else before_layout
    drawn = sorted({layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()})
    drawn_names = [layer_names.get((number, 0), str(number)).split()[0] for number in drawn]
    count_gone = sum(count for key, count in gone_cells.items() if key[0] == via)
    count_added = sum(count for key, count in added_cells.items() if key[0] == via)
    lines.append(f"via {via} ({', '.join(drawn_names)}): {count_gone} gone, {count_added} added")
    changed += [name for name in drawn_names if name not in changed]
others_gone = sum(count for key, count in gone_cells.items() if not VIA_CELL.match(key[0]))
others_added = sum(count for key, count in added_cells.items() if not VIA_CELL.match(key[0]))
lines.append(f"cell instances other than vias: {sum(c for k, c in before_cells.items() if not VIA_CELL.match(k[0]))} before, "
             f"{others_gone} gone, {others_added} added or moved")
order = sorted(set(changed), key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
lines.append(f"compare_layers: {len(order)} layers changed: {', '.join(order) or 'none'}; "
             f"cells {'unchanged' if not (others_gone or others_added) else 'CHANGED'}")
text = "\n".join(lines)
print(text)
if args.out:
    args.out.write_text(text + "\n")
