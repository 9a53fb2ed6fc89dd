#!/usr/bin/env python3
"""Search of the write skid's streams at the port rate on the bench's short-burst run.

The bench copy carries rev/rate_search_tb.patch, whose +sweep_* arguments set one stream of 40 bursts of the
short-burst run: bursts of +sweep_words words at one word per cycle, each spaced to 21.7 Gb/s, optionally with
+sweep_count bursts of +sweep_short words ahead of each, and the rise of ready, the lead, the length of R, a
burst ahead of R and the replay lane. Three lists run at 900.9 ps and at 800 ps:

- single: every length from 1 to 32 words at every rise from -40 to 159 cycles,
- mixed: 1- to 4-word bursts, 1 to 5 of them ahead of each burst of 1 to 16 words, the rise stepped over a
  round of the stream, some with a drawn lead and R,
- front: 8,000 drawn streams of bursts of at most 16 words with a burst queued ahead of R, so that F lies in
  R's bank.

A run passes when the bench passes. A run whose ready rises after the stream has ended fails the bench's check
that the replay starts while the stream runs, and is counted as not judged. Any other failed run, a run that
prints no verdict, or a lost burst in a stream whose bursts are at most 16 words fails the search. Lost bursts of
longer bursts are printed: a burst of more than 16 words at one word per cycle is above the bound of the
interface specification (Drops).
"""
import argparse
import collections
import json
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LONGEST_COVERED = 16
NOT_JUDGED = "did not start on lane"


def single_list():
    return [dict(words=n, rise=r) for n in range(1, 33) for r in range(-40, 160)]


def mixed_list():
    draw = random.Random(11)
    runs = []
    for short in (1, 2, 3, 4):
        for count in (1, 2, 3, 4, 5):
            for words in range(1, 17):
                for rise in range(0, 64, 1 if words >= 8 else 2):
                    run = dict(words=words, short=short, count=count, rise=rise - 10)
                    if draw.random() < 0.3:
                        run["first"] = draw.randint(64, 128)
                    if draw.random() < 0.3:
                        run["lead"] = draw.randint(0, 60)
                    runs.append(run)
    return runs


def front_list():
    draw = random.Random(13)
    runs = []
    for _ in range(8000):
        words, short, count = draw.randint(1, 16), draw.randint(1, 4), draw.randint(1, 5)
        first = draw.randint(64, 124)
        lines = (first + 3) // 4
        run = dict(words=words, short=short, count=count, rise=draw.randint(-40, 140), lead=draw.randint(0, 60),
                   first=first, front=4 * lines + 1 + draw.randint(0, 128 - 4 * lines - 1), lane=draw.randint(0, 1))
        if draw.random() < 0.3:
            del run["short"], run["count"]
        runs.append(run)
    return runs


LISTS = {"single": single_list, "mixed": mixed_list, "front": front_list}


def run_one(bench, period, run):
    command = [str(bench), "+test=short_bursts", f"+period_ns={period}", "+seed=1"]
    command += [f"+sweep_{key}={value}" for key, value in run.items()]
    out = subprocess.run(command, capture_output=True, text=True).stdout
    dropped = None
    for line in out.splitlines():
        if line.startswith("SWEEP "):
            dropped = int(line.split()[-1])
    passed = "BENCH PASS" in out.splitlines()
    errors = [line for line in out.splitlines() if "BENCH ERROR" in line]
    return run, dropped, passed, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--lists", nargs="+", default=list(LISTS))
    parser.add_argument("--every", type=int, default=1, help="run every Nth stream of each list only")
    args = parser.parse_args()
    if not args.bench.is_file():
        print(f"rate_search: FAIL, no bench at {args.bench}")
        return 1
    failures = 0
    for period in ("0.9009", "0.8"):
        for name in args.lists:
            runs = LISTS[name]()[::args.every]
            with ThreadPoolExecutor(args.jobs) as pool:
                results = list(pool.map(lambda run: run_one(args.bench, period, run), runs))
            lost = collections.Counter()
            judged = not_judged = bad = 0
            with open(args.out / f"{name}_{period}.tsv", "w") as table:
                for run, dropped, passed, errors in results:
                    verdict = "pass" if passed else "fail"
                    table.write(f"{json.dumps(run)}\t{dropped}\t{verdict}\n")
                    if dropped is None or (not passed and not (errors and all(NOT_JUDGED in e for e in errors))):
                        bad += 1
                        continue
                    if not passed:
                        not_judged += 1
                        continue
                    judged += 1
                    if dropped:
                        lost[run["words"]] += 1
            covered = sum(count for words, count in lost.items() if words <= LONGEST_COVERED)
            print(f"rate_search: {name} at {period} ns: {len(runs)} runs (every {args.every}), {judged} judged, {not_judged} not judged "
                  f"(ready after the stream), {bad} failed otherwise; runs with a lost burst by burst length: "
                  f"{dict(sorted(lost.items())) or 'none'}")
            if bad or covered:
                failures += 1
    print("rate_search: " + ("PASS" if failures == 0 else f"FAIL ({failures} lists)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
