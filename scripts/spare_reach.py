#!/usr/bin/env python3
"""Reach of the spare cells at the slow corner: the routed wire that a new load on a register's net,
a drive-1 spare's output and a buf_4 output can take within the slew limit."""

import argparse
import fnmatch
import re
import sys
import time

import numpy as np

from spare_check import Unparsed, read_settings

# the constraints' set_max_transition
SLEW_LIMIT = 0.5
CELL = "sky130_fd_sc_hd__"
NEW_LOAD = (CELL + "nand2_1", "A")
GATES = ["nor2_1", "nand2_1", "a21oi_1", "o21ai_1", "inv_2"]
BUFFER = "buf_4"
REGISTER = "sdfxtp_1"
# Input slews where the slew report gives none. A spare's input is taken at the limit, the worst it
# may see, which lowers a drive-1 gate's load limit by about 4% against 0.1 ns.
CLOCK_SLEW = 0.15
INPUT_SLEW = SLEW_LIMIT
# A spare's wire is routed last, on the tracks left beside the wires already there, so it is given a
# high percentile of the capacitance per um of routed nets, not their mean. Metal revision 1.4.1's
# own nets of over 90 um took 0.19 to 0.26 fF/um (median 0.22), where the mean fit gives 0.19.
WIRE_PERCENTILE = 95
FIT_RANGE = (50.0, 500.0)
SLEW_AXES = ["input_net_transition", "total_output_net_capacitance"]


def matches(name, pattern):
    # a bracket matches itself, as in the bit names, and opens no character class
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def fail(message):
    sys.exit(f"spare reach: FAIL {message}")


def read_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    directions, macro, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro, pin] = words[1].rstrip(";").lower()
            elif len(words) == 2 and words[0] == "END" and words[1] in (pin, macro):
                macro, pin = (macro, None) if words[1] == pin else (None, None)
    if not directions:
        raise Unparsed(f"{' '.join(paths)} holds no pin directions")
    return directions


GROUP = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;$")
COMPOUND = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
NUMBERS = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_liberty(paths, wanted):
    """Capacitance of every input pin in pF, and the output slew tables of the wanted cells."""
    capacitance, arcs, templates = {}, {}, {}
    for path in paths:
        stack, statement, comment, scale, arc, table = [], "", False, 1.0, None, None
        cell = pin = None
        for number, line in enumerate(open(path), 1):
            text = line.strip()
            if comment:
                if "*/" not in text:
                    continue
                text, comment = text.split("*/", 1)[1].strip(), False
            text = re.sub(r"/\*.*?\*/", "", text).strip()
            if "/*" in text:
                text, comment = text.split("/*", 1)[0].strip(), True
            if not text:
                continue
            statement += text.rstrip("\\").strip() + " "
            whole = statement.strip()
            if whole in ("}", "};"):
                kind, name = stack.pop() if stack else (None, None)
                if kind in ("rise_transition", "fall_transition") and table is not None:
                    if table["values"] is None:
                        raise Unparsed(f"{path}:{number}: a slew table of {cell} {pin} has no values")
                    if name != "scalar" and templates.get(name) != SLEW_AXES:
                        raise Unparsed(f"{path}:{number}: the slew table of {cell} {pin} is not indexed by input "
                                       f"slew and load ({name})")
                    arc["tables"].append((table["index_1"], table["index_2"], table["values"]))
                    table = None
                elif kind == "timing" and arc is not None:
                    if arc["tables"]:
                        arcs.setdefault((cell, pin), []).append(arc)
                    arc = None
            elif whole.endswith("{"):
                match = GROUP.match(whole)
                if not match:
                    raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
                stack.append((match.group(1), match.group(2).replace('"', "").strip()))
                kinds = [kind for kind, _ in stack]
                if kinds[1:] == ["lu_table_template"]:
                    templates[stack[1][1]] = [None, None]
                if kinds[1:2] == ["cell"]:
                    cell = stack[1][1]
                if kinds[1:3] in (["cell", "pin"], ["cell", "bus"]):
                    pin = stack[2][1]
                if cell in wanted and kinds[1:] == ["cell", "pin", "timing"]:
                    arc = {"related": None, "tables": []}
                if arc is not None and kinds[1:] in (["cell", "pin", "timing", "rise_transition"],
                                                     ["cell", "pin", "timing", "fall_transition"]):
                    table = {"index_1": None, "index_2": None, "values": None}
            elif whole.endswith(";"):
                simple, compound = SIMPLE.match(whole), COMPOUND.match(whole)
                if not simple and not compound:
                    raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
                kinds = [kind for kind, _ in stack]
                if compound and compound.group(1) == "capacitive_load_unit":
                    value, unit = compound.group(2).replace('"', "").split(",")
                    scale = float(value) * {"pf": 1.0, "ff": 1e-3}[unit.strip().lower()]
                elif simple and simple.group(1) == "time_unit" and simple.group(2) != "1ns":
                    raise Unparsed(f"{path}: time unit {simple.group(2)}, not 1ns")
                elif simple and kinds[1:] == ["lu_table_template"] and simple.group(1) in ("variable_1", "variable_2"):
                    templates[stack[1][1]][int(simple.group(1)[-1]) - 1] = simple.group(2)
                elif simple and simple.group(1) == "capacitance" and kinds[1:] in (["cell", "pin"], ["cell", "bus"]):
                    capacitance[cell, pin] = float(simple.group(2)) * scale
                elif simple and simple.group(1) == "related_pin" and arc is not None and kinds[-1] == "timing":
                    arc["related"] = simple.group(2)
                elif compound and table is not None:
                    values = [float(value) for value in NUMBERS.findall(compound.group(2))]
                    if compound.group(1) in ("index_1", "index_2"):
                        table[compound.group(1)] = np.array(values)
                    elif compound.group(1) == "values" and stack[-1][1] == "scalar" and len(values) == 1:
                        table.update(index_1=np.array([0.0, 1.0]), index_2=np.array([0.0, 1.0]),
                                     values=np.full((2, 2), values[0]))
                    elif compound.group(1) == "values":
                        rows, columns = table["index_1"], table["index_2"]
                        if rows is None or columns is None or len(values) != len(rows) * len(columns):
                            raise Unparsed(f"{path}:{number}: a slew table of {cell} {pin} does not fit its indices")
                        table["values"] = np.array(values).reshape(len(rows), len(columns))
                        table["index_2"] = columns * scale
            else:
                continue
            statement = ""
        if stack or statement.strip():
            raise Unparsed(f"{path} ends inside a group")
    missing = [cell for cell in wanted if not any(key[0] == cell for key in arcs)]
    if missing:
        raise Unparsed(f"no slew table for {', '.join(sorted(missing))} in {' '.join(paths)}")
    return capacitance, arcs


