#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py  --  what a new hand-off changes for integration
# ============================================================================
"""Compare two hand-off sets of make handoff, the base and the new one.

The rules come from the configuration of each set's top, which its
MANIFEST.txt names. Release 1.3's rules hold revision 0x02 (hutia_uwd_eco1)
against release 1.2 (hutia_uwd); release 1.4's rules hold the top with spare
cells (hutia_uwd_eco2) against release 1.3 (architecture, Release 1.4);
release 1.5's rules hold revision 0x03 (hutia_uwd_eco3), made in metal only
on release 1.4's spare cells, against release 1.4 (architecture, Release
1.5; design review R15-7); release 1.6's rules hold revision 0x07
(hutia_uwd_eco4), made in metal only on release 1.5's top, against release
1.5. Each rule set also takes a base of its own configuration.

Checked by every rule set, each a failure where it differs:
  pins       the top's LEF pins: names and order, direction, use, shapes;
             the netlist's port list in order; each Liberty view's pins
  abstract   the top's LEF, line by line, outside the pins' antenna figures
  clock      the top flops' mean arrival in the flat clock latency report,
             within a window of the base's: release 1.3's rules 10 ps at
             the slow corner, release 1.4's, 1.5's and 1.6's 5 ps at the
             slow and the fast corner

Release 1.3's rules, besides:
  tile       every file under uwd_tile/, byte for byte; a GDS may differ
             only in the dates of its library and structure headers, and a
             report only in the checkout's path before build/

Release 1.4's rules, besides:
  tile       uwd_tile/uwd_tile.lef byte for byte; the tile's other files may
             change and are listed
  arcs       every timing arc of both levels' Liberty views, table by table:
             the new view, read at the base's breakpoints, within 1 ps of
             the base's values; the same arcs, tables and pins
  spares     each level's spare map, LEVEL/LEVEL_spares.tsv, in the new set

Release 1.5's rules, besides:
  tile       every file under uwd_tile/, as under release 1.3's rules: the
             tile is release 1.4's
  arcs       as under release 1.4's rules, 1 ps; the largest differences
             of each view are listed
  spares     each level's spare map in the new set; the top's with its used
             column, which marks at least one cell; each cluster of the
             base's map in the new map, the same but for that column

Release 1.6's rules, besides:
  tile       every file under uwd_tile/, as under release 1.5's rules
  arcs       read as under release 1.5's rules; the arcs that moved by more
             than 1 ps are listed, each, and fail nothing; other pins, arcs
             or table shapes still fail
  spares     as under release 1.5's rules, against release 1.5's map

Reported without a verdict, as what integration takes over anew:
  the top's files that differ, the pins' antenna figures, the clock latency
  groups of each corner, under release 1.3's rules the Liberty views'
  timing arcs and pin capacitances, and under release 1.6's rules the arcs
  that moved by more than 1 ps.

A file that is missing or a line that is not understood is a failure.
"""

import argparse
import bisect
import difflib
import hashlib
import os
import re
import struct
import sys

TOP, TILE = "hutia_uwd", "uwd_tile"
LEVELS = (TILE, TOP)
CORNERS = ("slow", "typ", "fast")
SLOW_CORNER = "slow_1p08V_125C"
FAST_CORNER = "fast_1p32V_m40C"

# The rule sets, by the configuration of the new set's top, each with the
# base configurations that it compares against.
RULES = {
    # Release 1.3: revision 0x02 against release 1.2. The window is the
    # ECO's bound on the top flops' mean (flow/hutia_uwd_eco1.mk,
    # CLOCK_MEAN_WINDOW of hutia_uwd_eco1-flat).
    "release 1.3": {
        "configs": ("hutia_uwd", "hutia_uwd_eco1"),
        "bases": ("hutia_uwd", "hutia_uwd_eco1"),
        "clock_corners": (SLOW_CORNER,),
        "mean_window": 0.010,
        "tile_strict": None,
        "arc_bound": None,
        "spares": False,
    },
    # Release 1.4: spare cells at both levels against release 1.3
    # (architecture, Release 1.4): the tile's LEF identical, Liberty arcs
    # within 1 ps, the top flops' mean within 5 ps (flow/eco2.mk, the
    # window of eco2-flat), at both corners of the flat timing.
    "release 1.4": {
        "configs": ("hutia_uwd_eco2",),
        "bases": ("hutia_uwd_eco1", "hutia_uwd_eco2"),
        "clock_corners": (SLOW_CORNER, FAST_CORNER),
        "mean_window": 0.005,
        "tile_strict": (f"{TILE}/{TILE}.lef",),
        "arc_bound": 0.001,
        "spares": True,
    },
    # Release 1.5: revision 0x03 in metal only on release 1.4's top, over
    # release 1.4's tile (architecture, Release 1.5; design review R15-7):
    # the top's pins and LEF abstract identical, every Liberty arc within
    # 1 ps of release 1.4's, the top flops' mean within 5 ps at both
    # corners (flow/eco3.mk, the window of eco3-flat). The tile is the same
    # build, so each of its files must stay. The top's spare map marks the
    # cells that the revision uses; a metal-only change moves no cell, so
    # every cluster stays as release 1.4 placed it.
    "release 1.5": {
        "configs": ("hutia_uwd_eco3",),
        "bases": ("hutia_uwd_eco2", "hutia_uwd_eco3"),
        "clock_corners": (SLOW_CORNER, FAST_CORNER),
        "mean_window": 0.005,
        "tile_strict": None,
        "arc_bound": 0.001,
        "spares": True,
        # the levels whose map carries the used column
        "used_levels": (TOP,),
        "clusters_kept": True,
        # how many of the largest arc differences each view lists
        "arc_list": 5,
    },
    # Release 1.6: revision 0x07 in metal only on release 1.5's top, over
    # release 1.4's tile (flow/hutia_uwd_eco4.mk): as release 1.5's rules,
    # the mean within 5 ps at both corners (flow/eco4.mk, the window of
    # eco4-flat), with one change. Release 1.6 sets no bound on the Liberty
    # arcs, since release 1.5's target of 1 ps stayed open (design review
    # R15-7): the arcs that moved by more than 1 ps are listed for
    # integration, and none fails.
    "release 1.6": {
        "configs": ("hutia_uwd_eco4",),
        "bases": ("hutia_uwd_eco3", "hutia_uwd_eco4"),
        "clock_corners": (SLOW_CORNER, FAST_CORNER),
        "mean_window": 0.005,
        "tile_strict": None,
        # the threshold above which an arc is listed
        "arc_bound": 0.001,
        # whether an arc over arc_bound fails (True where the key is absent)
        "arc_held": False,
        "spares": True,
        "used_levels": (TOP,),
        "clusters_kept": True,
        "arc_list": 5,
    },
}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.summary = []

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("  FAILED: " + text)

    def sum(self, item, text):
        """One line of the summary at the end."""
        self.summary.append(f"  {item:26s} {text}")


