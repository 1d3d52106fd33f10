#!/usr/bin/env python3
# ============================================================================
# plan.py  --  the spares that revision 0x03 takes, and every pin it moves
# ============================================================================
"""Plan of the metal-only stage eco3 (architecture, Release 1.5).

    plan.py SETTINGS.json DUMP_FOLDER TERMS.v OUT_FOLDER

Reads the stage's dump of release 1.4's routed top (instances.tsv, pins.tsv,
ports.tsv), the synthesised terms (eco/eco3/uwd_eco3_terms.sv) and the
settings, and writes to OUT_FOLDER:

  plan.tsv         one line a pin that moves: pin INST PIN NET (a net named
                   eco3_* is new); the stage applies them in order
  used_spares.tsv  the spares used: cell, master, cluster, role, use
  plan_report.txt  what was chosen and why, one 'plan:' line each

Every cell of the change is a release 1.4 spare at its place. A spare is
free while each of its inputs is on a tie net (or a bank's gated clock)
and its output drives nothing.
"""

import json
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "L_LO", "L_HI"}
FLOP = "sg13g2_sdfrbpq_1"


def fail(text):
    sys.exit("plan: FAIL: " + text)


class Layout:
    def __init__(self, folder):
        self.pos = {}
        self.master = {}
        with open(folder + "/instances.tsv") as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                name, master, x, y, kind = line.rstrip("\n").split("\t")
                self.pos[name] = (float(x), float(y))
                self.master[name] = master
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        with open(folder + "/pins.tsv") as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                inst, pin, net, io = line.rstrip("\n").split("\t")
                self.pins[inst][pin] = net
                if io == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.ports = {}
        with open(folder + "/ports.tsv") as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                name, net, io = line.rstrip("\n").split("\t")
                self.ports[name] = (net, io)

    def inst(self, name):
        """A cell by its netlist name; the database escapes brackets."""
        if name in self.pos:
            return name
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if escaped in self.pos:
            return escaped
        fail("no cell %s in the layout" % name)

    def net_of(self, ref):
        inst, pin = ref.rsplit("/", 1)
        inst = self.inst(inst)
        if pin not in self.pins[inst]:
            fail("no pin %s in the layout" % ref)
        return self.pins[inst][pin]

    def net_points(self, net):
        points = [self.pos[i] for i, _ in self.loads.get(net, [])]
        if net in self.driver:
            points.append(self.pos[self.driver[net][0]])
        return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spare_parts(name):
    # spare_<cluster>_<role>
    match = re.match(r"spare_([bg]\d+)_(.+)$", name)
    return (match.group(1), match.group(2)) if match else (None, None)


class Spares:
    """Release 1.4's spares, and which of them are still free."""

    def __init__(self, layout):
        self.layout = layout
        self.free = {}
        for name, master in layout.master.items():
            if not name.startswith("spare_"):
                continue
            cluster, role = spare_parts(name)
            if cluster is None or role.startswith("tie") or role == "gate":
                continue
            pins = layout.pins[name]
            inputs_tied = all(re.match(r"spare_[bg]\d+_(tie\d+_net|gclk)$", net)
                              for pin, net in pins.items() if pin not in OUTPUT_PINS)
            outputs_free = all(not layout.loads.get(net) for pin, net in pins.items() if pin in OUTPUT_PINS)
            if inputs_tied and outputs_free:
                self.free[name] = master
        self.used = []

    def release(self, name):
        """A spare taken in this plan goes back to the free ones."""
        for row in self.used:
            if row[0] == name:
                self.used.remove(row)
                self.free[name] = row[1]
                return
        fail("%s was not taken" % name)

    def take(self, master, near, use, note, cluster=None, roles=None):
        best = None
        for name, m in self.free.items():
            if m != master:
                continue
            c, role = spare_parts(name)
            if cluster is not None and c != cluster:
                continue
            if roles is not None and not any(role.startswith(r) for r in roles):
                continue
            d = distance(self.layout.pos[name], near)
            if best is None or d < best[0]:
                best = (d, name)
        if best is None:
            fail("no free spare %s%s" % (master, " in " + cluster if cluster else ""))
        name = best[1]
        del self.free[name]
        c, role = spare_parts(name)
        self.used.append((name, master, c, role, use, note))
        return name


