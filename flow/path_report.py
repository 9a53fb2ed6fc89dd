#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SESSIONS = {"SS_func": "max", "FF_func": "min", "FF_shift": "min"}
GROUPS = {
    "port_inputs": "Port inputs",
    "lane_ports": "Lane outputs and ready",
    "apb": "APB crossings and registers",
    "scheduler": "Scheduler (grant loop)",
    "bank_read": "Bank read to crossbar and lane",
    "other": "Other core paths",
}
STAGES = {
    "bank": "Bank macro or read register to slice register",
    "to_crossbar": "Slice register to crossbar register",
    "to_lane": "Crossbar register to lane",
}
WORST_SETUP = 10
WORST_HOLD = 5

APB_UNIT = re.compile(r"(u_apb_bridge|u_register_file)\.")
BANK_READ = re.compile(r"g_port\[\d\]\.u_port\.g_bank\[\d\]\.(u_ram\.u_macro$|u_control\.read_register\[)")
PIN_LINE = re.compile(r"(?P<numbers>(\s+-?\d+\.\d+|\s+\d+)+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)$")
TEXT_LINE = re.compile(r"(?P<numbers>(\s+-?\d+\.\d+)+)\s+(?P<edge>[\^v]\s+)?(?P<text>[a-z_].*)$")
KNOWN_TEXT = re.compile(r"clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock uncertainty"
                        r"|clock reconvergence pessimism|(input|output) external delay|library (setup|hold) time"
                        r"|data (arrival|required) time|max_delay|min_delay|slack \((MET|VIOLATED)\)")


class CannotCheck(Exception):
    pass


class TimingPath:
    def __init__(self, source):
        self.source = source
        self.lines = []
        self.start = self.end = None
        self.start_port = self.end_port = False
        self.path_group = self.path_type = None
        self.pins = []              # (numbers, pin, line index) of the data path, launch point first
        self.arrival = self.slack = None
        self.launch_clock_line = self.capture_clock_line = self.check_line = None
        self.arrival_line = self.slack_line = None

    def key(self):
        return (self.start, self.end, self.path_type, self.slack)


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def group_of(path):
    start = "" if path.start_port else path.start
    end = "" if path.end_port else path.end
    if path.start_port and re.match(r"port\d_", path.start):
        return "port_inputs"
    if (path.start_port and re.match(r"lane\d_", path.start)) or (path.end_port and re.match(r"lane\d_", path.end)):
        return "lane_ports"
    if (path.start_port and path.start.startswith("apb_")) or (path.end_port and path.end.startswith("apb_")) \
            or APB_UNIT.match(start) or APB_UNIT.match(end):
        return "apb"
    if start.startswith("u_scheduler.") or end.startswith("u_scheduler."):
        return "scheduler"
    if end.startswith("u_crossbar.") or start.startswith("u_crossbar.") or BANK_READ.match(start):
        return "bank_read"
    return "other"


def stage_of(path):
    if path.end.startswith("u_crossbar."):
        return "to_crossbar"
    if path.start.startswith("u_crossbar."):
        return "to_lane"
    return "bank"


def parse_report(report):
    """Every line of the timer's report must be one that this reader knows."""
    if not report.is_file():
        raise CannotCheck(f"missing report {report}")
    paths = []
    path = None
    section = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report} line {number}"
        text = line.strip()
        if text.startswith("Startpoint: "):
            if path is not None and section != "done":
                raise CannotCheck(f"{where}: a path starts before the last one ended")
            path = TimingPath(report.name)
            paths.append(path)
            section = "head"
            name, _, kind = text[len("Startpoint: "):].partition(" ")
            path.start = name
            path.start_port = "input port" in kind
        if path is not None:
            path.lines.append(line.rstrip())
        if not text or (section == "head" and text.startswith("Startpoint: ")):
            continue
        if text == "No paths found." and section in (None, "done"):
            continue
        if path is None or section == "done":
            raise CannotCheck(f"{where}: unparsed line '{text}'")
        if section == "head":
            if text.startswith("Endpoint: "):
                name, _, kind = text[len("Endpoint: "):].partition(" ")
                path.end = name
                path.end_port = "output port" in kind
            elif text.startswith("(") and text.endswith(")"):
                pass
            elif text.startswith("Path Group: "):
                path.path_group = text[len("Path Group: "):]
            elif text.startswith("Path Type: "):
                path.path_type = text[len("Path Type: "):]
            elif text.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                pass
            elif set(text) == {"-"}:
                section = "launch"
            else:
                raise CannotCheck(f"{where}: unparsed line '{text}'")
            continue
        if set(text) == {"-"}:
            if section not in ("capture", "summary"):
                raise CannotCheck(f"{where}: separator out of place")
            continue
        pin = PIN_LINE.match(line)
        label = TEXT_LINE.match(line)
        if pin:
            numbers = [float(value) for value in pin["numbers"].split()]
            if section == "launch":
                path.pins.append((numbers, pin["pin"], len(path.lines) - 1))
            elif section != "capture":
                raise CannotCheck(f"{where}: pin line out of place")
            continue
        if not label or not KNOWN_TEXT.fullmatch(label["text"]):
            raise CannotCheck(f"{where}: unparsed line '{text}'")
        words = label["text"]
        numbers = [float(value) for value in label["numbers"].split()]
        if words == "clock network delay (propagated)" or words == "clock network delay (ideal)":
            if section == "launch":
                path.launch_clock_line = len(path.lines) - 1
            else:
                path.capture_clock_line = len(path.lines) - 1
        elif words == "data arrival time" and section == "launch":
            path.arrival = numbers[-1]
            path.arrival_line = len(path.lines) - 1
            section = "capture"
        elif words.startswith("library "):
            path.check_line = len(path.lines) - 1
        elif words == "data required time" and section == "capture":
            section = "summary"
        elif words.startswith("slack "):
            if section != "summary":
                raise CannotCheck(f"{where}: slack out of place")
            path.slack = numbers[-1]
            path.slack_line = len(path.lines) - 1
            section = "done"
    if path is not None and section != "done":
        raise CannotCheck(f"{report}: the last path ends early (truncated report)")
    for path in paths:
        measure(path)
    return paths


