#!/usr/bin/env python3
# ============================================================================
# cell_classes.py  --  cell count and area by class, per level and stage
# ============================================================================
"""Count and area of each level's cells by class, from the synthesized netlist to the final DEF.

Input, for each level under BUILD/LEVEL/results: 1_synth.v (the synthesized
netlist), 1_synth.sdc (for the clock ports), and the DEFs 3_place, 4_cts,
5_1_grt, 5_route and 6_final. Areas come from the LEF SIZE of each master,
pin directions and cell functions from the slow-corner Liberty.

A cell falls into the first class whose rule it meets:

  macro         the master is a LEF CLASS BLOCK (SRAMs, uwd_tile).
  fill          the master is a LEF CLASS CORE SPACER (sg13g2_fill_*,
                sg13g2_decap_*); the flow names them FILLER_*.
  tap           the master is a LEF CLASS CORE WELLTAP or ENDCAP, or the
                name is TAP_* or PHY_*. The kit needs none, so 0 is expected.
  antenna       the master is a LEF CLASS CORE ANTENNACELL: the router's
                ANTENNA_* and the global-route hook's tile_antenna_*.
  tie           the Liberty cell has outputs and no input (sg13g2_tiehi,
                sg13g2_tielo): synthesis's and those that the floorplan's
                tie repair and placement make, named after their loads.
  spare         a cell named spare_*: the spare clusters of the eco2 stage,
                their tie cells included (architecture, Release 1.4)
  added         a cell that an ECO added from its own synthesis, named in
                the file that --added gives for the level (the ECO stage's
                list of its terms' cells)
  logic         the instance name is a cell of the synthesized netlist:
                gates, flops (scan-swapped ones keep their names), clock
                gates and synthesis's buffers, whatever master they now have.
  clock tree    a buffer, inverter or delay cell, not from synthesis, that
                drives a clock net. Clock nets are traced from the clock
                ports of 1_synth.sdc through buffers, inverters and delay
                cells, and through the GCLK pin of integrated clock gates.
                This covers the tree builder's clkbuf_*, the project's trunk
                clk_* and its balancing cells *_delay*. A cell named clkbuf_*,
                clk_* or *_delay* off the clock nets stops the script.
  hold          a buffer or delay cell named hold<N>: hold repair.
  timing repair a buffer or inverter named rebuffer<N> or split<N> (setup
                repair), fanout<N>, load_slew<N>, max_cap<N>, max_length<N>
                or wire<N> (repair_design), input<N> or output<N> (port
                buffers). Hold repair may have resized one to a delay cell;
                it stays in this class.
  restructured  a gate named remap<N>: logic that setup repair rebuilt in
                place of synthesis's.
  reset tree    a buffer named reset_tree_* (the static trees hook's placed
                tree of the clk reset).
  scan          a buffer named scan_en_tree_* (the static trees hook's
                placed tree, or the scan stitch hook's where the static
                trees hook has not replaced it) or scan_out_buffer_* (the
                scan stitch hook), or any other buffer or inverter without a
                tool's name that drives a net of the scan enable tree, traced
                from the scan_en port through buffers and inverters: the
                global-route hook's buffers at the tiles' scan_en pins.
                Repair and hold cells on that tree keep their own classes.
  hook buffers  buffers of the project's hooks that are neither clock nor
                scan: the bank channel's *_channel_buffer (write word drivers
                to the SRAMs) and the global-route hook's tile_input_*.

A cell that meets no rule, or whose name and function disagree (a hold<N>
that is no buffer, say), stops the script with exit 1, as does a missing
file, a DEF whose COMPONENTS count differs from the cells read, a total
that differs from it, or a line of the log count table that it cannot read.
The script fails on a bad input; the make target cell-classes-bad shows it.

Output: OUT/cell_classes.txt (a table a level: classes as rows, stages as
columns, count and area; cells added and removed between stages; the flow
logs' own counts beside them, by the labels and patterns of
tools/log_counts.tsv) and OUT/cell_classes.rst (the count and area tables
as an RST fragment).
"""

import argparse
import collections
import datetime
import os
import re
import sys

LEVELS = ("uwd_tile", "hutia_uwd")
STAGES = ("1_synth", "3_place", "4_cts", "5_1_grt", "5_route", "6_final")

