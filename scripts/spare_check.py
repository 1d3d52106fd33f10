#!/usr/bin/env python3
# ============================================================================
# spare_check.py  --  spare clusters of one level's eco2 layout: ties, kinds,
#                     area and register distance, checked; the spare map
# ============================================================================
"""Check the spare cells of one level's final DEF and netlist (architecture, Release 1.4).

    spare_check.py --level L --def DEF --netlist V --lef CELLS.lef [--macro-lef LEF ...]
                   --settings L.json --banks N --area LO HI --max-distance UM
                   [--expect-clusters N] [--used USED.tsv] --out REPORT [--map MAP.tsv]
    spare_check.py --break CASE --def DEF --netlist V --lef CELLS.lef [--macro-lef LEF ...]
                   --settings L.json --max-distance UM [--used USED.tsv]
                   --bad-def DEF --bad-netlist V [--bad-used USED.tsv]

Names (the eco2 stage's convention): every spare cell and net is named
spare_<cluster>_<role>. A cluster is a gate group g<NN> or a register bank
b<N> (the settings' "banks"). Roles: buf_clock, buf_reset and buf_scan_en
(one buffer of each tree, the settings' "tree_buffers"), gate (a bank's
clock gate), tie<K> (a tie cell; the net that it drives is named after it,
with _net appended);
the other cells' roles are free. A bank's gated clock net is
spare_<bank>_gclk.

Items, one PASS or FAIL line each in the report:
  netlist   every spare cell of the DEF is in the netlist and the reverse,
            with the same master and the same pin-to-net connections
            (power pins aside).
  ties      every spare input pin is on a tie net of its own cluster, but
            a bank flop's CLK, which is on its bank's gated clock net; no
            other spare output is connected; a tie net has one driver, the
            spare tie cell of its name, and 1 to tie_loads loads, all of
            them spare input pins; a gated clock net goes from the bank's
            gate GCLK to exactly the bank's flops' CLK pins.
  clusters  the bank count against --banks and the settings' bank names;
            each group holds the settings' "group" mix (or the mix without
            the flop), each bank the "bank" mix with its gate; each cluster
            the three tree buffers and at least ceil(tied input pins /
            tie_loads) tie cells.
  area      the spare cells' LEF area as a percentage of the level's
            standard-cell area without fill: every component that is not
            spare, not a LEF CLASS BLOCK macro and not sg13g2_fill* or
            sg13g2_decap*; inside the --area window.
  distance  each register (a non-spare sg13g2_sdfrbpq_* component) to the
            nearest spare flop (the settings' "flop" in a cluster),
            Manhattan between cell centres, at most --max-distance; the
            count, the worst and a histogram in 50 um bins.
  count     with --expect-clusters only: the cluster count.

With --used, the list of the spare cells that a metal-only revision wires
in (architecture, Release 1.5; read by scripts/used_spares.py):
  used      every cell of the list is a spare cell of the DEF with the
            list's master; a cell of use flop is the settings' flop, one of
            use repeater or tree_* a buffer; each input is on one net that
            is no tie net and has a driver (a cell's output or a port), but
            for use constant, whose inputs may stay on tie nets of its own
            cluster (one at least does), and use logic_tie, which keeps one
            input or more there and takes one or more off its ties; a bank
            flop's CLK on its bank's
            gated net only with the bank's gate in the list; at least one
            output drives a load (a cell's input or a port).
  ties      as above for every spare cell that the list does not name; in
            a cluster with used cells a tie net may be left without loads
            and a tie cell without its net; a gated net holds its gate's
            GCLK and the CLK pins of the bank's unused flops, and may hold
            those of used flops (any pin where the gate is used); a net
            named spare_* other than a tie or gated net reaches a used cell.
  netlist, clusters, area and count check the cells as placed, used or not.
  distance  as above, over every spare flop as placed; the worst distance
            to the spare flops left unused follows as a note, not compared.
The last line is 'spare check: PASS' or 'spare check: FAIL (ITEMS)'; the
exit status is 0 only on PASS. A missing file, a DEF or netlist line that
the check needs and cannot parse, a master without a LEF, or a layout
without spare cells fails the run as 'input'.

The map (--map) has one line a cluster: cluster, kind, the unit or half
that a bank stands beside, the centre of the cluster's bounding box in um,
its cell count, its LEF area in um2 and its cells as master:count; with
--used a last column, used, with the cluster's used cells as role:use, or -.

--break CASE writes a damaged copy of the DEF and netlist for the check's
own bad-input target: moved (one spare input moved from its tie net onto an
existing net), ninth (one tie net given tie_loads + 1 loads from the ties of
its own cluster), renamed (one group's cells and nets renamed to a bank id
past the settings' last), far (every spare flop within --max-distance of
the worst-placed register moved 400 um away from it), master (one spare
cell's master changed in the netlist alone), empty (every spare cell and
net taken out), unparsed (one spare component's x coordinate damaged).
With --used, moved and ninth take unused cells only, and four cases more:
unlisted (--bad-used: the list without its first cell), stranger
(--bad-used: the list with a cell that the DEF lacks), unloaded (the first
listed cell's outputs taken off their nets) and tied (the first listed cell
of use logic, flop or repeater with its first input moved onto a tie net
of its cluster). A list with a cell of use logic_tie adds tiedall: that
cell with every input on the tie net that it keeps.
"""

import argparse
import bisect
import collections
import json
import math
import os
import re
import sys

import used_spares

SPARE = "spare_"
SPARE_NAME = re.compile(r"spare_([gb])(\d+)_(\S+)$")
TIE_ROLE = re.compile(r"tie\d+$")
TIE_NET = re.compile(r"spare_([gb]\d+)_tie\d+_net$")
GCLK_NET = re.compile(r"spare_(b\d+)_gclk$")
TREES = ("clock", "reset", "scan_en")
REGISTER = re.compile(r"sg13g2_sdfrbpq_")
FILL = re.compile(r"sg13g2_(fill|decap)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
# Uses whose cell must be a buffer
BUFFER_USES = ("repeater", "tree_clock", "tree_reset", "tree_scan_en")
# The histogram's bin, and the most detail lines that an item prints; the
# count of the rest is printed after them.
BIN_UM = 50
DETAILS = 20
# The distance that --break far moves each spare flop, as the bad-input
# list of the release's check plan has it.
FAR_UM = 400


class InputError(Exception):
    """A file, section or line that the check needs and cannot read."""


def unescape(name):
    """DEF escapes the bus characters of a flat name: u_a.b\\[0\\] is u_a.b[0]."""
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def opened(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} {path}")
    return open(path, encoding="utf-8", errors="replace")


# ------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.klass = None
        self.width = self.height = None
        self.pins = {}            # signal pins only: name -> INPUT/OUTPUT/INOUT
        self.power = set()        # pins of USE POWER or GROUND

    def area(self):
        return self.width * self.height


def read_lef(path, masters):
    with opened(path, "LEF") as handle:
        master = pin = None
        direction = use = None
        for lineno, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                if master.width is None or master.klass is None:
                    raise InputError(f"LEF {path}: macro {master.name} without SIZE or CLASS")
                master = None
            elif key == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin is None:
                if key == "CLASS":
                    master.klass = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"LEF {path} line {lineno}: unparsed SIZE: {line.strip()}")
            elif key == "DIRECTION":
                direction = words[1]
            elif key == "USE":
                use = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    master.power.add(pin)
                else:
                    master.pins[pin] = direction
                pin = None


