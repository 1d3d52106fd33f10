#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  --  the top's power and cells by unit, class and kind
# ============================================================================
"""Where the top's power on the workload and its placed cells go.

    power_breakdown.py BUILD --lef LEF... --lib LIB... [--clock-pins WORK --typ-lib LIB]

The sign-off command's power analysis gives one total for the top. Changes
to the layout need to know which units, which kinds of cell and which kind
of power make it up, and why the flow added its repair buffers and clock
tree. This script splits that analysis, and changes nothing.

Inputs under BUILD:
  hutia_uwd/results/6_final.def, 1_synth.v, 1_synth.sdc   the routed top
  uwd_tile/results/6_final.def, 1_synth.v, 1_synth.sdc    the routed tile
  signoff/LEVEL/power/instances.tsv    the sign-off power analysis of each
                                       level: internal, switching and
                                       leakage watts of every instance
  signoff/LEVEL/report.json            the analysis total (power_mw)
  signoff/hutia_uwd/activity/activity.tcl   the workload's pin activity
  hutia_uwd/logs/*.log                 the flow's repair and tree messages,
                                       found by the patterns of
                                       tools/power_log_lines.tsv

Cells are classed by scripts/cell_classes.py's rules on 6_final.def; its
"logic from synthesis" is split here into registers, clock gates and
logic. A cell is given a unit thus:
  named    a cell whose name starts with u_NAME. (synthesis keeps the RTL
           hierarchy in the names of registers, clock gates, SRAMs and
           some gates) belongs to u_NAME; u_tile0..3 are the tiles.
  logic    an unnamed synthesis gate, a gate rebuilt by repair or a tie
           cell takes the unit that owns most of the pins it drives,
           looking through flow-inserted buffers to the pins at their end;
           gates are resolved outward from the named cells, nearest first.
  flow     a flow-inserted buffer (clock tree, repair, hold, scan enable
           tree, hook buffers) takes the unit of the pins at the end of its
           buffer tree if they all belong to one unit; a tree that reaches
           more than one unit is counted as "shared".
  antenna  a diode takes the unit of the other pins on its net, as a
           buffer does.
An output port counts for the unit that drives it by name (rpt_* report,
apb_* APB, scan_out test ports).

The tiles are macros at the top: their instances carry no power in the
top's table, and the analysis adds each tile's own sign-off power (the
tile's table, taken four times). The rows of every table must add up to
report.json's power_mw within 0.5%, and every instance of the DEF must
have a row in the power table, or the script fails.

With --clock-pins WORK, openroad repeats the top's and the tile's analysis
in WORK with the register pins other than CLK held still (their duty kept),
so that each register's internal power is what its clock pin alone costs;
the difference to the analysis is the data's share.

The report quotes the flow's log lines on repair and on the clock tree
word for word, as the logs' evidence. The patterns that find those lines
and the tree builder's figures stand in tools/power_log_lines.tsv, with
the other files that hold a tool's messages.

Exit 1 with one line 'power breakdown: FAIL reason' on a missing file, a
missing column, an unparsed line, a log line table that is missing,
unparsed or incomplete, an unknown unit or class, or rows that do not sum
to the total.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402  the project's cell classes, so that both reports agree

TOP = "hutia_uwd"
TILE = "uwd_tile"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
# The analysis total and the sum of the rows may differ by rounding only;
# 0.5% is the bound set for this report, far above the tables' float rounding.
TOLERANCE = 0.005

# The top's RTL instances (rtl/hutia_uwd.sv), in the order of the data path.
UNITS = (
    ("u_tile0", "tile, phase 0"),
    ("u_tile1", "tile, phase 1"),
    ("u_tile2", "tile, phase 2"),
    ("u_tile3", "tile, phase 3"),
    ("u_ingest", "ingest"),
    ("u_queue", "write queue"),
    ("u_ring", "ring and SRAMs"),
    ("u_sched", "scheduler"),
    ("u_context", "feeder: block context"),
    ("u_peak", "peak"),
    ("u_cordic", "CORDIC"),
    ("u_report", "report"),
    ("u_apb", "APB"),
    ("u_cfg", "configuration"),
    ("u_clk_reset", "clk reset synchronizer"),
    ("u_pclk_reset", "pclk reset synchronizer"),
)
SHARED = "shared"
TEST_PORTS = "test ports"
# Output ports by the unit that drives them (rtl/hutia_uwd.sv)
PORT_UNITS = (("rpt_", "u_report"), ("apb_", "u_apb"), ("scan_out", TEST_PORTS))

# Classes of this report, from cell_classes.py's classes; logic is split.
CLASS_ROWS = (
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("logic", "logic"),
    ("restructured", "logic rebuilt by setup repair"),
    ("clock", "clock tree"),
    ("repair", "repair buffers"),
    ("hold", "hold cells"),
    ("reset", "reset tree"),
    ("scan", "scan enable tree"),
    ("hook", "hook buffers"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
)
FLOW_BUFFERS = ("clock", "repair", "hold", "reset", "scan", "hook")

# Repair buffer names by the repair that made them (OpenROAD's resizer)
REPAIR_CAUSES = (
    ("rebuffer", "setup repair, rebuffering (repair_timing)"),
    ("split", "setup repair, load splitting (repair_timing)"),
    ("fanout", "fan-out limit (repair_design)"),
    ("load_slew", "slew limit (repair_design)"),
    ("max_cap", "capacitance limit (repair_design)"),
    ("max_length", "wire length (repair_design)"),
    ("wire", "long wire (repair_design)"),
    ("input", "input port buffer"),
    ("output", "output port buffer"),
)


class Fail(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fail(f"missing file {path}")
    return path


# ------------------------------------------------------------- inputs
def read_power_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    rows = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            raise Fail(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(c) for c in COLUMNS]
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[index[0]], fields[index[1]]
                values = tuple(float(fields[i]) for i in index[2:])
            except (IndexError, ValueError):
                raise Fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if name in rows:
                raise Fail(f"{path}:{number}: instance {name} twice")
            rows[name] = (cell,) + values
    if not rows:
        raise Fail(f"{path}: no instance")
    return rows


def read_report(path):
    with open(need(path)) as file:
        try:
            figures = json.load(file)["figures"]
        except (ValueError, KeyError):
            raise Fail(f"{path}: no figures")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "placed_cells"):
        if not isinstance(figures.get(key), (int, float)):
            raise Fail(f"{path}: no figure {key}")
    return figures


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or port: (transitions per second, duty)}, pins as INST.PIN."""
    activity = {}
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            found = ACTIVITY.match(line)
            if found:
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            elif line.startswith("set "):
                raise Fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        raise Fail(f"{path}: no activity")
    return activity


