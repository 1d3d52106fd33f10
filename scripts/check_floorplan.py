#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  --  placed design against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL CONFIG DEF [--first DEF] LEF...

LEVEL is hutia_uwd or uwd_tile, CONFIG its flow settings and DEF its
legalised placement. Utilization is read from the first global placement
(--first), where the flow reports it, else from DEF. Prints one line per
check and exits 1 when any fails.
"""

import re
import sys

# ---------------------------------------------------------------- targets
# From the specification's outline and test sections. Utilization is counted
# as the flow counts it: cells and macros over the core.
TARGETS = {
    "hutia_uwd": {
        "utilization": 53.0,
        "aspect": 1.5,                       # width over height
        "top_layer": "Metal5",
        "west": ["s_axis_*", "apb_*", "clk", "rst_n", "pclk", "presetn",
                 "scan_en", "test_mode", "scan_in*", "scan_out*"],
        "east": ["rpt_*"],
        "north": [],
        "chains": [4, 5, 6, 7],
    },
    "uwd_tile": {
        "utilization": 50.0,
        "aspect": 0.5,
        "top_layer": "Metal4",
        "west": [],
        "east": [],
        "north": ["*"],
        "chains": [0, 1],
    },
}
UTILIZATION_TOLERANCE = 1.0                  # percentage points
ASPECT_TOLERANCE = 0.01                      # relative
TILE_GAP = (20.0, 40.0)                      # um between neighbouring tiles
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TILE = "uwd_tile"
SYNCHRONISER_FIRST = [r"\.capture\$", r"clk_reset_caught\$", r"release_stage\\?\[0\\?\]"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ---------------------------------------------------------------- readers
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def statements(text, section):
    body = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in re.split(r";\s*\n", body.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in found.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = (float(placed.group(2)) / scale, float(placed.group(3)) / scale, placed.group(4)) if placed else None
        components[words[1].replace("\\", "")] = (words[2], location)

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)|\+ SPECIAL", statement):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if placed:
            pins[name] = (float(placed.group(1)) / scale, float(placed.group(2)) / scale,
                          layer.group(1) if layer else None)

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
            continue
        for box in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            blockages.append([float(v) / scale for v in box.groups()])

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                      re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    return die, rows, components, pins, blockages, nets


# ---------------------------------------------------------------- checks
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_of(rows, die):
    if not rows:
        return die
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows)]


def boxes(components, sizes, master):
    found = []
    for name, (cell, location) in sorted(components.items()):
        if cell != master or not location:
            continue
        x, y, orient = location
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, x, y, x + width, y + height, orient))
    return found


def check_macros(report, core, components, sizes, blockages, settings):
    row_height = 3.78
    top = core[3] + row_height
    srams = boxes(components, sizes, SRAM)
    tiles = boxes(components, sizes, TILE)
    report.check(len(srams) == 8 and len(tiles) == 4, "macro count",
                 "%d SRAMs, %d tiles" % (len(srams), len(tiles)))
    if len(srams) != 8 or len(tiles) != 4:
        return

    # SRAM rows: the upper row R0 at the north edge, the lower row MX, pin edges facing
    upper_y = max(s[2] for s in srams)
    upper = sorted((s for s in srams if s[2] == upper_y), key=lambda s: s[1])
    lower_y = max(s[2] for s in srams if s[2] < upper_y)
    lower = sorted((s for s in srams if s[2] == lower_y), key=lambda s: s[1])
    report.check(abs(max(s[4] for s in upper) - top) < row_height, "SRAM rows north",
                 "upper row top %.2f um, core top %.2f um" % (upper[0][4], top))
    report.check(all(s[5] == "N" for s in upper) and all(s[5] == "FS" for s in lower)
                 and len(upper) == len(lower) and len(upper) in (3, 4),
                 "SRAM orientation", "upper %s, lower %s" % (
                     " ".join(s[5] for s in upper), " ".join(s[5] for s in lower)))

    # Lower-row gaps: wide enough, kept free of cells by a placement blockage
    gap_min = float(settings.get("UWD_ROW_GAP_MIN", 0))
    gaps = [(west[3], east[1]) for west, east in zip(lower, lower[1:])]
    widths = [east - west for west, east in gaps]
    report.check(all(w >= gap_min for w in widths), "lower row gaps",
                 " ".join("%.1f" % w for w in widths) + " um, least %.1f" % gap_min)
    covered = [any(b[0] <= west + 0.01 and b[2] >= east - 0.01 and
                   b[1] <= lower[0][2] + 0.01 and b[3] >= lower[0][4] - 0.01 for b in blockages)
               for west, east in gaps]
    report.check(all(covered), "gap keep-outs", "%d of %d gaps blocked" % (sum(covered), len(gaps)))

    # Tiles: R0 along the south edge, in one row, 20 to 40 um apart
    tiles.sort(key=lambda t: t[1])
    report.check(all(t[5] == "N" and abs(t[2] - core[1]) < 0.01 for t in tiles), "tiles south",
                 "orientations %s, bottoms %s um" % (" ".join(t[5] for t in tiles),
                                                     " ".join("%.2f" % t[2] for t in tiles)))
    spacing = [east[1] - west[3] for west, east in zip(tiles, tiles[1:])]
    report.check(all(TILE_GAP[0] <= s <= TILE_GAP[1] for s in spacing), "tile spacing",
                 " ".join("%.1f" % s for s in spacing) + " um")


def check_cells_clear(report, components, sizes, blockages):
    inside = 0
    for name, (cell, location) in components.items():
        if not location or cell in (SRAM, TILE):
            continue
        x, y, _ = location
        width, height = sizes.get(cell, (0, 0))
        for b in blockages:
            if x < b[2] - 0.01 and x + width > b[0] + 0.01 and y < b[3] - 0.01 and y + height > b[1] + 0.01:
                inside += 1
                break
    report.check(inside == 0, "cells in keep-outs", "%d cells" % inside)


def check_pins(report, target, die, pins):
    sides = {"west": lambda x, y: abs(x - die[0]) < 1.0,
             "east": lambda x, y: abs(x - die[2]) < 1.0,
             "north": lambda x, y: abs(y - die[3]) < 1.0}
    misplaced = []
    for name, (x, y, layer) in sorted(pins.items()):
        base = name.split("[")[0]
        for side, patterns in (("west", target["west"]), ("east", target["east"]), ("north", target["north"])):
            if any(glob(p, base) or glob(p, name) for p in patterns):
                if not sides[side](x, y):
                    misplaced.append("%s not %s" % (name, side))
                break
    report.check(not misplaced and pins, "pin sides",
                 "%d pins placed; %s" % (len(pins), ", ".join(misplaced[:6]) or "all on their edges"))
    top = LAYERS.index(target["top_layer"])
    high = [n for n, (x, y, layer) in pins.items() if layer and layer in LAYERS and LAYERS.index(layer) > top]
    report.check(not high, "pin layers", "%d pins above %s" % (len(high), target["top_layer"]))


def check_chains(report, target, components, nets):
    # Each chain from scan_in[k] through the scan data pins (SCD) to scan_out[k],
    # across the port buffers and the stitch's output buffer
    output_net = {}
    loads_of = {}
    port_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("Q", "X"):
                output_net[(inst, pin)] = net
            else:
                loads_of.setdefault(net, []).append((inst, pin))

    def forward(net):
        # The scan data pin that a net reaches through buffers, else the nets reached
        reached = [net]
        frontier = [net]
        for _ in range(16):
            data = [inst for n in frontier for inst, pin in loads_of.get(n, []) if pin == "SCD"]
            if data:
                return data[0], reached
            frontier = [output_net[(inst, "X")] for n in frontier for inst, pin in loads_of.get(n, [])
                        if pin == "A" and (inst, "X") in output_net]
            reached += frontier
        return None, reached

    scan_flops = {name for name, (cell, _) in components.items() if cell.startswith("sg13g2_sdf")}
    in_chains = set()
    problems = []
    for chain in target["chains"]:
        flop, nets_reached = forward(port_net.get("scan_in[%d]" % chain))
        last = None
        length = 0
        while flop and flop not in in_chains:
            last = flop
            in_chains.add(flop)
            length += 1
            flop, nets_reached = forward(output_net.get((flop, "Q")))
        reaches = port_net.get("scan_out[%d]" % chain) in nets_reached
        if length == 0 or not reaches:
            problems.append("chain %d: %d flops, %s" % (chain, length, "open at the output" if length else "open"))
        elif any(re.search(p, last) for p in SYNCHRONISER_FIRST):
            problems.append("chain %d ends on %s" % (chain, last))
        else:
            print("      chain %d: %d flops, last %s" % (chain, length, last))
    left = len(scan_flops - in_chains)
    report.check(not problems and not left, "scan chains",
                 "; ".join(problems + ["%d flops outside" % left]) if problems or left else
                 "%d flops in %d chains" % (len(in_chains), len(target["chains"])))


def main(argv):
    first = None
    if "--first" in argv:
        at = argv.index("--first")
        first = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if len(argv) < 4 or argv[0] not in TARGETS:
        print(__doc__)
        return 2
    level, config_path, def_path, lefs = argv[0], argv[1], argv[2], argv[3:]
    target = TARGETS[level]
    sizes = read_sizes(lefs)
    settings = read_config(config_path)
    die, rows, components, pins, blockages, nets = read_def(def_path)
    core = core_of(rows, die)
    report = Report()

    # Outline and utilization
    core_width = core[2] - core[0]
    core_height = core[3] + 3.78 - core[1]
    aspect = core_width / core_height
    report.check(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE, "aspect",
                 "core %.2f x %.2f um, %.3f (target %.3f)" % (core_width, core_height, aspect, target["aspect"]))
    counted = read_def(first)[2] if first else components
    missing = {cell for cell, _ in counted.values() if cell not in sizes}
    area = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in counted.values() if cell in sizes)
    utilization = 100.0 * area / (core_width * core_height)
    report.check(not missing and abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                 "utilization", "%.1f%% (target %.1f%%)%s" % (
                     utilization, target["utilization"], "; no size for " + " ".join(sorted(missing)) if missing else ""))

    # Routing layers of the flow
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top == target["top_layer"], "routing layers",
                 "MAX_ROUTING_LAYER %s (target %s)" % (top or "unset", target["top_layer"]))

    if level == "hutia_uwd":
        check_macros(report, core, components, sizes, blockages, settings)
        check_cells_clear(report, components, sizes, blockages)
    check_pins(report, target, die, pins)
    check_chains(report, target, components, nets)

    print("floorplan checks of %s: %d of %d pass" % (level, report.passed, report.passed + report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
