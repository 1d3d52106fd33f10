#!/usr/bin/env python3
"""Short excerpts of a whole `make signoff` run, for runs/excerpts/.

A reader without the machine sees what the run saw: each level's sign-off
verdict lines, the flat timing summaries, the clock latency report, the
tile's slice report, the cells by class and the tiles' IR currents, and the
same for the ECO's top (revision 0x02) with the ECO stage's report and the
nets that it rerouted. Paths
are written relative to the repository: the checkout's folder and the real
folder of build/ (a link, where it is one) are cut from every line.

    excerpts.py ROOT MAKE_LOG OUT_FOLDER HEADER

MAKE_LOG is the output of `make signoff` (stdout and stderr); HEADER names
the commit and the runs, and heads every file. It fails on a missing input
or a missing section, and writes nothing then.
"""

import glob
import os
import re
import sys


def fail(message):
    print("excerpts: FAIL %s" % message)
    sys.exit(1)


LOCK_LINE = re.compile(r"^(N/A   lock\s+).*$", re.M)


def tidy(text):
    # Tool version stamps say nothing of the design; a clone without the
    # specification's lock folder says so in one short line.
    text = "\n".join(line for line in text.splitlines() if "generated-by:" not in line) + "\n"
    return LOCK_LINE.sub(r"\1not compared: this clone has no lock folder beside it", text)


def relative(text, root):
    # The build folder first, by its own and its real name, then the checkout.
    build = os.path.join(root, "build")
    for prefix, replacement in ((os.path.realpath(build) + "/", "build/"), (build + "/", "build/"),
                                (os.path.realpath(root) + "/", ""), (root + "/", "")):
        text = text.replace(prefix, replacement)
    return text


def read(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    return open(path).read()


def signoff_section(log, level):
    # From the run's first line to its verdict
    found = re.search(r"^signoff [0-9.a-z]+: %s .*?^SIGNOFF \w+ %s[^\n]*$" % (level, level), log, re.S | re.M)
    if not found:
        fail("no sign-off section of %s in the make log" % level)
    keep = []
    for line in found.group(0).splitlines():
        if re.match(r"(signoff |PASS |FAIL |N/A |OPEN |ERROR |SIGNOFF |figures: |\s+note: |\s+fail )", line):
            keep.append(line)
    return "\n".join(keep) + "\n"


def flat_summaries(root, folder="build/flat"):
    paths = sorted(glob.glob(os.path.join(root, folder, "reports/timing_*.txt")))
    if not paths:
        fail("no flat timing reports under %s/reports" % folder)
    parts = []
    for path in paths:
        text = read(path)
        summary = re.search(r"^Summary\n(?:.*\n){1,4}", text, re.M)
        if not summary:
            fail("no summary in %s" % path)
        parts.append("== %s\n%s" % (os.path.basename(path)[:-4], summary.group(0)))
    return "\n".join(parts)


def main(argv):
    if len(argv) != 4:
        fail("usage: excerpts.py ROOT MAKE_LOG OUT_FOLDER HEADER")
    root, log_path, out, header = os.path.abspath(argv[0]), argv[1], argv[2], argv[3]
    log = read(log_path)
    files = {
        "uwd_tile_signoff.txt": ("uwd_tile sign-off, verdict lines", signoff_section(log, "uwd_tile")),
        "hutia_uwd_signoff.txt": ("hutia_uwd sign-off, verdict lines", signoff_section(log, "hutia_uwd")),
        "hutia_uwd_flat_timing.txt": ("flat timing of hutia_uwd with its four tiles (scripts/flat_timing.tcl), "
                                      "summary lines of build/flat/reports/timing_MODE_CORNER.txt",
                                      flat_summaries(root)),
        "hutia_uwd_clock_latency.txt": ("clock latency report (scripts/clock_latency.py), build/flat/clock_latency.txt",
                                        read(os.path.join(root, "build/flat/clock_latency.txt"))),
        "uwd_tile_slice_6_final.txt": ("slice report of the routed tile (scripts/slice_report.tcl on 6_final.odb)",
                                       read(os.path.join(root, "build/uwd_tile/reports/slice_6_final.txt"))),
        "cell_classes.txt": ("cells by class and stage (scripts/cell_classes.py)",
                             read(os.path.join(root, "build/cells/cell_classes.txt"))),
        # Revision 0x02, the ECO on the top (flow/hutia_uwd_eco1.mk)
        "hutia_uwd_eco1_signoff.txt": ("hutia_uwd-eco1 sign-off, verdict lines", signoff_section(log, "hutia_uwd-eco1")),
        "hutia_uwd_eco1_flat_timing.txt": ("flat timing of the ECO's top with its four tiles (scripts/flat_timing.tcl), "
                                           "summary lines of build/hutia_uwd_eco1/flat/reports/timing_MODE_CORNER.txt",
                                           flat_summaries(root, "build/hutia_uwd_eco1/flat")),
        "hutia_uwd_eco1_clock_latency.txt": ("clock latency report of the ECO's top (scripts/clock_latency.py), "
                                             "build/hutia_uwd_eco1/flat/clock_latency.txt",
                                             read(os.path.join(root, "build/hutia_uwd_eco1/flat/clock_latency.txt"))),
        "eco1_report.txt": ("the ECO stage's report (flow/hutia_uwd_eco1/eco.tcl), build/hutia_uwd_eco1/reports/eco_report.txt",
                            read(os.path.join(root, "build/hutia_uwd_eco1/reports/eco_report.txt"))),
        "eco1_rerouted.txt": ("existing nets whose wires the ECO changed, build/hutia_uwd_eco1/reports/eco_rerouted.txt",
                              read(os.path.join(root, "build/hutia_uwd_eco1/reports/eco_rerouted.txt"))),
        "eco1_cell_classes.txt": ("cells by class and stage with the ECO's final DEF (scripts/cell_classes.py)",
                                  read(os.path.join(root, "build/hutia_uwd_eco1/cells/cell_classes.txt"))),
    }
    ir = [line for line in log.splitlines() if line.startswith("ir tiles: ")]
    if not ir or not ir[-1].startswith("ir tiles: every tile"):
        fail("no passing ir tiles lines in the make log")
    files["hutia_uwd_ir_tiles.txt"] = ("each tile's current in the top's IR analysis (scripts/ir_tiles.py)",
                                       "\n".join(ir) + "\n")
    os.makedirs(out, exist_ok=True)
    for name, (title, body) in files.items():
        text = "%s\n%s\nGenerated by scripts/excerpts.py from that run's outputs; tool version stamps left out, the lock line shortened.\n\n%s" % (header, title, body)
        with open(os.path.join(out, name), "w") as handle:
            handle.write(tidy(relative(text, root)))
    print("excerpts: %d files in %s" % (len(files), out))


if __name__ == "__main__":
    main(sys.argv[1:])
