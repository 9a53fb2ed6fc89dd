#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stages", nargs="+", type=Path, help="stage folders, each with the time.txt of /usr/bin/time -v")
args = parser.parse_args()


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


missing = 0
total = 0.0
print(f"{'stage':12} {'wall':>9} {'memory':>9}")
for stage in args.stages:
    path = stage / "time.txt"
    if not path.is_file():
        print(f"{stage.name:12} {'not run':>9}")
        missing += 1
        continue
    text = path.read_text()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not wall or not memory:
        print(f"{stage.name:12} unreadable {path}")
        missing += 1
        continue
    total += seconds(wall[1])
    print(f"{stage.name:12} {seconds(wall[1]) / 60:8.1f}m {int(memory[1]) / 1048576:8.1f}G")
print(f"{'total':12} {total / 60:8.1f}m")
sys.exit(1 if missing else 0)
