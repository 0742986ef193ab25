#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import statistics
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = ROOT / "build/swa/final/swa.v"
ACTIVITY = ROOT / "build/signoff/power11/activity/activity.tcl"
POWER = ROOT / "build/signoff/power11/power/instances.tsv"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

CLOCKS = {"clk_smp": 75.0e6, "clk_ing": 62.5e6, "clk_ring": 20.0e6}
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
GATE_SLEW_NS = 0.15
FLOPS_PER_GATE = 32
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__sdfxtp_\d+$")
FLOP_PINS = {"CLK", "D", "SCD", "SCE", "Q"}

# cone of the D pin as inputs and gates, enough for a select decoded a few gates ahead of the
# multiplexer, and a wider one for the flops that the first leaves undecided
CONE_SIZES = [(14, 40), (18, 100)]
JOINT_TRIES = 4

# a needed name may lack activity when a cell was added after the simulated netlist was written
MAX_MISSING_SHARE = 0.01

# a synchronous reset term spoils the hold condition of a register, so where no enable is found
# otherwise the synchronized resets are held at their level in the workload. A reset is a flop
# chain from these ports through buffers and inverters only, and it must be static in the workload.
RESET_PORTS = ["rst_smp_n", "rst_ing_n", "rst_ring_n"]
RESET_STAGES = 4
STATIC_TOGGLES_PER_CYCLE = 1e-4
STATIC_DUTY = 0.002

SHORT_SHARE = 0.25

HEADINGS = [
    ("slew controller next segment and pending state", "u_slew_ctrl",
     re.compile(r"^gen_beam\[\d+\]\.(start_epoch|target|frequency|rate|state|index_q)$")),
    ("writer per-beam state", "u_writer", re.compile(r"^gen_beam\[\d+\]\.")),
    ("ingress FIFO words", "u_ingress_fifo", re.compile(r"^storage\[\d+\]$")),
    ("registers (u_regs)", "u_regs", re.compile(r"")),
    ("ring node held data, with its address and write bit", "u_ring_node",
     re.compile(r"^held_(data|address|write)$")),
]


