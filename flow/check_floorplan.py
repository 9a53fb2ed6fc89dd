#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402

TOLERANCE = 0.01                # um
CHANNEL_RANGE = (8.0, 10.0)     # pin channel width, um
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE_FLOP = re.compile(r"^spare_x\d\d_y\d\d_flop_\d+$")


class Broken(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF AND DEF READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S))
            masters.setdefault(name, {"size": (float(size[1]), float(size[2])), "class": kind[1] if kind else "",
                                      "pins": pins})
    return masters


def sections(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return [item.strip() for item in match[1].split(";") if item.strip().startswith("-")] if match else None


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Broken("the DEF has no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "nets": {},
              "rows": [], "row_ends": [], "blockages": [], "special_layers": set(),
              "wire_layers": collections.defaultdict(set)}
    for item in sections(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if not match:
            raise Broken(f"unplaced or unread component: {item[:80]}")
        design["components"][match[1]] = (match[2], int(match[4]) / scale, int(match[5]) / scale, match[6])
    for item in sections(text, "PINS") or []:
        name = re.match(r"-\s+(\S+)", item)[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        special = "+ SPECIAL" in item or re.search(r"\+\s+USE\s+(POWER|GROUND)", item)
        if special:
            if layer:
                design["special_layers"].add(layer[1])
            continue
        if not layer or not placed:
            raise Broken(f"pin {name} is not placed")
        box = [int(value) / scale for value in layer.groups()[1:]]
        x, y = int(placed[2]) / scale, int(placed[3]) / scale
        design["pins"][name] = {"layer": layer[1], "x": x + (box[0] + box[2]) / 2, "y": y + (box[1] + box[3]) / 2}
    for item in sections(text, "NETS") or []:
        name = re.match(r"-\s+(\S+)", item)[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
            design["wire_layers"][layer].add(name)
    for name, site, x, y, orient, count, rows, step_x, step_y in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        width = (int(count) - 1) * int(step_x) / scale
        design["rows"].append((name, int(x) / scale, int(y) / scale, width, site))
        design["row_ends"].append((int(x) + int(count) * int(step_x)) / scale)
    for item in sections(text, "BLOCKAGES") or []:
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                design["blockages"].append([int(value) / scale for value in box])
    return design


# CHECKS
def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_outline(design, computed, masters, report):
    problems = []
    for name, box in (("die", plan.DIE), ("core", plan.CORE)):
        if any(abs(a - b) > TOLERANCE for a, b in zip(computed[name], box)):
            problems.append(f"the floorplan's {name} {computed[name]} differs from the setting {list(box)}")
    if any(abs(a - b) > TOLERANCE for a, b in zip(design["die"], plan.DIE)):
        problems.append(f"DEF die {design['die']} differs from the setting {list(plan.DIE)}")
    if not design["rows"]:
        problems.append("the DEF has no rows")
    else:
        extent = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
                  max(design["row_ends"]), max(row[2] for row in design["rows"]) + plan.ROW_HEIGHT]
        if any(abs(a - b) > TOLERANCE for a, b in zip(extent, plan.CORE)):
            problems.append(f"DEF rows span {[round(value, 3) for value in extent]}, not the core setting {list(plan.CORE)}")
        heights = len({round(row[2], 3) for row in design["rows"]})
        if heights != plan.ROWS:
            problems.append(f"DEF rows stand at {heights} heights, not {plan.ROWS}")
    core = plan.CORE
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                     for c in design["components"].values() if masters[c[0]]["class"].startswith("BLOCK"))
    start = (computed["cell_area"] + macro_area) / core_area
    placed = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in design["components"].values()) / core_area
    if start > plan.UTILIZATION_CEILING:
        problems.append(f"start {start * 100:.1f}% is over the ceiling of {plan.UTILIZATION_CEILING * 100:g}%")
    width, height = plan.DIE[2] - plan.DIE[0], plan.DIE[3] - plan.DIE[1]
    report("outline", not problems, f"die {width:.3f} x {height:.3f} um and core {list(core)} with {plan.ROWS} rows as set; "
           f"start {start * 100:.1f}% (target {plan.TARGET_UTILIZATION * 100:g}%, ceiling "
           f"{plan.UTILIZATION_CEILING * 100:g}%), placed {placed * 100:.1f}% with taps and repair" if not problems
           else "; ".join(problems))


def check_keepouts(design, computed, masters, report):
    problems = []
    core = computed["core"]
    for name, x, y, width, _ in design["rows"]:
        blocked = any(box[0] <= x + TOLERANCE and box[2] >= x + width - TOLERANCE and box[1] <= y + TOLERANCE
                      for box in design["blockages"])
        if width < plan.MIN_ROW - TOLERANCE and not blocked:
            problems.append(f"row {name} at ({x:.2f}, {y:.2f}) is {width:.2f} um long")
        if x < core[0] - TOLERANCE or x + width > core[2] + TOLERANCE or y < core[1] - TOLERANCE or y > core[3]:
            problems.append(f"row {name} lies outside the core")
    macros = [(name, box_of(c, masters)) for name, c in design["components"].items() if masters[c[0]]["class"].startswith("BLOCK")]
    halo_x, halo_y = plan.ROW_HALO
    kept_out = [(name, [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]) for name, box in macros]
    for name, component in design["components"].items():
        if masters[component[0]]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        for macro, zone in kept_out:
            if overlap(box, zone):
                problems.append(f"{unescape(name)} lies within {halo_x} um of {unescape(macro)}")
                break
    report("keep-outs", not problems, f"{len(design['rows'])} rows of at least {plan.MIN_ROW} um, no cell within the "
           f"macro halo ({halo_x} x {halo_y} um)" if not problems else "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def check_pins(design, pin_file, report):
    with open(pin_file) as stream:
        wanted = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    problems = []
    names = {row["pin"] for row in wanted}
    placed = {unescape(name): value for name, value in design["pins"].items()}
    problems += [f"{name} is not in the pin order" for name in sorted(set(placed) - names)]
    problems += [f"{name} is missing from the layout" for name in sorted(names - set(placed))]
    die = design["die"]
    edges = {"west": lambda pin: abs(pin["x"] - die[0]) < 0.5, "east": lambda pin: abs(pin["x"] - die[2]) < 0.5,
             "north": lambda pin: abs(pin["y"] - die[3]) < 0.5, "south": lambda pin: abs(pin["y"] - die[1]) < 0.5}
    for edge in ("west", "east", "north"):
        rows = sorted((row for row in wanted if row["edge"] == edge and row["pin"] in placed), key=lambda row: int(row["order"]))
        for row in rows:
            pin = placed[row["pin"]]
            if not edges[edge](pin):
                problems.append(f"{row['pin']} is not on the {edge} edge")
            if pin["layer"] != row["layer"]:
                problems.append(f"{row['pin']} is on {pin['layer']}, not {row['layer']}")
        key = "x" if edge == "north" else "y"
        sign = 1 if edge == "north" else -1
        for before, after in zip(rows, rows[1:]):
            if sign * (placed[after["pin"]][key] - placed[before["pin"]][key]) <= 0:
                problems.append(f"{after['pin']} does not follow {before['pin']} along the {edge} edge")
    report("pin sides", not problems, f"{len(placed)} pins on their edges, layers and order" if not problems
           else "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def check_macros(design, computed, masters, report):
    problems = []
    core = computed["core"]
    banks = collections.defaultdict(list)
    queues = {}
    for name, component in design["components"].items():
        master = component[0]
        if master not in (plan.BANK, plan.QUEUE):
            continue
        port = re.search(r"g_port\\?\[(\d+)\\?\]", name)
        if not port:
            problems.append(f"{unescape(name)} is in no port slice")
            continue
        if master == plan.BANK:
            banks[int(port[1])].append((component[1], name, component))
        else:
            queues[int(port[1])] = (name, component)
    if sorted(banks) != list(range(8)) or any(len(pair) != 2 for pair in banks.values()) or sorted(queues) != list(range(8)):
        report("macros", False, "expected two banks and one descriptor macro in each of the eight ports")
        return
    orient_names = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
    row_order = {"north": [], "south": []}
    for port, pair in banks.items():
        row = "north" if port in plan.NORTH_PORTS else "south"
        wanted = plan.NORTH_ORIENT if row == "north" else plan.SOUTH_ORIENT
        (_, west_name, west), (_, east_name, east) = sorted(pair, key=lambda item: item[0])
        west_box, east_box = box_of(west, masters), box_of(east, masters)
        for name, component, orient, box in ((west_name, west, wanted[0], west_box), (east_name, east, wanted[1], east_box)):
            if orient_names.get(component[3]) != orient:
                problems.append(f"{unescape(name)} is {orient_names.get(component[3], component[3])}, not {orient}")
            edge = box[3] if row == "north" else box[1]
            if abs(edge - (core[3] if row == "north" else core[1])) > TOLERANCE:
                problems.append(f"{unescape(name)} is not flush with the {row} core edge")
        channel = east_box[0] - west_box[2]
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            problems.append(f"port {port} has a pin channel of {channel:.3f} um")
        if any(overlap([west_box[2], west_box[1], east_box[0], west_box[3]], box_of(c, masters))
               for c in design["components"].values() if masters[c[0]]["class"].startswith(("CORE", "BLOCK"))):
            problems.append(f"port {port} has a cell or macro in its pin channel")
        queue_name, queue = queues[port]
        queue_box = box_of(queue, masters)
        if not (queue_box[0] >= west_box[0] - TOLERANCE and queue_box[2] <= east_box[2] + TOLERANCE
                and computed["band"][0] - plan.ROW_HALO[1] - 7 <= queue_box[1] and queue_box[3] <= computed["band"][1] + plan.ROW_HALO[1] + 7):
            problems.append(f"{unescape(queue_name)} is not in the band beside its pair")
        row_order[row].append((west_box[0], port))
    for row, ports in (("north", plan.NORTH_PORTS), ("south", plan.SOUTH_PORTS)):
        if tuple(port for _, port in sorted(row_order[row])) != tuple(ports):
            problems.append(f"the {row} row holds ports {[port for _, port in sorted(row_order[row])]} from west to east")
    for name, component in design["components"].items():
        if masters[component[0]]["class"].startswith("BLOCK"):
            box = box_of(component, masters)
            if box[0] < core[0] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[1] < core[1] - TOLERANCE or box[3] > core[3] + TOLERANCE:
                problems.append(f"{unescape(name)} leaves the core")
    report("macro orientation", not problems, "16 banks in mirrored pairs flush with the north and south core edges, pin edges "
           "on their channels, controls facing the band, descriptor macros beside their pairs" if not problems
           else "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def check_chains(design, masters, chain_file, report):
    problems = []
    pin_net = {}
    sinks = collections.defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None:
                raise Broken(f"net {net} names an unknown instance {inst}")
            direction = masters[master]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    port_net = {unescape(pin): net for (inst, pin), net in pin_net.items() if inst == "PIN"}

    def chain_sinks(net, depth=0, inverted=False):
        # SI pins and output ports reached from this net through buffers and inverters, with the polarity there.
        found = [("PIN", unescape(pin), inverted) for inst, pin in design["nets"][net] if inst == "PIN"] if depth else []
        for inst, pin in sinks[net]:
            master = design["components"][inst][0]
            if pin == "SI":
                found.append((inst, pin, inverted))
            elif THROUGH.match(master) and depth < 64:
                output = next((p for p, d in masters[master]["pins"].items() if d == "OUTPUT"), None)
                if output and (inst, output) in pin_net:
                    found += chain_sinks(pin_net[(inst, output)], depth + 1, inverted ^ ("INV" in master))
        return found

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for i, pin in design["nets"][net] if i == "PIN"]
            if ports and net not in driver:
                return unescape(ports[0])
            source = driver.get(net)
            if source is None:
                return None
            master = design["components"][source[0]][0]
            step = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((source[0], step))
        return None

    scan_flops = {name for name, component in design["components"].items() if component[0].startswith("SDFH")}
    chained = collections.Counter()
    lengths = {}
    clocks = {}
    for index in range(16):
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        order = []
        net = start
        while True:
            reached = chain_sinks(net, 0 if not order else 1)
            flops = [item for item in reached if item[1] == "SI"]
            ports = [item for item in reached if item[0] == "PIN" and item[1].startswith("scan_out")]
            if any(item[2] for item in flops + ports):
                problems.append(f"chain {index} gains an inversion in a buffer tree after {len(order)} flops")
            if len(flops) + len(ports) != 1:
                problems.append(f"chain {index} forks or stops after {len(order)} flops ({len(flops)} SI pins, ports {[p for _, p in ports]})")
                break
            if ports:
                if ports[0][1] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {ports[0][1]}")
                break
            inst = flops[0][0]
            if inst in order:
                problems.append(f"chain {index} loops at {unescape(inst)}")
                break
            order.append(inst)
            net = pin_net.get((inst, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {unescape(inst)}, whose QN is open")
                break
        chained.update(order)
        lengths[index] = len(order)
        chain_clocks = {clock_of(inst) for inst in order}
        clocks[index] = chain_clocks
        if len(chain_clocks) != 1 or None in chain_clocks:
            problems.append(f"chain {index} has clocks {sorted(str(clock) for clock in chain_clocks)}")
        if order and re.search(r"\.stage1(\\?\[\d+\\?\])?(\$|$)", order[-1]):
            second = re.sub(r"\.stage1", ".stage2", order[-1])
            if second in design["components"]:
                problems.append(f"chain {index} ends on the synchronizer stage {unescape(order[-1])}")
        if chain_file and index < len(chain_file) and [unescape(name) for name in order] != [unescape(name) for name in chain_file[index]["flops"]]:
            problems.append(f"chain {index} differs from the chain file")
    # Spare flops stay off the chains; the spare check holds them to that.
    spare_flops = {name for name in scan_flops if SPARE_FLOP.match(unescape(name))}
    missing = scan_flops - spare_flops - set(chained)
    twice = [name for name, count in chained.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")
    if twice:
        problems.append(f"{len(twice)} flops are on several chains")
    if spare_flops & set(chained):
        problems.append(f"spare flops are on a chain, such as {unescape(sorted(spare_flops & set(chained))[0])}")
    if set(clocks.get(15, set())) != {"clk_apb"} or any(clocks.get(index) != {"clk_core"} for index in range(15)):
        problems.append("chains 0 to 14 must shift on clk_core and chain 15 on clk_apb")
    core_lengths = [lengths.get(index, 0) for index in range(15)]
    if core_lengths and max(core_lengths) - min(core_lengths) > 2:
        problems.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    summary = f"16 chains, {sum(lengths.values())} flops, clk_core chains of {min(core_lengths)} to {max(core_lengths)}, " \
              f"clk_apb chain of {lengths.get(15, 0)}" if lengths and core_lengths else "no chain"
    if spare_flops:
        summary += f", {len(spare_flops)} spare flops on none"
    report("scan chains", not problems, summary if not problems else "; ".join(problems[:8]))


def check_layers(design, computed, report):
    top = LAYER_ORDER.index(plan.SIGNAL_LAYERS[1])
    problems = []
    if computed["settings"]["signal_layers"][1] != "M7" or top > LAYER_ORDER.index("M7"):
        problems.append(f"signals may route up to {computed['settings']['signal_layers'][1]}")
    for name, pin in design["pins"].items():
        if LAYER_ORDER.index(pin["layer"]) > top:
            problems.append(f"pin {unescape(name)} is on {pin['layer']}")
    for layer, nets in design["wire_layers"].items():
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            problems.append(f"{len(nets)} signal nets have wires on {layer}")
    if "M9" not in design["special_layers"]:
        problems.append("the supply pins are not on M9")
    report("routing layers", not problems, f"signals on {plan.SIGNAL_LAYERS[0]} to {plan.SIGNAL_LAYERS[1]}, "
           f"supply pins on {', '.join(sorted(design['special_layers']))}" if not problems else "; ".join(problems[:8]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--floorplan", type=Path, help="floorplan.json of the floorplan stage; default: beside the DEF's stage")
    parser.add_argument("--chains", type=Path, help="scan_chains.json; default: beside the DEF")
    parser.add_argument("--pins", type=Path, default=Path("floorplan/pin_order.csv"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--settings", type=Path, help="settings file of a derivative's outline, as given to floorplan.py")
    args = parser.parse_args()
    if args.settings:
        plan.apply_settings(args.settings)
    floorplan_file = args.floorplan or args.def_file.resolve().parent.parent / "floorplan" / "floorplan.json"
    chain_path = args.chains or args.def_file.resolve().parent / "scan_chains.json"

    results = []

    def report(name, good, detail):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'}  {name:18} {detail}")

    try:
        for path in (args.def_file, floorplan_file, chain_path, args.pins, args.kit / "kit.json"):
            if not Path(path).is_file():
                raise Broken(f"missing {path}")
        computed = json.loads(Path(floorplan_file).read_text())
        kit = json.loads((args.kit / "kit.json").read_text())
        masters = read_lef(kit["cell_lef"] + kit["macro_lef"])
        design = read_def(args.def_file)
        unknown = {c[0] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Broken(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        chain_file = json.loads(chain_path.read_text())["chains"]
        check_outline(design, computed, masters, report)
        check_keepouts(design, computed, masters, report)
        check_pins(design, args.pins, report)
        check_macros(design, computed, masters, report)
        check_chains(design, masters, chain_file, report)
        check_layers(design, computed, report)
    except (Broken, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {type(error).__name__}: {error}")
        return 2
    if all(results) and len(results) == 6:
        print("check_floorplan: PASS")
        return 0
    print(f"check_floorplan: FAIL ({results.count(False)} of {len(results)} checks)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
