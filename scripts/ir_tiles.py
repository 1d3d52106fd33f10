#!/usr/bin/env python3
"""Each tile's current in the top's static IR analysis, at its supply pins.

The two levels share the 3% rail limit, 1.5% each, so the top's drop must
be analysed with the tiles' load on the top grid. The sign-off command's IR
run gives every tile its own run's power and writes each grid segment's
current. This script reads, for each supply net of a finished top run:

  - the power that the analysis gave each tile instance (NET.tcl),
  - the current through the Metal5 to TopMetal1 cuts inside each tile's
    outline (NET.current.csv): the tile's supply pins are its Metal5
    stripes, and the top reaches them only through those cuts,

and prints one line a tile. It fails where a tile has no power in the
analysis, no cut on its pins, a current that differs from power / voltage
by more than 1%, or where an input is missing or a line cannot be read.

    ir_tiles.py FINAL_DEF IR_FOLDER TILE_LEF
"""

import csv
import re
import sys

TOLERANCE = 0.01   # the solver's current against P / V; 1% covers its rounding
PIN_LAYER = "Metal5"
TOP_LAYER = "TopMetal1"


def fail(message):
    print("ir tiles: FAIL %s" % message)
    sys.exit(1)


def tile_size(lef_path):
    macro = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro == "uwd_tile":
            return float(words[1]), float(words[3])
    fail("no size of uwd_tile in %s" % lef_path)


def tile_places(def_path):
    text = open(def_path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        fail("no units in %s" % def_path)
    scale = float(unit.group(1))
    places = {}
    for found in re.finditer(r"- (\S+) uwd_tile \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if found.group(4) not in ("N", "FS", "S", "FN"):
            fail("tile %s in orientation %s, which this script does not turn" % (found.group(1), found.group(4)))
        places[found.group(1)] = (float(found.group(2)) / scale, float(found.group(3)) / scale)
    if not places:
        fail("no uwd_tile instance in %s" % def_path)
    return places


def analysis_power(tcl_path, names):
    text = open(tcl_path).read()
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not volts:
        fail("no supply voltage in %s" % tcl_path)
    watts = {}
    for name in names:
        found = re.search(r'"%s" "([0-9.eE+-]+)"' % re.escape(name), text)
        if not found:
            fail("%s has no power in %s" % (name, tcl_path))
        watts[name] = float(found.group(1))
    return float(volts.group(1)), watts


def pin_currents(csv_path, places, size):
    sums = {name: [0.0, 0] for name in places}
    with open(csv_path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Node0 Layer" or len(header) != 7:
            fail("unexpected header in %s" % csv_path)
        for row in rows:
            if len(row) != 7:
                fail("unreadable line in %s: %s" % (csv_path, ",".join(row)))
            if {row[0], row[3]} != {PIN_LAYER, TOP_LAYER}:
                continue
            x, y = float(row[1]), float(row[2])
            for name, (left, bottom) in places.items():
                if left <= x <= left + size[0] and bottom <= y <= bottom + size[1]:
                    sums[name][0] += abs(float(row[6]))
                    sums[name][1] += 1
    return sums


def main(argv):
    if len(argv) != 3:
        fail("usage: ir_tiles.py FINAL_DEF IR_FOLDER TILE_LEF")
    def_path, folder, lef_path = argv
    size = tile_size(lef_path)
    places = tile_places(def_path)
    failed = 0
    for net in ("VDD", "VSS"):
        try:
            volts, watts = analysis_power("%s/%s.tcl" % (folder, net), places)
            sums = pin_currents("%s/%s.current.csv" % (folder, net), places, size)
        except OSError as error:
            fail(str(error))
        for name in sorted(places):
            expected = watts[name] / volts
            current, cuts = sums[name]
            ok = cuts > 0 and expected > 0 and abs(current / expected - 1) <= TOLERANCE
            failed += not ok
            print("ir tiles: %s %s %s: %.3f mW in the analysis, %.3f mA through %d %s-%s cuts on its pins, "
                  "%.3f mA expected" % ("PASS" if ok else "FAIL", net, name, 1e3 * watts[name],
                                        1e3 * current, cuts, PIN_LAYER, TOP_LAYER, 1e3 * expected))
    if failed:
        fail("%d tile supplies without their current at the pins" % failed)
    print("ir tiles: every tile's current is drawn at its supply pins on both nets")


if __name__ == "__main__":
    main(sys.argv[1:])
