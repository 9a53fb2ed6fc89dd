#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
              "set_case_analysis", "set_clock_groups")
OBJECT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to")
NEIGHBOURS = {"port": "port<p>_* (FEC decoders)", "lane": "lane<l>_* (reassembly engine)", "apb": "apb_*",
              "scan": "scan_in, scan_out", "reset": "rst_core_n, rst_apb_n"}
LINE_WIDTH = 110


class CannotResolve(Exception):
    pass


def words(text):
    # Top-level Tcl words; brackets and braces keep their content together.
    found, depth, current = [], 0, ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise CannotResolve(f"unbalanced brackets in '{text[:80]}'")
    if current:
        found.append(current)
    return found


def names(word):
    # Object names of a [get_*] call or a [list ...] of them; lib cells lose their library.
    kinds = re.findall(r"get_(clocks|ports|pins|lib_cells|cells|nets)\s+(?:-\S+\s+)*(\{[^}]*\}|\S+?)\]", word)
    if not kinds:
        return None
    found = set()
    for kind, value in kinds:
        for name in value.strip("{}").split():
            found.add(name.split("/")[-1] if kind == "lib_cells" else name)
    return frozenset(found)


class Statement:
    def __init__(self, text, line=0, comment=(), section=""):
        self.text, self.line, self.comment, self.section = text, line, list(comment), section
        parts = words(text)
        self.command, self.flags, self.values, self.objects, self.options = parts[0], set(), [], {}, {}
        rest = iter(parts[1:])
        for word in rest:
            if word in OBJECT_OPTIONS:
                self.objects[word] = names(next(rest))
            elif word in ("-clock", "-reference_pin", "-lib_cell", "-pin", "-name", "-period", "-waveform",
                          "-input_transition_rise", "-input_transition_fall", "-library"):
                self.options[word] = next(rest)
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                self.flags.add(word)
            elif re.fullmatch(r"-?[\d.]+(e-?\d+)?", word):
                self.values.append(float(word))
            else:
                self.objects["objects"] = names(word) if names(word) is not None else frozenset([word])

    def explains(self, other):
        # A source statement explains a written one that shares objects with it in every role, since the timer
        # merges some statements and splits others.
        if self.command != other.command or self.values != other.values:
            return False
        if self.flags - {"-cell_delay", "-net_delay", "-add_delay"} - other.flags:
            return False
        if set(self.objects) != set(other.objects):
            return False
        return all(value is not None and other.objects[key] is not None and value & other.objects[key]
                   for key, value in self.objects.items())


def read_source(path):
    # Each statement keeps the comment lines above it, which also serve the statements that follow it
    # without a blank line, and the capitals label of its section.
    statements, comment, section, pending, after = [], [], "", "", False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if pending:
            pending += " " + stripped
        elif stripped.startswith("#"):
            text = stripped.lstrip("#").strip()
            if after:
                comment, after = [], False
            if text and text == text.upper() and re.search(r"[A-Z]{3}", text):
                section, comment = text, []
            else:
                comment.append(text)
            continue
        elif not stripped:
            comment, after = [], False
            continue
        else:
            pending = stripped
        if pending.count("[") + pending.count("{") > pending.count("]") + pending.count("}"):
            continue
        text, pending = pending, ""
        command = text.split()[0]
        if command in EXCEPTIONS or command == "set_timing_derate" or (command == "set_input_delay" and "$" not in text):
            try:
                statements.append(Statement(text, number, comment, section))
            except (CannotResolve, StopIteration):
                pass
        after = True
    return statements


