#!/usr/bin/env python3
"""Chooses a free spare cell for each spare of an ECO change list, by route length and crowding."""

import argparse
import collections
import math
import random
import re
import sys

# routing pitch of the signal layers, um
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Unread(Exception):
    pass


def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0 or end < 0:
        raise Unread(f"the layout has no {section} section")
    for statement in text[start:end].split(";")[:-1]:
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


def read_layout(path, tile):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unread(f"{path} gives no units or die area")
    dbu = int(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu

    places = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            raise Unread(f"component {fields[1]} has no place")
        places[fields[1]] = (fields[2], int(place.group(1)) / dbu, int(place.group(2)) / dbu)

    columns, rows = math.ceil(width / tile), math.ceil(height / tile)
    wiring = collections.defaultdict(float)
    pins = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections = statement.split(" + ")[0]
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        for part in re.split(r"\+ ROUTED |\+ FIXED | NEW ", statement)[1:]:
            layer = part.split()[0]
            if layer not in PITCH:
                continue
            points, last = [], None
            for x, y in POINT.findall(part.split(" + ")[0]):
                x = last[0] if x == "*" else int(x) / dbu
                y = last[1] if y == "*" else int(y) / dbu
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (tile / 4)))
                length = (abs(x1 - x0) + abs(y1 - y0)) / steps
                for step in range(steps):
                    x = x0 + (x1 - x0) * (step + 0.5) / steps
                    y = y0 + (y1 - y0) * (step + 0.5) / steps
                    wiring[(layer, min(columns - 1, int(x / tile)), min(rows - 1, int(y / tile)))] += length

    # share of the tracks taken in each tile, the mean over the four signal layers
    usage = [[0.0] * rows for _ in range(columns)]
    for (layer, column, row), length in wiring.items():
        usage[column][row] += length / (tile * tile / PITCH[layer]) / len(PITCH)
    return places, pins, usage


# A spare's cell may name alternatives, each with the pins that take the list's pin names: for a NOR2,
# "nor2_1|o21ai_1(A=A1,B=A2)", since o21ai_1's B1 is tied high. Unnamed pins keep their names.
def read_cells(text, where):
    cells = []
    for alternative in text.split("|"):
        match = re.match(r"^([\w]+)(?:\(([^)]*)\))?$", alternative)
        if not match:
            raise Unread(f"{where}: cell {alternative} not read")
        pin_map = {}
        for item in (match.group(2) or "").split(","):
            if item:
                if item.count("=") != 1:
                    raise Unread(f"{where}: pin map {item} not read")
                pin_map.__setitem__(*item.split("="))
        cells.append((match.group(1), pin_map))
    return cells


def read_changes(path):
    spares, moves, new_nets, avoided = {}, [], set(), set()
    header = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["change", "name", "cell", "connections"]:
                raise Unread(f"{path}: header is {header}")
            continue
        if len(fields) != 4:
            raise Unread(f"{path}:{number} cannot be read")
        change, name, cell, connections = fields
        if change == "net":
            new_nets.add(name)
        elif change == "spare":
            pairs = [item.split("=", 1) for item in connections.split()]
            if not pairs or any(len(pair) != 2 for pair in pairs):
                raise Unread(f"{path}:{number}: connections not read")
            spares[name] = (read_cells(cell, f"{path}:{number}"), dict(pairs))
        elif change == "avoid":
            avoided.add(name)
        elif change == "pin":
            instance, _, pin = name.rpartition("/")
            moves.append((instance, pin, connections))
        else:
            raise Unread(f"{path}:{number}: unknown change {change}")
    if not spares:
        raise Unread(f"{path} lists no spare")
    return spares, moves, new_nets, avoided


