#!/usr/bin/env python3
"""Compares two abstracts of the block, pin by pin, whatever the order of their PIN statements.

Pins must agree in everything but their antenna figures, which follow the routes inside the block and
change with any new layout; those are counted and listed apart, for the top level's antenna check."""

import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)


def read(path):
    text = "".join(line for line in open(path) if not line.startswith("#"))
    if not re.search(r"^MACRO \S+", text, re.M) or not re.search(r"^END LIBRARY", text, re.M):
        sys.exit(f"lef compare: {path} holds no MACRO or no END LIBRARY")
    pins = {}
    for match in PIN.finditer(text):
        if match.group(1) in pins:
            sys.exit(f"lef compare: {path} names pin {match.group(1)} twice")
        pins[match.group(1)] = match.group(2)
    if not pins:
        sys.exit(f"lef compare: {path} holds no pin")
    return pins, PIN.sub("", text)


def without_antenna(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.lstrip().startswith("ANTENNA"))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef OTHER.lef")
    reference, other = sys.argv[1], sys.argv[2]
    pins_a, rest_a = read(reference)
    pins_b, rest_b = read(other)
    faults = []
    antenna = []
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"pin {name} is missing from {other}")
        elif name not in pins_a:
            faults.append(f"pin {name} is not in {reference}")
        elif without_antenna(pins_a[name]) != without_antenna(pins_b[name]):
            faults.append(f"pin {name} differs")
        elif pins_a[name] != pins_b[name]:
            antenna.append(name)
    if rest_a != rest_b:
        faults.append("the macro's other statements (size, class, obstructions) differ")
    for fault in faults:
        print(f"lef compare: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"lef compare: {other} matches {reference}: {len(pins_a)} pins with their shapes, obstructions and size alike")
    if antenna:
        print(f"lef compare: antenna figures differ at {len(antenna)} pins, such as {antenna[0]}")


if __name__ == "__main__":
    main()
