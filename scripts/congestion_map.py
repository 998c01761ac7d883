#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_map.py
# Global route overflow map from the router's report
# -----------------------------------------------------------------------------
"""Draws every overflowing gcell of a congestion report into a PNG, over
the outlines of the macros that the LEF files name.

usage: congestion_map.py REPORT DEF OUT.png [MACRO.lef ...]
"""

import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        with open(lef) as source:
            text = source.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main(report, def_file, target, *lef_files):
    with open(def_file) as source:
        header = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups())
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    rows = [bytearray(b"\x20\x20\x20" * width) for _ in range(height)]

    gcells = []
    with open(report) as source:
        overflow = 0
        for line in source:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if box:
                gcells.append((overflow, *map(float, box.groups())))
    if not gcells:
        sys.exit(f"congestion_map: no overflowing gcell in {report}")

    worst = max(cell[0] for cell in gcells)
    for overflow, gx0, gy0, gx1, gy1 in sorted(gcells):
        level = overflow / worst
        colour = (255, int(220 * (1 - level)), 0)
        for y in range(int((gy0 - y0) * SCALE), int((gy1 - y0) * SCALE) + 1):
            row = rows[height - 1 - min(y, height - 1)]
            for x in range(int((gx0 - x0) * SCALE), min(int((gx1 - x0) * SCALE) + 1, width)):
                row[3 * x:3 * x + 3] = bytes(colour)
    sizes = macro_sizes(lef_files)
    placed = r"- \S+ (\S+) \+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for master, mx, my, orient in re.findall(placed, header):
        if master not in sizes:
            continue
        mw, mh = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            mw, mh = mh, mw
        left, bottom = int(mx) / units - x0, int(my) / units - y0
        for y in range(int(bottom * SCALE), int((bottom + mh) * SCALE) + 1):
            row = rows[height - 1 - min(y, height - 1)]
            for x in range(int(left * SCALE), min(int((left + mw) * SCALE) + 1, width)):
                edge = y in (int(bottom * SCALE), int((bottom + mh) * SCALE)) or \
                    x in (int(left * SCALE), int((left + mw) * SCALE))
                if edge:
                    row[3 * x:3 * x + 3] = b"\x90\xd0\x90"
    png(target, width, height, rows)
    print(f"congestion_map: {len(gcells)} overflowing gcells, worst overflow {worst}, wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
