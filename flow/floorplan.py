#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

# OUTLINE
# Fixed at RTL freeze, because the chip floorplan has placed this block's LEF and pins. The die is 1 by 1.5,
# the core keeps 2.16 um (a multiple of the row and the M4 pitch) at the west, east and south edges, and its
# 1108 rows put the north banks' pins on M4 tracks.
DIE = (0.0, 0.0, 202.986, 304.479)
CORE = (2.16, 2.16, 200.826, 301.32)
ROWS = 1108
TARGET_UTILIZATION = 0.63       # cells and macros over the core, at the start
UTILIZATION_CEILING = 0.65
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# MACROS
BANK = "fakeram_256x128"
QUEUE = "fakeram7_64x28"
PIN_CHANNEL = 9.024             # between the two banks of a port; 188 M4 tracks, keeps both pin edges on track
PAIR_GAP = 0.088                # between back-to-back pairs: on track, and wide-M4 spacing between the obstructions
TRACK_PITCH = 0.048             # M4 and M5
TRACK_OFFSET = 0.012
PIN_CENTRE = 0.060              # first M4 pin centre above the macro's lower edge in R0 (both macros)
NORTH_ORIENT = ("R180", "MX")   # west bank, east bank: pin edges face the channel, controls face the band
SOUTH_ORIENT = ("MY", "R0")
QUEUE_ORIENT = {"north": "R180", "south": "MY"}
QUEUE_GAP = 0.192               # bank to descriptor macro: four M4 tracks, clear of the first rd_out pin
NORTH_PORTS = (0, 1, 2, 3)      # west to east
SOUTH_PORTS = (4, 5, 6, 7)

# ROWS
ROW_HALO = (1.0, 1.0)           # x, y keep-out between macros and rows
MIN_ROW = 14.0                  # shorter row pieces get no tap, so they are removed

# PINS AND LAYERS
NORTH_PIN_PITCH = 0.432         # nine M5 tracks
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
SUPPLY_LAYERS = ("M8", "M9")

# SETTINGS OF A DERIVATIVE
# A layout in another outline gives its own values in a settings file (TOML, the names below in lower case).
# Without one, the constants above hold; the releases read them as they stand.
SETTABLE = {"DIE": 4, "CORE": 4, "ROWS": None, "TARGET_UTILIZATION": None, "UTILIZATION_CEILING": None,
            "PIN_CHANNEL": None, "NORTH_PIN_PITCH": None, "SPARE_LATTICE": 3}
SPARE_LATTICE = None            # x, y of lattice point (0, 0) and the pitch, um; default: core corner + 10, 10
SETTINGS_FILE = None


def apply_settings(path):
    """Set this module's constants from a settings file, for every script that imports it."""
    import tomllib
    global SETTINGS_FILE
    try:
        values = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the settings {path}: {error}")
    for key, value in values.items():
        name = key.upper()
        if name not in SETTABLE:
            fail(f"{path} sets {key}, which is not one of {', '.join(sorted(k.lower() for k in SETTABLE))}")
        size = SETTABLE[name]
        if size is None and not isinstance(value, (int, float)) or size and (
                not isinstance(value, list) or len(value) != size or not all(isinstance(v, (int, float)) for v in value)):
            fail(f"{path}: {key} = {value!r} is not {'a number' if size is None else f'a list of {size} numbers'}")
        globals()[name] = tuple(float(v) for v in value) if size else value
    SETTINGS_FILE = str(path)


def spare_lattice():
    return SPARE_LATTICE or (CORE[0] + 10.0, CORE[1] + 10.0, 10.0)


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def scan_twin(master):
    return re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)


def snap(value, pitch, offset=0.0, up=False):
    steps = (value - offset) / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(offset + steps * pitch, 6)