# Flow logs of the stages that lead to each DEF. 3_6_place_repair_timing is
# left out: the clock tree stage reads 3_place.odb, which comes before it.
STAGE_LOGS = {
    "3_place": ("2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
                "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"),
    "4_cts": ("4_1_cts",),
    "5_1_grt": ("5_1_grt",),
    "5_route": ("5_2_route", "5_3_fillcell"),
    "6_final": ("6_1_fill", "6_report"),
}

CLASSES = (
    ("logic", "logic from synthesis"),
    ("added", "logic added by an ECO"),
    ("restructured", "logic rebuilt by setup repair"),
    ("repair", "timing repair buffers"),
    ("hold", "hold buffers and delay cells"),
    ("clock", "clock tree"),
    ("reset", "reset tree"),
    ("scan", "scan enable tree, chain outputs"),
    ("hook", "hook buffers"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
    ("spare", "spare clusters"),
    ("tap", "tap cells"),
    ("fill", "fill cells"),
    ("macro", "macros"),
)

SCAN_ENABLE_PORT = "scan_en"

# Cells that an ECO added from its own synthesis, by level (--added)
ADDED = {}

# Names that the tools and the project's hooks give; each name class also
# needs the master that its rule names (checked in classify).
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|input|output)\d+$")
RESTRUCTURED_NAME = re.compile(r"remap\d+$")
SCAN_NAME = re.compile(r"(scan_en_tree_(\d+_\d+|root)(_r\d+_\d+)?|scan_out_buffer_\d+)$")
RESET_NAME = re.compile(r"reset_tree_(\d+_\d+|root)(_r\d+_\d+)?$")
HOOK_NAME = re.compile(r"(tile_input_\d+(_cell)?|\w+_channel_buffer)$")
CLOCK_NAME = re.compile(r"(clkbuf_.*|clk_.*|.*_delay\d*(_cell)?)$")
TAP_NAME = re.compile(r"(TAP|PHY)_")
# The route hook renames a cell named like its net to NAME_cell, so the
# stage-to-stage comparison takes NAME_cell for NAME.
RENAME_SUFFIX = "_cell"


class ClassError(Exception):
    pass