class Terms:
    """The synthesised terms: cells with their pins' nets (port or internal)."""

    def __init__(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail("no module in %s" % path)
        body = module.group(3)
        if re.search(r"^\s*assign\b", body, re.M):
            fail("the terms' netlist has assign statements")
        self.inputs, self.outputs = [], []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                (self.inputs if direction == "input" else self.outputs).append(name.strip())
        self.cells = []
        for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
            connections = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", pins))
            self.cells.append((name, master, connections))
        if not self.cells:
            fail("no cells in %s" % path)


def clock_leaves(layout):
    """Ungated leaf nets of clk: nets on a flop's CLK whose driver's chain of
    buffers reaches the port clk without a clock gate."""
    leaves = {}
    clk_net = layout.ports.get("clk", (None,))[0]
    for net, loads in layout.loads.items():
        if not any(pin == "CLK" and layout.master[inst].startswith("sg13g2_sdfrbpq") for inst, pin in loads):
            continue
        cursor, gated, hops = net, False, 0
        while cursor != clk_net and hops < 40:
            if cursor not in layout.driver:
                break
            inst, _ = layout.driver[cursor]
            master = layout.master[inst]
            if "lgcp" in master:
                gated = True
                break
            inputs = [n for p, n in layout.pins[inst].items() if p not in OUTPUT_PINS]
            if len(inputs) != 1:
                break
            cursor, hops = inputs[0], hops + 1
        if cursor == clk_net and not gated:
            leaves[net] = len(loads)
    return leaves


def tree_leaves(layout, prefix, pin):
    """Leaf nets of a static tree: driven by a PREFIX_* buffer, with PIN loads."""
    leaves = {}
    for net, (inst, _) in layout.driver.items():
        if not inst.startswith(prefix):
            continue
        loads = layout.loads.get(net, [])
        if any(p == pin for _, p in loads):
            leaves[net] = len(loads)
    return leaves


def chains(layout, numbers):
    """The scan chains by number: lists of (flop, net on its SCD pin). A link
    runs from a flop's Q (or the port) to the next flop's SCD, through the
    buffers, delay cells and inverter pairs of repair, which drive other
    loads too."""
    result = {}
    for k in numbers:
        net = layout.ports.get("scan_in[%d]" % k, (None,))[0]
        if net is None:
            fail("no port scan_in[%d]" % k)
        order, seen = [], set()
        while True:
            found, frontier, visited = None, [net], {net}
            for _ in range(12):
                following = []
                for n in frontier:
                    for inst, pin in layout.loads.get(n, []):
                        master = layout.master[inst]
                        if pin == "SCD" and master.startswith("sg13g2_sdfrbpq") and inst not in seen:
                            found = (inst, n)
                            break
                        if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")) and not inst.startswith("spare_"):
                            out = [x for p, x in layout.pins[inst].items() if p in OUTPUT_PINS][0]
                            if out not in visited:
                                visited.add(out)
                                following.append(out)
                    if found:
                        break
                if found or not following:
                    break
                frontier = following
            if found is None:
                break
            inst, link = found
            seen.add(inst)
            order.append((inst, link))
            net = layout.pins[inst]["Q"]
        result[k] = order
    return result


def main(settings_path, dump, terms_path, out_folder):
    settings = json.load(open(settings_path))
    layout = Layout(dump)
    # Pins that may not leave their nets: the stage found that the wire that
    # stays would cover them (avoid.tsv, written by the stage)
    avoid = set()
    try:
        with open(out_folder + "/avoid.tsv") as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                inst, pin = line.rstrip("\n").split("\t")
                avoid.add((inst, pin))
    except FileNotFoundError:
        pass
    spares = Spares(layout)
    terms = Terms(terms_path)
    report = []
    moves = []          # (inst, pin, net)
    note = report.append
    note("plan: %d free spares of release 1.4 at the start" % len(spares.free))

    # ---------------------------------------------------------------- flops
    flops = {}
    clocks = clock_leaves(layout)

    def clock_gap(at):
        """Distance to the nearest sink of an ungated clk leaf with room."""
        return min(min(distance(layout.pos[i], at) for i, _ in layout.loads[n])
                   for n in clocks if clocks[n] < settings["fanout"])

    for key, spec in settings["flops"].items():
        near = layout.pos[layout.inst(spec["near"])]
        cluster = None if spec["clusters"] == "any" else spec["clusters"]
        if spec["clock"] == "nearest":
            # the nearest spare flop, or one at most flop_slack_um farther
            # whose clock joins an ungated leaf within clock_near_um: a long
            # clock branch on a leaf delays that leaf's sinks
            ranked = sorted((distance(layout.pos[n], near), n) for n, m in spares.free.items() if m == FLOP)
            choice = None
            for d, name in ranked:
                if d > ranked[0][0] + settings["flop_slack_um"]:
                    break
                if clock_gap(layout.pos[name]) <= settings["clock_near_um"]:
                    choice = name
                    break
            if choice is not None and choice != ranked[0][1]:
                note("plan: %s register: %s is %.1f um farther than the nearest spare flop %s, whose nearest ungated clk leaf with room is %.1f um away" % (
                    key, choice, distance(layout.pos[choice], near) - ranked[0][0], ranked[0][1], clock_gap(layout.pos[ranked[0][1]])))
        target = layout.pos[choice] if spec["clock"] == "nearest" and choice is not None else near
        flops[key] = spares.take(FLOP, target, "flop", "%s register" % key, cluster=cluster)
        note("plan: %s register: %s at (%.1f, %.1f) um, %.1f um from %s" % (
            key, flops[key], *layout.pos[flops[key]], distance(layout.pos[flops[key]], near), spec["near"]))

    # ---------------------------------------------------------------- nets of the terms
    port_net = {}
    for port, spec in settings["terms_ports"].items():
        port_net[port] = layout.net_of(spec["pin"])
    # A new register's output net takes the name of the register that the
    # revision's synthesis gives it: the sign-off's equiv and rtl checks
    # pair a register by its instance or its output net, and the spare flop
    # keeps its spare_* name
    for port, key in settings["flop_outputs"].items():
        name = settings["register_nets"][key]
        port_net[port] = name.replace("[", "\\[").replace("]", "\\]")
        if port_net[port] in layout.driver or port_net[port] in layout.loads:
            fail("net %s exists already" % name)
    for port in terms.outputs:
        port_net[port] = "eco3_%s" % port
    for port in terms.inputs + terms.outputs:
        if port not in port_net:
            fail("terms port %s has no net in the settings" % port)

    def is_new(net):
        """A net that the change makes: release 1.4's layout has no pin on it."""
        return net not in layout.driver and net not in layout.loads

    def term_net(name):
        return port_net[name] if name in port_net else "eco3_n_%s" % name.strip("_\\")

    # where each cell should stand: the mean of the places it joins
    anchor = {}
    for port, spec in settings["terms_ports"].items():
        net = port_net[port]
        anchor[net] = layout.pos[layout.driver[net][0]] if net in layout.driver else layout.pos[layout.inst(spec["pin"].rsplit("/", 1)[0])]
    for port, key in settings["flop_outputs"].items():
        anchor[port_net[port]] = layout.pos[flops[key]]
    for port, targets in settings["terms_outputs"].items():
        points = []
        for target in targets:
            if target.startswith("flop:"):
                points.append(layout.pos[flops[target[5:].split("/")[0]]])
            else:
                points.append(layout.pos[layout.inst(target.rsplit("/", 1)[0])])
        anchor[port_net[port]] = tuple(sum(c) / len(points) for c in zip(*points))
    place = {}
    for _ in range(6):
        for name, master, pins in terms.cells:
            points = [anchor[term_net(n)] for n in pins.values() if term_net(n) in anchor]
            if points:
                place[name] = tuple(sum(c) / len(points) for c in zip(*points))
        for name, master, pins in terms.cells:
            for pin, n in pins.items():
                net = term_net(n)
                if pin in OUTPUT_PINS and net.startswith("eco3_n_") and name in place:
                    anchor[net] = place[name]
    cell_of = {}
    for name, master, pins in sorted(terms.cells, key=lambda c: c[0]):
        if name not in place:
            fail("terms cell %s joins no placed net" % name)
        if master not in settings["spare_kinds"]:
            fail("terms cell %s is a %s, which no spare cluster holds" % (name, master))
        cell_of[name] = spares.take(master, place[name], "logic", "terms cell %s" % name)
    # Rounds in which each cell moves to the free spare of its kind nearest
    # to the mean of what it joins as now placed, so that a cone gathers
    # in the clusters between its ends
    for _ in range(4):
        moved = 0
        for name, master, pins in sorted(terms.cells, key=lambda c: c[0]):
            points = []
            for pin, n in pins.items():
                net = term_net(n)
                for other, omaster, opins in terms.cells:
                    if other != name and net in [term_net(x) for x in opins.values()]:
                        points.append(layout.pos[cell_of[other]])
                if not net.startswith("eco3_n_") and net in anchor:
                    points.append(anchor[net])
            # a register's output that comes from beyond a repeater's reach
            # of the rest is left to the repeaters
            if not points:
                continue
            far_flops = []
            for pin, n in pins.items():
                net = term_net(n)
                if net in [port_net[p] for p in settings["flop_outputs"]] and len(points) > 1:
                    flop_at = anchor[net]
                    rest = [p for p in points if p != flop_at]
                    centre = tuple(sum(c) / len(rest) for c in zip(*rest))
                    if distance(flop_at, centre) > settings["repeat_um"]:
                        far_flops.append(flop_at)
            points = [p for p in points if p not in far_flops] or points
            target = tuple(sum(c) / len(points) for c in zip(*points))
            current = cell_of[name]
            spares.release(current)
            cell_of[name] = spares.take(master, target, "logic", "terms cell %s" % name)
            moved += cell_of[name] != current
        if not moved:
            break
    for name, master, pins in sorted(terms.cells, key=lambda c: c[0]):
        note("plan: terms cell %s (%s) -> %s at (%.1f, %.1f) um" % (name, master, cell_of[name], *layout.pos[cell_of[name]]))
    # An input of the terms may be taken from any copy of its net behind
    # repair's buffers: the copy with room nearest to the cells that read it
    fanout = settings["fanout"]
    for port in settings["terms_ports"]:
        net = port_net[port]
        readers = [layout.pos[cell_of[name]] for name, master, pins in terms.cells
                   if any(term_net(n) == net for p, n in pins.items() if p not in OUTPUT_PINS)]
        if not readers:
            continue
        copies, todo = [net], [net]
        while todo:
            current = todo.pop()
            for inst, pin in layout.loads.get(current, []):
                if layout.master[inst].startswith("sg13g2_buf") and not inst.startswith("spare_"):
                    out = layout.pins[inst]["X"]
                    if out not in copies:
                        copies.append(out)
                        todo.append(out)
        def reach(copy):
            points = layout.net_points(copy)
            return max(min(distance(p, r) for p in points) for r in readers)
        room = [c for c in copies if len(layout.loads.get(c, [])) + len(readers) <= fanout]
        if not room:
            fail("no copy of %s has room for %d more loads" % (net, len(readers)))
        # a copy whose loads are registers alone carries no logic path, so
        # the wire that it gains lengthens no register's path but its own
        # (the copy that fed write data bit 5's own hold multiplexer moved
        # the pclk period by 20 ps in run eco3-handoff-2)
        def feeds_logic(copy):
            return any(not layout.master[i].startswith(("sg13g2_sdfrbpq", "sg13g2_buf")) for i, _ in layout.loads.get(copy, []))
        best = min(room, key=lambda c: (feeds_logic(c), reach(c)))
        if best != net:
            note("plan: %s is taken from %s, a copy of %s behind repair's buffers, %.1f um from its readers" % (
                port, best, net, reach(best)))
            port_net[port] = best
    new_loads = defaultdict(list)    # net -> [(inst, pin)] that the plan adds
    new_driver = {}
    for name, master, pins in terms.cells:
        for pin, n in pins.items():
            net = term_net(n)
            if pin in OUTPUT_PINS:
                new_driver[net] = (cell_of[name], pin)
            else:
                new_loads[net].append((cell_of[name], pin))
    for port, key in settings["flop_outputs"].items():
        new_driver[port_net[port]] = (flops[key], "Q")
    for port, targets in settings["terms_outputs"].items():
        for target in targets:
            if target.startswith("flop:"):
                key, pin = target[5:].split("/")
                new_loads[port_net[port]].append((flops[key], pin))
            else:
                inst, pin = target.rsplit("/", 1)
                new_loads[port_net[port]].append((layout.inst(inst), pin))

    # ---------------------------------------------------------------- constants
    for spec in settings["constants"]:
        inst, pin = spec["pin"].rsplit("/", 1)
        inst = layout.inst(inst)
        if spec["value"] != 1:
            fail("only a constant 1 is made (a spare inverter on its tie)")
        inverter = spares.take("sg13g2_inv_1", layout.pos[inst], "constant", "constant 1 at %s" % spec["pin"])
        net = "eco3_one_%s" % re.sub(r"\W", "_", inst).strip("_")
        new_driver[net] = (inverter, "Y")
        new_loads[net].append((inst, pin))
        note("plan: constant 1 at %s from %s, whose input stays on its tie (%s)" % (
            spec["pin"], inverter, layout.pins[inverter]["A"]))

    # ---------------------------------------------------------------- scan
    all_chains = chains(layout, settings["scan_chains"])
    for k, order in all_chains.items():
        note("plan: chain %d holds %d flops at the start" % (k, len(order)))
    taken_links = set()
    for key in sorted(flops):
        flop = flops[key]
        at = layout.pos[flop]
        best = None
        for k, order in all_chains.items():
            for inst, net in order[1:]:
                if (k, inst) in taken_links or (inst, "SCD") in avoid:
                    continue
                source = layout.pos[layout.driver[net][0]] if net in layout.driver else layout.pos[inst]
                cost = distance(source, at) + distance(at, layout.pos[inst]) - distance(source, layout.pos[inst])
                if best is None or cost < best[0]:
                    best = (cost, k, inst, net)
        cost, k, inst, net = best
        taken_links.add((k, inst))
        # the new flop takes the link's net; the next flop takes the new flop's Q
        new_loads[net].append((flop, "SCD"))
        q_net = [n for n, d in new_driver.items() if d == (flop, "Q")][0]
        new_loads[q_net].append((inst, "SCD"))
        note("plan: %s stitched into chain %d ahead of %s (link net %s), %.1f um more wire" % (flop, k, inst, net, cost))

    # ---------------------------------------------------------------- clock, reset, scan_en
    fanout = settings["fanout"]
    reach = settings["tree_reach_um"]
    clock_reach = settings["clock_reach_um"]
    resets = tree_leaves(layout, "reset_tree_", "RESET_B")
    enables = tree_leaves(layout, "scan_en_tree_", "SCE")
    note("plan: %d ungated clk leaves, %d reset leaves, %d scan_en leaves" % (len(clocks), len(resets), len(enables)))
    added = defaultdict(int)

    def nearest_sink_distance(net, at):
        return min(distance(layout.pos[i], at) for i, _ in layout.loads[net])

    for key in sorted(flops):
        flop = flops[key]
        at = layout.pos[flop]
        spec = settings["flops"][key]
        for tree, leaves, pin, role in (("clock", clocks, "CLK", "buf_clock"),
                                        ("reset", resets, "RESET_B", "buf_reset"),
                                        ("scan_en", enables, "SCE", "buf_scan_en")):
            if tree == "clock" and spec["clock"] != "nearest":
                named = layout.net_of(spec["clock"])
                if named not in leaves:
                    fail("%s is not an ungated clk leaf" % named)
                candidates = [named]
            else:
                candidates = sorted(leaves, key=lambda n: nearest_sink_distance(n, at))
            chosen = None
            for net in candidates:
                # a named leaf is taken wherever it lies; else within reach
                limit_here = clock_reach if tree == "clock" else reach
                if nearest_sink_distance(net, at) > limit_here and not (tree == "clock" and spec["clock"] != "nearest"):
                    break
                if leaves[net] + added[net] < fanout:
                    chosen = net
                    break
            if chosen is not None:
                new_loads[chosen].append((flop, pin))
                added[chosen] += 1
                note("plan: %s %s joins the %s leaf %s (%d loads before, %.1f um to its nearest sink)" % (
                    flop, pin, tree, chosen, leaves[chosen], nearest_sink_distance(chosen, at)))
                continue
            # a spare buffer of the tree's kind takes over the nearest sink
            # of the nearest leaf and drives it and the new flop
            leaf = candidates[0]
            master = "sg13g2_buf_8" if role == "buf_clock" else "sg13g2_buf_2"
            buffer = spares.take(master, at, "tree_" + tree, "%s buffer for %s" % (tree, flop), roles=[role])
            sinks = [ip for ip in layout.loads[leaf] if ip not in avoid]
            if not sinks:
                fail("every sink of %s stays under its wire" % leaf)
            sink = min(sinks, key=lambda ip: distance(layout.pos[ip[0]], layout.pos[buffer]))
            net = "eco3_%s_%s" % (tree, key)
            new_loads[leaf].append((buffer, "A"))
            new_driver[net] = (buffer, "X")
            new_loads[net].append(sink)
            new_loads[net].append((flop, pin))
            note("plan: %s %s: no %s leaf with room within %.0f um; %s on %s takes over %s/%s and drives it and the flop" % (
                flop, pin, tree, limit_here, buffer, leaf, sink[0], sink[1]))

    # ---------------------------------------------------------------- repeaters
    # A new load over repeat_um from its net (a new net's driver, or the
    # nearest pin of an existing net) gets a spare buffer: the free one that
    # makes the longer of the two wires shortest, taken where that wire is
    # under split_ratio of the whole (the clusters stand about 300 um
    # apart, so a buffer off the way may not shorten anything); the buffer's
    # own net is judged again. Tree nets keep their joins as the trees'
    # rules have them.
    limit = settings["repeat_um"]
    ratio = settings["split_ratio"]
    tree_net = re.compile(r"^(clknet_|reset_tree_|scan_en_tree_|eco3_(clock|reset|scan_en)_)")

    def free_buffers():
        return [n for n, m in spares.free.items()
                if m in ("sg13g2_buf_2", "sg13g2_buf_8") and spare_parts(n)[1].startswith("buf_")]

    queue = sorted(new_loads)
    while queue:
        net = queue.pop(0)
        if tree_net.match(net):
            continue
        if is_new(net):
            if net not in new_driver:
                fail("new net %s has no driver" % net)
            sources = [layout.pos[new_driver[net][0]]]
        else:
            sources = layout.net_points(net)

        def gap(ip):
            return min(distance(layout.pos[ip[0]], p) for p in sources)
        far = [ip for ip in new_loads[net] if gap(ip) > limit]
        if not far:
            continue
        target = tuple(sum(c) / len(far) for c in zip(*[layout.pos[i] for i, _ in far]))
        src = min(sources, key=lambda p: distance(p, target))
        whole = distance(src, target)
        buffers = free_buffers()
        buffer = min(buffers, key=lambda b: max(distance(src, layout.pos[b]), distance(layout.pos[b], target))) if buffers else None
        longer = max(distance(src, layout.pos[buffer]), distance(layout.pos[buffer], target)) if buffer else whole
        if buffer is None or longer > ratio * whole:
            # No buffer on the way: a spare buffer beside the source drives
            # the long wire in place of the weak cell (a buf_8 first), which
            # takes the wire's delay from the cell to the buffer
            driver = new_driver.get(net, (None,))[0]
            buffered = driver in [row[0] for row in spares.used if row[4] == "repeater"]
            near = [] if buffered else [b for b in buffers if distance(src, layout.pos[b]) <= settings["drive_um"]]
            if not near:
                why = "a spare buffer drives it already" if buffered else "none stands within %.0f um of it" % settings["drive_um"]
                note("plan: %s: loads %.0f um away; no spare buffer shortens the wire below %.0f um, and %s, so it stays whole" % (
                    net, whole, ratio * whole, why))
                continue
            buffer = min(near, key=lambda b: (spares.free[b] != "sg13g2_buf_8", distance(src, layout.pos[b])))
            note("plan: %s: loads %.0f um away; no spare buffer on the way, so %s beside the source drives them" % (
                net, whole, buffer))
        spares.take(spares.free[buffer], layout.pos[buffer], "repeater", "repeater of %s" % net,
                    roles=[spare_parts(buffer)[1]])
        repeated = "eco3_%s_r" % re.sub(r"\W", "_", net).strip("_").replace("eco3_", "")
        while repeated in new_driver:
            repeated += "r"
        new_loads[net].append((buffer, "A"))
        new_driver[repeated] = (buffer, "X")
        for ip in far:
            new_loads[net].remove(ip)
            new_loads[repeated].append(ip)
        note("plan: %s: loads %.0f um away; repeater %s at (%.1f, %.1f) um, %.0f um from the net and %.0f um from the loads" % (
            net, whole, buffer, *layout.pos[buffer], distance(src, layout.pos[buffer]), distance(layout.pos[buffer], target)))
        queue.append(repeated)

    # ---------------------------------------------------------------- moves
    if avoid:
        note("plan: %d pins kept on their nets, which would cover them: %s" % (
            len(avoid), ", ".join("%s/%s" % ip for ip in sorted(avoid))))
    for net, (inst, pin) in sorted(new_driver.items()):
        moves.append((inst, pin, net))
    for net in sorted(new_loads):
        for inst, pin in new_loads[net]:
            moves.append((inst, pin, net))
    seen = set()
    for inst, pin, net in moves:
        if (inst, pin) in avoid and layout.pins[inst].get(pin) != net:
            fail("pin %s/%s must move, but the wire of its net would cover it" % (inst, pin))
        if (inst, pin) in seen:
            fail("pin %s/%s moves twice" % (inst, pin))
        seen.add((inst, pin))
    for net in new_loads:
        if not is_new(net) and net not in layout.driver and net not in [p[0] for p in layout.ports.values()]:
            fail("existing net %s has no driver" % net)
    with open(out_folder + "/plan.tsv", "w") as handle:
        handle.write("# Pins that the eco3 stage moves, and the new nets, written by flow/eco3/plan.py\n")
        handle.write("# net\tname (a new net); pin\tinst\tpin\tnet\n")
        for net in sorted(new_driver):
            if net not in layout.driver and net not in layout.loads:
                handle.write("net\t%s\n" % net)
        for inst, pin, net in moves:
            handle.write("pin\t%s\t%s\t%s\n" % (inst, pin, net))
    with open(out_folder + "/used_spares.tsv", "w") as handle:
        handle.write("# Spares used by revision 0x03, written by flow/eco3/plan.py for flow/eco3/eco3.tcl\n")
        handle.write("# cell\tmaster\tcluster\trole\tuse\tnote\n")
        for row in spares.used:
            handle.write("\t".join(row) + "\n")
    uses = defaultdict(int)
    for row in spares.used:
        uses[row[4]] += 1
    note("plan: %d spares used (%s), %d pins moved, %d new nets" % (
        len(spares.used), ", ".join("%s %d" % kv for kv in sorted(uses.items())), len(moves),
        len([n for n in new_driver if is_new(n)])))
    with open(out_folder + "/plan_report.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
