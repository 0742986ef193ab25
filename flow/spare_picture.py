#!/usr/bin/env python3
"""Draws the spare islands of a DEF over its memories and standard cells, as a PNG."""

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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("swa")
    memories = layout.layer(1, 0)
    cells = layout.layer(2, 0)
    islands = layout.layer(3, 0)
    die = layout.layer(4, 0)
    units, boxes = 1000, {}
    for line in open(args.def_file):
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
        top.shapes(memories if "sram" in master else cells).insert(box)
    if not boxes:
        sys.exit(f"spare picture: no instance named {args.prefix}*")
    for box in boxes.values():
        top.shapes(islands).insert(box.enlarged(8000, 8000))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for layer, colour, pattern in ((die, 0x808080, 1), (memories, 0xe8a0a8, 0), (cells, 0x5a6a7a, 0),
                                   (islands, 0xff2020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.out, 1100, 1050)
    print(f"spare picture: {len(boxes)} islands drawn into {args.out}")


if __name__ == "__main__":
    main()
