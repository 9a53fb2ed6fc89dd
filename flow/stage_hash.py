#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

# The stamp changes only when an input's content changes, so make redoes a stage for a real change and not
# for a new date.
parser = argparse.ArgumentParser()
parser.add_argument("stamp", type=Path)
parser.add_argument("files", nargs="*", type=Path)
parser.add_argument("--value", action="append", default=[], help="a setting or tool version that the stage depends on")
args = parser.parse_args()

lines = [f"value {value}" for value in args.value]
for path in args.files:
    if not path.is_file():
        print(f"stage_hash: missing input {path}", file=sys.stderr)
        sys.exit(1)
    lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
text = "\n".join(lines) + "\n"
if not args.stamp.is_file() or args.stamp.read_text() != text:
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
