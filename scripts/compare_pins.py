#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py
# Pins of revision short against revision full
# -----------------------------------------------------------------------------
#
# Usage: compare_pins.py FULL_DEF SHORT_DEF
#
# Both DEFs are in the cluster's frame. Every north, east and west pin of
# revision short must have the same shapes as in revision full, and every
# south pin the same layer and x extent on the south edge of its own die,
# which keeps the order of the south pins too. The supply pins are the
# grid's straps and are not compared.

import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# Rectangle corners under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"MISS no_def: {path} cannot be read ({error.strerror})")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"MISS unparsed: no UNITS, DIEAREA or PINS section in {path}")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    pins = {}
    supplies = []
    for entry in section.group(2).split(";"):
        start = PIN_START.search(entry)
        if not start:
            if entry.strip():
                sys.exit(f"MISS unparsed: pin entry not understood in {path}: {entry.strip()[:80]}")
            continue
        name = start.group(1)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            supplies.append(name)
            continue
        placement = PLACEMENT.search(entry)
        shapes = SHAPE.findall(entry)
        if not placement or not shapes or placement.group(3) not in ORIENT:
            sys.exit(f"MISS unparsed: pin {name} in {path} has no placement or shape")
        x, y = int(placement.group(1)), int(placement.group(2))
        turn = ORIENT[placement.group(3)]
        boxes = []
        for layer, x1, y1, x2, y2 in shapes:
            corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
            xs = sorted(x + cx for cx, cy in corners)
            ys = sorted(y + cy for cx, cy in corners)
            boxes.append((layer, xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu))
        pins[name] = sorted(boxes)
    if not pins:
        sys.exit(f"MISS unparsed: no signal pins in {path}")
    return die, pins, supplies


# The die edge that a pin's shapes touch
def edge_of(boxes, die):
    die_lx, die_ly, die_ux, die_uy = die
    edges = set()
    for layer, lx, ly, ux, uy in boxes:
        if ly <= die_ly:
            edges.add("south")
        if uy >= die_uy:
            edges.add("north")
        if lx <= die_lx:
            edges.add("west")
        if ux >= die_ux:
            edges.add("east")
    return edges.pop() if len(edges) == 1 else "none"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py FULL_DEF SHORT_DEF")
    full_path, short_path = sys.argv[1:]
    full_die, full_pins, full_supplies = read_pins(full_path)
    short_die, short_pins, short_supplies = read_pins(short_path)
    print(f"full:  die {full_die[2] - full_die[0]:.3f} x {full_die[3] - full_die[1]:.3f} um, "
          f"{len(full_pins)} signal pins ({full_path})")
    print(f"short: die {short_die[2] - short_die[0]:.3f} x {short_die[3] - short_die[1]:.3f} um, "
          f"{len(short_pins)} signal pins ({short_path})")

    misses = []
    for name in sorted(set(full_pins) ^ set(short_pins)):
        misses.append(f"pin_set: {name} is in {'full' if name in full_pins else 'short'} only")

    counts = {"north": 0, "east": 0, "west": 0, "south": 0}
    for name in sorted(set(full_pins) & set(short_pins)):
        full_boxes = full_pins[name]
        short_boxes = short_pins[name]
        edge = edge_of(full_boxes, full_die)
        short_edge = edge_of(short_boxes, short_die)
        if edge == "none" or short_edge != edge:
            misses.append(f"pin_edge: {name} on the {edge} edge of full and the {short_edge} edge of short")
            continue
        if edge == "south":
            full_x = [(layer, lx, ux) for layer, lx, ly, ux, uy in full_boxes]
            short_x = [(layer, lx, ux) for layer, lx, ly, ux, uy in short_boxes]
            if full_x != short_x:
                misses.append(f"pin_moved: south pin {name} at x {full_x[0][1]:.3f} um on {full_x[0][0]} in full, "
                              f"{short_x[0][1]:.3f} um on {short_x[0][0]} in short")
                continue
        elif full_boxes != short_boxes:
            layer, lx, ly, ux, uy = full_boxes[0]
            short_layer, short_lx, short_ly, short_ux, short_uy = short_boxes[0]
            misses.append(f"pin_moved: {edge} pin {name} at ({lx:.3f}, {ly:.3f}) um on {layer} in full, "
                          f"({short_lx:.3f}, {short_ly:.3f}) um on {short_layer} in short")
            continue
        counts[edge] += 1

    for supply in sorted(set(full_supplies) | set(short_supplies)):
        print(f"note: {supply} is a supply pin (the grid's straps) and is not compared")
    print(f"in place: {counts['north']} north, {counts['east']} east and {counts['west']} west pins; "
          f"{counts['south']} south pins at their x and in their order, "
          f"moved {short_die[1] - full_die[1]:.3f} um north with the south edge")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if len(misses) > 20:
        print(f"MISS and {len(misses) - 20} more")
    print("PIN COMPARISON FAIL" if misses else "PIN COMPARISON PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
