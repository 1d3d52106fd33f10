#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  --  provenance checks and manifest of the hand-off
# ============================================================================
"""Provenance of the hand-off views, the mode constraints, and the manifest.

check     the stage stamps of both levels match their inputs, and the tile's
          views are the ones that the top's stamps, its sign-off
          configuration and any sign-off report name
sdc       one file a sign-off mode, from the level's sign-off configuration
manifest  the checks again, then the hand-off's own files, then MANIFEST.txt

--config names the top's sign-off configuration, signoff/CONFIG.toml. Its
layout is build/CONFIG, which the hand-off delivers as the level hutia_uwd,
and its sign-off report build/signoff/NAME (NAME the configuration's name)
unless --top-signoff names another run's folder. The configuration also
chooses the tile: release 1.3's (build/uwd_tile, signoff/uwd_tile.toml) or,
for the tops with spares, the tile with spares (build/uwd_tile_eco2,
signoff/uwd_tile_eco2.toml; signoff/uwd_tile_eco4.toml under revision
0x07), whose levels each ship a spare map. The tops of revisions 0x03 and
0x07 ship their spare map with the cells that they use marked, as their
used-spare list names them.

Every failure is printed and ends the run with exit 1; a file that is
missing or a line that is not understood is a failure too.
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

import used_spares

LEVELS = ("uwd_tile", "hutia_uwd")
CORNERS = ("slow", "typ", "fast")

# The top's configurations that the hand-off can deliver, each with the
# builds whose stamps lead to its layout, base first; the last is the build
# handed off. Revision 0x02 is an ECO on release 1.2's routed top
# (flow/hutia_uwd_eco1.mk), so release 1.2's stages are part of its chain.
TOP_CONFIGS = {
    "hutia_uwd": ("hutia_uwd",),
    "hutia_uwd_eco1": ("hutia_uwd", "hutia_uwd_eco1"),
    # Release 1.4 places spare cells into revision 0x02's routed top
    # (architecture, Release 1.4; flow/eco2.mk).
    "hutia_uwd_eco2": ("hutia_uwd", "hutia_uwd_eco1", "hutia_uwd_eco2"),
    # Release 1.5 wires spare cells of release 1.4's routed top into
    # revision 0x03, in metal only (architecture, Release 1.5;
    # flow/hutia_uwd_eco3.mk).
    "hutia_uwd_eco3": ("hutia_uwd", "hutia_uwd_eco1", "hutia_uwd_eco2", "hutia_uwd_eco3"),
    # Release 1.6 makes revision 0x07 on release 1.5's routed top, in metal
    # only, with release 1.4's spare cells (flow/hutia_uwd_eco4.mk).
    "hutia_uwd_eco4": ("hutia_uwd", "hutia_uwd_eco1", "hutia_uwd_eco2", "hutia_uwd_eco3", "hutia_uwd_eco4"),
}

# The release that each top configuration is, for the manifest's head
RELEASES = {
    "hutia_uwd": "release 1.2",
    "hutia_uwd_eco1": "release 1.3, revision 0x02",
    "hutia_uwd_eco2": "release 1.4, revision 0x02 with spare cells",
    "hutia_uwd_eco3": "release 1.5, revision 0x03 on release 1.4's spare cells, metal only",
    "hutia_uwd_eco4": "release 1.6, revision 0x07 on release 1.5's top, metal only",
}

# The tile that each top configuration is built on: its sign-off
# configuration and the builds whose stamps lead to its layout, base first;
# the last is the build handed off. The tile with spares is the eco2 stage
# on the tile's routed database, so the tile's own stages are part of its
# chain.
TILE_CONFIGS = {
    "hutia_uwd": ("uwd_tile", ("uwd_tile",)),
    "hutia_uwd_eco1": ("uwd_tile", ("uwd_tile",)),
    "hutia_uwd_eco2": ("uwd_tile_eco2", ("uwd_tile", "uwd_tile_eco2")),
    # Revision 0x03 changes the top alone; the tile stays release 1.4's.
    "hutia_uwd_eco3": ("uwd_tile_eco2", ("uwd_tile", "uwd_tile_eco2")),
    # Revision 0x07 changes the top alone: the tile's layout stays release
    # 1.4's, signed off for release 1.6 in revision 0x07's bench
    # (signoff/uwd_tile_eco4.toml).
    "hutia_uwd_eco4": ("uwd_tile_eco4", ("uwd_tile", "uwd_tile_eco2")),
}

# The configurations whose levels carry spare cells: the hand-off ships the
# spare map of each level, which make eco2-spare-check-LEVEL writes
# (tools/spares.mk) from the level's final DEF and netlist.
SPARE_CONFIGS = ("hutia_uwd_eco2", "hutia_uwd_eco3", "hutia_uwd_eco4")

# The configurations whose top uses spare cells, each with its used-spare
# list: the top's map is the one that make eco3-spare-check (flow/eco3.mk)
# or make eco4-spare-check (flow/eco4.mk) writes with the list, whose last
# column marks the used cells.
USED_CONFIGS = {
    "hutia_uwd_eco3": "build/hutia_uwd_eco3/results/used_spares.tsv",
    "hutia_uwd_eco4": "build/hutia_uwd_eco4/results/used_spares.tsv",
}

# The make target that writes each level's spare map, by configuration
SPARE_TARGETS = {
    "hutia_uwd_eco3": {"hutia_uwd": "eco3-spare-check"},
    "hutia_uwd_eco4": {"hutia_uwd": "eco4-spare-check"},
}

# The stage that each stamp guards (flow/uwd_tile.mk, flow/hutia_uwd.mk,
# flow/hutia_uwd_eco1.mk): make redoes the stage when the stamp is newer
# than the stage's output, and rewrites the stamp when an input's content
# changed.
STAGES = {
    "uwd_tile": {
        "synth.in": "build/synth/uwd_tile/uwd_tile.v",
        "1_synth.in": "build/uwd_tile/results/1_synth.odb",
        "floorplan.in": "build/uwd_tile/results/2_floorplan.odb",
        "place.in": "build/uwd_tile/results/3_place.odb",
        "cts.in": "build/uwd_tile/results/4_cts.odb",
        "grt.in": "build/uwd_tile/results/5_1_grt.odb",
        "route.in": "build/uwd_tile/results/5_route.odb",
        "final.in": "build/uwd_tile/results/6_final.odb",
    },
    "hutia_uwd": {
        "synth.in": "build/hutia_uwd/synth/hutia_uwd.v",
        "1_synth.in": "build/hutia_uwd/results/1_synth.odb",
        "tile_latency.in": "build/hutia_uwd/reports/tile_latency.txt",
        "floorplan.in": "build/hutia_uwd/results/2_floorplan.odb",
        "place.in": "build/hutia_uwd/results/3_place.odb",
        "cts.in": "build/hutia_uwd/results/4_cts.odb",
        "grt.in": "build/hutia_uwd/results/5_1_grt.odb",
        "route.in": "build/hutia_uwd/results/5_route.odb",
        "final.in": "build/hutia_uwd/results/6_final.odb",
    },
    "hutia_uwd_eco1": {
        "synth.in": "build/hutia_uwd_eco1/synth/hutia_uwd.v",
        "terms.in": "build/hutia_uwd_eco1/terms/cells.tcl",
        "eco.in": "build/hutia_uwd_eco1/results/6_1_fill.odb",
        "final.in": "build/hutia_uwd_eco1/results/6_final.odb",
    },
    # flow/eco2.mk: the spare stage, the flow's final stage, and the tile's
    # views for the top
    "uwd_tile_eco2": {
        "spares.in": "build/uwd_tile_eco2/results/6_1_fill.odb",
        "final.in": "build/uwd_tile_eco2/results/6_final.odb",
        "views.in": "build/uwd_tile_eco2/views/READY",
    },
    "hutia_uwd_eco2": {
        "spares.in": "build/hutia_uwd_eco2/results/6_1_fill.odb",
        "final.in": "build/hutia_uwd_eco2/results/6_final.odb",
    },
    # flow/hutia_uwd_eco3.mk: revision 0x03's synthesis, against which the
    # sign-off proves the layout; the terms; the metal-only stage on release
    # 1.4's top; the flow's final stage
    "hutia_uwd_eco3": {
        "synth.in": "build/hutia_uwd_eco3/synth/hutia_uwd.v",
        "terms.in": "build/hutia_uwd_eco3/terms/terms.v",
        "stage.in": "build/hutia_uwd_eco3/results/6_1_fill.odb",
        "final.in": "build/hutia_uwd_eco3/results/6_final.odb",
    },
    # flow/hutia_uwd_eco4.mk: the same stages as revision 0x03's, the
    # metal-only stage on release 1.5's top
    "hutia_uwd_eco4": {
        "synth.in": "build/hutia_uwd_eco4/synth/hutia_uwd.v",
        "terms.in": "build/hutia_uwd_eco4/terms/terms.v",
        "stage.in": "build/hutia_uwd_eco4/results/6_1_fill.odb",
        "final.in": "build/hutia_uwd_eco4/results/6_final.odb",
    },
}

# The tile's views, by the corner key that signoff/hutia_uwd.toml uses
TILE_VIEWS = {"lef": "uwd_tile.lef", "slow": "uwd_tile_slow.lib",
              "typical": "uwd_tile_typ.lib", "fast": "uwd_tile_fast.lib"}

# The flat parasitics' files for each hand-off corner, and the capacitance
# scale that flat_timing.tcl writes into each, as sign-off scales its own.
SPEF_RC = {"slow": ("max", "1.12"), "typ": ("nom", "1"), "fast": ("min", "0.88")}

# Stamps list files of the checkout and views of the kit and the platform.
KIT_FOLDERS = tuple(os.path.abspath(os.environ.get(name, default)) + os.sep
                    for name, default in (("FLOW_HOME", "/opt/orfs/flow"), ("PDK_ROOT", "/opt/pdk")))

STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (/.+)$")
SOURCE_LINE = re.compile(r"^(\S+), (\d{4}-\d\d-\d\d \d\d:\d\d:\d\d UTC), sha256 ([0-9a-f]{12})$")


class Run:
    """Report lines and failures of one run, and the top's configuration."""

    def __init__(self, root, config="hutia_uwd", stamp_root=None):
        self.root = root
        self.config = config
        self.stamp_root = stamp_root or root
        self.lines = []
        self.failures = []
        self.hashes = {}

    def build(self, level):
        """The build folder of a hand-off level, relative to the root."""
        return "build/" + (self.config if level == "hutia_uwd" else TILE_CONFIGS[self.config][1][-1])

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("  FAILED: " + text)

    def rel(self, path):
        path = os.path.abspath(path)
        return os.path.relpath(path, self.root) if path.startswith(self.root + os.sep) else path

    def sha(self, path):
        """sha256 of a file, or None (and a failure) where it is missing."""
        path = os.path.abspath(path)
        if not os.path.isfile(path):
            self.fail(f"no file {self.rel(path)}")
            return None
        stat = os.stat(path)
        key = (path, stat.st_size, stat.st_mtime_ns)
        if key not in self.hashes:
            digest = hashlib.sha256()
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
            self.hashes[key] = digest.hexdigest()
        return self.hashes[key]