class Unreadable(Exception):
    """A file that is missing or holds a line that is not understood."""


def sha(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return digest.hexdigest()


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ---------------------------------------------------------------- LEF
def parse_lef(path):
    """The macro's SIZE, and each PIN in file order with its direction, use, shapes and antenna lines."""
    lines = read_text(path).splitlines()
    macro = {"size": None, "pins": {}, "order": []}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = line
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": None, "shapes": [], "antenna": []}
            macro["pins"][words[1]] = pin
            macro["order"].append(words[1])
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0].startswith("ANTENNA"):
                pin["antenna"].append(" ".join(words))
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                try:
                    rect = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: RECT not understood: {line}")
                pin["shapes"].append((layer, rect))
            else:
                raise Unreadable(f"{path}:{number}: a pin line not understood: {line}")
    if macro["size"] is None or not macro["order"]:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return macro, lines


def compare_pins(report, base_lef, new_lef):
    report.say("Pins of the top's LEF (hutia_uwd/hutia_uwd.lef)")
    failures = len(report.failures)
    if base_lef["order"] != new_lef["order"]:
        gone = [name for name in base_lef["order"] if name not in new_lef["pins"]]
        added = [name for name in new_lef["order"] if name not in base_lef["pins"]]
        report.fail(f"the LEF pins differ in name or order: {len(gone)} gone {gone[:4]}, {len(added)} added {added[:4]}")
    shapes = directions = 0
    for name in base_lef["order"]:
        old, new = base_lef["pins"][name], new_lef["pins"].get(name)
        if new is None:
            continue
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            directions += 1
            report.fail(f"pin {name}: {old['direction']} {old['use']} became {new['direction']} {new['use']}")
        if old["shapes"] != new["shapes"]:
            shapes += 1
            report.fail(f"pin {name}: shapes {old['shapes']} became {new['shapes']}")
    if base_lef["size"] != new_lef["size"]:
        report.fail(f"outline {base_lef['size']} became {new_lef['size']}")
    rects = sum(len(pin["shapes"]) for pin in new_lef["pins"].values())
    report.say(f"  {len(new_lef['order'])} pins against {len(base_lef['order'])}, "
               f"{'same names in the same order' if base_lef['order'] == new_lef['order'] else 'names or order differ'}; "
               f"{rects} shapes, {shapes} pins with other shapes, {directions} with another direction or use; "
               f"outline {new_lef['size'].rstrip(' ;')}")
    report.say()
    report.sum("top pins (LEF)", f"{len(new_lef['order'])} against {len(base_lef['order'])}, {rects} shapes: "
               + ("the same names, order, directions, uses, shapes and outline" if len(report.failures) == failures
                  else "DIFFER"))


