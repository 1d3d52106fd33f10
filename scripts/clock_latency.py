#!/usr/bin/env python3
# ============================================================================
# clock_latency.py  --  clk insertion delay and skew, tiles included
# ============================================================================
"""Summarize the clk arrivals of the flat timing against the latency cap and skew window."""

import argparse
import math
import statistics
import sys

# Both sign-off corners are needed: the cap binds at the slow one, and the
# fast one shows whether the tree keeps its shape.
CORNERS = {"slow_1p08V_125C": "max RC", "fast_1p32V_m40C": "min RC"}


class ArrivalError(Exception):
    pass


def read_arrivals(path):
    """(corner, notes, rows) of one arrival file; rows are (group, pin, early, late)."""
    notes, rows, header = {}, [], False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                notes[key] = value
                continue
            fields = line.split("\t")
            if not header:
                if fields != ["group", "pin", "early", "late"]:
                    raise ArrivalError(f"{path}:{number}: no column line")
                header = True
                continue
            try:
                group, pin, early, late = fields
                early, late = float(early), float(late)
            except ValueError:
                raise ArrivalError(f"{path}:{number}: unparsed line: {line!r}") from None
            # float() also reads nan and inf, which no limit can judge
            if not (group and pin and math.isfinite(early) and math.isfinite(late)):
                raise ArrivalError(f"{path}:{number}: unparsed line: {line!r}")
            rows.append((group, pin, early, late))
    if "corner" not in notes:
        raise ArrivalError(f"{path}: names no corner")
    if not rows:
        raise ArrivalError(f"{path}: holds no clock pin")
    return notes["corner"], notes, rows


def group_order(name):
    # Top flops, SRAM pins, then the tiles in instance order
    return {"top": (0, ""), "sram": (1, "")}.get(name, (2, name))