def short(digest):
    return digest[:12] if digest else "missing"


def config_of(run, level):
    """The sign-off configuration of a hand-off level: the top's chosen one, or the tile's that goes with it."""
    return run.config if level == "hutia_uwd" else TILE_CONFIGS[run.config][0]


def read_toml(run, config):
    path = os.path.join(run.root, "signoff", config + ".toml")
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        run.fail(f"signoff/{config}.toml not read: {error}")
        return {}


def plain_path(run, text, where):
    """A configuration's path relative to the root; patterns and variables are not followed."""
    if any(mark in text for mark in "$*?["):
        run.fail(f"{where} names {text}, a pattern or variable that this script does not follow")
        return None
    return os.path.join(run.root, text)


# ---------------------------------------------------------------- commit
def check_commit(run):
    run.say("Commit")
    try:
        head = subprocess.run(["git", "-C", run.root, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", run.root, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        run.fail(f"git did not answer: {error}")
        return
    run.say(f"  commit  {head}")
    if not status:
        run.say("  tree    clean (git status --porcelain prints nothing)")
    else:
        changed = sum(1 for line in status if not line.startswith("??"))
        untracked = len(status) - changed
        run.say(f"  tree    not clean: {changed} tracked files changed, {untracked} untracked (git status --porcelain)")
        for line in status:
            run.say(f"          {line}")
    run.say()


# ---------------------------------------------------------------- stage stamps
def read_stamp(run, path):
    """{path: sha256} of a stamp file, with the checkout that wrote it read as this one.

    Stamps name absolute paths. Where the build folder is shared between
    checkouts (--stamp-root), a path under the writer's checkout is read at
    the same place in this one, so that this checkout's files are judged.
    """
    entries = {}
    writer = run.stamp_root + os.sep
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = STAMP_LINE.match(line.rstrip("\n"))
            if not match:
                run.fail(f"{run.rel(path)}:{number}: not a sha256sum line")
                continue
            listed = match.group(2)
            if listed.startswith(writer):
                listed = os.path.join(run.root, listed[len(writer):])
            entries[listed] = match.group(1)
    return entries


def check_stamps(run, build, folder):
    """Each stage's stamp matches its inputs, and the stage ran after it was written."""
    run.say(f"Stage stamps of {build} ({run.rel(folder)})")
    stamps = {}
    for name, output in STAGES[build].items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            run.fail(f"no stamp {run.rel(path)}")
            continue
        entries = read_stamp(run, path)
        stamps[name] = entries
        changed = []
        for listed, digest in entries.items():
            if not listed.startswith(run.root + os.sep) and not listed.startswith(KIT_FOLDERS):
                run.fail(f"{name} lists {listed}, outside this checkout and the kit")
            elif run.sha(listed) != digest:
                changed.append(run.rel(listed))
        if changed:
            run.fail(f"{name}: {', '.join(changed)} changed since the stage ran")
        stage = os.path.join(run.root, output)
        if not os.path.isfile(stage):
            run.fail(f"{name}: no {output}")
        elif os.path.getmtime(stage) < os.path.getmtime(path):
            run.fail(f"{name}: {output} is older than its stamp, so make would redo the stage")
        else:
            run.say(f"  {name:16s} {len(entries):2d} inputs match   stage {output}")
    others = sorted(set(os.listdir(folder)) - set(STAGES[build])) if os.path.isdir(folder) else []
    others = [name for name in others if name.endswith(".in")]
    if others:
        run.say(f"  not layout stages, not read: {', '.join(others)}")
    run.say()
    return stamps


# ---------------------------------------------------------------- sign-off runs
def signoff_report(run, level):
    """The path of the level's sign-off report, from --tile-signoff or --top-signoff."""
    return os.path.join(run.signoff[level], "report.json")


def read_signoff(run, level):
    """The level's sign-off report, {} where there is none, None where it can't be read."""
    path = signoff_report(run, level)
    if not os.path.isfile(path):
        return {}
    try:
        with open(path) as file:
            report = json.load(file)
        if not isinstance(report["verdict"], str) or not isinstance(report["inputs"], dict):
            raise ValueError("verdict or inputs of another form")
        return report
    except (OSError, ValueError, KeyError) as error:
        run.fail(f"{run.rel(path)} not read: {error}")
        return None


def check_signoff(run, level, report, expected):
    """Verdict of the level's sign-off report, its configuration, and its inputs against the files as they stand."""
    path = signoff_report(run, level)
    config = config_of(run, level)
    if report == {}:
        run.say(f"  {level:10s} {run.rel(path)} not present")
        return
    if report is None:
        return
    verdict, inputs = report["verdict"], report["inputs"]
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    run.say(f"  {level:10s} SIGNOFF {verdict} of {report.get('name')} ({run.rel(path)}, {stamp:%Y-%m-%d %H:%M} UTC, "
            f"signoff {report.get('version', '?')}, release {str(report.get('release')).lower()}, "
            f"not run: {', '.join(report.get('not_run') or []) or 'none'})")
    # A report vouches only for the configuration that it ran: signoff/CONFIG.toml's
    # name, or the file's own name where it sets none.
    wanted = read_toml(run, config).get("name", config)
    if report.get("name") != wanted:
        run.fail(f"{run.rel(path)} is the report of {report.get('name')}, not of {wanted} (signoff/{config}.toml)")
    changed = [name for name, digest in sorted(inputs.items())
               if run.sha(os.path.join(run.root, name)) != digest]
    if changed:
        run.fail(f"sign-off of {level} judged other contents of {', '.join(changed)}")
    else:
        run.say(f"  {'':10s} its {len(inputs)} inputs match the files as they stand")
    for name in expected:
        if name not in inputs:
            run.fail(f"sign-off of {level} names no {name}")


# ---------------------------------------------------------------- tile views
def check_tile_views(run, views, top_stamps, top_report, handoff):
    """The tile's views against the top's stamps, its sign-off configuration and report, and the hand-off.

    Each view must be vouched for: listed with its checksum by a stage stamp
    of the top, which shows that the top was built on it, or by the top's
    sign-off report, which shows that the top was signed off on it.
    """
    run.say("Tile views of the top (sha256, first 12 digits)")
    toml = f"signoff/{run.config}.toml"
    config = read_toml(run, run.config)
    macro = next((entry for entry in config.get("macro", []) if entry.get("name") == "uwd_tile"), None)
    if macro is None:
        run.fail(f"{toml} has no [[macro]] uwd_tile")
        macro = {}
    named = {"lef": macro.get("lef")}
    named.update(macro.get("lib", {}))
    tile_build = run.build("uwd_tile")
    default = os.path.join(run.root, tile_build, "views")
    run.say(f"  {'view':18s} {'views':13s} {toml + ' names':52s} {'top stage stamps':22s} "
            f"{'top sign-off':13s} hand-off")
    run.say(f"  {'':18s} {'':13s} {'':52s} {'that list it':22s}")
    for key, name in TILE_VIEWS.items():
        actual = run.sha(os.path.join(views, name))
        cells = [short(actual)]
        # the top's sign-off configuration
        if not named.get(key):
            run.fail(f"{toml} names no {key} view of uwd_tile")
            cells.append("not named")
        else:
            path = plain_path(run, named[key], toml)
            digest = run.sha(path) if path else None
            if digest != actual:
                run.fail(f"{toml} names {named[key]}, which differs from {run.rel(views)}/{name}")
            cells.append(f"{named[key]} {short(digest)}")
        # the top's stamps that list the view where the top's flow reads it
        listed = os.path.join(default, name)
        found = [(stamp, entries[listed]) for stamp, entries in sorted(top_stamps.items()) if listed in entries]
        for stamp, digest in found:
            if digest != actual:
                run.fail(f"the top's {stamp} recorded {name} as {short(digest)}, not {short(actual)}")
        signed = (top_report or {}).get("inputs", {}).get(os.path.relpath(listed, run.root))
        if signed and signed != actual:
            run.fail(f"the top's sign-off judged {name} as {short(signed)}, not {short(actual)}")
        if not found and not signed:
            run.fail(f"nothing shows that the top was built on {name}: no stage stamp of the top lists it, "
                     f"and no sign-off report of the top does")
        digests = sorted(set(digest for _, digest in found))
        cells.append(f"{len(found)} of {len(top_stamps)}, {', '.join(short(d) for d in digests)}" if found
                     else "none")
        cells.append(short(signed) if signed else "-")
        # the hand-off's copy
        if handoff:
            copy = run.sha(os.path.join(handoff, "uwd_tile", name))
            if copy != actual:
                run.fail(f"the hand-off's uwd_tile/{name} differs from {run.rel(views)}/{name}")
            cells.append(f"uwd_tile/{name} {short(copy)}")
        else:
            cells.append("-")
        run.say(f"  {name:18s} {cells[0]:13s} {cells[1]:52s} {cells[2]:22s} {cells[3]:13s} {cells[4]}")
    run.say(f"  views: {run.rel(views)}. The top's flow reads all four (flow/hutia_uwd/config.mk). The stamp")
    run.say(f"  column counts the stage stamps of {', '.join(TOP_CONFIGS[run.config])} that list the view, with the")
    run.say("  checksums that they recorded.")
    try:
        with open(os.path.join(views, "READY")) as file:
            stage = file.read().strip()
        run.say(f"  make {os.path.basename(tile_build)}-abstract wrote them from {tile_build}/results/{stage}.odb "
                f"(views/READY), one")
        run.say("  session a corner, with the wires extracted at nominal RC (flow/uwd_tile/abstract.tcl).")
    except OSError:
        run.fail(f"no {run.rel(views)}/READY, which make {os.path.basename(tile_build)}-abstract writes last")
    run.say()


def check_tile_report(run):
    """Where the top's configuration names the tile's sign-off report, it is the one judged above."""
    toml = f"signoff/{run.config}.toml"
    macros = read_toml(run, run.config).get("macro", [])
    macro = next((entry for entry in macros if entry.get("name") == "uwd_tile"), {})
    if not macro.get("report"):
        return
    named = plain_path(run, macro["report"], toml)
    used = signoff_report(run, "uwd_tile")
    if named is None:
        return
    if os.path.abspath(named) != os.path.abspath(used) and run.sha(named) != run.sha(used):
        run.fail(f"{toml} reads the tile's verdict from {macro['report']}, which differs from {run.rel(used)}")
    else:
        run.say(f"  {'':10s} {toml} reads the tile's verdict from {macro['report']}, the tile's report above")


# ---------------------------------------------------------------- spare maps
SPARE_HEADER = ["cluster", "kind", "near", "x_um", "y_um", "cells", "area_um2", "masters"]
# The last column of a map written with a used-spare list: the cluster's
# used cells as role:use, comma-separated, or - for none
USED_COLUMN = "used"


def read_spare_map(run, path, level, used=False):
    """The clusters of a spare map as (kind, cells) pairs, and with USED the
    marks of its used column {cluster: {(role, use)}}; None where the file
    is missing or not understood.
    """
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError:
        run.fail(f"no spare map {run.rel(path)}")
        return None
    if not lines or not lines[0].startswith(f"# Spare map of {level}:"):
        run.fail(f"{run.rel(path)} is not the spare map of {level}: its first line is {lines[:1]}")
        return None
    header = SPARE_HEADER + ([USED_COLUMN] if used else [])
    rows = [line for line in lines if not line.startswith("#")]
    if not rows or rows[0].split("\t") != header:
        run.fail(f"{run.rel(path)}: no header line {' '.join(header)}")
        return None
    clusters, marks = [], {}
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(header) or fields[1] not in ("group", "bank") or not fields[5].isdigit():
            run.fail(f"{run.rel(path)}: a line not understood: {line[:80]}")
            return None
        clusters.append((fields[1], int(fields[5])))
        if used and fields[-1] != "-":
            pairs = [mark.rpartition(":") for mark in fields[-1].split(",")]
            if any(not role or not use for role, _, use in pairs):
                run.fail(f"{run.rel(path)}: a used column not understood: {fields[-1][:80]}")
                return None
            marks[fields[0]] = {(role, use) for role, _, use in pairs}
    if not clusters:
        run.fail(f"{run.rel(path)} lists no cluster")
        return None
    return (clusters, marks) if used else clusters


def check_used_marks(run, path, marks, check_lines):
    """The map's used column against the used-spare list, cell for cell.

    make eco3-spare-check (make eco4-spare-check for revision 0x07) writes
    the map with the list; the check's report then holds a used item, which
    must have passed on as many cells as the list names.
    """
    listed = os.path.join(run.root, USED_CONFIGS[run.config])
    try:
        entries = used_spares.read(listed)
    except used_spares.UsedError as error:
        run.fail(f"the used-spare list not read: {error}")
        return None
    wanted = {}
    for entry in entries:
        wanted.setdefault(entry.cluster, set()).add((entry.role, entry.use))
    unmarked = sorted(f"spare_{cluster}_{role} ({use})" for cluster, pairs in wanted.items()
                      for role, use in pairs - marks.get(cluster, set()))
    stray = sorted(f"spare_{cluster}_{role} ({use})" for cluster, pairs in marks.items()
                   for role, use in pairs - wanted.get(cluster, set()))
    if unmarked:
        run.fail(f"{run.rel(path)} leaves unmarked {len(unmarked)} cells of the used list "
                 f"{run.rel(listed)}: {', '.join(unmarked[:3])}")
    if stray:
        run.fail(f"{run.rel(path)} marks {len(stray)} cells as used that the used list {run.rel(listed)} "
                 f"does not name: {', '.join(stray[:3])}")
    item = next((line for line in check_lines if line.startswith("used: ")), None)
    if item is None:
        run.fail(f"the spare check beside {run.rel(path)} has no used item: it did not read the used list")
    elif not item.startswith(f"used: PASS {len(entries)} used cells"):
        run.fail(f"the spare check's used item is '{item[:80]}', not a PASS on the list's {len(entries)} cells")
    if os.path.isfile(path) and os.path.getmtime(path) < os.path.getmtime(listed):
        run.fail(f"{run.rel(path)} is older than {run.rel(listed)}, so it marks an earlier list")
    return entries


def check_spare_maps(run, args, handoff):
    """Each level's spare map: its check passed on the level's final DEF, after that DEF and netlist were written.

    make eco2-spare-check-LEVEL (make eco3-spare-check for the top of
    revision 0x03, make eco4-spare-check for that of revision 0x07) writes
    the map and the check's report together from the final DEF and
    netlist. A map older than either maps an earlier layout, so it fails
    here; --tile-reports and --top-reports stand in for the levels' reports
    folders.
    """
    if run.config not in SPARE_CONFIGS:
        return
    targets = [SPARE_TARGETS.get(run.config, {}).get(level, f"eco2-spare-check-{level}") for level in LEVELS]
    run.say(f"Spare maps (make {' and '.join(targets)}, scripts/spare_check.py; architecture, Release 1.4"
            + (", Release 1.5)" if run.config in USED_CONFIGS else ")"))
    for level in LEVELS:
        build = run.build(level)
        target = SPARE_TARGETS.get(run.config, {}).get(level, f"eco2-spare-check-{level}")
        # The top of a configuration that uses spares ships the map with the
        # used cells marked.
        used = level == "hutia_uwd" and run.config in USED_CONFIGS
        reports = os.path.join(run.root, build, "reports")
        if level == "uwd_tile" and args.tile_reports:
            reports = os.path.abspath(args.tile_reports)
        if level == "hutia_uwd" and args.top_reports:
            reports = os.path.abspath(args.top_reports)
        path, check = os.path.join(reports, "spare_map.tsv"), os.path.join(reports, "spare_check.txt")
        clusters = read_spare_map(run, path, level, used)
        marks = None
        if used and clusters is not None:
            clusters, marks = clusters
        digest = run.sha(path) if clusters is not None else None
        try:
            with open(check) as file:
                lines = [line for line in file.read().splitlines() if line.strip()]
        except OSError:
            run.fail(f"no {run.rel(check)}, which make {target} writes with the map")
            lines = []
        if lines:
            read = lines[0].partition(": ")[2].split(", ")[0]
            if not lines[0].startswith(f"spare check of {level}: ") or not read.endswith(f"/{build}/results/6_final.def"):
                run.fail(f"{run.rel(check)} checked {read or lines[0]}, not {build}/results/6_final.def")
            if lines[-1] != "spare check: PASS":
                run.fail(f"{run.rel(check)} ends in '{lines[-1]}', not 'spare check: PASS'")
        sources = [os.path.join(run.root, build, "results", name) for name in ("6_final.def", "6_final.v")]
        for source in sources:
            if not os.path.isfile(source):
                run.fail(f"no {run.rel(source)}")
        for written in (path, check):
            newer = [run.rel(source) for source in sources if os.path.isfile(source) and os.path.isfile(written)
                     and os.path.getmtime(written) < os.path.getmtime(source)]
            if newer:
                run.fail(f"{run.rel(written)} is older than {' and '.join(newer)}, so it belongs to an earlier "
                         f"layout (make {target})")
        entries = check_used_marks(run, path, marks, lines) if marks is not None else None
        copy = "-"
        if handoff:
            name = f"{level}/{level}_spares.tsv"
            if run.sha(os.path.join(handoff, name)) != digest:
                run.fail(f"the hand-off's {name} differs from {run.rel(path)}")
            copy = name
        if clusters is not None:
            banks = sum(1 for kind, _ in clusters if kind == "bank")
            run.say(f"  {level:10s} {run.rel(path)} {short(digest)}: {len(clusters)} clusters "
                    f"({len(clusters) - banks} groups, {banks} banks), {sum(cells for _, cells in clusters)} cells; "
                    f"hand-off {copy}")
            if marks is not None:
                count = sum(len(pairs) for pairs in marks.values())
                uses = {}
                for pairs in marks.values():
                    for _, use in pairs:
                        uses[use] = uses.get(use, 0) + 1
                run.say(f"  {'':10s} used column: {count} cells in {len(marks)} clusters "
                        f"({', '.join(f'{uses[use]} {use}' for use in used_spares.USES if use in uses)}); "
                        f"the used list {USED_CONFIGS[run.config]} names "
                        f"{len(entries) if entries is not None else 'unread'}")
    run.say("  Checked: each map's report (spare_check.txt beside it) names the level's final DEF and ends in")
    run.say("  PASS, and both files are newer than that DEF and the final netlist.")
    if run.config in USED_CONFIGS:
        target = SPARE_TARGETS[run.config]["hutia_uwd"]
        run.say(f"  The top's map was written with the used-spare list (make {target}): its last column,")
        run.say("  used, marks each used cell as role:use, and marks the cells of the list and no other; the")
        run.say("  check's used item passed on the list, and the map is newer than the list.")
    run.say()


# ---------------------------------------------------------------- check
def run_checks(run, args, handoff=None):
    check_commit(run)
    run.say("Top")
    run.say(f"  configuration  signoff/{run.config}.toml, name {read_toml(run, run.config).get('name', run.config)}")
    run.say(f"  release        {RELEASES[run.config]}")
    run.say(f"  layout         {run.build('hutia_uwd')}/results, handed off as the level hutia_uwd")
    run.say(f"  sign-off       {run.rel(signoff_report(run, 'hutia_uwd'))}")
    if TILE_CONFIGS[run.config][0] != "uwd_tile":
        run.say(f"  tile           signoff/{config_of(run, 'uwd_tile')}.toml, layout {run.build('uwd_tile')}/results, "
                f"sign-off {run.rel(signoff_report(run, 'uwd_tile'))}")
    run.say()
    # The tile's stamps, of every build in its chain; --tile-stamps stands
    # in for those of the build handed off, the last.
    tile_chain = TILE_CONFIGS[run.config][1]
    for build in tile_chain:
        folder = os.path.join(run.root, "build", build, "stamps")
        if build == tile_chain[-1] and args.tile_stamps:
            folder = os.path.abspath(args.tile_stamps)
        check_stamps(run, build, folder)
    # The top's stamps, of every build in its chain; --top-stamps stands in
    # for those of the build handed off, the last.
    chain = TOP_CONFIGS[run.config]
    top_stamps = {}
    for build in chain:
        folder = os.path.join(run.root, "build", build, "stamps")
        if build == chain[-1] and args.top_stamps:
            folder = os.path.abspath(args.top_stamps)
        for name, entries in check_stamps(run, build, folder).items():
            top_stamps[f"{build}/{name}"] = entries
    reports = {level: read_signoff(run, level) for level in LEVELS}
    tile = run.build("uwd_tile")
    views = os.path.abspath(args.tile_views) if args.tile_views else os.path.join(run.root, tile, "views")
    check_tile_views(run, views, top_stamps, reports["hutia_uwd"], handoff)
    run.say("Sign-off runs (make handoff runs none)")
    check_signoff(run, "uwd_tile", reports["uwd_tile"], [f"{tile}/results/6_final.gds"])
    # The top's GDS holds the tile's, so its report names the tile's GDS too.
    check_signoff(run, "hutia_uwd", reports["hutia_uwd"], [f"{run.build('hutia_uwd')}/results/6_final.gds"] +
                  [f"{tile}/views/{name}" for name in TILE_VIEWS.values()] + [f"{tile}/results/6_final.gds"])
    check_tile_report(run)
    run.say()
    check_spare_maps(run, args, handoff)


def finish(run):
    print("\n".join(run.lines))
    if run.failures:
        print(f"\nhandoff: {len(run.failures)} failures", file=sys.stderr)
        for text in run.failures:
            print(f"handoff: {text}", file=sys.stderr)
        sys.exit(1)


def new_run(args):
    run = Run(args.root, args.config, os.path.abspath(args.stamp_root) if args.stamp_root else None)
    # A whole sign-off run writes to build/signoff/NAME, NAME the configuration's name.
    default = {level: os.path.join(run.root, "build", "signoff",
                                   read_toml(run, config_of(run, level)).get("name", config_of(run, level)))
               for level in LEVELS}
    run.signoff = {
        "uwd_tile": os.path.abspath(args.tile_signoff) if args.tile_signoff else default["uwd_tile"],
        "hutia_uwd": os.path.abspath(args.top_signoff) if args.top_signoff else default["hutia_uwd"],
    }
    return run


def command_check(args):
    run = new_run(args)
    run_checks(run, args, os.path.abspath(args.handoff) if args.handoff else None)
    finish(run)


# ---------------------------------------------------------------- mode constraints
def command_sdc(args):
    run = Run(args.root, args.config)
    toml = f"signoff/{config_of(run, args.level)}.toml"
    config = read_toml(run, config_of(run, args.level))
    modes = config.get("mode", [])
    if not modes:
        run.fail(f"{toml} has no [[mode]]")
    for mode in modes:
        out = os.path.join(args.out, f"{args.level}_mode_{mode['name']}.sdc")
        parts = []
        for name in mode.get("sdc", []):
            path = plain_path(run, name, toml)
            if path is None or not os.path.isfile(path):
                run.fail(f"mode {mode['name']}: no file {name}")
                continue
            with open(path) as file:
                parts.append((name, file.read()))
        if not parts:
            run.fail(f"mode {mode['name']} has no constraints")
            continue
        with open(out, "w") as file:
            file.write(f"# {args.level}, sign-off mode {mode['name']}: the files that {toml}\n"
                       f"# lists for it, in its order. Written by scripts/handoff_manifest.py.\n")
            for name, text in parts:
                file.write(f"\n# ======== {name}\n{text}")
        run.say(f"handoff: {run.rel(out)} from {', '.join(name for name, _ in parts)}")
    finish(run)


# ---------------------------------------------------------------- manifest
def check_layouts(run, handoff):
    run.say("Layouts")
    digests = {}
    for level in LEVELS:
        results = f"{run.build(level)}/results"
        digests[level] = run.sha(os.path.join(run.root, results, "6_final.odb"))
        gds = run.sha(os.path.join(run.root, results, "6_final.gds"))
        if run.sha(os.path.join(handoff, level, level + ".gds")) != gds:
            run.fail(f"{level}/{level}.gds differs from {results}/6_final.gds")
        run.say(f"  {level:10s} {results}/6_final.odb {short(digests[level])}, "
                f"6_final.gds {short(gds)} as {level}/{level}.gds")
    run.say()
    return digests


def check_parasitics(run, handoff, flat, digests):
    run.say("Parasitics")
    run.say(f"  Extracted by scripts/flat_timing.tcl (make clock-latency into {run.rel(flat)}, same run) from")
    run.say("  each final database with $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules and the technology")
    run.say("  LEF's via resistances; max and min RC scale the nominal capacitance by 1.12 and 0.88, as")
    run.say("  sign-off's parasitics do.")
    for level in LEVELS:
        source = os.path.join(handoff, "logs", level + ".spef.source")
        try:
            with open(source) as file:
                match = SOURCE_LINE.match(file.read().strip())
        except OSError:
            match = None
        if not match:
            run.fail(f"logs/{level}.spef.source missing or not understood")
        elif match.group(1) != f"{run.build(level)}/results/6_final.odb" \
                or not (digests[level] or "").startswith(match.group(3)):
            run.fail(f"the {level} parasitics come from {match.group(1)} {match.group(3)}, not the final database")
        for corner in CORNERS:
            rc, scale = SPEF_RC[corner]
            name = f"{level}/{level}_{corner}.spef"
            path = os.path.join(handoff, name)
            digest = run.sha(path)
            if digest != run.sha(os.path.join(flat, f"{level}.{rc}.spef")):
                run.fail(f"{name} differs from {run.rel(flat)}/{level}.{rc}.spef")
            header = {}
            if digest:
                with open(path) as file:
                    for _, line in zip(range(20), file):
                        key, _, value = line.strip().partition(" ")
                        header[key] = value
            if header.get("*DESIGN") != f'"{level}"' or header.get("*C_UNIT") != f"{scale} PF":
                run.fail(f"{name}: design {header.get('*DESIGN')}, C_UNIT {header.get('*C_UNIT')}; "
                         f"want \"{level}\" and {scale} PF")
            run.say(f"  {name:30s} {corner:4s} {rc:3s} RC  *C_UNIT {header.get('*C_UNIT'):8s} from {run.rel(flat)}/{level}.{rc}.spef")
    run.say()


def check_clock_latency(run, handoff, flat, digests):
    run.say("Clock latency")
    path = os.path.join(handoff, "clock_latency.txt")
    seen = {"top": [], "tile": []}
    try:
        with open(path) as file:
            for line in file:
                match = re.match(r"^\s+(top|tile) layout\s+(.*)$", line.rstrip("\n"))
                if match:
                    seen[match.group(1)].append(match.group(2))
    except OSError:
        run.fail("no clock_latency.txt")
    for key, level in (("top", "hutia_uwd"), ("tile", "uwd_tile")):
        if not seen[key]:
            run.fail(f"clock_latency.txt names no {key} layout")
        for text in seen[key]:
            match = SOURCE_LINE.match(text)
            if not match or match.group(1) != f"{run.build(level)}/results/6_final.odb" \
                    or not (digests[level] or "").startswith(match.group(3)):
                run.fail(f"clock_latency.txt times {text}, not the final {level}")
    run.say(f"  clock_latency.txt, from make clock-latency ({run.rel(flat)}/clock_latency.txt); it times "
            f"{len(seen['top'])} corners of the final top and tile databases above")
    run.say()


def check_views(run, handoff):
    """The files that the sessions wrote are there and name their design."""
    run.say("Views, netlists and constraints")
    wanted = {"hutia_uwd/hutia_uwd.lef": "MACRO hutia_uwd", "uwd_tile/uwd_tile.lef": "MACRO uwd_tile"}
    for corner in CORNERS:
        wanted[f"hutia_uwd/hutia_uwd_{corner}.lib"] = f"library (hutia_uwd_{corner})"
        wanted[f"uwd_tile/uwd_tile_{corner}.lib"] = f"library (uwd_tile_{corner})"
    for level in LEVELS:
        wanted[f"{level}/{level}.v"] = f"module {level} ("
        wanted[f"{level}/{level}_pg.v"] = f"module {level} ("
        for mode in read_toml(run, config_of(run, level)).get("mode", []):
            wanted[f"{level}/{level}_mode_{mode['name']}.sdc"] = "create_clock"
    wanted["uwd_tile/uwd_tile_slice.txt"] = "SLICE PASS"
    if run.config in SPARE_CONFIGS:
        for level in LEVELS:
            wanted[f"{level}/{level}_spares.tsv"] = f"# Spare map of {level}:"
    for name, text in sorted(wanted.items()):
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            run.fail(f"no {name}")
            continue
        with open(path, errors="replace") as file:
            head = file.read(1 << 22)
        if text not in head:
            run.fail(f"{name} holds no '{text}'")
    for level in LEVELS:
        with open(os.path.join(handoff, level, f"{level}_pg.v"), errors="replace") as file:
            if not re.search(r"^\s*inout VDD;", file.read(1 << 16), re.M):
                run.fail(f"{level}/{level}_pg.v has no supply port")
    run.say(f"  hutia_uwd views, of {run.build('hutia_uwd')}/results/6_final.odb: one session a corner")
    run.say("  (logs/views_CORNER.log), constraints")
    run.say("  constraints/hutia_uwd.sdc without set_driving_cell (logs/hutia_uwd_views.sdc), wires from the")
    run.say(f"  corner's SPEF above; LEF from the slow session. uwd_tile views: copies of {run.build('uwd_tile')}/views.")
    run.say("  LEVEL.v leaves out fill and decap cells; LEVEL_pg.v holds every cell with its supply pins.")
    for level in LEVELS:
        for mode in read_toml(run, config_of(run, level)).get("mode", []):
            run.say(f"  {level}_mode_{mode['name']}.sdc: {', '.join(mode.get('sdc', []))} "
                    f"(signoff/{config_of(run, level)}.toml)")
    if run.config in SPARE_CONFIGS:
        run.say("  LEVEL_spares.tsv: copies of the spare maps above, one line a spare cluster (cluster, kind, the")
        run.say("  unit that a bank stands beside, centre in um, cells, area, masters" +
                ("; at the top, the used cells" if run.config in USED_CONFIGS else "") + ").")
    run.say()


def command_manifest(args):
    run = new_run(args)
    handoff = os.path.abspath(args.handoff)
    written = datetime.datetime.now(datetime.timezone.utc)
    run.say("Hutia-UWD hand-off")
    run.say(f"Written by scripts/handoff_manifest.py (make handoff), {written:%Y-%m-%d %H:%M} UTC.")
    run.say("Paths in the left column of the file list count from this folder; build/ paths from the checkout.")
    run.say()
    run_checks(run, args, handoff)
    digests = check_layouts(run, handoff)
    check_parasitics(run, handoff, os.path.abspath(args.flat), digests)
    check_clock_latency(run, handoff, os.path.abspath(args.flat), digests)
    check_views(run, handoff)
    names = []
    for folder, _, files in os.walk(handoff):
        for name in files:
            names.append(os.path.relpath(os.path.join(folder, name), handoff))
    names = sorted(name for name in names if name != "MANIFEST.txt")
    run.say(f"Files: {len(names)}, each with its sha256 (sha256sum -c checks the lines below in this folder)")
    for name in names:
        run.say(f"{run.sha(os.path.join(handoff, name))}  {name}")
    if run.failures:
        finish(run)
    with open(os.path.join(handoff, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(run.lines) + "\n")
    print(f"handoff: MANIFEST.txt, {len(names)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", required=True, help="the checkout")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--handoff", help="a hand-off folder whose tile views are compared too")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--level", required=True, choices=LEVELS)
    sdc.add_argument("--out", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--handoff", required=True)
    manifest.add_argument("--flat", required=True, help="the flat timing's folder, with the parasitics")
    for sub in (check, sdc, manifest):
        sub.add_argument("--config", default="hutia_uwd", choices=sorted(TOP_CONFIGS),
                         help="the top's sign-off configuration, signoff/CONFIG.toml; its layout is build/CONFIG")
    for sub in (check, manifest):
        sub.add_argument("--stamp-root", help="the checkout that wrote the stage stamps, where the build folder "
                         "is shared with it; its paths are read in this checkout")
        sub.add_argument("--tile-signoff", help="the tile's sign-off run folder, in place of build/signoff/NAME")
        sub.add_argument("--top-signoff", help="the top's sign-off run folder, in place of build/signoff/NAME")
        # Stand-ins for the bad-input runs of make handoff-check-bad
        sub.add_argument("--tile-views", help="the tile's views, in place of those of the tile's build")
        sub.add_argument("--top-stamps", help="the stamps of the top's build, in place of build/CONFIG/stamps")
        sub.add_argument("--tile-stamps", help="the stamps of the tile's build, in place of its stamps folder")
        sub.add_argument("--tile-reports", help="the reports folder of the tile's build with spares, with its spare map")
        sub.add_argument("--top-reports", help="the reports folder of the top's build with spares, with its spare map")
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    {"check": command_check, "sdc": command_sdc, "manifest": command_manifest}[args.command](args)


if __name__ == "__main__":
    main()