def compare_abstract(report, base_lines, new_lines, base_lef, new_lef):
    """Every differing line of the LEF; only the pins' antenna lines may differ."""
    report.say("Abstract (hutia_uwd/hutia_uwd.lef, line by line)")
    diff = list(difflib.unified_diff(base_lines, new_lines, lineterm="", n=0))
    changed = [line for line in diff[2:] if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    others = [line for line in changed if not line[1:].strip().startswith("ANTENNA")]
    report.say(f"  {len(base_lines)} lines against {len(new_lines)}; {len(changed)} lines removed or added, "
               f"{len(changed) - len(others)} of them pins' antenna figures")
    for line in others:
        report.fail(f"LEF line outside the antenna figures: {line}")
    if not changed:
        report.sum("top LEF abstract", f"identical, line for line ({len(new_lines)} lines)")
    else:
        report.sum("top LEF abstract", f"{len(changed)} lines removed or added, {len(others)} of them outside the "
                   f"pins' antenna figures" + ("" if others else "; otherwise identical"))
    pins = [name for name in new_lef["order"]
            if name in base_lef["pins"] and base_lef["pins"][name]["antenna"] != new_lef["pins"][name]["antenna"]]
    if pins:
        report.say(f"  pins whose antenna figures changed: {len(pins)}")
        for name in pins:
            old, new = base_lef["pins"][name]["antenna"], new_lef["pins"][name]["antenna"]
            report.say(f"    {name}")
            for line in old:
                if line not in new:
                    report.say(f"      - {line}")
            for line in new:
                if line not in old:
                    report.say(f"      + {line}")
    report.say()


# ---------------------------------------------------------------- netlist ports
def netlist_ports(path, module):
    """The module's port list, in order, from its header."""
    text = read_text(path)
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no header of module {module}")
    ports = [word.strip().lstrip("\\").strip() for word in match.group(1).split(",")]
    if not all(ports):
        raise Unreadable(f"{path}: an empty port in the header of {module}")
    return ports


def compare_netlist_ports(report, base, new):
    report.say("Ports of the top's netlist (hutia_uwd/hutia_uwd.v, module header)")
    old, now = netlist_ports(os.path.join(base, TOP, TOP + ".v"), TOP), netlist_ports(os.path.join(new, TOP, TOP + ".v"), TOP)
    if old != now:
        report.fail(f"the netlist's ports differ: {len(old)} against {len(now)}, "
                    f"first difference at {next((i for i, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))}")
    report.say(f"  {len(now)} ports against {len(old)}, {'same order' if old == now else 'different'}")
    report.say()
    report.sum("top netlist ports", f"{len(now)} against {len(old)}, {'the same order' if old == now else 'DIFFER'}")


# ---------------------------------------------------------------- Liberty
LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    """A tree of groups: (kind, args, attributes {name: [values]}, children)."""
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = LIB_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: character {position} not understood")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            raise Unreadable(f"{path}: '{token}' expected near token {index}: {tokens[max(0, index - 3):index + 3]}")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if not stack:
                raise Unreadable(f"{path}: a brace closes nothing")
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            index += 1
            value = tokens[index]
            index += 1
            expect(";")
            stack[-1][2].setdefault(name, []).append(value)
        elif index < len(tokens) and tokens[index] == "(":
            index += 1
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1][2].setdefault(name, []).append(args)
        else:
            raise Unreadable(f"{path}: statement {name} not understood near token {index}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups not closed")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(path):
    """Pins {name: direction, capacitance, arcs}, bus names, and the cell's area."""
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = {}

    def pin_groups(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pin_groups(child)

    buses = [child[1][0] for child in cell[3] if child[0] == "bus"]
    for pin in pin_groups(cell):
        arcs = {}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            attributes = timing[2]
            # Two groups of one arc: the early times carry an sdf_cond
            # (the view's own comment), the late ones none.
            key = (attributes.get("related_pin", ["-"])[0], attributes.get("timing_type", ["combinational"])[0],
                   "early" if "sdf_cond" in attributes else "late")
            tables = {}
            for table in timing[3]:
                values = []
                for row in table[2].get("values", [[]])[0]:
                    try:
                        values.extend(float(value) for value in row.split(","))
                    except ValueError:
                        raise Unreadable(f"{path}: pin {pin[1][0]}: a value of {table[0]} not understood")
                tables[table[0]] = values
            if key in arcs:
                raise Unreadable(f"{path}: pin {pin[1][0]}: two arcs {key}")
            arcs[key] = tables
        pins[pin[1][0]] = {
            "direction": pin[2].get("direction", ["?"])[0],
            "capacitance": float(pin[2].get("capacitance", ["0"])[0]),
            "arcs": arcs,
        }
    area = float(cell[2].get("area", ["nan"])[0])
    return pins, buses, area


def bus_of(name):
    return name.split("[")[0]


def compare_liberty(report, base, new):
    """Pins must match; arcs and capacitances are reported, by bus or pin."""
    report.say("Liberty views of the top (hutia_uwd/hutia_uwd_CORNER.lib)")
    for corner in CORNERS:
        name = f"{TOP}/{TOP}_{corner}.lib"
        old_pins, old_buses, old_area = liberty_cell(os.path.join(base, name))
        new_pins, new_buses, new_area = liberty_cell(os.path.join(new, name))
        if sorted(old_pins) != sorted(new_pins) or old_buses != new_buses:
            report.fail(f"{name}: the pins differ: {sorted(set(old_pins) ^ set(new_pins))[:6]}")
        if any(old_pins[pin]["direction"] != new_pins[pin]["direction"] for pin in old_pins if pin in new_pins):
            report.fail(f"{name}: a pin's direction differs")
        old_arcs = {(pin, key) for pin, data in old_pins.items() for key in data["arcs"]}
        new_arcs = {(pin, key) for pin, data in new_pins.items() for key in data["arcs"]}
        report.say(f"  {corner}: {len(new_pins)} pins against {len(old_pins)}, {len(new_arcs)} arcs against "
                   f"{len(old_arcs)} ({len(new_arcs - old_arcs)} added, {len(old_arcs - new_arcs)} removed); "
                   f"area {new_area:.3f} um2 against {old_area:.3f} um2")
        for pin, key in sorted(new_arcs - old_arcs):
            report.say(f"    added   {pin} {key[1]} from {key[0]} ({key[2]})")
        for pin, key in sorted(old_arcs - new_arcs):
            report.say(f"    removed {pin} {key[1]} from {key[0]} ({key[2]})")
        # By bus or pin and arc kind: the worst (largest) delay or constraint
        # of any table entry, which a budget reads, in each view; the largest
        # change of any entry; the arcs that moved by more than 1 ps.
        groups = {}
        for pin, key in sorted(old_arcs & new_arcs):
            old_tables, new_tables = old_pins[pin]["arcs"][key], new_pins[pin]["arcs"][key]
            entry = groups.setdefault((bus_of(pin), key[1], key[0]), {
                "arcs": 0, "moved": 0, "resized": 0, "change": 0.0, "pin": pin,
                "old": float("-inf"), "new": float("-inf")})
            entry["arcs"] += 1
            change, resized = 0.0, False
            for table in sorted(set(old_tables) | set(new_tables)):
                values, now = old_tables.get(table, []), new_tables.get(table, [])
                if not table.endswith("_transition"):
                    entry["old"] = max([entry["old"]] + values)
                    entry["new"] = max([entry["new"]] + now)
                if len(values) != len(now):
                    resized = True
                    continue
                for a, b in zip(values, now):
                    if abs(b - a) > abs(change):
                        change = b - a
            entry["resized"] += resized
            entry["moved"] += abs(change) > 0.001 or resized
            if abs(change) > abs(entry["change"]):
                entry["change"], entry["pin"] = change, pin
        report.say(f"    {'pins':14s} {'arc':20s} {'from':5s} {'arcs':>4s} {'moved':>5s} {'worst base':>10s} "
                   f"{'worst new':>9s} {'change':>8s} {'largest':>8s}  at")
        for (bus, kind, related), entry in sorted(groups.items()):
            worst = entry["new"] - entry["old"]
            report.say(f"    {bus:14s} {kind:20s} {related:5s} {entry['arcs']:4d} {entry['moved']:5d} "
                       f"{entry['old']:10.3f} {entry['new']:9.3f} {worst * 1000:+8.1f} {entry['change'] * 1000:+8.1f}  "
                       f"{entry['pin'] if entry['moved'] else '-'}"
                       f"{'; ' + str(entry['resized']) + ' with a transition table of another size' if entry['resized'] else ''}")
        caps = [(abs(new_pins[pin]["capacitance"] - old_pins[pin]["capacitance"]), pin)
                for pin in old_pins if pin in new_pins]
        moved = [item for item in caps if item[0] > 1e-6]
        if moved:
            report.say(f"    pin capacitance: {len(moved)} pins changed; the largest changes:")
            for _, pin in sorted(moved, reverse=True)[:5]:
                a, b = old_pins[pin]["capacitance"], new_pins[pin]["capacitance"]
                report.say(f"      {pin:16s} {a:.4f} to {b:.4f} pF ({(b - a) * 1000:+.1f} fF)")
        else:
            report.say("    pin capacitance: unchanged at every pin")
    report.say("  arcs: early (the sdf_cond group) and late counted apart; moved: arcs whose tables changed by")
    report.say("  more than 1 ps anywhere, or changed size; worst: the largest delay or constraint of any table")
    report.say("  entry, in ns; change: new worst minus base worst, in ps; largest: the largest change of any")
    report.say("  entry, in ps, at the pin named.")
    report.say()


# ---------------------------------------------------------------- Liberty arcs, bounded
def numbers(path, where, args):
    """The floats of a complex attribute's quoted lists."""
    try:
        return [float(word) for arg in args for word in arg.split(",") if word.strip()]
    except ValueError:
        raise Unreadable(f"{path}: {where}: a number not understood in {args[:1]}")


def liberty_view(path):
    """Pins {name: direction, capacitance}, bus names, and each arc's tables with their breakpoints.

    An arc is (pin, related pin, timing type, early or late), as in
    liberty_cell; a table is (variables, breakpoints of each variable,
    values), its breakpoints its own or its template's.
    """
    library = parse_liberty(path)
    unit = library[2].get("time_unit", ["?"])[0]
    if unit != "1ns":
        raise Unreadable(f"{path}: time_unit {unit}, where 1ns is read")
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            variables = [group[2][f"variable_{i}"][0] for i in (1, 2, 3) if f"variable_{i}" in group[2]]
            indexes = [numbers(path, f"template {group[1][0]}", group[2][f"index_{i}"][0]) if f"index_{i}" in group[2]
                       else None for i in range(1, len(variables) + 1)]
            templates[group[1][0]] = (variables, indexes)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    cell = cells[0]

    def pin_groups(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pin_groups(child)

    pins, arcs = {}, {}
    for pin in pin_groups(cell):
        name = pin[1][0]
        pins[name] = {"direction": pin[2].get("direction", ["?"])[0],
                      "capacitance": float(pin[2].get("capacitance", ["0"])[0])}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            attributes = timing[2]
            key = (name, attributes.get("related_pin", ["-"])[0], attributes.get("timing_type", ["combinational"])[0],
                   "early" if "sdf_cond" in attributes else "late")
            if key in arcs:
                raise Unreadable(f"{path}: pin {name}: two arcs {key[1:]}")
            tables = {}
            for table in timing[3]:
                where = f"pin {name} {key[2]} from {key[1]} {table[0]}"
                template = table[1][0] if table[1] else "scalar"
                if template == "scalar":
                    variables, indexes = [], []
                elif template in templates:
                    variables, indexes = templates[template]
                else:
                    raise Unreadable(f"{path}: {where}: no template {template}")
                axes = []
                for i, default in enumerate(indexes, 1):
                    own = table[2].get(f"index_{i}")
                    axis = numbers(path, where, own[0]) if own else default
                    if not axis:
                        raise Unreadable(f"{path}: {where}: no breakpoints of {variables[i - 1]}")
                    axes.append(axis)
                rows = [numbers(path, where, [row]) for row in table[2].get("values", [[]])[0]]
                flat = [value for row in rows for value in row]
                if len(axes) < 2 and len(flat) == (len(axes[0]) if axes else 1):
                    values = flat
                elif len(axes) == 2 and len(rows) == len(axes[0]) and all(len(row) == len(axes[1]) for row in rows):
                    values = rows
                else:
                    raise Unreadable(f"{path}: {where}: a table of {len(axes)} variables and {len(rows)} rows "
                                     f"not understood")
                if table[0] in tables:
                    raise Unreadable(f"{path}: {where}: two tables")
                tables[table[0]] = (tuple(variables), axes, values)
            arcs[key] = tables
    buses = [child[1][0] for child in cell[3] if child[0] == "bus"]
    return pins, buses, arcs


def interpolate(xs, ys, x):
    """Linear in each segment, the end segments extended, as timers read a table."""
    if len(xs) == 1:
        return ys[0]
    at = bisect.bisect_left(xs, x)
    if at < len(xs) and xs[at] == x:
        return ys[at]
    i = max(0, min(len(xs) - 2, bisect.bisect_right(xs, x) - 1))
    if xs[i + 1] == xs[i]:
        return ys[i]
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def table_at(table, point):
    """A table's value at a point of its variables."""
    _, axes, values = table
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0], values, point[0])
    return interpolate(axes[0], [interpolate(axes[1], row, point[1]) for row in values], point[0])


