#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402
from check_floorplan import read_lef  # noqa: E402

# SPARE CLUSTER
# West to east, the same in every cluster.
CLUSTER = [("inv_0", "INVx1_ASAP7_75t_R"),
           ("inv_1", "INVx2_ASAP7_75t_L"),
           ("buf_0", "BUFx4f_ASAP7_75t_R"),
           ("nand2_0", "NAND2x1_ASAP7_75t_R"),
           ("nand2_1", "NAND2x1_ASAP7_75t_L"),
           ("tiehi_0", "TIEHIx1_ASAP7_75t_R"),
           ("nor2_0", "NOR2x1_ASAP7_75t_R"),
           ("nor2_1", "NOR2x1_ASAP7_75t_R"),
           ("aoi22_0", "AOI22x1_ASAP7_75t_R"),
           ("tielo_0", "TIELOx1_ASAP7_75t_R"),
           ("oai22_0", "OAI22x1_ASAP7_75t_R"),
           ("xor2_0", "XOR2x2_ASAP7_75t_R"),
           ("flop_0", "SDFHx1_ASAP7_75t_R")]
TIE_CELLS = {"tiehi_0": ("H", "tie_high"), "tielo_0": ("L", "tie_low")}
TIED_HIGH = {"inv_0": "A", "inv_1": "A", "nand2_0": "A B", "nand2_1": "A B", "oai22_0": "A1 A2 B1 B2"}
TIED_LOW = {"buf_0": "A", "nor2_0": "A B", "nor2_1": "A B", "aoi22_0": "A1 A2 B1 B2", "xor2_0": "A B",
            "flop_0": "D SI SE"}
FLOP_ROLE = "flop_0"

# GRID
# Lattice point (k, l) stands at the lattice origin + step * (k, l). Main points reach a step, dense points half.
LIMIT_PS = 80.0                 # an endpoint under this setup slack at SS needs a cluster within half a step
ENDPOINT_COLUMNS = ["endpoint", "startpoint", "slack_ps"]

CLOCK_PORTS = ("clk_core", "clk_apb")
NEIGHBOURS = 8                  # functional flops that vote on a spare flop's clock
BUCKET = 10.0                   # um, side of the squares that the flops are sorted into
MAP_COLUMNS = ["cluster", "instance", "cell", "function", "x", "y", "orient", "net", "ties", "clock"]
USE_COLUMN = "use"              # a metal-only change marks the spares that it uses
SPARE_CELL = re.compile(r"^spare_(x\d\d_y\d\d)_([a-z0-9]+_\d+)$")
TIE_NET = re.compile(r"^spare_(x\d\d_y\d\d)_(tie_high|tie_low)$")
THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PORT = re.compile(r"g_port\\?\[(\d+)\\?\]")
# The map may give orientations in the database's names.
ORIENT_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


class CannotCheck(Exception):
    pass


# DEF READER
# One pass over the file. Routing and special nets are skipped, and only what the checks use is kept:
# every component, each net's driver and ports, the clock and buffer input pins, and every pin and net
# that touches a spare cell.
class Layout:
    def __init__(self):
        self.scale = None
        self.rows = []              # (name, x, y, orient, sites, step)
        self.components = {}        # name -> (master, x, y, orient), with x None when unplaced
        self.blockages = []
        self.drivers = {}           # net -> (instance, pin)
        self.ports = collections.defaultdict(list)
        self.pin_net = {}           # (instance, pin) -> net
        self.members = {}           # net -> [(instance, pin)] for nets that touch a spare


