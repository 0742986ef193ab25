#!/usr/bin/env python3
"""Prints the timing of an ECO's touched paths and clock leaf before and after it, from two results of eco_timing.tcl."""

import argparse
import sys

HEADER = ["item", "scene", "measure", "value", "note"]
# a leaf's spare flop is clocked only after the ECO
AFTER_ONLY = {"spare arrival"}


def read_result(path):
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != HEADER:
            raise ValueError(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number} cannot be read: {line.strip()}")
            item, scene, measure, value, note = fields
            key = (item, scene, measure)
            if key in rows:
                raise ValueError(f"{path}:{number}: {' '.join(key)} is given twice")
            rows[key] = (float(value), note)
    if not rows:
        raise ValueError(f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        before, after = read_result(args.before), read_result(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"eco timing: {error}")

    missing = [key for key in before if key not in after]
    missing += [key for key in after if key not in before and key[2] not in AFTER_ONLY]
    if missing:
        sys.exit(f"eco timing: {len(missing)} rows in only one result, first {' '.join(missing[0])}")

    print(f"{'item':30s} {'scene':5s} {'measure':14s} {'before':>9s} {'after':>9s} {'change':>8s}  path or pin")
    for key, (value, note) in after.items():
        item, scene, measure = key
        if measure == "sinks":
            old = before[key][0]
            print(f"{item:30s} {scene:5s} {measure:14s} {old:9.0f} {value:9.0f} {value - old:+8.0f}")
        elif key in before:
            old = before[key][0]
            print(f"{item:30s} {scene:5s} {measure:14s} {old:9.3f} {value:9.3f} {value - old:+8.3f}  {note}")
        else:
            print(f"{item:30s} {scene:5s} {measure:14s} {'-':>9s} {value:9.3f} {'':8s}  {note}")


if __name__ == "__main__":
    main()
