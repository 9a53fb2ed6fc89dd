#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
SCENES = ("func_SS", "func_FF", "shift_SS", "shift_FF")
NO_MATCH = re.compile(r"\b(not found|does nothing|matches nothing)\b", re.I)
SLACK = re.compile(r"^slack (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")


class CannotCheck(Exception):
    pass


def read_pending(path):
    # Rows "KEY  reason"; keys with a colon are sign-off's own and are left to it.
    rows = {}
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if ":" in parts[0]:
            continue
        if len(parts) < 2:
            raise CannotCheck(f"{path} line {number}: '{parts[0]}' has no reason")
        rows[parts[0]] = parts[1]
    return rows


def last_number(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise CannotCheck(f"no line for {what} in the log")
    return found[-1]


def check(stage):
    log_path = stage / "log.txt"
    if not log_path.is_file():
        raise CannotCheck(f"missing {log_path}")
    log = log_path.read_text(errors="replace")
    items = []

    # CONSTRAINTS THAT MATCH NOTHING
    blocks = re.findall(r"^constraints: reading (\S+)\n(.*?)^constraints: end$", log, re.M | re.S)
    if len({name for name, _ in blocks}) < len(MODES):
        raise CannotCheck("the log does not show both constraint files being read")
    for name, block in blocks:
        for line in block.splitlines():
            if re.match(r"\[(WARNING|ERROR)", line) and NO_MATCH.search(line):
                items.append(("route.sdc", f"{name}: {line.strip()}"))

    # UNCONSTRAINED ENDPOINTS
    for mode in MODES:
        path = stage / f"check_setup_{mode}.txt"
        if not path.is_file():
            raise CannotCheck(f"missing {path}")
        text = path.read_text()
        count = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", text)
        if count:
            pins = re.findall(r"^\s+(\S+)$", text.split(count[0], 1)[1], re.M)
            items.append((f"route.unconstrained.{mode}", f"{count[1]} unconstrained endpoints, such as "
                          f"{', '.join(pins[:3])}"))
        for other in re.findall(r"^Warning: (.*)$", text, re.M):
            if "unconstrained" not in other:
                print(f"note: {mode}: {other}")

    # MACROS, SUPPLIES AND ROUTES
    illegal = int(last_number(log, r"^layout check: \d+ macros, (\d+) illegal$", "macros"))
    if illegal:
        names = re.findall(r"^illegal macro (.*)$", log, re.M)
        items.append(("route.macros", f"{illegal} illegal macros: {'; '.join(names[:3])}"))
    supplies = int(last_number(log, r"^layout check: (\d+) supply pins unconnected$", "supplies"))
    if supplies:
        items.append(("route.supply", f"{supplies} supply pins unconnected"))
    unrouted = int(last_number(log, r"^layout check: \d+ nets routed, (\d+) unrouted$", "routes"))
    if unrouted:
        items.append(("route.unrouted", f"{unrouted} nets unrouted"))

    # ROUTER RULES
    drc = stage / "drc.rpt"
    if not drc.is_file():
        raise CannotCheck(f"missing {drc}")
    markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", drc.read_text())
    if drc.read_text().count("violation type") != len(markers):
        raise CannotCheck(f"{drc}: unreadable marker")
    if markers:
        kinds = {}
        for kind, sources, box in markers:
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        items.append(("route.drc", f"{len(markers)} router markers ({summary}), first at {markers[0][2]}"))

    # SLACK
    last = {}
    for line in log.splitlines():
        match = SLACK.match(line)
        if match:
            last[match[2]] = match
    missing = [scene for scene in SCENES if scene not in last]
    if missing:
        raise CannotCheck(f"no slack for {', '.join(missing)}")
    for scene in SCENES:
        match = last[scene]
        setup, hold = float(match[3]), float(match[5])
        if setup < 0:
            items.append((f"route.setup.{scene}", f"setup WNS {setup:.2f} ps, TNS {float(match[4]):.2f} ps ({match[1]})"))
        if hold < 0:
            items.append((f"route.hold.{scene}", f"hold WNS {hold:.2f} ps, TNS {float(match[6]):.2f} ps ({match[1]})"))
        print(f"slack {scene}: setup {setup:.2f} ps, hold {hold:.2f} ps")
    print(f"layout: {illegal} illegal macros, {supplies} open supply pins, {unrouted} unrouted nets, {len(markers)} router markers")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", type=Path, help="folder of the routed stage: log.txt, check_setup_*.txt, drc.rpt")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    try:
        pending = read_pending(args.pending)
        items = check(args.stage)
    except (CannotCheck, OSError, ValueError) as error:
        print(f"check_route: FAIL (cannot check: {error})")
        return 2
    failures = 0
    waiting = 0
    used = set()
    for key, text in items:
        listed = [pattern for pattern in pending if fnmatch.fnmatchcase(key, pattern)]
        used.update(listed)
        if listed:
            print(f"PENDING {key}: {text} ({pending[listed[0]]})")
            waiting += 1
        else:
            print(f"FAIL {key}: {text}")
            failures += 1
    stale = [key for key in pending if key.startswith("route.") and key not in used]
    for key in stale:
        print(f"FAIL {key}: listed in {args.pending} but nothing fails under it; remove the row")
    failures += len(stale)
    print(f"check_route: {'FAIL' if failures else 'PASS'} ({len(items)} items found, {waiting} of them pending)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
