#!/usr/bin/env python3
"""Power by unit and by kind of cell, from the sign-off's power/instances.tsv.

Usage: power_by_unit.py INSTANCES.TSV

A cell belongs to the unit that starts its instance name (u_writer, gen_beam[3], ...); cells that
layout added without a unit's name (repair, hold and tree buffers, fill) go to 'layout'. Sequential
power is that of the sdfxtp flops; the clock cells are the tree buffers (clkbuf_ and clkbuf_gate_
instances) and the clock gates. Any line that does not parse stops the script with an error.
"""
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if "." in instance else "layout"


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: power_by_unit.py INSTANCES.TSV")
    total = defaultdict(float)
    flops = defaultdict(float)
    clock = defaultdict(float)
    count = 0
    with open(argv[1]) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"{argv[1]}: header {header} is not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"{argv[1]}:{number}: {len(fields)} fields, not {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            try:
                power_mw = float(fields[5]) * 1e3
            except ValueError:
                sys.exit(f"{argv[1]}:{number}: total '{fields[5]}' is not a number")
            unit = unit_of(instance)
            total[unit] += power_mw
            count += 1
            short = cell.replace("sky130_fd_sc_hd__", "")
            if short.startswith("sdfxtp"):
                flops[unit] += power_mw
            if short.startswith("sdlclkp"):
                clock["clock gates"] += power_mw
            elif instance.startswith("clkbuf_gate_"):
                clock["buffers behind the gates"] += power_mw
            elif instance.startswith("clkbuf_"):
                clock["tree buffers"] += power_mw
    if count == 0:
        sys.exit(f"{argv[1]}: no instance")
    print(f"{'unit':24s} {'all cells':>10s} {'sdfxtp':>10s}   (mW, {count} instances)")
    for unit in sorted(total, key=lambda name: -total[name]):
        print(f"{unit:24s} {total[unit]:10.3f} {flops[unit]:10.3f}")
    print(f"{'total':24s} {sum(total.values()):10.3f} {sum(flops.values()):10.3f}")
    print()
    for kind in ("tree buffers", "buffers behind the gates", "clock gates"):
        print(f"{kind:24s} {clock[kind]:10.3f}")


if __name__ == "__main__":
    main(sys.argv)
