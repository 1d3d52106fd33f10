#!/usr/bin/env python3
# ============================================================================
# plan.py  --  the spares that revision 0x07 takes, and every pin it moves
# ============================================================================
"""Plan of the metal-only stage eco4.

    plan.py SETTINGS.json DUMP_FOLDER TERMS.v OUT_FOLDER EARLIER_USED.tsv

Reads the stage's dump of release 1.5's routed top (instances.tsv, pins.tsv,
ports.tsv), the synthesised terms (eco/eco4/uwd_eco4_terms.sv), the
settings and the spares that revision 0x03 uses (the eco3 stage's
used_spares.tsv), and writes to OUT_FOLDER:

  plan.tsv         one line a pin that moves: pin INST PIN NET (a net named
                   eco4_* is new); the stage applies them in order
  used_spares.tsv  the spares used by revision 0x07: revision 0x03's, then
                   this stage's (cell, master, cluster, role, use, note)
  plan_report.txt  what was chosen and why, one 'plan:' line each

This is the eco3 stage's planner (flow/eco3/plan.py) with constants for
groups of pins, terms inputs that keep their spare's tie, terms cells held
to one cluster, and no new register.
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


def main(settings_path, dump, terms_path, out_folder, earlier_path):
    settings = json.load(open(settings_path))
    layout = Layout(dump)
    spares = Spares(layout)
    terms = Terms(terms_path)
    report = []
    moves = []          # (inst, pin, net)
    note = report.append
    note("plan: %d free spares of release 1.4 at the start" % len(spares.free))
    earlier = []
    with open(earlier_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in layout.master:
                fail("unparsed line of %s: %s" % (earlier_path, line.strip()))
            earlier.append(fields)
    note("plan: %d spares used by revision 0x03" % len(earlier))

    # ---------------------------------------------------------------- nets of the terms
    port_net = {}
    for port, spec in settings["terms_ports"].items():
        port_net[port] = layout.net_of(spec["pin"])
    for port in terms.outputs:
        port_net[port] = "eco4_%s" % port
    # a terms input named as a tie keeps the spare's own tie net (low)
    ties = set(settings["terms_ties"])
    for port in ties:
        port_net[port] = None
    for port in terms.inputs + terms.outputs:
        if port not in port_net:
            fail("terms port %s has no net in the settings" % port)

    def is_new(net):
        """A net that the change makes: release 1.5's layout has no pin on it."""
        return net not in layout.driver and net not in layout.loads

    def term_net(name):
        return port_net[name] if name in port_net else "eco4_n_%s" % name.strip("_\\")

    # where each cell should stand: the mean of the places it joins
    anchor = {}
    for port, spec in settings["terms_ports"].items():
        net = port_net[port]
        anchor[net] = layout.pos[layout.driver[net][0]] if net in layout.driver else layout.pos[layout.inst(spec["pin"].rsplit("/", 1)[0])]
    for port, targets in settings["terms_outputs"].items():
        points = []
        for target in targets:
            points.append(layout.pos[layout.inst(target.rsplit("/", 1)[0])])
        anchor[port_net[port]] = tuple(sum(c) / len(points) for c in zip(*points))
    place = {}
    for _ in range(6):
        for name, master, pins in terms.cells:
            points = [anchor[term_net(n)] for n in pins.values() if n not in ties and term_net(n) in anchor]
            if points:
                place[name] = tuple(sum(c) / len(points) for c in zip(*points))
        for name, master, pins in terms.cells:
            for pin, n in pins.items():
                net = term_net(n)
                if pin in OUTPUT_PINS and net.startswith("eco4_n_") and name in place:
                    anchor[net] = place[name]
    cell_of = {}
    for name, master, pins in sorted(terms.cells, key=lambda c: c[0]):
        if name not in place:
            fail("terms cell %s joins no placed net" % name)
        if master not in settings["spare_kinds"]:
            fail("terms cell %s is a %s, which no spare cluster holds" % (name, master))
        cell_of[name] = spares.take(master, place[name], "logic", "terms cell %s" % name, cluster=settings["terms_cluster"])
    # Rounds in which each cell moves to the free spare of its kind nearest
    # to the mean of what it joins as now placed, so that a cone gathers
    # in the clusters between its ends
    for _ in range(4):
        moved = 0
        for name, master, pins in sorted(terms.cells, key=lambda c: c[0]):
            points = []
            for pin, n in pins.items():
                if n in ties:
                    continue
                net = term_net(n)
                for other, omaster, opins in terms.cells:
                    if other != name and net in [term_net(x) for x in opins.values() if x not in ties]:
                        points.append(layout.pos[cell_of[other]])
                if not net.startswith("eco4_n_") and net in anchor:
                    points.append(anchor[net])
            if not points:
                continue
            target = tuple(sum(c) / len(points) for c in zip(*points))
            current = cell_of[name]
            spares.release(current)
            cell_of[name] = spares.take(master, target, "logic", "terms cell %s" % name, cluster=settings["terms_cluster"])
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
            if n in ties:
                tie = layout.pins[cell_of[name]].get(pin, "")
                if not re.match(r"spare_[bg]\d+_tie\d+_net$", tie):
                    fail("%s/%s should keep its tie, but is on %s" % (cell_of[name], pin, tie))
                note("plan: %s/%s keeps its tie %s (%s)" % (cell_of[name], pin, tie, n))
                # a logic cell that keeps a tie is listed as such, so that
                # the spare check takes the kept pin for a constant 0
                spares.used = [row[:4] + ("logic_tie",) + row[5:] if row[0] == cell_of[name] else row
                               for row in spares.used]
                continue
            net = term_net(n)
            if pin in OUTPUT_PINS:
                new_driver[net] = (cell_of[name], pin)
            else:
                new_loads[net].append((cell_of[name], pin))
    for port, targets in settings["terms_outputs"].items():
        for target in targets:
            inst, pin = target.rsplit("/", 1)
            new_loads[port_net[port]].append((layout.inst(inst), pin))

    # ---------------------------------------------------------------- constants
    # A constant 1 comes from a spare inverter whose input stays tied low.
    # The pins of one entry (a pattern of cell names) are split into groups
    # of at most fanout pins that lie together: the pin farthest from the
    # rest and its nearest neighbours, and the inverter nearest the group.
    for spec in settings["constants"]:
        if spec["value"] != 1:
            fail("only a constant 1 is made (a spare inverter on its tie)")
        cells, pin = spec["pins"].rsplit("/", 1)
        pattern = re.compile(re.escape(cells).replace(r"\*", ".*") + "$")
        found = sorted(i for i in layout.pos if pattern.match(i.replace("\\", "")) and pin in layout.pins[i])
        if len(found) != spec["count"]:
            fail("%s matches %d pins, not %d" % (spec["pins"], len(found), spec["count"]))
        left = list(found)
        while left:
            centre = tuple(sum(c) / len(left) for c in zip(*[layout.pos[i] for i in left]))
            first = max(left, key=lambda i: distance(layout.pos[i], centre))
            group = sorted(left, key=lambda i: distance(layout.pos[i], layout.pos[first]))[:settings["fanout"]]
            left = [i for i in left if i not in group]
            middle = tuple(sum(c) / len(group) for c in zip(*[layout.pos[i] for i in group]))
            # an inverter, or a spare of another kind whose inputs stay tied
            # low and whose output is then 1 (NAND2, NOR2, AOI21, AOI22)
            inverter = spares.take(spec.get("master", "sg13g2_inv_1"), middle, "constant",
                                   "constant 1 at %d %s pins" % (len(group), pin), cluster=spec.get("cluster"))
            net = "eco4_one_%s" % re.sub(r"\W", "_", group[0]).strip("_")
            new_driver[net] = (inverter, "Y")
            for inst in group:
                new_loads[net].append((inst, pin))
            note("plan: constant 1 at %d %s pins from %s at (%.1f, %.1f) um, whose inputs stay on their ties (%s); farthest pin %.1f um: %s" % (
                len(group), pin, inverter, *layout.pos[inverter],
                ", ".join(sorted(set(n for p, n in layout.pins[inverter].items() if p not in OUTPUT_PINS))),
                max(distance(layout.pos[i], layout.pos[inverter]) for i in group), ", ".join(group)))

    # ---------------------------------------------------------------- repeaters
    # A new load over repeat_um from its net (a new net's driver, or the
    # nearest pin of an existing net) gets a spare buffer: the free one that
    # makes the longer of the two wires shortest, taken where that wire is
    # under split_ratio of the whole (the clusters stand about 300 um
    # apart, so a buffer off the way may not shorten anything); the buffer's
    # own net is judged again. Tree nets keep their joins as the trees'
    # rules have them, and constants, which never switch, need no repeater.
    limit = settings["repeat_um"]
    ratio = settings["split_ratio"]
    tree_net = re.compile(r"^(clknet_|reset_tree_|scan_en_tree_|eco[34]_(clock|reset|scan_en)_|eco4_one_)")

    def free_buffers():
        return [n for n, m in spares.free.items()
                if m in ("sg13g2_buf_2", "sg13g2_buf_8") and spare_parts(n)[1].startswith("buf_")]

    # nets named in repeat_first take the spare buffers ahead of the rest
    first = settings["repeat_first"]
    queue = sorted(new_loads, key=lambda n: (n not in first, first.index(n) if n in first else 0, n))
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
        repeated = "eco4_%s_r" % re.sub(r"\W", "_", net).strip("_").replace("eco4_", "")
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
    for net, (inst, pin) in sorted(new_driver.items()):
        moves.append((inst, pin, net))
    for net in sorted(new_loads):
        for inst, pin in new_loads[net]:
            moves.append((inst, pin, net))
    seen = set()
    for inst, pin, net in moves:
        if (inst, pin) in seen:
            fail("pin %s/%s moves twice" % (inst, pin))
        seen.add((inst, pin))
    for net in new_loads:
        if not is_new(net) and net not in layout.driver and net not in [p[0] for p in layout.ports.values()]:
            fail("existing net %s has no driver" % net)
    with open(out_folder + "/plan.tsv", "w") as handle:
        handle.write("# Pins that the eco4 stage moves, and the new nets, written by flow/eco4/plan.py\n")
        handle.write("# net\tname (a new net); pin\tinst\tpin\tnet\n")
        for net in sorted(new_driver):
            if net not in layout.driver and net not in layout.loads:
                handle.write("net\t%s\n" % net)
        for inst, pin, net in moves:
            handle.write("pin\t%s\t%s\t%s\n" % (inst, pin, net))
    with open(out_folder + "/used_spares.tsv", "w") as handle:
        handle.write("# Spares used by revision 0x07, written by flow/eco4/plan.py for flow/eco4/eco4.tcl:\n")
        handle.write("# revision 0x03's (the eco3 stage's list), then this stage's\n")
        handle.write("# cell\tmaster\tcluster\trole\tuse\tnote\n")
        for row in earlier:
            handle.write("\t".join(row) + "\n")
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
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