def on_track(coordinate):
    return abs(((coordinate - TRACK_OFFSET) / TRACK_PITCH) - round((coordinate - TRACK_OFFSET) / TRACK_PITCH)) < 1e-6


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def first_pin_y(y, height, orient):
    flipped = orient in ("MX", "R180")
    return y + (height - PIN_CENTRE if flipped else PIN_CENTRE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--kit", default=Path("build/kit"), type=Path)
    parser.add_argument("--pins", default=Path("floorplan/pin_order.csv"), type=Path)
    parser.add_argument("--out", default=Path("build/floorplan"), type=Path)
    parser.add_argument("--settings", type=Path, help="settings file of a derivative's outline")
    args = parser.parse_args()
    if args.settings:
        apply_settings(args.settings)

    kit = json.loads((args.kit / "kit.json").read_text())
    sizes = lef_sizes(kit["cell_lef"] + kit["macro_lef"])

    # CELL AREA
    masters = [match[1] for match in INSTANCE.finditer(args.netlist.read_text()) if match[1] not in KEYWORDS]
    if not masters:
        fail(f"no instance in {args.netlist}")
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    counts = collections.Counter(masters)
    macros = {BANK, QUEUE}
    flops = sum(count for master, count in counts.items() if master.startswith("DFFHQN"))
    cell_area = sum(sizes[scan_twin(master)][0] * sizes[scan_twin(master)][1] * count
                    for master, count in counts.items() if master not in macros)
    macro_area = sum(sizes[master][0] * sizes[master][1] * counts[master] for master in macros)

    # CORE AND DIE
    core = CORE
    die_width, die_height = DIE[2], DIE[3]
    core_width = round(core[2] - core[0], 6)
    if abs(core[3] - core[1] - ROWS * ROW_HEIGHT) > 1e-6 or not on_grid(core_width, SITE_WIDTH):
        fail(f"the core {core} is not {ROWS} rows tall and a whole number of sites wide")
    utilization = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    if utilization > UTILIZATION_CEILING:
        fail(f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 fill {utilization * 100:.1f}% of the fixed core "
             f"at the start, over the ceiling of {UTILIZATION_CEILING * 100:g}% (target {TARGET_UTILIZATION * 100:g}%)")

    # BANK PAIRS
    banks = collections.defaultdict(list)
    queues = {}
    for match in INSTANCE.finditer(args.netlist.read_text()):
        master, name = match[1], match[2].lstrip("\\")
        if master in macros:
            port = re.search(r"g_port\[(\d+)\]", name)
            if not port:
                fail(f"macro {name} is in no g_port[] slice")
            if master == BANK:
                banks[int(port[1])].append(name)
            else:
                queues[int(port[1])] = name
    if sorted(banks) != list(range(8)) or any(len(pair) != 2 for pair in banks.values()) or sorted(queues) != list(range(8)):
        fail(f"expected two {BANK} and one {QUEUE} in each of g_port[0..7], found {dict(banks)} and {queues}")

    bank_width, bank_height = sizes[BANK]
    queue_width, queue_height = sizes[QUEUE]
    pair_pitch = 2 * bank_width + PIN_CHANNEL + PAIR_GAP
    # A west bank has its pins on its east edge; 0.008 um puts them on an M5 track.
    first_x = snap(core[0], TRACK_PITCH, 0.008, up=True)
    row_end = first_x + 4 * pair_pitch - PAIR_GAP
    leftover = core[2] - row_end
    if leftover < 0:
        fail(f"the bank rows need {row_end - core[0]:.2f} um but the core is {core_width:.2f} um wide")
    places = []
    for row, ports, orients, y in (("north", NORTH_PORTS, NORTH_ORIENT, round(core[3] - bank_height, 6)),
                                   ("south", SOUTH_PORTS, SOUTH_ORIENT, core[1])):
        for slot, port in enumerate(ports):
            west_x = round(first_x + slot * pair_pitch, 6)
            east_x = round(west_x + bank_width + PIN_CHANNEL, 6)
            for name, x, orient in zip(sorted(banks[port]), (west_x, east_x), orients):
                places.append({"name": name, "master": BANK, "port": port, "row": row, "x": x, "y": y, "orient": orient})
            queue_x = round(west_x + bank_width - queue_width, 6)
            queue_y = round(y - queue_height - QUEUE_GAP, 6) if row == "north" else round(y + bank_height + QUEUE_GAP, 6)
            places.append({"name": queues[port], "master": QUEUE, "port": port, "row": row,
                           "x": queue_x, "y": queue_y, "orient": QUEUE_ORIENT[row]})
    for place in places:
        height = sizes[place["master"]][1]
        if not on_track(first_pin_y(place["y"], height, place["orient"])):
            fail(f"{place['name']} at y {place['y']} has its pins off the M4 tracks")

    # PINS
    with args.pins.open() as stream:
        pins = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    band = (core[1] + bank_height + ROW_HALO[1], core[3] - bank_height - ROW_HALO[1])
    pin_places = []
    for edge in ("west", "east"):
        # North to south, spread evenly over the band.
        edge_pins = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: int(pin["order"]))
        step = (band[1] - band[0]) / len(edge_pins)
        x = 0.0 if edge == "west" else die_width
        for index, pin in enumerate(edge_pins):
            y = snap(band[1] - (index + 0.5) * step, TRACK_PITCH, TRACK_OFFSET)
            pin_places.append({"pin": pin["pin"], "layer": pin["layer"], "edge": edge, "x": x, "y": y})
    north = sorted((pin for pin in pins if pin["edge"] == "north"), key=lambda pin: int(pin["order"]))
    middle = [pin["pin"] for pin in north].index("clk_core")
    for index, pin in enumerate(north):
        x = snap(die_width / 2 + (index - middle) * NORTH_PIN_PITCH, TRACK_PITCH, TRACK_OFFSET)
        pin_places.append({"pin": pin["pin"], "layer": pin["layer"], "edge": "north", "x": x, "y": die_height})
    if any(place["edge"] == "north" and not 0 < place["x"] < die_width for place in pin_places):
        fail("the north pins do not fit on the north edge")

    # RESULTS
    plan = {
        "settings": {"target_utilization": TARGET_UTILIZATION, "utilization_ceiling": UTILIZATION_CEILING,
                     "pin_channel": PIN_CHANNEL, "row_halo": ROW_HALO,
                     "min_row": MIN_ROW, "signal_layers": SIGNAL_LAYERS, "clock_layers": CLOCK_LAYERS,
                     "supply_layers": SUPPLY_LAYERS, "bank": BANK, "queue": QUEUE},
        "netlist": str(args.netlist), "instances": len(masters), "flops": flops,
        "cell_area": round(cell_area, 3), "macro_area": round(macro_area, 3),
        "die": list(DIE), "core": list(core), "rows": ROWS,
        "utilization": round(utilization, 4),
        "band": [round(band[0], 3), round(band[1], 3)], "leftover_east": round(leftover, 3),
        "macros": places, "pins": pin_places,
    }
    if SETTINGS_FILE:
        plan["settings"] |= {"file": SETTINGS_FILE, "north_pin_pitch": NORTH_PIN_PITCH, "spare_lattice": spare_lattice()}
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    tcl = [f"set die_area {{{' '.join(f'{value:g}' for value in plan['die'])}}}",
           f"set core_area {{{' '.join(f'{value:g}' for value in core)}}}",
           f"set row_halo {{{ROW_HALO[0]} {ROW_HALO[1]}}}",
           f"set min_row_width {MIN_ROW}",
           f"set signal_layers {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
           f"set clock_layers {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
           "set macro_places {"]
    tcl += [f"  {{{{{place['name']}}} {place['x']:g} {place['y']:g} {place['orient']}}}" for place in places]
    tcl += ["}", "set pin_places {"]
    tcl += [f"  {{{{{place['pin']}}} {place['layer']} {place['x']:g} {place['y']:g}}}" for place in pin_places]
    tcl += ["}"]
    if SETTINGS_FILE:
        tcl += [f"set spare_lattice {{{' '.join(f'{value:g}' for value in spare_lattice())}}}"]
    (args.out / "floorplan_data.tcl").write_text("\n".join(tcl) + "\n")
    print(f"floorplan: {len(masters)} instances, {flops} flops, cells {cell_area:.0f} um2 after scan, macros {macro_area:.0f} um2")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"{ROWS} rows, band {band[1] - band[0]:.1f} um, east leftover {leftover:.2f} um")
    print(f"floorplan: starting utilization {utilization * 100:.1f}% against the target of {TARGET_UTILIZATION * 100:g}% "
          f"(ceiling {UTILIZATION_CEILING * 100:g}%)")


if __name__ == "__main__":
    main()