# ------------------------------------------------------------- DEF
class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "lineno")

    def __init__(self, name, master, x, y, orient, lineno):
        self.name, self.master, self.x, self.y, self.orient, self.lineno = name, master, x, y, orient, lineno


class Layout:
    """One pass over a DEF: what the check needs of COMPONENTS and NETS.

    Kept: the spare components and the registers with their places, a count
    of the other components by master, and the connections of every net
    that is named spare_* or reaches a spare cell's pin."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.spares = {}                         # name -> Component
        self.registers = []                      # Component
        self.others = collections.Counter()      # master -> count, non-spare
        self.master_of = {}                      # non-spare component -> master
        self.nets = {}                           # net -> [(instance, pin)]
        self.declared = {}
        self.parsed = collections.Counter()
        self.ended = False
        self.read()

    def unparsed(self, lineno, line, why):
        raise InputError(f"unparsed DEF line {lineno} of {self.path} ({why}): {line.strip()[:160]}")

    def read(self):
        section = None
        statement = []             # tokens of a COMPONENTS statement so far
        start = 0
        net = None                 # name of the net whose connections are read
        conns = []
        in_route = False           # inside a net, past its connections
        with opened(self.path, "DEF") as handle:
            for lineno, line in enumerate(handle, 1):
                if section is None:
                    # Sections that the check does not read are indented.
                    if line[:1] in (" ", "\t", "\n", "#"):
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                        if words[0] in self.declared:
                            self.unparsed(lineno, line, "a second section")
                        try:
                            self.declared[words[0]] = int(words[1])
                        except ValueError:
                            self.unparsed(lineno, line, "count")
                        section = words[0]
                    elif words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        try:
                            self.dbu = int(words[3])
                        except (IndexError, ValueError):
                            self.unparsed(lineno, line, "units")
                    elif words[:2] == ["END", "DESIGN"]:
                        self.ended = True
                    continue

                if section == "COMPONENTS":
                    words = line.split()
                    if not statement:
                        if not words:
                            continue
                        if words[0] == "END":
                            if words[1:2] != ["COMPONENTS"]:
                                self.unparsed(lineno, line, "section end")
                            section = None
                            continue
                        if words[0] != "-":
                            self.unparsed(lineno, line, "component")
                        start = lineno
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        self.component(statement, start, line)
                        statement = []
                    continue

                # NETS: the connections come first, up to the first '+' or ';'.
                if in_route:
                    if line.rstrip().endswith(";"):
                        in_route = False
                    continue
                words = line.split()
                if not words:
                    continue
                if net is None:
                    if words[0] == "END":
                        if words[1:2] != ["NETS"]:
                            self.unparsed(lineno, line, "section end")
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        self.unparsed(lineno, line, "net")
                    net, conns = words[1], []
                    self.parsed["NETS"] += 1
                    words = words[2:]
                i, count = 0, len(words)
                while i < count:
                    word = words[i]
                    if word == "(":
                        try:
                            close = words.index(")", i)
                        except ValueError:
                            self.unparsed(lineno, line, "connection split over lines")
                        inner = words[i + 1:close]
                        if len(inner) < 2 or (len(inner) > 2 and inner[2] != "+"):
                            self.unparsed(lineno, line, "connection")
                        conns.append((inner[0], inner[1]))
                        i = close + 1
                    elif word in ("+", ";"):
                        self.net(net, conns)
                        net = None
                        in_route = word == "+" and words[-1] != ";"
                        break
                    else:
                        self.unparsed(lineno, line, "connection")
        if section is not None or statement or net is not None:
            raise InputError(f"DEF {self.path} ends inside its {section} section")
        for what in ("COMPONENTS", "NETS"):
            if what not in self.declared:
                raise InputError(f"DEF {self.path} has no {what} section")
            if self.parsed[what] != self.declared[what]:
                raise InputError(f"DEF {self.path}: {self.parsed[what]:,} {what} read, {self.declared[what]:,} declared")
        if not self.ended:
            raise InputError(f"DEF {self.path} has no END DESIGN: cut short")
        if self.dbu is None or self.design is None:
            raise InputError(f"DEF {self.path} has no UNITS or DESIGN line")

    def component(self, words, lineno, line):
        self.parsed["COMPONENTS"] += 1
        if len(words) < 4:
            self.unparsed(lineno, line, "component")
        name, master = unescape(words[1]), words[2]
        x = y = orient = None
        i = 3
        while i < len(words) - 1:
            if words[i] != "+":
                self.unparsed(lineno, line, "component attribute")
            if words[i + 1] in ("PLACED", "FIXED", "COVER"):
                if len(words) < i + 8 or words[i + 2] != "(" or words[i + 5] != ")":
                    self.unparsed(lineno, line, "placement")
                try:
                    x, y = int(words[i + 3]), int(words[i + 4])
                except ValueError:
                    self.unparsed(lineno, line, "placement")
                orient = words[i + 6]
                i += 7
            else:
                i += 2
                while i < len(words) - 1 and words[i] != "+":
                    i += 1
        if name.startswith(SPARE):
            self.spares[name] = Component(name, master, x, y, orient, lineno)
        else:
            self.others[master] += 1
            self.master_of[name] = master
            if REGISTER.match(master):
                self.registers.append(Component(name, master, x, y, orient, lineno))

    def net(self, name, conns):
        if name.startswith(SPARE) or any(inst.startswith(SPARE) for inst, _ in conns):
            self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in conns]


# ------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam"}


def plain(token):
    """An escaped Verilog name without its backslash."""
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """The spare instances of one module of a written netlist, with their
    pin-to-net connections (an empty connection is no net)."""

    def __init__(self, path, module):
        self.path = path
        self.spares = {}         # name -> (master, {pin: net})
        self.instances = 0
        self.aliases = []        # assign statements that name a spare net
        with opened(path, "netlist") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = False
        current = None
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                current = self.statement(statement, current, module)
                found = found or current == module
                statement = []
            elif token == "endmodule":
                if statement:
                    self.unparsed(statement, "statement without ';'")
                current = None
            else:
                statement.append(token)
        if statement:
            self.unparsed(statement, "statement without ';' at the end")
        if not found:
            raise InputError(f"netlist {path} has no module {module}")

    def unparsed(self, statement, why):
        raise InputError(f"unparsed netlist statement of {self.path} ({why}): {' '.join(statement[:12])}")

    def statement(self, words, current, module):
        if not words:
            return current
        if words[0] == "module":
            if len(words) < 2:
                self.unparsed(words, "module")
            return plain(words[1])
        if current != module:
            return current
        if words[0] in KEYWORDS:
            if words[0] == "assign" and any(plain(w).startswith(SPARE) for w in words):
                self.aliases.append(" ".join(words))
            return current
        if len(words) < 4 or words[2] != "(" or words[-1] != ")" or not re.match(r"[A-Za-z_\\]", words[1]):
            self.unparsed(words, "instance")
        self.instances += 1
        name = plain(words[1])
        if not name.startswith(SPARE):
            return current
        pins = {}
        i, last = 3, len(words) - 1
        while i < last:
            if words[i] == ",":
                i += 1
                continue
            if words[i] != "." or i + 2 >= last or words[i + 2] != "(":
                self.unparsed(words, "connection by name expected")
            pin, depth, j, expr = words[i + 1], 1, i + 3, []
            while j < last:
                if words[j] == "(":
                    depth += 1
                elif words[j] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expr.append(plain(words[j]))
                j += 1
            if depth:
                self.unparsed(words, "unbalanced connection")
            if pin in pins:
                self.unparsed(words, f"pin {pin} twice")
            pins[pin] = "".join(expr)
            i = j + 1
        if name in self.spares:
            self.unparsed(words, f"instance {name} twice")
        self.spares[name] = (words[0], pins)
        return current


# ------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def add(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def item(self, name, problems, summary):
        """One PASS/FAIL line, then up to DETAILS of the problems."""
        self.add(f"{name}: {'FAIL' if problems else 'PASS'} {summary}")
        for problem in problems[:DETAILS]:
            self.add(f"  {name}: {problem}")
        if len(problems) > DETAILS:
            self.add(f"  {name}: and {len(problems) - DETAILS:,} more")
        if problems:
            self.failed.append(name)


def load_settings(path):
    with opened(path, "settings file") as handle:
        try:
            settings = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"settings {path}: {error}")
    for key in ("group", "bank", "tree_buffers", "flop", "gate", "tie", "tie_loads", "banks"):
        if key not in settings:
            raise InputError(f"settings {path} has no '{key}'")
    for tree in TREES:
        if tree not in settings["tree_buffers"]:
            raise InputError(f"settings {path}: tree_buffers has no '{tree}'")
    return settings


class Spares:
    """The spare cells of a layout, sorted into clusters."""

    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.dbu = layout.dbu
        self.cluster = {}                                # cell -> cluster id
        self.role = {}                                   # cell -> role
        self.members = collections.defaultdict(list)     # cluster -> cells
        self.bad_names = []
        for name, cell in sorted(layout.spares.items()):
            match = SPARE_NAME.match(name)
            if not match:
                self.bad_names.append(name)
                continue
            cluster = match.group(1) + match.group(2)
            self.cluster[name] = cluster
            self.role[name] = match.group(3)
            self.members[cluster].append(name)

    def size(self, cell):
        master = self.masters[cell.master]
        if cell.orient in ("E", "W", "FE", "FW"):
            return master.height, master.width
        return master.width, master.height

    def centre(self, cell):
        width, height = self.size(cell)
        return cell.x / self.dbu + width / 2, cell.y / self.dbu + height / 2

    def extent(self, cluster):
        """Bounding box of a cluster's cells, um: x0, y0, x1, y1."""
        xs, ys = [], []
        for name in self.members[cluster]:
            cell = self.layout.spares[name]
            width, height = self.size(cell)
            xs += [cell.x / self.dbu, cell.x / self.dbu + width]
            ys += [cell.y / self.dbu, cell.y / self.dbu + height]
        return min(xs), min(ys), max(xs), max(ys)

    def box(self, cluster):
        """Centre of a cluster's bounding box, um."""
        x0, y0, x1, y1 = self.extent(cluster)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def is_bank_flop(self, name):
        return self.cluster.get(name, "").startswith("b") and self.layout.spares[name].master == self.settings["flop"]

    def tied_pins(self, cluster):
        """Input pins of a cluster that a tie must hold: all but the bank flops' CLK."""
        count = 0
        for name in self.members[cluster]:
            master = self.masters[self.layout.spares[name].master]
            for pin, direction in master.pins.items():
                if direction == "INPUT" and not (pin == "CLK" and self.is_bank_flop(name)):
                    count += 1
        return count


