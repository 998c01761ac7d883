#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_netlist.py
# Netlist copy without physical cells and given outputs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-cells", default="", help="regex of cell names whose instances go")
parser.add_argument("--drop-ports", nargs="*", default=[], help="outputs that become plain wires")
options = parser.parse_args()

# Physical cells are written on one line with no pins, as in "FILLERxp5_ASAP7_75t_L FILLER_0_102 ();"
physical = re.compile(r"^\s*(" + options.drop_cells + r")\s+\S+\s*\(\s*\)\s*;\s*$") if options.drop_cells else None
list_entry = re.compile(r"^\s*(\w+)\s*(,|\);)\s*$")
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;)\s*$")

dropped_cells = 0
dropped_ports = set()
in_header = True
header = []

with open(options.netlist) as source, open(options.output, "w") as out:
    for line in source:

        # Port list of the module, up to its closing parenthesis
        if in_header:
            header.append(line)
            if ");" not in line:
                continue
            in_header = False
            kept = []
            for entry in header:
                found = list_entry.match(entry)
                if found and found.group(1) in options.drop_ports:
                    dropped_ports.add(found.group(1))
                    if found.group(2) == ");":
                        kept[-1] = kept[-1].rstrip().rstrip(",") + ");\n"
                    continue
                kept.append(entry)
            out.writelines(kept)
            continue

        # Declarations of dropped outputs
        found = declaration.match(line)
        if found and found.group(3) in options.drop_ports:
            out.write(f"{found.group(1)}wire{found.group(2)}\n")
            continue

        if physical and physical.match(line):
            dropped_cells += 1
            continue
        out.write(line)

missing = set(options.drop_ports) - dropped_ports
if missing:
    sys.exit(f"strip_netlist: no port {' '.join(sorted(missing))} in the port list of {options.netlist}")
print(f"strip_netlist: {dropped_cells} physical cells and the ports {' '.join(sorted(dropped_ports)) or '(none)'} dropped")
