#!/usr/bin/env python3
"""Picture of the ECO's cells on the routed top, from the final DEF.

usage: picture.py FINAL.def START.def OUT.png LEF...

Every cell of the final DEF inside the region of the ECO's cells is drawn
at its place, 2 pixels a micron: cells of the start DEF in grey, the ECO's
in colour by kind (terms and registers red, clock buffers yellow, reset and
scan_en sub-tree buffers cyan, repair and hold buffers green). Fill cells
are left out. A cell of the start DEF that moved stops the script.
"""
import re
import struct
import sys
import zlib

SCALE = 2          # pixels a micron
MARGIN = 30.0      # microns round the ECO's cells
COLOURS = {"start": (90, 90, 90), "terms": (230, 40, 40), "clock": (240, 220, 0),
           "tree": (0, 210, 230), "repair": (60, 210, 60)}
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def read_sizes(lefs):
    sizes, name = {}, None
    for path in lefs:
        for line in open(path):
            m = re.match(r"\s*MACRO (\S+)", line)
            if m:
                name = m.group(1)
            m = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes


def read_components(path):
    cells, units = {}, 1000
    for line in open(path):
        m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            units = int(m.group(1))
        m = COMPONENT.match(line)
        if m:
            cells[m.group(1)] = (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units, m.group(5))
    if not cells:
        sys.exit(f"picture: no placed component in {path}")
    return cells


def kind_of(name, master):
    if name.startswith("eco1_clkbuf"):
        return "clock"
    if re.match(r"(reset|scan_en)_tree_\d+_9\d{3}$", name):
        return "tree"
    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
        return "repair"
    return "terms"


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    final, start, out, lefs = argv[1], argv[2], argv[3], argv[4:]
    sizes = read_sizes(lefs)
    after, before = read_components(final), read_components(start)
    added = {}
    for name, (master, x, y, orient) in after.items():
        if master.startswith("sg13g2_fill"):
            continue
        if name in before:
            if before[name][1:3] != (x, y):
                sys.exit(f"picture: {name} moved from {before[name][1:3]} to {(x, y)}")
            continue
        added[name] = kind_of(name, master)
    if not added:
        sys.exit("picture: the final DEF adds no cell")
    xs = [after[n][1] for n in added]
    ys = [after[n][2] for n in added]
    x0, y0 = min(xs) - MARGIN, min(ys) - MARGIN
    x1, y1 = max(xs) + MARGIN, max(ys) + MARGIN
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(cx0, cy0, cx1, cy1, colour):
        px0, px1 = max(0, int((cx0 - x0) * SCALE)), min(width - 1, int((cx1 - x0) * SCALE))
        # rows run from the top of the picture
        py0, py1 = max(0, int((y1 - cy1) * SCALE)), min(height - 1, int((y1 - cy0) * SCALE))
        for py in range(py0, py1 + 1):
            row = py * width * 3
            for px in range(px0, px1 + 1):
                pixels[row + px * 3: row + px * 3 + 3] = bytes(colour)

    counts = {}
    for name, (master, x, y, orient) in after.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        kind = added.get(name, "start")
        counts[kind] = counts.get(kind, 0) + 1
        fill(x, y, x + w - 0.3, y + h - 0.3, COLOURS[kind])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[r * width * 3:(r + 1) * width * 3]) for r in range(height))
    with open(out, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {len(added)} cells of the ECO in ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um; drawn: "
          + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in COLOURS))


if __name__ == "__main__":
    main(sys.argv)
