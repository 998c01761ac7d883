#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_moved_def.py
# Bad case of the pin comparison: one pin moved by two tracks
# -----------------------------------------------------------------------------
#
# Usage: pin_moved_def.py DEF OUT_DEF --edge west|south
#
# The case copies a DEF and moves one pin 96 nm along its edge: scan_en on
# the west edge, or the westernmost pin of the south edge.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--edge", choices=["west", "south"], required=True)
options = parser.parse_args()

text = open(options.def_file).read()
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
pins = re.search(r"^PINS\s+\d+\s*;", text, re.M)
if not die or not pins:
    sys.exit(f"pin case: no DIEAREA or PINS in {options.def_file}")
die_ly = int(die.group(2))

# Placed points of the pins, with their names
PLACED = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    re.M | re.S)
end = text.index("END PINS", pins.end())
placed = [(match.group(1), int(match.group(2)), int(match.group(3)), match.start(2), match.end(3))
          for match in PLACED.finditer(text, pins.end(), end)]

if options.edge == "west":
    candidates = [pin for pin in placed if pin[0] == "scan_en"]
    dx, dy = 0, 96
else:
    candidates = sorted((pin for pin in placed if pin[2] <= die_ly + 200), key=lambda pin: pin[1])
    dx, dy = 96, 0
if not candidates:
    sys.exit(f"pin case: no {options.edge} pin found in {options.def_file}")

name, x, y, start, stop = candidates[0]
text = text[:start] + f"{x + dx} {y + dy}" + text[stop:]
with open(options.output, "w") as out:
    out.write(text)
print(f"moved {name} from ({x}, {y}) to ({x + dx}, {y + dy}) in database units")
