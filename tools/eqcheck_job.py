#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys


def fail(message):
    print(f"eqcheck_job: {message}", file=sys.stderr)
    sys.exit(1)


def strip_ports(text, ports):
    # The ports stay as wires, so the cells that drove them still connect. A leading comment, such as
    # gatesyn's generated-by line, is passed over.
    header = re.match(r"\s*(?:/\*.*?\*/\s*)*module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    body = ",\n    ".join(names)
    return text[:header.start(1)] + body + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref")
    parser.add_argument("--stages", help="stages folder of the synthesis run, whose hints guide an RTL golden")
    parser.add_argument("--golden-netlist", help="a synthesized netlist as the golden in place of the reference; "
                        "the reference then gives only the macro boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--out", required=True, help="run folder")
    args = parser.parse_args()

    # INPUTS
    # eqcheck refuses paths through links and inputs in its own folder, so every input is copied one
    # folder below the run folder, and every path is resolved.
    run = os.path.realpath(args.out)
    inputs = os.path.join(run, "in")
    if os.path.exists(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    golden = [args.golden_netlist] if args.golden_netlist else []
    for path in [args.netlist, args.reference, args.reference + ".boxes"] + golden + args.liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.golden_netlist is None and (args.stages is None or not os.path.isfile(os.path.join(args.stages, "hints.lec"))):
        fail(f"no hints.lec in {args.stages}")

    def copy_stripped(source, name):
        with open(source) as stream:
            text = stream.read()
        with open(os.path.join(inputs, name), "w") as stream:
            stream.write(strip_ports(text, args.remove_port))

    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    if args.golden_netlist:
        copy_stripped(args.golden_netlist, "ref.v")
    else:
        shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
    copy_stripped(args.netlist, "netlist.v")

    # JOB
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = value
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in args.liberty)
    clocks = ", ".join(args.clock)
    held = ", ".join(f"{port}: {value}" for port, value in constants.items())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        f"coarse_cells: {'false' if args.golden_netlist else 'true'}",
        f"clock: [{clocks}]",
        *([] if args.golden_netlist else ["hints: ['in/stages']"]),
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # The pulse guard takes a single clock, so with two it is off, and glitches and crossings are left to
    # the sign-off's crossing check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{held}}}")
    with open(os.path.join(run, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {run}/job.yaml, netlist {args.netlist} without {', '.join(args.remove_port) or 'no port'}")


if __name__ == "__main__":
    main()
