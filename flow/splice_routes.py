#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The changed nets' entries of the routed scratch DEF take the place of theirs in the edited DEF. A net that
# only gained pins keeps its entry, and the scratch DEF's wiring of it is added as new paths. Every other line
# of the edited DEF is kept as it is.
parser = argparse.ArgumentParser()
parser.add_argument("edited", type=Path)
parser.add_argument("routed", type=Path)
parser.add_argument("--changed", type=Path, required=True, help="names of the changed nets, one a line")
parser.add_argument("--extended", type=Path, required=True,
                    help="nets that gained pins: the name and the pins routed in the scratch session, tab separated")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"splice_routes: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    # Each entry of the NETS section, from its "- name" line up to the line that ends it with ";".
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail("a DEF has no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            fail(f"line {index + 1} is outside a net entry: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"the net entry at line {first + 1} has no end")
        name = plain(line.split()[1])
        entries[name] = (first, index + 1)
        order.append(name)
        index += 1
    return start, end, entries, order


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    head = text.split(" + ")[0]
    return sorted(CONNECTION.findall(head))


edited = args.edited.read_text().splitlines(keepends=True)
routed = args.routed.read_text().splitlines(keepends=True)
changed = {plain(line.strip()) for line in args.changed.read_text().splitlines() if line.strip()}
extended = {}
for line in args.extended.read_text().splitlines():
    if line.strip():
        fields = line.split("\t")
        extended[plain(fields[0])] = {tuple(plain(pin).rsplit("/", 1)) for pin in fields[1:]}
if changed & set(extended):
    fail(f"nets both changed and extended: {', '.join(sorted(changed & set(extended))[:5])}")
_, _, edited_entries, order = net_entries(edited)
_, _, routed_entries, _ = net_entries(routed)

missing = sorted((changed | set(extended)) - set(routed_entries))
if missing:
    fail(f"{len(missing)} changed nets are not in the routed DEF: {', '.join(missing[:5])}")
missing = sorted((changed | set(extended)) - set(edited_entries))
if missing:
    fail(f"{len(missing)} changed nets are not in the edited DEF: {', '.join(missing[:5])}")
def has_routing(lines, span):
    return re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", " ".join(lines[span[0]:span[1]])) is not None


extra = sorted(name for name, span in routed_entries.items()
               if name not in changed and name not in extended and has_routing(routed, span))
if extra:
    fail(f"the routed DEF routes {len(extra)} nets that did not change: {', '.join(extra[:5])}")

def wiring(lines, span):
    # The paths of an entry, from "+ ROUTED" up to the closing ";", with the first path made a "NEW" one.
    text = "".join(lines[span[0]:span[1]])
    start = text.find("+ ROUTED ")
    if start < 0:
        fail(f"an entry has no routing: {text[:80]}")
    body = text[start + len("+ ROUTED "):].rstrip()
    if not body.endswith(";"):
        fail(f"an entry does not end with ';': {text[:80]}")
    return "      NEW " + body[:-1].rstrip() + "\n"


# SPLICE
spliced = []
cursor = 0
for name in order:
    if name not in changed and name not in extended:
        continue
    first, end = edited_entries[name]
    routed_span = routed_entries[name]
    if not has_routing(routed, routed_span):
        fail(f"net {name} has no routing in the routed DEF")
    spliced += edited[cursor:first]
    if name in changed:
        if connections(edited, (first, end)) != connections(routed, routed_span):
            fail(f"net {name} has other connections in the routed DEF")
        spliced += routed[routed_span[0]:routed_span[1]]
    else:
        pins = set(connections(routed, routed_span))
        if {(plain(a), plain(b)) for a, b in pins} != extended[name]:
            fail(f"net {name} was routed to other pins than the ones listed")
        entry = edited[first:end]
        last = entry[-1].rstrip("\n")
        if not last.rstrip().endswith(";") or not has_routing(edited, (first, end)):
            fail(f"net {name} has no routed entry in the edited DEF")
        entry[-1] = last.rstrip()[:-1].rstrip() + "\n"
        spliced += entry
        spliced.append(wiring(routed, routed_span) + "      ;\n")
    cursor = end
spliced += edited[cursor:]
args.out.write_text("".join(spliced))
print(f"splice_routes: {len(changed)} nets spliced whole, {len(extended)} joined to new pins, "
      f"{len(edited_entries) - len(changed) - len(extended)} nets kept as they were")