class Failure(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise Failure(f"no {what} at {path}")


# liberty

def liberty_lines(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return text.splitlines()


def parse_numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(path):
    library = {"attributes": {}}
    cells = {}
    stack = []
    cell = pin = power = None
    group_open = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
    simple = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$')
    complex_ = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
    for number, raw in enumerate(liberty_lines(path), 1):
        line = raw.strip()
        if not line:
            continue
        match = group_open.match(line)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            depth = len(stack)
            stack.append(kind)
            if kind == "cell" and depth == 1:
                cell = cells[argument] = {"pins": {}, "sequential": False, "leakage": None}
            elif kind in ("ff", "latch", "statetable") and depth == 2:
                cell["sequential"] = True
            elif kind == "pin" and depth == 2:
                pin = cell["pins"][argument] = {"power": []}
            elif kind == "internal_power" and depth == 3 and pin is not None:
                power = {"tables": {}}
                pin["power"].append(power)
            elif kind in ("rise_power", "fall_power") and depth == 4 and power is not None:
                power["tables"][kind] = {}
            continue
        if line.startswith("}"):
            if not stack:
                raise Failure(f"{path}:{number} closes a group that was never opened")
            kind = stack.pop()
            depth = len(stack)
            if kind == "cell" and depth == 1:
                cell = None
            elif kind == "pin" and depth == 2:
                pin = None
            elif kind == "internal_power" and depth == 3:
                power = None
            continue
        depth = len(stack)
        match = simple.match(line)
        if match:
            name, value = match.group(1), match.group(2).strip()
            if depth == 1:
                library["attributes"][name] = value
            elif depth == 2 and cell is not None and name == "cell_leakage_power":
                cell["leakage"] = float(value)
            elif depth == 3 and pin is not None and name in ("direction", "function", "capacitance",
                                                               "clock_gate_clock_pin", "clock_gate_out_pin",
                                                               "clock_gate_enable_pin"):
                pin[name] = value
            elif depth == 4 and power is not None and name in ("related_pin", "when"):
                power[name] = value
            continue
        match = complex_.match(line)
        if match:
            name, value = match.group(1), match.group(2)
            if depth == 1 and name == "capacitive_load_unit":
                library["attributes"][name] = value
            elif depth == 5 and power is not None and name in ("index_1", "index_2", "values"):
                kind = stack[-1]
                if kind in power["tables"]:
                    power["tables"][kind][name] = parse_numbers(value)
            continue
        raise Failure(f"{path}:{number} cannot be read: {line[:80]}")
    if stack:
        raise Failure(f"{path} ends inside a {stack[-1]} group")
    units = library["attributes"]
    expected = {"voltage_unit": "1V", "time_unit": "1ns", "leakage_power_unit": "1nW"}
    for name, value in expected.items():
        if units.get(name) != value:
            raise Failure(f"{path}: {name} is {units.get(name)!r}, the script reads {value}")
    load_unit = re.sub(r"[\s\"]", "", units.get("capacitive_load_unit", "")).lower()
    if load_unit not in ("1,pf", "1.0,pf", "1.0000000000,pf"):
        raise Failure(f"{path}: capacitive_load_unit is {load_unit!r}, the script reads pF")
    if "nom_voltage" not in units:
        raise Failure(f"{path} gives no nom_voltage")
    library["voltage"] = float(units["nom_voltage"])
    library["cells"] = cells
    return library


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def lookup(table, first, second=None):
    axis_1 = table.get("index_1")
    values = table.get("values")
    if not axis_1 or not values:
        raise Failure("a power table without index_1 or values")
    if "index_2" not in table:
        if len(values) != len(axis_1):
            raise Failure("a power table whose values do not fit its index")
        return interpolate(axis_1, values, first)
    axis_2 = table["index_2"]
    if len(values) != len(axis_1) * len(axis_2):
        raise Failure("a power table whose values do not fit its indices")
    rows = [interpolate(axis_2, values[row * len(axis_2):(row + 1) * len(axis_2)], second)
            for row in range(len(axis_1))]
    return interpolate(axis_1, rows, first)


# boolean functions of the cells

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError
            return node
        raise ValueError

    try:
        node = parse_or()
    except (ValueError, IndexError):
        raise Failure(f"cannot read the cell function {text!r}")
    if position != len(tokens):
        raise Failure(f"cannot read the cell function {text!r}")
    return node


def function_inputs(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_inputs(child, found)
    return found


def evaluate(node, values, full):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ evaluate(node[1], values, full)
    left, right = evaluate(node[1], values, full), evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                           r"|(\d+)|(//[^\n]*)|(/\*.*?\*/)|(\S)", re.S)


def display(net):
    return net.lstrip("\\").replace(" [", "[")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)
        self.connect(library)

    def read(self, path):
        text = Path(path).read_text()
        tokens = []
        lines = []
        line = 1
        last = 0
        for match in NETLIST_TOKEN.finditer(text):
            line += text.count("\n", last, match.start())
            last = match.start()
            escaped, name, based, number, comment, block, symbol = match.groups()
            if comment or block:
                continue
            if escaped is not None:
                tokens.append(("id", "\\" + escaped))
            elif name is not None:
                tokens.append(("id", name))
            elif based is not None:
                tokens.append(("const", based))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
            lines.append(line)
        position = 0
        count = len(tokens)

        def fail(message):
            where = lines[min(position, count - 1)] if count else 0
            raise Failure(f"{path}:{where} {message}")

        def take(kind=None, value=None):
            nonlocal position
            if position >= count:
                fail("ends inside a statement")
            token = tokens[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                fail(f"cannot be read at {token[1]!r}")
            position += 1
            return token

        def peek():
            return tokens[position] if position < count else (None, None)

        def net_expression():
            token = take()
            if token == ("sym", "{"):
                nets = net_expression()
                while peek() == ("sym", ","):
                    take()
                    nets += net_expression()
                take("sym", "}")
                return nets
            if token[0] == "const":
                return ["'" + token[1]]
            if token[0] != "id":
                fail(f"cannot be read at {token[1]!r}")
            name = token[1]
            if peek() == ("sym", "["):
                take()
                high = int(take("num")[1])
                if peek() == ("sym", ":"):
                    take()
                    low = int(take("num")[1])
                    take("sym", "]")
                    step = 1 if low >= high else -1
                    return [f"{name} [{bit}]" for bit in range(high, low + step, step)]
                take("sym", "]")
                return [f"{name} [{high}]"]
            if name in self.buses:
                high, low = self.buses[name]
                step = 1 if low >= high else -1
                return [f"{name} [{bit}]" for bit in range(high, low + step, step)]
            return [name]

        self.buses = {}
        take("id", "module")
        self.module = take("id")[1]
        while take()[1] != ";":
            pass
        while True:
            kind, word = peek()
            if word == "endmodule":
                take()
                break
            if kind is None:
                fail("ends without endmodule")
            if word in ("input", "output", "inout", "wire"):
                take()
                bus = None
                if peek() == ("sym", "["):
                    take()
                    high = int(take("num")[1])
                    take("sym", ":")
                    low = int(take("num")[1])
                    take("sym", "]")
                    bus = (high, low)
                while True:
                    name = take("id")[1]
                    if bus:
                        self.buses[name] = bus
                    if word != "wire":
                        step = 1 if bus and bus[1] >= bus[0] else -1
                        bits = [f"{name} [{bit}]" for bit in range(bus[0], bus[1] + step, step)] if bus else [name]
                        for bit in bits:
                            self.ports[bit] = word
                    if take("sym")[1] == ";":
                        break
                continue
            if kind != "id":
                fail(f"cannot be read at {word!r}")
            cell = take()[1]
            if cell in ("assign", "supply0", "supply1", "tri", "wand", "wor", "reg"):
                fail(f"has a statement '{cell}' that the script does not read")
            if peek() == ("sym", "#"):
                fail(f"gives parameters to {cell}, which a gate-level netlist does not")
            name = take("id")[1]
            take("sym", "(")
            pins = {}
            while peek() != ("sym", ")"):
                take("sym", ".")
                pin = take("id")[1]
                take("sym", "(")
                pins[pin] = net_expression() if peek() != ("sym", ")") else []
                take("sym", ")")
                if peek() == ("sym", ","):
                    take()
            take("sym", ")")
            take("sym", ";")
            instance = name.lstrip("\\")
            if instance in self.instances:
                fail(f"has the instance {instance} twice")
            self.instances[instance] = (cell, pins)

    def connect(self, library):
        cells = library["cells"]
        for instance, (cell, pins) in self.instances.items():
            known = cells.get(cell)
            for pin, nets in pins.items():
                direction = None
                if known is not None:
                    if pin not in known["pins"]:
                        raise Failure(f"{self.path}: {instance} ({cell}) has a pin {pin} that the cell lacks")
                    direction = known["pins"][pin].get("direction")
                    if len(nets) > 1:
                        raise Failure(f"{self.path}: {instance} pin {pin} is wired to a bus")
                for net in nets:
                    if net.startswith("'"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            other = self.driver[net]
                            raise Failure(f"{self.path}: net {display(net)} is driven by {other[0]} and {instance}")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))


# activity and power

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number} cannot be read: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path}:{number} cannot be read: {line[:80]}")
        if rate < 0 or not 0 <= duty <= 1:
            raise Failure(f"{path}:{number} gives toggles {rate} and duty {duty}, out of range")
        activity[name] = (rate, duty)
    if not activity:
        raise Failure(f"{path} holds no activity entries")
    return activity


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}:1 cannot be read, the header should be {' '.join(POWER_HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))
            except ValueError:
                raise Failure(f"{path}:{number} cannot be read: {line.strip()[:80]}")
    if not power:
        raise Failure(f"{path} lists no instances")
    return power


