#!/usr/bin/env python3
"""Pin order of a routed block, read from the PINS section of its DEF."""

import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    corners = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    die = tuple(int(value) for value in corners.groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        sys.exit(f"{path}: no PINS section")
    return units, die, int(section.group(1)), section.group(2)


def pin_shapes(statement):
    """(name, [(layer, x1, y1, x2, y2)]) of one pin, in DEF units and absolute coordinates."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    ports = [[]]
    placements = [None]
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif token == "LAYER":
            layer = tokens[position + 1]
            opening = tokens.index("(", position)
            numbers = [int(tokens[opening + 1]), int(tokens[opening + 2]),
                       int(tokens[opening + 5]), int(tokens[opening + 6])]
            ports[-1].append((layer, *numbers))
            position = opening + 7
            continue
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
            placements[-1] = (x, y, orientation)
            position += 6
            continue
        position += 1

    shapes = []
    for port, placement in zip(ports, placements):
        if placement is None:
            if port:
                sys.exit(f"pin {name}: a port without a placement")
            continue
        origin_x, origin_y, orientation = placement
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                           origin_x + max(ax, bx), origin_y + max(ay, by)))
    if not shapes:
        sys.exit(f"pin {name}: no shapes")
    return name, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--note", required=True, help="first comment line")
    args = parser.parse_args()

    units, (die_x1, die_y1, die_x2, die_y2), count, section = read_def(args.def_file)
    width = die_x2 - die_x1
    height = die_y2 - die_y1

    edge_rows = []
    inner_rows = []
    names = set()
    for statement in section.split(";"):
        if not statement.strip():
            continue
        name, shapes = pin_shapes(statement)
        names.add(name)
        for layer, x1, y1, x2, y2 in shapes:
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            # distance along the outline, counterclockwise from the south-west corner
            if y1 == die_y1:
                edge, along = "S", x - die_x1
            elif x2 == die_x2:
                edge, along = "E", width + y - die_y1
            elif y2 == die_y2:
                edge, along = "N", width + height + die_x2 - x
            elif x1 == die_x1:
                edge, along = "W", 2 * width + height + die_y2 - y
            else:
                inner_rows.append((x, name, "-", layer, x, y))
                continue
            edge_rows.append((along, name, edge, layer, x, y))
    if len(names) != count:
        sys.exit(f"{args.def_file}: PINS says {count} pins, {len(names)} found")

    print(f"# {args.note}")
    print("# Signal pins run counterclockwise from the south-west corner: the south edge west to east, the east edge")
    print("# south to north, the north edge east to west and the west edge north to south. Supply straps over the die")
    print("# follow, west to east, with edge -. Coordinates are the centre of each pin shape in um.")
    print("# port edge layer x_um y_um")
    for _, name, edge, layer, x, y in sorted(edge_rows) + sorted(inner_rows):
        print(f"{name:<22} {edge:<4} {layer:<3} {x / units:9.3f} {y / units:8.3f}")


if __name__ == "__main__":
    main()
