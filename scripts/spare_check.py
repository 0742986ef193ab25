#!/usr/bin/env python3
"""Holds the spare cells of a routed DEF to their plan in the layout flow's settings.

Measured: the mix of every island, the spare area and the count of each type, that every spare input
is held by its island's tie cell, and the distance from every cell with a logic function to the
nearest island that holds every type, counted to that island's farthest spare (Manhattan, centre to
centre). Cells in rows narrower than spare_region_min_width_um are held to spare_column_distance_um.
The registers of each reach group (spare_reach_groups) are held to spare_reach_um, counted alike.
Spares that an ECO used (--used, a table with an instance column) must be off their ties and are
counted apart, and the coverage that the islands still holding every free type give is reported.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import numpy as np

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_\d+$")


class Unparsed(Exception):
    pass


def read_settings(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("source "):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.*)", line)
        if not match:
            raise Unparsed(f"{path}:{number} cannot be read: {line}")
        value = match.group(2)
        if value.startswith("{"):
            if not value.endswith("}"):
                raise Unparsed(f"{path}:{number} cannot be read: {line}")
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def island_distance(points, islands):
    """Distance from each point to the nearest island, counted to that island's farthest spare."""
    nearest = np.full(len(points), np.inf)
    for spares in islands:
        farthest = np.max(np.abs(points[:, None, 0] - spares[None, :, 0]) +
                          np.abs(points[:, None, 1] - spares[None, :, 1]), axis=1)
        nearest = np.minimum(nearest, farthest)
    return nearest


ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"\+\s+UNPLACED")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Rows, placed components and, for each net, its pins."""
    units, rows, components, nets = None, [], {}, {}
    section, statement, net = None, "", None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("ROW "):
                match = ROW.match(text)
                if not match or units is None:
                    raise Unparsed(f"{path}:{number} cannot be read: {text}")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                rows.append((y, x, x + int(match.group(3)) * int(match.group(4)) / units))
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        statement, whole = "", statement.strip()
        if section == "components":
            match = COMPONENT.match(whole)
            if not match:
                raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            if place:
                components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                    place.group(4))
            elif UNPLACED.search(rest):
                components[name] = (master, None, None, None)
            else:
                raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
        elif section == "nets":
            match = re.match(r"^-\s+(\S+)", whole)
            if not match:
                raise Unparsed(f"{path}:{number} cannot be read: {whole[:80]}")
            head = whole.split("+", 1)[0]
            nets[match.group(1)] = CONNECTION.findall(head)
    if units is None or not rows or not components:
        raise Unparsed(f"{path} holds no units, rows or components")
    return rows, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", help="text file for the table of islands")
    parser.add_argument("--used", help="table of the spares that an ECO used, with an instance column")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        prefix = settings["spare_prefix"]
        words = settings["spare_cells"].split()
        mix = {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}
        tie = settings["spare_tie_cell"]
        mix[tie] = mix.get(tie, 0) + 1
        limit = float(settings["spare_distance_um"])
        column_limit = float(settings["spare_column_distance_um"])
        min_width = float(settings["spare_region_min_width_um"])
        area_low, area_high = (float(value) for value in settings["spare_area_um2"].split())
        reach_limit = float(settings["spare_reach_um"])
        reach_groups = {group: settings.get(f"spare_reach_{group}", "").split()
                        for group in settings["spare_reach_groups"].split()}
        words = settings["spare_reach_depth"].split()
        depth = {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}
        if set(depth) - set(reach_groups):
            raise Unparsed(f"spare_reach_depth names no reach group {sorted(set(depth) - set(reach_groups))[0]}")
        sizes = read_sizes(args.lef)
        rows, components, nets = read_def(args.def_file)
        used = set()
        if args.used:
            table = [line.rstrip("\n").split("\t") for line in open(args.used) if line.strip()]
            if not table or "instance" not in table[0]:
                raise Unparsed(f"{args.used} has no instance column")
            column = table[0].index("instance")
            used = {fields[column] for fields in table[1:]}
            if not used:
                raise Unparsed(f"{args.used} lists no spare")
    except (OSError, KeyError, ValueError, Unparsed) as error:
        sys.exit(f"spare check: {error}")

    faults = []
    spare_name = re.compile(re.escape(prefix) + r"(\d+)_(\w+)_(\d+)$")
    islands = defaultdict(list)
    logic = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            if "sky130_fd_sc_hd__" in master:
                faults.append(f"{name}: no size for {master}")
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = spare_name.match(name)
        if match:
            islands[int(match.group(1))].append((name, master, centre))
        elif "sky130_fd_sc_hd__" in master and not PHYSICAL.search(master):
            logic.append((name, centre, y))
    if not islands:
        sys.exit(f"spare check: FAIL {args.def_file} holds no spare cells named {prefix}*")

    # mix, area and ties
    full = []
    area = 0.0
    totals = Counter()
    tie_nets = {}
    for island, cells in sorted(islands.items()):
        counts = Counter(master for _, master, _ in cells)
        totals.update(counts)
        area += sum(sizes[master][0] * sizes[master][1] for _, master, _ in cells)
        if counts != Counter(mix):
            missing = {master: count - counts[master] for master, count in mix.items() if counts[master] != count}
            extra = sorted(set(counts) - set(mix))
            faults.append(f"island {island} differs from the mix: {missing or ''} {extra or ''}".rstrip())
        else:
            full.append(island)
        label = f"{prefix}{island:02d}"
        tie_nets[label + "_hi"] = island
        tie_nets[label + "_lo"] = island
    if not area_low <= area <= area_high:
        faults.append(f"spare area {area:.1f} um2, planned {area_low:g} to {area_high:g}")

    # every pin of a free spare is on its own island's tie nets, its outputs on none
    connected = defaultdict(set)
    for net, pins in nets.items():
        for instance, pin in pins:
            connected[instance].add(net)
    untied = []
    still_tied = []
    for island, cells in islands.items():
        for name, master, _ in cells:
            tied = bool(connected[name]) and all(tie_nets.get(net) == island for net in connected[name])
            if master != tie and name not in used and not tied:
                untied.append(name)
            if name in used and (tied or not connected[name]):
                still_tied.append(name)
    if untied:
        faults.append(f"{len(untied)} spares are not held by their own island's tie cell alone, "
                      f"such as {sorted(untied)[0]}")
    if still_tied:
        faults.append(f"{len(still_tied)} spares listed as used are still on their ties, such as {sorted(still_tied)[0]}")
    spare_names = {name for cells in islands.values() for name, _, _ in cells}
    if used - spare_names:
        faults.append(f"{len(used - spare_names)} cells listed as used are no spares, such as {sorted(used - spare_names)[0]}")

    # coverage, to each full island's farthest spare
    segments = defaultdict(list)
    for y, x_low, x_high in rows:
        segments[round(y, 3)].append((x_low, x_high))

    off_rows = []

    def in_column(name, centre, y):
        for x_low, x_high in segments.get(round(y, 3), []):
            if x_low <= centre[0] <= x_high:
                return x_high - x_low < min_width
        off_rows.append(name)
        return False

    if not full:
        faults.append("no island holds every type")
        farthest = {"regions": (float("inf"), "-"), "columns": (float("inf"), "-")}
    else:
        spare_points = [np.array([centre for _, _, centre in islands[island]]) for island in full]
        cell_points = np.array([centre for _, centre, _ in logic])
        nearest = island_distance(cell_points, spare_points)
        farthest = {"regions": (0.0, "-"), "columns": (0.0, "-")}
        beyond = {"regions": [], "columns": []}
        for (name, centre, y), distance in zip(logic, nearest):
            kind = "columns" if in_column(name, centre, y) else "regions"
            if distance > farthest[kind][0]:
                farthest[kind] = (float(distance), name)
            if distance > (column_limit if kind == "columns" else limit):
                beyond[kind].append(name)
        if off_rows:
            faults.append(f"{len(off_rows)} cells stand on no row, such as {off_rows[0]}")
        for kind, allowed in (("regions", limit), ("columns", column_limit)):
            if beyond[kind]:
                faults.append(f"{len(beyond[kind])} cells in the {kind} lie beyond {allowed:g} um of a full island, "
                              f"the farthest {farthest[kind][1]} at {farthest[kind][0]:.1f} um")

    # coverage that the islands with every type still free give, after an ECO
    remaining = None
    if used and full:
        whole = [island for island in full if not any(name in used for name, _, _ in islands[island])]
        remaining = {"regions": (float("inf"), "-"), "columns": (float("inf"), "-")}
        if whole:
            points_left = [np.array([centre for _, _, centre in islands[island]]) for island in whole]
            left = island_distance(cell_points, points_left)
            remaining = {"regions": (0.0, "-"), "columns": (0.0, "-")}
            for (name, centre, y), distance in zip(logic, left):
                kind = "columns" if in_column(name, centre, y) else "regions"
                if distance > remaining[kind][0]:
                    remaining[kind] = (float(distance), name)

    # reach of each group's registers, counted as the coverage
    reach_lines, remaining_reach_lines = [], []
    if not reach_groups:
        faults.append("no reach group is set")
    for group, patterns in reach_groups.items():
        members = []
        for name, centre, _ in logic:
            plain = name.replace("\\", "")
            # a bracket matches itself, as in the bit names, and opens no character class
            if "df" in components[name][0] and any(fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]"))
                                                   for pattern in patterns):
                members.append((plain, centre))
        if not members:
            faults.append(f"reach group {group} matches no register")
            continue
        points = np.array([centre for _, centre in members])
        distances = island_distance(points, spare_points) if full else np.full(len(members), np.inf)
        worst = int(np.argmax(distances))
        reach_lines.append(f"reach {group}: {len(members)} registers, farthest {distances[worst]:.1f} um "
                           f"({members[worst][0]}), planned {reach_limit:g}")
        beyond = int(np.sum(distances > reach_limit))
        if beyond:
            faults.append(f"{beyond} registers of {group} lie beyond {reach_limit:g} um of an island, "
                          f"the farthest {members[worst][0]} at {distances[worst]:.1f} um")
        if depth.get(group, 1) > 1:
            counts = sum((island_distance(points, [spares]) <= reach_limit).astype(int) for spares in spare_points)
            reach_lines.append(f"reach {group}: each register within {reach_limit:g} um of at least "
                               f"{int(counts.min())} islands, planned {depth[group]}")
            if counts.min() < depth[group]:
                faults.append(f"{int(np.sum(counts < depth[group]))} registers of {group} lie within {reach_limit:g} um "
                              f"of fewer than {depth[group]} islands")
        if remaining is not None:
            left = island_distance(points, points_left) if whole else np.full(len(members), np.inf)
            remaining_reach_lines.append(f"remaining reach {group}: {left.max():.1f} um "
                                         f"({members[int(np.argmax(left))][0]})")

    # every register, for the share that a new load on its net reaches within the reach
    registers = np.array([centre for name, centre, _ in logic if "df" in components[name][0]])
    if full and len(registers):
        within = island_distance(registers, spare_points) <= reach_limit
        reach_lines.append(f"registers within {reach_limit:g} um of an island: {int(within.sum())} of {len(registers)} "
                           f"({100.0 * within.mean():.1f}%)")

    lines = [f"spare cells of {args.def_file}",
             f"islands {len(islands)}, of them with every type {len(full)}",
             f"spare cells {sum(totals.values())}, area {area:.1f} um2 (planned {area_low:g} to {area_high:g})",
             "type                          count  per island"]
    for master in mix:
        lines.append(f"{master:30s} {totals[master]:5d}  {mix[master]:d}")
    lines.append(f"cells with a logic function: {len(logic)}")
    lines.append(f"farthest in the regions: {farthest['regions'][0]:.1f} um ({farthest['regions'][1]}), "
                 f"planned {limit:g}")
    lines.append(f"farthest in the columns beside the memories: {farthest['columns'][0]:.1f} um "
                 f"({farthest['columns'][1]}), planned {column_limit:g}")
    lines += reach_lines
    if used:
        kinds = Counter(components[name][0] for name in used if name in components)
        lines.append(f"used by the ECO: {len(used)} spares in {len({spare_name.match(name).group(1) for name in used if spare_name.match(name)})} islands, "
                     + ", ".join(f"{count} {master.split('__')[-1]}" for master, count in sorted(kinds.items())))
        lines.append(f"free: {sum(totals.values()) - len(islands) - len(used)} spares besides the tie cells")
        if remaining is not None:
            whole_count = len([island for island in full if not any(name in used for name, _, _ in islands[island])])
            lines.append(f"islands with every type still free: {whole_count}")
            lines.append(f"remaining coverage in the regions: {remaining['regions'][0]:.1f} um ({remaining['regions'][1]}), "
                         f"in the columns: {remaining['columns'][0]:.1f} um ({remaining['columns'][1]})")
            lines += remaining_reach_lines
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    if faults:
        for fault in faults:
            print(f"spare check: FAIL {fault}")
        sys.exit(1)
    print("spare check: PASS")


if __name__ == "__main__":
    main()