def read_def(path, masters):
    layout = Layout()
    through = {name for name in masters if THROUGH.match(name)}
    section = None
    statement = []
    net = None
    connections = []
    collecting = False

    def finish_net():
        spare = net.startswith("spare_") or any(inst.startswith("spare_") for inst, _ in connections)
        for inst, pin in connections:
            if inst == "PIN":
                layout.ports[net].append(pin)
                continue
            component = layout.components.get(inst)
            if component is None:
                raise CannotCheck(f"net {net} names an unknown instance {inst}")
            master = component[0]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                layout.drivers[net] = (inst, pin)
            if pin == "CLK" or (pin == "A" and master in through) or inst.startswith("spare_"):
                layout.pin_net[(inst, pin)] = net
        if spare:
            layout.members[net] = list(connections)

    def take_connections(words):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if word.startswith("+") or word == ";":
                return False
            index += 1
        return True

    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                stripped = line.lstrip()
                if collecting:
                    collecting = take_connections(stripped.split())
                    if not collecting:
                        finish_net()
                elif stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    connections = []
                    collecting = take_connections(words[2:])
                    if not collecting:
                        finish_net()
                elif stripped.startswith("END NETS"):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword == "UNITS":
                    layout.scale = int(words[3])
                elif keyword == "ROW" and words[9] != "1":
                    raise CannotCheck(f"row {words[1]} is {words[9]} rows tall, and only single rows are read")
                elif keyword == "ROW":
                    layout.rows.append((words[1], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif keyword in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS", "VIAS",
                                 "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES"):
                    section = keyword
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "BLOCKAGES"):
                continue
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if section == "COMPONENTS":
                place = next((index for index, word in enumerate(statement)
                              if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
                if statement[2] not in masters:
                    raise CannotCheck(f"no LEF for {statement[2]} of {statement[1]}")
                layout.components[statement[1]] = (statement[2], int(statement[place + 2]), int(statement[place + 3]),
                                                   statement[place + 5]) if place else (statement[2], None, None, None)
            elif "PLACEMENT" in statement:
                for index, word in enumerate(statement):
                    if word == "RECT":
                        corners = [int(value) for value in statement[index + 1:index + 9] if value not in ("(", ")")]
                        layout.blockages.append((min(corners[0], corners[2]), min(corners[1], corners[3]),
                                                 max(corners[0], corners[2]), max(corners[1], corners[3])))
            statement = []
    if layout.scale is None or not layout.rows or not layout.components:
        raise CannotCheck(f"{path} has no UNITS, rows or components")
    if collecting or section is not None:
        raise CannotCheck(f"{path} ends inside its {section or 'NETS'} section")
    return layout


def read_pin_places(path):
    # Place of every pin of the block, for endpoints that are ports.
    places = {}
    section = False
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not section:
                section = bool(words) and words[0] == "PINS"
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words and words[0] == "-":
                pin = unescape(words[1])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and pin not in places:
                    places[pin] = (int(words[index + 2]), int(words[index + 3]))
    return places


# SPARE MAP
def read_map(path, scale):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#") or "generated" not in lines[0].lower():
        raise CannotCheck(f"{path} does not open with the comment line that says it is generated")
    rows = list(csv.reader(lines[1:], delimiter="\t"))
    if not rows or rows[0] not in (MAP_COLUMNS, MAP_COLUMNS + [USE_COLUMN]):
        raise CannotCheck(f"{path} has not the header {' '.join(MAP_COLUMNS)} [{USE_COLUMN}]")
    columns = rows[0]
    entries = {}
    for number, row in enumerate(rows[1:], start=3):
        if not row:
            continue
        if len(row) != len(columns):
            raise CannotCheck(f"{path} line {number} has {len(row)} fields")
        entry = dict(zip(columns, row))
        entry.setdefault(USE_COLUMN, "-")
        try:
            entry["x"] = round(float(entry["x"]) * scale)
            entry["y"] = round(float(entry["y"]) * scale)
        except ValueError:
            raise CannotCheck(f"{path} line {number} has an unreadable place")
        ties = {}
        if entry["ties"] != "-":
            for pair in entry["ties"].split(","):
                pin, _, tie = pair.partition("=")
                if not tie:
                    raise CannotCheck(f"{path} line {number} has the tie '{pair}'")
                ties[pin.strip()] = tie.strip()
        entry["ties"] = ties
        entry["orient"] = ORIENT_NAMES.get(entry["orient"], entry["orient"])
        if entry["instance"] in entries:
            raise CannotCheck(f"{path} lists {entry['instance']} twice")
        entries[entry["instance"]] = entry
    return entries


# CLOCK TRACE
def trace_clock(layout, net):
    # Back from a clock net to its port through buffers, inverters and clock gates.
    gates = []
    for _ in range(64):
        if net is None:
            return None, gates, "an open input"
        source = layout.drivers.get(net)
        if source is None:
            ports = layout.ports.get(net)
            return (ports[0], gates, "") if ports else (None, gates, f"net {net} with no driver")
        master = layout.components[source[0]][0]
        if master.startswith("ICG"):
            gates.append(source[0])
            net = layout.pin_net.get((source[0], "CLK"))
        elif THROUGH.match(master):
            net = layout.pin_net.get((source[0], "A"))
        else:
            return None, gates, f"{source[0]} ({master})"
    return None, gates, "a loop"


def nearest(points, side, x, y, count):
    # Rings of squares outwards, until the count-th nearest point is closer than any square not yet read.
    column, row = int(x // side), int(y // side)
    total = sum(len(items) for items in points.values())
    found = []
    ring = 0
    while len(found) < total:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) == ring:
                    found += [(math.hypot(px - x, py - y), value) for px, py, value in points.get((i, j), ())]
        found.sort()
        if len(found) >= count and found[count - 1][0] <= ring * side:
            break
        ring += 1
    return found[:count]


# CHECKS
def unescape(name):
    return name.replace("\\", "")


def pairs(ties, pins):
    return ",".join(f"{pin}={ties.get(pin, '-')}" for pin in pins)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, masters, scale):
    master, x, y, orient = component
    width, height = (round(value * scale) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_map(layout, masters, spares, spare_map, problems):
    um = 1.0 / layout.scale
    for name, entry in spare_map.items():
        component = spares.get(name)
        if component is None:
            problems.append(f"{name} of the map is not in the layout")
            continue
        master, x, y, orient = component
        if x is None:
            problems.append(f"{name} is not placed")
            continue
        if entry["cell"] != master:
            problems.append(f"{name} is {master} in the layout, {entry['cell']} in the map")
        if (entry["x"], entry["y"], entry["orient"]) != (x, y, orient):
            problems.append(f"{name} is at ({x * um:.3f}, {y * um:.3f}) {orient} in the layout, "
                            f"({entry['x'] * um:.3f}, {entry['y'] * um:.3f}) {entry['orient']} in the map")
        match = SPARE_CELL.match(name)
        if match and entry["cluster"] != match[1]:
            problems.append(f"{name} is in cluster {entry['cluster']} in the map")
        pins = masters[master]["pins"]
        output = next((pin for pin, direction in pins.items() if direction == "OUTPUT"), None)
        net = layout.pin_net.get((name, output), "-")
        if entry["net"] != net:
            problems.append(f"{name} drives {net} in the layout, {entry['net']} in the map")
        ties = {pin: layout.pin_net.get((name, pin), "-") for pin, direction in pins.items()
                if direction == "INPUT" and pin != "CLK"}
        wrong = sorted(pin for pin in set(ties) | set(entry["ties"]) if ties.get(pin, "-") != entry["ties"].get(pin, "-"))
        if wrong:
            problems.append(f"{name} ties {pairs(ties, wrong)} in the layout, {pairs(entry['ties'], wrong)} in the map")
        clock = layout.pin_net.get((name, "CLK"), "-") if "CLK" in pins else "-"
        if entry["clock"] != clock:
            problems.append(f"{name} is clocked by {clock} in the layout, {entry['clock']} in the map")
    for name in sorted(set(spares) - set(spare_map)):
        problems.append(f"{name} is in the layout but not in the map")


def check_clusters(layout, masters, clusters, problems, notes):
    um = 1.0 / layout.scale
    origin_x, origin_y, step = plan.spare_lattice()
    reach = {"main": step, "dense": step / 2}
    roles = dict(CLUSTER)
    kinds = collections.Counter()
    gaps = 0
    for cluster, cells in sorted(clusters.items()):
        for role, master in CLUSTER:
            if role in cells and cells[role][1][0] != master:
                problems.append(f"{cells[role][0]} is {cells[role][1][0]}, not {master}")
            elif role not in cells and role == FLOP_ROLE:
                notes.append(f"cluster {cluster} has no flop")
            elif role not in cells:
                problems.append(f"cluster {cluster} has no {role} ({roles[role]})")
        placed = [cells[role] for role, _ in CLUSTER if role in cells]
        heights = {component[2] for _, component in placed}
        if len(heights) > 1:
            problems.append(f"cluster {cluster} stands in {len(heights)} rows")
        else:
            for (west, west_component), (east, east_component) in zip(placed, placed[1:]):
                west_end = box_of(west_component, masters, layout.scale)[2]
                if east_component[1] < west_end:
                    problems.append(f"{east} at x {east_component[1] * um:.3f} is not east of {west}, which ends at "
                                    f"{west_end * um:.3f}")
                elif east_component[1] > west_end:
                    gaps += 1

        # Grid point: both indices even on the main grid.
        column, row = int(cluster[1:3]), int(cluster[5:7])
        kind = "main" if column % 2 == 0 and row % 2 == 0 else "dense"
        kinds[kind] += 1
        point = (origin_x + step * column, origin_y + step * row)
        boxes = [box_of(component, masters, layout.scale) for _, component in placed]
        west, south = min(box[0] for box in boxes) * um, min(box[1] for box in boxes) * um
        east, north = max(box[2] for box in boxes) * um, max(box[3] for box in boxes) * um
        away = max(west - point[0], point[0] - east, south - point[1], point[1] - north, 0.0)
        if away > reach[kind] + 1e-6:
            problems.append(f"cluster {cluster} stands {away:.2f} um from its {kind} grid point "
                            f"({point[0]:.2f}, {point[1]:.2f}), more than {reach[kind]:g} um")
    return kinds, gaps


def check_places(layout, masters, spares, problems):
    um = 1.0 / layout.scale
    banks = collections.defaultdict(list)
    keep_outs = []
    halo_x, halo_y = (round(value * layout.scale) for value in plan.ROW_HALO)
    for name, component in layout.components.items():
        if component[1] is None or not masters[component[0]]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters, layout.scale)
        keep_outs.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        port = PORT.search(name)
        if component[0] == plan.BANK and port:
            banks[int(port[1])].append(box)
    if not banks:
        raise CannotCheck(f"the layout has no {plan.BANK}")

    # Pin channels
    channels = []
    for port, pair in sorted(banks.items()):
        if len(pair) != 2:
            raise CannotCheck(f"port {port} has {len(pair)} banks")
        west, east = sorted(pair)
        channel = (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))
        if abs((channel[2] - channel[0]) - round(plan.PIN_CHANNEL * layout.scale)) > 1:
            problems.append(f"port {port} has a pin channel of {(channel[2] - channel[0]) * um:.3f} um, "
                            f"not {plan.PIN_CHANNEL}")
        channels.append((port, channel))

    rows_at = collections.defaultdict(list)
    for row in layout.rows:
        rows_at[row[2]].append(row)
    for name, component in sorted(spares.items()):
        if component[1] is None:
            continue
        box = box_of(component, masters, layout.scale)
        where = f"{name} at ({box[0] * um:.3f}, {box[1] * um:.3f})"
        for port, channel in channels:
            if overlaps(box, channel):
                problems.append(f"{where} is in the pin channel of port {port}")
        for macro, zone in keep_outs:
            if overlaps(box, zone):
                problems.append(f"{where} is within the keep-out of {unescape(macro)}")
        for blockage in layout.blockages:
            if overlaps(box, blockage):
                problems.append(f"{where} overlaps a placement blockage")
        row = next((row for row in rows_at.get(component[2], ())
                    if row[1] <= box[0] and box[2] <= row[1] + row[4] * row[5] and (box[0] - row[1]) % row[5] == 0), None)
        if row is None:
            problems.append(f"{where} is not on the sites of a row")
        elif component[3] != row[3]:
            problems.append(f"{name} is {component[3]} in row {row[0]}, which is {row[3]}")


