#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# routed_netlist_fault.py
# Netlist copy with one AND2 made an OR2
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
AND2 = re.compile(r"^AND2(x\w+_ASAP7_75t_\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

text = open(options.netlist).read()

# Data inputs of the scan flops, and the AND2 gates that drive them
flop_of_data = {}
gates = []
for instance in INSTANCE.finditer(text):
    cell, name = instance.group(1), instance.group(2).strip()
    pins = dict(PIN.findall(instance.group(3)))
    if cell.startswith("SDFH") and "D" in pins:
        flop_of_data[pins["D"].strip()] = name
    elif AND2.match(cell) and "Y" in pins:
        gates.append((name, pins["Y"].strip(), instance.start(1), cell))

# The first gate by name keeps the choice fixed while the netlist's order changes
candidates = sorted(gate for gate in gates if gate[1] in flop_of_data)
if not candidates:
    sys.exit(f"routed fault: no AND2 drives the D pin of a scan flop in {options.netlist}")
name, net, start, cell = candidates[0]
faulty = "OR2" + AND2.match(cell).group(1)

with open(options.output, "w") as out:
    out.write(text[:start] + faulty + text[start + len(cell):])
print(f"made {name} ({cell}) an {faulty}, in front of the D pin of {flop_of_data[net]}"
      f" ({len(candidates)} such gates)")
