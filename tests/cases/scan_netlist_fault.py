#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_netlist_fault.py
# Netlist copy with two scan links swapped or one cut
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"\bSDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
SCAN_INPUT = re.compile(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--case", choices=["swap", "cut"], required=True)
options = parser.parse_args()

text = open(options.netlist).read()

# Scan inputs of the scan flops, in netlist order
inputs = []
for flop in SCAN_FLOP.finditer(text):
    found = SCAN_INPUT.search(flop.group(2))
    if found:
        start = flop.start(2) + found.start(1)
        inputs.append((flop.group(1).strip(), start, start + len(found.group(1)), found.group(1)))
if len(inputs) < 40000:
    sys.exit(f"scan fault: only {len(inputs)} scan flops with SI in {options.netlist}")

# Flops far apart in the netlist sit on different chains
if options.case == "swap":
    first = inputs[1000]
    second = inputs[40000]
    edits = [(first, second[3]), (second, first[3])]
    print(f"swapped the SI nets of {first[0]} and {second[0]}")
else:
    cut = inputs[20000]
    edits = [(cut, "")]
    print(f"left the SI pin of {cut[0]} unconnected")

for (name, start, end, net), replacement in sorted(edits, key=lambda edit: -edit[0][1]):
    text = text[:start] + replacement + text[end:]

with open(options.output, "w") as out:
    out.write(text)
