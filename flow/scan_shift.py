#!/usr/bin/env python3

import argparse
import bisect
import json
import os
import re
import shlex
import subprocess
import sys

CLOCK_TO_Q_NS = 0.1
PERIOD_NS = 10.0


# LIBERTY FUNCTIONS
class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = [match for match in self.TOKEN.findall(text.strip().strip('"'))]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text}")

    def peek(self):
        if self.position < len(self.tokens):
            name, constant, symbol = self.tokens[self.position]
            return name or constant or symbol
        return None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return node
            node = ("&", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("~", self.parse_not())
        node = self.parse_primary()
        while self.peek() == "'":
            self.take()
            node = ("~", node)
        return node

    def parse_primary(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token}")
        return ("pin", token)

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return node[1]
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "~":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {node[0]} {self.verilog(node[2])})"

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return inputs[node[1]]
        if node[0] == "const":
            return node[1]
        if node[0] == "~":
            return 1 - self.value(inputs, node[1])
        left = self.value(inputs, node[1])
        right = self.value(inputs, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[node[0]]


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}         # pin -> direction
        self.widths = {}       # bus pin -> width
        self.functions = {}    # output pin -> Function
        self.flop = None       # (state, inverted state, clock pin, next state Function)
        self.clock_gate = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*$")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)


def read_groups(text):
    groups = []
    stack = []
    for match in re.finditer(r"[{}]", text):
        position = match.start()
        if match.group() == "{":
            start = max(text.rfind(";", 0, position), text.rfind("}", 0, position), text.rfind("{", 0, position))
            header = GROUP.search(text[start + 1:position].strip())
            kind, name = (header.group(1), header.group(2).strip()) if header else ("", "")
            stack.append((kind, name, position))
        elif stack:
            kind, name, opened = stack.pop()
            groups.append((kind, name, len(stack) + 1, opened, position))
    return groups


def group_attributes(text, groups, start, end, depth):
    # Attributes of one group only: those inside no nested group.
    inner = [(opened, closed) for kind, name, level, opened, closed in groups
             if level == depth + 1 and start < opened < end]
    values = {}
    for match in ATTRIBUTE.finditer(text, start, end):
        index = bisect.bisect_right([opened for opened, closed in inner], match.start()) - 1
        if index >= 0 and match.start() < inner[index][1]:
            continue
        values[match.group(1)] = match.group(2).strip().strip('"')
    return values


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                types[match.group(1)] = int(width.group(1))
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            chunk = text[start:end]
            groups = read_groups(chunk)
            cell = Cell(name)
            top = [group for group in groups if group[2] == 1]
            if not top:
                raise ValueError(f"{path}: cell {name} is not closed")
            cell_attributes = group_attributes(chunk, groups, top[0][3], top[0][4], 1)
            cell.clock_gate = cell_attributes.get("clock_gating_integrated_cell")
            for kind, group_name, level, opened, closed in groups:
                if level != 2:
                    continue
                if kind in ("pin", "bus"):
                    attributes = group_attributes(chunk, groups, opened, closed, 2)
                    direction = attributes.get("direction")
                    if direction not in ("input", "output", "inout", "internal"):
                        raise ValueError(f"{name}/{group_name} has no direction")
                    if direction == "internal":
                        continue
                    cell.pins[group_name] = direction
                    if kind == "bus":
                        cell.widths[group_name] = types[attributes["bus_type"]]
                    for key in ("function", "state_function"):
                        if key in attributes and direction == "output":
                            cell.functions[group_name] = Function(attributes[key])
                elif kind == "ff":
                    attributes = group_attributes(chunk, groups, opened, closed, 2)
                    state, inverted = [part.strip() for part in group_name.split(",")]
                    cell.flop = (state, inverted, attributes["clocked_on"].strip('"'),
                                 Function(attributes["next_state"]))
                elif kind == "latch":
                    raise ValueError(f"{name}: latches are not modelled")
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(missing)}")
    return cells


