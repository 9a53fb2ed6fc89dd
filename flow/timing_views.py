#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# The kit's clock gates split the CLK to GCLK fall into two arcs under conditions on ENA and SE, beside an
# unconditional arc for both edges. With SE held at 1 (shift mode) the timer takes the first condition as
# met and drops the unconditional arc, so no rising edge passes the gate and every gated register goes
# untimed. The copy below keeps the first arc but without its condition, so the rising edge passes.
HELD_OPEN = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--out", type=Path, default=Path("build/timing_views"))
    args = parser.parse_args()

    kit = json.loads((args.kit / "kit.json").read_text())
    lines = []
    mended = 0
    for corner, libs in kit["lib"].items():
        views = []
        for lib in libs:
            text = Path(lib).read_text()
            text, count = HELD_OPEN.subn(r"\1", text)
            gates = len(re.findall(r"^\s*cell\s*\(\s*\"?ICG", text, re.M))
            if gates and count != gates:
                print(f"timing_views: {lib} has {gates} clock gates but {count} held-open arcs", file=sys.stderr)
                return 1
            if count:
                copy = args.out / corner / Path(lib).name
                copy.parent.mkdir(parents=True, exist_ok=True)
                copy.write_text(text)
                views.append(str(copy))
                mended += count
            else:
                views.append(lib)
        lines.append(f"set timing_libs({corner}) {{{' '.join(views)}}}")
    if not mended:
        print("timing_views: no clock gate arc found to mend; the kit's Liberty has changed", file=sys.stderr)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "views.tcl").write_text("\n".join(lines) + "\n")
    print(f"timing_views: {mended} clock gate arcs freed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