# ------------------------------------------------------------- libraries
def read_lef(paths):
    """{master: (class, width, height)} of the LEF macros."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ClassError(f"no LEF {path}")
        name = kind = size = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name, kind, size = fields[1], None, None
                elif name and fields[0] == "CLASS" and kind is None:
                    kind = " ".join(f for f in fields[1:] if f != ";")
                elif name and fields[0] == "SIZE" and size is None:
                    size = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    if kind is None or size is None:
                        raise ClassError(f"{path}: macro {name} lacks CLASS or SIZE")
                    masters[name] = (kind, size[0], size[1])
                    name = None
    return masters


def read_liberty(paths):
    """{cell: {"in": [pins], "out": [pins], "function": {pin: expr}, "icg": bool}}."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ClassError(f"no Liberty {path}")
        cell = pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"in": [], "out": [], "function": {}, "icg": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell["icg"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["in"].append(pin)
                    elif direction == "output":
                        cell["out"].append(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["function"][pin] = match.group(1).replace(" ", "")
    return cells


def is_buffer_like(lib):
    """A buffer, inverter or delay cell: one input, one output that follows it."""
    if lib is None or len(lib["in"]) != 1 or len(lib["out"]) != 1:
        return False
    function = lib["function"].get(lib["out"][0], "")
    source = lib["in"][0]
    return function in (source, f"!{source}", f"({source})", f"!({source})", f"{source}'")


# ------------------------------------------------------------- netlist
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam"}


def read_synth(path):
    """{instance: master} of the flat synthesized netlist."""
    if not os.path.isfile(path):
        raise ClassError(f"no synthesized netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"(?m)^\s*module\b", text)) != 1:
        raise ClassError(f"{path}: not one flat module")
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)
        if head[0] in VERILOG_KEYWORDS or head[0].startswith("("):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise ClassError(f"{path}: unparsed statement: {statement[:80]!r}")
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        if name in cells:
            raise ClassError(f"{path}: instance {name} twice")
        cells[name] = match.group(1)
    if not cells:
        raise ClassError(f"{path}: no cell")
    return cells


def read_clock_ports(path):
    if not os.path.isfile(path):
        raise ClassError(f"no constraints {path}")
    ports = []
    with open(path) as file:
        for line in file:
            if line.lstrip().startswith("create_clock"):
                match = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", line)
                if not match:
                    raise ClassError(f"{path}: unparsed clock: {line.strip()}")
                ports.append(match.group(1))
    if not ports:
        raise ClassError(f"{path}: no create_clock on a port")
    return ports


# ------------------------------------------------------------- DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """(declared count, {instance: master}, {net: [(instance or PIN, pin)]})."""
    if not os.path.isfile(path):
        raise ClassError(f"no DEF {path}")
    components, nets = {}, {}
    declared = None
    section = None
    pending = ""
    net = None
    net_open = False
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section, declared = "components", int(stripped.split()[1])
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if pending:
                    raise ClassError(f"{path}: unterminated component {pending[:60]!r}")
                section = None
                continue
            if section == "components":
                pending = f"{pending} {stripped}" if pending else stripped
                if not pending.endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                if len(fields) < 3 or fields[0] != "-":
                    raise ClassError(f"{path}: unparsed component: {' '.join(fields)[:80]!r}")
                name = unescape(fields[1])
                if name in components:
                    raise ClassError(f"{path}: component {name} twice")
                components[name] = fields[2]
            else:
                fields = stripped.split()
                if fields and fields[0] == "-":
                    net = unescape(fields[1])
                    nets[net] = []
                    net_open = True
                    fields = fields[2:]
                if not net_open:
                    continue
                # Connections stand before the first '+' or the closing ';'
                index = 0
                while index < len(fields):
                    token = fields[index]
                    if token in ("+", ";") or token.startswith("+"):
                        net_open = False
                        break
                    if token == "(" and index + 3 < len(fields) and fields[index + 3] == ")":
                        nets[net].append((unescape(fields[index + 1]), unescape(fields[index + 2])))
                        index += 4
                        continue
                    raise ClassError(f"{path}: unparsed net line of {net}: {stripped[:80]!r}")
    if declared is None:
        raise ClassError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise ClassError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    if not nets:
        raise ClassError(f"{path}: no NETS section")
    return declared, components, nets


# ------------------------------------------------------------- classes
def traced_nets(components, nets, liberty, start_ports, through_icg):
    """Nets reached from the given ports through buffer-like cells (and clock gates)."""
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst].append((pin, net))
    reached = set()
    queue = [net for net, connections in nets.items()
             if any(inst == "PIN" and pin in start_ports for inst, pin in connections)]
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            lib = liberty.get(components.get(inst))
            if lib is None or pin not in lib["in"]:
                continue
            follow = is_buffer_like(lib) or (through_icg and lib["icg"] and pin in ("CLK", "CK"))
            if follow:
                queue.extend(out_net for out_pin, out_net in pins_of[inst] if out_pin in lib["out"])
    return reached, pins_of


def classify(components, nets, synth, lef, liberty, clock_ports, where, added=frozenset()):
    """{instance: class}; ClassError on a cell that meets no rule."""
    clock_nets, pins_of = traced_nets(components, nets, liberty, clock_ports, True)
    scan_nets, _ = traced_nets(components, nets, liberty, [SCAN_ENABLE_PORT], False)
    classes, errors = {}, []
    for name, master in components.items():
        if master not in lef:
            errors.append(f"{name}: master {master} in no LEF")
            continue
        kind = lef[master][0]
        lib = liberty.get(master)
        buffer_like = is_buffer_like(lib)
        drives = {net for pin, net in pins_of.get(name, []) if lib and pin in lib["out"]}
        found = None
        if kind.startswith("BLOCK"):
            found = "macro"
        elif kind == "CORE SPACER":
            found = "fill"
        elif kind in ("CORE WELLTAP", "ENDCAP") or kind.startswith("ENDCAP") or TAP_NAME.match(name):
            found = "tap"
        elif kind == "CORE ANTENNACELL":
            found = "antenna"
        elif name.startswith("spare_"):
            found = "spare"
        elif lib is not None and lib["out"] and not lib["in"]:
            found = "tie"
        elif name in synth:
            found = "logic"
        elif name in added:
            found = "added"
        elif buffer_like and drives & clock_nets:
            found = "clock"
        elif HOLD_NAME.match(name) and buffer_like:
            found = "hold"
        elif REPAIR_NAME.match(name) and buffer_like:
            found = "repair"
        elif RESTRUCTURED_NAME.match(name) and lib is not None and lib["out"] and lib["in"]:
            found = "restructured"
        elif RESET_NAME.match(name) and buffer_like:
            found = "reset"
        elif buffer_like and (SCAN_NAME.match(name) or drives & scan_nets):
            found = "scan"
        elif HOOK_NAME.match(name) and buffer_like:
            found = "hook"
        if found is None:
            errors.append(f"{name} ({master}): unclassified")
            continue
        # A clock name must sit on the clock nets, and a clock class cell
        # outside synthesis must carry no name of another class.
        if CLOCK_NAME.match(name) and found not in ("clock", "logic"):
            errors.append(f"{name} ({master}): clock name, but classed {found}")
        classes[name] = found
    if errors:
        shown = "\n  ".join(errors[:20])
        more = f"\n  ... and {len(errors) - 20} more" if len(errors) > 20 else ""
        raise ClassError(f"{where}: {len(errors)} cell(s) not classified:\n  {shown}{more}")
    return classes


# ------------------------------------------------------------- logs
# The flow logs' counts by label and pattern. The table stands under tools/
# with the other files that hold a tool's messages.
LOG_COUNTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "log_counts.tsv")


