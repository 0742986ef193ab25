#!/usr/bin/env python3
"""Copy an ECO's patched or routed DEF with one fault that the splice must refuse."""

import argparse
import re
import sys

# moved_wire: the first routed net that the ECO did not touch gets its first wire shifted by a track
# unrouted: the first touched net loses its routing in the scratch session's DEF
FAULTS = ("moved_wire", "unrouted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--fault", choices=FAULTS, required=True)
    args = parser.parse_args()

    touched = [line.split("\t")[0] for line in open(args.touched).read().splitlines()[1:]]
    lines = open(args.layout).read().split("\n")
    in_nets, net, victim = False, None, None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
        elif text == "END NETS":
            break
        elif in_nets and text.startswith("- "):
            net = text.split()[1]
        if not in_nets or net is None:
            continue
        chosen = net in touched if args.fault == "unrouted" else net not in touched
        match = re.search(r"\+ ROUTED (\S+) \( (\d+) ", line)
        if chosen and match:
            victim = net
            if args.fault == "moved_wire":
                x = int(match.group(2)) + 460
                lines[number] = line[:match.start(2)] + str(x) + line[match.end(2):]
            else:
                end = number
                while not lines[end].rstrip().endswith(";"):
                    end += 1
                lines[number:end + 1] = [line[:match.start()].rstrip() + " ;"]
            break
    if victim is None:
        sys.exit(f"eco_splice_faults.py: no net in {args.layout} to plant {args.fault} on")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{args.fault}: net {victim}")


if __name__ == "__main__":
    main()
