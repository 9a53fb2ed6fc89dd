#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_IMPLANT_GDS = 97           # SLVT drawing in the kit's layer map
SLVT_IMPLANT_LEF = ("SLVTN", "SLVTP")
VIEWS = (".lef", ".lib", ".lib.gz", ".gds", ".gds.gz", ".v", ".def")


class CannotCheck(Exception):
    pass


def flavour(master):
    match = FLAVOUR.search(master)
    return NAMES[match[1]] if match else "other"


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


# VIEW READERS
def check_lef(path):
    text = re.sub(r"#.*", "", read_text(path))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M)
    if not macros and not layers:
        raise CannotCheck("neither MACRO nor LAYER statements found")
    found = [name for name in macros if flavour(name) == "SLVT"]
    found += [f"layer {name}" for name in layers if name in SLVT_IMPLANT_LEF]
    return found, collections.Counter(flavour(name) for name in macros)


def check_liberty(path):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    if not library or not cells:
        raise CannotCheck("no library or cell group found")
    found = [name for name in cells if flavour(name) == "SLVT"]
    if "SLVT" in library[1]:
        found.append(f"library {library[1]}")
    return found, collections.Counter(flavour(name) for name in cells)


def check_verilog(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    masters = [match[1] for match in instance.finditer(read_text(path)) if match[1] not in keywords]
    if not masters:
        raise CannotCheck("no instance found")
    counts = collections.Counter(flavour(master) for master in masters)
    return sorted({master for master in masters if flavour(master) == "SLVT"}), counts


def check_def(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotCheck("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise CannotCheck(f"COMPONENTS declares {section[1]} but {len(masters)} were read")
    counts = collections.Counter(flavour(master) for master in masters)
    return sorted({master for master in masters if flavour(master) == "SLVT"}), counts


def check_gds(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotCheck(f"klayout module missing ({error})")
    layout = db.Layout()
    layout.read(str(path))
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        raise CannotCheck("no cell in the file")
    found = [name for name in names if flavour(name) == "SLVT"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == SLVT_IMPLANT_GDS and any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            found.append(f"shapes on layer {info.layer}/{info.datatype} (SLVT implant)")
    counts = collections.Counter()
    for top in layout.top_cells():
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            # Vias of the routing are cells in the stream too; they are no instances of the netlist.
            if not name.startswith("VIA_"):
                counts[flavour(name)] += instance.size()
    if not counts:
        counts.update(flavour(name) for name in names)
    return found, counts


def reader(path):
    name = path.name
    for suffix, function in ((".lef", check_lef), (".lib", check_liberty), (".lib.gz", check_liberty),
                             (".gds", check_gds), (".gds.gz", check_gds), (".v", check_verilog), (".def", check_def)):
        if name.endswith(suffix):
            return function
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", type=Path, help="views, netlists, DEFs, or folders of them")
    parser.add_argument("--table", type=Path, help="also write the counts by Vt of each file as a reStructuredText table")
    args = parser.parse_args()

    files, broken = [], []
    for path in args.paths:
        if path.is_dir():
            inside = sorted(item for item in path.rglob("*") if item.is_file() and reader(item))
            if not inside:
                broken.append(f"{path}: no LEF, Liberty, GDS, netlist or DEF inside")
            files += inside
        elif not path.is_file():
            broken.append(f"{path}: missing")
        elif reader(path) is None:
            broken.append(f"{path}: not a view that this check reads ({', '.join(VIEWS)})")
        else:
            files.append(path)

    # VT MIX
    offenders, total, rows = [], collections.Counter(), []
    print(f"{'file':60} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SRAM':>7} {'other':>7}")
    for path in files:
        try:
            found, counts = reader(path)(path)
        except CannotCheck as error:
            broken.append(f"{path}: {error}")
            continue
        except Exception as error:
            broken.append(f"{path}: {type(error).__name__}: {error}")
            continue
        total += counts
        rows.append((path, counts))
        label = str(path) if len(str(path)) <= 60 else "..." + str(path)[-57:]
        print(f"{label:60} " + " ".join(f"{counts[kind]:7d}" for kind in ("LVT", "RVT", "SLVT", "SRAM", "other")))
        offenders += [f"{path}: {item}" for item in found]

    offenders.sort(key=lambda line: FLAVOUR.search(line) is not None)
    for line in offenders[:40]:
        print(f"SLVT: {line}")
    if len(offenders) > 40:
        print(f"SLVT: ... {len(offenders) - 40} more")
    for line in broken:
        print(f"NOT CHECKED: {line}")
    if args.table and not broken:
        kinds = ("LVT", "RVT", "SLVT", "other")
        names = [f"``{path}``" for path, _ in rows]
        width = max(len(name) for name in names + ["view"])
        rule = "=" * width + "  =======" * len(kinds)
        lines = [".. generated by flow/check_no_slvt.py --table", "", rule,
                 "view".ljust(width) + "".join(f"  {kind:>7}" for kind in kinds), rule]
        for name, (path, counts) in zip(names, rows):
            counts = counts + collections.Counter(other=counts["SRAM"])
            lines.append(name.ljust(width) + "".join(f"  {counts[kind]:7d}" for kind in kinds))
        lines.append(rule)
        args.table.write_text("\n".join(lines) + "\n")
    if broken:
        print("check_no_slvt: FAIL (some inputs could not be checked)")
        return 2
    if offenders:
        print(f"check_no_slvt: FAIL ({len(offenders)} SLVT items in {len({line.split(':')[0] for line in offenders})} files)")
        return 1
    print(f"check_no_slvt: PASS ({len(files)} files, no SLVT cell or implant)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
