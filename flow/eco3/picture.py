#!/usr/bin/env python3
# ============================================================================
# picture.py  --  the spares that revision 0x03 uses, and its new wires
# ============================================================================
"""Picture of the metal-only change of revision 0x03, from the final DEF.

usage: picture.py FINAL.def USED_SPARES.tsv CHANGED_SHAPES.tsv OUT.png SCALE [X0 Y0 X1 Y1] -- LEF...

The die, or the window X0 Y0 X1 Y1 (um), at SCALE pixels a micron: macros
dark grey, existing cells light grey, unused spare cells pale red, used
spares by their use (logic green, flops blue, repeaters orange, tree
buffers magenta, the constant cyan), each drawn at least 4 pixels wide;
the wires that the change added black, and those that it cut back red,
each at least one pixel wide. Fill cells are left out. A picture without
a used spare stops the script.
"""
import re
import struct
import sys
import zlib

COLOURS = {"macro": (110, 110, 110), "cell": (205, 205, 205), "spare": (240, 170, 170),
           "logic": (20, 150, 40), "logic_tie": (20, 150, 40), "flop": (30, 60, 230), "repeater": (240, 140, 0),
           "tree_clock": (200, 0, 200), "tree_reset": (200, 0, 200), "tree_scan_en": (200, 0, 200),
           "constant": (0, 190, 210), "added": (0, 0, 0), "cut": (230, 0, 0)}
MIN_PIXELS = 4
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
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    args, lefs = argv[1:split], argv[split + 1:]
    if len(args) not in (5, 9) or not lefs:
        sys.exit(__doc__)
    final, used_path, shapes_path, out, scale = args[:5]
    scale = float(scale)
    sizes, block = read_sizes(lefs)
    used = {}
    for line in open(used_path):
        if line.startswith("#") or not line.strip():
            continue
        f = line.rstrip("\n").split("\t")
        used[f[0]] = f[4]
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
    x0, y0, x1, y1 = [float(v) for v in args[5:9]] if len(args) == 9 else die
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(cx0, cy0, cx1, cy1, colour, least=1):
        if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1:
            return
        px0, px1 = int((cx0 - x0) * scale), int((cx1 - x0) * scale)
        py0, py1 = int((y1 - cy1) * scale), int((y1 - cy0) * scale)
        px1, py1 = max(px1, px0 + least - 1), max(py1, py0 + least - 1)
        px0, py0 = max(0, px0), max(0, py0)
        px1, py1 = min(width - 1, px1), min(height - 1, py1)
        for py in range(py0, py1 + 1):
            row = py * width * 3
            pixels[row + px0 * 3: row + (px1 + 1) * 3] = bytes(colour) * (px1 - px0 + 1)

    counts = {}
    marked = []
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master} ({name})")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name in used:
            marked.append((used[name], x, y, w, h))
            continue
        kind = "macro" if master in block else "spare" if name.startswith("spare_") else "cell"
        counts[kind] = counts.get(kind, 0) + 1
        fill(x, y, x + w, y + h, COLOURS[kind], 2 if kind == "spare" else 1)
    if not marked:
        sys.exit(f"picture: no used spare of {used_path} in {final}")
    for line in open(shapes_path):
        if line.startswith("#") or not line.strip():
            continue
        sign, net, kind_, layer, a, b, c, d = line.rstrip("\n").split("\t")[:8]
        kind = "added" if sign == "+" else "cut"
        counts[kind] = counts.get(kind, 0) + 1
        fill(int(a) / units, int(b) / units, int(c) / units, int(d) / units, COLOURS[kind])
    for use, x, y, w, h in marked:
        counts[use] = counts.get(use, 0) + 1
        fill(x, y, x + w, y + h, COLOURS[use], MIN_PIXELS)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[r * width * 3:(r + 1) * width * 3]) for r in range(height))
    with open(out, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {out}, {width} x {height} pixels; drawn: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main(sys.argv)
