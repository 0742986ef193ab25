#!/usr/bin/env python3
"""Write a copy of a routed DEF without the spare island nearest to most of the register unit's registers."""

import re
import sys
from collections import Counter, defaultdict

source, target = sys.argv[1:3]
place = r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
islands = defaultdict(list)
registers = []
for line in open(source):
    match = re.match(rf"\s*- spare_(\d+)_\S+ \S+ .*{place}", line)
    if match:
        islands[match.group(1)].append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
        continue
    match = re.match(rf"\s*- u_regs\.\S+ \S*df\S* .*{place}", line)
    if match:
        registers.append((int(match.group(1)) / 1000, int(match.group(2)) / 1000))
if not islands or not registers:
    sys.exit(f"{source}: no spare islands or no registers of u_regs")


def reach(point, island):
    return max(abs(point[0] - x) + abs(point[1] - y) for x, y in islands[island])


served = Counter(min(islands, key=lambda island: reach(point, island)) for point in registers)
island, count = served.most_common(1)[0]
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
print(f"island {island}, nearest to {count} of {len(registers)} registers of u_regs, taken out, {removed} cells")