def measure(path):
    where = f"{path.source}, path {short(path.start)} to {short(path.end)}"
    if path.end is None or path.path_type is None or path.arrival is None or path.slack is None or not path.pins:
        raise CannotCheck(f"{where}: incomplete path")
    launch_numbers, launch_pin, _ = path.pins[0]
    launch_instance = launch_pin.rpartition("/")[0]
    cells = wires = 0.0
    depth = 0
    for numbers, pin, _ in path.pins[1:]:
        if len(numbers) == 5:
            cells += numbers[3]
            if pin.rpartition("/")[0] != launch_instance:
                depth += 1
        elif len(numbers) == 3:
            wires += numbers[1]
        else:
            raise CannotCheck(f"{where}: pin line of {len(numbers)} figures at {pin}")
    total = path.arrival - launch_numbers[-1]
    if abs(cells + wires - total) > 0.1 + 0.06 * len(path.pins):
        raise CannotCheck(f"{where}: the delays add to {cells + wires:.1f} ps, not {total:.1f} ps")
    if total <= 0:
        raise CannotCheck(f"{where}: data path of {total:.1f} ps")
    path.depth = depth
    path.wire_share = wires / total


def read_session(folder, check):
    paths = parse_report(folder / "worst.rpt")
    found = {}
    for group in GROUPS:
        group_paths = parse_report(folder / f"group_{group}.rpt")
        if not any(group_of(path) == group for path in group_paths):
            raise CannotCheck(f"{folder.name}: the queries of group {group} found no path of that group")
        paths += group_paths
    for path in paths:
        if path.path_type != check:
            raise CannotCheck(f"{folder.name}/{path.source}: a {path.path_type} path in a {check} session")
        found.setdefault(path.key(), path)
    paths = sorted(found.values(), key=lambda path: path.slack)
    worst = sorted((path for path in paths if path.source == "worst.rpt"), key=lambda path: path.slack)
    groups = {}
    for group in GROUPS:
        members = [path for path in paths if group_of(path) == group]
        if not members:
            raise CannotCheck(f"{folder.name}: no path in group {group}")
        groups[group] = members
    return worst, groups


# REPORT
def literal(name):
    return f"``{short(name)}``"


def slack_text(value):
    return f"{value:+.1f}"


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


PATH_HEADERS = ["Start point", "End point", "Depth", "Wire share", "Slack"]
PATH_WIDTHS = [30, 30, 6, 6, 8]


def path_row(path):
    share = f"{100 * path.wire_share:.0f}%"
    return [literal(path.start), literal(path.end), str(path.depth), share, slack_text(path.slack)]


def excerpt(path):
    pins = [index for _, _, index in path.pins]
    keep = [0, path.lines.index(next(line for line in path.lines if line.startswith("Endpoint: ")))]
    if path.launch_clock_line is not None:
        keep.append(path.launch_clock_line)
    keep += [index for index, line in enumerate(path.lines) if re.search(r"external delay$|max_delay$", line)]
    keep += pins[:2] + pins[-2:] + [path.arrival_line]
    if path.capture_clock_line is not None:
        keep.append(path.capture_clock_line)
    if path.check_line is not None:
        keep.append(path.check_line)
    keep.append(path.slack_line)
    lines = ["::", ""]
    last = None
    for index in sorted(set(keep)):
        if last is not None and index > last + 1 and last in pins and index in pins:
            lines.append("    ...")
        lines.append("  " + path.lines[index])
        last = index
    return lines + [""]