def read_log_patterns(path):
    """[(label, compiled pattern)] of the table, in its order."""
    if not os.path.isfile(path):
        raise ClassError(f"no log count table {path}")
    patterns, labels = [], set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                raise ClassError(f"{path}:{number}: unparsed line {line[:80]!r}")
            label, pattern = fields
            try:
                compiled = re.compile(pattern, flags=re.M)
            except re.error as error:
                raise ClassError(f"{path}:{number}: bad pattern: {error}")
            # Group 1 is the count that each match adds
            if compiled.groups < 1:
                raise ClassError(f"{path}:{number}: pattern without a group")
            if label in labels:
                raise ClassError(f"{path}:{number}: label {label!r} twice")
            labels.add(label)
            patterns.append((label, compiled))
    if not patterns:
        raise ClassError(f"{path}: no pattern")
    return patterns


def cell_type_report(log_dir):
    """The final report's own 'Cell type report' rows, [(kind, count, area)]."""
    path = os.path.join(log_dir, "6_report.log")
    rows = []
    if not os.path.isfile(path):
        return rows
    inside = False
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("Cell type report:"):
                inside = True
                continue
            if inside:
                match = re.match(r"\s+(\S.*?)\s+(\d+)\s+([\d.]+)\s*$", line)
                if not match:
                    break
                rows.append((match.group(1), int(match.group(2)), float(match.group(3))))
    return rows


def log_counts(log_dir, stage, patterns):
    """[(what, total, files)] for the stage's logs; missing logs are named, not counted."""
    rows, missing = [], []
    totals = collections.OrderedDict((what, [0, []]) for what, _ in patterns)
    for log in STAGE_LOGS.get(stage, ()):
        path = os.path.join(log_dir, f"{log}.log")
        if not os.path.isfile(path):
            missing.append(log)
            continue
        with open(path, errors="replace") as file:
            text = file.read()
        for what, pattern in patterns:
            for match in pattern.finditer(text):
                totals[what][0] += int(match.group(1))
                if log not in totals[what][1]:
                    totals[what][1].append(log)
    for what, (total, files) in totals.items():
        if files:
            rows.append((what, total, files))
    return rows, missing


# ------------------------------------------------------------- tables
def fmt_int(value):
    return f"{value:,}"


def text_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * w for w in widths))
    return "\n".join(lines)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    def line(row):
        return " ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(row)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def level_report(build, level, lef, liberty):
    results = os.path.join(build, level, "results")
    synth = read_synth(os.path.join(results, "1_synth.v"))
    clock_ports = read_clock_ports(os.path.join(results, "1_synth.sdc"))
    for name, master in synth.items():
        if master not in lef:
            raise ClassError(f"{level} 1_synth.v: {name}: master {master} in no LEF")
    counts = {stage: collections.Counter() for stage in STAGES}
    areas = {stage: collections.Counter() for stage in STAGES}
    declared = {}
    names = {}
    masters = {}

    def area(master):
        return lef[master][1] * lef[master][2]

    # Synthesis: logic, ties and macros by the same rules as the DEFs
    for name, master in synth.items():
        kind = lef[master][0]
        lib = liberty.get(master)
        if kind.startswith("BLOCK"):
            found = "macro"
        elif lib is not None and lib["out"] and not lib["in"]:
            found = "tie"
        else:
            found = "logic"
        counts["1_synth"][found] += 1
        areas["1_synth"][found] += area(master)
        names.setdefault("1_synth", {})[name] = found
    declared["1_synth"] = len(synth)
    masters["1_synth"] = dict(synth)

    for stage in STAGES[1:]:
        path = os.path.join(results, f"{stage}.def")
        count, components, nets = read_def(path)
        classes = classify(components, nets, synth, lef, liberty, clock_ports, f"{level} {stage}.def",
                           ADDED.get(level, frozenset()))
        for name, cls in classes.items():
            counts[stage][cls] += 1
            areas[stage][cls] += area(components[name])
        if sum(counts[stage].values()) != count:
            raise ClassError(f"{level} {stage}.def: {sum(counts[stage].values())} classified, "
                             f"COMPONENTS {count}")
        declared[stage] = count
        names[stage] = classes
        masters[stage] = components
    return synth, counts, areas, declared, names, masters, clock_ports