def read_written(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    statements = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        statements.append(Statement(line))
    return statements


def read_arrivals(path):
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise CannotResolve(f"{path} lists no reference register")
    return {row["pin"]: {"max": float(row["max_rise"]), "min": float(row["min_rise"])} for row in rows}


def port_list(ports, order):
    missing = sorted(set(ports) - set(order))
    if missing:
        raise CannotResolve(f"ports not in the pin order: {', '.join(missing[:5])}")
    ordered = sorted(ports, key=order.get)
    lines, current = [], ""
    for port in ordered:
        if current and len(current) + len(port) + 1 > LINE_WIDTH - 4:
            lines.append(current)
            current = ""
        current = f"{current} {port}" if current else port
    lines.append(current)
    if len(lines) == 1:
        return f"[get_ports {{{lines[0]}}}]"
    return "[get_ports {" + "\n    ".join(lines) + "}]"


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def resolve(written, source, arrivals, order, groups, args):
    known = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
             "set_input_delay", "set_output_delay", "set_timing_derate", *EXCEPTIONS}
    unknown = sorted({statement.command for statement in written} - known)
    if unknown:
        raise CannotResolve(f"no rule for {', '.join(unknown)} in {args.written}")
    out = [f"# Generated by flow/resolve_sdc.py from {args.source}, as read on the routed layout with the hand-off",
           f"# parasitics at {args.corner}.",
           "# Units are those of the ASAP7 Liberty: ps and fF.", ""]

    # CLOCKS
    out += ["# CLOCKS"]
    out += [statement.text for statement in written if statement.command in ("create_clock", "set_clock_uncertainty")]
    out += [statement.text for statement in written if statement.command == "set_propagated_clock"]
    out.append("")

    # EXCEPTIONS AND DERATES, WITH THEIR REASONS
    def explained(statement):
        reasons = [line for match in source if match.explains(statement) for line in match.comment]
        matches = [match for match in source if match.explains(statement)]
        return matches, list(dict.fromkeys(reasons))

    def section_of(statements, title):
        lines, last, said = [], None, []
        keyed = []
        for index, statement in enumerate(statements):
            matches, reasons = explained(statement)
            if statement.command in EXCEPTIONS and not reasons:
                raise CannotResolve(f"no reason found in {args.source} for '{statement.text[:100]}'")
            keyed.append((matches[0].line if matches else 0, index, statement, matches, reasons))
        for _, _, statement, matches, reasons in sorted(keyed, key=lambda item: item[:2]):
            label = matches[0].section if matches else title
            if label != last:
                lines += ["", f"# {label}"] if lines else [f"# {label}"]
                last = label
            if reasons != said:
                lines += [f"# {reason}" for reason in wrap(" ".join(reasons))]
                said = reasons
            lines.append(re.sub(r"get_lib_cells \{\S+/", "get_lib_cells {*/", statement.text))
        return lines + [""]

    out += section_of([s for s in written if s.command == "set_case_analysis"], "MODE")
    out += section_of([s for s in written if s.command == "set_timing_derate"], "DERATES")

    # DRIVERS AND LOADS
    out.append("# DRIVERS AND LOADS")
    out += grouped([s for s in written if s.command in ("set_driving_cell", "set_load")], order)
    out.append("")

    # PORT BUDGETS
    out += budgets([s for s in written if s.command in ("set_input_delay", "set_output_delay")], source, arrivals,
                   order, groups, args)

    out += section_of([s for s in written if s.command in EXCEPTIONS and s.command != "set_case_analysis"],
                      "EXCEPTIONS")
    return "\n".join(out).rstrip("\n") + "\n"


def wrap(text):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + len(word) + 3 > LINE_WIDTH:
            lines.append(current)
            current = ""
        current = f"{current} {word}" if current else word
    return lines + ([current] if current else [])


def grouped(statements, order, resolved=None, neighbours=None):
    # One command for every set of ports that share the same options.
    groups = {}
    for statement in statements:
        ports = statement.objects.get("objects")
        if ports is None:
            raise CannotResolve(f"no ports in '{statement.text[:100]}'")
        head = resolved(statement) if resolved else " ".join(words(statement.text)[:-1])
        for port in ports:
            groups.setdefault((neighbours.get(port, "other") if neighbours else "", head), set()).add(port)

    def rank(item):
        (_, head), ports = item
        return min(order[port] for port in ports), head.split()[0], "-min" in head, head
    return [f"{head} {port_list(ports, order)}" for (_, head), ports in sorted(groups.items(), key=rank)]


