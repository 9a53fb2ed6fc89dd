#!/usr/bin/env python3
"""Depth of the clk_core tree at each sink, with the clock check's arrivals.

Reads the branches that flow/clock_depth.tcl writes and the pin arrivals of the clock check
(pins_SS_func.tsv), and reports the sinks by depth and the latest sink's branch stage by stage.
A report, not a check: it passes or fails nothing, but stops when a pin has no arrival.
"""
import argparse
import csv
import statistics
import sys
from collections import defaultdict


def read_arrivals(path):
    late = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["clock"] == "clk_core":
                late[row["pin"]] = float(row["late"])
    return late


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("branches", help="clock_depth.tcl's output")
    parser.add_argument("--arrivals", required=True, help="the clock check's pins_SS_func.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    late = read_arrivals(args.arrivals)
    by_depth = defaultdict(list)
    by_tap = defaultdict(lambda: defaultdict(int))
    latest = None
    with open(args.branches) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            pin = row["sink"]
            if pin not in late:
                sys.exit(f"clock_depth: sink {pin} has no arrival in {args.arrivals}")
            branch = row["branch"].split(",") if row["branch"] else []
            by_depth[int(row["depth"])].append(late[pin])
            # The second cell of a branch is the trunk's tap, below which the tree builder balances.
            by_tap[branch[1] if len(branch) > 1 else "(none)"][int(row["depth"])] += 1
            if latest is None or late[pin] > latest[1]:
                latest = (pin, late[pin], branch)
    if latest is None:
        sys.exit(f"clock_depth: no sink in {args.branches}")

    total = sum(len(v) for v in by_depth.values())
    lines = [f"clk_core at SS, func: {total} sinks; depth counts buffers, inverters and clock gates from the port",
             "depth  sinks  share   late mean  late max (ps)"]
    for depth in sorted(by_depth):
        values = by_depth[depth]
        lines.append(f"{depth:5d}  {len(values):5d}  {100.0 * len(values) / total:5.1f}%  "
                     f"{statistics.mean(values):9.1f}  {max(values):8.1f}")
    lines.append("sinks by depth below each tap of the trunk")
    for tap in sorted(by_tap):
        counts = ", ".join(f"{count} at {depth}" for depth, count in sorted(by_tap[tap].items()))
        lines.append(f"  {tap}: {counts}")
    lines.append(f"latest sink {latest[0]} at {latest[1]:.1f} ps, depth {len(latest[2])}:")
    before = 0.0
    for pin in latest[2] + [latest[0]]:
        if pin not in late:
            sys.exit(f"clock_depth: branch pin {pin} has no arrival in {args.arrivals}")
        lines.append(f"  {pin:60s} {late[pin]:7.1f} ps  (+{late[pin] - before:.1f})")
        before = late[pin]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