def summary(values):
    return min(values), max(values), statistics.fmean(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--max-latency", type=float, required=True, help="insertion delay cap, ns")
    parser.add_argument("--max-skew", type=float, required=True, help="skew window, ns")
    parser.add_argument("--budget-latency", type=float, help="insertion delay budget of the plan, ns, below the cap")
    parser.add_argument("--mean-reference", type=float,
                        help="top flops' mean arrival at the slow corner that the port budgets count from, ns")
    parser.add_argument("--mean-window", type=float, default=0.05, help="allowed distance from that mean, ns")
    parser.add_argument("--within", nargs=3, metavar=("PINS", "LOW", "HIGH"),
                        help="file of clock pins (one a line, # comments) that must all arrive,"
                             " late, at the slow corner within LOW to HIGH ns: an ECO's new flops")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("arrivals", nargs="+", help="clock_arrival_CORNER.tsv of each corner")
    options = parser.parse_args()

    try:
        corners = {}
        for path in options.arrivals:
            corner, notes, rows = read_arrivals(path)
            if corner in corners:
                raise ArrivalError(f"{path}: corner {corner} is given twice")
            corners[corner] = (notes, rows)
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            raise ArrivalError(f"no arrivals for corner {', '.join(missing)}")
        within = None
        if options.within:
            path, low, high = options.within
            try:
                low, high = float(low), float(high)
            except ValueError:
                raise ArrivalError(f"--within {low} {high}: not a window in ns") from None
            with open(path) as file:
                pins = [line.strip() for line in file if line.strip() and not line.startswith("#")]
            if not pins:
                raise ArrivalError(f"{path}: names no pin")
            slow = {row[1]: row[3] for row in corners["slow_1p08V_125C"][1]}
            absent = [pin for pin in pins if pin not in slow]
            if absent:
                raise ArrivalError(f"{path}: {len(absent)} pins have no arrival, the first {absent[0]}")
            within = (path, low, high, {pin: slow[pin] for pin in pins})
        for corner, (_, rows) in corners.items():
            groups = {group for group, *_ in rows}
            if not {"top", "sram"} <= groups or not any(group.startswith("u_tile") for group in groups):
                raise ArrivalError(f"{corner}: groups {sorted(groups)} lack top flops, SRAM pins or tiles")
    except (ArrivalError, OSError) as error:
        print(f"clock latency: {error}", file=sys.stderr)
        return 1

    lines = [
        "Clock latency of hutia_uwd, flat with its tiles",
        "",
        "Each figure is the late arrival of the rising clk edge at a flop or SRAM clock",
        "pin, from the clk port, with the 5% late derate, in ns. Skew is the spread",
        f"of those arrivals. Limits: insertion delay {options.max_latency} ns, skew {options.max_skew} ns.",
        f"Targets: insertion budget {options.budget_latency} ns; top flops' mean at the slow corner"
        f" {options.mean_reference} ns +/- {options.mean_window} ns.",
    ]
    faults = []
    for corner in [name for name in CORNERS if name in corners] + sorted(set(corners) - set(CORNERS)):
        notes, rows = corners[corner]
        lines += ["", f"Corner {corner} ({CORNERS.get(corner, 'own RC')})"]
        for key in ("top_layout", "tile_layout", "top_netlist", "top_spef", "tile_netlist", "tile_spef"):
            if key in notes:
                lines.append(f"  {key.replace('_', ' '):13} {notes[key]}")
        lines += ["", f"  {'group':10} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}"]
        groups = sorted({group for group, *_ in rows}, key=group_order)
        for group in groups + ["all"]:
            late = [row[3] for row in rows if group in ("all", row[0])]
            low, high, mean, spread = summary(late)
            lines.append(f"  {group:10} {len(late):6d} {low:7.3f} {high:7.3f} {mean:7.3f} {spread:7.3f}")
        low, high, _, spread = summary([row[3] for row in rows])
        verdicts = [("insertion delay", high, options.max_latency), ("skew", spread, options.max_skew)]
        if options.budget_latency is not None:
            verdicts.append(("insertion budget", high, options.budget_latency))
        lines.append("")
        for name, value, limit in verdicts:
            verdict = "met" if value <= limit else "missed"
            lines.append(f"  {name:16} {value:7.3f} ns against {limit} ns: {verdict}")
            if value > limit:
                faults.append(f"{corner}: {name} {value:.3f} ns over {limit} ns")
        # The port budgets, the tile ports and the SRAM pins count from the
        # top flops' mean arrival at the slow corner; it must stay put.
        if options.mean_reference is not None and corner == "slow_1p08V_125C":
            mean = statistics.fmean(row[3] for row in rows if row[0] == "top")
            shift = mean - options.mean_reference
            verdict = "met" if abs(shift) <= options.mean_window else "missed"
            lines.append(f"  {'top flops mean':16} {mean:7.3f} ns against {options.mean_reference} ns"
                         f" +/- {options.mean_window} ns ({shift:+.3f} ns): {verdict}")
            if verdict == "missed":
                faults.append(f"{corner}: top flops' mean {mean:.3f} ns, {shift:+.3f} ns from {options.mean_reference} ns")
        # The early derate on one pin against the late one on another counts
        # the shared trunk twice, so this wider figure is shown, not judged.
        earliest = min(row[2] for row in rows)
        lines.append(f"  {'OCV spread':16} {high - earliest:7.3f} ns, earliest early {earliest:.3f} ns to latest late")
        ranked = sorted(rows, key=lambda row: (row[3], row[1]))
        for title, chosen in (("Ten earliest pins", ranked[:10]), ("Ten latest pins", ranked[:-11:-1])):
            lines += ["", f"  {title}"]
            lines += [f"  {late:7.3f}  {group:8} {pin}" for group, pin, _, late in chosen]

    if within:
        path, low, high, chosen = within
        values = list(chosen.values())
        outside = sorted(pin for pin, late in chosen.items() if not low <= late <= high)
        verdict = "met" if not outside else "missed"
        lines += ["", f"Pins of {path}, slow corner: {len(values)}, {min(values):.3f} to {max(values):.3f} ns,"
                      f" mean {statistics.fmean(values):.3f} ns, against {low} to {high} ns: {verdict}"]
        if outside:
            faults.append(f"slow_1p08V_125C: {len(outside)} pins of {path} outside {low} to {high} ns, the first {outside[0]}"
                          f" at {chosen[outside[0]]:.3f} ns")

    lines += ["", "Verdict: " + ("; ".join(faults) if faults else "every corner within its limits and targets")]
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "against" in line or line.startswith(("Corner", "Verdict", "Pins of"))))
    if faults:
        print(f"clock latency: {'; '.join(faults)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