def read_macro_pins(paths):
    """{macro: {pin: INPUT|OUTPUT|INOUT}} of the LEF BLOCK macros."""
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(need(path)) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    pins[macro][pin] = words[1]
    return pins


def level_cells(build, level, lef, liberty):
    """(components, nets, classes) of the level's final DEF, by cell_classes's rules."""
    results = os.path.join(build, level, "results")
    synth = cell_classes.read_synth(need(os.path.join(results, "1_synth.v")))
    clocks = cell_classes.read_clock_ports(need(os.path.join(results, "1_synth.sdc")))
    where = f"{level} 6_final.def"
    _, components, nets = cell_classes.read_def(need(os.path.join(results, "6_final.def")))
    classes = cell_classes.classify(components, nets, synth, lef, liberty, clocks, where)
    for name, cls in classes.items():
        if cls == "logic":
            lib = liberty.get(components[name])
            if lib is not None and lib["icg"]:
                classes[name] = "clock_gate"
            elif lib is not None and "CLK" in lib["in"]:
                classes[name] = "register"
    return components, nets, classes


# ------------------------------------------------------------- units
def unit_of_name(name):
    for unit, _ in UNITS:
        if name == unit or name.startswith(unit + "."):
            return unit
    if re.match(r"u_\w+[.]", name):
        raise Fail(f"instance {name}: unit not in the top's RTL instances")
    return None


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    raise Fail(f"output port {port}: no unit")


def connectivity(components, nets, liberty, macro_pins):
    """({instance: nets it drives}, {net: load pins}, {instance: nets it sits on})."""
    def direction(inst, pin):
        master = components[inst]
        lib = liberty.get(master)
        if lib is not None:
            return "out" if pin in lib["out"] else "in"
        kind = macro_pins.get(master, {}).get(pin)
        if kind is None:
            raise Fail(f"{inst} ({master}): no direction for pin {pin}")
        return "out" if kind == "OUTPUT" else "in"

    outputs = collections.defaultdict(list)
    loads = {}
    on_net = collections.defaultdict(list)
    for net, connections in nets.items():
        loads[net] = []
        for inst, pin in connections:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
                continue
            on_net[inst].append(net)
            if direction(inst, pin) == "out":
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
    # A port on a net that no cell drives is an input port, its driver
    driven = {net for nets_out in outputs.values() for net in nets_out}
    for net in loads:
        if net not in driven:
            loads[net] = [load for load in loads[net] if load[0] != "PIN"]
    return outputs, loads, on_net


def gated_registers(classes, outputs, loads):
    """Registers whose clock comes through a clock gate."""
    gated = set()
    for name, cls in classes.items():
        if cls != "clock_gate":
            continue
        stack = list(outputs[name])
        while stack:
            for inst, pin in loads[stack.pop()]:
                if classes.get(inst) == "clock":
                    stack.extend(outputs[inst])
                elif classes.get(inst) == "register":
                    gated.add(inst)
    return gated


def attribute(components, nets, classes, liberty, macro_pins):
    """({instance: unit}, {instance: True where the loads were split}, outputs, loads)."""
    outputs, loads, on_net = connectivity(components, nets, liberty, macro_pins)

    # End loads of a net: load pins, looking through flow buffers
    memo = {}

    def end_loads(net):
        if net in memo:
            return memo[net]
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst != "PIN" and classes.get(inst) in FLOW_BUFFERS:
                    stack.extend(outputs[inst])
                else:
                    found.append((inst, pin))
        memo[net] = found
        return found

    units = {}
    split = {}
    for name, cls in classes.items():
        if cls == "fill":
            continue
        unit = unit_of_name(name)
        if unit:
            units[name] = unit

    def load_unit(inst, pin):
        return port_unit(pin) if inst == "PIN" else units.get(inst)

    # Unnamed gates and ties, outward from the named cells
    pending = [n for n, c in classes.items() if n not in units and c in ("logic", "restructured", "tie",
                                                                        "register", "clock_gate")]
    ends = {n: [e for net in outputs[n] for e in end_loads(net)] for n in pending}
    while pending:
        wave = {}
        for name in pending:
            known = [u for u in (load_unit(*e) for e in ends[name]) if u]
            if known:
                count = collections.Counter(known)
                wave[name] = max(count, key=lambda u: (count[u], -order(u)))
                split[name] = len(count) > 1
        if not wave:
            break
        units.update(wave)
        pending = [n for n in pending if n not in wave]
    for name in pending:
        units[name] = "unattributed"

    # Flow buffers by the units at the end of their tree; diodes by their net
    for name, cls in classes.items():
        if cls in FLOW_BUFFERS and name not in units:
            found = {load_unit(*e) for net in outputs[name] for e in end_loads(net)}
        elif cls == "antenna" and name not in units:
            found = {load_unit(*e) for net in on_net[name] for e in end_loads(net) if e[0] != name}
        else:
            continue
        found.discard(None)
        units[name] = found.pop() if len(found) == 1 else (SHARED if found else "unattributed")
    return units, split, outputs, loads


