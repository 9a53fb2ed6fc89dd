#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Endpoints by group, from the listing of endpoint_slack.tcl. Groups follow the path record's, with the
# register file's counters apart from the rest of the APB group.
GROUPS = [
    ("counters", "Register file counters"),
    ("other", "Other core paths"),
    ("lane_ports", "Lane outputs and ready"),
    ("scheduler", "Scheduler (grant loop)"),
    ("bank_read", "Bank read to crossbar and lane"),
    ("port_inputs", "Port inputs"),
    ("apb", "APB crossings and registers"),
    ("gating", "Clock gate enables"),
]
BINS = [(None, 0.0), (0.0, 20.0), (20.0, 50.0), (50.0, 101.0)]

COUNTER = re.compile(r"u_register_file\.g_(port|lane)\[\d\]\.")
APB_UNIT = re.compile(r"(u_apb_bridge|u_register_file)\.")
BANK_READ = re.compile(r"g_port\[\d\]\.u_port\.g_bank\[\d\]\.(u_ram\.u_macro$|u_control\.read_register\[)")


def unit(name):
    return re.sub(r"/[A-Z0-9_]+$", "", name)


def group_of(start, end):
    start_port = "/" not in start and "." not in start
    end_port = "/" not in end and "." not in end
    start_cell, end_cell = unit(start), unit(end)
    if end.endswith("/ENA") or end.endswith("/SE"):
        return "gating"
    if COUNTER.match(end_cell) and COUNTER.match(start_cell):
        return "counters"
    if start_port and re.match(r"port\d_", start):
        return "port_inputs"
    if (start_port and re.match(r"lane\d_", start)) or (end_port and re.match(r"lane\d_", end)):
        return "lane_ports"
    if (start_port and start.startswith("apb_")) or (end_port and end.startswith("apb_")) \
            or APB_UNIT.match(start_cell) or APB_UNIT.match(end_cell):
        return "apb"
    if start_cell.startswith("u_scheduler.") or end_cell.startswith("u_scheduler."):
        return "scheduler"
    if end_cell.startswith("u_crossbar.") or start_cell.startswith("u_crossbar.") or BANK_READ.match(start_cell):
        return "bank_read"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", type=Path)
    parser.add_argument("--worst", type=int, default=3, help="worst endpoints shown for each group")
    args = parser.parse_args()

    rows = list(csv.DictReader(args.listing.open(), delimiter="\t"))
    if not rows:
        sys.exit(f"slack_groups: {args.listing} lists no endpoint")
    members = {group: [] for group, _ in GROUPS}
    for row in rows:
        members[group_of(row["startpoint"], row["endpoint"])].append(row)

    header = ["group", "WNS ps", "TNS ps", "failing"] + [f"{low:g} to {high:g}" for low, high in BINS[1:]]
    print("\t".join(header))
    for group, label in GROUPS:
        slacks = sorted(float(row["slack_ps"]) for row in members[group])
        failing = [slack for slack in slacks if slack < 0]
        counts = [sum(1 for slack in slacks if low <= slack < high) for low, high in BINS[1:]]
        worst = f"{slacks[0]:.1f}" if slacks else "-"
        print("\t".join([label, worst, f"{sum(failing):.1f}", str(len(failing))] + [str(count) for count in counts]))
    total = [float(row["slack_ps"]) for row in rows]
    print(f"all\t{min(total):.1f}\t{sum(s for s in total if s < 0):.1f}\t{sum(1 for s in total if s < 0)}")
    for group, label in GROUPS:
        for row in sorted(members[group], key=lambda row: float(row["slack_ps"]))[:args.worst]:
            print(f"worst\t{group}\t{row['slack_ps']}\t{row['startpoint']}\t{row['endpoint']}")


if __name__ == "__main__":
    main()
