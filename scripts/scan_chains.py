#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths, inversions and clocks from a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("core_clk", "mem_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    sinks = collections.defaultdict(list)
    drivers = {}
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
            else:
                drivers[net] = (name, pin)
    return cells, sinks, drivers


# The clock port that a net comes from, through buffers, inverters and
# clock gates, or None
def clock_port(net, cells, drivers, known):
    path = []
    port = None
    while net not in known:
        path.append(net)
        if net in CLOCK_PORTS:
            port = net
            break
        if net not in drivers or len(path) > 200:
            break
        name, pin = drivers[net]
        master, pins = cells[name]
        if pin == "Y" and re.match(r"(BUF|HB|INV|CKINV)", master):
            net = pins.get("A")
        elif pin == "GCLK" and master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            break
    else:
        port = known[net]
    for step in path:
        known[step] = port
    return port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=80)
    parser.add_argument("--table", help="hex table for the shift testbench: {clock, parity, length} a line")
    options = parser.parse_args()

    cells, sinks, drivers = read_netlist(options.netlist)
    if not cells:
        sys.exit(f"scan chains: no cells read from {options.netlist}")
    ports = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", open(options.netlist).read())
    if not ports or int(ports.group(1)) + 1 != options.chains:
        sys.exit(f"scan chains: the netlist has no scan_in[{options.chains - 1}:0]")

    # Nets reached from a net through buffers and inverters, with the
    # inversions on the way
    def buffered_nets(net):
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append((current, inversions))
            for name, pin in sinks.get(current, []):
                master, pins = cells[name]
                if pin == "A" and re.match(r"(BUF|HB)", master) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif pin == "A" and re.match(r"(INV|CKINV)", master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return reached

    # Flops whose D a scan mux drives. Hold repair may put buffers between
    # them.
    def mux_flops(net):
        return [(name, inversions) for current, inversions in buffered_nets(net)
                for name, pin in sinks.get(current, []) if pin == "D"]

    # The cells that hand the chain on from a net
    def next_stages(net):
        found = []
        for current, inversions in buffered_nets(net):
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for name, pin in sinks.get(current, []):
                master, pins = cells[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions + 1))
                elif name.endswith("_scan_mux") and pin == "B2":
                    flops = mux_flops(pins.get("Y"))
                    if len(flops) == 1:
                        found.append(("flop", flops[0][0], inversions + flops[0][1] + 1))
                    else:
                        found.append(("mux without one flop", name, inversions))
        return found

    failed = False
    table = []
    lengths = []
    chains_of_clock = collections.Counter()
    known_clocks = {}
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        end = None
        visited = set()
        clocks = collections.Counter()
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
            clocks[clock_port(cells[target][1].get("CLK"), cells, drivers, known_clocks)] += 1
            net = cells[target][1].get("QN")
            if net is None:
                end = f"flop {target} with no QN net"
                break
        parity = inversions % 2
        clock = clocks.most_common(1)[0][0] if clocks else None
        chains_of_clock[clock] += 1
        lengths.append(length)
        table.append(f"{2 * (clock == 'mem_clk') + parity:01x}{length:07x}")
        status = "ok"
        if end != chain:
            status = f"MISS ends at {end}" if not isinstance(end, int) else f"MISS ends at scan_out[{end}]"
            failed = True
        elif len(clocks) != 1 or clock is None:
            status = "MISS clocks " + ", ".join(f"{count} on {port or 'no clock port'}" for port, count in clocks.items())
            failed = True
        print(f"chain {chain:2d}  {length:5d} cells  {'inverting' if parity else 'same polarity':14s} "
              f"{clock or 'no clock':9s} {status}")

    print(f"{len(lengths)} chains, {sum(lengths)} cells, longest {max(lengths)}, shortest {min(lengths)}, "
          + ", ".join(f"{count} on {port or 'no clock port'}" for port, count in sorted(chains_of_clock.items(), key=str)))
    if options.table:
        with open(options.table, "w") as out:
            out.write("".join(line + "\n" for line in table))
    print("SCAN CHAINS FAIL" if failed else "SCAN CHAINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