def cluster_key(cluster):
    return (cluster[0] != "g", int(cluster[1:]), cluster)


def check_netlist(report, layout, netlist, spares, pin_nets):
    problems = []
    in_def, in_v = set(layout.spares), set(netlist.spares)
    for name in sorted(in_def - in_v):
        problems.append(f"{name} is in the DEF only")
    for name in sorted(in_v - in_def):
        problems.append(f"{name} is in the netlist only")
    for name in sorted(in_def & in_v):
        master, pins = netlist.spares[name]
        def_master = layout.spares[name].master
        if master != def_master:
            problems.append(f"{name} is {master} in the netlist, {def_master} in the DEF")
            continue
        power = spares.masters[def_master].power
        v_pins = {pin: net for pin, net in pins.items() if net and pin not in power}
        d_pins = {pin: ",".join(nets) for pin, nets in pin_nets.get(name, {}).items() if pin not in power}
        for pin in sorted(set(v_pins) | set(d_pins)):
            if v_pins.get(pin) != d_pins.get(pin):
                problems.append(f"{name} {pin} on {d_pins.get(pin) or 'no net'} in the DEF, "
                                f"on {v_pins.get(pin) or 'no net'} in the netlist")
    for alias in netlist.aliases:
        problems.append(f"an assign names a spare net: {alias[:120]}")
    report.item("netlist", problems,
                f"{len(in_def):,} spare cells in the DEF, {len(in_v):,} in the netlist "
                f"({netlist.instances:,} instances), same masters and pin connections")