def table_difference(old, new):
    """The largest change of a table: the new table read at each of the old one's breakpoints, less the old value."""
    variables, axes, values = old
    largest = 0.0
    if not axes:
        points = [((), values[0])]
    elif len(axes) == 1:
        points = [((x,), value) for x, value in zip(axes[0], values)]
    else:
        points = [((x, y), value) for x, row in zip(axes[0], values) for y, value in zip(axes[1], row)]
    for point, value in points:
        change = table_at(new, point) - value
        if abs(change) > abs(largest):
            largest = change
    moved = max((abs(a - b) for old_axis, new_axis in zip(axes, new[1]) for a, b in zip(old_axis, new_axis)),
                default=0.0)
    return largest, moved


def compare_arcs(report, base, new, bound, listed=0, held=True):
    """Both levels' Liberty views: the same pins and arcs, and every arc within BOUND of the base's.

    LISTED > 0 lists that many of the largest differences of each view.
    With HELD False an arc beyond BOUND fails nothing: each such arc is
    listed instead.
    """
    if held:
        report.say(f"Liberty arcs of both levels (LEVEL/LEVEL_CORNER.lib), each within {bound * 1000:.1f} ps")
    else:
        report.say(f"Liberty arcs of both levels (LEVEL/LEVEL_CORNER.lib), those that moved by more than "
                   f"{bound * 1000:.1f} ps listed, without a bound")
    report.say("  Every table of every arc (delays, transitions, constraints) of the new view is read at the base")
    report.say("  view's breakpoints, linear between them, and held against the base's values.")
    for level in LEVELS:
        worst = (0.0, None)
        arcs_total = over_total = 0
        for corner in CORNERS:
            name = f"{level}/{level}_{corner}.lib"
            old_pins, old_buses, old_arcs = liberty_view(os.path.join(base, name))
            new_pins, new_buses, new_arcs = liberty_view(os.path.join(new, name))
            if sorted(old_pins) != sorted(new_pins) or old_buses != new_buses:
                report.fail(f"{name}: the pins differ: {sorted(set(old_pins) ^ set(new_pins))[:6]}")
            if any(old_pins[pin]["direction"] != new_pins[pin]["direction"] for pin in old_pins if pin in new_pins):
                report.fail(f"{name}: a pin's direction differs")
            added, removed = sorted(set(new_arcs) - set(old_arcs)), sorted(set(old_arcs) - set(new_arcs))
            if added or removed:
                report.fail(f"{name}: {len(added)} arcs added {added[:2]}, {len(removed)} removed {removed[:2]}")
            over, moved, shifts = [], 0, 0.0
            largest = (0.0, None)
            changes = []
            for key in sorted(set(old_arcs) & set(new_arcs)):
                old_tables, new_tables = old_arcs[key], new_arcs[key]
                if sorted(old_tables) != sorted(new_tables):
                    report.fail(f"{name}: arc {key}: tables {sorted(old_tables)} became {sorted(new_tables)}")
                    continue
                change, where = 0.0, None
                for table in sorted(old_tables):
                    a, b = old_tables[table], new_tables[table]
                    if a[0] != b[0] or [len(axis) for axis in a[1]] != [len(axis) for axis in b[1]]:
                        report.fail(f"{name}: arc {key}: {table} of variables {a[0]} and size "
                                    f"{[len(axis) for axis in a[1]]} became {b[0]} and {[len(axis) for axis in b[1]]}")
                        continue
                    difference, shift = table_difference(a, b)
                    moved += shift > 0
                    shifts = max(shifts, shift)
                    if abs(difference) > abs(change):
                        change, where = difference, table
                arcs_total += 1
                if change:
                    changes.append((abs(change), change, key, where))
                if abs(change) > bound + 1e-9:
                    over.append((abs(change), change, key, where))
                if abs(change) > abs(largest[0]):
                    largest = (change, (key, where))
            over_total += len(over)
            text = (f"  {name}: {len(new_arcs)} arcs against {len(old_arcs)}, largest difference "
                    f"{largest[0] * 1000:+.2f} ps")
            if largest[1]:
                (pin, related, kind, edge), table = largest[1]
                text += f" ({pin} {kind} from {related}, {edge}, {table})"
            report.say(text)
            report.say(f"    tables whose breakpoints moved: {moved}, by at most {shifts:.6f} (ns or pF)")
            if listed:
                report.say(f"    arcs that differ: {len(changes)}"
                           + (f"; the {min(listed, len(changes))} largest:" if changes else ""))
                for _, change, (pin, related, kind, edge), table in sorted(changes, key=lambda item: -item[0])[:listed]:
                    report.say(f"      {change * 1000:+7.2f} ps  {pin} {kind} from {related} ({edge}, {table})")
            capacitance = max(((abs(new_pins[pin]["capacitance"] - old_pins[pin]["capacitance"]), pin)
                               for pin in old_pins if pin in new_pins), default=(0.0, "-"))
            report.say(f"    pin capacitance: the largest change {capacitance[0] * 1000:.2f} fF"
                       f"{' at ' + capacitance[1] if capacitance[0] > 0 else ''}")
            if over and held:
                _, change, (pin, related, kind, edge), table = max(over)
                report.fail(f"{name}: arcs moved by more than {bound * 1000:.1f} ps: {len(over)}, the largest "
                            f"{pin} {kind} from {related} ({edge}, {table}) by {change * 1000:+.2f} ps")
            elif over:
                _, change, (pin, related, kind, edge), table = max(over)
                report.say(f"  {name}: arcs moved by more than {bound * 1000:.1f} ps: {len(over)}, listed without "
                           f"a bound; the largest {pin} {kind} from {related} ({edge}, {table}) by "
                           f"{change * 1000:+.2f} ps")
                for _, change, (pin, related, kind, edge), table in sorted(over, key=lambda item: -item[0]):
                    report.say(f"      {change * 1000:+7.2f} ps  {pin} {kind} from {related} ({edge}, {table})")
            if abs(largest[0]) > abs(worst[0]):
                worst = (largest[0], f"{level}_{corner}.lib {largest[1][0][0]} {largest[1][0][2]} "
                                     f"from {largest[1][0][1]}, {largest[1][1]}")
        if held:
            report.sum(f"Liberty arcs, {level}", f"largest difference {worst[0] * 1000:+.2f} ps"
                       f"{' (' + worst[1] + ')' if worst[1] else ''}, bound {bound * 1000:.1f} ps; "
                       f"{arcs_total} arcs over 3 corners, {over_total} over the bound")
        else:
            report.sum(f"Liberty arcs, {level}", f"largest difference {worst[0] * 1000:+.2f} ps"
                       f"{' (' + worst[1] + ')' if worst[1] else ''}, no bound; {arcs_total} arcs over 3 "
                       f"corners, {over_total} moved by more than {bound * 1000:.1f} ps (listed)")
    report.say()


