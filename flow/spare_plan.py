#!/usr/bin/env python3
"""Places islands of spare cells over the rows of a floorplan, from the layout flow's settings.

The rows of the regions that hold islands (segments at least spare_region_min_width_um wide) are
sampled every spare_plan_step_um along each second row. Islands are chosen greedily, each covering
the most sampled points not yet within spare_plan_radius_um (Manhattan) of an island's centre, until
every point is covered; islands that others make redundant are then dropped. Each island takes
spare_island_rows rows, its cells shared among them by width, and the result lists every spare cell
with its place, for the spare stage to create.

Ahead of that cover, the registers of the reach groups (spare_reach_groups) on the placed design each
get an island whose farthest spare lies within spare_reach_um, chosen greedily by the registers they
reach; the cover then counts these islands and keeps them.
"""

import argparse
import fnmatch
import heapq
import re
import sys

import numpy as np


class Unparsed(Exception):
    pass


def read_settings(path):
    """Plain one-line Tcl 'set' commands, as flow/settings.tcl holds them."""
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("source "):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.*)", line)
        if not match:
            raise Unparsed(f"{path}:{number}: {line}")
        value = match.group(2)
        if value.startswith("{"):
            if not value.endswith("}"):
                raise Unparsed(f"{path}:{number}: {line}")
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unparsed(f"the settings give no number {name}")


