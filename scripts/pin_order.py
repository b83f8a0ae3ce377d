#!/usr/bin/env python3
# ============================================================================
# pin_order.py : signal pins of a DEF in order along each edge
# ============================================================================

import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")

# Orientation of a pin shape about the pin's own origin
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_order: FAIL ({message})")
    sys.exit(1)


def read_pins(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shape or not place:
            fail(f"pin {name} has no placed shape")
        layer = shape.group(1)
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [TRANSFORMS[orientation](int(shape.group(i)), int(shape.group(i + 1))) for i in (2, 4)]
        xs = sorted(x + corner[0] for corner in corners)
        ys = sorted(y + corner[1] for corner in corners)
        touching = []
        if xs[0] <= die[0]:
            touching.append("west")
        if xs[1] >= die[2]:
            touching.append("east")
        if ys[0] <= die[1]:
            touching.append("south")
        if ys[1] >= die[3]:
            touching.append("north")
        if len(touching) != 1:
            fail(f"pin {name} at {x / scale:.3f} {y / scale:.3f} um lies on {len(touching)} edges, not one")
        pins.append((touching[0], name, layer, (xs[0] + xs[1]) / 2 / scale, (ys[0] + ys[1]) / 2 / scale))
    if not pins:
        fail(f"{path} has no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder of the files LEVEL_EDGE.pins")
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    os.makedirs(arguments.out, exist_ok=True)
    for edge in EDGES:
        along = "x, west to east" if edge in ("north", "south") else "y, south to north"
        ordered = sorted((pin for pin in pins if pin[0] == edge),
                         key=lambda pin: (pin[3], pin[4]) if edge in ("north", "south") else (pin[4], pin[3]))
        with open(os.path.join(arguments.out, f"{arguments.level}_{edge}.pins"), "w") as listing:
            listing.write(f"# pin order: {arguments.level}, {edge} edge, {len(ordered)} signal pins in order of {along}; "
                          f"columns: position, pin, layer, x and y of the pin shape's centre in um, from the DEF\n")
            for position, (_, name, layer, x, y) in enumerate(ordered):
                listing.write(f"{position:5d} {name:28s} {layer:4s} {x:10.3f} {y:10.3f}\n")
        print(f"pin_order: {arguments.level} {edge} edge, {len(ordered)} pins")


if __name__ == "__main__":
    main()