# ---------------------------------------------------------------- spare maps
SPARE_COLUMNS = ["cluster", "kind", "near", "x_um", "y_um", "cells", "area_um2", "masters"]


def spare_rows(path, name, used):
    """The cluster lines of a spare map, as lists of fields. With USED True
    the header must end in the used column; with USED None it may."""
    rows = [line.split("\t") for line in read_text(path).splitlines() if not line.startswith("#")]
    if used is None:
        used = bool(rows) and rows[0] == SPARE_COLUMNS + ["used"]
    columns = SPARE_COLUMNS + (["used"] if used else [])
    if used and (not rows or rows[0] != columns):
        raise Unreadable(f"{name}: no used column (header {' '.join(rows[0]) if rows else 'missing'})")
    rows = rows[1:]
    if not rows or any(len(row) != len(columns) or row[1] not in ("group", "bank") for row in rows):
        raise Unreadable(f"{name}: no cluster, or a line not understood")
    return rows


def compare_spares(report, base, new, used_levels=(), clusters_kept=False):
    """Each level's spare map is in the new set; listed with its clusters, and against the base's where it has one.

    USED_LEVELS: the levels whose new map carries the used column, which
    must mark at least one cell. CLUSTERS_KEPT: each cluster of the base's
    map must be in the new one with the same fields but for the used column.
    """
    report.say("Spare maps (LEVEL/LEVEL_spares.tsv)")
    texts = []
    for level in LEVELS:
        name = f"{level}/{level}_spares.tsv"
        lines = read_text(os.path.join(new, name)).splitlines()
        if not lines or not lines[0].startswith(f"# Spare map of {level}:"):
            raise Unreadable(f"{name}: not the spare map of {level}")
        used = level in used_levels
        rows = spare_rows(os.path.join(new, name), name, used)
        banks = sum(1 for row in rows if row[1] == "bank")
        if not os.path.isfile(os.path.join(base, name)):
            status = "new"
        else:
            status = "the same as the base's" if sha(os.path.join(base, name)) == sha(os.path.join(new, name)) \
                else "differs from the base's"
        report.say(f"  {name}: {len(rows)} clusters ({len(rows) - banks} groups, {banks} banks), {status}")
        text = f"{level} {len(rows)} clusters ({banks} banks), {status}"
        if used:
            marked = [row for row in rows if row[-1] != "-"]
            cells = sum(len(row[-1].split(",")) for row in marked)
            if not cells:
                report.fail(f"{name}: the used column marks no cell")
            report.say(f"    used column: {cells} cells in {len(marked)} clusters")
            for row in marked:
                report.say(f"      {row[0]:4s} {row[-1]}")
            text += f", {cells} used cells in {len(marked)} clusters"
        if clusters_kept and os.path.isfile(os.path.join(base, name)):
            # the base's map may carry a used column of its own; the
            # clusters are held on the columns that every map has
            old = {row[0]: row[:len(SPARE_COLUMNS)] for row in spare_rows(os.path.join(base, name), name, None)}
            now = {row[0]: row[:len(SPARE_COLUMNS)] for row in rows}
            moved = sorted(cluster for cluster in old if now.get(cluster) != old[cluster])
            added = sorted(set(now) - set(old))
            if moved or added:
                report.fail(f"{name}: {len(moved)} clusters of the base's map missing or changed "
                            f"{moved[:4]}, {len(added)} added {added[:4]}")
            report.say(f"    clusters against the base's map: {len(old) - len(moved)} of {len(old)} the same but "
                       f"for the used column, {len(moved)} missing or changed, {len(added)} added")
            text += f"; {len(old) - len(moved)} of {len(old)} clusters as the base's"
        texts.append(text)
    report.say()
    report.sum("spare maps", "; ".join(texts))


