#!/usr/bin/env python3
"""Write a copy of a routed DEF without the spare island nearest to the middle of the spine."""

import re
import sys

source, target = sys.argv[1:3]
middle = (983.0, 700.0)
places = {}
for line in open(source):
    match = re.match(r"\s*- spare_(\d+)_\S+ \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
    if match:
        places.setdefault(match.group(1), (int(match.group(2)) / 1000, int(match.group(3)) / 1000))
if not places:
    sys.exit(f"{source}: no spare islands")
island = min(places, key=lambda name: abs(places[name][0] - middle[0]) + abs(places[name][1] - middle[1]))
removed = 0
section = None
with open(target, "w") as writer:
    for line in open(source):
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section and re.match(rf"\s*- spare_{island}_\S+ \S+ ", line):
            removed += 1
            continue
        writer.write(line)
print(f"island {island} at {places[island]} taken out, {removed} cells")
