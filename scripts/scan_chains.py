#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    sinks = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = net.strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append((name, pin))
    return cells, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=80)
    parser.add_argument("--table", help="hex table for the shift testbench: {parity, length} a line")
    options = parser.parse_args()

    cells, sinks = read_netlist(options.netlist)
    if not cells:
        sys.exit(f"scan chains: no cells read from {options.netlist}")
    ports = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", open(options.netlist).read())
    if not ports or int(ports.group(1)) + 1 != options.chains:
        sys.exit(f"scan chains: the netlist has no scan_in[{options.chains - 1}:0]")

    # The cells that hand the chain on from a net, through buffers and
    # inverters, with the inversions on the way
    def next_stages(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for name, pin in sinks.get(current, []):
                master, pins = cells[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions + 1))
                elif name.endswith("_scan_mux") and pin == "B2":
                    flops = [n for n, p in sinks.get(pins.get("Y"), []) if p == "D"]
                    if len(flops) == 1:
                        found.append(("flop", flops[0], inversions + 1))
                    else:
                        found.append(("mux without one flop", name, inversions))
                elif pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif pin == "A" and master.startswith("INV") and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found

    failed = False
    table = []
    lengths = []
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        end = None
        visited = set()
        while True:
            found = next_stages(net)
            if len(found) != 1:
                end = f"{len(found)} ways on from net {net}: " + ", ".join(str(f[1]) for f in found[:4])
                break
            kind, target, steps = found[0]
            inversions += steps
            if kind == "port":
                end = target
                break
            if kind != "flop" or target in visited:
                end = f"{kind} {target}"
                break
            visited.add(target)
            length += 1
            net = cells[target][1].get("QN")
            if net is None:
                end = f"flop {target} with no QN net"
                break
        parity = inversions % 2
        lengths.append(length)
        table.append(f"{parity:01x}{length:07x}")
        status = "ok"
        if end != chain:
            status = f"MISS ends at {end}" if not isinstance(end, int) else f"MISS ends at scan_out[{end}]"
            failed = True
        print(f"chain {chain:2d}  {length:5d} cells  {'inverting' if parity else 'same polarity':14s} {status}")

    print(f"{len(lengths)} chains, {sum(lengths)} cells, longest {max(lengths)}, shortest {min(lengths)}")
    if options.table:
        with open(options.table, "w") as out:
            out.write("".join(line + "\n" for line in table))
    print("SCAN CHAINS FAIL" if failed else "SCAN CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