def order(unit):
    names = [u for u, _ in UNITS] + [TEST_PORTS, SHARED, "unattributed"]
    return names.index(unit) if unit in names else len(names)


# ------------------------------------------------------------- tables
def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(c).ljust(widths[0]) if i == 0 else str(c).rjust(widths[i]) for i, c in enumerate(r))
             for r in [header] + rows]
    lines.insert(1, "  ".join("-" * w for w in widths))
    return "\n".join(lines)


def power_sum(power, names):
    total = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for i in range(4):
            total[i] += power[name][i + 1]
    return total


def check_total(what, rows_w, total_mw):
    if total_mw <= 0 or abs(rows_w * 1e3 - total_mw) > TOLERANCE * total_mw:
        raise Fail(f"{what}: rows sum to {rows_w * 1e3:.4f} mW, the analysis total is {total_mw:.4f} mW")
    return f"{what}: rows {rows_w * 1e3:.4f} mW, analysis {total_mw:.4f} mW, residue {rows_w * 1e3 - total_mw:+.4f} mW"


# ------------------------------------------------------------- logs
# The patterns of the log lines that this report reads, by use. The table
# stands under tools/ with the other files that hold a tool's messages.
LOG_LINES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools",
                                          "power_log_lines.tsv"))
# Each use: the groups that its pattern must have (None: any), and whether
# it may have more than one row. The code below reads the groups by number.
# The two starts of a block have none, since re.split returns every group.
LOG_USES = {
    "repair quote": (None, True),
    "repair start": (4, False),
    "tree build": (0, False),
    "tree report": (0, False),
    "tree net": (2, False),
    "tree buffers": (1, False),
    "tree depth": (2, False),
    "tree latency": (3, False),
    "tree note": (None, True),
}


def read_log_lines(path):
    """{use: [(label, compiled pattern)]} of the table, every use present."""
    if not os.path.isfile(path):
        raise Fail(f"no log line table {path}")
    uses = collections.defaultdict(list)
    labels = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(f.strip() for f in fields):
                raise Fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            use, label, pattern = fields
            if use not in LOG_USES:
                raise Fail(f"{path}:{number}: unknown use {use!r}")
            groups, repeats = LOG_USES[use]
            if uses[use] and not repeats:
                raise Fail(f"{path}:{number}: use {use!r} twice")
            if label in labels:
                raise Fail(f"{path}:{number}: label {label!r} twice")
            try:
                compiled = re.compile(pattern, flags=re.M)
            except re.error as error:
                raise Fail(f"{path}:{number}: bad pattern: {error}")
            if groups is not None and compiled.groups != groups:
                raise Fail(f"{path}:{number}: use {use!r}: {compiled.groups} groups in the pattern, {groups} wanted")
            labels.add(label)
            uses[use].append((label, compiled))
    missing = [use for use in LOG_USES if not uses[use]]
    if missing:
        raise Fail(f"{path}: no row for {', '.join(missing)}")
    return uses


def log_text(build, stage):
    with open(need(os.path.join(build, TOP, "logs", f"{stage}.log")), errors="replace") as file:
        return file.read()


def repair_log_lines(build, patterns):
    """The flow's own counts of what each repair found and did."""
    lines = []
    wanted = [pattern for _, pattern in patterns["repair quote"]]
    start = patterns["repair start"][0][1]
    for stage in ("2_1_floorplan", "3_4_place_resized", "4_1_cts", "5_1_grt", "5_2_route"):
        text = log_text(build, stage)
        for line in text.splitlines():
            # Quoted from the text after the message's tag ("[INFO ...] ")
            if any(p.search(line) for p in wanted):
                lines.append(f"  {stage:18s} {line.split('] ', 1)[-1].strip()}")
        # setup repair's first row: worst slack and ends before repair
        for found in start.finditer(text):
            lines.append(f"  {stage:18s} setup repair starts at WNS {found.group(1)} ns, TNS {found.group(2)} ns, "
                         f"{found.group(3)} ends, worst {found.group(4)}")
    return lines


def tree_log(build, patterns):
    """Per clock net that the tree builder built: (net, sinks, buffers, depth, latency min, max, build, wire)."""
    text = log_text(build, "4_1_cts")
    # One row each, as read_log_lines ensures
    run = patterns["tree build"][0][1]
    report_label, report = patterns["tree report"][0]
    head_line = patterns["tree net"][0][1]
    made_line = patterns["tree buffers"][0][1]
    depth_line = patterns["tree depth"][0][1]
    latency_line = patterns["tree latency"][0][1]
    # Blocks: each net's report, and each run of the tree builder, which
    # numbers the runs that follow it
    nets, build_index = [], 0
    for block in re.split(f"(?={report.pattern})|(?={run.pattern})", text, flags=re.M):
        if run.match(block):
            build_index += 1
            continue
        head = head_line.match(block)
        if not head:
            continue
        made = made_line.search(block)
        depth = depth_line.search(block)
        latency = latency_line.search(block)
        if not (made and depth and latency):
            raise Fail(f"4_1_cts.log: unparsed tree report of {head.group(1)}")
        nets.append((head.group(1), int(head.group(2)), int(made.group(1)), int(depth.group(2)),
                     float(latency.group(1)), float(latency.group(2)), build_index, int(latency.group(3))))
    if not nets:
        raise Fail(f"4_1_cts.log: no tree report (pattern {report_label!r})")
    notes = [line.strip() for line in text.splitlines()
             if any(pattern.search(line) for _, pattern in patterns["tree note"])]
    return nets, notes


# Bands of output activity, in toggles of Q per clock cycle
BANDS = ((0.0, 0.0, "Q never toggles"), (0.0, 0.01, "under 1% of cycles"),
         (0.01, 0.1, "1% to 10% of cycles"), (0.1, None, "10% or more"))