def changes(names, masters, synth, liberty):
    """Per stage after the first: {class: [added, removed]}, and logic details."""
    result = {}
    for before, after in zip(STAGES, STAGES[1:]):
        old, new = names[before], names[after]
        moved = collections.OrderedDict((cls, [0, 0]) for cls, _ in CLASSES)
        renamed = {name[:-len(RENAME_SUFFIX)] for name in new
                   if name.endswith(RENAME_SUFFIX) and name not in old
                   and name[:-len(RENAME_SUFFIX)] in old and name[:-len(RENAME_SUFFIX)] not in new}
        for name, cls in new.items():
            base = name[:-len(RENAME_SUFFIX)] if name.endswith(RENAME_SUFFIX) and name[:-len(RENAME_SUFFIX)] in renamed else name
            if base not in old:
                moved[cls][0] += 1
        for name, cls in old.items():
            if name not in new and name not in renamed:
                moved[cls][1] += 1
        result[after] = moved
    # A flop whose new master has the scan enable pin that the old one lacks
    # was swapped for its scan twin; any other change of master is a resize.
    def scan_swapped(old, new):
        return "SCE" in liberty.get(new, {}).get("in", []) and "SCE" not in liberty.get(old, {}).get("in", [])
    logic = {}
    for stage in STAGES[1:]:
        kept = [name for name, cls in names[stage].items() if cls == "logic"]
        swapped = resized = 0
        for name in kept:
            if scan_swapped(synth[name], masters[stage][name]):
                swapped += 1
                # sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_2: swapped and resized
                resized += masters[stage][name].rsplit("_", 1)[-1] != synth[name].rsplit("_", 1)[-1]
            elif masters[stage][name] != synth[name]:
                resized += 1
        logic[stage] = (len(kept), swapped, resized)
    return result, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="build folder with uwd_tile/ and hutia_uwd/")
    parser.add_argument("--out", required=True, help="folder for cell_classes.txt and .rst")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files: cells, SRAM, tile abstract")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for pin directions")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--max-placed", nargs="+", default=[], metavar="LEVEL=COUNT",
                        help="target: placed cells without fill and macros at the last stage")
    parser.add_argument("--added", nargs="+", default=[], metavar="LEVEL=FILE",
                        help="cells that an ECO added from its own synthesis, one DEF name a line")
    parser.add_argument("--log-counts", default=LOG_COUNTS, metavar="TABLE",
                        help="labels and patterns of the flow logs' counts (default: tools/log_counts.tsv)")
    args = parser.parse_args()
    targets = {}
    for item in args.max_placed:
        level, _, count = item.partition("=")
        if level not in LEVELS or not count.isdigit():
            parser.error(f"--max-placed {item}: LEVEL=COUNT with a level of {', '.join(LEVELS)}")
        targets[level] = int(count)

    try:
        for item in args.added:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                raise ClassError(f"--added {item}: LEVEL=FILE with a level of {', '.join(LEVELS)}")
            if not os.path.isfile(path):
                raise ClassError(f"--added {item}: no file {path}")
            with open(path) as file:
                names = {line.strip() for line in file if line.strip() and not line.startswith("#")}
            if not names:
                raise ClassError(f"--added {item}: names no cell")
            ADDED[level] = frozenset(names)
        patterns = read_log_patterns(args.log_counts)
        lef = read_lef(args.lef)
        liberty = read_liberty(args.lib)
        text, rst = [], []
        build = os.path.abspath(args.build)
        header_note = f"Generated by scripts/cell_classes.py from {build}."
        text.append(header_note)
        text.append("Areas in um2, from the LEF size of each master. Stages: 1_synth.v, then each stage's DEF.")
        rst.append(f".. {header_note}")
        verdicts = []
        for level in args.levels:
            synth, counts, areas, declared, names, masters, clock_ports = level_report(build, level, lef, liberty)
            if level in targets:
                placed = sum(v for c, v in counts[STAGES[-1]].items() if c not in ("fill", "macro"))
                verdicts.append((level, placed, targets[level]))
            moved, logic = changes(names, masters, synth, liberty)
            head = ["class"] + list(STAGES)
            count_rows, area_rows = [], []
            for cls, label in CLASSES:
                count_rows.append([label] + [fmt_int(counts[s][cls]) for s in STAGES])
                area_rows.append([label] + [fmt_int(round(areas[s][cls])) for s in STAGES])
            count_rows.append(["total"] + [fmt_int(sum(counts[s].values())) for s in STAGES])
            count_rows.append(["cells in netlist or DEF"] + [fmt_int(declared[s]) for s in STAGES])
            area_rows.append(["total"] + [fmt_int(round(sum(areas[s].values()))) for s in STAGES])
            area_rows.append(["total without fill and macros"] +
                             [fmt_int(round(sum(v for c, v in areas[s].items() if c not in ("fill", "macro"))))
                              for s in STAGES])

            text.append("")
            text.append(f"=== {level}: files read")
            for stage in STAGES:
                path = os.path.join(build, level, "results", "1_synth.v" if stage == "1_synth" else f"{stage}.def")
                stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
                text.append(f"  {path}  {stamp:%Y-%m-%d %H:%M} UTC")
            text.append("")
            text.append(f"=== {level}: cell count (clock ports {' '.join(clock_ports)})")
            text.append(text_table(head, count_rows))
            text.append("")
            text.append(f"=== {level}: cell area, um2")
            text.append(text_table(head, area_rows))
            text.append("")
            text.append(f"=== {level}: synthesis cells kept as logic (of {fmt_int(counts['1_synth']['logic'])})")
            text.append(text_table(["stage", "kept", "removed", "scan-swapped", "resized"],
                                   [[s, fmt_int(logic[s][0]), fmt_int(counts['1_synth']['logic'] - logic[s][0]),
                                     fmt_int(logic[s][1]), fmt_int(logic[s][2])] for s in STAGES[1:]]))
            text.append("")
            text.append(f"=== {level}: cells added / removed since the stage before (NAME_cell counts as NAME)")
            text.append(text_table(["class"] + list(STAGES[1:]),
                                   [[label] + [f"+{moved[s][cls][0]} -{moved[s][cls][1]}" for s in STAGES[1:]]
                                    for cls, label in CLASSES]))
            text.append("")
            text.append(f"=== {level}: the flow logs' own counts, for comparison (not a check)")
            log_dir = os.path.join(build, level, "logs")
            for stage in STAGES[1:]:
                rows, missing = log_counts(log_dir, stage, patterns)
                text.append(f"{stage}:" + (f" logs missing: {' '.join(missing)}" if missing else ""))
                for what, total, files in rows:
                    text.append(f"  {what:48s} {total:8d}  ({' '.join(files)})")
            report = cell_type_report(log_dir)
            if report:
                text.append("6_report's cell type report (the tool's own kinds):")
                for kind, count, cell_area in report:
                    text.append(f"  {kind:48s} {count:8d}  {cell_area:14,.0f} um2")

            rst.append("")
            rst.append(f"{level}: cell count by class, from the synthesized netlist and the DEFs in {build}/{level}/results.")
            rst.append("")
            rst.append(rst_table(head, count_rows))
            rst.append("")
            rst.append(f"{level}: cell area by class in um2, from the same files.")
            rst.append("")
            rst.append(rst_table(head, area_rows))
    except ClassError as error:
        print(f"cell classes: FAIL: {error}", file=sys.stderr)
        return 1

    missed = []
    if verdicts:
        text.append("")
        text.append("=== targets")
    for level, placed, target in verdicts:
        verdict = "met" if placed <= target else "missed"
        text.append(f"{level}: {fmt_int(placed)} placed cells without fill at {STAGES[-1]} against at most"
                    f" {fmt_int(target)}: {verdict}")
        if placed > target:
            missed.append(f"{level} has {fmt_int(placed)} placed cells without fill, over {fmt_int(target)}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cell_classes.txt"), "w") as file:
        file.write("\n".join(text) + "\n")
    with open(os.path.join(args.out, "cell_classes.rst"), "w") as file:
        file.write("\n".join(rst) + "\n")
    print("\n".join(text))
    if missed:
        print(f"cell classes: target missed: {'; '.join(missed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