# CELL MODELS
# The kit ships Verilog for its RVT cells only, so every cell is modelled from its Liberty function. Flops
# update after a small clock-to-output delay and all else is zero delay, so a flop behind clock buffers or
# a clock gate still takes the value that its neighbour held before the edge.
def write_models(cells, path):
    lines = ["// generated by flow/scan_shift.py from the Liberty functions", "`timescale 1ns/1ps", ""]
    for cell in sorted(cells.values(), key=lambda item: item.name):
        ports = list(cell.pins)
        lines.append(f"module {cell.name} ({', '.join(ports)});")
        for pin, direction in cell.pins.items():
            width = f" [{cell.widths[pin] - 1}:0]" if pin in cell.widths else ""
            lines.append(f"  {direction}{width} {pin};")
        if cell.flop:
            state, inverted, clock, next_state = cell.flop
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverted} = ~{state};")
            lines.append(f"  always @(posedge {clock}) {state} <= #{CLOCK_TO_Q_NS} {next_state.verilog()};")
        if cell.clock_gate:
            if not cell.clock_gate.startswith("latch_posedge"):
                raise ValueError(f"{cell.name}: clock gate {cell.clock_gate} is not modelled")
            # A latch_posedge gate holds the OR of its enables while the clock is low.
            enables = [pin for pin in cell.inputs() if pin != "CLK"]
            lines.append("  reg IQ;")
            lines.append(f"  always @* if (!CLK) IQ = {' | '.join(enables)};")
        for pin in cell.outputs():
            if pin in cell.functions:
                lines.append(f"  assign {pin} = {cell.functions[pin].verilog()};")
            elif not cell.flop and not cell.clock_gate:
                width = cell.widths.get(pin, 1)
                lines.append(f"  assign {pin} = {{{width}{{1'bx}}}};")
            else:
                raise ValueError(f"{cell.name}/{pin} has no function")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [next(group for group in match.groups() if group is not None)
                       for match in NETLIST_TOKEN.finditer(text)]
        self.position = 0
        self.ports = {}        # name -> (direction, msb, lsb or None)
        self.vectors = {}
        self.instances = {}    # name -> (cell, {pin: [bit nets, most significant first]})
        self.aliases = {}
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected}, found {token} at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if self.peek() == "[":
                    self.take()
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for name in names:
                    if msb is not None:
                        self.vectors[name] = (msb, lsb)
                    if keyword != "wire":
                        self.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, pins)

    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        if token in self.vectors:
            msb, lsb = self.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


# CHAIN TRACING
def trace_chains(netlist, cells, chain_count):
    scan_inverts = {}
    for cell in cells.values():
        if cell.flop and "SI" in cell.pins and "SE" in cell.pins:
            state, inverted, clock, next_state = cell.flop
            outputs = cell.outputs()
            if len(outputs) != 1:
                raise ValueError(f"{cell.name}: a scan flop with {len(outputs)} outputs")
            results = set()
            for data in (0, 1):
                for scan in (0, 1):
                    stored = next_state.value({"D": data, "SE": 1, "SI": scan})
                    out = cell.functions[outputs[0]].value({state: stored, inverted: 1 - stored})
                    results.add(out ^ scan)
            if len(results) != 1:
                raise ValueError(f"{cell.name} does not shift SI to its output when SE is 1")
            scan_inverts[cell.name] = (outputs[0], results.pop())
    passes = {}
    for cell in cells.values():
        ins, outs = cell.inputs(), cell.outputs()
        if not cell.flop and not cell.clock_gate and len(ins) == 1 and len(outs) == 1 and outs[0] in cell.functions:
            function = cell.functions[outs[0]]
            values = [function.value({ins[0]: value}) for value in (0, 1)]
            if values in ([0, 1], [1, 0]):
                passes[cell.name] = (ins[0], outs[0], values[0])

    sinks = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, bits in pins.items():
            if cell.pins.get(pin) == "input":
                for bit in bits:
                    sinks.setdefault(netlist.resolve(bit), []).append((name, pin))
    # A scan output that also drives a functional port through its output buffer is normal, so only the
    # scan_out bits end a chain.
    outputs = {}
    for index in range(chain_count):
        bit = f"scan_out[{index}]"
        outputs.setdefault(netlist.resolve(bit), []).append(bit)

    def output_net(instance, pin):
        bits = netlist.instances[instance][1].get(pin, [])
        return netlist.resolve(bits[0]) if bits else None

    chains = {}
    errors = []
    for index in range(chain_count):
        flops = []
        parity = 0
        net = netlist.resolve(f"scan_in[{index}]")
        visited = set()
        while True:
            # Breadth-first through buffers and inverters to the next scan input or scan output.
            ends = []
            queue = [(net, 0)]
            seen = {net}
            while queue:
                current, inversion = queue.pop()
                for port in outputs.get(current, []):
                    ends.append(("port", port, inversion))
                for instance, pin in sinks.get(current, []):
                    cell_name = netlist.instances[instance][0]
                    if cell_name in scan_inverts and pin == "SI":
                        ends.append(("flop", instance, inversion))
                    elif cell_name in passes and pin == passes[cell_name][0]:
                        following = output_net(instance, passes[cell_name][1])
                        if following and following not in seen:
                            seen.add(following)
                            queue.append((following, inversion ^ passes[cell_name][2]))
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                found = ", ".join(f"{kind} {name}" for kind, name, inversion in ends) or "nothing"
                errors.append(f"chain {index}: after {len(flops)} flops ({where}) the chain reaches {found}")
                break
            kind, name, inversion = ends[0]
            parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends at {name}, not at scan_out[{index}]")
                break
            if name in visited:
                errors.append(f"chain {index}: loops back to {name}")
                break
            visited.add(name)
            flops.append(name)
            output_pin, invert = scan_inverts[netlist.instances[name][0]]
            parity ^= invert
            net = output_net(name, output_pin)
            if net is None:
                errors.append(f"chain {index}: {name} has no scan output net")
                break
        chains[index] = (flops, parity)
    return chains, errors


