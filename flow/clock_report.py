#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MAX_INSERTION = 380.0           # ps, the specification's limit on clk_core at SS
MAX_SKEW = 60.0                 # ps, likewise
LIMIT_CORNER = "SS"
CLOCK_PATH_SLEW = re.compile(r"set_max_transition\b(?=[^\n]*-clock_path)[^\n]*")


class CannotCheck(Exception):
    pass


def clock_path_slew_limit(sdc):
    # A clock-path slew limit in the constraints turns on the slew check of every clock-tree pin.
    limits = []
    for line in CLOCK_PATH_SLEW.findall(sdc.read_text()):
        values = [word for word in line.split()[1:] if re.fullmatch(r"[\d.]+", word)]
        if len(values) != 1:
            raise CannotCheck(f"{sdc}: cannot read the limit of '{line.strip()}'")
        limits.append(float(values[0]))
    return min(limits) if limits else None


def run_session(tool, def_file, spef, corner, sdc, out, log):
    environment = dict(os.environ, CLOCK_DEF=str(def_file), CLOCK_SPEF=str(spef), CLOCK_CORNER=corner,
                       CLOCK_SDC=str(sdc), CLOCK_OUT=str(out))
    with open(log, "w") as stream:
        result = subprocess.run([tool, "-no_init", "-threads", "1", "-exit", "flow/clock_report.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise CannotCheck(f"the timing session for {corner} {sdc.stem} failed (exit {result.returncode}, see {log})")


def read_pins(path):
    pins = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "kind", "pin", "late", "early", "slew"]:
        raise CannotCheck(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, kind, pin = fields[:3]
            late, early, slew = (float(value) for value in fields[3:])
        except ValueError:
            raise CannotCheck(f"{path} line {number}: unreadable '{line}'")
        if not all(math.isfinite(value) and abs(value) < 1e5 for value in (late, early, slew)):
            raise CannotCheck(f"{path} line {number}: {pin} is not reached by {clock}")
        pins.append((clock, kind, pin, late, early, slew))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--spef", type=Path, required=True, help="parasitics extracted from the DEF")
    parser.add_argument("--out", type=Path, required=True, help="folder for the pin tables and report")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of MODE.sdc")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    try:
        if not args.def_file.is_file():
            raise CannotCheck(f"missing {args.def_file}")
        sdcs = {mode: args.constraints / f"{mode}.sdc" for mode in MODES}
        limits = {mode: clock_path_slew_limit(sdc) for mode, sdc in sdcs.items()}

        spef = args.spef
        if not spef.is_file():
            raise CannotCheck(f"missing {spef}")
        if spef.stat().st_mtime < args.def_file.stat().st_mtime:
            raise CannotCheck(f"{spef} is older than {args.def_file}")

        # ONE SESSION PER CORNER AND MODE
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner in CORNERS:
                for mode in MODES:
                    out = args.out / f"pins_{corner}_{mode}.tsv"
                    out.unlink(missing_ok=True)
                    jobs[(corner, mode)] = pool.submit(run_session, args.tool, args.def_file, spef, corner, sdcs[mode],
                                                       out, args.out / f"{corner}_{mode}.log")
        for job in jobs.values():
            job.result()

        # INSERTION, SKEW AND SLEW
        for corner in CORNERS:
            for mode in MODES:
                pins = read_pins(args.out / f"pins_{corner}_{mode}.tsv")
                for clock in ("clk_core", "clk_apb"):
                    sinks = [pin for pin in pins if pin[0] == clock and pin[1] == "sink"]
                    tree = [pin for pin in pins if pin[0] == clock]
                    if not sinks:
                        raise CannotCheck(f"{clock} reaches no sink at {corner} {mode}")
                    latest = max(sinks, key=lambda pin: pin[3])
                    earliest = min(sinks, key=lambda pin: pin[3])
                    slowest = max(tree, key=lambda pin: pin[5])
                    sink_slew = max(pin[5] for pin in sinks)
                    macros = [pin for pin in sinks if "u_macro/" in pin[2]]
                    row = {"corner": corner, "mode": mode, "clock": clock, "sinks": len(sinks), "macros": len(macros),
                           "insertion": latest[3], "earliest": earliest[3], "skew": latest[3] - earliest[3],
                           "slew": slowest[5], "sink_slew": sink_slew, "latest_pin": latest[2], "earliest_pin": earliest[2],
                           "slowest_pin": slowest[2]}
                    rows.append(row)
                    if clock == "clk_core" and corner == LIMIT_CORNER:
                        if row["insertion"] > MAX_INSERTION:
                            failures.append(f"{corner} {mode}: insertion {row['insertion']:.1f} ps over {MAX_INSERTION:.0f} ps "
                                            f"at {row['latest_pin']}")
                        if row["skew"] > MAX_SKEW:
                            failures.append(f"{corner} {mode}: skew {row['skew']:.1f} ps over {MAX_SKEW:.0f} ps "
                                            f"({row['earliest_pin']} to {row['latest_pin']})")
                    if limits[mode] is not None:
                        over = [pin for pin in tree if pin[5] > limits[mode]]
                        failures += [f"{corner} {mode}: slew {pin[5]:.1f} ps at {pin[2]} over the clock-path limit "
                                     f"of {limits[mode]:.1f} ps" for pin in over[:20]]
    except (CannotCheck, OSError) as error:
        print(f"clock_report: FAIL (cannot check: {error})")
        return 2

    # TABLE
    lines = ["Clock insertion (latest rising arrival, late derate in) and skew over every register and macro clock pin.",
             "",
             f"{'clock':9} {'corner':6} {'mode':6} {'sinks':>6} {'macros':>6} {'earliest':>9} {'insertion':>9} {'skew':>7} "
             f"{'sink slew':>9} {'tree slew':>9}"]
    for row in rows:
        lines.append(f"{row['clock']:9} {row['corner']:6} {row['mode']:6} {row['sinks']:6d} {row['macros']:6d} "
                     f"{row['earliest']:9.1f} {row['insertion']:9.1f} {row['skew']:7.1f} {row['sink_slew']:9.1f} {row['slew']:9.1f}")
    lines.append("")
    for mode in MODES:
        lines.append(f"clock-path slew limit in {mode}: " + (f"{limits[mode]:.1f} ps, checked at every clock-tree pin"
                                                              if limits[mode] is not None else "none set, slews listed only"))
    lines.append(f"limits on clk_core at {LIMIT_CORNER}: insertion {MAX_INSERTION:.0f} ps, skew {MAX_SKEW:.0f} ps")
    text = "\n".join(lines) + "\n"
    (args.out / "clock_report.txt").write_text(text)
    print(text, end="")
    for line in failures:
        print(f"FAIL: {line}")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
