# ============================================================================
# plan.py  --  places the spare clusters of one level on free sites
# ============================================================================
"""Plans the spare clusters of the eco2 stage (architecture, Release 1.4).

Reads what spares.tcl wrote of the routed level (instances, rows, wire
shapes with the nets that clusters keep clear of), the kit's cell LEF and
the level's settings, and writes the placed cluster list: every spare cell
with its master, place and orientation, and every spare pin with its net.

  python3 plan.py SETTINGS LEF DUMP_DIR OUT_DIR

Each site rule is stated where it is applied, below.
"""

import bisect
import json
import math
import sys
from collections import defaultdict

# Spacing rules of the kit's technology LEF (SPACINGTABLE, narrow wires):
# Metal1 0.18 um, Metal2 0.21 um.
M1_SPACING = 0.18
M2_SPACING = 0.21
# The kit's Via1 (Via1_XY): a 0.19 um cut, a Metal2 pad of 0.20 x 0.29 um;
# Via2 (Via2_YX) above it lands a Metal3 pad of 0.29 x 0.20 um. An access
# point needs both clear: Metal2 is vertical and Metal3 horizontal here, so
# a tie leaves its pin by the stack to Metal3 wherever Metal2 is crowded.
M3_SPACING = 0.21
VIA1_CUT = 0.19
M2_PAD = (0.20, 0.29)
M3_PAD = (0.29, 0.20)
# Access points are tried on this step inside each pin rectangle (um)
ACCESS_STEP = 0.05
# A cell keeps this far from the shapes of port nets and critical nets on
# the layers of the tie wires, Metal1 to Metal3: the tie wires stay inside
# the cluster, and 2 um is four Metal2 and Metal3 pitches, past which a
# wire's coupling to its neighbours is negligible next to its ground
# capacitance.
KEEP_CLEAR_UM = 2.0
KEEP_CLEAR_LAYERS = ("Metal1", "Metal2", "Metal3")
# Bucket size of the shape index (um)
BUCKET = 5.0
# Search windows around a cluster's target, widened until a place is found
WINDOWS = [(40.0, 20.0), (80.0, 40.0), (160.0, 80.0), (320.0, 160.0)]
# A cluster is centred where a window around it has free sites of at least
# ANCHOR_FREE times the cluster's area, nearest its target within the radius
# (um), searched on a 5 um grid: a cluster packed where free sites are
# scattered spreads its tie nets and its bank's gated net over 100 um and
# more. Windows (um): a group 40 x 23, a bank 60 x 27.
ANCHOR_FREE = 1.0
ANCHOR_STEP = 5.0
ANCHOR = {"group": (80.0, 40.0, 23.0), "bank": (150.0, 60.0, 27.0), "added": (30.0, 40.0, 23.0)}
# Each anchor is tried by packing the cluster there; the first whose cells
# (ties apart) fit a box of COMPACT um (width, height) is kept, else the
# most compact of ANCHOR_TRIES tries. Sites refused for pin access scatter
# a cluster packed where the free sites lie under crowded Metal2 and Metal3.
ANCHOR_TRIES = 30
# A cluster's box (its cells' bounding box) keeps this far from keep-clear
# shapes too, since the tie wires run inside it: two Metal2 and Metal3
# pitches.
CLUSTER_CLEAR_UM = 1.0
ANCHOR_APART = 20.0
COMPACT = {"group": (80.0, 30.0), "bank": (120.0, 40.0)}


def fail(text):
    print("plan: FAIL: " + text)
    sys.exit(1)


class NoSite(Exception):
    """No legal place passes the site rules within the widest window."""


