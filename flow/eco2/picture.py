#!/usr/bin/env python3
# ============================================================================
# picture.py  --  the spare clusters on a level's whole die, from its DEF
# ============================================================================
"""Picture of the spare clusters of one level, from its final DEF.

usage: picture.py FINAL.def OUT.png SCALE LEF...

The whole die at SCALE pixels a micron: macros dark grey, existing cells
light grey, spare cells of gate groups red and of register banks blue, each
spare cell drawn at least 3 pixels wide so that a cluster shows at the
scale of a top. Fill cells are left out. A die without spare cells stops
the script.
"""
import re
import struct
import sys
import zlib

COLOURS = {"macro": (110, 110, 110), "cell": (200, 200, 200), "group": (220, 30, 30), "bank": (30, 60, 230)}
# a spare cell is drawn at least this many pixels wide and high
MIN_PIXELS = 3
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_sizes(lefs):
    sizes, name, block = {}, None, set()
    for path in lefs:
        for line in open(path):
            m = re.match(r"\s*MACRO (\S+)", line)
            if m:
                name = m.group(1)
            if name and re.match(r"\s*CLASS BLOCK", line):
                block.add(name)
            m = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes, block


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    final, out, scale, lefs = argv[1], argv[2], float(argv[3]), argv[4:]
    sizes, block = read_sizes(lefs)
    cells, units, die = [], 1000, None
    for line in open(final):
        m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            units = int(m.group(1))
        m = DIE.match(line)
        if m:
            die = [int(v) / units for v in m.groups()]
        m = COMPONENT.match(line)
        if m:
            cells.append((m.group(1), m.group(2), int(m.group(3)) / units, int(m.group(4)) / units, m.group(5)))
    if die is None or not cells:
        sys.exit(f"picture: no die area or no placed component in {final}")
    x0, y0, x1, y1 = die
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(cx0, cy0, cx1, cy1, colour, least=1):
        px0, px1 = int((cx0 - x0) * scale), int((cx1 - x0) * scale)
        py0, py1 = int((y1 - cy1) * scale), int((y1 - cy0) * scale)
        px1, py1 = max(px1, px0 + least - 1), max(py1, py0 + least - 1)
        px0, py0 = max(0, px0), max(0, py0)
        px1, py1 = min(width - 1, px1), min(height - 1, py1)
        for py in range(py0, py1 + 1):
            row = py * width * 3
            pixels[row + px0 * 3: row + (px1 + 1) * 3] = bytes(colour) * (px1 - px0 + 1)

    counts = {kind: 0 for kind in COLOURS}
    spares = []
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master} ({name})")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            spares.append((name, x, y, w, h))
            continue
        kind = "macro" if master in block else "cell"
        counts[kind] += 1
        fill(x, y, x + w, y + h, COLOURS[kind])
    if not spares:
        sys.exit(f"picture: no spare cell in {final}")
    # spares last, over their neighbours
    for name, x, y, w, h in spares:
        kind = "bank" if re.match(r"spare_b\d+_", name) else "group"
        counts[kind] += 1
        fill(x, y, x + w, y + h, COLOURS[kind], MIN_PIXELS)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[r * width * 3:(r + 1) * width * 3]) for r in range(height))
    with open(out, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {out}, {width} x {height} pixels; drawn: " + ", ".join(f"{k} {v}" for k, v in counts.items()))


if __name__ == "__main__":
    main(sys.argv)