def lookup(table, slew, load):
    index_1, index_2, values = table
    i = min(max(np.searchsorted(index_1, slew) - 1, 0), len(index_1) - 2)
    j = min(max(np.searchsorted(index_2, load) - 1, 0), len(index_2) - 2)
    t = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    u = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - t) * (1 - u) * values[i, j] + t * (1 - u) * values[i + 1, j]
            + (1 - t) * u * values[i, j + 1] + t * u * values[i + 1, j + 1])


def output_slew(arcs, load, slews):
    """The worse of rise and fall over every arc to the pin, each at its input pin's slew."""
    return max(lookup(table, slews.get(arc["related"], INPUT_SLEW), load)
               for arc in arcs for table in arc["tables"])


def load_limit(arcs, slews):
    low, high = 0.0, 2.0
    if output_slew(arcs, low, slews) > SLEW_LIMIT:
        return 0.0
    for _ in range(50):
        middle = (low + high) / 2
        low, high = (middle, high) if output_slew(arcs, middle, slews) <= SLEW_LIMIT else (low, middle)
    return low


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_length(routing, units):
    length = 0
    for piece in re.split(r"\bNEW\b", routing):
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        for run in piece.split("VIRTUAL"):
            x = y = None
            for text_x, text_y in POINT.findall(run):
                next_x = x if text_x == "*" else int(text_x)
                next_y = y if text_y == "*" else int(text_y)
                if x is not None:
                    length += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
    return length / units


def read_layout(path):
    """Masters of the components, and the pins, use and routed length of every net."""
    units, components, nets = None, {}, {}
    section, statement = None, []
    for number, line in enumerate(open(path), 1):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            if section and units is None:
                raise Unparsed(f"{path}:{number}: no UNITS DISTANCE MICRONS before the {section}")
            continue
        text = line.strip()
        if text.startswith("END "):
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole, statement = " ".join(statement), []
        match = COMPONENT.match(whole)
        if not match:
            raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
        name = match.group(1).replace("\\", "")
        if section == "components":
            components[name] = match.group(2)
            continue
        head, _, rest = whole.partition(" + ")
        use = re.search(r"\+\s+USE\s+(\w+)", whole)
        routing = whole.split("+ ROUTED", 1)[1] if "+ ROUTED" in whole else ""
        routing = re.split(r"\s\+\s", routing, 1)[0]
        nets[name] = {
            "pins": [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)],
            "use": use.group(1) if use else "SIGNAL",
            "rule": "NONDEFAULTRULE" in rest,
            "length": wire_length(routing, units) if routing else 0.0,
        }
    if units is None or not components or not nets:
        raise Unparsed(f"{path} holds no units, components or nets")
    return components, nets


