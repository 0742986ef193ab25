#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# The load share script must stop on either copy:
#   python3 tests/cases/load_share_netlist.py build/swa/final/swa.v /tmp/open_clock.v --fault open_clock
#   python3 scripts/load_share.py --netlist /tmp/open_clock.v

parser = argparse.ArgumentParser(description="write a copy of the final netlist with one fault")
parser.add_argument("netlist", type=Path)
parser.add_argument("copy", type=Path)
parser.add_argument("--fault", choices=["open_clock", "truncated"], required=True)
args = parser.parse_args()
text = args.netlist.read_text()

if args.fault == "open_clock":
    # the first leaf buffer drives a net of its own, so the clock net of its flops has no driver
    match = re.search(r"\bclkbuf_leaf_\S+\s*\(\.A\([^)]*\),\s*\.X\(([^)]+)\)\)", text)
    if not match:
        raise SystemExit(f"{args.netlist} has no clkbuf_leaf buffer")
    text = text[:match.start(1)] + "open_leaf" + text[match.end(1):]
else:
    text = text[:len(text) // 2]

args.copy.write_text(text)
