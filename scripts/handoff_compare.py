#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py  --  what a new hand-off changes for integration
# ============================================================================
"""Compare two hand-off sets of make handoff, the base and the new one.

Checked, each a failure where it differs:
  pins       the top's LEF pins: names and order, direction, use, shapes;
             the netlist's port list in order; each Liberty view's pins
  abstract   the top's LEF, line by line, outside the pins' antenna figures
  tile       every file under uwd_tile/, byte for byte; a GDS may differ
             only in the dates of its library and structure headers, and a
             report only in the checkout's path before build/
  clock      the top flops' mean arrival at the slow corner of the flat
             clock latency report, within --mean-window of the base's

Reported without a verdict, as what integration takes over anew:
  the top's files that differ, the pins' antenna figures, the clock latency
  groups of each corner, and the Liberty views' timing arcs and pin
  capacitances.

A file that is missing or a line that is not understood is a failure.
"""

import argparse
import difflib
import hashlib
import os
import re
import struct
import sys

TOP, TILE = "hutia_uwd", "uwd_tile"
CORNERS = ("slow", "typ", "fast")
SLOW_CORNER = "slow_1p08V_125C"


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("  FAILED: " + text)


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


def compare_files(report, base, new, folder, strict):
    """Each file under FOLDER of both sets: same, or where and how it differs."""
    names = set()
    for root in (base, new):
        for path, _, files in os.walk(os.path.join(root, folder)):
            names.update(os.path.relpath(os.path.join(path, name), root) for name in files)
    same = []
    for name in sorted(names):
        old, now = os.path.join(base, name), os.path.join(new, name)
        if not os.path.isfile(old) or not os.path.isfile(now):
            text = f"{name}: only in the {'new' if os.path.isfile(now) else 'base'} set"
            report.fail(text) if strict else report.say(f"  {text}")
            continue
        a, b = sha(old), sha(now)
        if a == b:
            same.append(name)
            continue
        if name.endswith(".gds"):
            if gds_records(old) == gds_records(now):
                report.say(f"  {name}: {a[:12]} against {b[:12]}, the same records but for the dates of "
                           f"BGNLIB and BGNSTR")
                continue
        elif name.endswith((".txt", ".sdc")):
            how = same_text(old, now, name)
            if how:
                report.say(f"  {name}: {a[:12]} against {b[:12]}, {how}")
                continue
        text = f"{name}: {a[:12]} against {b[:12]}, {os.path.getsize(old):,} against {os.path.getsize(now):,} bytes"
        report.fail(text) if strict else report.say(f"  {text}")
    report.say(f"  identical: {len(same)} files{': ' + ', '.join(os.path.basename(n) for n in same) if same else ''}")
    report.say()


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


def compare_clock(report, base, new, window):
    report.say("Clock arrival (clock_latency.txt, flat with the tiles, ns)")
    old, now = clock_groups(os.path.join(base, "clock_latency.txt")), clock_groups(os.path.join(new, "clock_latency.txt"))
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
    a, b = old[SLOW_CORNER]["top"][3], now[SLOW_CORNER]["top"][3]
    verdict = "within" if abs(b - a) <= window + 1e-9 else "outside"
    text = (f"top flops' mean at {SLOW_CORNER}: {b:.3f} ns against {a:.3f} ns ({b - a:+.3f} ns), "
            f"{verdict} +/- {window:.3f} ns")
    report.fail(text) if verdict == "outside" else report.say(f"  {text}")
    report.say()


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the base hand-off folder")
    parser.add_argument("--new", required=True, help="the new hand-off folder")
    # The ECO's bound on the top flops' mean against release 1.2's
    # (flow/hutia_uwd_eco1.mk, CLOCK_MEAN_WINDOW of hutia_uwd_eco1-flat).
    parser.add_argument("--mean-window", type=float, default=0.010, help="ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base, new = os.path.abspath(args.base), os.path.abspath(args.new)
    report = Report()
    report.say("Hand-off comparison (scripts/handoff_compare.py)")
    report.say(f"  base  {base}")
    report.say(f"  new   {new}")
    for label, folder in (("base", base), ("new", new)):
        try:
            head = read_text(os.path.join(folder, "MANIFEST.txt")).splitlines()
        except Unreadable as error:
            report.fail(str(error))
            continue
        commit = next((line.split()[1] for line in head if line.startswith("  commit ")), "?")
        layout = next((line.strip() for line in head if line.startswith(f"  {TOP} ") and "6_final.odb" in line), "?")
        report.say(f"  {label:5s} commit {commit}; {layout}")
    report.say()
    steps = [
        lambda: compare_pins(report, base_lef, new_lef),
        lambda: compare_netlist_ports(report, base, new),
        lambda: compare_abstract(report, base_lines, new_lines, base_lef, new_lef),
        lambda: (report.say("Tile views (uwd_tile/, every file)"), compare_files(report, base, new, TILE, True)),
        lambda: compare_clock(report, base, new, args.mean_window),
        lambda: (report.say("Top views (hutia_uwd/, every file; expected to differ)"),
                 compare_files(report, base, new, TOP, False)),
        lambda: compare_liberty(report, base, new),
    ]
    try:
        base_lef, base_lines = parse_lef(os.path.join(base, TOP, TOP + ".lef"))
        new_lef, new_lines = parse_lef(os.path.join(new, TOP, TOP + ".lef"))
    except Unreadable as error:
        report.fail(str(error))
        steps = steps[1:2] + steps[3:]
    for step in steps:
        try:
            step()
        except Unreadable as error:
            report.fail(str(error))
            report.say()
    verdict = "FAIL" if report.failures else "PASS"
    report.say(f"handoff compare: {verdict}, {len(report.failures)} failures")
    text = "\n".join(report.lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")
    for failure in report.failures:
        print(f"handoff compare: FAIL {failure}", file=sys.stderr)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