# ---------------------------------------------------------------- tile and files
GDS_DATES = (0x01, 0x05)   # BGNLIB and BGNSTR: their data are the dates of writing


def gds_records(path):
    """Each record of a GDS as (type, data), the dates of BGNLIB and BGNSTR left out."""
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    records = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Unreadable(f"{path}: a record cut short at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path}: record length {length} at byte {position}")
        body = data[position + 2:position + length]
        records.append(body[:2] if kind in GDS_DATES else body)
        position += length
        if kind == 0x04:    # ENDLIB; what follows is padding
            break
    return records


CHECKOUT_PATH = re.compile(r"/\S*?/(build/)")


def same_text(old, new, name):
    """How two text files that differ as bytes are the same, or None.

    A report of the hand-off names the database it read by its absolute
    path, so the checkout's folder shows in it; a mode's constraints start
    with a header that names the sign-off configuration.
    """
    try:
        a, b = read_text(old), read_text(new)
    except (Unreadable, UnicodeDecodeError):
        return None
    if CHECKOUT_PATH.sub(r"\1", a) == CHECKOUT_PATH.sub(r"\1", b):
        return "the same text but for the checkout's path before build/"
    if name.endswith(".sdc"):
        body = lambda text: text[text.find("\n# ======== "):] if "\n# ======== " in text else None
        if body(a) is not None and body(a) == body(b):
            return "the same constraints; the header names another sign-off configuration"
    return None


