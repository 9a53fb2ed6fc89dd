#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# A release record gives its DEF's SHA-256 in its hand-off table: in full on the line of tephra_ebuf.def, as
# sha256sum writes it, or by its first eight digits in the third cell of a list table's row.
FULL = re.compile(r"^\s*([0-9a-f]{64})\s+[\d,]+\s+tephra_ebuf\.def\s*$")
ROW = re.compile(r"^\s*\* - ``tephra_ebuf\.def``\s*$")
CELL = re.compile(r"^\s*- ([0-9a-f]{8})\s*$")


def recorded_digest(record):
    lines = record.read_text().splitlines()
    found = []
    for index, line in enumerate(lines):
        if match := FULL.match(line):
            found.append(match[1])
        elif ROW.match(line) and index + 2 < len(lines) and (match := CELL.match(lines[index + 2])):
            found.append(match[1])
    if len(set(found)) != 1:
        raise ValueError(f"{record} gives {len(set(found))} checksums of tephra_ebuf.def: {sorted(set(found))}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", metavar="RECORD=DEF", help="a release record and the DEF that make rebuilt")
    args = parser.parse_args()
    failures = 0
    for pair in args.pairs:
        record, _, built = pair.partition("=")
        try:
            digest = recorded_digest(Path(record))
            actual = hashlib.sha256(Path(built).read_bytes()).hexdigest()
        except (OSError, ValueError) as error:
            print(f"FAIL  {pair}: cannot compare: {error}")
            failures += 1
            continue
        good = actual.startswith(digest)
        failures += not good
        print(f"{'PASS' if good else 'FAIL'}  {built} sha256 {actual[:16]}, {record} gives {digest[:16]}")
    print(f"check_release_defs: {'PASS' if not failures else 'FAIL'} ({len(args.pairs) - failures} of {len(args.pairs)} equal)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
