#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_netlist_fault.py
# Netlist copy with scan links swapped or cut, or a flop on the wrong clock
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import clock_port, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"\bSDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
SCAN_INPUT = re.compile(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)")
CLOCK_INPUT = re.compile(r"\.CLK\((\\\S+\s|[^()\s]+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--case", choices=["swap", "cut", "clock"], required=True)
options = parser.parse_args()

text = open(options.netlist).read()

# Scan inputs of the scan flops, in netlist order
inputs = []
flops = []
for flop in SCAN_FLOP.finditer(text):
    found = SCAN_INPUT.search(flop.group(2))
    if found:
        start = flop.start(2) + found.start(1)
        inputs.append((flop.group(1).strip(), start, start + len(found.group(1)), found.group(1)))
        flops.append(flop)
if len(inputs) < 40000:
    sys.exit(f"scan fault: only {len(inputs)} scan flops with SI in {options.netlist}")

# Flops far apart in the netlist sit on different chains
if options.case == "swap":
    first = inputs[1000]
    second = inputs[40000]
    edits = [(first, second[3]), (second, first[3])]
    print(f"swapped the SI nets of {first[0]} and {second[0]}")
elif options.case == "cut":
    cut = inputs[20000]
    edits = [(cut, "")]
    print(f"left the SI pin of {cut[0]} unconnected")
else:
    cells, sinks, drivers = read_netlist(options.netlist)
    flop = flops[20000]
    found = CLOCK_INPUT.search(flop.group(2))
    name = flop.group(1).strip()
    clock = clock_port(cells[name][1]["CLK"], cells, drivers, {})
    if clock not in ("core_clk", "mem_clk"):
        sys.exit(f"scan fault: the clock of {name} is traced to no clock port")
    other = "mem_clk" if clock == "core_clk" else "core_clk"
    start = flop.start(2) + found.start(1)
    edits = [((name, start, start + len(found.group(1)), found.group(1)), other)]
    print(f"moved the CLK pin of {name} from {clock} to {other}")

for (name, start, end, net), replacement in sorted(edits, key=lambda edit: -edit[0][1]):
    text = text[:start] + replacement + text[end:]

with open(options.output, "w") as out:
    out.write(text)
