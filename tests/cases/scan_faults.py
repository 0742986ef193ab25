#!/usr/bin/env python3
"""Copy a stitched netlist with one scan flop of one chain broken, for the scan shift testbench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

# cut: SCD tied low, so the chain no longer reaches its scan_out port
# capture: SCE tied low, so the chain still traces but the flop takes its functional input
FAULTS = {"cut": ("SCD", "1'b0"), "capture": ("SCE", "1'b0")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--top", default="swa")
    args = parser.parse_args()

    module = scan_chains.read_netlist(args.netlist, args.top)
    graph = scan_chains.Graph(module)
    ports = set(module.bits("scan_out"))
    length, _, members, fault = scan_chains.trace(graph, args.chain, ports)
    if fault or length < 3:
        sys.exit(f"scan_faults.py: chain {args.chain} of {args.netlist} is no good chain to break ({fault})")
    with open(args.netlist) as handle:
        text = handle.read()

    def declaration(name):
        declared = name + " " if name.startswith("\\") else name
        instance = re.compile(r"(?<=\s)" + re.escape(declared) + r"\s*\((.*?)\)\s*;", re.S)
        found = list(instance.finditer(text))
        if len(found) != 1:
            sys.exit(f"scan_faults.py: {len(found)} declarations of {name} in {args.netlist}")
        return found

    def net_on(body, pin):
        match = re.search(r"\.\s*" + pin + r"\s*\(\s*([^()]*?)\s*\)", body)
        return match.group(1) if match else None

    # A flop whose functional input is its chain neighbour's output, as in a pipeline copy, shifts
    # alike when it captures, so the capture fault takes the flop nearest the middle whose D and SCD
    # nets differ.
    order = sorted(range(length), key=lambda k: (abs(k - length // 2), k))
    index = order[0]
    if args.fault == "capture":
        index = next((k for k in order
                      if net_on(declaration(members[k])[0].group(1), "D") != net_on(declaration(members[k])[0].group(1), "SCD")),
                     None)
        if index is None:
            sys.exit(f"scan_faults.py: every flop of chain {args.chain} takes its scan input as its data input")
    victim = members[index]
    found = declaration(victim)
    pin, value = FAULTS[args.fault]
    body, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}({value})", found[0].group(1))
    if count != 1:
        sys.exit(f"scan_faults.py: {victim} has {count} {pin} connections")
    start, end = found[0].span(1)

    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"{args.fault}: {pin} of {victim}, flop {index + 1} of {length} in chain {args.chain}, tied low")


if __name__ == "__main__":
    main()
