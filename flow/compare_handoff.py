#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN_FILES = ("pins_west_fec_decoders.csv", "pins_east_reassembly_engine.csv", "pins_north_chip_top.csv")


class CannotCompare(Exception):
    pass


def lef_parts(path):
    # The macro's header lines (class, origin, size, symmetry), each pin block, and the obstruction block.
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if macro is None:
        raise CannotCompare(f"{path}: no MACRO block")
    body = macro[2]
    pins = {name: block for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)}
    if not pins:
        raise CannotCompare(f"{path}: no PIN block")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    header = re.sub(r"^  (PIN (\S+)\n.*?^  END \2|OBS\n.*?^  END)\n", "", body, flags=re.M | re.S)
    return header, pins, obstruction[1].splitlines() if obstruction else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=Path, help="hand-off folder of the release")
    parser.add_argument("changed", type=Path, help="hand-off folder of the changed layout")
    args = parser.parse_args()
    failures = []
    try:
        for name in PIN_FILES:
            files = [folder / name for folder in (args.release, args.changed)]
            for path in files:
                if not path.is_file():
                    raise CannotCompare(f"missing {path}")
            same = files[0].read_bytes() == files[1].read_bytes()
            print(f"pin file {name}: {'equal' if same else 'DIFFERS'}")
            if not same:
                failures.append(name)

        lefs = [folder / "tephra_ebuf.lef" for folder in (args.release, args.changed)]
        for path in lefs:
            if not path.is_file():
                raise CannotCompare(f"missing {path}")
        (header, pins, obstruction), (header_new, pins_new, obstruction_new) = (lef_parts(path) for path in lefs)
        if header != header_new:
            failures.append("LEF header")
        print(f"LEF size, class and origin: {'equal' if header == header_new else 'DIFFER'}")
        changed = sorted(name for name in pins.keys() | pins_new.keys() if pins.get(name) != pins_new.get(name))
        print(f"LEF pins: {len(pins_new)} of {len(pins)}, {len(changed)} differ{': ' + ', '.join(changed[:5]) if changed else ''}")
        if changed or not pins_new:
            failures.append("LEF pins")

        # Obstructions follow the routed wires, so a rerouted net can change them without any pin moving.
        removed = sorted(set(obstruction) - set(obstruction_new))
        added = sorted(set(obstruction_new) - set(obstruction))
        boxes = [[float(value) for value in line.split()[1:5]] for line in removed + added if line.strip().startswith("RECT")]
        area = ""
        if boxes:
            area = (f" within x {min(box[0] for box in boxes):.3f} to {max(box[2] for box in boxes):.3f} um,"
                    f" y {min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f} um")
        print(f"LEF obstructions: {len(obstruction_new)} lines against {len(obstruction)},"
              f" {len(removed)} taken out and {len(added)} new{area}")
    except (CannotCompare, OSError, ValueError, IndexError) as error:
        print(f"compare_handoff: FAIL (cannot compare: {error})")
        return 2
    print(f"compare_handoff: {'FAIL' if failures else 'PASS'} (pins, pin files and outline"
          f" {'differ: ' + ', '.join(failures) if failures else 'equal to the release'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