def budgets(statements, source, arrivals, order, groups, args):
    clocks = {}

    def resolved(statement):
        # Input delays add the reference register's clock arrival and output delays take it off, the late
        # arrival for -max and the early one for -min, as the timer counts a reference pin.
        reference = statement.options.get("-reference_pin")
        side = {"-max": "max", "-min": "min"}
        sides = [side[flag] for flag in statement.flags if flag in side]
        if len(sides) > 1 or (reference and not sides) or not statement.values:
            raise CannotResolve(f"expected one of -min and -max and a value in '{statement.text[:100]}'")
        value = statement.values[0]
        clock = re.sub(r"\[get_clocks \{?([^}\]]+)\}?\]", r"\1", statement.options["-clock"])
        if reference:
            pin = names(reference)
            pin = next(iter(pin)) if pin else ""
            if pin not in arrivals:
                raise CannotResolve(f"no clock arrival for the reference pin {pin}")
            arrival = arrivals[pin][sides[0]]
            value += arrival if statement.command == "set_input_delay" else -arrival
            clocks.setdefault(clock, set()).add(pin)
        flags = "".join(f" {flag}" for flag in ("-max", "-min") if flag in statement.flags)
        return f"{statement.command} {number(value)} -clock {clock}{flags}"

    if any(flag.startswith("-clock_fall") or "-network_latency_included" in flag
           for statement in statements for flag in statement.flags):
        raise CannotResolve("a port delay against a falling clock edge or with latency included")
    lines = grouped(statements, order, resolved, groups)
    out = ["# PORT BUDGETS",
           "# Every delay counts from the clock edge at the block's own clock pin. The budgets of the project's",
           "# constraints count from the mean clock arrival at our registers, so each delay below holds the",
           f"# budget plus that arrival at {args.corner}, taken at the register nearest the mean:"]
    for clock, pins in sorted(clocks.items()):
        for pin in sorted(pins):
            out.append(f"#   {clock}: {arrivals[pin]['max']:.2f} ps late (for -max), {arrivals[pin]['min']:.2f} ps "
                       f"early (for -min), at {pin}")
    labelled = {}
    for line in lines:
        first = re.search(r"\[get_ports \{([^\s}]+)", line)[1]
        labelled.setdefault(groups.get(first, "other"), []).append(line)
    first_port = re.compile(r"\[get_ports \{([^\s}]+)")
    for group, members in sorted(labelled.items(),
                                 key=lambda item: min(order[first_port.search(line)[1]] for line in item[1])):
        out += ["", f"# {NEIGHBOURS.get(group, group)}"]
        reasons = [line for statement in source if statement.command == "set_input_delay"
                   for line in statement.comment if statement.objects.get("objects")
                   and all(groups.get(port) == group for port in statement.objects["objects"])]
        out += [f"# {reason}" for reason in wrap(" ".join(dict.fromkeys(reasons)))]
        out += members
    return out + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", type=Path, required=True, help="write_sdc output of the timing session")
    parser.add_argument("--arrivals", type=Path, required=True, help="clock arrivals at the reference registers")
    parser.add_argument("--source", type=Path, required=True, help="the mode's constraints, for the reasons")
    parser.add_argument("--pins", type=Path, default=Path("floorplan/pin_order.csv"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        for path in (args.written, args.arrivals, args.source, args.pins):
            if not path.is_file():
                raise CannotResolve(f"missing {path}")
        with args.pins.open() as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        order = {row["pin"]: (("north", "west", "east").index(row["edge"]), int(row["order"])) for row in rows}
        groups = {row["pin"]: re.sub(r"\d+$", "", row["group"]) for row in rows}
        source = read_source(args.source)
        written = read_written(args.written)
        arrivals = read_arrivals(args.arrivals)
        text = resolve(written, source, arrivals, order, groups, args)
    except (CannotResolve, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"resolve_sdc: FAIL ({error})")
        return 1
    args.out.write_text(text)
    print(f"resolve_sdc: {args.out} from {args.source} at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