def read_renames(path, places, pins):
    on_pin = {(instance, pin): net for net, connections in pins.items() for instance, pin in connections}
    renamed = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["name", "layout", "reason"]:
                raise Unread(f"{path}: header is {header}")
            continue
        if len(fields) != 3 or not fields[2].strip():
            raise Unread(f"{path}:{number} cannot be read")
        name, target, _ = fields
        if target in pins or target in places:
            renamed[name] = target
        elif "/" in target and tuple(target.rsplit("/", 1)) in on_pin:
            renamed[name] = on_pin[tuple(target.rsplit("/", 1))]
        else:
            raise Unread(f"{path}:{number}: {target} is no net, instance or pin of the layout")
    if not renamed:
        raise Unread(f"{path} renames nothing")
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--crowding-weight", type=float, default=2.0)
    parser.add_argument("--span-um", type=float, default=400.0)
    parser.add_argument("--island-share-um", type=float, default=40.0)
    parser.add_argument("--reach-um", default="1:150,2:250,4:450,clock:40,net:150",
                        help="longest connection by the driver's cell or drive strength, from a clock leaf, and onto another net")
    parser.add_argument("--strict-reach", action="store_true", help="fail on a connection beyond its reach")
    parser.add_argument("--starts", type=int, default=1,
                        help="choices settled from this many orders of the list, the first as listed; the one with "
                             "the fewest connections beyond reach, then the least cost, is kept")
    parser.add_argument("--seed", type=int, default=1, help="seed of the orders after the first and of the annealing")
    parser.add_argument("--anneal", type=int, default=0, help="single moves tried after the choice settles")
    parser.add_argument("--rename", help="names of the change list taken to this layout's: a net, an instance, "
                        "or INSTANCE/PIN for the net on that pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        places, pins, usage = read_layout(args.layout, args.tile)
        spares, moves, new_nets, avoided = read_changes(args.changes)
        if args.rename:
            renamed = read_renames(args.rename, places, pins)
            spares = {name: (cells, {pin: renamed.get(net, net) for pin, net in connections.items()})
                      for name, (cells, connections) in spares.items()}
            moves = [(renamed.get(instance, instance), pin, renamed.get(net, net)) for instance, pin, net in moves]
            print(f"eco choose: {len(renamed)} names taken to the layout's by {args.rename}")
    except Unread as error:
        sys.exit(f"eco choose: {error}")

    def centre(instance):
        return places[instance][1], places[instance][2]

    def tile_usage(x, y):
        column = min(len(usage) - 1, max(0, int(x / args.tile)))
        row = min(len(usage[0]) - 1, max(0, int(y / args.tile)))
        return usage[column][row]

    crowding_cache = {}

    def crowding(start, end):
        key = (round(start[0], 1), round(start[1], 1), round(end[0], 1), round(end[1], 1))
        if key not in crowding_cache:
            crowding_cache[key] = route_crowding(start, end)
        return crowding_cache[key]

    def route_crowding(start, end):
        """mean usage along the better of the two L-shaped routes"""
        (x0, y0), (x1, y1) = start, end
        length = abs(x1 - x0) + abs(y1 - y0)
        steps = max(1, int(length / args.tile))
        best = None
        for corner in ((x1, y0), (x0, y1)):
            total = 0.0
            for step in range(steps):
                share = (step + 0.5) / steps * length
                first = abs(corner[0] - x0) + abs(corner[1] - y0)
                if share <= first and first > 0:
                    point = (x0 + (corner[0] - x0) * share / first, y0 + (corner[1] - y0) * share / first)
                else:
                    rest = length - first
                    fraction = (share - first) / rest if rest > 0 else 0
                    point = (corner[0] + (x1 - corner[0]) * fraction, corner[1] + (y1 - corner[1]) * fraction)
                total += tile_usage(*point)
            best = total / steps if best is None else min(best, total / steps)
        return best

    def distance(start, end):
        return abs(end[0] - start[0]) + abs(end[1] - start[1])

    def cost(start, end):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        return length * (1 + args.crowding_weight * crowding(start, end)) + length * length / args.span_um

    # free spares: every pin on the island's tie nets or open
    ties = re.compile(rf"^{re.escape(args.prefix)}\d+_(hi|lo)$")
    taken = set()
    for net, connections in pins.items():
        if ties.match(net):
            continue
        for instance, _ in connections:
            if instance.startswith(args.prefix):
                taken.add(instance)
    free = collections.defaultdict(list)
    for instance, (master, _, _) in places.items():
        if instance.startswith(args.prefix) and instance not in taken | avoided and not master.endswith("conb_1"):
            free[master].append(instance)

    if avoided - set(places):
        sys.exit(f"eco choose: {sorted(avoided - set(places))[0]} is avoided but not in the layout")

    # fixed ends of each net: its pins in the layout, less those that the change list moves away
    moved = {(instance, pin) for instance, pin, _ in moves}
    fixed = collections.defaultdict(list)
    for net, connections in pins.items():
        for instance, pin in connections:
            if instance != "PIN" and (instance, pin) not in moved and instance in places:
                fixed[net].append(centre(instance))
    for instance, pin, net in moves:
        if instance not in places:
            sys.exit(f"eco choose: {instance} is not in the layout")
        fixed[net].append(centre(instance))
    members = collections.defaultdict(list)
    for name, (cells, connections) in spares.items():
        for cell, _ in cells:
            if not free[cell]:
                sys.exit(f"eco choose: no free {cell}")
        for pin, net in connections.items():
            if net not in new_nets and net not in pins:
                sys.exit(f"eco choose: {name} names net {net}, which is neither in the layout nor made")
            members[net].append(name)

    chosen = {}
    reach = dict(item.split(":") for item in args.reach_um.split(","))
    outputs = {"X", "Y", "Q", "Q_N"}

    def cell_of(name, instance):
        master = places[instance][0]
        return next((cell, pin_map) for cell, pin_map in spares[name][0] if cell == master)

    def resolved(name, instance):
        _, pin_map = cell_of(name, instance)
        return {pin_map.get(pin, pin): net for pin, net in spares[name][1].items()}

    # a cell named in the reach takes its own figure, else its drive strength's
    def drive(name, instance):
        cell = places[instance][0].split("__")[-1]
        if cell in reach:
            return reach[cell]
        match = re.search(r"_(\d+)$", places[instance][0])
        return reach.get(match.group(1) if match else "1", reach["1"])

    # longest connection that a net may take: by the drive of the spare that drives a new net, and
    # fixed for a clock leaf or an existing net that gains a load
    def limit(net, name, instance):
        if net.startswith("clknet"):
            return float(reach["clock"])
        if net not in new_nets:
            return float(reach["net"])
        for other in members[net]:
            driver = instance if other == name else chosen.get(other)
            if driver and any(pin in outputs and value == net for pin, value in resolved(other, driver).items()):
                return float(drive(other, driver))
        return float(reach["1"])

    def over(length, allowed):
        return 20.0 * max(0.0, length - allowed)

    island = re.compile(rf"^{re.escape(args.prefix)}(\d+)_")

    # Each further spare taken from one island adds to the pin crowding there, which left a spacing
    # fault between two new nets in an island of eleven used cells, so it costs a little route length.
    def spare_cost(name, candidate):
        point = centre(candidate)
        home = island.match(candidate).group(1)
        total = args.island_share_um * sum(1 for other, instance in chosen.items()
                                           if other != name and island.match(instance).group(1) == home)
        for net in spares[name][1].values():
            allowed = limit(net, name, candidate)
            if net in new_nets:
                ends = fixed[net] + [centre(chosen[other]) for other in members[net] if other != name and other in chosen]
                total += sum(cost(point, end) + over(distance(point, end), allowed) for end in ends)
            elif fixed[net]:
                nearest = min(fixed[net], key=lambda end: cost(point, end))
                total += cost(point, nearest) + over(distance(point, nearest), allowed)
        return total

    # every connection within its reach, or the change list needs a buffer there
    def beyond_reach():
        found = []
        for name in spares:
            point = centre(chosen[name])
            for net in spares[name][1].values():
                allowed = limit(net, name, chosen[name])
                if net in new_nets:
                    ends = fixed[net] + [centre(chosen[other]) for other in members[net] if other != name]
                    longest = max(distance(point, end) for end in ends)
                elif fixed[net]:
                    longest = min(distance(point, end) for end in fixed[net])
                else:
                    continue
                if longest > allowed:
                    found.append(f"{name} on {net}, {longest:.0f} um (at most {allowed:.0f})")
        return found

    # first the spares with fixed ends, then the rest, then rounds until no choice changes
    def settle(order, label):
        chosen.clear()
        for round_number in range(20):
            changed = 0
            for name in order:
                in_use = {instance for other, instance in chosen.items() if other != name}
                candidates = [instance for cell, _ in spares[name][0] for instance in free[cell] if instance not in in_use]
                if not candidates:
                    sys.exit(f"eco choose: no free {spares[name][0][0][0]} or alternative is left for {name}")
                best = min(candidates, key=lambda instance: (spare_cost(name, instance), instance))
                if chosen.get(name) != best:
                    chosen[name] = best
                    changed += 1
            print(f"eco choose: {label}round {round_number + 1}, {changed} choices changed")
            if changed == 0:
                return
        sys.exit("eco choose: the choices did not settle in 20 rounds")

    order = sorted(spares, key=lambda name: not any(fixed[net] for net in spares[name][1].values()))
    shuffler = random.Random(args.seed)
    best_start = None
    for start in range(args.starts):
        if start > 0:
            shuffler.shuffle(order)
        settle(list(order), f"start {start + 1}, " if args.starts > 1 else "")
        score = (len(beyond_reach()), sum(spare_cost(name, chosen[name]) for name in spares))
        if args.starts > 1:
            print(f"eco choose: start {start + 1}: {score[0]} connections beyond reach, cost {score[1]:.1f}")
        if best_start is None or score < best_start[0]:
            best_start = (score, dict(chosen))
    chosen.clear()
    chosen.update(best_start[1])

    # Settling moves one spare at a time, so a chain of gates that must all move toward a far end to
    # keep each link in reach stays where the first choices put it. An annealing of single moves among
    # each spare's nearest free cells lets a chain travel.
    def objective():
        return 500.0 * len(beyond_reach()) + sum(spare_cost(name, chosen[name]) for name in spares)

    if args.anneal > 0:
        names = list(spares)
        nearby = {}
        for name in names:
            pool = [instance for cell, _ in spares[name][0] for instance in free[cell]]
            here = centre(chosen[name])
            nearby[name] = sorted(pool, key=lambda instance: (distance(here, centre(instance)), instance))[:40]
        current = objective()
        best = (current, dict(chosen))
        temperature = 200.0
        for step in range(args.anneal):
            name = shuffler.choice(names)
            candidate = shuffler.choice(nearby[name])
            if candidate in chosen.values():
                continue
            previous = chosen[name]
            chosen[name] = candidate
            trial = objective()
            if trial <= current or shuffler.random() < math.exp((current - trial) / temperature):
                current = trial
                if current < best[0]:
                    best = (current, dict(chosen))
            else:
                chosen[name] = previous
            temperature = max(1.0, temperature * 0.9995)
        chosen.clear()
        chosen.update(best[1])
        print(f"eco choose: annealing of {args.anneal} moves: {len(beyond_reach())} connections beyond reach")

    with open(args.out, "w") as stream:
        stream.write("name\tinstance\tx_um\ty_um\tcost\tconnections\n")
        for name in spares:
            x, y = centre(chosen[name])
            connections = " ".join(f"{pin}={net}" for pin, net in resolved(name, chosen[name]).items())
            stream.write(f"{name}\t{chosen[name]}\t{x:.2f}\t{y:.2f}\t{spare_cost(name, chosen[name]):.1f}\t{connections}\n")
            print(f"eco choose: {name:16} {chosen[name]:28} at {x:8.2f} {y:8.2f}, cost {spare_cost(name, chosen[name]):8.1f}")
    total = sum(spare_cost(name, chosen[name]) for name in spares)

    beyond = beyond_reach()
    for item in beyond:
        print(f"eco choose: beyond reach: {item}")
    print(f"eco choose: {len(spares)} spares chosen, total cost {total:.1f}, {len(beyond)} connections beyond reach")
    if beyond and args.strict_reach:
        sys.exit(1)


if __name__ == "__main__":
    main()