def register_bands(put, level, classes, outputs, loads, activity, power, pins):
    """Registers by how often their output toggles, with their clock-pin power."""
    put("")
    put(f"=== {level} registers by the activity of their output on the workload")
    clk_rate = activity.get("clk", (0.0, 0.0))[0] / 2
    if clk_rate <= 0:
        raise Fail(f"{level} activity.tcl: no clk activity")
    gated = gated_registers(classes, outputs, loads)
    registers = [n for n, c in classes.items() if c == "register"]
    rows = []
    for low, high, label in BANDS:
        names = []
        for name in registers:
            if f"{name}.Q" not in activity:
                raise Fail(f"{level} activity.tcl: no activity of {name}.Q")
            rate = activity[f"{name}.Q"][0] / clk_rate
            if (high == 0.0 and rate == 0.0) or (high != 0.0 and low <= rate and (high is None or rate < high)
                                                  and rate > 0.0):
                names.append(name)
        alone = sum(pins[n][1] for n in names) if pins else None
        rows.append([label, f"{len(names):,}", f"{sum(1 for n in names if n in gated):,}",
                     f"{sum(1 for n in names if '_DFFE_' in n):,}",
                     mw(alone) if alone is not None else "not run", mw(sum(power[n][1] for n in names)),
                     mw(sum(power[n][4] for n in names))])
    put(table(["output activity", "registers", "behind a gate", "enable flops", "clock pin", "internal",
               "total"], rows))
    put(f"Toggles of Q per clk cycle ({clk_rate / 1e6:.2f} MHz); power in mW of one {level}. 'enable flops':"
        f" synthesis named them $_DFFE_ (a hold multiplexer in front of D).")
    put(f"Registers behind the {sum(1 for c in classes.values() if c == 'clock_gate')} clock gates:"
        f" {len(gated):,} of {len(registers):,}.")
    put("")
    put(f"{level} registers by unit and clock gating (power in mW):")
    rows = []
    by_unit = collections.OrderedDict()
    for name in registers:
        unit = (unit_of_name(name) or "unnamed") if level == TOP else f"{level}, all"
        by_unit.setdefault(unit, []).append(name)
    for unit, names in sorted(by_unit.items(), key=lambda item: -sum(power[n][4] for n in item[1])):
        free = [n for n in names if n not in gated]
        quiet = [n for n in free if activity[f"{n}.Q"][0] / clk_rate < 0.01]
        rows.append([unit, f"{len(names):,}", mw(sum(power[n][4] for n in names)), f"{len(free):,}",
                     mw(sum(power[n][4] for n in free)), f"{len(quiet):,}", mw(sum(power[n][4] for n in quiet)),
                     mw(sum(pins[n][1] for n in quiet)) if pins else "not run"])
    free = [n for n in registers if n not in gated]
    quiet = [n for n in free if activity[f"{n}.Q"][0] / clk_rate < 0.01]
    rows.append(["total", f"{len(registers):,}", mw(sum(power[n][4] for n in registers)), f"{len(free):,}",
                 mw(sum(power[n][4] for n in free)), f"{len(quiet):,}", mw(sum(power[n][4] for n in quiet)),
                 mw(sum(pins[n][1] for n in quiet)) if pins else "not run"])
    put(table(["unit", "registers", "total", "ungated", "ungated total", "ungated, Q < 1%", "their total",
               "their clock pins"], rows))


# ------------------------------------------------------------- register clock pins
CLOCK_PIN_TCL = r"""namespace eval ::so {}
foreach lib {%(libs)s} { read_liberty $lib }
read_db %(odb)s
sta::set_path_divider [lindex [exec grep -m1 DIVIDER %(spef)s] 1]
read_spef %(spef)s
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source %(ports)s
source %(activity)s
# The registers: every instance of the masters that this script classed so
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst ref_name] in {%(masters)s}} { lappend registers $inst }
}
set before {}
foreach inst $registers { lappend before [lindex [sta::instance_power $inst [sta::cmd_scene]] 0] }
# Every pin but CLK held still; the duty stays, so the cell's states keep
# the probabilities that its clock-pin power tables are chosen by.
# Duties are all read first: a read after a change propagates the activity
# anew, which would make the loop quadratic.
set held {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0 $duty }
set out [open %(out)s w]
foreach inst $registers value $before {
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $value \
                         [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
}
close $out
puts "CLOCK PINS [llength $registers]"
"""


