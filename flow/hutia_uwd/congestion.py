#!/usr/bin/env python3
# ============================================================================
# congestion.py  --  global route overflow drawn over the macros
# ============================================================================
"""Usage: congestion.py DEF CONGESTION_REPORT LEF... PNG

Draws the die, the macros and every global-route cell that the router's
congestion report lists, coloured by its overflow in tracks (yellow 1, red 4
and more). The flow's GUI cannot save images here, so the PNG is written
directly.
"""

import re
import struct
import sys
import zlib

WIDTH = 1600                                  # pixels across the die


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    def_path, report_path, lefs, png_path = argv[0], argv[1], argv[2:-1], argv[-1]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pixel = (die[2] - die[0]) / WIDTH
    height = int((die[3] - die[1]) / pixel) + 1
    image = [[(20, 20, 40)] * WIDTH for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) / pixel)), min(height, int((die[3] - y0) / pixel) + 1)):
            line = image[row]
            for column in range(max(0, int(x0 / pixel)), min(WIDTH, int(x1 / pixel) + 1)):
                line[column] = colour

    # Macros in grey, from their placement and LEF size
    for found in re.finditer(r"^\s+- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
        master, x, y, orient = found.groups()
        if master in sizes:
            width, depth = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            x, y = float(x) / scale, float(y) / scale
            fill(x, y, x + width, y + depth, (110, 110, 120))

    # Overflowing global-route cells
    count = 0
    for block in open(report_path).read().split("violation type:")[1:]:
        box = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", block)
        over = re.search(r"congestion:(\d+)", block)
        if box and over:
            level = min(int(over.group(1)), 4)
            fill(*(float(v) for v in box.groups()), (255, 255 - 60 * level, 0))
            count += 1

    raw = b"".join(b"\x00" + bytes(v for pixel_value in line for v in pixel_value) for line in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))
    print("congestion: %d overflowing cells drawn in %s" % (count, png_path))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
