#!/usr/bin/env python3
"""Draws the spare islands of a DEF over its memories and standard cells, as a PNG, with the spares
and nets of an ECO marked."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="table of the spares that an ECO used, with an instance column")
    parser.add_argument("--nets", help="table of the nets that an ECO routed, with a net column")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def column(path, name):
        table = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        if not table or name not in table[0] or len(table) < 2:
            sys.exit(f"spare picture: {path} has no {name} column or no rows")
        index = table[0].index(name)
        return {fields[index] for fields in table[1:]}

    used = column(args.used, "instance") if args.used else set()
    routed = column(args.nets, "net") if args.nets else set()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("swa")
    memories = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    islands = layout.layer(3, 0)
    die = layout.layer(4, 0)
    used_islands = layout.layer(5, 0)
    used_cells = layout.layer(6, 0)
    wires = layout.layer(7, 0)
    units, boxes, marked = 1000, {}, set()
    lines = open(args.def_file).read().split("\n")
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master not in sizes:
            sys.exit(f"spare picture: no size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        spare = re.match(re.escape(args.prefix) + r"(\d+)_", name)
        if spare:
            boxes[spare.group(1)] = boxes.get(spare.group(1), db.Box()) + box
        if name in used:
            top.shapes(used_cells).insert(box.enlarged(2000, 2000))
            marked.add(spare.group(1) if spare else name)
        top.shapes(memories if "sram" in master else cells).insert(box)
    if not boxes:
        sys.exit(f"spare picture: no instance named {args.prefix}*")
    for island, box in boxes.items():
        top.shapes(used_islands if island in marked else islands).insert(box.enlarged(8000, 8000))
    if used - {name for name in used if re.match(re.escape(args.prefix) + r"\d+_", name)}:
        sys.exit("spare picture: a used cell is no spare")

    # the routed segments of the ECO's nets
    drawn, net, wiring = set(), None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            net = words[1] if words[1] in routed else None
            wiring = False
        if net is None:
            continue
        if "ROUTED" in words or "NEW" in words or "FIXED" in words:
            wiring = True
        if wiring:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                top.shapes(wires).insert(db.Box(min(x0, x1) - 1500, min(y0, y1) - 1500, max(x0, x1) + 1500, max(y0, y1) + 1500))
                drawn.add(net)
        if line.rstrip().endswith(";"):
            net = None
    if routed and not drawn:
        sys.exit("spare picture: none of the listed nets has wiring in the layout")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer, colour, pattern in ((die, 0x808080, 1), (memories, 0xe8a0a8, 0), (cells, 0x5a6a7a, 0),
                                   (islands, 0xff2020, 0), (used_islands, 0xffd020, 0), (used_cells, 0x20ff40, 0),
                                   (wires, 0x20e0ff, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.out, 1100, 1050)
    print(f"spare picture: {len(boxes)} islands drawn into {args.out}, {len(used)} used spares and "
          f"{len(drawn)} routed nets marked")


if __name__ == "__main__":
    main()
