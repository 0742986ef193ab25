#!/usr/bin/env python3
"""Power, area and setup slack of the layout's cells, by class.

Usage: power_classes.py --power INSTANCES.TSV --slack CELL_SLACK.TSV --synth NETLIST.V --lef CELLS.LEF
                        --stage NAME=DEF [--stage NAME=DEF ...] --hold HOLD_BUFFERS.TSV [...]

INSTANCES.TSV is the sign-off's power/instances.tsv, CELL_SLACK.TSV the output of cell_slack.tcl on
the same layout. The stages are given in flow order, the last one being the layout itself; a cell
that synthesis did not make belongs to the first stage whose DEF holds it. Every file must parse,
and every cell of the power table must be in the slack table, or the script stops with an error.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

PREFIX = "sky130_fd_sc_hd__"
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SLACK_HEADER = ["instance", "master", "slack_ns", "clock_level", "clock_registers", "clock_register_slack_ns"]
HOLD_HEADER = ["mode", "corner", "instance", "master", "area_um2"]
BUFFER = re.compile(r"^(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def stop(message):
    sys.exit(f"power classes: {message}")


def plain(name):
    return name.replace("\\", "")


def read_table(path, header, empty_ok=False):
    rows = []
    with open(path) as stream:
        first = stream.readline().rstrip("\n").split("\t")
        if first != header:
            stop(f"{path}: header {first} is not {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                stop(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append((number, dict(zip(header, fields))))
    if not rows and not empty_ok:
        stop(f"{path}: no rows")
    return rows


def number(path, line, text, empty_ok=False):
    if text == "" and empty_ok:
        return None
    try:
        value = float(text)
    except ValueError:
        stop(f"{path}:{line}: '{text}' is not a number")
    if math.isnan(value):
        stop(f"{path}:{line}: '{text}' is not a number")
    return value


def read_areas(path):
    areas = {}
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not areas:
        stop(f"{path}: no cell sizes")
    return areas


def read_synth(path):
    masters = {}
    cell = re.compile(r"^\s*(" + PREFIX + r"\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            found = cell.match(line)
            if found:
                masters[plain(found.group(2))] = found.group(1)
    if not masters:
        stop(f"{path}: no cell of {PREFIX}")
    return masters


def read_components(path):
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    stop(f"{path}: component line '{line.strip()}' cannot be read")
                names[plain(words[1])] = words[2]
    stop(f"{path}: no complete COMPONENTS section")


def quantiles(values):
    if not values:
        return "untimed"
    ordered = sorted(values)

    def at(share):
        return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]
    return f"{ordered[0]:.3f} / {at(0.1):.3f} / {at(0.5):.3f} / {at(0.9):.3f}"


def size_of(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else 0


def family(master):
    short = master.replace(PREFIX, "")
    short = re.sub(r"_\d+$", "", short)
    return "dfxtp" if short == "sdfxtp" else short


class Table:
    def __init__(self, title, key_name):
        self.title = title
        self.key_name = key_name
        self.rows = defaultdict(lambda: {"count": 0, "area": 0.0, "internal": 0.0, "switching": 0.0,
                                         "total": 0.0, "slack": []})

    def add(self, key, cell):
        row = self.rows[key]
        row["count"] += 1
        row["area"] += cell["area"]
        row["internal"] += cell["internal"]
        row["switching"] += cell["switching"]
        row["total"] += cell["total"]
        if cell["slack"] is not None:
            row["slack"].append(cell["slack"])

    def write(self, keys=None):
        print(self.title)
        print("~" * len(self.title))
        print()
        header = [self.key_name, "cells", "area (um2)", "internal (mW)", "switching (mW)", "total (mW)",
                  "setup slack at ss (ns): min / 10% / 50% / 90%"]
        lines = []
        for key in keys or sorted(self.rows, key=lambda name: -self.rows[name]["total"]):
            row = self.rows[key]
            lines.append([str(key), str(row["count"]), f"{row['area']:.0f}", f"{row['internal']:.3f}",
                          f"{row['switching']:.3f}", f"{row['total']:.3f}", quantiles(row["slack"])])
        widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for line in lines:
            print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        print(rule)
        print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--stage", action="append", required=True)
    parser.add_argument("--hold", action="append", required=True)
    parser.add_argument("--tree-gate", default="u_pipe_gate.u_gate")
    options = parser.parse_args()

    areas = read_areas(options.lef)
    synth = read_synth(options.synth)
    stages = []
    for item in options.stage:
        if "=" not in item:
            stop(f"--stage {item} is not NAME=DEF")
        name, path = item.split("=", 1)
        stages.append((name, read_components(path)))

    hold = {}
    for path in options.hold:
        for line, row in read_table(path, HOLD_HEADER, empty_ok=True):
            number(path, line, row["area_um2"])
            hold[plain(row["instance"])] = row["mode"]

    slack = {}
    for line, row in read_table(options.slack, SLACK_HEADER):
        name = plain(row["instance"])
        slack[name] = {
            "slack": number(options.slack, line, row["slack_ns"], empty_ok=True),
            "level": None if row["clock_level"] == "" else int(row["clock_level"]),
            "registers": None if row["clock_registers"] == "" else int(row["clock_registers"]),
            "below": number(options.slack, line, row["clock_register_slack_ns"], empty_ok=True),
        }

    classes = Table("Cells by class", "class")
    trees_by_size = Table("Main trees' buffers by size", "cell")
    trees_by_level = Table("Main trees' buffers by level below the clock mux", "level")
    repair_by_stage = Table("Repair buffers by the stage that added them", "stage")
    upsized = Table("Logic cells larger than synthesis made them, by the size they have now", "cell")
    gates = Table("Clock gate copies and the buffers behind them, by size", "cell")
    total_power = 0.0
    count = 0
    for line, row in read_table(options.power, POWER_HEADER):
        name = plain(row["instance"])
        master = row["cell"]
        cell = {
            "internal": number(options.power, line, row["internal_w"]) * 1e3,
            "switching": number(options.power, line, row["switching_w"]) * 1e3,
            "total": number(options.power, line, row["total_w"]) * 1e3,
        }
        total_power += cell["total"]
        count += 1
        if master.startswith(PREFIX) and master not in areas:
            stop(f"{options.lef} has no size for {master}")
        cell["area"] = areas.get(master, 0.0)
        short = master.replace(PREFIX, "")
        timing = slack.get(name)
        if timing is None and master.startswith(PREFIX) and not short.startswith(("fill_", "tapvpwrvgnd", "decap")):
            stop(f"{options.slack} has no row for {name} ({master})")
        cell["slack"] = timing["slack"] if timing else None
        on_tree = timing is not None and timing["level"] is not None
        first = next((stage for stage, names in stages if name in names), None)
        if first is None:
            stop(f"{name} is in the power table but in no stage's DEF")

        if not master.startswith(PREFIX):
            kind = "memories"
        elif short.startswith("sdlclkp") and name != options.tree_gate:
            kind = "clock gate copies"
            gates.add(short, cell)
        elif name.startswith("clkbuf_gate_"):
            kind = "buffers behind the gates"
            gates.add(short, cell)
        elif on_tree and (name.startswith("clk") or name == options.tree_gate or short.startswith("mux2")):
            kind = "main trees' buffers"
            trees_by_size.add(short, cell)
            trees_by_level.add(timing["level"], cell)
        elif name in hold:
            kind = "hold buffers"
        elif name not in synth and BUFFER.match(short):
            kind = "repair buffers"
            repair_by_stage.add(first, cell)
        elif name in synth and family(synth[name]) == family(master) and size_of(master) > size_of(synth[name]):
            kind = "logic cells larger than synthesis made them"
            upsized.add(short, cell)
        elif name in synth and family(synth[name]) == family(master) and size_of(master) < size_of(synth[name]):
            kind = "rest: logic cells smaller than synthesis made them"
        elif name not in synth and short.startswith("diode"):
            kind = "rest: antenna diodes"
        elif name not in synth and on_tree:
            kind = "rest: other cells on the clock trees"
        elif name not in synth and short.startswith(("fill_", "tapvpwrvgnd", "decap")):
            kind = "rest: fill and taps"
        elif name not in synth:
            kind = "rest: logic rebuilt by repair"
        elif short.startswith(("sdfxtp", "dfxtp", "dfrtp", "dfstp", "dlx", "sdfrtp")):
            kind = "rest: registers"
        else:
            kind = "rest: logic as synthesized"
        classes.add(kind, cell)

    if count == 0:
        stop(f"{options.power}: no instance")
    print(f"{count} cells, {total_power:.3f} mW in the per-cell table, the memories' own Liberty power included")
    print()
    order = ["clock gate copies", "buffers behind the gates", "main trees' buffers", "repair buffers",
             "logic cells larger than synthesis made them", "hold buffers"]
    order += sorted(key for key in classes.rows if key not in order)
    classes.write([key for key in order if key in classes.rows])
    gates.write()
    trees_by_size.write()
    trees_by_level.write(sorted(trees_by_level.rows))
    stage_order = [stage for stage, _ in stages if stage in repair_by_stage.rows]
    repair_by_stage.write(stage_order)
    upsized.write()


if __name__ == "__main__":
    main()