def compare_files(report, base, new, folder, strict, strict_names=()):
    """Each file under FOLDER of both sets: same, or where and how it differs.

    A difference fails where STRICT is set or the file is one of
    STRICT_NAMES, and is listed otherwise. Returns the names of the files
    that are the same byte for byte, the same but for dates or the
    checkout's path, different, and in one set only.
    """
    names = set()
    for root in (base, new):
        for path, _, files in os.walk(os.path.join(root, folder)):
            names.update(os.path.relpath(os.path.join(path, name), root) for name in files)
    same, alike, changed, alone = [], [], [], []
    for name in sorted(names):
        old, now = os.path.join(base, name), os.path.join(new, name)
        must = strict or name in strict_names
        if not os.path.isfile(old) or not os.path.isfile(now):
            text = f"{name}: only in the {'new' if os.path.isfile(now) else 'base'} set"
            report.fail(text) if must else report.say(f"  {text}")
            alone.append(name)
            continue
        a, b = sha(old), sha(now)
        if a == b:
            same.append(name)
            continue
        if name.endswith(".gds"):
            if gds_records(old) == gds_records(now):
                report.say(f"  {name}: {a[:12]} against {b[:12]}, the same records but for the dates of "
                           f"BGNLIB and BGNSTR")
                alike.append(name)
                continue
        elif name.endswith((".txt", ".sdc")):
            how = same_text(old, now, name)
            if how:
                report.say(f"  {name}: {a[:12]} against {b[:12]}, {how}")
                alike.append(name)
                continue
        changed.append(name)
        text = f"{name}: {a[:12]} against {b[:12]}, {os.path.getsize(old):,} against {os.path.getsize(now):,} bytes"
        report.fail(text) if must else report.say(f"  {text}")
    report.say(f"  identical: {len(same)} files{': ' + ', '.join(os.path.basename(n) for n in same) if same else ''}")
    report.say()
    return same, alike, changed, alone