# TESTBENCH
def write_testbench(netlist, path, stimulus_path, lengths, inverts, cycles):
    lines = ["// generated by flow/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {name};")
        connections.append(f".{name}({name})")
    chains = len(lengths)
    lines += [
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(invert) for invert in inverts)}}};",
        f"  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknowns [CHAINS];",
        "  int failed;",
        "",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "",
        "  // CLOCKS",
        f"  always #{PERIOD_NS / 2} clk_core = ~clk_core;",
        f"  always #{PERIOD_NS / 2} clk_apb = ~clk_apb;",
        "",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", stimulus);",
    ]
    for name, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += [
        "",
        "    // SHIFT MODE",
        "    scan_en = 1'b1;",
        "    scan_mode = 1'b1;",
        "    rst_core_n = 1'b1;",
        "    rst_apb_n = 1'b1;",
        "    scan_in = stimulus[0];",
        "",
        "    // SHIFT AND COMPARE",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(posedge clk_core);",
        f"      #{PERIOD_NS / 4};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          logic expected;",
        "          expected = stimulus[cycle - LENGTH[chain]][chain] ^ INVERT[chain];",
        "          checked[chain]++;",
        "          if ($isunknown(scan_out[chain])) begin",
        "            if (unknowns[chain] < 3)",
        "              $display(\"unknown: chain %0d cycle %0d\", chain, cycle);",
        "            unknowns[chain]++;",
        "          end else if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"mismatch: chain %0d cycle %0d got %b expected %b\", chain, cycle, scan_out[chain], expected);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "      if (cycle < CYCLES)",
        "        scan_in = stimulus[cycle];",
        "    end",
        "",
        "    // RESULTS",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d length %0d invert %0d checked %0d mismatches %0d unknown %0d\",",
        "               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain], unknowns[chain]);",
        "      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] != CYCLES - LENGTH[chain] + 1)",
        "        failed++;",
        "    end",
        "    if (failed == 0)",
        "      $display(\"SCAN SHIFT PASS\");",
        "    else",
        "      $display(\"SCAN SHIFT FAIL: %0d chains\", failed);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# STIMULUS
# Each chain gets 0011 over its first fill, then a single one at a place of its own in a field of zeros,
# then a pseudo-random tail, so a swapped, shortened or lengthened chain shows.
def make_stimulus(lengths, cycles):
    columns = []
    for index, length in enumerate(lengths):
        column = []
        state = 0xACE1 ^ (index * 0x1F3)
        for cycle in range(cycles):
            if cycle < length:
                bit = ((cycle + index) >> 1) & 1
            elif cycle < 2 * length:
                bit = 1 if cycle == length + 1 + 3 * index else 0
            else:
                state = (state >> 1) ^ (0xB400 if state & 1 else 0)
                bit = state & 1
            column.append(bit)
        columns.append(column)
    rows = []
    for cycle in range(cycles):
        rows.append("".join(str(columns[index][cycle]) for index in reversed(range(len(lengths)))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by scan stitching")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # NETLIST AND CHAIN LIST
    for path in [args.netlist, args.chains] + args.liberty:
        if not os.path.isfile(path):
            print(f"scan_shift: missing {path}")
            print("SCAN SHIFT FAIL")
            return 1
    print(f"scan_shift: netlist {args.netlist}, chain list {args.chains}")
    netlist = Netlist(args.netlist)
    with open(args.chains) as stream:
        listed = {entry["chain"]: entry for entry in json.load(stream)["chains"]}
    width = netlist.ports.get("scan_in", (None, None, None))
    if width[1] is None or netlist.ports.get("scan_out", (None, None, None))[1] is None:
        print("scan_shift: the netlist has no scan_in or scan_out bus")
        print("SCAN SHIFT FAIL")
        return 1
    chain_count = abs(width[1] - width[2]) + 1
    for index in range(chain_count):
        if index not in listed:
            problems.append(f"chain {index} is not in the chain list")
    for index in listed:
        if not 0 <= index < chain_count:
            problems.append(f"chain {index} of the chain list has no scan port")

    used = sorted({cell for cell, pins in netlist.instances.values()})
    cells = read_liberty(args.liberty, used)
    traced, errors = trace_chains(netlist, cells, chain_count)
    problems += errors

    # NETLIST AGAINST THE CHAIN LIST
    lengths = []
    inverts = []
    for index in range(chain_count):
        flops, parity = traced[index]
        names = [name.replace("\\", "") for name in listed.get(index, {}).get("flops", [])]
        length = listed.get(index, {}).get("length", len(flops))
        if index in listed and length != len(names):
            problems.append(f"chain {index}: the chain list gives length {length} for {len(names)} flops")
        if index in listed and len(flops) != length:
            problems.append(f"chain {index}: {len(flops)} flops in the netlist, {length} in the chain list")
        if index in listed:
            for position, (found, expected) in enumerate(zip(flops, names)):
                if found != expected:
                    problems.append(f"chain {index}: flop {position} is {found} in the netlist, {expected} in the chain list")
                    break
        lengths.append(length)
        inverts.append(parity)
        print(f"scan_shift: chain {index} {listed.get(index, {}).get('clock', '?')} length {length} "
              f"traced {len(flops)} inverting {parity}")

    # FLOPS ON NO CHAIN
    # Spare flops stand off the chains with SI and SE tied low, and are the one exception, accepted by
    # name. Any other flop that no chain reaches fails.
    on_chain = {name for flops, parity in traced.values() for name in flops}
    off_chain = sorted(name for name, (cell_name, pins) in netlist.instances.items()
                       if cells[cell_name].flop and name not in on_chain)
    spares = [name for name in off_chain if name.startswith("spare_")]
    for name in off_chain:
        if name.startswith("spare_"):
            print(f"scan_shift: spare flop {name} is on no chain")
        else:
            problems.append(f"{name} ({netlist.instances[name][0]}) is on no chain")

    # SIMULATION
    models = os.path.join(args.out, "cells.v")
    write_models(cells, models)
    cycles = 2 * max(lengths) + 16
    stimulus = os.path.join(args.out, "stimulus.mem")
    with open(stimulus, "w") as stream:
        stream.write("// generated by flow/scan_shift.py\n")
        stream.write("\n".join(make_stimulus(lengths, cycles)) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(netlist, bench, stimulus, lengths, inverts, cycles)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join([models, args.netlist, bench]) + "\n")

    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    log = os.path.join(args.out, "sim.log")
    print(f"scan_shift: {' '.join(command)} > {log}")
    returncode = None
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        problems.append(f"the simulation ran past {args.timeout} s")
    except OSError as error:
        problems.append(f"the simulator did not start: {error}")
    with open(log) as stream:
        output = stream.read()
    if returncode not in (0, None):
        problems.append(f"the simulator exited with {returncode}")

    # RESULTS
    reported = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) invert (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$",
                             output, re.M):
        index, length, invert, checked, mismatches, unknowns = map(int, match.groups())
        reported[index] = (checked, mismatches, unknowns)
        print(f"scan_shift: chain {index} shifted {checked} bits out, {mismatches} mismatches, {unknowns} unknown")
        if mismatches or unknowns or checked != cycles - length + 1:
            problems.append(f"chain {index}: {mismatches} mismatches and {unknowns} unknown bits at scan_out[{index}]")
    for index in range(chain_count):
        if index not in reported:
            problems.append(f"chain {index}: no result from the simulation")
    for line in re.findall(r"^(?:mismatch|unknown): .*$", output, re.M)[:12]:
        print(f"scan_shift: {line}")
    if "SCAN SHIFT PASS" not in output:
        problems.append("the testbench did not pass")

    for problem in problems:
        print(f"scan_shift: {problem}")
    total = sum(len(traced[index][0]) for index in traced)
    if problems:
        print(f"SCAN SHIFT FAIL: {len(problems)} problems")
        return 1
    exception = f", {len(spares)} spare flops on no chain" if spares else ""
    print(f"SCAN SHIFT PASS: {chain_count} chains, {total} flops, {cycles} shift cycles{exception}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
