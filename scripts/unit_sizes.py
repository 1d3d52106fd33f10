#!/usr/bin/env python3
"""Registers and logic of each top unit, for the specification's size plan.

    unit_sizes.py SYNTH_NETLIST UNIT_FOLDER UNIT...

Registers come from the top's synthesized netlist, by the instance prefix
u_NAME. of each unit (registers keep their RTL names there). Logic comes
from UNIT_FOLDER/uwd_NAME.v, the unit synthesized alone for area: cells
other than registers, buffers and ties. Fails on a missing netlist or a
unit with no cell.
"""

import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|uwd_tile)\s+\\?(\S+)\s*\(", re.M)


def fail(message):
    print("unit sizes: FAIL %s" % message)
    sys.exit(1)


def cells(path):
    try:
        return [(m.group(1), m.group(2)) for m in CELL.finditer(open(path).read())]
    except OSError as error:
        fail(str(error))


def main(argv):
    if len(argv) < 3:
        fail("usage: unit_sizes.py SYNTH_NETLIST UNIT_FOLDER UNIT...")
    top = cells(argv[0])
    print("%-14s %9s %12s" % ("unit", "registers", "logic alone"))
    for unit in argv[2:]:
        prefix = "u_%s." % unit[len("uwd_"):]
        registers = sum(1 for master, name in top if name.startswith(prefix) and "_df" in master)
        alone = [master for master, name in cells("%s/%s.v" % (argv[1], unit)) if master.startswith("sg13g2_")]
        logic = sum(1 for m in alone if "_df" not in m and not m.startswith(("sg13g2_buf", "sg13g2_tie")))
        if not alone or not registers:
            fail("%s: no cells" % unit)
        print("%-14s %9d %12d" % (unit, registers, logic))


if __name__ == "__main__":
    main(sys.argv[1:])