def read_widths(path):
    widths = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            widths[name] = float(words[1])
    return widths


ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_rows(path):
    """Rows, the fixed cells with their places, and the placed registers."""
    units, rows, fixed, registers = None, [], [], []
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match or units is None:
                raise Unparsed(f"{path}: ROW line not read: {line.strip()}")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            count, step = int(match.group(6)), int(match.group(8)) / units
            rows.append((y, x, x + count * step, match.group(5), step))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section and "+ FIXED" in line:
            match = COMPONENT.match(line.strip())
            if not match:
                raise Unparsed(f"{path}: fixed component not read: {line.strip()}")
            fixed.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
        elif section and "+ PLACED" in line and "df" in line.split()[2]:
            match = PLACED.match(line.strip())
            if not match:
                raise Unparsed(f"{path}: placed register not read: {line.strip()}")
            registers.append((match.group(1).replace("\\", ""), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units))
    if not rows:
        raise Unparsed(f"{path}: no rows")
    return rows, fixed, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF with its rows")
    parser.add_argument("--lef", required=True, help="the cells' LEF, for their widths")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="spare cells and their places, tab-separated")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        prefix = settings["spare_prefix"]
        words = settings["spare_cells"].split()
        mix = [(words[k], int(words[k + 1])) for k in range(0, len(words), 2)]
        tie = settings["spare_tie_cell"]
        min_width = number(settings, "spare_region_min_width_um")
        radius = number(settings, "spare_plan_radius_um")
        step = number(settings, "spare_plan_step_um")
        island_rows = int(number(settings, "spare_island_rows"))
        limit = number(settings, "spare_distance_um")
        reach_limit = number(settings, "spare_reach_um")
        groups = {name: settings[f"spare_reach_{name}"].split() for name in settings["spare_reach_groups"].split()}
        words = settings["spare_reach_depth"].split()
        depth = {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}
        if set(depth) - set(groups):
            raise Unparsed(f"spare_reach_depth names no reach group {sorted(set(depth) - set(groups))[0]}")
        column_limit = number(settings, "spare_column_distance_um")
        reach_margin = number(settings, "spare_reach_margin_um")
        link = number(settings, "spare_link_um")
        widths = read_widths(args.lef)
        rows, fixed_cells, registers = read_rows(args.def_file)
    except (OSError, KeyError, ValueError, Unparsed) as error:
        sys.exit(f"spare plan: {error}")
    for master, _ in mix + [(tie, 1)]:
        if master not in widths:
            sys.exit(f"spare plan: {master} is not in {args.lef}")

    height = min(b[0] for b in rows if b[0] > min(r[0] for r in rows)) - min(r[0] for r in rows)
    fixed = {}
    for master, x, y in fixed_cells:
        if master in widths:
            fixed.setdefault(y, []).append((x, x + widths[master]))
    region = [row for row in rows if row[2] - row[1] >= min_width]
    levels = sorted({row[0] for row in region})
    level_index = {y: k for k, y in enumerate(levels)}
    segments = {}
    for row in region:
        segments.setdefault(row[0], []).append(row)

    # island cells shared among its rows by width, the widest first
    cells = []
    for master, count in mix + [(tie, 1)]:
        short = master.split("__")[-1]
        cells += [(widths[master], master, f"{short}_{k}") for k in range(count)]
    cells.sort(key=lambda cell: (-cell[0], cell[2]))
    lanes = [[0.0, []] for _ in range(island_rows)]
    for cell in cells:
        lane = min(lanes, key=lambda lane: lane[0])
        lane[0] += cell[0]
        lane[1].append(cell)
    island_width = max(lane[0] for lane in lanes)

    def segment_at(y, x_low, x_high):
        for row in segments.get(y, []):
            if row[1] <= x_low and x_high <= row[2]:
                return row
        return None

    # sampled points: every second row of the regions, every step along it
    points = []
    for y in levels[::2]:
        for row in segments[y]:
            x = row[1] + step / 2
            while x < row[2]:
                points.append((x, y + height / 2))
                x += step
    points = np.array(points)

    # candidate centres: every site step where the island's rows all exist around the point
    candidates = []
    for y in levels:
        k = level_index[y]
        if k + island_rows > len(levels):
            continue
        stack = levels[k:k + island_rows]
        if any(abs(stack[j] - y - j * height) > 1e-3 for j in range(island_rows)):
            continue
        for row in segments[y]:
            x = row[1] + island_width / 2 + 2.0
            while x <= row[2] - island_width / 2 - 2.0:
                if all(segment_at(level, x - island_width / 2 - 2.0, x + island_width / 2 + 2.0)
                       for level in stack):
                    candidates.append((x, y + island_rows * height / 2, y))
                x += 2.0
    if not candidates:
        sys.exit("spare plan: no place holds an island")
    centres = np.array([(c[0], c[1]) for c in candidates])

    def nearest_candidate(x, y):
        return int(np.argmin(np.abs(centres[:, 0] - x) + np.abs(centres[:, 1] - y)))

    def covers_of(index):
        cx, cy = centres[index]
        return np.nonzero(np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy) <= radius)[0]

    # Rectangles of rows with the same segments. Each, the largest first, is covered by a row of
    # islands where it is at most the radius tall, spaced so that their diamonds meet across it, and
    # otherwise by a lattice of diamonds whose offset needs the fewest islands; every island then
    # goes to the nearest place that holds it, and the points still left get islands greedily.
    # segments are cut where others end, so that the spine stands as one rectangle through the channels
    cuts = sorted({round(edge, 3) for row in region for edge in (row[1], row[2])})
    rectangles = {}
    for row in region:
        edges = [row[1]] + [cut for cut in cuts if row[1] < cut < row[2]] + [row[2]]
        for x_low, x_high in zip(edges, edges[1:]):
            rectangles.setdefault((round(x_low, 3), round(x_high, 3)), []).append(row[0])
    boxes = []
    for (x_low, x_high), ys in rectangles.items():
        ys.sort()
        start = ys[0]
        for previous, y in zip(ys, ys[1:] + [None]):
            if y is None or y - previous > height + 1e-3:
                boxes.append((x_low, start, x_high, previous + height))
                start = y
    boxes.sort(key=lambda box: -(box[2] - box[0]) * (box[3] - box[1]))

    # Each island's cells go on free sites from its centre outwards, past the fixed tap cells, and the
    # tie cell keeps a free site on each side for the npc.2 rule. The spare stage fixes them there.
    def layout(index):
        cx, _, base = candidates[index]
        placed = []
        for j, (lane_width, lane_cells) in enumerate(lanes):
            y = levels[level_index[base] + j]
            row = segment_at(y, cx - island_width / 2, cx + island_width / 2)
            site = row[4]
            x = row[1] + round((cx - lane_width / 2 - row[1]) / site) * site
            for width, master, name in lane_cells:
                pad = site if master == tie else 0.0
                x += pad
                moved = True
                while moved:
                    moved = False
                    for low, high in fixed.get(y, []):
                        if x < high - 1e-6 and low < x + width + pad - 1e-6:
                            x = row[1] + np.ceil((high + pad - row[1]) / site - 1e-6) * site
                            moved = True
                placed.append((name, master, x, y, row[3], width))
                x += width + pad
        return placed

    # registers of the reach groups, each to an island whose farthest spare is within the reach
    reach_points, need, group_members = [], [], []
    for group, patterns in groups.items():
        members = [(x + widths.get(master, 0.0) / 2, y + height / 2) for name, master, x, y in registers
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            sys.exit(f"spare plan: reach group {group} matches no placed register")
        reach_points += members
        group_members.append(members)
        need += [depth.get(group, 1)] * len(members)
    reach_points, need = np.array(reach_points), np.array(need)
    extent = island_width / 2 + island_rows * height / 2 + 2.0

    # a spare whose site holds a register or clock cell moves to the nearest clear one, so the plan
    # keeps some of the reach in hand
    reach_limit -= reach_margin
    reach_count = np.zeros(len(reach_points), dtype=int)
    reach_chosen = []
    while (reach_count < need).any():
        left = np.nonzero(reach_count < need)[0]
        near = set()
        for point in left:
            near.update(np.nonzero(np.abs(centres[:, 0] - reach_points[point, 0]) +
                                   np.abs(centres[:, 1] - reach_points[point, 1]) <= reach_limit - extent)[0].tolist())
        near -= set(reach_chosen)
        if not near:
            sys.exit(f"spare plan: {len(left)} registers of the reach groups lie beyond {reach_limit:g} um of every place")
        gains = {index: ((reach_count < need) & (np.abs(reach_points[:, 0] - centres[index][0]) +
                                                np.abs(reach_points[:, 1] - centres[index][1])
                                                <= reach_limit - extent)) for index in near}
        best_index = max(sorted(gains), key=lambda index: int(gains[index].sum()))
        reach_chosen.append(best_index)
        reach_count += gains[best_index]

    # An island that its fixed neighbours spread past the estimate leaves a register out, and the
    # nearest place takes another; islands whose registers others reach as well are then dropped.
    def farthest_spares(index):
        spares = np.array([(x + width / 2, y + height / 2) for _, _, x, y, _, width in layout(index)])
        farthest = np.zeros(len(reach_points))
        for sx, sy in spares:
            farthest = np.maximum(farthest, np.abs(reach_points[:, 0] - sx) + np.abs(reach_points[:, 1] - sy))
        return farthest

    reached = {index: farthest_spares(index) <= reach_limit for index in reach_chosen}
    while True:
        count = sum(reached.values())
        if (count >= need).all():
            break
        worst = int(np.nonzero(count < need)[0][0])
        order = np.argsort(np.abs(centres[:, 0] - reach_points[worst, 0]) + np.abs(centres[:, 1] - reach_points[worst, 1]))
        index = next((int(index) for index in order[:60] if int(index) not in reached
                      and farthest_spares(int(index))[worst] <= reach_limit), None)
        if index is None:
            sys.exit(f"spare plan: no further island reaches register {worst} of the reach groups within {reach_limit:g} um")
        reach_chosen.append(index)
        reached[index] = farthest_spares(index) <= reach_limit
    count = sum(reached.values())
    for index in sorted(reach_chosen, key=lambda index: int(reached[index].sum())):
        if (count[reached[index]] > need[reached[index]]).all():
            count = count - reached[index]
            reach_chosen.remove(index)

    # A change that combines registers of one group passes its result from island to island on
    # drive-1 outputs. Between two islands of a group up to 2.5 links apart, the chain of islands
    # with at most spare_link_um between centres may be at most one link longer than the straight
    # way, and islands go in along the straight way where it is longer.
    groups_of = np.repeat(np.arange(len(groups)), [len(members) for members in group_members])
    serving = [[index for index in reach_chosen if (farthest_spares(index)[groups_of == group] <= reach_limit).any()]
               for group in range(len(groups))]

    def gap(first, second):
        return abs(centres[first][0] - centres[second][0]) + abs(centres[first][1] - centres[second][1])

    for _ in range(200):
        nodes = list(reach_chosen)
        chain = np.array([[0.0 if first == second else (gap(first, second) if gap(first, second) <= link else np.inf)
                           for second in nodes] for first in nodes])
        for k in range(len(nodes)):
            chain = np.minimum(chain, chain[:, k:k + 1] + chain[k:k + 1, :])
        position = {index: k for k, index in enumerate(nodes)}
        longer = [(gap(first, second), first, second) for members in serving for first in members for second in members
                  if first < second and gap(first, second) <= 2.5 * link
                  and chain[position[first], position[second]] > gap(first, second) + link]
        if not longer:
            break
        straight, first, second = min(longer)
        steps = int(np.ceil(straight / link))
        added_here = 0
        for step in range(1, steps):
            index = nearest_candidate(centres[first][0] + (centres[second][0] - centres[first][0]) * step / steps,
                                      centres[first][1] + (centres[second][1] - centres[first][1]) * step / steps)
            if index not in reach_chosen:
                reach_chosen.append(index)
                added_here += 1
        if not added_here:
            sys.exit(f"spare plan: no place shortens the chain between two islands {straight:.0f} um apart")
    else:
        sys.exit("spare plan: the chains of the reach groups' islands did not settle in 200 steps")

    covered = np.zeros(len(points), dtype=bool)
    chosen = list(reach_chosen)
    for index in reach_chosen:
        covered[covers_of(index)] = True
    design_radius = radius - 4.0
    for x_low, y_low, x_high, y_high in boxes:
        inside = ((points[:, 0] >= x_low) & (points[:, 0] <= x_high) &
                  (points[:, 1] >= y_low) & (points[:, 1] <= y_high) & ~covered)
        if not inside.any():
            continue
        width, tall = x_high - x_low, y_high - y_low
        options = []
        if tall <= design_radius:
            spacing = 2 * (design_radius - tall / 2)
            count = int(np.ceil(width / spacing))
            options.append([(x_low + width * (2 * k + 1) / (2 * count), (y_low + y_high) / 2)
                            for k in range(count)])
        else:
            for ox in np.arange(0.0, 2 * design_radius, step):
                for oy in np.arange(0.0, design_radius, step):
                    lattice = []
                    for i in range(-2, int(width / design_radius) + 4):
                        for j in range(-2, int(tall / design_radius) + 4):
                            lattice.append((x_low + ox + (i + (j % 2)) * design_radius - design_radius,
                                            y_low + oy + j * design_radius - design_radius))
                    kept = []
                    for lx, ly in lattice:
                        cx, cy = min(max(lx, x_low), x_high), min(max(ly, y_low), y_high)
                        near = (np.abs(points[inside, 0] - lx) + np.abs(points[inside, 1] - ly) <= design_radius)
                        if near.any():
                            kept.append((cx, cy))
                    options.append(kept)
        best = min(options, key=len)
        for cx, cy in best:
            index = nearest_candidate(cx, cy)
            if index not in chosen:
                chosen.append(index)
                covered[covers_of(index)] = True

    covers = {index: covers_of(index) for index in chosen}
    while not covered.all():
        left = np.nonzero(~covered)[0]
        best_index, best_gain = None, 0
        for point in left[::max(1, len(left) // 200)]:
            near = np.nonzero(np.abs(centres[:, 0] - points[point, 0]) + np.abs(centres[:, 1] - points[point, 1])
                              <= radius)[0]
            for index in near[::max(1, len(near) // 50)]:
                cover = covers_of(int(index))
                gain = int((~covered[cover]).sum())
                if gain > best_gain:
                    best_index, best_gain = int(index), gain
        if best_index is None:
            sys.exit(f"spare plan: {len(left)} points lie beyond {radius} um of every place")
        chosen.append(best_index)
        covers[best_index] = covers_of(best_index)
        covered[covers[best_index]] = True

    # islands whose points others cover too
    counts = np.zeros(len(points), dtype=int)
    for index in chosen:
        counts[covers[index]] += 1
    for index in sorted(chosen, key=lambda index: len(covers[index])):
        if index not in reach_chosen and (counts[covers[index]] > 1).all():
            counts[covers[index]] -= 1
            chosen.remove(index)

    # Every row's centre, sampled finely, is then held to the distance itself, counted to the island's
    # farthest spare; islands are added where it is not met.
    # the columns beside the memories, too narrow for an island, are held to their own distance
    fine, limits = [], []
    for y, x_low, x_high, _, _ in rows:
        points_here = [(x, y + height / 2) for x in np.arange(x_low + 0.5, x_high, 2.0)]
        fine += points_here
        limits += [limit if x_high - x_low >= min_width else column_limit] * len(points_here)
    fine, limits = np.array(fine), np.array(limits)
    allowed = limits - island_width / 2 - island_rows * height / 2 - 2.0
    layouts = {}

    def distances():
        near = np.full(len(fine), np.inf)
        for index in chosen:
            if index not in layouts:
                layouts[index] = layout(index)
            spares = np.array([(x + width / 2, y + height / 2) for _, _, x, y, _, width in layouts[index]])
            farthest = np.zeros(len(fine))
            for sx, sy in spares:
                farthest = np.maximum(farthest, np.abs(fine[:, 0] - sx) + np.abs(fine[:, 1] - sy))
            near = np.minimum(near, farthest)
        return near

    # the reach groups' registers, to each island's farthest spare
    def reach_distances():
        nearest = np.full(len(reach_points), np.inf)
        for index in chosen:
            if index not in layouts:
                layouts[index] = layout(index)
            spares = np.array([(x + width / 2, y + height / 2) for _, _, x, y, _, width in layouts[index]])
            farthest = np.zeros(len(reach_points))
            for sx, sy in spares:
                farthest = np.maximum(farthest, np.abs(reach_points[:, 0] - sx) + np.abs(reach_points[:, 1] - sy))
            nearest = np.minimum(nearest, farthest)
        return nearest

    added = 0
    near = distances()
    while (near > limits).any():
        left = near > limits
        worst = np.nonzero(left)[0]
        best_index, best_gain = None, 0
        for point in worst[::max(1, len(worst) // 100)]:
            close = np.nonzero(np.abs(centres[:, 0] - fine[point, 0]) + np.abs(centres[:, 1] - fine[point, 1])
                               <= allowed[point])[0]
            for index in close[::max(1, len(close) // 50)]:
                gain = int((left & (np.abs(fine[:, 0] - centres[index][0]) +
                                    np.abs(fine[:, 1] - centres[index][1]) <= allowed)).sum())
                if gain > best_gain:
                    best_index, best_gain = int(index), gain
        if best_index is None:
            sys.exit(f"spare plan: {int(left.sum())} row points lie beyond their distance of every place")
        chosen.append(best_index)
        added += 1
        near = distances()
    reach_near = reach_distances()
    if (reach_near > reach_limit).any():
        sys.exit(f"spare plan: {int((reach_near > reach_limit).sum())} registers of the reach groups lie beyond "
                 f"{reach_limit:g} um of an island's farthest spare, the farthest at {reach_near.max():.1f} um")
    chosen.sort(key=lambda index: (candidates[index][1], candidates[index][0]))

    area = 0.0
    with open(args.out, "w") as out:
        out.write("# generated by flow/spare_plan.py from the rows of the floorplan and flow/settings.tcl\n")
        out.write("island\tinstance\tmaster\tx_um\ty_um\torient\n")
        for number_, index in enumerate(chosen):
            for name, master, x, y, orient, width in layouts[index]:
                out.write(f"{number_}\t{prefix}{number_:02d}_{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\n")
                area += width * height
    print(f"spare plan: {len(reach_chosen)} islands for the {len(reach_points)} registers of the reach groups, "
          f"the farthest {reach_near.max():.1f} um from an island's farthest spare")
    print(f"spare plan: {len(chosen)} islands of {len(cells)} cells, {area:.1f} um2, {added} of them added "
          f"for row points beyond their distance; the farthest row point {near[limits == limit].max():.1f} um "
          f"in the regions and {near[limits != limit].max():.1f} um in the columns from an island's "
          f"farthest spare; island {island_width:.2f} x {island_rows * height:.2f} um")


if __name__ == "__main__":
    main()
