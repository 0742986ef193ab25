#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths for the scan testbench."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdfxtp_\d+$")
BUFFER = re.compile(
    r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|"
    r"lpflow_clkbufkapwr|probec?_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
KIT_CELL = re.compile(r"^sky130_fd_sc_hd__\w+$")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:] if PLAIN_NAME.match(value[1:]) else value
            kind = "name"
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0
        self.module = None

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' (token {self.position})")
        self.position += 1
        return value

    def skip_attributes(self):
        while self.peek()[1] == "(" and self.peek(1)[1] == "*":
            while not (self.peek()[1] == "*" and self.peek(1)[1] == ")"):
                self.take()
            self.take("*")
            self.take(")")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"expected a number but found '{value}'")
        return int(value)

    def expression(self):
        """Bits of an expression, most significant first, as names or constants."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            bits = self.expression_list("}")
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.integer()
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.integer()
                self.take("]")
                return [f"{name}[{index}]" for index in bit_range(high, low)]
            return self.module.bits(name)
        raise NetlistError(f"unexpected '{value}' in an expression")

    def expression_list(self, closing):
        bits = []
        while self.peek()[1] != closing:
            bits += self.expression()
            if self.peek()[1] == ",":
                self.take(",")
        return bits


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:]
    if base == "b":
        bits = list(digits.lower())
    elif base == "h":
        bits = []
        for digit in digits.lower():
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits.lower():
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else max(len(bits), 32)
    bits = (["0"] * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{index}]" for index in bit_range(high, low)]
        return [name]


def parse_module(parser):
    parser.take("module")
    module = Module(parser.take())
    parser.module = module
    parser.skip_statement()

    while True:
        parser.skip_attributes()
        word = parser.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            direction = word if word in ("input", "output", "inout") else None
            if parser.peek()[1] in ("wire", "reg", "logic", "tri"):
                parser.take()
            high = low = None
            if parser.peek()[1] == "[":
                parser.take("[")
                high = parser.integer()
                parser.take(":")
                low = parser.integer()
                parser.take("]")
            while True:
                name = parser.take()
                if high is not None:
                    module.ranges[name] = (high, low)
                if direction:
                    module.ports[name] = direction
                if parser.peek()[1] == "=":
                    parser.take("=")
                    module.assigns.append((module.bits(name), parser.expression()))
                separator = parser.take()
                if separator == ";":
                    break
            continue
        if word == "assign":
            while True:
                target = parser.expression()
                parser.take("=")
                source = parser.expression()
                module.assigns.append((target, source))
                if parser.take() == ";":
                    break
            continue
        if word in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
            parser.skip_statement()
            continue

        cell = word
        if parser.peek()[1] == "#":
            parser.take("#")
            parser.take("(")
            depth = 1
            while depth:
                value = parser.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        instance = parser.take()
        parser.take("(")
        pins = {}
        while parser.peek()[1] != ")":
            parser.skip_attributes()
            if parser.peek()[1] != ".":
                raise NetlistError(f"{instance} ({cell}) connects its pins by position")
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = parser.expression() if parser.peek()[1] != ")" else []
            parser.take(")")
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        module.instances.append((cell, instance, pins))


def read_netlist(path, top):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] != "end":
        parser.skip_attributes()
        if parser.peek()[1] != "module":
            raise NetlistError(f"expected a module but found '{parser.peek()[1]}'")
        module = parse_module(parser)
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    module = modules[top]
    for cell, instance, _ in module.instances:
        if cell in modules:
            raise NetlistError(f"{instance} is an instance of {cell}, but only a flat netlist can be traced")
    return module


class Graph:
    """Loads of each net bit that can carry scan data, and the output of each flop."""

    def __init__(self, module):
        self.loads = defaultdict(list)
        self.flop_output = {}
        self.flops = []
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"assign of {len(source)} bits to {len(target)} bits")
            for to_bit, from_bit in zip(target, source):
                self.loads[from_bit].append(("wire", to_bit, False))
        for cell, instance, pins in module.instances:
            if not KIT_CELL.match(cell):
                continue
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise NetlistError(f"{instance}.{pin} ({cell}) is connected to {len(bits)} bits")
            net = {pin: bits[0] for pin, bits in pins.items() if bits}
            if SCAN_FLOP.match(cell):
                self.flops.append(instance)
                if "SCD" in net:
                    self.loads[net["SCD"]].append(("flop", instance, False))
                if "Q" in net:
                    self.flop_output[instance] = net["Q"]
            elif BUFFER.match(cell) and "A" in net and "X" in net:
                self.loads[net["A"]].append(("wire", net["X"], False))
            elif INVERTER.match(cell) and "A" in net and "Y" in net:
                self.loads[net["A"]].append(("wire", net["Y"], True))

    def next_stops(self, start, ports):
        """Scan flops, by their SCD pin, and scan_out ports that a net reaches through buffers and inverters."""
        stops = []
        seen = {start}
        pending = [(start, False)]
        while pending:
            net, inverted = pending.pop()
            if net in ports:
                stops.append(("port", net, inverted))
            for kind, target, inverting in self.loads[net]:
                if kind == "flop":
                    stops.append(("flop", target, inverted))
                elif target not in seen:
                    seen.add(target)
                    pending.append((target, inverted ^ inverting))
        return stops


def trace(graph, chain, ports):
    """Length, inversion, flops and a fault of one chain; the fault is empty for a good chain."""
    net = f"scan_in[{chain}]"
    inverted = False
    members = []
    in_chain = set()
    while True:
        stops = graph.next_stops(net, ports)
        if not stops:
            return 0, False, members, f"ends at net {net} after {len(members)} flops"
        if len(stops) > 1:
            names = ", ".join(target for _, target, _ in stops[:4])
            return 0, False, members, f"net {net} after {len(members)} flops branches to {names}"
        kind, target, inverting = stops[0]
        inverted ^= inverting
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return 0, False, members, f"reaches {target} after {len(members)} flops"
            return len(members), inverted, members, ""
        if target in in_chain:
            return 0, False, members, f"loops back to {target}"
        if target not in graph.flop_output:
            return 0, False, members, f"{target} has no Q connection"
        members.append(target)
        in_chain.add(target)
        net = graph.flop_output[target]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="swa")
    parser.add_argument("--chains", type=int, default=16, help="scan_in and scan_out ports to trace")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--listing", help="text file with the flops of every chain, in shift order")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare flops")
    args = parser.parse_args()

    try:
        module = read_netlist(args.netlist, args.top)
    except (OSError, NetlistError, ValueError) as error:
        sys.exit(f"scan_chains.py: {args.netlist}: {error}")

    ports = {bit for name, direction in module.ports.items() if direction == "output"
             for bit in module.bits(name) if bit.startswith("scan_out[")}
    scan_in_bits = set(module.bits("scan_in")) if "scan_in" in module.ports else set()
    graph = Graph(module)

    lengths = []
    inversions = []
    listing = []
    print("chain  length  inverted  last flop")
    for chain in range(args.chains):
        if f"scan_in[{chain}]" not in scan_in_bits or f"scan_out[{chain}]" not in ports:
            length, inverted, members, fault = 0, False, [], "has no scan_in or scan_out port"
        else:
            length, inverted, members, fault = trace(graph, chain, ports)
        lengths.append(length)
        inversions.append(inverted)
        listing.append(f"chain {chain} length {length}" + (f" broken: {fault}" if fault else ""))
        listing += [f"  {name}" for name in members]
        if fault:
            print(f"{chain:5d}  broken: {fault}")
        else:
            print(f"{chain:5d}  {length:6d}  {'yes' if inverted else 'no':8s}  {members[-1] if members else '-'}")

    complete = sum(1 for length in lengths if length > 0)
    chained = sum(lengths)
    members = {name for line in listing if line.startswith("  ") for name in [line.strip()]}
    spares = [flop for flop in graph.flops if flop not in members and flop.startswith(args.spare_prefix)]
    print(f"{complete} chains complete, {chained} of {len(graph.flops)} scan flops in them, "
          f"{len(spares)} of the others spare flops")

    # a broken chain keeps its place with length 0, so that the testbench names it and fails
    with open(args.include, "w") as handle:
        handle.write(f"// generated by tests/scan/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAIN_COUNT = {complete};\n")
        handle.write(f"localparam int SCAN_FLOPS = {len(graph.flops)};\n")
        handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                     % (args.chains, ", ".join(str(length) for length in lengths)))
        handle.write("localparam bit CHAIN_INVERTED [%d] = '{%s};\n"
                     % (args.chains, ", ".join("1'b1" if inverted else "1'b0" for inverted in inversions)))
    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