def check_ties(report, layout, spares, pin_nets, used=None):
    settings, masters = spares.settings, spares.masters
    used = used or {}
    # clusters that hold used cells, where a tie may have lost its loads
    changed = {spares.cluster.get(name) for name in used}
    idle_ties = 0
    tie_master, limit = settings["tie"], int(settings["tie_loads"])
    tie_out = [pin for pin, d in masters[tie_master].pins.items() if d == "OUTPUT"]
    if len(tie_out) != 1 or any(d != "OUTPUT" for d in masters[tie_master].pins.values()):
        raise InputError(f"tie cell {tie_master} has not one output and no input in the LEF")
    tie_out = tie_out[0]
    problems = []
    tied = 0
    for name, cell in sorted(layout.spares.items()):
        if name in used:
            continue
        master = masters[cell.master]
        cluster = spares.cluster.get(name, "?")
        for pin in sorted(master.pins):
            direction = master.pins[pin]
            nets = pin_nets.get(name, {}).get(pin, [])
            if len(nets) > 1:
                problems.append(f"{name} {pin} on {len(nets)} nets: {', '.join(nets)}")
                continue
            net = nets[0] if nets else None
            if direction == "INPUT":
                if pin == "CLK" and spares.is_bank_flop(name):
                    want = f"spare_{cluster}_gclk"
                    if net != want:
                        problems.append(f"{name} {pin} on {f'net {net}' if net else 'no net'}, not on {want}")
                    continue
                tied += 1
                if net is None:
                    problems.append(f"{name} {pin} on no net: a floating input")
                elif not (TIE_NET.match(net) and TIE_NET.match(net).group(1) == cluster):
                    problems.append(f"{name} {pin} on net {net}, not a tie net of {cluster}")
            elif direction == "OUTPUT":
                if cell.master == tie_master and pin == tie_out:
                    if net is None and cluster in changed:
                        idle_ties += 1
                    elif net != name + "_net":
                        problems.append(f"{name} {pin} on {f'net {net}' if net else 'no net'}, not on its own net {name}_net")
                elif pin == "GCLK" and cell.master == settings["gate"] and cluster.startswith("b"):
                    if net != f"spare_{cluster}_gclk":
                        problems.append(f"{name} {pin} on {f'net {net}' if net else 'no net'}, not on spare_{cluster}_gclk")
                elif net is not None:
                    problems.append(f"{name} {pin}, an output, drives net {net}")
            else:
                problems.append(f"{name} {pin}: pin direction {direction} that the check does not handle")
        for pin in pin_nets.get(name, {}):
            if pin not in master.pins and pin not in master.power:
                problems.append(f"{name} has no pin {pin} in the LEF of {cell.master}")

    tie_nets, gated, most, changed_nets = 0, 0, 0, 0
    for net, conns in sorted(layout.nets.items()):
        if not net.startswith(SPARE):
            continue
        tie, gclk = TIE_NET.match(net), GCLK_NET.match(net)
        if tie:
            tie_nets += 1
            tie_cell = net[:-len("_net")]
            driver = layout.spares.get(tie_cell)
            if driver is None or driver.master != tie_master:
                problems.append(f"tie net {net} has no spare tie cell {tie_cell} of {tie_master}")
            drivers = [(i, p) for i, p in conns if (i, p) == (tie_cell, tie_out)]
            loads = [(i, p) for i, p in conns if (i, p) != (tie_cell, tie_out)]
            if len(drivers) != 1:
                problems.append(f"tie net {net} is not driven by {tie_cell} {tie_out}")
            for inst, pin in loads:
                cell = layout.spares.get(inst)
                if cell is None:
                    problems.append(f"tie net {net} reaches {'port ' + pin if inst == 'PIN' else inst + ' ' + pin}, "
                                    f"which is no spare pin")
                elif masters[cell.master].pins.get(pin) != "INPUT":
                    problems.append(f"tie net {net} reaches {inst} {pin}, which is no input")
            most = max(most, len(loads))
            if len(loads) > limit:
                problems.append(f"tie net {net} drives {len(loads)} loads, more than {limit}")
            elif not loads and tie.group(1) in changed:
                idle_ties += 1
            elif not loads:
                problems.append(f"tie net {net} drives no load")
        elif gclk:
            gated += 1
            bank = gclk.group(1)
            flops = {name for name in spares.members.get(bank, []) if spares.is_bank_flop(name)}
            want = {(f"spare_{bank}_gate", "GCLK")} | {(flop, "CLK") for flop in flops if flop not in used}
            # a used flop may stay on the gated net (the used check asks for
            # the gate); a used gate's net may reach any pin
            may = {(flop, "CLK") for flop in flops if flop in used}
            if f"spare_{bank}_gate" in used:
                may = set(conns)
            if not want <= set(conns) or not set(conns) <= want | may or len(conns) != len(set(conns)):
                extra = sorted(f"{i} {p}" for i, p in set(conns) - want - may)
                lost = sorted(f"{i} {p}" for i, p in want - set(conns))
                problems.append(f"gated net {net}: {len(conns)} pins; not the bank's gate GCLK and its "
                                f"{len(flops)} flops' CLK" + (f"; extra {', '.join(extra[:4])}" if extra else "")
                                + (f"; missing {', '.join(lost[:4])}" if lost else ""))
        elif any(inst in used for inst, _ in conns):
            changed_nets += 1
        else:
            problems.append(f"net {net} is named spare_ but is neither spare_<cluster>_tie<K>_net nor spare_<bank>_gclk")
    summary = (f"{tied:,} spare input pins tied on {tie_nets:,} tie nets (at most {most} loads, limit {limit}), "
               f"{gated} gated clock nets")
    if used:
        summary += (f"; {len(used)} used cells left to the used item, {idle_ties} ties left without a load, "
                    f"{changed_nets} spare_ nets of the change")
    report.item("ties", problems, summary)


def is_output(layout, masters, inst, pin):
    """Whether (inst, pin) of a DEF net can drive it: a cell's output or a port."""
    if inst == "PIN":
        return True
    master = layout.spares[inst].master if inst in layout.spares else layout.master_of.get(inst)
    return master is not None and masters[master].pins.get(pin) in ("OUTPUT", "INOUT")


def is_input(layout, masters, inst, pin):
    """Whether (inst, pin) of a DEF net is a load: a cell's input or a port."""
    if inst == "PIN":
        return True
    master = layout.spares[inst].master if inst in layout.spares else layout.master_of.get(inst)
    return master is not None and masters[master].pins.get(pin) in ("INPUT", "INOUT")


def check_used(report, layout, spares, pin_nets, used):
    """The cells of the used list, wired in: inputs off their ties, an output loaded."""
    settings, masters = spares.settings, spares.masters
    problems = []
    uses = collections.Counter()
    for name, entry in used.items():
        cell = layout.spares.get(name)
        if cell is None:
            problems.append(f"{name} of the used list (line {entry.lineno}) is no spare cell of the DEF")
            continue
        uses[entry.use] += 1
        if cell.master != entry.master:
            problems.append(f"{name} is {cell.master} in the DEF, {entry.master} in the used list")
        if entry.use == "flop" and cell.master != settings["flop"]:
            problems.append(f"{name} of use flop is {cell.master}, not the spare flop {settings['flop']}")
        if entry.use in BUFFER_USES and not BUFFER.match(cell.master):
            problems.append(f"{name} of use {entry.use} is {cell.master}, no buffer")
        master = masters[cell.master]
        cluster = spares.cluster.get(name)
        kept = 0
        for pin in sorted(p for p, d in master.pins.items() if d == "INPUT"):
            nets = pin_nets.get(name, {}).get(pin, [])
            if not nets:
                problems.append(f"{name} {pin} on no net: a floating input")
                continue
            if len(nets) > 1:
                problems.append(f"{name} {pin} on {len(nets)} nets: {', '.join(nets)}")
                continue
            net = nets[0]
            tie, gclk = TIE_NET.match(net), GCLK_NET.match(net)
            if tie and entry.use in ("constant", "logic_tie") and tie.group(1) == cluster:
                kept += 1
                continue
            if tie:
                problems.append(f"{name} {pin} still on tie net {net}; a cell of use {entry.use} takes every input off its ties")
                continue
            if gclk and f"spare_{gclk.group(1)}_gate" not in used:
                problems.append(f"{name} {pin} on {net}, whose gate spare_{gclk.group(1)}_gate is not in the used list")
                continue
            if not any(is_output(layout, masters, inst, other) for inst, other in layout.nets.get(net, [])
                       if (inst, other) != (name, pin)):
                problems.append(f"{name} {pin} on net {net}, which has no driver")
        if entry.use in ("constant", "logic_tie") and not kept:
            problems.append(f"{name} of use {entry.use} keeps no input on a tie net of {cluster}")
        inputs = sum(1 for d in master.pins.values() if d == "INPUT")
        if entry.use == "logic_tie" and kept == inputs:
            problems.append(f"{name} of use logic_tie takes no input off its ties")
        loaded = []
        for pin in sorted(p for p, d in master.pins.items() if d == "OUTPUT"):
            for net in pin_nets.get(name, {}).get(pin, []):
                if TIE_NET.match(net):
                    problems.append(f"{name} {pin}, an output, drives tie net {net}")
                loads = [c for c in layout.nets.get(net, []) if c != (name, pin) and is_input(layout, masters, *c)]
                if loads:
                    loaded.append(pin)
        if not loaded:
            problems.append(f"{name}: no output drives a load")
    report.item("used", problems,
                f"{len(used)} used cells in the list: "
                + ", ".join(f"{uses[use]} {use}" for use in used_spares.USES if uses[use])
                + "; inputs off their ties (constants' and logic_tie cells' kept), outputs loaded")