def check_ties(layout, masters, clusters, used, problems):
    for cluster, cells in sorted(clusters.items()):
        tie_nets = {kind: f"spare_{cluster}_{kind}" for pin, kind in TIE_CELLS.values()}
        for role, (pin, kind) in TIE_CELLS.items():
            if role in cells:
                net = layout.pin_net.get((cells[role][0], pin))
                if net != tie_nets[kind]:
                    problems.append(f"{cells[role][0]} drives {net or 'no net'}, not {tie_nets[kind]}")
        expected = {}
        for kind, table in (("tie_high", TIED_HIGH), ("tie_low", TIED_LOW)):
            for role, pins in table.items():
                expected.update({(role, pin): tie_nets[kind] for pin in pins.split()})
        for role, (name, component) in cells.items():
            if name in used:
                continue
            for pin, direction in masters[component[0]]["pins"].items():
                net = layout.pin_net.get((name, pin))
                wanted = expected.get((role, pin))
                if direction == "OUTPUT" and net and role not in TIE_CELLS:
                    problems.append(f"{name} output {pin} drives {net}")
                elif direction != "INPUT" or pin == "CLK":
                    continue
                elif wanted is None:
                    problems.append(f"{name} has the input {pin}, which the plan does not tie")
                elif net is None:
                    problems.append(f"{name} input {pin} is untied")
                elif net != wanted:
                    problems.append(f"{name} input {pin} is on {net}, not {wanted}")
        for net in tie_nets.values():
            for inst, pin in layout.members.get(net, ()):
                match = SPARE_CELL.match(inst)
                if not match or match[1] != cluster:
                    problems.append(f"{net} also reaches {unescape(inst)} {pin}")

    for net in layout.members:
        match = TIE_NET.match(net)
        if net.startswith("spare_") and (not match or match[1] not in clusters):
            problems.append(f"net {net} belongs to no cluster")


