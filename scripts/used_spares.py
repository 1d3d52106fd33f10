# ============================================================================
# used_spares.py  --  the list of spare cells that a metal-only change uses
# ============================================================================
"""Read a used-spare list: one line a spare cell that a metal-only revision
wires into the design (architecture, Release 1.5).

    # comment lines
    # cell	master	cluster	role	use	note
    spare_g15_nand2_1_0	sg13g2_nand2_1	g15	nand2_1_0	logic	terms cell _08_

Fields are separated by tabs (by spaces in a line without a tab): cell,
master, cluster, role and use, then a free note, which may hold spaces and
may be left out. The cell is named
spare_<cluster>_<role> (the eco2 stage's convention), and its cluster and
role fields repeat those parts of the name. The use is one of USES. A
missing file, a line of another shape, a name that does not match its
fields, a use not in USES, a cell listed twice, and a list without a cell
raise UsedError: a list that cannot be read is never taken as empty.

scripts/spare_check.py and scripts/scan_flush.py read the list with read();
flow/eco3/trees.tcl reads its cells and uses the same way.
"""

import collections
import os
import re

# logic_tie: a logic cell that keeps one input or more on its cluster's
# tie as a constant 0, as a NOR2 with a tied input is an inverter
USES = ("logic", "logic_tie", "flop", "repeater", "constant", "tree_clock", "tree_reset", "tree_scan_en")
NAME = re.compile(r"spare_([gb]\d+)_(\S+)$")

Used = collections.namedtuple("Used", "cell master cluster role use note lineno")


class UsedError(Exception):
    """A used-spare list that is missing or holds a line that does not parse."""


def read(path):
    """Entries of the list at path, in its order."""
    if not os.path.isfile(path):
        raise UsedError(f"no used-spare list {path}")
    entries, seen = [], {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for lineno, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            line = line.rstrip("\r\n")
            fields = [field.strip() for field in line.split("\t")] if "\t" in line else line.split(None, 5)
            if len(fields) < 5 or not all(fields[:5]) or any(" " in field for field in fields[:5]):
                raise UsedError(f"{path} line {lineno}: not cell, master, cluster, role and use: {line.strip()[:120]}")
            cell, master, cluster, role, use = fields[:5]
            note = " ".join(fields[5:])
            match = NAME.match(cell)
            if not match:
                raise UsedError(f"{path} line {lineno}: {cell} is not named spare_<g|b><number>_<role>")
            if (match.group(1), match.group(2)) != (cluster, role):
                raise UsedError(f"{path} line {lineno}: {cell} is cluster {match.group(1)} role {match.group(2)}, "
                                f"the line says cluster {cluster} role {role}")
            if use not in USES:
                raise UsedError(f"{path} line {lineno}: use {use} is none of {', '.join(USES)}")
            if cell in seen:
                raise UsedError(f"{path} line {lineno}: {cell} is listed already on line {seen[cell]}")
            seen[cell] = lineno
            entries.append(Used(cell, master, cluster, role, use, note, lineno))
    if not entries:
        raise UsedError(f"{path} names no spare cell")
    return entries