# ------------------------------------------------------------------ inputs
def read_lef(path, masters):
    """Size and signal pins (direction, Metal1 rectangles) of the masters."""
    cells = {}
    name = pin = None
    layer = None
    with open(path) as f:
        for line in f:
            t = line.split()
            if not t:
                continue
            if t[0] == "MACRO":
                name = t[1] if t[1] in masters else None
                if name:
                    cells[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif t[0] == "SIZE":
                cells[name]["size"] = (float(t[1]), float(t[3]))
            elif t[0] == "PIN":
                pin = t[1]
                cells[name]["pins"][pin] = {"dir": None, "use": "SIGNAL", "rects": []}
            elif t[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin]["dir"] = t[1]
            elif t[0] == "USE" and pin:
                cells[name]["pins"][pin]["use"] = t[1]
            elif t[0] == "LAYER" and pin:
                layer = t[1]
            elif t[0] == "RECT" and pin and layer == "Metal1":
                cells[name]["pins"][pin]["rects"].append(tuple(float(v) for v in t[1:5]))
            elif t[0] == "END" and len(t) > 1 and t[1] == pin:
                pin = None
    for m in masters:
        if m not in cells or cells[m]["size"] is None:
            fail("no LEF macro for " + m)
    for m, c in cells.items():
        c["pins"] = {p: v for p, v in c["pins"].items() if v["use"] in ("SIGNAL", "CLOCK")}
        for p, v in c["pins"].items():
            if not v["rects"]:
                fail("pin %s/%s has no Metal1 rectangle" % (m, p))
    return cells


def read_tsv(path, columns):
    rows = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            t = line.rstrip("\n").split("\t")
            if len(t) != columns:
                fail("%s: %d columns, expected %d: %s" % (path, len(t), columns, line.strip()))
            rows.append(t)
    if not rows:
        fail(path + " is empty")
    return rows


class ShapeIndex:
    """Boxes by layer in square buckets."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, tag):
        for key in self._keys(layer, box):
            self.buckets[key].append((box, tag))

    def _keys(self, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(int(math.floor(x1 / BUCKET)), int(math.floor(x2 / BUCKET)) + 1):
            for by in range(int(math.floor(y1 / BUCKET)), int(math.floor(y2 / BUCKET)) + 1):
                yield (layer, bx, by)

    def hits(self, layer, box):
        x1, y1, x2, y2 = box
        for key in self._keys(layer, box):
            for b, tag in self.buckets.get(key, ()):
                if b[0] < x2 and b[2] > x1 and b[1] < y2 and b[3] > y1:
                    return tag
        return None


def grow(box, d):
    return (box[0] - d, box[1] - d, box[2] + d, box[3] + d)


# ------------------------------------------------------------------ sites
class Rows:
    """Free sites by row: blocked intervals are non-fill cells and macros."""

    def __init__(self, rows, insts):
        self.rows = []
        for y, x1, x2, orient, sw, sh in rows:
            self.rows.append({"y": y, "x1": x1, "x2": x2, "orient": orient, "sw": sw, "sh": sh, "blocked": []})
        self.rows.sort(key=lambda r: r["y"])
        self.ys = [r["y"] for r in self.rows]
        for name, master, x1, y1, x2, y2, kind in insts:
            if kind == "fill":
                continue
            for r in self.rows_between(y1, y2):
                r["blocked"].append((x1, x2))
        for r in self.rows:
            r["blocked"] = self.merge(r["blocked"])

    @staticmethod
    def merge(intervals):
        out = []
        for a, b in sorted(intervals):
            if out and a <= out[-1][1] + 1e-6:
                out[-1][1] = max(out[-1][1], b)
            else:
                out.append([a, b])
        return out

    def rows_between(self, y1, y2):
        i = bisect.bisect_left(self.ys, y1 - 20.0)
        out = []
        while i < len(self.rows) and self.rows[i]["y"] < y2:
            r = self.rows[i]
            if r["y"] + r["sh"] > y1 + 1e-6:
                out.append(r)
            i += 1
        return out

    def free_runs(self, r, lo, hi):
        """Free intervals of row r inside [lo, hi]: a cell takes sites that
        only fill occupies (every other cell and each spare placed so far
        blocks its sites)."""
        a = max(lo, r["x1"])
        b = min(hi, r["x2"])
        out = []
        spares = r.get("spares", [])
        taken = self.merge(r["blocked"] + spares) if spares else r["blocked"]
        for x1, x2 in taken:
            if x2 <= a:
                continue
            if x1 >= b:
                break
            if x1 > a:
                out.append((a, x1))
            a = max(a, x2)
        if a < b:
            out.append((a, b))
        return out

    def take(self, r, x1, x2):
        r.setdefault("spares", []).append([x1, x2])

    def give_back(self, r, x1, x2):
        r["spares"].remove([x1, x2])


# ------------------------------------------------------------------ planner
class Planner:
    def __init__(self, settings, lef, dump):
        self.s = settings
        masters = set(settings["group"]) | set(settings["bank"]) | set(settings["tree_buffers"].values())
        masters |= {settings["tie"], settings["flop"], settings["gate"]}
        self.cells = read_lef(lef, masters)
        insts = []
        self.registers = []
        self.unit_cells = defaultdict(list)
        for name, master, x1, y1, x2, y2, kind in read_tsv(dump + "/instances.tsv", 7):
            x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
            insts.append((name, master, x1, y1, x2, y2, kind))
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if kind == "register":
                self.registers.append((cx, cy, name))
            if kind != "fill":
                self.unit_cells[name.split(".")[0]].append((cx, cy))
        if not self.registers:
            fail("no registers in the dump")
        rows = [(float(y), float(x1), float(x2), o, float(sw), float(sh))
                for y, x1, x2, o, sw, sh in read_tsv(dump + "/rows.tsv", 6)]
        # placement blockages, hard and soft, take their sites as cells do
        blockages = []
        with open(dump + "/blockages.tsv") as f:
            for line in f:
                if line.startswith("#") or not line.strip():
                    continue
                t = line.split("\t")
                if len(t) != 5:
                    fail("blockages.tsv: unparsed line: " + line.strip())
                x1, y1, x2, y2 = (float(v) for v in t[:4])
                blockages.append(("blockage", "-", x1, y1, x2, y2, "blockage"))
        self.blockage_count = len(blockages)
        self.rows = Rows(rows, insts + blockages)
        self.die = tuple(float(v) for v in read_tsv(dump + "/die.tsv", 4)[0])
        self.m1 = ShapeIndex()
        self.m2 = ShapeIndex()
        self.m3 = ShapeIndex()
        self.keep = ShapeIndex()
        counts = defaultdict(int)
        for layer, x1, y1, x2, y2, net, flags in read_tsv(dump + "/shapes.tsv", 7):
            box = (float(x1), float(y1), float(x2), float(y2))
            if "k" in flags and layer in KEEP_CLEAR_LAYERS:
                self.keep.add("k", box, net)
                counts["keep-clear"] += 1
            if layer == "Metal1" and "s" not in flags:
                self.m1.add("m1", box, net)
                counts["Metal1"] += 1
            elif layer == "Metal2":
                self.m2.add("m2", box, net)
                counts["Metal2"] += 1
            elif layer == "Metal3":
                self.m3.add("m3", box, net)
                counts["Metal3"] += 1
        self.shape_counts = dict(counts)
        self.placed = []        # (name, master, x, y, orient, cluster, role)
        self.conns = []         # (cell, pin, net)
        self.clusters = []      # dicts
        self.rejects = defaultdict(int)
        self.anchorless = 0
        self.dropped = 0
        self.relaxed = False
        self.relaxed_clusters = []
        self.judged = {}
        self.taken = []
        self.spread = 0
        self.beside = 0

    # ---------------------------------------------------------- one cell
    def pin_rects(self, master, x, y, orient, pin):
        w, h = self.cells[master]["size"]
        out = []
        for rx1, ry1, rx2, ry2 in self.cells[master]["pins"][pin]["rects"]:
            if orient in ("FS", "MX"):
                ry1, ry2 = h - ry2, h - ry1
            out.append((x + rx1, y + ry1, x + rx2, y + ry2))
        return out

    def access_point(self, rect):
        """A Via1 in the rectangle whose Metal2 pad is clear, or None."""
        x1, y1, x2, y2 = rect
        half = VIA1_CUT / 2
        px = x1 + half
        while px <= x2 - half + 1e-9:
            py = y1 + half
            while py <= y2 - half + 1e-9:
                pad = (px - M2_PAD[0] / 2, py - M2_PAD[1] / 2, px + M2_PAD[0] / 2, py + M2_PAD[1] / 2)
                pad3 = (px - M3_PAD[0] / 2, py - M3_PAD[1] / 2, px + M3_PAD[0] / 2, py + M3_PAD[1] / 2)
                if self.m2.hits("m2", grow(pad, M2_SPACING)) is None and \
                        (self.relaxed or self.m3.hits("m3", grow(pad3, M3_SPACING)) is None):
                    return (px, py)
                py += ACCESS_STEP
            px += ACCESS_STEP
        return None

    def site_ok(self, master, x, y, orient):
        # the existing shapes do not change while planning: each place is
        # judged once
        key = (master, round(x, 3), round(y, 3), orient, self.relaxed)
        if key not in self.judged:
            self.judged[key] = self.judge_site(master, x, y, orient)
        return self.judged[key]

    def judge_site(self, master, x, y, orient):
        w, h = self.cells[master]["size"]
        box = (x, y, x + w, y + h)
        # No shape of a port net or of a net on a path with under 100 ps of
        # slack (the keep-clear nets) lies within KEEP_CLEAR_UM of the cell
        if self.keep.hits("k", grow(box, KEEP_CLEAR_UM)) is not None:
            self.rejects["keep-clear net"] += 1
            return False
        # No existing Metal1 wire, grown by the Metal1 spacing, reaches into
        # the cell's Metal1 between its rails (0.22 um each side), which
        # the cell shares
        inner = (x, y + 0.22, x + w, y + h - 0.22)
        if self.m1.hits("m1", grow(inner, M1_SPACING)) is not None:
            self.rejects["Metal1 wire"] += 1
            return False
        # Every signal pin keeps a Via1 access point whose Metal2 pad, grown
        # by the Metal2 spacing, touches no existing Metal2 shape
        for pin in self.cells[master]["pins"]:
            if not any(self.access_point(r) for r in self.pin_rects(master, x, y, orient, pin)):
                self.rejects["pin without access to Metal2 and Metal3"] += 1
                return False
        return True

    def place(self, master, tx, ty, name, cluster, role):
        """The legal place nearest (tx, ty) that passes the site rules."""
        w, h = self.cells[master]["size"]
        for dx, dy in WINDOWS:
            candidates = []
            for r in self.rows.rows_between(ty - dy, ty + dy):
                if abs(r["sh"] - h) > 1e-6:
                    continue
                for a, b in self.rows.free_runs(r, tx - dx - w, tx + dx + w):
                    # site-aligned starts inside [a, b - w]
                    first = r["x1"] + math.ceil((a - r["x1"]) / r["sw"] - 1e-6) * r["sw"]
                    last = r["x1"] + math.floor((b - w - r["x1"]) / r["sw"] + 1e-6) * r["sw"]
                    if last < first - 1e-9:
                        continue
                    best = min(max(tx - w / 2, first), last)
                    best = r["x1"] + round((best - r["x1"]) / r["sw"]) * r["sw"]
                    best = min(max(best, first), last)
                    # nearest start first, then outwards both ways
                    n_sites = int(round((last - first) / r["sw"]))
                    k0 = int(round((best - first) / r["sw"]))
                    for k in range(0, n_sites + 1):
                        x = first + k * r["sw"]
                        cost = abs(x + w / 2 - tx) + abs(r["y"] + h / 2 - ty)
                        candidates.append((cost, x, r))
            candidates.sort(key=lambda c: c[0])
            for cost, x, r in candidates:
                if self.site_ok(master, x, r["y"], r["orient"]):
                    self.rows.take(r, x, x + w)
                    self.taken.append((r, x, x + w))
                    self.placed.append((name, master, round(x, 3), round(r["y"], 3), r["orient"], cluster, role))
                    return (x + w / 2, r["y"] + h / 2)
        raise NoSite("no free site for %s (%s) near (%.1f, %.1f) um" % (name, master, tx, ty))

    # ---------------------------------------------------------- a cluster
    def free_area(self, ax, ay, ww, wh):
        area = 0.0
        for r in self.rows.rows_between(ay - wh / 2, ay + wh / 2):
            for a, b in self.rows.free_runs(r, ax - ww / 2, ax + ww / 2):
                area += (b - a) * r["sh"]
        return area

    def anchors(self, kind, tx, ty, need):
        """Centres with enough free sites around them, nearest first."""
        radius, ww, wh = ANCHOR[kind]
        n = int(radius // ANCHOR_STEP)
        found = []
        for i in range(-n, n + 1):
            for j in range(-n, n + 1):
                d = (abs(i) + abs(j)) * ANCHOR_STEP
                if d > radius:
                    continue
                ax, ay = tx + i * ANCHOR_STEP, ty + j * ANCHOR_STEP
                if ax < self.die[0] or ax > self.die[2] or ay < self.die[1] or ay > self.die[3]:
                    continue
                found.append((d, ax, ay))
        found.sort()
        out = []
        for d, ax, ay in found:
            # tries stand ANCHOR_APART from each other, so that they reach out
            if any(abs(ax - bx) + abs(ay - by) < ANCHOR_APART for bx, by in out):
                continue
            if self.free_area(ax, ay, ww, wh) >= ANCHOR_FREE * need:
                out.append((ax, ay))
                if len(out) == ANCHOR_TRIES:
                    break
        if not out:
            self.anchorless += 1
            out = [(tx, ty)]
        return out

    def tied_pins(self, name, master, role):
        pins = []
        for pin, v in sorted(self.cells[master]["pins"].items()):
            if v["dir"] != "INPUT":
                continue
            pins.append(pin)
        return pins

    def cluster(self, cid, kind, tx, ty, with_flop, near):
        # a group added for a register far from every spare flop searches
        # its anchor within ANCHOR["added"]'s radius only: it must stand by
        # that register
        search = "added" if near == "added" else kind
        cells = []
        if kind == "bank":
            cells.append((self.s["gate"], "gate"))
            for k in range(self.s["bank"][self.s["flop"]]):
                cells.append((self.s["flop"], "flop%d" % k))
        else:
            for master, count in self.s["group"].items():
                if master == self.s["flop"] and not with_flop:
                    continue
                short = master.replace("sg13g2_", "")
                for k in range(count):
                    cells.append((master, short if count == 1 else "%s_%d" % (short, k)))
        for tree, master in self.s["tree_buffers"].items():
            cells.append((master, "buf_" + tree))
        # widest first, so that the flops stand nearest the target
        if kind == "group":
            cells.sort(key=lambda c: -self.cells[c[0]]["size"][0])
        first_placed = len(self.placed)
        centres = {}
        need = sum(self.cells[m]["size"][0] * self.cells[m]["size"][1] for m, role in cells)
        tie = self.cells[self.s["tie"]]["size"]
        need += tie[0] * tie[1] * math.ceil(sum(len(self.tied_pins(None, m, r)) for m, r in cells) / float(self.s["tie_loads"]))
        best = None
        tries = [(anchor, False) for anchor in self.anchors(search, tx, ty, need)]
        tries += [(anchor, True) for anchor, strict in tries]
        if search == "added":
            # where no place near the register holds the group, it is
            # searched as a grid point's group is
            wider = [(anchor, False) for anchor in self.anchors("group", tx, ty, need)]
            tries += wider + [(anchor, True) for anchor, strict in wider]
        for anchor, relaxed in tries:
            # where no try with a free Metal3 pad above each access point is
            # compact, the tries are made again with the Metal2 pad alone
            if best is not None and (relaxed or search == "added") and best[0] <= 1.0:
                break
            self.relaxed = relaxed
            mark = (len(self.placed), len(self.taken))
            trial = {}
            at = anchor
            try:
                for master, role in cells:
                    name = "spare_%s_%s" % (cid, role)
                    trial[name] = self.place(master, at[0], at[1], name, cid, role)
                    if kind == "bank" and role == "gate":
                        at = trial[name]
            except NoSite:
                for r, x1, x2 in self.taken[mark[1]:]:
                    self.rows.give_back(r, x1, x2)
                del self.taken[mark[1]:]
                del self.placed[mark[0]:]
                continue
            mine = self.placed[mark[0]:]
            width = max(p[2] + self.cells[p[1]]["size"][0] for p in mine) - min(p[2] for p in mine)
            height = max(p[3] + self.cells[p[1]]["size"][1] for p in mine) - min(p[3] for p in mine)
            size = max(width / COMPACT[kind][0], height / COMPACT[kind][1])
            # the tie wires run inside the cluster's box: no keep-clear
            # shape within CLUSTER_CLEAR_UM of it
            box = (min(p[2] for p in mine), min(p[3] for p in mine),
                   min(p[2] for p in mine) + width, min(p[3] for p in mine) + height)
            if self.keep.hits("k", grow(box, CLUSTER_CLEAR_UM)) is not None:
                size += 100.0
            if best is None or size < best[0]:
                best = (size, anchor, relaxed)
            # back out the try
            for r, x1, x2 in self.taken[mark[1]:]:
                self.rows.give_back(r, x1, x2)
            del self.taken[mark[1]:]
            del self.placed[mark[0]:]
            if size <= 1.0:
                break
        if best is None:
            fail("cluster %s: no try found sites for all its cells near (%.1f, %.1f) um" % (cid, tx, ty))
        if best[0] > 100.0:
            self.beside += 1
        elif best[0] > 1.0:
            self.spread += 1
        at = best[1]
        self.relaxed = best[2]
        if best[2]:
            self.relaxed_clusters.append(cid)
        for master, role in cells:
            name = "spare_%s_%s" % (cid, role)
            centres[name] = self.place(master, at[0], at[1], name, cid, role)
            if kind == "bank" and role == "gate":
                at = centres[name]
        # tied pins, and the bank's gated clock
        tied = []
        for name, master, x, y, orient, cl, role in self.placed[first_placed:]:
            for pin in self.tied_pins(name, master, role):
                if kind == "bank" and master == self.s["flop"] and pin == "CLK":
                    self.conns.append((name, pin, "spare_%s_gclk" % cid))
                    continue
                cx, cy = centres[name]
                tied.append((cx, cy, name, pin))
            if kind == "bank" and role == "gate":
                self.conns.append((name, "GCLK", "spare_%s_gclk" % cid))
        limit = self.s["tie_loads"]
        count = int(math.ceil(len(tied) / float(limit)))
        tied.sort(key=lambda p: (p[0], p[1]))
        size = int(math.ceil(len(tied) / float(count)))
        chunks = [tied[k * size:(k + 1) * size] for k in range(count)]
        if not all(chunks):
            fail("empty tie net in " + cid)
        for k, chunk in enumerate(chunks):
            mx = sum(p[0] for p in chunk) / len(chunk)
            my = sum(p[1] for p in chunk) / len(chunk)
            tie = "spare_%s_tie%d" % (cid, k)
            self.place(self.s["tie"], mx, my, tie, cid, "tie%d" % k)
            tie_out = [p for p, v in self.cells[self.s["tie"]]["pins"].items() if v["dir"] == "OUTPUT"]
            # the net takes the cell's name with _net: a netlist reader
            # refuses a cell and a net of one name
            self.conns.append((tie, tie_out[0], tie + "_net"))
            for cx, cy, name, pin in chunk:
                self.conns.append((name, pin, tie + "_net"))
        self.relaxed = False
        mine = self.placed[first_placed:]
        xs = [p[2] for p in mine]
        ys = [p[3] for p in mine]
        flops = [centres[p[0]] for p in mine if p[1] == self.s["flop"]]
        self.clusters.append({"id": cid, "kind": kind, "near": near, "target": (tx, ty),
                              "cells": len(mine), "flops": flops,
                              "box": (min(xs), min(ys), max(p[2] + self.cells[p[1]]["size"][0] for p in mine),
                                      max(p[3] + self.cells[p[1]]["size"][1] for p in mine))})

    # ---------------------------------------------------------- the plan
    def bank_targets(self):
        out = []
        for bank in self.s["banks"]:
            near = bank["near"]
            if near in ("north", "south"):
                mid = (self.die[1] + self.die[3]) / 2
                pts = [(x, y) for x, y, n in self.registers if (y >= mid) == (near == "north")]
            else:
                pts = self.unit_cells.get(near, [])
            if not pts:
                fail("no cells of %s for bank %s" % (near, bank["name"]))
            xs = sorted(p[0] for p in pts)
            ys = sorted(p[1] for p in pts)
            out.append((bank["name"], near, xs[len(xs) // 2], ys[len(ys) // 2]))
        return out

    def grid(self):
        g = self.s["grid"]
        px, py, cover = g["column_pitch_um"], g["row_pitch_um"], g["cover_um"]
        xs = [r[0] for r in self.registers]
        ys = [r[1] for r in self.registers]
        x0 = min(xs) - px + g["offset_x_um"]
        y = min(ys) - py + g["offset_y_um"]
        if "row_y_um" in g:
            # rows through a given line: the first at or below the registers
            y = g["row_y_um"] - math.ceil((g["row_y_um"] - (min(ys) - py)) / py) * py
        points = []
        k = 0
        while y < max(ys) + py:
            x = x0 + (px / 2 if k % 2 else 0)
            while x < max(xs) + px:
                if any(abs(x - rx) + abs(y - ry) <= cover for rx, ry, n in self.registers):
                    # a point outside the registers' box moves to its edge
                    cx, cy = min(max(x, min(xs)), max(xs)), min(max(y, min(ys)), max(ys))
                    points.append((cx, cy, (cx, cy) != (x, y)))
                x += px
            y += py
            k += 1
        # A moved point goes where each register nearest it lies within
        # bank_near_um of another point: it then doubles a row inside.
        near = self.s["bank_near_um"]
        keep = []
        for i, (x, y, moved) in enumerate(points):
            if moved:
                others = [(a, b) for j, (a, b, m) in enumerate(points) if j != i]
                mine = [(rx, ry) for rx, ry, n in self.registers
                        if min(abs(a - rx) + abs(b - ry) for a, b, m in points) == abs(x - rx) + abs(y - ry)]
                if all(min(abs(a - rx) + abs(b - ry) for a, b in others) <= near for rx, ry in mine):
                    self.dropped += 1
                    continue
            keep.append((x, y))
        return keep

    def run(self):
        banks = self.bank_targets()
        for cid, near, x, y in banks:
            self.cluster(cid, "bank", x, y, True, near)
        bank_flops = [f for c in self.clusters for f in c["flops"]]
        points = self.grid()
        # registers by nearest grid point; a group leaves out its flop where
        # all of its registers lie within bank_near_um of a bank flop
        members = defaultdict(list)
        for rx, ry, n in self.registers:
            k = min(range(len(points)), key=lambda i: abs(points[i][0] - rx) + abs(points[i][1] - ry))
            members[k].append((rx, ry))
        near_um = self.s["bank_near_um"]
        self.flopless = 0
        for k, (x, y) in enumerate(points):
            regs = members.get(k, [])
            covered = regs and all(min(abs(fx - rx) + abs(fy - ry) for fx, fy in bank_flops) <= near_um
                                   for rx, ry in regs)
            if covered:
                self.flopless += 1
            self.cluster("g%02d" % k, "group", x, y, not covered, "grid")
        self.grid_points = len(points)
        # every register within max_distance_um of a spare flop, measured on
        # the placed cells; a group is added at the worst register until so
        self.added = []
        limit = self.s["max_distance_um"]
        while True:
            flops = [f for c in self.clusters for f in c["flops"]]
            worst = None
            for rx, ry, n in self.registers:
                d = min(abs(fx - rx) + abs(fy - ry) for fx, fy in flops)
                if worst is None or d > worst[0]:
                    worst = (d, rx, ry, n)
            self.worst = worst
            if worst[0] <= limit:
                break
            if len(self.added) >= 20:
                fail("20 groups added and register %s still %.1f um from a spare flop" % (worst[3], worst[0]))
            cid = "g%02d" % (len(points) + len(self.added))
            self.added.append((cid, worst[3], worst[0]))
            self.cluster(cid, "group", worst[1], worst[2], True, "added")

    def write(self, out):
        with open(out + "/plan.tsv", "w") as f:
            f.write("# Spare cells of the eco2 stage, written by flow/eco2/plan.py\n")
            f.write("# cell\tname\tmaster\tx_um\ty_um\torient\tcluster\trole\n")
            for p in self.placed:
                f.write("cell\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n" % p)
            f.write("# pin\tcell\tpin\tnet\n")
            for c in self.conns:
                f.write("pin\t%s\t%s\t%s\n" % c)
        with open(out + "/plan_report.txt", "w") as f:
            w = f.write
            w("plan: level %s\n" % self.s["level"])
            w("plan: %d registers; %d placement blockages; shapes indexed: %s\n" % (len(self.registers), self.blockage_count, self.shape_counts))
            w("plan: grid %d points (rows %g um, columns %g um, alternate rows offset by half, points with a register within %g um)\n"
              % (self.grid_points, self.s["grid"]["row_pitch_um"], self.s["grid"]["column_pitch_um"], self.s["grid"]["cover_um"]))
            w("plan: %d grid points off the registers' box dropped, their registers within %g um of another point\n" % (self.dropped, self.s["bank_near_um"]))
            w("plan: %d groups without a flop (their registers within %g um of a bank flop)\n" % (self.flopless, self.s["bank_near_um"]))
            w("plan: %d groups added after placement: %s\n" % (len(self.added), ", ".join("%s at %s (%.1f um)" % a for a in self.added) or "none"))
            banks = [c for c in self.clusters if c["kind"] == "bank"]
            groups = [c for c in self.clusters if c["kind"] == "group"]
            w("plan: %d clusters: %d banks, %d groups; %d cells\n" % (len(self.clusters), len(banks), len(groups), len(self.placed)))
            area = sum(self.cells[p[1]]["size"][0] * self.cells[p[1]]["size"][1] for p in self.placed)
            w("plan: spare area %.1f um2\n" % area)
            w("plan: worst register %s at %.1f um from a spare flop (limit %g um)\n" % (self.worst[3], self.worst[0], self.s["max_distance_um"]))
            w("plan: sites refused: %s\n" % (dict(self.rejects) or "none"))
            w("plan: %d clusters fit no box of %s um (group) or %s um (bank) in %d tries, and take their most compact try\n" % (self.spread, COMPACT["group"], COMPACT["bank"], ANCHOR_TRIES))
            w("plan: %d clusters have a keep-clear shape within %.1f um of their box in all %d tries\n" % (self.beside, CLUSTER_CLEAR_UM, ANCHOR_TRIES))
            w("plan: %d clusters found no compact place with a free Metal3 pad above each access point and take the Metal2 pad alone: %s\n" % (len(self.relaxed_clusters), ", ".join(self.relaxed_clusters) or "none"))
            w("plan: %d clusters found no window with free sites of %.1f times their area, and stand at their target\n" % (self.anchorless, ANCHOR_FREE))
            for c in self.clusters:
                shift = abs((c["box"][0] + c["box"][2]) / 2 - c["target"][0]) + abs((c["box"][1] + c["box"][3]) / 2 - c["target"][1])
                w("cluster %s %s %s: %d cells, %d flops, box (%.1f, %.1f)-(%.1f, %.1f) um, %.1f um from its target\n"
                  % (c["id"], c["kind"], c["near"], c["cells"], len(c["flops"]), *c["box"], shift))


def main():
    if len(sys.argv) != 5:
        fail("usage: plan.py SETTINGS LEF DUMP_DIR OUT_DIR")
    settings = json.load(open(sys.argv[1]))
    planner = Planner(settings, sys.argv[2], sys.argv[3])
    try:
        planner.run()
    except NoSite as error:
        fail(str(error))
    planner.write(sys.argv[4])
    print(open(sys.argv[4] + "/plan_report.txt").read().split("cluster ")[0], end="")


if __name__ == "__main__":
    main()