def check_used(layout, masters, spares, spare_map, used, problems):
    # A used spare drives a net and is marked in the map; one that is not on the list stays tied (check_ties).
    for name in sorted(used):
        component = spares.get(name)
        if component is None:
            problems.append(f"{name} is on the list of used spares but is not a spare cell of the layout")
            continue
        pins = masters[component[0]]["pins"]
        output = next((pin for pin, direction in pins.items() if direction == "OUTPUT"), None)
        if layout.pin_net.get((name, output)) is None:
            problems.append(f"{name} is on the list of used spares but drives nothing")
        mark = spare_map.get(name, {}).get(USE_COLUMN, "-")
        if mark == "-":
            problems.append(f"{name} is used, but the map gives it no use")
    for name, entry in sorted(spare_map.items()):
        if entry[USE_COLUMN] != "-" and name not in used:
            problems.append(f"{name} has the use '{entry[USE_COLUMN]}' in the map but is not on the list of used spares")


def check_flops(layout, masters, clusters, chained, problems, notes):
    um = 1.0 / layout.scale

    # Clock of every functional flop
    domains = {}
    points = collections.defaultdict(list)
    side = BUCKET * layout.scale
    for name, component in layout.components.items():
        if component[1] is None or name.startswith("spare_") or not FLOP.match(component[0]):
            continue
        net = layout.pin_net.get((name, "CLK"))
        if net not in domains:
            domains[net] = trace_clock(layout, net)[0] or "no clock port"
        box = box_of(component, masters, layout.scale)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        points[(int(x // side), int(y // side))].append((x, y, domains[net]))

    per_clock = collections.Counter()
    stubs = []
    for cluster, cells in sorted(clusters.items()):
        if FLOP_ROLE not in cells:
            continue
        name, component = cells[FLOP_ROLE]
        if name in chained:
            problems.append(f"{name} is on scan chain {chained[name]}")
        net = layout.pin_net.get((name, "CLK"))
        if net is None:
            problems.append(f"{name} has no clock")
            continue
        port, gates, stop = trace_clock(layout, net)
        if gates:
            problems.append(f"{name} is clocked by {net} behind the clock gate {unescape(gates[0])}")
        if port not in CLOCK_PORTS:
            problems.append(f"{name} is clocked by {net}, which traces back to {stop or 'the port ' + port}, "
                            f"not to a clock port")
            continue
        per_clock[port] += 1

        # Leaf net: a clock buffer drives it and every other sink is a flop's clock pin.
        driver = layout.drivers.get(net)
        if driver is None or not THROUGH.match(layout.components[driver[0]][0]):
            problems.append(f"{name} is clocked by {net}, which no clock buffer drives")
        sinks = [(inst, pin) for inst, pin in layout.members.get(net, ()) if (inst, pin) not in (driver, (name, "CLK"))]
        others = [f"{unescape(inst)} {pin}" for inst, pin in sinks
                  if inst == "PIN" or pin != "CLK" or not FLOP.match(layout.components[inst][0])]
        if others or not sinks:
            problems.append(f"{name} is clocked by {net}, which is not a leaf net of flops "
                            f"({', '.join(others[:3]) if others else 'no other sink'})")
        else:
            stubs.append(min(abs(layout.components[inst][1] - component[1]) + abs(layout.components[inst][2] - component[2])
                             for inst, _ in sinks) * um)

        # Clock of the nearest functional flops
        box = box_of(component, masters, layout.scale)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        votes = collections.Counter(value for _, value in nearest(points, side, x, y, NEIGHBOURS))
        ranked = votes.most_common()
        if not ranked:
            problems.append(f"{name} has no functional flop near it")
        elif ranked[0][0] != port and ranked[0][1] > votes[port]:
            problems.append(f"{name} is on {port} ({net}), but {ranked[0][1]} of its {NEIGHBOURS} nearest functional "
                            f"flops are on {ranked[0][0]}")
        elif len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
            notes.append(f"{name} is on {port}, and its {NEIGHBOURS} nearest functional flops split "
                         f"{', '.join(f'{count} on {value}' for value, count in ranked)}")
    return per_clock, max(stubs, default=0.0)


# GRID RULES
def check_span(problems, figures):
    # The main columns and lines inside the core, the outer ones within a step of the core edges.
    origin_x, origin_y, step = plan.spare_lattice()
    for origin, low, high, axis, sides in ((origin_x, plan.CORE[0], plan.CORE[2], "column", ("west", "east")),
                                           (origin_y, plan.CORE[1], plan.CORE[3], "line", ("south", "north"))):
        if not low - 1e-6 <= origin <= high:
            problems.append(f"the first main {axis} at {origin:.3f} um is outside the core, {low:g} to {high:g} um")
            continue
        last = origin + 2 * step * math.floor((high - origin) / (2 * step) + 1e-9)
        figure = (f"main {axis}s {origin:.3f} to {last:.3f} um, {origin - low:.3f} and {high - last:.3f} um from the "
                  f"{sides[0]} and {sides[1]} core edges")
        figures.append(figure)
        if origin - low > step + 1e-6 or high - last > step + 1e-6:
            problems.append(f"{figure}, more than {step:g} um")


def check_row_reach(layout, clusters, problems, figures):
    # Every site of every row within a step in x and in y of a main point that holds a cluster.
    um = 1.0 / layout.scale
    origin_x, origin_y, step = plan.spare_lattice()
    lines = collections.defaultdict(list)
    for cluster in clusters:
        k, l = int(cluster[1:3]), int(cluster[5:7])
        if k % 2 == 0 and l % 2 == 0:
            lines[(origin_y + step * l) * layout.scale].append((origin_x + step * k) * layout.scale)
    if not lines:
        problems.append("no main point holds a cluster")
        return
    height = plan.ROW_HEIGHT * layout.scale
    worst = (-1.0, None)
    for _, row_x, row_y, _, sites, site in layout.rows:
        centre_y = row_y + height / 2
        nearby = sorted((abs(line_y - centre_y), sorted(xs)) for line_y, xs in lines.items())
        pointers = [0] * len(nearby)
        for index in range(sites):
            x = row_x + (index + 0.5) * site
            best = math.inf
            for number, (dy, xs) in enumerate(nearby):
                if dy >= best:
                    break
                pointer = pointers[number]
                while pointer + 1 < len(xs) and xs[pointer + 1] <= x:
                    pointer += 1
                pointers[number] = pointer
                dx = abs(x - xs[pointer])
                if pointer + 1 < len(xs):
                    dx = min(dx, xs[pointer + 1] - x)
                best = min(best, max(dx, dy))
            if best > worst[0]:
                worst = (best, (x, centre_y))
    distance, (x, y) = worst[0] * um, (value * um for value in worst[1])
    figure = f"every row position within {distance:.2f} um in x and y of a main cluster, largest at ({x:.3f}, {y:.3f})"
    figures.append(figure)
    if distance > step + 1e-6:
        problems.append(f"the row position ({x:.3f}, {y:.3f}) is {distance:.2f} um in x or y from the nearest main "
                        f"point with a cluster, more than {step:g} um")


def endpoint_places(listing, placement, masters, below):
    # Each endpoint of an endpoint_slack.tsv listing under the slack `below`, with its slack and its place in the
    # placement that it was timed on, in database units: the centre of its instance, or its pin for a port.
    entries = list(csv.reader(listing.read_text().splitlines(), delimiter="\t"))
    if not entries or entries[0] != ENDPOINT_COLUMNS:
        raise CannotCheck(f"{listing} has not the columns {' '.join(ENDPOINT_COLUMNS)}")
    timed = read_def(placement, masters)
    instances = {unescape(name): component for name, component in timed.components.items()}
    pins = read_pin_places(placement)
    places = []
    for endpoint, _, slack in entries[1:]:
        if float(slack) >= below:
            continue
        instance, _, pin = endpoint.rpartition("/")
        component = instances.get(instance)
        if component is not None and component[1] is not None:
            box = box_of(component, masters, timed.scale)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        elif not instance and pin in pins:
            x, y = pins[pin]
        else:
            raise CannotCheck(f"the endpoint {endpoint} is neither a placed instance nor a pin of {placement}")
        places.append((endpoint, float(slack), x, y))
    return places, timed.scale


def check_endpoint_reach(masters, clusters, listing, problems, figures):
    # Every endpoint under LIMIT_PS within half a step in x and in y of a point that holds a cluster, main or
    # dense. The endpoint stands where it was timed, in the placement beside the listing.
    origin_x, origin_y, step = plan.spare_lattice()
    timed_def = listing.parent / "placed.def"
    for path in (listing, timed_def):
        if not path.is_file():
            raise CannotCheck(f"missing {path}")
    places, scale = endpoint_places(listing, timed_def, masters, LIMIT_PS)
    points = [(origin_x + step * int(cluster[1:3]), origin_y + step * int(cluster[5:7]), cluster)
              for cluster in clusters]
    if not points:
        raise CannotCheck("the layout has no cluster")
    um = 1.0 / scale
    worst = (-1.0, "")
    for endpoint, slack, x, y in places:
        x, y = x * um, y * um
        distance, cluster = min((max(abs(x - px), abs(y - py)), cluster) for px, py, cluster in points)
        where = f"{endpoint} ({slack:.1f} ps) at ({x:.3f}, {y:.3f})"
        if distance > worst[0]:
            worst = (distance, f"{where}, cluster {cluster}")
        if distance > step / 2 + 1e-6:
            problems.append(f"endpoint {where} is {distance:.2f} um in x or y from the nearest point with a cluster "
                            f"({cluster}), more than {step / 2:g} um")
    figures.append(f"{len(places)} endpoints under {LIMIT_PS:g} ps in {listing}, each within {worst[0]:.2f} um in x "
                   f"and y of a point with a cluster, largest {worst[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--map", type=Path, help="spare map; default: spare_map.tsv beside the DEF")
    parser.add_argument("--chains", type=Path, default=Path("build/place/scan_chains.json"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--used", type=Path, help="spares that a metal-only change uses, one instance a line "
                        "(first field; # lines and the header 'instance' are skipped)")
    parser.add_argument("--settings", type=Path, help="settings file of a derivative's outline")
    parser.add_argument("--grid-rules", type=Path, metavar="ENDPOINTS",
                        help="also hold the grid to the core and the endpoints of this endpoint_slack.tsv")
    args = parser.parse_args()
    if args.settings:
        plan.apply_settings(args.settings)
    map_path = args.map or args.def_file.parent / "spare_map.tsv"
    try:
        for path in (args.def_file, map_path, args.chains, args.kit / "kit.json"):
            if not path.is_file():
                raise CannotCheck(f"missing {path}")
        kit = json.loads((args.kit / "kit.json").read_text())
        masters = read_lef(kit["cell_lef"] + kit["macro_lef"])
        for _, master in CLUSTER:
            if master not in masters:
                raise CannotCheck(f"no LEF for {master}")
        chained = {}
        for chain in json.loads(args.chains.read_text())["chains"]:
            for flop in chain["flops"]:
                chained[flop] = chain["chain"]
        layout = read_def(args.def_file, masters)
        spare_map = read_map(map_path, layout.scale)
        used = set()
        if args.used:
            if not args.used.is_file():
                raise CannotCheck(f"missing {args.used}")
            for line in args.used.read_text().splitlines():
                fields = line.split("\t")
                if line.strip() and not line.startswith("#") and fields[0] != "instance":
                    used.add(fields[0].strip())
            if not used:
                raise CannotCheck(f"{args.used} lists no spare")

        problems = []
        notes = []
        spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
        clusters = collections.defaultdict(dict)
        for name, component in spares.items():
            match = SPARE_CELL.match(name)
            if not match or match[2] not in dict(CLUSTER):
                problems.append(f"{name} is not a spare cell name of the plan")
            elif component[1] is not None:
                clusters[match[1]][match[2]] = (name, component)
        if not spares and not spare_map:
            problems.append("the layout has no spare cell and the map lists none")
        check_map(layout, masters, spares, spare_map, problems)
        kinds, gaps = check_clusters(layout, masters, clusters, problems, notes)
        check_places(layout, masters, spares, problems)
        check_ties(layout, masters, clusters, used, problems)
        check_used(layout, masters, spares, spare_map, used, problems)
        per_clock, stub = check_flops(layout, masters, clusters, chained, problems, notes)
        figures = []
        if args.grid_rules:
            check_span(problems, figures)
            check_row_reach(layout, clusters, problems, figures)
            check_endpoint_reach(masters, clusters, args.grid_rules, problems, figures)
    except (CannotCheck, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_spares: FAIL (cannot check: {type(error).__name__}: {error})")
        return 2

    for line in notes:
        print(f"NOTE: {line}")
    for line in figures:
        print(f"GRID: {line}")
    for line in problems:
        print(f"FAIL: {line}")
    clocks = ", ".join(f"{per_clock[port]} on {port}" for port in CLOCK_PORTS)
    cells = sum(len(members) for members in clusters.values())
    summary = (f"{len(clusters)} clusters, {kinds['main']} main and {kinds['dense']} dense, {cells} cells, "
               f"{sum(per_clock.values())} flops ({clocks}), {gaps} gaps between the cells of a cluster, "
               f"every spare flop within {stub:.1f} um of a flop on its leaf, {len(used)} used and the rest tied")
    if problems:
        print(f"check_spares: FAIL ({len(problems)} {'problem' if len(problems) == 1 else 'problems'}; {summary})")
        return 1
    print(f"check_spares: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