def check_clusters(report, spares, banks):
    settings, layout = spares.settings, spares.layout
    problems = [f"{name} is not named spare_<g|b><number>_<role>" for name in spares.bad_names]
    group_mix = collections.Counter({m: int(n) for m, n in settings["group"].items() if int(n)})
    lean_mix = group_mix.copy()
    del lean_mix[settings["flop"]]
    bank_mix = collections.Counter({m: int(n) for m, n in settings["bank"].items() if int(n)})
    limit = int(settings["tie_loads"])
    known_banks = [bank["name"] for bank in settings["banks"]]
    clusters = sorted(spares.members, key=cluster_key)
    groups = [c for c in clusters if c.startswith("g")]
    found_banks = [c for c in clusters if c.startswith("b")]
    if len(found_banks) != banks:
        problems.append(f"bank count {len(found_banks)}, expected {banks} (--banks)")
    for bank in found_banks:
        if bank not in known_banks:
            problems.append(f"bank {bank} is not among the settings' banks ({' '.join(known_banks)})")
    for bank in known_banks:
        if bank not in found_banks:
            problems.append(f"bank {bank} of the settings is missing")

    lean = []
    for cluster in clusters:
        mix = collections.Counter()
        ties = 0
        for name in spares.members[cluster]:
            role, master = spares.role[name], layout.spares[name].master
            if TIE_ROLE.match(role) or master == settings["tie"]:
                if not TIE_ROLE.match(role) or master != settings["tie"]:
                    problems.append(f"{name}: a tie is named tie<K> and is {settings['tie']}, this is {master}")
                ties += 1
            elif role.startswith("buf_"):
                tree = role[4:]
                if tree not in TREES:
                    problems.append(f"{name}: role {role} is no tree buffer (buf_clock, buf_reset, buf_scan_en)")
                elif master != settings["tree_buffers"][tree]:
                    problems.append(f"{name} is {master}, the {tree} tree's buffer is {settings['tree_buffers'][tree]}")
            else:
                if role == "gate" and (cluster.startswith("g") or master != settings["gate"]):
                    problems.append(f"{name}: role gate is a bank's {settings['gate']}, this is {master} in {cluster}")
                mix[master] += 1
        for tree in TREES:
            if f"spare_{cluster}_buf_{tree}" not in layout.spares:
                problems.append(f"{cluster} has no spare_{cluster}_buf_{tree}")
        if cluster.startswith("g"):
            if mix == lean_mix:
                lean.append(cluster)
            elif mix != group_mix:
                problems.append(f"{cluster}: {diff(mix, group_mix)} against the group mix")
        else:
            if mix != bank_mix:
                problems.append(f"{cluster}: {diff(mix, bank_mix)} against the bank mix")
            gate = layout.spares.get(f"spare_{cluster}_gate")
            if gate is None or gate.master != settings["gate"]:
                problems.append(f"{cluster} has no spare_{cluster}_gate of {settings['gate']}")
        # at least ceil(pins / limit) ties; the stage adds ties where a
        # cluster's pins lie far apart, each with one load or more (checked
        # with the tie nets)
        want = math.ceil(spares.tied_pins(cluster) / limit)
        if ties < want or ties > spares.tied_pins(cluster):
            problems.append(f"{cluster}: {ties} tie cells for {spares.tied_pins(cluster)} tied pins, "
                            f"expected {want} to {spares.tied_pins(cluster)} (at most {limit} loads each)")
    report.item("clusters", problems,
                f"{len(clusters)} clusters: {len(groups)} groups ({len(groups) - len(lean)} with a flop, "
                f"{len(lean)} without), {len(found_banks)} banks, expected {banks}")
    # For the record, not compared: where a group leaves its flop out, the
    # nearest bank; and the cluster that spreads farthest.
    for cluster in lean:
        x, y = spares.box(cluster)
        near = [(abs(x - bx) + abs(y - by), bank) for bank in found_banks for bx, by in [spares.box(bank)]]
        if near:
            distance, bank = min(near)
            report.add(f"  note: {cluster} holds no flop; nearest bank {bank}, {distance:.1f} um between centres "
                       f"(bank_near_um {settings.get('bank_near_um', '-')})")
        else:
            report.add(f"  note: {cluster} holds no flop; no bank in the layout")
    if clusters:
        spread = max(clusters, key=lambda c: (lambda b: b[2] - b[0] + b[3] - b[1])(spares.extent(c)))
        x0, y0, x1, y1 = spares.extent(spread)
        report.add(f"  note: widest cluster {spread}, bounding box {x1 - x0:.1f} um by {y1 - y0:.1f} um")
    return clusters


def diff(have, want):
    words = []
    for master in sorted(set(have) | set(want)):
        if have[master] != want[master]:
            words.append(f"{master} {have[master]} (mix {want[master]})")
    return ", ".join(words)


def check_area(report, layout, masters, window):
    spare_area = sum(masters[c.master].area() for c in layout.spares.values())
    base, macros, fill = 0.0, collections.Counter(), 0
    for master, count in layout.others.items():
        if masters[master].klass.startswith("BLOCK"):
            macros[master] += count
        elif FILL.match(master):
            fill += count
        else:
            base += masters[master].area() * count
    if base <= 0:
        raise InputError("no standard-cell area outside the spares")
    share = 100.0 * spare_area / base
    low, high = window
    problems = []
    if not low <= share <= high:
        problems.append(f"spare area {share:.2f} % is outside {low:.2f} % to {high:.2f} %")
    report.item("area", problems,
                f"spare {spare_area:,.2f} um2 = {share:.2f} % of {base:,.2f} um2 standard-cell area without fill "
                f"(window {low:.2f} % to {high:.2f} %; {sum(macros.values())} macros and {fill:,} fill and decap "
                f"cells left out)")


