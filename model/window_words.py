#!/usr/bin/env python3
"""Most words that one port's stream at 21.7 Gb/s brings into a window of the replayed bank.

The interface specification (Drops) takes a stream to be at 21.7 Gb/s when no k consecutive core cycles carry
more than 0.61 k + 6.24 of its words (0.54 k + 7.36 at 1.25 GHz). A stream of bursts of at most 16 words at one
word per cycle, each burst of n words starting at least n / 0.61 cycles after the one before it started
(n / 0.54 at 1.25 GHz), keeps that bound. The search takes such streams, with the next burst at the first whole
cycle that keeps the port rate, as the bench spaces its streams, and tries every start and every length up to
the longest. The first burst may start before the window, so that only its tail counts. The plan's Skid depth
takes its counts from the bound and shows with this search that a stream reaches them.
"""
import argparse
import functools
import sys

PORT_GBPS = 21.7


def spacing(words, period_ns):
    """Fewest whole cycles from a burst's first word to the next burst's first word within the port rate."""
    cycles = words
    while 32.0 * words / (cycles * period_ns) > PORT_GBPS:
        cycles += 1
    return cycles


def most_words(window, longest, period_ns):
    """Most words in `window` cycles, and the bursts (start cycle, words) that bring them."""
    gaps = {n: spacing(n, period_ns) for n in range(1, longest + 1)}

    @functools.lru_cache(maxsize=None)
    def from_cycle(cycle):
        if cycle >= window:
            return 0, ()
        best = from_cycle(cycle + 1)
        for words in range(1, longest + 1):
            inside = min(words, window - cycle)
            rest, bursts = from_cycle(cycle + gaps[words])
            if inside + rest > best[0]:
                best = (inside + rest, ((cycle, words),) + bursts)
        return best

    best = from_cycle(0)
    for words in range(1, longest + 1):
        for start in range(1 - words, 0):
            rest, bursts = from_cycle(max(0, start + gaps[words]))
            if words + start + rest > best[0]:
                best = (words + start + rest, ((start, words),) + bursts)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--longest", type=int, default=16, help="longest burst in words")
    parser.add_argument("--windows", type=int, nargs="+", default=[33, 34, 35, 36, 37, 38, 39, 40])
    args = parser.parse_args()
    for label, period in (("1.11 GHz", 0.9009), ("1.25 GHz", 0.8)):
        for window in args.windows:
            words, bursts = most_words(window, args.longest, period)
            text = ", ".join(f"{n} at {start}" for start, n in bursts)
            print(f"{label}, bursts of at most {args.longest} words, {window} cycles: {words} words ({text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
