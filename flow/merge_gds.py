#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--top", default="tephra_ebuf")
    args = parser.parse_args()
    kit = json.loads((args.kit / "kit.json").read_text())

    # DEF WITH THE KIT'S LEF
    # The technology file names every LEF by its full path, so the DEF may stand in any folder and still keep
    # its vias; a missing LEF would drop them with no more than a warning.
    technology = db.Technology()
    technology.load(str(Path(kit["klayout_lyt"]).resolve()))
    options = technology.load_layout_options
    lefs = [Path(path).resolve() for path in [kit["tech_lef"], *kit["cell_lef"], *kit["macro_lef"]]]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        print(f"merge_gds: missing LEF {', '.join(missing)}", file=sys.stderr)
        return 1
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        print(f"merge_gds: the DEF gives top cell {top.name if top else None}, not {args.top}", file=sys.stderr)
        return 1

    # CELL LAYOUTS
    # Each standard cell placed from its LEF is emptied and filled with the kit's own layout, so the cells stay
    # instances. The memory macros have no layout in the kit and keep their LEF pins.
    library = db.Layout()
    for path in kit["gds"]:
        library.read(str(path))
    replaced = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    vias = sorted(name for name in used - replaced if name.startswith("VIA_"))
    kept = sorted(used - replaced - set(vias))
    print(f"merge_gds: {len(replaced)} cell layouts from the kit, {len(vias)} vias, kept from LEF: {', '.join(kept)}")
    unknown = [name for name in kept if not name.startswith("fakeram")]
    if unknown:
        print(f"merge_gds: no layout for {', '.join(unknown)}", file=sys.stderr)
        return 1

    args.gds.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.gds))
    print(f"merge_gds: wrote {args.gds}, {top.child_instances()} instances in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