def nearest(spares, flops):
    """Each register's distance to its nearest flop of flops [(name, x, y)]:
    the worst (distance, register, flop), the distances' histogram."""
    # Flops sorted by x: a register's search stops where x alone exceeds
    # the best distance found so far.
    flops = sorted(flops, key=lambda item: item[1])
    xs = [item[1] for item in flops]
    hist = collections.Counter()
    worst, distances = (-1.0, "", ""), []
    for register in spares.layout.registers:
        x, y = spares.centre(register)
        best, best_flop = float("inf"), ""
        start = bisect.bisect_left(xs, x)
        for step in (1, -1):
            i = start if step == 1 else start - 1
            while 0 <= i < len(flops):
                name, fx, fy = flops[i]
                if abs(fx - x) >= best:
                    break
                distance = abs(fx - x) + abs(fy - y)
                if distance < best:
                    best, best_flop = distance, name
                i += step
        hist[int(best // BIN_UM)] += 1
        distances.append(best)
        if best > worst[0]:
            worst = (best, register.name, best_flop)
    return worst, distances, hist


def check_distance(report, spares, limit, used=None):
    layout, flop = spares.layout, spares.settings["flop"]
    flops = [(name,) + spares.centre(cell) for name, cell in sorted(layout.spares.items())
             if cell.master == flop and name in spares.cluster]
    problems = []
    if not layout.registers:
        raise InputError("no register (sg13g2_sdfrbpq_*) outside the spares")
    unplaced = [c.name for c in layout.registers if c.x is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} registers unplaced, e.g. {unplaced[0]}")
    if not flops:
        report.item("distance", ["no spare flop in any cluster"], f"{len(layout.registers):,} registers")
        return
    worst, distances, hist = nearest(spares, flops)
    beyond = sum(1 for distance in distances if distance > limit)
    if worst[0] > limit:
        problems.append(f"{beyond:,} registers beyond {limit:g} um; the worst is {worst[1]}, "
                        f"{worst[0]:.1f} um from {worst[2]}")
    report.item("distance", problems,
                f"{len(layout.registers):,} registers, worst {worst[0]:.1f} um ({worst[1]} to {worst[2]}), "
                f"limit {limit:g} um, {len(flops)} spare flops")
    top = max(hist)
    report.add("distance histogram: " + "; ".join(
        f"{b * BIN_UM}-{(b + 1) * BIN_UM} um {hist[b]:,}" for b in range(top + 1)))
    # The spare flops left for a later change, for the record
    left = [item for item in flops if item[0] not in (used or {})]
    if used and left:
        worst, distances, hist = nearest(spares, left)
        beyond = sum(1 for distance in distances if distance > limit)
        report.add(f"  note: without the {len(flops) - len(left)} used spare flops: worst {worst[0]:.1f} um "
                   f"({worst[1]} to {worst[2]}), {beyond:,} registers beyond {limit:g} um, "
                   f"{len(left)} spare flops; not compared")


def write_map(path, spares, clusters, level, def_path, used=None, used_path=None):
    near = {bank["name"]: bank.get("near", "-") for bank in spares.settings["banks"]}
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Spare map of {level}: one line a spare cluster (architecture, Release 1.4).\n")
        handle.write(f"# Made by scripts/spare_check.py from {os.path.basename(def_path)} of {level}; "
                     f"x_um and y_um are the centre of the cluster's bounding box.\n")
        if used is not None:
            handle.write(f"# used: the cluster's cells in the used list {os.path.basename(used_path)}, as role:use "
                         f"(architecture, Release 1.5), or - for none.\n")
        handle.write("cluster\tkind\tnear\tx_um\ty_um\tcells\tarea_um2\tmasters"
                     + ("\tused" if used is not None else "") + "\n")
        for cluster in clusters:
            cells = spares.members[cluster]
            count = collections.Counter(spares.layout.spares[name].master for name in cells)
            area = sum(spares.masters[m].area() * n for m, n in count.items())
            x, y = spares.box(cluster)
            kind = "group" if cluster.startswith("g") else "bank"
            marks = ""
            if used is not None:
                taken = [f"{spares.role[name]}:{used[name].use}" for name in cells if name in used]
                marks = "\t" + (",".join(taken) or "-")
            handle.write(f"{cluster}\t{kind}\t{near.get(cluster, '-') if kind == 'bank' else '-'}\t"
                         f"{x:.2f}\t{y:.2f}\t{len(cells)}\t{area:.2f}\t"
                         + ",".join(f"{m}:{n}" for m, n in sorted(count.items())) + marks + "\n")


def read_inputs(args):
    masters = {}
    for path in [args.lef] + (args.macro_lef or []):
        read_lef(path, masters)
    settings = load_settings(args.settings)
    layout = Layout(args.def_)
    unknown = sorted(m for m in set(layout.others) | {c.master for c in layout.spares.values()} if m not in masters)
    if unknown:
        raise InputError(f"no LEF for master{'s' if len(unknown) > 1 else ''} {', '.join(unknown[:6])}")
    for name in (settings["flop"], settings["gate"], settings["tie"], *settings["tree_buffers"].values(),
                 *settings["group"], *settings["bank"]):
        if name not in masters:
            raise InputError(f"no LEF for the settings' master {name}")
    unplaced = [name for name, cell in layout.spares.items() if cell.x is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} spare cells unplaced, e.g. {unplaced[0]}")
    # spare cell -> pin -> nets on it
    pin_nets = collections.defaultdict(lambda: collections.defaultdict(list))
    for net, conns in layout.nets.items():
        for inst, pin in conns:
            if inst.startswith(SPARE):
                pin_nets[inst][pin].append(net)
    return masters, settings, layout, pin_nets


def run(args, report):
    for path, what in ((args.def_, "DEF"), (args.netlist, "netlist"), (args.lef, "LEF"),
                       (args.settings, "settings file"), *((p, "macro LEF") for p in args.macro_lef or [])):
        if not os.path.isfile(path):
            raise InputError(f"no {what} {path}")
    masters, settings, layout, pin_nets = read_inputs(args)
    if not layout.spares:
        raise InputError(f"no spare cell (spare_*) in {args.def_}")
    netlist = Netlist(args.netlist, layout.design)
    report.add(f"inputs: {layout.parsed['COMPONENTS']:,} components and {layout.parsed['NETS']:,} nets in the DEF "
               f"of {layout.design}; {len(layout.spares):,} spare cells; {len(layout.registers):,} registers")
    used = read_used(args.used) if args.used else None
    spares = Spares(layout, masters, settings)
    check_netlist(report, layout, netlist, spares, pin_nets)
    if used is not None:
        check_used(report, layout, spares, pin_nets, used)
    check_ties(report, layout, spares, pin_nets, used)
    clusters = check_clusters(report, spares, args.banks)
    check_area(report, layout, masters, args.area)
    check_distance(report, spares, args.max_distance, used)
    if args.expect_clusters is not None:
        problems = [] if len(clusters) == args.expect_clusters else \
            [f"{len(clusters)} clusters, expected {args.expect_clusters}"]
        report.item("count", problems, f"{len(clusters)} clusters, expected {args.expect_clusters}")
    if args.map:
        write_map(args.map, spares, clusters, args.level, args.def_, used, args.used)
        report.add(f"map: {len(clusters)} clusters written to {args.map}")


def read_used(path):
    """The used-spare list by cell; a list that cannot be read fails the run as input."""
    try:
        return {entry.cell: entry for entry in used_spares.read(path)}
    except used_spares.UsedError as error:
        raise InputError(str(error))


# ------------------------------------------------------------- bad inputs
def statement_span(text, name, start):
    """Start and end (past ';') of the DEF statement '- NAME' at or after start."""
    match = re.compile(r"\n\s*- " + re.escape(name) + r"[ \n]").search(text, start)
    if not match:
        raise InputError(f"no DEF statement for {name}")
    return match.start() + 1, text.index(";", match.end()) + 1


def def_name(name):
    """A net name as the DEF writes it, with its bus characters escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def v_name(name):
    """A pattern of a net name as the netlist writes it: plain, or escaped
    with the space that ends an escaped name."""
    return r"(?:\\%s\s|%s)" % (re.escape(name), re.escape(name))


def move_pin(def_text, v_text, nets_at, cell, pin, old, new):
    """One spare pin from net old to net new, in the DEF and the netlist."""
    start, end = statement_span(def_text, def_name(old), nets_at)
    piece = def_text[start:end]
    if f" ( {cell} {pin} )" not in piece:
        raise InputError(f"no connection ( {cell} {pin} ) on {old}")
    def_text = def_text[:start] + piece.replace(f" ( {cell} {pin} )", "", 1) + def_text[end:]
    start, end = statement_span(def_text, def_name(new), nets_at)
    head = re.compile(r"- " + re.escape(def_name(new))).match(def_text, def_text.index("-", start)).end()
    def_text = def_text[:head] + f" ( {cell} {pin} )" + def_text[head:]
    v_text, count = re.subn(r"(\s%s\s*\([^;]*?\.%s\()\s*%s\s*\)" % (re.escape(cell), re.escape(pin), v_name(old)),
                            lambda m: m.group(1) + new + ")", v_text, count=1)
    if count != 1:
        raise InputError(f"no connection .{pin}({old}) of {cell} in the netlist")
    return def_text, v_text


def drop_pin(def_text, v_text, nets_at, cell, pin, old):
    """One spare pin taken off net old, in the DEF and the netlist."""
    start, end = statement_span(def_text, def_name(old), nets_at)
    piece = def_text[start:end]
    if f" ( {cell} {pin} )" not in piece:
        raise InputError(f"no connection ( {cell} {pin} ) on {old}")
    def_text = def_text[:start] + piece.replace(f" ( {cell} {pin} )", "", 1) + def_text[end:]
    v_text, count = re.subn(r"(\s%s\s*\([^;]*?\.%s\()\s*%s\s*\)" % (re.escape(cell), re.escape(pin), v_name(old)),
                            lambda m: m.group(1) + ")", v_text, count=1)
    if count != 1:
        raise InputError(f"no connection .{pin}({old}) of {cell} in the netlist")
    return def_text, v_text


# Cases that damage the used list alone, and those that need one
LIST_CASES = ("unlisted", "stranger")
USED_CASES = LIST_CASES + ("unloaded", "tied", "tiedall")


def write_broken(args):
    masters, settings, layout, pin_nets = read_inputs(args)
    spares = Spares(layout, masters, settings)
    if not layout.spares:
        raise InputError("no spare cell to damage")
    used = read_used(args.used) if args.used else {}
    if args.break_ in USED_CASES and not used:
        raise InputError(f"bad case {args.break_} needs --used")
    if args.break_ in LIST_CASES:
        write_broken_list(args, layout, used)
        return
    with open(args.def_) as handle:
        def_text = handle.read()
    with open(args.netlist) as handle:
        v_text = handle.read()
    nets_at = re.search(r"\nNETS \d+ ;", def_text).start()
    groups = sorted((c for c in spares.members if c.startswith("g")), key=cluster_key)
    # spare input pins on a tie net: (cell, pin) -> net
    tie_of = {(cell, pin): nets[0] for cell, pins in pin_nets.items() for pin, nets in pins.items()
              if len(nets) == 1 and TIE_NET.match(nets[0]) and cell in layout.spares and cell not in used
              and masters[layout.spares[cell].master].pins.get(pin) == "INPUT"}
    case = args.break_
    if case == "moved":
        cell, pin = min(key for key in tie_of if spares.cluster.get(key[0]) == groups[0])
        net = re.compile(r"\n\s*- ([A-Za-z_][A-Za-z0-9_]*) \(").search(def_text, nets_at)
        while net.group(1).startswith(SPARE):
            net = re.compile(r"\n\s*- ([A-Za-z_][A-Za-z0-9_]*) \(").search(def_text, net.end())
        def_text, v_text = move_pin(def_text, v_text, nets_at, cell, pin, tie_of[(cell, pin)], net.group(1))
        note = f"{cell} {pin} moved from {tie_of[(cell, pin)]} onto {net.group(1)}"
    elif case == "ninth":
        limit = int(settings["tie_loads"])
        ties = sorted({net for key, net in tie_of.items() if spares.cluster.get(key[0]) == groups[0]})
        target, donors = ties[0], [key for key in sorted(tie_of) if tie_of[key] in ties[1:]]
        loads = sum(1 for net in tie_of.values() if net == target)
        if used:
            # a used constant's input may stay on the tie: every spare input counts
            loads = sum(1 for inst, pin in layout.nets[target] if inst in layout.spares
                        and masters[layout.spares[inst].master].pins.get(pin) == "INPUT")
        moved = 0
        while loads <= limit:
            cell, pin = donors.pop(0)
            def_text, v_text = move_pin(def_text, v_text, nets_at, cell, pin, tie_of[(cell, pin)], target)
            loads += 1
            moved += 1
        note = f"{moved} pins moved onto {target} from other ties of {groups[0]}: {loads} loads"
    elif case == "renamed":
        numbers = [int(c[1:]) for c in spares.members if c.startswith("b")]
        numbers += [int(b["name"][1:]) for b in settings["banks"] if re.match(r"b\d+$", b["name"])]
        new = f"b{max(numbers, default=-1) + 1}"
        pattern = re.compile(r"(?<![A-Za-z0-9_$\\])spare_%s_" % groups[0])
        def_text, v_text = pattern.sub(f"spare_{new}_", def_text), pattern.sub(f"spare_{new}_", v_text)
        note = f"group {groups[0]} renamed {new}"
    elif case == "far":
        flops = [(name,) + spares.centre(cell) for name, cell in layout.spares.items()
                 if cell.master == settings["flop"] and name in spares.cluster]
        def nearest(register):
            x, y = spares.centre(register)
            return min(abs(fx - x) + abs(fy - y) for _, fx, fy in flops)
        register = max(layout.registers, key=nearest)
        x, y = spares.centre(register)
        moved = []
        for name, fx, fy in flops:
            if abs(fx - x) + abs(fy - y) <= args.max_distance:
                start, end = statement_span(def_text, name, 0)
                cell = layout.spares[name]
                shift = FAR_UM * layout.dbu * (1 if fx >= x else -1)
                piece = def_text[start:end].replace(f"( {cell.x} {cell.y} )", f"( {cell.x + shift} {cell.y} )", 1)
                def_text = def_text[:start] + piece + def_text[end:]
                moved.append(name)
        note = f"{len(moved)} spare flops within {args.max_distance:g} um of {register.name} moved {FAR_UM} um away: " \
               + ", ".join(moved)
    elif case == "master":
        name = min(n for n in layout.spares if layout.spares[n].master.endswith("_1")
                   and layout.spares[n].master[:-2] + "_2" in masters and n in spares.cluster)
        old = layout.spares[name].master
        new = old[:-2] + "_2"
        v_text, count = re.subn(r"\b%s(\s+)%s(\s*\()" % (re.escape(old), re.escape(name)),
                                lambda m: new + m.group(1) + name + m.group(2), v_text, count=1)
        if count != 1:
            raise InputError(f"no instance {name} in the netlist")
        note = f"{name} is {new} in the netlist, {old} in the DEF"
    elif case == "empty":
        names = set(layout.spares)
        lines, section, skip = [], None, False
        for line in def_text.splitlines(keepends=True):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                gone = len(names) if section == "COMPONENTS" else sum(1 for n in layout.nets if n.startswith(SPARE))
                line = f"{section} {int(words[1]) - gone} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif section and words[:1] == ["-"] and unescape(words[1]).startswith(SPARE):
                skip = True
            if not skip:
                lines.append(line)
            if skip and line.rstrip().endswith(";"):
                skip = False
        def_text = "".join(lines)
        v_text = re.sub(r"\n\s*(wire\s+)?\S+\s+spare_\w+\s*(\([^;]*\))?\s*;", "", v_text)
        note = f"{len(names)} spare cells and their nets taken out"
    elif case == "unparsed":
        name = min(spares.cluster)
        start, end = statement_span(def_text, name, 0)
        cell = layout.spares[name]
        piece = def_text[start:end].replace(f"( {cell.x} ", f"( {cell.x}x ", 1)
        def_text = def_text[:start] + piece + def_text[end:]
        note = f"x of {name} written {cell.x}x"
    elif case == "unloaded":
        name = next((n for n in used if n in layout.spares), None)
        if name is None:
            raise InputError("no used cell in the DEF to take the load from")
        outputs = [(pin, net) for pin, d in masters[layout.spares[name].master].pins.items() if d == "OUTPUT"
                   for net in pin_nets.get(name, {}).get(pin, [])]
        for pin, net in outputs:
            def_text, v_text = drop_pin(def_text, v_text, nets_at, name, pin, net)
        note = f"{name}'s outputs taken off " + ", ".join(f"{pin} {net}" for pin, net in outputs)
    elif case == "tied":
        found = None
        for name, entry in used.items():
            if entry.use not in ("logic", "flop", "repeater") or name not in layout.spares:
                continue
            inputs = sorted((pin, nets[0]) for pin, nets in pin_nets.get(name, {}).items()
                            if len(nets) == 1 and not TIE_NET.match(nets[0])
                            and masters[layout.spares[name].master].pins.get(pin) == "INPUT")
            ties = sorted(net for net in layout.nets if TIE_NET.match(net)
                          and TIE_NET.match(net).group(1) == spares.cluster.get(name))
            if inputs and ties:
                found = (name, inputs[0][0], inputs[0][1], ties[0])
                break
        if found is None:
            raise InputError("no used cell of use logic, flop or repeater with an input off its ties")
        name, pin, old, tie = found
        def_text, v_text = move_pin(def_text, v_text, nets_at, name, pin, old, tie)
        note = f"{name} {pin} moved from {old} onto {tie}"
    elif case == "tiedall":
        name = next((n for n, e in used.items() if e.use == "logic_tie" and n in layout.spares), None)
        if name is None:
            raise InputError("no used cell of use logic_tie")
        pins = pin_nets.get(name, {})
        inputs = sorted(pin for pin, d in masters[layout.spares[name].master].pins.items() if d == "INPUT")
        kept = [pins[pin][0] for pin in inputs if len(pins.get(pin, [])) == 1 and TIE_NET.match(pins[pin][0])]
        if not kept:
            raise InputError(f"{name} keeps no input on a tie net")
        moved = []
        for pin in inputs:
            old = pins[pin][0]
            if old != kept[0]:
                def_text, v_text = move_pin(def_text, v_text, nets_at, name, pin, old, kept[0])
                moved.append(f"{pin} from {old}")
        note = f"{name}: " + ", ".join(moved) + f" moved onto {kept[0]}"
    else:
        raise InputError(f"no bad case {case}")
    for path, text in ((args.bad_def, def_text), (args.bad_netlist, v_text)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    print(f"spare check bad input {case}: {note}; written to {args.bad_def} and {args.bad_netlist}")


def write_broken_list(args, layout, used):
    """A damaged copy of the used list alone."""
    with open(args.used) as handle:
        lines = handle.readlines()
    first = next(iter(used.values()))
    if args.break_ == "unlisted":
        lines = [line for number, line in enumerate(lines, 1) if number != first.lineno]
        note = f"{first.cell} ({first.use}) left out of the list"
    else:
        numbers = [int(match.group(2)) for match in map(SPARE_NAME.match, layout.spares)
                   if match and match.group(1) == "g"]
        cluster = f"g{max(numbers, default=0) + 1:02d}"
        stranger = f"spare_{cluster}_{first.role}"
        lines.append(f"{stranger}\t{first.master}\t{cluster}\t{first.role}\t{first.use}\n")
        note = f"{stranger}, a cell that the DEF lacks, added to the list"
    os.makedirs(os.path.dirname(os.path.abspath(args.bad_used)), exist_ok=True)
    with open(args.bad_used, "w") as handle:
        handle.writelines(lines)
    print(f"spare check bad input {args.break_}: {note}; written to {args.bad_used}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default="", help="level name for the report and map")
    parser.add_argument("--def", dest="def_", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist (write_verilog)")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", help="a macro's LEF (CLASS BLOCK), once each")
    parser.add_argument("--settings", required=True, help="the level's eco2 settings (JSON)")
    parser.add_argument("--banks", type=int, help="expected bank count")
    parser.add_argument("--area", type=float, nargs=2, metavar=("LO", "HI"),
                        help="window of the spare area, percent of the standard-cell area without fill")
    parser.add_argument("--max-distance", type=float, help="register to nearest spare flop, um")
    parser.add_argument("--expect-clusters", type=int, help="expected cluster count")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--map", help="spare map (TSV)")
    parser.add_argument("--break", dest="break_", help="write a damaged copy (bad input) instead")
    parser.add_argument("--bad-def", help="damaged DEF (with --break)")
    parser.add_argument("--bad-netlist", help="damaged netlist (with --break)")
    parser.add_argument("--used", help="the used-spare list of a metal-only revision")
    parser.add_argument("--bad-used", help="damaged used-spare list (with --break and --used)")
    args = parser.parse_args()

    if args.break_:
        if args.break_ in LIST_CASES:
            if not (args.used and args.bad_used and args.max_distance is not None):
                parser.error(f"--break {args.break_} needs --used, --bad-used and --max-distance")
        elif not (args.bad_def and args.bad_netlist and args.max_distance is not None):
            parser.error("--break needs --bad-def, --bad-netlist and --max-distance")
        try:
            write_broken(args)
        except InputError as error:
            raise SystemExit(f"spare check bad input {args.break_}: {error}")
        return
    if args.banks is None or args.area is None or args.max_distance is None or not args.out:
        parser.error("the check needs --banks, --area, --max-distance and --out")

    report = Report()
    report.add(f"spare check of {args.level or 'a level'}: {args.def_}, {args.netlist}, {args.settings}")
    try:
        run(args, report)
    except InputError as error:
        report.item("input", [str(error)], "cannot run the check")
    except Exception as error:          # a crash is a failure, never a pass
        report.item("input", [f"{type(error).__name__}: {error}"], "the check crashed")
    report.add("spare check: PASS" if not report.failed else f"spare check: FAIL ({', '.join(report.failed)})")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    sys.exit(0 if not report.failed else 1)


if __name__ == "__main__":
    main()