def write_report(sessions, out):
    worst_setup, setup_groups = sessions["SS_func"]
    if len(worst_setup) < WORST_SETUP:
        raise CannotCheck(f"only {len(worst_setup)} setup paths in SS_func/worst.rpt")
    hold = {mode: sessions[f"FF_{mode}"] for mode in ("func", "shift")}
    lines = [
        ".. Generated by make path-report (flow/path_report.py and flow/path_report.tcl). Do not edit by hand.",
        "",
        "Limiting paths of the final layout",
        "==================================",
        "",
        "The final layout was extracted once in openroad and timed there by ``make path-report``, one session",
        "for each corner and mode: SS for setup in func, FF for hold in func and in shift. Each session reads the",
        "mode's constraints with their derates and uncertainties and propagates the clocks. Times are in ps.",
        "A path's depth counts the cells between its launch and capture points, buffers included. Its wire",
        "share is the part of its data path delay, from the start point to the capture pin, spent in nets. That",
        "is the RC delay from each driver to its load, so a long net's capacitance shows in its driver's delay.",
        "",
        "Paths are grouped by the names of their start and end points. A path that fits two groups goes to",
        "the first in this order:",
        "",
    ]
    lines += table(["Group", "Paths"], [
        [GROUPS["port_inputs"], "from a ``port<p>_*`` pin"],
        [GROUPS["lane_ports"], "to a ``lane<l>_*`` output, or from ``lane<l>_ready``"],
        [GROUPS["apb"], "from or to ``u_apb_bridge``, ``u_register_file`` or an ``apb_*`` pin"],
        [GROUPS["scheduler"], "from or to ``u_scheduler``"],
        [GROUPS["bank_read"], "from a line bank macro or its read register (``g_port[p].u_port.g_bank[b]``), "
                              "or from or to ``u_crossbar``"],
        [GROUPS["other"], "every other path, mostly within ``g_port[p]`` and ``g_lane[l]``"],
    ], [30, 70])

    # SETUP
    lines += ["Setup at SS in func", "-------------------", "",
              "The worst setup path of each group:", ""]
    rows = []
    for group, label in GROUPS.items():
        rows.append([label] + path_row(setup_groups[group][0]))
    lines += table(["Group"] + PATH_HEADERS, rows, [18] + PATH_WIDTHS)

    lines += ["The read pipeline from the banks to the lanes, by stage:", ""]
    rows = []
    for stage, label in STAGES.items():
        members = [path for path in setup_groups["bank_read"] if stage_of(path) == stage]
        if not members:
            raise CannotCheck(f"SS_func: no path in the read stage '{label}'")
        rows.append([label] + path_row(members[0]))
    lines += table(["Stage"] + PATH_HEADERS, rows, [18] + PATH_WIDTHS)

    lines += [f"The {WORST_SETUP} worst setup paths, one for each end point:", ""]
    rows = [[str(rank), GROUPS[group_of(path)]] + path_row(path)
            for rank, path in enumerate(worst_setup[:WORST_SETUP], 1)]
    lines += table(["", "Group"] + PATH_HEADERS, rows, [3, 15] + PATH_WIDTHS)

    # HOLD
    lines += ["Hold at FF", "----------", "", "The worst hold slack of each group:", ""]
    rows = []
    for group, label in GROUPS.items():
        worst = {mode: hold[mode][1][group][0] for mode in hold}
        rows.append([label, literal(worst["func"].start), literal(worst["func"].end),
                     slack_text(worst["func"].slack), slack_text(worst["shift"].slack)])
    lines += table(["Group", "Start point (func)", "End point (func)", "func", "shift"], rows, [18, 33, 33, 8, 8])
    for mode in hold:
        paths = hold[mode][0]
        if len(paths) < WORST_HOLD:
            raise CannotCheck(f"only {len(paths)} hold paths in FF_{mode}/worst.rpt")
        lines += [f"The {WORST_HOLD} worst hold paths in {mode}:", ""]
        rows = [[GROUPS[group_of(path)]] + path_row(path) for path in paths[:WORST_HOLD]]
        lines += table(["Group"] + PATH_HEADERS, rows, [18] + PATH_WIDTHS)

    # EXCERPTS
    lines += ["Timer excerpts", "--------------", "",
              "Lines of the timer's own reports, trimmed, for the worst setup path of each group at SS in func and",
              "the worst hold path of each mode at FF.", ""]
    for group, label in GROUPS.items():
        lines += [label, "~" * len(label), ""] + excerpt(setup_groups[group][0])
    for mode in hold:
        label = f"Hold in {mode}"
        lines += [label, "~" * len(label), ""] + excerpt(hold[mode][0][0])
    text = "\n".join(lines).rstrip() + "\n"
    partial = out.with_suffix(".partial")
    partial.write_text(text)
    partial.replace(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with one subfolder of reports for each session")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        sessions = {name: read_session(args.folder / name, check) for name, check in SESSIONS.items()}
        write_report(sessions, args.out)
    except (CannotCheck, OSError) as error:
        print(f"path_report: FAIL (cannot check: {error})")
        return 2
    worst, groups = sessions["SS_func"]
    for group, label in GROUPS.items():
        path = groups[group][0]
        print(f"{label:32} {slack_text(path.slack):>8} ps  depth {path.depth:3}  wire {100 * path.wire_share:3.0f}%  "
              f"{short(path.start)} -> {short(path.end)}")
    for mode in ("func", "shift"):
        path = sessions[f"FF_{mode}"][0][0]
        print(f"hold FF {mode:24} {slack_text(path.slack):>8} ps  {short(path.start)} -> {short(path.end)}")
    print(f"path_report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