def read_parasitics(path):
    """Total capacitance of every net in pF."""
    names, capacitance, scale, in_map = {}, {}, None, False
    for number, line in enumerate(open(path), 1):
        if not line.startswith("*"):
            continue
        if line.startswith("*D_NET"):
            words = line.split()
            if len(words) != 3 or scale is None:
                raise Unparsed(f"{path}:{number} cannot be read: {line.strip()}")
            capacitance[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
            in_map = False
        elif line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map:
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            else:
                in_map = False
    if scale is None or not capacitance:
        raise Unparsed(f"{path} holds no *C_UNIT or no *D_NET")
    return capacitance


SLEW = re.compile(r"^(\S+)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+(?:\s+\(VIOLATED\))?$")


def read_slews(path):
    """Pin slews from a max slew report (pin, limit, slew, slack)."""
    slews = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text == "max slew" or text.startswith("Pin ") or set(text) == {"-"}:
            continue
        match = SLEW.match(text)
        if not match:
            raise Unparsed(f"{path}:{number} cannot be read: {text}")
        pin = match.group(1).replace("\\", "")
        slews[pin] = max(slews.get(pin, 0.0), float(match.group(2)))
    if not slews:
        raise Unparsed(f"{path} lists no pin slew")
    return slews


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="sign-off parasitics at ss_100C_1v60")
    parser.add_argument("--lib", action="append", required=True, help="Liberty at ss_100C_1v60, cells and memories")
    parser.add_argument("--lef", action="append", required=True, help="LEF for the pins' directions")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="append", default=[], help="nets (glob) to hold the model to")
    parser.add_argument("--slews", help="max slew report at ss_100C_1v60 (pin, limit, slew, slack) for --check")
    args = parser.parse_args()
    if args.check and not args.slews:
        fail("--check needs --slews")

    try:
        settings = read_settings(args.settings)
        planned = float(settings["spare_reach_um"])
        groups = {group: settings.get(f"spare_reach_{group}", "").split()
                  for group in settings["spare_reach_groups"].split()}
        if not groups or not all(groups.values()):
            raise Unparsed(f"{args.settings}: no reach groups, or a group without patterns")
        directions = read_pins(args.lef)
        components, nets = read_layout(args.def_file)
        wanted = {master for master in components.values() if "df" in master}
        wanted |= {CELL + gate for gate in GATES + [BUFFER, REGISTER]}
        capacitance, arcs = read_liberty(args.lib, wanted)
        parasitics = read_parasitics(args.spef)
        measured = read_slews(args.slews) if args.slews else {}
    except (OSError, KeyError, ValueError, Unparsed) as error:
        fail(error)

    routed = [name for name, net in nets.items() if net["use"] == "SIGNAL" and net["length"] > 0]
    missing = [name for name in routed if name not in parasitics]
    if len(missing) > 0.01 * len(routed):
        fail(f"{len(missing)} of {len(routed)} routed signal nets have no parasitics, such as {missing[0]}: "
             f"{args.spef} is not of {args.def_file}")

    # wire capacitance per um
    fitted = [name for name in routed if name in parasitics and not nets[name]["rule"]
              and FIT_RANGE[0] <= nets[name]["length"] <= FIT_RANGE[1]]
    lengths = np.array([nets[name]["length"] for name in fitted])
    totals = np.array([parasitics[name] for name in fitted])
    if len(lengths) < 1000:
        fail(f"only {len(lengths)} signal nets of {FIT_RANGE[0]:g} to {FIT_RANGE[1]:g} um have parasitics")
    slope, intercept = np.polyfit(lengths, totals, 1)
    per_um = np.percentile(totals / lengths, WIRE_PERCENTILE)
    new_pin = capacitance[NEW_LOAD]

    def driver(name):
        found = [(instance, pin) for instance, pin in nets[name]["pins"]
                 if directions.get((components.get(instance), pin)) == "output"]
        if len(found) != 1:
            raise Unparsed(f"net {name} has {len(found)} drivers")
        return found[0]

    def loads(name):
        total = 0.0
        for instance, pin in nets[name]["pins"]:
            master = components.get(instance)
            if master is None:
                raise Unparsed(f"net {name} reaches {instance} {pin}, which is no component")
            if directions.get((master, pin)) == "output":
                continue
            key = (master, pin) if (master, pin) in capacitance else (master, re.sub(r"\[\d+\]$", "", pin))
            if key not in capacitance:
                raise Unparsed(f"no capacitance for {master} {pin} on net {name}")
            total += capacitance[key]
        if name not in parasitics:
            raise Unparsed(f"net {name} has no parasitics in {args.spef}")
        return total + parasitics[name]

    # a new load on a register's net
    outputs = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if "df" in components.get(instance, "") and directions.get((components[instance], pin)) == "output":
                outputs.setdefault(instance, []).append(name)

    def branch_reach(instance):
        figures = []
        for name in outputs.get(instance, []):
            if len(nets[name]["pins"]) > 1:
                limit = load_limit(arcs[components[instance], driver(name)[1]], {"CLK": CLOCK_SLEW})
                figures.append(((limit - loads(name) - new_pin) / per_um, instance))
        return figures

    def summary(label, count, figures):
        if not figures:
            raise Unparsed(f"{label}: no register drives a net")
        values = np.array([value for value, _ in figures])
        return (f"  {label:22s} {count:>9} {len(figures):6d} {values.min():8.1f} {np.median(values):9.1f} "
                f"{np.sum(values < planned):7d}   {min(figures)[1]}")

    lines = [f"spare reach on {args.def_file} and {args.spef}, slew limit {SLEW_LIMIT:g} ns",
             f"wire: {per_um * 1e3:.4f} fF/um, the {WIRE_PERCENTILE}th percentile over {len(lengths)} signal nets of "
             f"{FIT_RANGE[0]:g} to {FIT_RANGE[1]:g} um (their fit {slope * 1e3:.4f} fF/um {intercept * 1e3:+.2f} fF)",
             f"input slews: {CLOCK_SLEW:g} ns at clock pins, {INPUT_SLEW:g} ns at others",
             "",
             f"new load ({NEW_LOAD[0].split('__')[1]} {NEW_LOAD[1]}, {new_pin * 1e3:.2f} fF) on a register's net, "
             f"wire it may add (negative: over the limit already)",
             f"  registers              count      nets   min um  median um  <{planned:g} um   least",
             ]
    try:
        every = []
        for group, patterns in groups.items():
            registers = [name for name, master in components.items()
                         if "df" in master and any(matches(name, pattern) for pattern in patterns)]
            if not registers:
                raise Unparsed(f"reach group {group} matches no register")
            figures = [figure for register in registers for figure in branch_reach(register)]
            every += figures
            lines.append(summary(group, len(registers), figures))
        lines.append(summary("every group", len({register for _, register in every}), every))
        flops = [name for name, master in components.items() if master == CELL + REGISTER]
        figures = [figure for flop in flops for figure in branch_reach(flop)]
        lines.append(summary(f"every {REGISTER}", len(flops), figures))

        # a new net from a spare's output to one load
        lines += ["", f"spare output to one load ({NEW_LOAD[0].split('__')[1]} {NEW_LOAD[1]})",
                  "  cell          load limit fF   reach um"]
        for gate in GATES + [BUFFER]:
            pin = next((pin for (master, pin), direction in directions.items()
                        if master == CELL + gate and direction == "output"), None)
            if (CELL + gate, pin) not in arcs:
                raise Unparsed(f"no output pin with a slew table for {CELL + gate}")
            limit = load_limit(arcs[CELL + gate, pin], {})
            lines.append(f"  {gate:12s} {limit * 1e3:14.2f} {(limit - new_pin) / per_um:10.1f}")

        # the model against measured slews
        if args.check:
            lines += ["", f"model against {args.slews}, with the net's own wire and with the reach's wire",
                      "  net                     driver     wire um  fF/um   own ns  reach ns  measured ns"]
            for pattern in args.check:
                matched = sorted(name for name in nets if matches(name, pattern))
                if not matched:
                    raise Unparsed(f"--check {pattern} matches no net")
                for name in matched:
                    instance, pin = driver(name)
                    master = components[instance]
                    if (master, pin) not in arcs:
                        raise Unparsed(f"no slew table for {master} {pin}, the driver of {name}")
                    slews = {"CLK": CLOCK_SLEW}
                    for arc in arcs[master, pin]:
                        if f"{instance}/{arc['related']}" in measured:
                            slews[arc["related"]] = measured[f"{instance}/{arc['related']}"]
                    length = nets[name]["length"]
                    own = output_slew(arcs[master, pin], loads(name), slews)
                    modelled = output_slew(arcs[master, pin], loads(name) - parasitics[name] + per_um * length, slews)
                    listed = [measured[f"{member}/{port}"] for member, port in nets[name]["pins"]
                              if f"{member}/{port}" in measured]
                    lines.append(f"  {name:23s} {master.split('__')[-1]:9s} {length:8.1f} "
                                 f"{parasitics[name] / max(length, 1.0) * 1e3:6.3f} {own:8.3f} {modelled:9.3f}  "
                                 + (f"{max(listed):11.3f}" if listed else "  not listed"))
    except (KeyError, Unparsed) as error:
        fail(error)

    lines += ["", f"{len(nets)} nets in {time.time() - started:.0f} s"]
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as out:
        out.write(text + "\n")
    print("spare reach: done")


if __name__ == "__main__":
    main()