# ---------------------------------------------------------------- clock latency
GROUP_LINE = re.compile(r"^  (\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


def clock_groups(path):
    """{corner: {group: (pins, min, max, mean, skew)}} of a clock latency report."""
    corners = {}
    corner = None
    in_table = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^Corner (\S+) ", line)
        if match:
            corner = corners.setdefault(match.group(1), {})
            continue
        if corner is not None and line.startswith("  group ") and line.split()[1:] == ["pins", "min", "max", "mean", "skew"]:
            in_table = True
            continue
        if in_table:
            if not line.strip():
                in_table = False
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: a group line not understood: {line}")
            corner[match.group(1)] = (int(match.group(2)),) + tuple(float(match.group(i)) for i in range(3, 7))
    if SLOW_CORNER not in corners or "top" not in corners[SLOW_CORNER]:
        raise Unreadable(f"{path}: no top group at {SLOW_CORNER}")
    return corners


def compare_clock(report, base, new, window, corners=(SLOW_CORNER,)):
    report.say("Clock arrival (clock_latency.txt, flat with the tiles, ns)")
    old, now = clock_groups(os.path.join(base, "clock_latency.txt")), clock_groups(os.path.join(new, "clock_latency.txt"))
    for corner in corners:
        for label, groups in (("base", old), ("new", now)):
            if "top" not in groups.get(corner, {}):
                raise Unreadable(f"the {label} set's clock_latency.txt has no top group at {corner}")
    for corner in sorted(set(old) | set(now)):
        if corner not in old or corner not in now:
            report.fail(f"corner {corner} is in one report only")
            continue
        report.say(f"  {corner}")
        report.say(f"    {'group':8s} {'pins':>11s} {'min':>15s} {'max':>15s} {'mean':>15s} {'skew':>15s}")
        for group in old[corner]:
            if group not in now[corner]:
                report.fail(f"{corner}: group {group} is missing in the new report")
                continue
            a, b = old[corner][group], now[corner][group]
            cells = [f"{b[0]:5d} {b[0] - a[0]:+5d}"] + [f"{b[i]:7.3f} {b[i] - a[i]:+7.3f}" for i in range(1, 5)]
            report.say(f"    {group:8s} {cells[0]:>11s} {cells[1]:>15s} {cells[2]:>15s} {cells[3]:>15s} {cells[4]:>15s}")
    report.say("    each figure: the new report's, then its change from the base's")
    shifts = []
    for corner in corners:
        a, b = old[corner]["top"][3], now[corner]["top"][3]
        verdict = "within" if abs(b - a) <= window + 1e-9 else "outside"
        text = (f"top flops' mean at {corner}: {b:.3f} ns against {a:.3f} ns ({b - a:+.3f} ns), "
                f"{verdict} +/- {window:.3f} ns")
        report.fail(text) if verdict == "outside" else report.say(f"  {text}")
        shifts.append(f"{corner.split('_')[0]} {b:.3f} ns ({b - a:+.3f} ns){'' if verdict == 'within' else ' OUTSIDE'}")
    report.say()
    report.sum("clk top flops' mean", f"{', '.join(shifts)}; window +/- {window * 1000:.0f} ps")


# ---------------------------------------------------------------- main
def counted(files):
    """The summary of compare_files: how many files are the same, alike, changed, and in one set only."""
    same, alike, changed, alone = files
    names = lambda group: f" ({', '.join(os.path.basename(name) for name in group)})" if group else ""
    return (f"{len(same)} identical, {len(alike)} the same but for dates, the checkout's path or a header{names(alike)}, "
            f"{len(changed)} changed{names(changed)}, {len(alone)} in one set only{names(alone)}")


def manifest_head(report, label, folder):
    """The commit, the top's configuration and layout that a set's MANIFEST.txt names."""
    head = read_text(os.path.join(folder, "MANIFEST.txt")).splitlines()
    commit = next((line.split()[1] for line in head if line.startswith("  commit ")), "?")
    layout = next((line.strip() for line in head if line.startswith(f"  {TOP} ") and "6_final.odb" in line), "?")
    config = next((re.match(r"^  configuration\s+signoff/(\S+)\.toml,", line) for line in head
                   if re.match(r"^  configuration\s+signoff/(\S+)\.toml,", line)), None)
    if config is None:
        raise Unreadable(f"{folder}/MANIFEST.txt names no configuration of the top")
    report.say(f"  {label:5s} commit {commit}; configuration {config.group(1)}; {layout}")
    return config.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the base hand-off folder")
    parser.add_argument("--new", required=True, help="the new hand-off folder")
    parser.add_argument("--mean-window", type=float, help="ns, in place of the rule set's window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base, new = os.path.abspath(args.base), os.path.abspath(args.new)
    report = Report()
    report.say("Hand-off comparison (scripts/handoff_compare.py)")
    report.say(f"  base  {base}")
    report.say(f"  new   {new}")
    configs = {}
    for label, folder in (("base", base), ("new", new)):
        try:
            configs[label] = manifest_head(report, label, folder)
        except Unreadable as error:
            report.fail(str(error))
    name, rules = next(((name, rules) for name, rules in RULES.items() if configs.get("new") in rules["configs"]),
                       (None, None))
    if configs.get("new") and rules is None:
        report.fail(f"no rules for a set of the configuration {configs['new']}")
    elif rules and configs.get("base") and configs["base"] not in rules["bases"]:
        report.fail(f"the rules of {name} hold {configs['new']} against {' or '.join(rules['bases'])}, "
                    f"not against {configs['base']}")
        rules = None
    report.say()
    if rules is None:
        finish(report, args.out, "no rules")
    report.say(f"Rules of {name}: {configs['new']} against {configs['base']}")
    report.say()
    window = args.mean_window if args.mean_window is not None else rules["mean_window"]

    def tile_files():
        if rules["tile_strict"]:
            report.say(f"Tile views (uwd_tile/, every file; {', '.join(rules['tile_strict'])} must stay, the others "
                       f"may change)")
            files = compare_files(report, base, new, TILE, False, rules["tile_strict"])
        else:
            report.say("Tile views (uwd_tile/, every file)")
            files = compare_files(report, base, new, TILE, True)
        for strict in rules["tile_strict"] or ():
            report.sum(f"tile {os.path.basename(strict)}",
                       "identical, byte for byte" if strict in files[0] else "DIFFERS or is missing")
        report.sum("tile files", counted(files))

    def top_files():
        report.say("Top views (hutia_uwd/, every file; expected to differ)")
        report.sum("top files", counted(compare_files(report, base, new, TOP, False)))

    # (step, whether it reads the top's LEF)
    steps = [
        (lambda: compare_pins(report, base_lef, new_lef), True),
        (lambda: compare_netlist_ports(report, base, new), False),
        (lambda: compare_abstract(report, base_lines, new_lines, base_lef, new_lef), True),
        (tile_files, False),
        (lambda: compare_clock(report, base, new, window, rules["clock_corners"]), False),
        (top_files, False),
    ]
    if rules["arc_bound"] is None:
        steps.append((lambda: compare_liberty(report, base, new), False))
    else:
        steps.append((lambda: compare_arcs(report, base, new, rules["arc_bound"], rules.get("arc_list", 0),
                                           rules.get("arc_held", True)), False))
    if rules["spares"]:
        steps.append((lambda: compare_spares(report, base, new, rules.get("used_levels", ()),
                                             rules.get("clusters_kept", False)), False))
    try:
        base_lef, base_lines = parse_lef(os.path.join(base, TOP, TOP + ".lef"))
        new_lef, new_lines = parse_lef(os.path.join(new, TOP, TOP + ".lef"))
    except Unreadable as error:
        report.fail(str(error))
        report.sum("top LEF", "not compared: " + str(error))
        steps = [step for step in steps if not step[1]]
    for step, _ in steps:
        try:
            step()
        except Unreadable as error:
            report.fail(str(error))
            report.sum("not compared", str(error))
            report.say()
    finish(report, args.out, f"rules of {name}, {configs['new']} against {configs['base']}")


def finish(report, out, rules):
    """The summary and the verdict, into OUT and onto the output; exit 1 on any failure."""
    verdict = "FAIL" if report.failures else "PASS"
    report.say(f"Summary ({rules})")
    report.lines.extend(report.summary)
    report.say(f"handoff compare: {verdict}, {len(report.failures)} failures")
    text = "\n".join(report.lines) + "\n"
    with open(out, "w") as file:
        file.write(text)
    print(text, end="")
    for failure in report.failures:
        print(f"handoff compare: FAIL {failure}", file=sys.stderr)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
