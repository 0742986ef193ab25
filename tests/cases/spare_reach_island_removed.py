#!/usr/bin/env python3
"""Write a copy of a routed DEF without every spare island in reach of one register of the register unit,
the register that the fewest islands reach."""

import re
import sys

source, target = sys.argv[1:3]
# wider than the check's 55 um, since places here are the cells' corners and the check counts centres
reach_um = 70.0
place = r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
islands = {}
registers = {}
for line in open(source):
    match = re.match(rf"\s*- spare_(\d+)_\S+ \S+ .*{place}", line)
    if match:
        islands.setdefault(match.group(1), []).append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
        continue
    match = re.match(rf"\s*- (u_regs\.\S+) \S*df\S* .*{place}", line)
    if match:
        registers[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
if not islands or not registers:
    sys.exit(f"{source}: no spare islands or no registers of u_regs")


def reach(point, island):
    return max(abs(point[0] - x) + abs(point[1] - y) for x, y in islands[island])


in_reach = {name: [island for island in islands if reach(point, island) <= reach_um] for name, point in registers.items()}
register = min(sorted(in_reach), key=lambda name: len(in_reach[name]))
removed_islands = set(in_reach[register])
if not removed_islands:
    sys.exit(f"{register} has no island in reach to take out")
removed = 0
section = None
with open(target, "w") as writer:
    for line in open(source):
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section:
            match = re.match(r"\s*- spare_(\d+)_\S+ \S+ ", line)
            if match and match.group(1) in removed_islands:
                removed += 1
                continue
        writer.write(line)
print(f"islands {', '.join(sorted(removed_islands))} in reach of {register} taken out, {removed} cells")