# enable of each flop

def forced(hold, q, full):
    # a net that always calls for a load at one level of the flop's own Q is a sticky or toggle
    # term (such as a set-only status bit), which gates nothing
    return not hold & q or not hold & (full ^ q)


class Enables:
    def __init__(self, netlist, library, activity, cycle_rate):
        self.netlist = netlist
        self.cells = library["cells"]
        self.activity = activity
        self.cycle_rate = cycle_rate
        self.functions = {}
        self.resets = {name for name in RESET_PORTS if name in netlist.ports}
        flops = [pins for cell, pins in netlist.instances.values() if FLOP_CELL.match(cell)]
        for _ in range(RESET_STAGES):
            self.resets |= {pins["Q"][0] for pins in flops if self.root(pins["D"][0], 1)[0] in self.resets}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            found = None
            known = self.cells.get(cell)
            if known and not known["sequential"] and "function" in known["pins"].get(pin, {}):
                node = parse_function(known["pins"][pin]["function"])
                found = (node, sorted(function_inputs(node)))
            self.functions[key] = found
        return self.functions[key]

    def driving_function(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        cell, pins = self.netlist.instances[instance]
        function = self.function(cell, pin)
        if function is None:
            return None
        node, inputs = function
        if any(not pins.get(name) for name in inputs):
            raise Failure(f"{instance} ({cell}) has an input of {pin} unconnected")
        return node, {name: pins[name][0] for name in inputs}

    def cone(self, starts, stop, size):
        limit_leaves, limit_gates = size
        depth = {start: 0 for start in starts}
        leaves = set(starts)
        expanded = {}
        queue = [(0, order, start) for order, start in enumerate(starts)]
        order = len(starts)
        gates = 0
        while queue:
            level, _, net = heapq.heappop(queue)
            if net == stop or net.startswith("'"):
                continue
            found = self.driving_function(net)
            if found is None:
                continue
            node, inputs = found
            fresh = sorted({other for other in inputs.values() if other not in depth})
            single = len(inputs) == 1
            if not single:
                if gates >= limit_gates or len(leaves) - 1 + len(fresh) > limit_leaves:
                    continue
                gates += 1
            leaves.discard(net)
            expanded[net] = (node, inputs)
            for other in fresh:
                depth[other] = level + (0 if single else 1)
                leaves.add(other)
                heapq.heappush(queue, (depth[other], order, other))
                order += 1
        return depth, sorted(leaves), expanded

    @staticmethod
    def tables(depth, leaves, expanded):
        size = 1 << len(leaves)
        full = (1 << size) - 1
        table = {}
        for index, leaf in enumerate(leaves):
            if leaf.startswith("'"):
                table[leaf] = full if leaf.endswith("1") else 0
                continue
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            width = 2 * block
            while width < size:
                pattern |= pattern << width
                width *= 2
            table[leaf] = pattern & full

        def value(net):
            if net not in table:
                node, inputs = expanded[net]
                table[net] = evaluate(node, {pin: value(other) for pin, other in inputs.items()}, full)
            return table[net]

        for net in depth:
            value(net)
        return table, full

    def reset_mask(self, leaves, table, full, q):
        valid = full
        for leaf in leaves:
            level = None if leaf == q or leaf.startswith("'") else self.reset_level(leaf)
            if level is not None:
                valid &= table[leaf] if level else full ^ table[leaf]
        return valid

    def net_activity(self, net):
        if net in self.netlist.ports:
            return self.activity.get(display(net))
        driver = self.netlist.driver.get(net)
        if driver and f"{driver[0]}.{driver[1]}" in self.activity:
            return self.activity[f"{driver[0]}.{driver[1]}"]
        for instance, pin in self.netlist.loads.get(net, []):
            if f"{instance}.{pin}" in self.activity:
                return self.activity[f"{instance}.{pin}"]
        return None

    def reset_level(self, net):
        if self.root(net, 1)[0] not in self.resets:
            return None
        found = self.net_activity(net)
        if found is None:
            return None
        rate, duty = found
        if rate / self.cycle_rate > STATIC_TOGGLES_PER_CYCLE:
            return None
        if duty <= STATIC_DUTY:
            return 0
        if duty >= 1 - STATIC_DUTY:
            return 1
        return None

    def find(self, d, q):
        if q not in self.cone([d], q, CONE_SIZES[-1])[0]:
            return {"kind": "none", "reason": "its own Q is not in its D cone"}
        for size in CONE_SIZES:
            result = self.find_in(d, q, size)
            if result["kind"] != "unfound":
                break
        return result

    def find_in(self, d, q, size):
        depth, leaves, expanded = self.cone([d], q, size)
        if q not in depth:
            return {"kind": "unfound", "reason": "no net in its D cone holds Q"}
        table, full = self.tables(depth, leaves, expanded)
        differ = table[d] ^ table[q]
        if differ == 0:
            return {"kind": "unfound", "reason": "D is its own Q, so it never loads"}

        nets = [net for net in depth if net not in (d, q) and not net.startswith("'")]

        def search(valid):
            found = []
            for net in nets:
                for level in (0, 1):
                    hold = (table[net] if level else full ^ table[net]) & valid
                    load = valid & ~hold
                    if not hold or not load or differ & hold or not differ & load or forced(hold, table[q], full):
                        continue
                    toggle = not (table[d] ^ table[q] ^ full) & load
                    found.append({"net": net, "active": 1 - level, "hold": bin(hold).count("1"),
                                  "depth": depth[net], "toggle": toggle})
            return found

        candidates = search(full)
        held = False
        if not candidates:
            valid = self.reset_mask(leaves, table, full, q)
            held = valid != full
            if held and valid:
                candidates = search(valid)
        if not candidates:
            return {"kind": "unfound", "reason": "no net in its D cone holds Q"}
        roots = {}
        for candidate in candidates:
            key = self.root(candidate["net"], candidate["active"])
            rank = (candidate["hold"], -candidate["depth"])
            if key not in roots or rank > roots[key][0]:
                roots[key] = (rank, candidate)
        return {"kind": "enable", "reset": held,
                "candidates": {key: dict(found, root=key[0], root_active=key[1]) for key, (_, found) in roots.items()}}

    def holds(self, d, q, net, active):
        depth, leaves, expanded = self.cone([d, net], q, CONE_SIZES[-1])
        if q not in depth or net == q:
            return None
        table, full = self.tables(depth, leaves, expanded)
        differ = table[d] ^ table[q]
        hold = table[net] if not active else full ^ table[net]
        if forced(hold, table[q], full):
            return None
        for held, valid in ((False, full), (True, self.reset_mask(leaves, table, full, q))):
            if hold & valid and not differ & hold & valid and differ & valid & ~hold:
                return held
        return None

    def same(self, first, second):
        (net_a, active_a), (net_b, active_b) = first, second
        depth, leaves, expanded = self.cone([net_a, net_b], None, CONE_SIZES[-1])
        table, full = self.tables(depth, leaves, expanded)
        load_a = table[net_a] if active_a else full ^ table[net_a]
        load_b = table[net_b] if active_b else full ^ table[net_b]
        return load_a == load_b

    def root(self, net, active):
        seen = set()
        while net not in seen:
            seen.add(net)
            found = self.driving_function(net)
            if found is None:
                break
            node, inputs = found
            if len(inputs) != 1:
                break
            if node[0] == "var":
                net = next(iter(inputs.values()))
            elif node[0] == "not" and node[1][0] == "var":
                net = next(iter(inputs.values()))
                active = 1 - active
            else:
                break
        return net, active


# clock of each flop

class Clocks:
    def __init__(self, netlist, library, enables):
        self.netlist = netlist
        self.cells = library["cells"]
        self.enables = enables
        self.found = {}

    def trace(self, net):
        if net in self.found:
            return self.found[net]
        start = net
        gates = []
        seen = set()
        while net not in self.netlist.ports:
            if net in seen:
                raise Failure(f"the clock net {display(start)} runs in a loop")
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise Failure(f"the clock net {display(net)} has no driver")
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            known = self.cells.get(cell)
            if known is None:
                raise Failure(f"the clock net {display(net)} is driven by {instance} ({cell}), which the Liberty file lacks")
            if known["pins"][pin].get("clock_gate_out_pin") == "true":
                clock_pin = [name for name, data in known["pins"].items() if data.get("clock_gate_clock_pin") == "true"]
                gates.append(instance)
                net = pins[clock_pin[0]][0]
                continue
            found = self.enables.driving_function(net)
            if found is None:
                raise Failure(f"the clock net {display(net)} is driven by {instance} ({cell}), which the script cannot follow")
            node, inputs = found
            if len(inputs) == 1:
                net = next(iter(inputs.values()))
            elif set(inputs) == {"A0", "A1", "S"}:
                select, active = self.enables.root(inputs["S"], 1)
                level = self.enables.net_activity(select)
                if level is None:
                    raise Failure(f"no activity for {display(select)}, the select of the clock multiplexer {instance}")
                high = level[1] > 0.5 if active else level[1] < 0.5
                net = inputs["A1"] if high else inputs["A0"]
            else:
                raise Failure(f"the clock net {display(net)} is driven by {instance} ({cell}), which the script cannot follow")
        root = display(net)
        if root not in CLOCKS:
            raise Failure(f"the clock net {display(start)} comes from the port {root}, which is not one of {', '.join(CLOCKS)}")
        result = (root, tuple(gates))
        self.found[start] = result
        return result


# clock gate at tt

class Gate:
    def __init__(self, library):
        cell = library["cells"].get(GATE_CELL)
        if cell is None:
            raise Failure(f"the Liberty file has no {GATE_CELL}")
        self.voltage = library["voltage"]
        pins = cell["pins"]
        clock = [name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true"]
        output = [name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(output) != 1:
            raise Failure(f"{GATE_CELL} has no single clock pin and gated output in the Liberty file")
        clock_pin = pins[clock[0]]
        self.clock_capacitance = float(clock_pin["capacitance"])
        self.clock_energy = self.energy([group for group in clock_pin["power"] if not group.get("when")],
                                        f"{GATE_CELL} pin {clock[0]}")
        self.output_groups = [group for group in pins[output[0]]["power"]
                              if group.get("related_pin") == clock[0] and not group.get("when")]
        self.energy(self.output_groups, f"{GATE_CELL} pin {output[0]}", 0.001)
        if cell["leakage"] is None:
            raise Failure(f"{GATE_CELL} has no cell_leakage_power")
        self.leakage = cell["leakage"] * 1e-9

    @staticmethod
    def energy(groups, where, load=None):
        if len(groups) != 1 or set(groups[0]["tables"]) != {"rise_power", "fall_power"}:
            raise Failure(f"{where} has no single unconditional internal_power with rise and fall tables")
        tables = groups[0]["tables"]
        return sum(lookup(tables[kind], GATE_SLEW_NS, load) for kind in ("rise_power", "fall_power"))

    def idle_power(self, frequency):
        per_cycle = self.clock_energy + self.clock_capacitance * self.voltage ** 2
        return per_cycle * 1e-12 * frequency + self.leakage

    def power(self, frequency, share, load):
        output = self.energy(self.output_groups, GATE_CELL, load) + load * self.voltage ** 2
        return self.idle_power(frequency) + share * frequency * output * 1e-12


# report

def register_of(instance):
    name = instance.split("$")[0]
    unit, dot, rest = name.partition(".")
    if not dot:
        return "(top)", re.sub(r"\[\d+\]$", "", name)
    return unit, re.sub(r"\[\d+\]$", "", rest)


def merge_names(names):
    skeletons = defaultdict(list)
    for name in sorted(set(names)):
        skeletons[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    merged = []
    for skeleton, members in sorted(skeletons.items()):
        parts = [re.split(r"(\[\d+\])", name) for name in members]
        merged.append("".join(column[0] if len(set(column)) == 1 else "[*]" for column in zip(*parts)))
    return merged


def group_name(registers):
    by_unit = defaultdict(list)
    for unit, register in registers:
        by_unit[unit].append(register)
    pieces = []
    for unit, names in sorted(by_unit.items()):
        names = merge_names(names)
        prefix = os.path.commonprefix(names)
        prefix = prefix[:prefix.rfind(".") + 1]
        if len(names) > 1 and prefix:
            names = [name[len(prefix):] for name in names]
        listed = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
        pieces.append(f"{unit} {prefix.rstrip('.') + ' ' if len(names) > 1 and prefix else ''}{listed}")
    return "; ".join(pieces)


def table_text(header, rows, align):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[index]) if align[index] == "r" else text.ljust(widths[index]))
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def choose_enables(flops, found, enables, netlist):
    def share(key):
        entry = enables.net_activity(key[0])
        if entry is None:
            return 2.0
        return entry[1] if key[1] else 1 - entry[1]

    counts = defaultdict(Counter)
    loads = set()
    for instance in flops:
        if found[instance]["kind"] == "enable":
            register = register_of(instance)
            for key, candidate in found[instance]["candidates"].items():
                counts[register][key] += 1
                if not candidate["toggle"]:
                    loads.add((register, key))

    # every bit takes the register's candidate with the lowest load share that holds it, tried on
    # the joint cone of the bit and the candidate where its own cone did not show it
    chosen = {}
    for instance in flops:
        result = found[instance]
        if result["kind"] == "none":
            chosen[instance] = result
            continue
        register = register_of(instance)
        own = {key: candidate for key, candidate in result.get("candidates", {}).items() if (register, key) in loads}
        order = sorted((key for key in counts[register] if (register, key) in loads),
                       key=lambda key: (share(key), -counts[register][key], key))
        pins = netlist.instances[instance][1]
        tried = 0
        for key in order:
            if key in own:
                chosen[instance] = dict(own[key], kind="enable", reset=result["reset"])
                break
            if tried == JOINT_TRIES:
                continue
            tried += 1
            reset = enables.holds(pins["D"][0], pins["Q"][0], *key)
            if reset is not None:
                chosen[instance] = {"kind": "enable", "root": key[0], "root_active": key[1], "reset": reset}
                break
        else:
            if result["kind"] == "enable":
                reason = "the only net that holds Q also inverts it (a counter bit)"
            else:
                reason = result["reason"]
            chosen[instance] = {"kind": "unfound", "reason": reason}
    return chosen


def solve(function, low, high, steps=60):
    if function(low) > 0 or function(high) < 0:
        return None
    for _ in range(steps):
        middle = (low + high) / 2
        if function(middle) < 0:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def heading_of(group):
    for title, unit, pattern in HEADINGS:
        if all(name_unit == unit and pattern.search(register) for name_unit, register in group["registers"]):
            return title
    if group["share"] < SHORT_SHARE:
        return f"anything else loading in under {SHORT_SHARE:.0%} of cycles"
    return f"anything else loading in {SHORT_SHARE:.0%} of cycles or more"


def uw(value):
    return f"{value * 1e6:.2f}"


def pct(value):
    return f"{value * 100:.2f}"


def main():
    began = time.monotonic()
    parser = argparse.ArgumentParser(
        description="load share of the register groups in the sustained workload and the saving of clock gating")
    parser.add_argument("--netlist", default=str(NETLIST))
    parser.add_argument("--activity", default=str(ACTIVITY))
    parser.add_argument("--power", default=str(POWER))
    parser.add_argument("--liberty")
    parser.add_argument("--tsv", help="write the tables to this file as well")
    args = parser.parse_args()
    if args.liberty is None:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set and no --liberty was given")
        args.liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
    for path, what in ((args.netlist, "netlist"), (args.activity, "activity file"),
                       (args.power, "power table"), (args.liberty, "Liberty file")):
        need_file(path, what)

    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    activity = read_activity(args.activity)
    power = read_power(args.power)
    gate = Gate(library)

    # clock ports against the workload
    for clock, frequency in CLOCKS.items():
        if clock not in netlist.ports:
            raise Failure(f"{args.netlist} has no port {clock}")
        if clock not in activity:
            raise Failure(f"{args.activity} has no entry for the clock port {clock}")
        measured = activity[clock][0] / 2
        if abs(measured / frequency - 1) > 0.01:
            raise Failure(f"{clock} ran at {measured / 1e6:.3f} MHz in the workload, not {frequency / 1e6:g} MHz")

    flops = []
    for instance, (cell, pins) in netlist.instances.items():
        if not FLOP_CELL.match(cell):
            continue
        if set(pins) != FLOP_PINS or any(len(nets) != 1 or nets[0].startswith("'") for nets in pins.values()):
            raise Failure(f"{args.netlist}: the flop {instance} is not wired as CLK, D, SCD, SCE and Q")
        flops.append(instance)
    if not flops:
        raise Failure(f"{args.netlist} holds no sky130_fd_sc_hd__sdfxtp flops")

    enables = Enables(netlist, library, activity, CLOCKS["clk_smp"])
    clocks = Clocks(netlist, library, enables)

    # clock power of each flop
    flop = {}
    for instance in flops:
        cell, pins = netlist.instances[instance]
        clock_net = pins["CLK"][0]
        try:
            root, gated = clocks.trace(clock_net)
        except Failure as error:
            raise Failure(f"flop {instance}: {error}")
        leaf = netlist.driver[clock_net][0]
        sinks = [load for load in netlist.loads[clock_net] if "diode" not in netlist.instances[load[0]][0]]
        for name in (instance, leaf):
            if name not in power:
                raise Failure(f"{args.power} has no row for {name}")
        flop[instance] = {
            "root": root, "clock": root + (" gated" if gated else ""), "leaf": leaf, "gates": gated,
            "power": power[instance][1] + power[leaf][2] / len(sinks),
            "cap": float(library["cells"][cell]["pins"]["CLK"]["capacitance"]),
        }

    # enable of each flop
    found = {}
    for instance in flops:
        pins = netlist.instances[instance][1]
        found[instance] = enables.find(pins["D"][0], pins["Q"][0])
    chosen = choose_enables(flops, found, enables, netlist)

    needed = defaultdict(list)
    for instance in flops:
        if chosen[instance]["kind"] == "enable":
            needed[chosen[instance]["root"]].append(instance)
    duty = {}
    missing = []
    for net in needed:
        entry = enables.net_activity(net)
        if entry is None:
            missing.append(net)
        else:
            duty[net] = entry[1]
    enabled = sum(len(names) for names in needed.values())
    unmeasured = sum(len(needed[net]) for net in missing)
    if unmeasured > MAX_MISSING_SHARE * enabled:
        raise Failure(f"{args.activity} has no activity for {len(missing)} of {len(needed)} enable nets, "
                      f"which load {unmeasured} of {enabled} flops (at most {MAX_MISSING_SHARE:.0%} may lack it), "
                      f"such as {display(missing[0])}")
    for net in missing:
        for instance in needed[net]:
            chosen[instance] = {"kind": "unfound", "reason": "its enable net has no activity"}

    # groups, where copies of one enable made by synthesis or timing repair count as one net
    members = defaultdict(list)
    for instance in flops:
        choice = chosen[instance]
        if choice["kind"] == "enable":
            members[choice["root"], choice["root_active"], flop[instance]["clock"]].append(instance)
    if not members:
        raise Failure("no flop has an enable")

    def share_of(key):
        return duty[key[0]] if key[1] else 1 - duty[key[0]]

    alike = defaultdict(list)
    for key in members:
        alike[key[2], round(share_of(key), 9)].append(key)
    merged = []
    for keys in alike.values():
        sets = []
        for key in sorted(keys, key=lambda key: (-len(members[key]), key)):
            for found_set in sets:
                if enables.same(found_set[0][:2], key[:2]):
                    found_set.append(key)
                    break
            else:
                sets.append([key])
        merged += sets

    groups = []
    for keys in merged:
        net, active, clock = keys[0]
        names = [name for key in keys for name in members[key]]
        share = share_of(keys[0])
        registers = [register_of(name) for name in names]
        count = len(names)
        gates = math.ceil(count / FLOPS_PER_GATE)
        clock_power = sum(flop[name]["power"] for name in names)
        load = sum(flop[name]["cap"] for name in names) / gates
        gate_power = gate.power(CLOCKS[flop[names[0]]["root"]], share, load)
        enable = display(net) + ("" if active else " (active low)")
        if len(keys) > 1:
            enable += f" and {len(keys) - 1} {'copy' if len(keys) == 2 else 'copies'}"
        groups.append({
            "name": group_name(registers), "clock": clock, "flops": count, "gates": gates, "share": share,
            "power": clock_power, "saving": clock_power * (1 - share) - gates * gate_power,
            "registers": registers, "names": names, "enable": enable,
        })
    groups.sort(key=lambda group: (group["share"], group["name"], group["clock"]))

    # break-even width at a typical load share
    grouped = sum(group["flops"] for group in groups)
    counted = 0
    for group in groups:
        counted += group["flops"]
        if 2 * counted >= grouped:
            typical = group["share"]
            break
    breakeven = {}
    for root, frequency in CLOCKS.items():
        powers = [flop[name]["power"] for group in groups for name in group["names"] if flop[name]["root"] == root]
        if not powers:
            continue
        capacitances = [flop[name]["cap"] for group in groups for name in group["names"] if flop[name]["root"] == root]

        def saving(width, share, per_flop=statistics.median(powers), frequency=frequency,
                   capacitance=statistics.median(capacitances)):
            return width * per_flop * (1 - share) - gate.power(frequency, share, width * capacitance)

        breakeven[root] = {"per_flop": statistics.median(powers), "saving": saving,
                           "width": solve(lambda width: saving(width, typical), 1e-3, FLOPS_PER_GATE)}
    widths = [entry["width"] for entry in breakeven.values() if entry["width"] is not None]
    if not widths:
        raise Failure(f"no group of up to {FLOPS_PER_GATE} flops at the typical load share "
                      f"{pct(typical)}% saves more than its gate")
    minimum = math.ceil(2 * max(widths))
    for entry in breakeven.values():
        entry["ceiling"] = solve(lambda share: -entry["saving"](minimum, share), 0.0, 1.0)
    for group in groups:
        group["gated"] = group["flops"] >= minimum and group["saving"] > 0
    gated_groups = [group for group in groups if group["gated"]]

    # headings and units
    headings = {title: [] for title, _, _ in HEADINGS}
    for group in groups:
        headings.setdefault(heading_of(group), []).append(group)
    heading_rows = []
    for title, members in headings.items():
        count = sum(group["flops"] for group in members)
        taken = [group for group in members if group["gated"]]
        heading_rows.append({
            "name": title, "groups": len(members), "flops": count,
            "share": sum(group["share"] * group["flops"] for group in members) / count if count else 0.0,
            "power": sum(group["power"] for group in members), "gated": len(taken),
            "gated_flops": sum(group["flops"] for group in taken), "gates": sum(group["gates"] for group in taken),
            "saving": sum(group["saving"] for group in taken),
        })
    units = defaultdict(Counter)
    reasons = defaultdict(Counter)
    marked = 0
    for instance in flops:
        unit, register = register_of(instance)
        kind = chosen[instance]["kind"]
        units[unit]["flops"] += 1
        units[unit][kind] += 1
        if kind == "unfound":
            reasons[chosen[instance]["reason"]][re.sub(r"\[\d+\]", "[*]", f"{unit}.{register}")] += 1
            marked += bool(re.search(r"\$_S?DFFE_", instance))
    held = sum(1 for instance in flops if chosen[instance]["kind"] == "enable" and chosen[instance]["reset"])
    pipeline = sorted({name for entry in flop.values() for name in entry["gates"]})
    leaves = sum(1 for entry in flop.values() if entry["leaf"].startswith("clkbuf_leaf_"))
    reset_share = 1 - activity["rst_smp_n"][1] if "rst_smp_n" in activity else None
    opened = []
    for name in pipeline:
        cell, pins = netlist.instances[name]
        enable = [pin for pin, data in library["cells"][cell]["pins"].items() if data.get("clock_gate_enable_pin") == "true"]
        entry = enables.net_activity(pins[enable[0]][0]) if enable and pins.get(enable[0]) else None
        opened.append(f"{name}, open {pct(entry[1])}% of the time" if entry else f"{name}, whose enable has no activity")
    all_power = sum(entry["power"] for entry in flop.values())

    # report
    paragraphs = [
        "The load share of a group is the time-average duty of its enable net in the workload, taken as the "
        "share of its clock's cycles in which the group loads. The two agree because the enables are registered "
        "or decoded from registers, so they change only after clock edges. The activity includes the reset at "
        "the start of the workload" + (f" ({pct(reset_share)}% of the time on rst_smp_n)" if reset_share else "")
        + ", in which an enable that the reset asserts is active.",
        "The clock power of a flop is its internal power in the power table, mostly that of its clock pin because "
        "its data is idle, plus its share of the cell driving its clock net, which is that cell's total power "
        f"divided by the sinks on the net. That cell is a clkbuf_leaf buffer for {leaves} of {len(flops)} flops.",
        f"A gate is one {GATE_CELL} at tt with a clock slew of {GATE_SLEW_NS} ns, which is an assumption. In every "
        "cycle it takes its CLK internal power, the charge of its CLK pin capacitance and its leakage, "
        + ", ".join(f"{uw(gate.idle_power(frequency))} uW at {frequency / 1e6:g} MHz" for frequency in CLOCKS.values())
        + ". In loading cycles it adds its GCLK internal power and the charge of its output net, taken as the "
        "clock pins of its flops. The leaf buffer's share already counts those pins, so the saving errs low. "
        f"saving = clock power x (1 - load share) - gates x gate power, with gates = ceil(flops / {FLOPS_PER_GATE}).",
        "The enable of a flop is a net that holds its Q whenever the net is inactive, proved on the cell functions "
        f"of its D cone (up to {CONE_SIZES[-1][0]} inputs and {CONE_SIZES[-1][1]} gates). A net that calls for a "
        "load at one level of the flop's own Q whatever its other inputs (a sticky or toggle term) is not taken. "
        "Where several nets hold the bits of a register, each bit takes the one with the lowest load share that "
        "holds it. Copies of one enable made by synthesis or timing repair count as one net where their functions "
        f"are proved equal. The synchronized resets are held inactive where no enable is found otherwise "
        f"({held} flops).",
        f"Activity was found for {len(needed) - len(missing)} of {len(needed)} enable nets"
        + (f", and the {unmeasured} flops behind the others are counted under no enable found" if missing else "")
        + f". The script stops when more than {MAX_MISSING_SHARE:.0%} of the flops with an enable lack it."
        + (f" Flops on a clock marked gated are clocked through {'; '.join(opened)}." if opened else ""),
    ]
    out = [
        "Register load share and clock gating in the sustained workload, final netlist",
        "",
        f"netlist   {args.netlist}",
        f"activity  {args.activity}",
        f"power     {args.power}",
        f"Liberty   {args.liberty}",
        "",
    ]
    for paragraph in paragraphs:
        out += textwrap.wrap(paragraph, 100) + [""]
    out += [
        f"Register groups ({len(groups)}), by load share",
        "",
    ]
    header = ["group", "clock", "flops", "gates", "load %", "clock uW", "saving uW", "enable net"]
    rows = [[group["name"], group["clock"], group["flops"], group["gates"], pct(group["share"]), uw(group["power"]),
             uw(group["saving"]), group["enable"]] for group in groups]
    out += [table_text(header, rows, "llrrrrrl"), ""]

    out += ["Smallest group worth a gate", ""]
    out.append(f"The typical load share is {pct(typical)}%, the median over the flops of the groups above.")
    for root, entry in breakeven.items():
        width = f"no width up to {FLOPS_PER_GATE}" if entry["width"] is None else f"{entry['width']:.2f} flops"
        out.append(f"On {root} the median clock power of a flop with an enable is {uw(entry['per_flop'])} uW, "
                   f"and the saving is zero at {width}.")
    out.append(f"A gate is recommended for groups of at least {minimum} flops, twice the largest break-even width "
               "rounded up, so that")
    out.append("the gate takes at most half of what it saves at the typical share. A group of that width breaks even "
               "at a load share of")
    out.append(", ".join(f"{pct(entry['ceiling'])}% on {root}" for root, entry in breakeven.items()
                         if entry["ceiling"] is not None) + ".")
    out.append("")

    out += [f"By heading, load share weighted by flops, saving of the groups of at least {minimum} flops "
            "with a positive saving", ""]
    header = ["heading", "groups", "flops", "load %", "clock uW", "gated groups", "gated flops", "saving uW"]
    rows = [[row["name"], row["groups"], row["flops"], pct(row["share"]), uw(row["power"]), row["gated"],
             row["gated_flops"], uw(row["saving"])] for row in heading_rows]
    out += [table_text(header, rows, "lrrrrrrr"), ""]

    out += ["Flops per unit. Those with no enable are clocked and load in every cycle.", ""]
    header = ["unit", "flops", "enable", "no enable", "no enable found"]
    rows = [[unit, counts["flops"], counts["enable"], counts["none"], counts["unfound"]]
            for unit, counts in sorted(units.items())]
    out += [table_text(header, rows, "lrrrr"), ""]

    unfound = sum(counts["unfound"] for counts in units.values())
    out.append(f"No enable found for {unfound} flops, {marked} of them built as enable flops by synthesis "
               "($_DFFE_ or $_SDFFE_ in the name).")
    for reason, registers in sorted(reasons.items()):
        out.append(f"{reason} ({sum(registers.values())}):")
        listed = [f"{name} {count}" for name, count in sorted(registers.items())]
        line = " "
        for item in listed:
            if len(line) + len(item) > 100:
                out.append(line.rstrip(","))
                line = " "
            line += f" {item},"
        out.append(line.rstrip(","))
    out.append("")

    gated_flops = sum(group["flops"] for group in gated_groups)
    gated_power = sum(group["power"] for group in gated_groups)
    saving = sum(group["saving"] for group in gated_groups)
    out.append(f"Gating the {len(gated_groups)} groups of at least {minimum} flops with a positive saving takes "
               f"{sum(group['gates'] for group in gated_groups)} gates and covers {gated_flops} flops")
    out.append(f"of {len(flops)} ({enabled - unmeasured} with an enable), with {gated_power * 1e3:.3f} mW of "
               f"clock power now, of {all_power * 1e3:.3f} mW for all flops counted the same way.")
    out.append(f"It saves an estimated {saving * 1e3:.3f} mW at tt.")
    out.append(f"run time {time.monotonic() - began:.1f} s")
    print("\n".join(out))

    if args.tsv:
        lines = [["section", "name", "clock", "groups", "flops", "gates", "load_share_pct", "clock_power_uw",
                  "saving_uw", "gated_groups", "gated_flops", "enable_net", "with_enable", "no_enable",
                  "no_enable_found"]]
        for group in groups:
            lines.append(["group", group["name"], group["clock"], 1, group["flops"], group["gates"],
                          f"{group['share'] * 100:.4f}", f"{group['power'] * 1e6:.4f}",
                          f"{group['saving'] * 1e6:.4f}", int(group["gated"]),
                          group["flops"] if group["gated"] else 0, group["enable"], "", "", ""])
        for row in heading_rows:
            lines.append(["heading", row["name"], "", row["groups"], row["flops"], row["gates"],
                          f"{row['share'] * 100:.4f}", f"{row['power'] * 1e6:.4f}", f"{row['saving'] * 1e6:.4f}",
                          row["gated"], row["gated_flops"], "", "", "", ""])
        for unit, counts in sorted(units.items()):
            lines.append(["unit", unit, "", "", counts["flops"], "", "", "", "", "", "", "", counts["enable"],
                          counts["none"], counts["unfound"]])
        lines.append(["total", f"groups of at least {minimum} flops with a positive saving", "", len(gated_groups),
                      gated_flops, sum(group["gates"] for group in gated_groups), "", f"{gated_power * 1e6:.4f}",
                      f"{saving * 1e6:.4f}", len(gated_groups), gated_flops, "", "", "", ""])
        Path(args.tsv).write_text("".join("\t".join(str(value) for value in line) + "\n" for line in lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"load share: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"load share: {error}", file=sys.stderr)
        sys.exit(1)