def clock_pin_power(build, level, masters, work, openroad, typ_lib):
    """{register: (internal as analysed, internal with the clock pin alone)} in watts."""
    run = os.path.join(build, "signoff", level)
    power = os.path.join(run, "power")
    if not os.path.isdir(power):
        raise Fail(f"missing folder {power}")
    libs = [need(typ_lib)] + sorted(os.path.join(power, f) for f in os.listdir(power)
                                    if re.match(r"macro\d+\.lib$", f))
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, "clock_pins.tsv")
    script = os.path.join(folder, "clock_pins.tcl")
    with open(script, "w") as file:
        file.write(CLOCK_PIN_TCL % {
            "libs": " ".join(libs), "odb": need(os.path.join(run, "layout", "final.odb")),
            "spef": need(os.path.join(run, "parasitics", "typ_1p20V_25C.spef")),
            "ports": need(os.path.join(power, "ports.sdc")),
            "activity": need(os.path.join(run, "activity", "activity.tcl")),
            "masters": " ".join(sorted(masters)), "out": out})
    log = os.path.join(folder, "clock_pins.log")
    with open(log, "w") as file:
        # Four threads at most for this work; the top's run takes under a
        # minute, so an hour's time-out means a hung run, which fails.
        try:
            code = subprocess.call([openroad, "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                                   stdout=file, stderr=subprocess.STDOUT, cwd=folder, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Fail(f"openroad on {level}: {error}")
    if code != 0 or not os.path.isfile(out):
        raise Fail(f"openroad on {level} ended with {code}; see {log}")
    result = {}
    with open(out) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                result[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise Fail(f"{out}:{number}: unparsed line {line.strip()[:80]!r}")
    if not result:
        raise Fail(f"{out}: no register")
    return result


# ------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="build folder with hutia_uwd/, uwd_tile/ and signoff/")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files: cells, SRAM, tile abstract")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for pin directions")
    parser.add_argument("--clock-pins", metavar="WORK", help="folder for the openroad runs of the clock pins")
    parser.add_argument("--typ-lib", help="the cells' typical Liberty, which the power analysis read")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--log-lines", default=LOG_LINES, metavar="TABLE",
                        help="patterns of the flow log lines that the report reads"
                             " (default: tools/power_log_lines.tsv)")
    args = parser.parse_args()
    try:
        out = report(os.path.abspath(args.build), args)
    except (Fail, cell_classes.ClassError) as error:
        print(f"power breakdown: FAIL {' '.join(str(error).split())[:300]}")
        return 1
    print("\n".join(out))
    return 0


def report(build, args):
    log_patterns = read_log_lines(args.log_lines)
    lef = cell_classes.read_lef(args.lef)
    liberty = cell_classes.read_liberty(args.lib)
    macro_pins = read_macro_pins(args.lef)
    if args.clock_pins and not args.typ_lib:
        raise Fail("--clock-pins needs --typ-lib")

    # Every input is read before any figure is printed.
    top_power = read_power_table(os.path.join(build, "signoff", TOP, "power", "instances.tsv"))
    tile_power = read_power_table(os.path.join(build, "signoff", TILE, "power", "instances.tsv"))
    top_figures = read_report(os.path.join(build, "signoff", TOP, "report.json"))
    tile_figures = read_report(os.path.join(build, "signoff", TILE, "report.json"))
    activity = read_activity(os.path.join(build, "signoff", TOP, "activity", "activity.tcl"))
    tile_activity = read_activity(os.path.join(build, "signoff", TILE, "activity", "activity.tcl"))
    components, nets, classes = level_cells(build, TOP, lef, liberty)
    tile_components, tile_nets, tile_classes = level_cells(build, TILE, lef, liberty)
    tile_outputs, tile_loads, _ = connectivity(tile_components, tile_nets, liberty, macro_pins)
    repair_lines = repair_log_lines(build, log_patterns)
    cts_nets, tree_notes = tree_log(build, log_patterns)

    for level, comps, power in ((TOP, components, top_power), (TILE, tile_components, tile_power)):
        missing = [n for n in comps if n not in power]
        extra = [n for n in power if n not in comps]
        if missing or extra:
            raise Fail(f"{level}: {len(missing)} DEF instances without power ({(missing + [''])[0]}), "
                       f"{len(extra)} power rows not in the DEF ({(extra + [''])[0]})")

    units, split, outputs, loads = attribute(components, nets, classes, liberty, macro_pins)
    tiles = sorted(n for n, m in components.items() if m == TILE)
    srams = sorted(n for n, c in classes.items() if c == "macro" and n not in tiles)
    placed = [n for n, c in classes.items() if c not in ("fill", "macro")]

    # ------------------------------------------------ reconciliation
    top_rows = power_sum(top_power, components)
    tile_rows = power_sum(tile_power, tile_components)
    lines = []
    put = lines.append
    put(f"Power and cells of {TOP}, by unit, class and kind (scripts/power_breakdown.py)")
    put(f"Read from {build}: {TOP}/results/6_final.def and {TILE}/results/6_final.def (cells, nets),")
    put(f"signoff/{TOP}/power/instances.tsv and signoff/{TILE}/power/instances.tsv (power of each instance,")
    put("typical corner, the workload's activity), the report.json of each level (totals) and the flow logs.")
    put("Power in mW. Cells are placed cells without fill; SRAMs and tiles are macros and counted apart.")
    put("")
    put("=== Reconciliation")
    put(check_total(f"{TILE} alone", tile_rows[3], tile_figures["power_mw"]))
    put(f"{TOP}: its own instances {mw(top_rows[3])} mW (the tile instances carry 0 in its table)"
        f" + {len(tiles)} x {mw(tile_rows[3])} mW of the tile's analysis")
    put(check_total(f"{TOP} with {len(tiles)} tiles", top_rows[3] + len(tiles) * tile_rows[3], top_figures["power_mw"]))
    kinds = (("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"))
    for i, (kind, key) in enumerate(kinds):
        put(check_total(f"{TOP} {kind}, its own instances", top_rows[i], top_figures[key]))
    if len(placed) != top_figures["placed_cells"]:
        raise Fail(f"{len(placed)} placed cells without fill, report.json says {top_figures['placed_cells']}")
    put(f"placed cells without fill: {len(placed):,} (report.json placed_cells {top_figures['placed_cells']:,});"
        f" macros {len(srams)} SRAMs and {len(tiles)} tiles; fill {sum(1 for c in classes.values() if c == 'fill'):,}")
    tile_placed = [n for n, c in tile_classes.items() if c not in ("fill", "macro")]
    put(f"{TILE}: placed cells without fill {len(tile_placed):,} each")

    # ------------------------------------------------ clock pins
    pins = {}
    if args.clock_pins:
        for level, comps, cls in ((TOP, components, classes), (TILE, tile_components, tile_classes)):
            masters = {comps[n] for n, c in cls.items() if c == "register"}
            pins[level] = clock_pin_power(build, level, masters, os.path.abspath(args.clock_pins),
                                          args.openroad, args.typ_lib)
            registers = [n for n, c in cls.items() if c == "register"]
            if set(registers) != set(pins[level]):
                raise Fail(f"{level}: the openroad run found {len(pins[level])} registers, the DEF {len(registers)}")
            power = top_power if level == TOP else tile_power
            for name, (before, _) in pins[level].items():
                if abs(before - power[name][1]) > 1e-9 + 1e-3 * abs(power[name][1]):
                    raise Fail(f"{level}: {name}: internal {before} in the openroad run, "
                               f"{power[name][1]} in the analysis")

    # ------------------------------------------------ by unit
    unit_names = [u for u, _ in UNITS] + [TEST_PORTS, SHARED, "unattributed"]
    labels = dict(UNITS, **{TEST_PORTS: "test ports", SHARED: "shared flow buffer trees",
                            "unattributed": "drive no pin"})
    by_unit = collections.defaultdict(list)
    for name in placed + srams:
        by_unit[units[name]].append(name)
    put("")
    put("=== By unit (top cells; a tile row adds the tile's own analysis)")
    put("Unit: RTL instance of rtl/hutia_uwd.sv. 'flow' counts the flow-inserted cells of the unit (clock, repair,")
    put("hold, scan, hook, antenna, tie); 'split' the gates whose pins reach more than one unit (majority taken).")
    header = ["unit", "label", "cells", "flow", "split", "internal", "switching", "leakage", "total", "share %"]
    rows, total_w, total_cells = [], 0.0, 0
    grand = top_rows[3] + len(tiles) * tile_rows[3]
    for unit in unit_names:
        names = [n for n in by_unit.get(unit, []) if n not in srams]
        sram_names = [n for n in by_unit.get(unit, []) if n in srams]
        if not names and not sram_names and unit not in dict(UNITS):
            continue
        p = power_sum(top_power, names + sram_names)
        if unit in tiles:
            p = [a + b for a, b in zip(p, tile_rows)]
        flow = sum(1 for n in names if classes[n] not in ("register", "clock_gate", "logic", "restructured"))
        rows.append([unit, labels[unit], f"{len(names):,}", f"{flow:,}", f"{sum(1 for n in names if split.get(n)):,}",
                     mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3]), f"{100 * p[3] / grand:.1f}"])
        total_w += p[3]
        total_cells += len(names)
    rows.append(["total", "", f"{total_cells:,}", "", "", "", "", "", mw(total_w), "100.0"])
    put(table(header, rows))
    put(check_total("by unit", total_w, top_figures["power_mw"]))
    put(f"Tile rows: top cells attributed to the tile + the tile's analysis, {mw(tile_rows[3])} mW "
        f"(internal {mw(tile_rows[0])}, switching {mw(tile_rows[1])}, leakage {mw(tile_rows[2])}).")
    put(f"u_ring holds the {len(srams)} SRAMs: {mw(power_sum(top_power, srams)[3])} mW of its row.")
    groups = (("tiles", [u for u in tiles]), ("peak and CORDIC", ["u_peak", "u_cordic"]),
              ("APB and configuration", ["u_apb", "u_cfg", "u_pclk_reset"]))
    for label, members in groups:
        names = [n for u in members for n in by_unit.get(u, [])]
        p = power_sum(top_power, names)[3] + (len([u for u in members if u in tiles]) * tile_rows[3])
        put(f"  {label} ({' '.join(members)}): {len([n for n in names if n not in srams]):,} cells, {mw(p)} mW")

    # ------------------------------------------------ unit x class
    put("")
    put("=== Cells by unit and class (top)")
    class_keys = [c for c, _ in CLASS_ROWS]
    header = ["unit"] + [c for c in class_keys] + ["total"]
    rows = []
    for unit in unit_names:
        names = [n for n in by_unit.get(unit, []) if n not in srams]
        if not names:
            continue
        count = collections.Counter(classes[n] for n in names)
        rows.append([unit] + [f"{count[c]:,}" for c in class_keys] + [f"{len(names):,}"])
    count = collections.Counter(classes[n] for n in placed)
    rows.append(["total"] + [f"{count[c]:,}" for c in class_keys] + [f"{len(placed):,}"])
    put(table(header, rows))

    # ------------------------------------------------ by class
    def class_table(comps, cls, power, title, scale=1):
        put("")
        put(title)
        header = ["class", "cells", "internal", "switching", "leakage", "total", "share %"]
        rows, sums = [], [0.0] * 4
        whole = power_sum(power, comps)[3] * scale
        for key, label in CLASS_ROWS + (("macro", "macros"),):
            names = [n for n, c in cls.items() if c == key]
            p = [v * scale for v in power_sum(power, names)]
            sums = [a + b for a, b in zip(sums, p)]
            rows.append([label, f"{len(names) * scale:,}", mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3]),
                         f"{100 * p[3] / whole:.1f}" if whole else "0"])
        fill = [n for n, c in cls.items() if c == "fill"]
        p = [v * scale for v in power_sum(power, fill)]
        sums = [a + b for a, b in zip(sums, p)]
        rows.append(["fill (not placed cells)", f"{len(fill) * scale:,}", mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3]), ""])
        rows.append(["total", "", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), ""])
        put(table(header, rows))
        return sums

    sums = class_table(components, classes, top_power,
                       f"=== By class, {TOP}'s own instances (tiles as macros with 0, SRAMs under macros)")
    put(check_total(f"{TOP} own instances by class", sums[3], top_figures["power_mw"] - len(tiles) *
                    tile_figures["power_mw"]))
    tile_sums = class_table(tile_components, tile_classes, tile_power,
                            f"=== By class, one {TILE} (its own analysis); the top counts it {len(tiles)} times")
    put(check_total(f"{TILE} by class", tile_sums[3], tile_figures["power_mw"]))
    put(f"{len(tiles)} tiles: {mw(len(tiles) * tile_rows[3])} mW, {len(tiles) * len(tile_placed):,} placed cells;"
        f" each copy counts with the same analysis (the tile's workload run), not with its own activity.")

    # ------------------------------------------------ by kind, clock network
    put("")
    put("=== By power kind")
    header = ["part", "internal", "switching", "leakage", "total"]
    rows = [["top's own instances"] + [mw(v) for v in top_rows],
            [f"{len(tiles)} tiles"] + [mw(len(tiles) * v) for v in tile_rows],
            ["total"] + [mw(a + len(tiles) * b) for a, b in zip(top_rows, tile_rows)]]
    put(table(header, rows))
    put("")
    put("=== Clock network")
    put("Clock tree: buffers, inverters and delay cells on the clock nets (their switching holds the clock wires")
    put("and every clock pin they drive). Clock gates: their whole power. Register clock pins: the registers'")
    put("internal power with every other pin held still (openroad run of this script, --clock-pins).")
    header = ["part", "level", "cells", "internal", "switching", "leakage", "total"]
    rows = []
    clock_total = 0.0
    for level, cls, power, scale in ((TOP, classes, top_power, 1), (TILE, tile_classes, tile_power, len(tiles))):
        for key, label in (("clock", "clock tree"), ("clock_gate", "clock gates")):
            names = [n for n, c in cls.items() if c == key]
            p = [v * scale for v in power_sum(power, names)]
            clock_total += p[3]
            rows.append([label, level + (f" x {scale}" if scale > 1 else ""), f"{len(names) * scale:,}",
                         mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3])])
        registers = [n for n, c in cls.items() if c == "register"]
        if level in pins:
            alone = sum(pins[level][n][1] for n in registers) * scale
            whole = sum(power[n][1] for n in registers) * scale
            clock_total += alone
            rows.append(["register clock pins", level + (f" x {scale}" if scale > 1 else ""),
                         f"{len(registers) * scale:,}", mw(alone), "", "", mw(alone)])
            rows.append(["(register data, not clock)", level + (f" x {scale}" if scale > 1 else ""), "",
                         mw(whole - alone), "", "", ""])
        else:
            rows.append(["register clock pins", level, f"{len(registers) * scale:,}", "not run", "", "", ""])
    rows.append(["SRAM clock pins", TOP, f"{len(srams)}", "not separated", "", "", ""])
    rows.append(["clock network", "both", "", "", "", "", mw(clock_total)])
    put(table(header, rows))
    put(f"Clock network share of {top_figures['power_mw']:.3f} mW: {100 * clock_total * 1e3 / top_figures['power_mw']:.1f}%"
        + ("" if pins else " (register clock pins not included)"))
    put("SRAM clock pins: the SRAM's Liberty books its read and write energy on A_CLK arcs under A_MEN;")
    put(f"the clock alone is not a separate entry. The 8 SRAMs: {mw(power_sum(top_power, srams)[3])} mW in all.")

    # ------------------------------------------------ registers by activity
    put("")
    for level, cls, level_outputs, level_loads, level_activity, power in (
            (TOP, classes, outputs, loads, activity, top_power),
            (TILE, tile_classes, tile_outputs, tile_loads, tile_activity, tile_power)):
        register_bands(put, level, cls, level_outputs, level_loads, level_activity, power, pins.get(level))

    # ------------------------------------------------ repair buffers
    repair = [n for n, c in classes.items() if c == "repair"]
    put("")
    put(f"=== Repair buffers ({len(repair):,}): cause by name, master, unit")
    causes = collections.OrderedDict((prefix, []) for prefix, _ in REPAIR_CAUSES)
    for name in repair:
        prefix = re.match(r"([a-z_]+?)\d+$", name)
        if not prefix or prefix.group(1) not in causes:
            raise Fail(f"repair buffer {name}: no known cause in its name")
        causes[prefix.group(1)].append(name)
    header = ["cause (name)", "repair", "cells", "total mW"]
    rows = [[prefix, text, f"{len(names):,}", mw(power_sum(top_power, names)[3])]
            for (prefix, text), names in zip(REPAIR_CAUSES, causes.values()) if names]
    put(table(header, rows))
    put("")
    masters = collections.Counter(components[n] for n in repair)
    header = ["master", "cells", "internal", "switching", "leakage", "total"]
    rows = []
    for master, number in masters.most_common():
        p = power_sum(top_power, [n for n in repair if components[n] == master])
        rows.append([master, f"{number:,}", mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3])])
    put(table(header, rows))
    put("")
    rows = []
    for unit in unit_names:
        names = [n for n in repair if units[n] == unit]
        if names:
            rows.append([unit, f"{len(names):,}", mw(power_sum(top_power, names)[3])])
    put(table(["driven unit", "repair buffers", "total mW"], rows))

    # Buffer trees by the cell that drives their root
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and net in outputs.get(inst, []):
                driver[net] = inst
            elif inst == "PIN" and not any(net in outputs.get(i, []) for i, _ in connections if i != "PIN"):
                driver.setdefault(net, f"port {pin}")
    input_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and classes.get(inst) in FLOW_BUFFERS and net not in outputs.get(inst, []):
                input_net[inst] = net

    def root(name):
        seen = 0
        while classes.get(name) in FLOW_BUFFERS and seen < 1000:
            net = input_net.get(name)
            name = driver.get(net, f"net {net}")
            seen += 1
        return name

    trees = collections.defaultdict(list)
    for name in repair + [n for n, c in classes.items() if c == "hold"]:
        trees[root(name)].append(name)
    put("")
    put("Largest buffer trees of repair and hold cells, by the cell or port that drives them:")
    header = ["root driver", "unit", "repair", "hold", "masters", "end pins (most: pin name)", "total mW"]
    rows = []
    for name, members in sorted(trees.items(), key=lambda item: -len(item[1]))[:15]:
        ends = {e for m in members for net in outputs[m] for e in loads[net] if classes.get(e[0]) not in FLOW_BUFFERS}
        kinds = collections.Counter(components[m].replace("sg13g2_", "") for m in members)
        end_pins = collections.Counter(pin for _, pin in ends).most_common(1)
        rows.append([name[:48], units.get(name, "port" if name.startswith("port") else "?"),
                     f"{sum(1 for m in members if classes[m] == 'repair'):,}",
                     f"{sum(1 for m in members if classes[m] == 'hold'):,}",
                     " ".join(f"{k}:{v}" for k, v in kinds.most_common(3)),
                     f"{len(ends):,} ({end_pins[0][0]}: {end_pins[0][1]:,})" if end_pins else "0",
                     mw(power_sum(top_power, members)[3])])
    put(table(header, rows))
    put(f"Roots: {len(trees):,} trees hold the {len(repair):,} repair buffers and the hold cells.")
    put("")
    put("The flow's own messages on what repair found and did:")
    lines.extend(repair_lines)

    # ------------------------------------------------ hold cells
    hold = [n for n, c in classes.items() if c == "hold"]
    put("")
    put(f"=== Hold cells ({len(hold):,})")
    masters = collections.Counter(components[n] for n in hold)
    put(table(["master", "cells", "total mW"],
              [[m, f"{c:,}", mw(power_sum(top_power, [n for n in hold if components[n] == m])[3])]
               for m, c in masters.most_common()]))
    rows = []
    for unit in unit_names:
        names = [n for n in hold if units[n] == unit]
        if names:
            rows.append([unit, f"{len(names):,}", mw(power_sum(top_power, names)[3])])
    put(table(["driven unit", "hold cells", "total mW"], rows))

    # ------------------------------------------------ clock tree
    clock = [n for n, c in classes.items() if c == "clock"]
    put("")
    put(f"=== Clock tree ({len(clock):,} cells)")
    parts = collections.OrderedDict((
        ("trunk, project's buffers (clk_*)", lambda n: re.match(r"clk_", n) and "_delay" not in n),
        ("balancing delay cells (*_delay*)", lambda n: "_delay" in n),
        ("tree builder, pclk", lambda n: n.startswith("clkbuf") and n.endswith("pclk")),
        ("tree builder, under the taps", lambda n: re.match(r"clkbuf_.*clk_(band|channel)_c", n)),
        ("tree builder, behind clock gates", lambda n: n.startswith("clkbuf")),
    ))
    header = ["part", "cells", "masters", "internal", "switching", "leakage", "total"]
    rows, taken, part_names = [], set(), {}
    for label, test in parts.items():
        names = [n for n in clock if n not in taken and test(n)]
        taken.update(names)
        part_names[label] = names
        kinds = collections.Counter(components[n].replace("sg13g2_", "") for n in names)
        p = power_sum(top_power, names)
        rows.append([label, f"{len(names):,}", " ".join(f"{k}:{v}" for k, v in kinds.most_common(4)),
                     mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3])])
    rest = [n for n in clock if n not in taken]
    if rest:
        raise Fail(f"clock cell {rest[0]}: no part of the tree")
    put(table(header, rows))
    put("")
    put("Links: clock cells that drive one pin, itself a clock cell; they add delay or reach, not fan-out.")
    put("Fan-out: the clock pins that each part's cells drive, per cell.")
    rows = []
    for label, names in part_names.items():
        links = [n for n in names if [load for net in outputs[n] for load in loads[net]] and
                 len([load for net in outputs[n] for load in loads[net]]) == 1 and
                 all(classes.get(i) == "clock" for net in outputs[n] for i, _ in loads[net])]
        driven = sum(len(loads[net]) for n in names for net in outputs[n])
        rows.append([label, f"{len(names):,}", f"{len(links):,}", mw(power_sum(top_power, links)[3]),
                     f"{driven / max(1, len(names)):.1f}"])
    put(table(["part", "cells", "links", "links mW", "fan-out"], rows))
    put("")
    put("Trees that the tree builder built (4_1_cts.log): first run on the gated nets, second on the taps and pclk")
    header = ["build", "nets", "sinks", "buffers", "depth", "latency ps (min to max)"]
    rows = []
    for index in sorted({t[6] for t in cts_nets}):
        group = [t for t in cts_nets if t[6] == index]
        rows.append([["gated nets", "taps and pclk"][min(index, 1)], f"{len(group)}", f"{sum(t[1] for t in group):,}",
                     f"{sum(t[2] for t in group):,}", f"{min(t[3] for t in group)} to {max(t[3] for t in group)}",
                     f"{min(t[4] for t in group):.0f} to {max(t[5] for t in group):.0f}"])
    put(table(header, rows))
    put("Deepest trees behind clock gates (net: gate, sinks, buffers, depth, latency ps, wire um):")
    gate_of = {net: name for name, cls in classes.items() if cls == "clock_gate" for net in outputs[name]}
    for net, sinks, made, depth, _, latest, _, wire in sorted((t for t in cts_nets if t[6] == 0),
                                                             key=lambda t: -t[5])[:6]:
        put(f"  {net}: {gate_of.get(net, '-')}, {sinks}, {made}, {depth}, {latest:.0f}, {wire:,}")
    put("Tap trees (net: sinks, buffers, depth, latency ps, wire um):")
    for net, sinks, made, depth, _, latest, build_index, wire in cts_nets:
        if build_index >= 1:
            put(f"  {net}: {sinks}, {made}, {depth}, {latest:.0f}, {wire:,}")
    put("The flow's own lines on the trunk, the balance and the tree builder's choices:")
    for note in tree_notes:
        put("  " + note[:200])
    return lines


if __name__ == "__main__":
    sys.exit(main())
