#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as plan  # noqa: E402
from check_floorplan import read_lef  # noqa: E402
from check_spares import CLUSTER, LIMIT_PS, PORT, CannotCheck, box_of, endpoint_places, read_def, unescape  # noqa: E402

LATTICE_STEP = 10.0             # um; main points every second step
KEEP_PS = 100.0                 # a dense point stays while an endpoint there is under this
SEARCH_STEP = 0.054             # um, first pass over the origins; the ends of the passing range are then bisected
GRID_COLUMNS = ["cluster", "kind", "basis"]


def fail(message):
    print(f"derive_spare_grid: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_round(value):
    # The spare stage rounds half away from zero, as Tcl does.
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def cluster_name(k, l):
    return f"x{k:02d}_y{l:02d}"


# FREE RUNS
# The obstacles of the spare stage: fixed cells, macros with their row keep-out, placement blockages and the
# pin channel between the two banks of a port. Logic cells give way to the legalizer, so they do not count.
class Rows:
    def __init__(self, layout, masters, cluster_width):
        halo_x, halo_y = (round(value * layout.scale) for value in plan.ROW_HALO)
        obstacles = list(layout.blockages)
        banks = collections.defaultdict(list)
        for instance, component in layout.components.items():
            if component[1] is None:
                continue
            box = box_of(component, masters, layout.scale)
            kind = masters[component[0]]["class"]
            if kind not in ("BLOCK", "CORE WELLTAP", "ENDCAP"):
                fail(f"{unescape(instance)} ({component[0]}) is placed, and only taps and macros may be")
            if kind == "BLOCK":
                obstacles.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
                port = PORT.search(instance)
                if component[0] == plan.BANK and port:
                    banks[int(port[1])].append(box)
            else:
                obstacles.append(box)
        for port, pair in sorted(banks.items()):
            if len(pair) != 2:
                fail(f"port {port} has {len(pair)} banks")
            west, east = sorted(pair)
            obstacles.append((west[2], min(west[1], east[1]), east[0], max(west[3], east[3])))

        self.height = round(plan.ROW_HEIGHT * layout.scale)
        self.cluster_width = cluster_width
        bottom_row = min(row[2] for row in layout.rows)
        blocked = collections.defaultdict(list)
        for left, bottom, right, top in obstacles:
            y = bottom_row + max(0, (bottom - bottom_row) // self.height) * self.height
            while y < top:
                if y + self.height > bottom:
                    blocked[y].append((left, right))
                y += self.height

        # Site centres of every row, and the runs with room for a cluster.
        self.segments = []
        runs = collections.defaultdict(list)
        for _, x, y, _, sites, step in layout.rows:
            self.segments.append((y + self.height // 2, x + step // 2, x + (sites - 1) * step + step // 2))
            cursor, end = x, x + sites * step
            pieces = []
            for left, right in sorted(blocked.get(y, ())):
                if right <= cursor or left >= end:
                    continue
                if left > cursor:
                    pieces.append((cursor, left))
                cursor = max(cursor, right)
            if cursor < end:
                pieces.append((cursor, end))
            runs[y] += [(left, right, x, step) for left, right in pieces if right - left >= cluster_width]
        self.run_ys = sorted(runs)
        self.runs = runs

    def has_room(self, x, y, reach):
        # A cluster centre on the site grid within reach of the point, as the spare stage places it.
        width = self.cluster_width
        first = bisect.bisect_left(self.run_ys, y - reach - self.height)
        for row_y in self.run_ys[first:]:
            centre_y = row_y + self.height // 2
            if centre_y - y > reach:
                break
            if y - centre_y > reach:
                continue
            for left, right, origin, site in self.runs[row_y]:
                low = origin + math.ceil((left - origin) / site) * site
                high = origin + math.floor((right - width - origin) / site) * site
                if high < low:
                    continue
                place_x = min(max(origin + tcl_round((x - width // 2 - origin) / site) * site, low), high)
                if math.hypot(place_x + width / 2 - x, centre_y - y) <= reach:
                    return True
        return False

    def out_of_reach(self, points, reach):
        # The first row position farther than reach in x or in y from every point, or None.
        lines = collections.defaultdict(list)
        for x, y in points:
            lines[y].append(x)
        for centre_y, first, last in self.segments:
            spans = sorted((x - reach, x + reach) for y, xs in lines.items() if abs(y - centre_y) <= reach for x in xs)
            covered = first
            for low, high in spans:
                if low > covered:
                    break
                covered = max(covered, high + 1)
            if covered <= last:
                return covered, centre_y
        return None


# LATTICE
# The fewest main columns, and lines, that stand inside the core with the outer ones within half a main pitch of
# its edges leave a range of origins on each axis. Near macros some main points have no room, so the origin is
# the middle of the range in which the main points with room reach every row position.
def origin_range(low, high, pitch):
    count = math.ceil((high - low) / pitch - 1 - 1e-9) + 1
    span = (count - 1) * pitch
    return max(low, high - pitch // 2 - span), min(low + pitch // 2, high - span), count


def main_points(origin, counts, step):
    return [(origin[0] + 2 * i * step, origin[1] + 2 * j * step) for j in range(counts[1]) for i in range(counts[0])]


def reaches(rows, origin, counts, step):
    kept = [point for point in main_points(origin, counts, step) if rows.has_room(*point, step)]
    return rows.out_of_reach(kept, step) is None


def passing_range(rows, origin, axis, bounds, counts, step, search):
    # The longest run of passing origins in a coarse pass, with its ends bisected to the database unit.
    def passes(value):
        trial = list(origin)
        trial[axis] = value
        return reaches(rows, trial, counts, step)

    samples = list(range(bounds[0], bounds[1], search)) + [bounds[1]]
    runs = []
    for index, value in enumerate(samples):
        if passes(value):
            if runs and runs[-1][1] == index - 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
    if not runs:
        return None
    first, last = max(runs, key=lambda run: run[1] - run[0])
    ends = []
    for inside, outside in ((first, first - 1), (last, last + 1)):
        inside = samples[inside]
        outside = samples[outside] if 0 <= outside < len(samples) else None
        while outside is not None and abs(outside - inside) > 1:
            middle = (inside + outside) // 2
            inside, outside = (middle, outside) if passes(middle) else (inside, middle)
        ends.append(inside)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", type=Path, required=True, help="settings file of the derivative's outline")
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan's DEF: rows, taps and macros")
    parser.add_argument("--endpoints", type=Path, required=True, help="endpoint_slack.tsv of a placement")
    parser.add_argument("--placement", type=Path, help="DEF that the endpoints were timed on; default: beside them")
    parser.add_argument("--previous", type=Path, help="the grid that the run was made on")
    parser.add_argument("--keep-previous", action="store_true",
                        help="keep every dense point of the previous grid that has room, whatever its endpoints")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    plan.apply_settings(args.settings)
    placement = args.placement or args.endpoints.parent / "placed.def"

    try:
        kit = json.loads((args.kit / "kit.json").read_text())
        masters = read_lef(kit["cell_lef"] + kit["macro_lef"])
        floorplan = read_def(args.floorplan, masters)
        places, _ = endpoint_places(args.endpoints, placement, masters, KEEP_PS)
    except (OSError, CannotCheck, KeyError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
    scale = floorplan.scale
    um = 1.0 / scale
    core = [round(value * scale) for value in plan.CORE]
    if min(row[1] for row in floorplan.rows) < core[0] or min(row[2] for row in floorplan.rows) < core[1] or \
            max(row[1] + row[4] * row[5] for row in floorplan.rows) > core[2] or \
            max(row[2] for row in floorplan.rows) >= core[3]:
        fail(f"the rows of {args.floorplan} reach outside the core {list(plan.CORE)} of {args.settings}")
    cluster_width = sum(round(masters[master]["size"][0] * scale) for _, master in CLUSTER)
    rows = Rows(floorplan, masters, cluster_width)
    step = round(LATTICE_STEP * scale)

    # ORIGIN
    x_range = origin_range(core[0], core[2], 2 * step)
    y_range = origin_range(core[1], core[3], 2 * step)
    counts = (x_range[2], y_range[2])
    origin = [(x_range[0] + x_range[1]) // 2, (y_range[0] + y_range[1]) // 2]
    search = round(SEARCH_STEP * scale)
    found = {}
    for axis, bounds in ((0, x_range), (1, y_range)):
        found[axis] = passing_range(rows, origin, axis, bounds[:2], counts, step, search)
        if found[axis] is None:
            kept = [point for point in main_points(origin, counts, step) if rows.has_room(*point, step)]
            where = rows.out_of_reach(kept, step)
            fail(f"no origin in {[value * um for value in bounds[:2]]} um on the {'xy'[axis]} axis lets the main "
                 f"points reach every row position; with {[value * um for value in origin]} the row position "
                 f"({where[0] * um:.3f}, {where[1] * um:.3f}) is out of reach")
        origin[axis] = sum(found[axis]) // 2
        print(f"derive_spare_grid: {'xy'[axis]} origin {origin[axis] * um:.3f} um, the middle of "
              f"{found[axis][0] * um:.3f} to {found[axis][1] * um:.3f} um, where the main points with room reach every "
              f"row position ({bounds[0] * um:.3f} to {bounds[1] * um:.3f} um keep {counts[axis]} main "
              f"{'columns' if axis == 0 else 'lines'} in the core)")
    lattice = (origin[0] * um, origin[1] * um, LATTICE_STEP)
    given = plan.spare_lattice()
    if plan.SPARE_LATTICE is None or any(abs(a - b) > um / 2 for a, b in zip(lattice, given)):
        fail(f"{args.settings} gives the spare lattice {list(given)}, and its core and rows give "
             f"spare_lattice = [{', '.join(f'{value:g}' for value in lattice)}]")

    # MAIN POINTS
    mains = {}
    left_out = collections.defaultdict(list)
    for l in range(0, 2 * counts[1], 2):
        for k in range(0, 2 * counts[0], 2):
            if rows.has_room(origin[0] + k * step, origin[1] + l * step, step):
                mains[(k, l)] = "lattice"
            else:
                left_out[l].append(k)

    # LIMITING ENDPOINTS
    limiting = collections.defaultdict(list)
    near = collections.defaultdict(list)
    for _, slack, x, y in places:
        index = (tcl_round((x - origin[0]) / step), tcl_round((y - origin[1]) / step))
        near[index].append(slack)
        if slack < LIMIT_PS:
            limiting[index].append(slack)
    endpoint_count = sum(len(slacks) for slacks in limiting.values())

    # DENSE POINTS
    # The lattice point nearest to an endpoint is within half a step of it in x and in y. A dense point of the
    # grid that the run was made on stays while an endpoint there keeps less than KEEP_PS, because its own
    # cluster can move such an endpoint across LIMIT_PS, and the grid would then change from run to run.
    previous = set()
    if args.previous:
        lines = args.previous.read_text().splitlines()
        if len(lines) < 2 or lines[1].split("\t") != GRID_COLUMNS:
            fail(f"{args.previous} has not the columns {', '.join(GRID_COLUMNS)}")
        for line in lines[2:]:
            cluster, kind = line.split("\t")[:2]
            if kind == "dense":
                previous.add((int(cluster[1:3]), int(cluster[5:7])))
    dense = {}
    missing = []
    kept = previous if args.keep_previous else previous & set(near)
    for (k, l) in sorted(set(limiting) | kept, key=lambda index: (index[1], index[0])):
        slacks = limiting.get((k, l)) or near.get((k, l))
        if slacks:
            basis = f"{len(slacks)} endpoint{'s' if len(slacks) > 1 else ''} from {min(slacks):.1f} ps"
        else:
            basis = f"no endpoint under {KEEP_PS:g} ps"
        if (k, l) not in limiting:
            basis = f"kept, {basis}"
        if k % 2 == 0 and l % 2 == 0:
            if (k, l) in mains:
                mains[(k, l)] = f"lattice, {basis}"
            else:
                missing.append(f"main point {cluster_name(k, l)} ({basis})")
        elif rows.has_room(origin[0] + k * step, origin[1] + l * step, step // 2):
            dense[(k, l)] = basis
        else:
            missing.append(f"dense point {cluster_name(k, l)} ({basis})")

    # GRID FILE
    grid = mains | dense
    run = f"the derivative's run on {args.previous.name}" if args.previous else "a run of the derivative"
    header = (f"# Generated by flow/derive_spare_grid.py from {args.floorplan.parent.name}/{args.floorplan.name} and "
              f"{args.endpoints.parent.name}/{args.endpoints.name} ({endpoint_count} endpoints under {LIMIT_PS:g} ps) "
              f"of {run}, lattice origin ({lattice[0]:g}, {lattice[1]:g}) um and step {lattice[2]:g} um. Do not edit.")
    lines = [header, "\t".join(GRID_COLUMNS)]
    lines += [f"{cluster_name(k, l)}\t{'main' if (k, l) in mains else 'dense'}\t{grid[(k, l)]}"
              for k, l in sorted(grid, key=lambda index: (index[1], index[0]))]
    args.out.write_text("\n".join(lines) + "\n")

    # SUMMARY
    print(f"derive_spare_grid: {len(mains)} of {counts[0] * counts[1]} main points have a free run within "
          f"{step * um:g} um, {sum(map(len, left_out.values()))} left out:")
    for l, columns in sorted(left_out.items()):
        print(f"  y{l:02d} at {(origin[1] + l * step) * um:.3f} um: "
              f"{' '.join(f'x{k:02d}' for k in columns)}")
    held = sum(1 for index in dense if index not in limiting)
    print(f"derive_spare_grid: {endpoint_count} endpoints under {LIMIT_PS:g} ps at {len(limiting)} lattice points, "
          f"{len(dense) - held} dense and {sum(1 for index in limiting if index in mains)} main; {held} dense points "
          f"of {args.previous} kept with endpoints under {KEEP_PS:g} ps")
    for line in missing:
        print(f"derive_spare_grid: no free run within reach of the {line}")
    print(f"derive_spare_grid: {len(grid)} points, {len(mains)} main and {len(dense)} dense, in {args.out}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
