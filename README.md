# Hutia-UWD

Hutia-UWD is the burst preamble correlator of a multi-carrier return-link
demodulator, hardened in IHP SG13G2 at 133 MHz. It takes one complex sample a
cycle on AXI4-Stream for up to 16 carriers at four samples a symbol, stores
each carrier's last 128 symbols in eight 256x64 SRAMs, correlates windows of
W = 24 symbols against the carrier's unique word in four correlator tiles (one
a quarter-symbol phase), and reports each burst's carrier, symbol index, phase,
carrier offset and energy on a 64-bit valid/ready port. Configuration is APB
on its own clock. The top partition `hutia_uwd` holds the SRAMs and the
feeders and instantiates the hardened tile `uwd_tile` four times.

<img src="doc/pictures/hutia_uwd_6_final.png" width="480" alt="The routed top: SRAM rows north, the band, four tiles south">

## Release 1.1

Release 1.1 is commit f27c749. In a fresh clone of it, `make signoff` (run
clean-signoff-3, 26 minutes) and then the sign-off command with its release
bars (run release-1.1, [Release 1.1 of Hutia-UWD](runs/release_1_1.rst))
gave **SIGNOFF PASS** at both levels, with nothing open. Its final DEFs are
byte for byte those of release 1.0 (commit d50a6f8, run clean-signoff-2),
and every recorded figure was met again: since release 1.0 only formal
checks, bench cases, scripts and documents changed. The table below gives
the targets against the measured figures. What the release does not sign
off is listed under *Open or left out*.

## Targets and results

The figures below come from the runs named in the last column; the runs are
recorded in the table of runs ([Runs](runs/README.rst)), and runs/signoff.csv
holds the sign-off figures. The layouts were made at commit d50a6f8 and
signed off from a clean checkout by run clean-signoff-2; runs
tile-w24-signoff-5 and top-w24-signoff-5 recorded the same figures on the
same layouts, and runs clean-signoff-3 and release-1.1 (commit f27c749)
rebuilt the same final DEFs and met every recorded figure again.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk` | 7.5 ns at 1.08 V, 125 C with 5% OCV; hold also at the fast corner | tile: setup +1.394 ns, hold +0.057 ns; top: setup +0.207 ns, hold +0.093 ns (func) and +0.094 ns (shift) | tile-w24-signoff-5; top-w24-signoff-5 |
| Clock `pclk` | 20 ns, asynchronous | crossings bounded to 7.5 ns and checked by scheme | top-w24-signoff-5 |
| Modes | functional and scan shift (25 MHz) | both timed at every corner; flat timing of the hierarchy with the tiles' netlists: setup +0.230 ns, hold +0.080 ns (func); +0.947 / +0.094 ns (shift) | flat-timing-5 |
| Port budgets | samples 3.0 ns, reports 3.75 ns, APB 9 ns, every port 10 ns in shift | in the SDCs through the mean clock arrival; sign-off's sdc check passes | top-w24-signoff-5 |
| Clock insertion delay | at most 4.6 ns to every flop and SRAM pin, tiles included | 4.182 ns (slow corner, flat); 1.822 ns (fast corner) | clock-latency-5 |
| Clock skew | within 0.7 ns | 0.479 ns (slow corner, flat, late arrivals); 0.214 ns (fast corner) | clock-latency-5 |
| Tile latency | at most 10 cycles, identical in all four tiles | 4 cycles, asserted in the RTL in every bench run | bench |
| Throughput | one sample a cycle sustained | `sustained_pct` 100 | bench `workload` |
| Top outline | 3:2 at 53% starting utilization; die at most 7,152,000 um2 | die 3,267.36 x 2,188.62 um (7,151,009 um2), core 3,247.2 x 2,165.9 um, fixed in the settings; 53.0% at the floorplan, 55.9% routed | top-w24-signoff-5 |
| Tile outline | 1:2 at 50%; die at most 540,500 um2 | die 519.84 x 1,039.50 um (540,374 um2), core 515.0 x 1,031.9 um; 50.6% at global placement, 50.3% routed | tile-w24-signoff-5 |
| Tile channels | at most 40 um | 30 um | floorplan check |
| Routing layers | top signals Metal1 to Metal5, tiles Metal1 to Metal4 | held by the floorplan check and sign-off's routing check | sign-off runs |
| Static IR drop | 1.5% per rail at each level (the levels share 3%) | tile 0.029%; top 0.107%, with each tile's 9.716 mW drawn at its supply pins (`make ir-tiles`) | tile-w24-signoff-5; top-w24-signoff-5 |
| Power | on the workload, typical corner | tile 9.72 mW; top 65.90 mW, the four tiles included | tile-w24-signoff-5; top-w24-signoff-5 |
| Slice report | every scripted register within 2 rows of its site after routing | 1,600 registers, 0 rows moved | slice-5 |
| Size | about 82,000 cells (the requirements' estimate); the specification's plan, derived by unit at W = 24: 86,308 | 86,308 logic cells over all levels (top 27,504, each tile 14,701), equal to the plan and 5.3% over the estimate; placed without fill: top 44,857, each tile 16,504 | top-w24-signoff-5; `make unit-sizes` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 28 checks; top: SIGNOFF PASS, 30 checks, from a clean checkout, and again with the release bars | clean-signoff-3; release-1.1 (also clean-signoff-2; release-1.0) |

## Status

Both levels are signed off from a clean checkout at release 1.1 (commit
f27c749). `make signoff` in a fresh clone of it (run clean-signoff-3, 26
minutes) built both levels from the RTL to GDS and gave **SIGNOFF PASS
uwd_tile** (28 checks) and **SIGNOFF PASS hutia_uwd** (30 checks); the
project's own checks and every bad-input target passed in the same run, and
make ended with status 0. The release runs in the same clone (run
release-1.1) gave the same verdicts with `release: true`, and `record`
passed at both levels (16 of 16, 17 of 17). The final DEFs equal release
1.0's (SHA-256), and the GDS files differ only in date stamps (KLayout
layout comparison: identical). `signoff/pending` is empty. Excerpts of runs
clean-signoff-3 and release-1.1 are in runs/excerpts/. The RTL is frozen
at commit 917b03e; since then one assertion changed (the write-queue bound,
commit d50a6f8), which synthesis does not read.

Closed since release 1.0 (commit d50a6f8):
- the write-queue bound of 7, so that legal traffic never drops a word: proved by an explicit-state search of a sound abstraction of the ingest, queue and scheduler, which reaches its fixed point (run reach-bound: 26,421,926 states, 34 steps, 195 s) with at most 7 words held and no drop, and at most 3 words of one carrier (*Hutia-UWD formal checks*, sections 6 and 7). The refuted bound of 6 stays shown, and 7 is reached from reset through the top's ports (bench case `queue7`, `QUEUE_PEAK` 7). `make formal` passes every proof (run of 2026-12-24); it is not part of CI (about 5 minutes, 5.4 GB);
- mutants: the bench case `queue7` (played first in the run `test=queue7,then=single`) kills top mutants 2 and 98; an extended `silence` case kills tile mutant 24; formal tasks prove top mutants 110 (`sched restart`) and 23 (`sched prove`) and tile mutants 105 and 106 (`tile first`, `tile position`, `tile valid`, under the reset rule of the specification, section 11.1) unable to change an output. Run release-1.1: top 28 of 30 and 19 of 20 caught (release 1.0: 27 of 30, 18 of 20), tile 30 of 30 and 18 of 20 (release 1.0: 27 of 30, 18 of 20); coverage of the top 99.436% of lines and 98.311% of branches, of the tile 100% and 100%;
- where the top's power and cells go, measured on the released databases (run power-breakdown-1, *Power and cells of the top at release 1.0*): the four tiles take 39.19 mW of the 65.90 mW; the clock network takes 34.83 mW (52.9%: trees, gates and register clock pins of the top and the tiles); 3,222 of the 8,037 repair buffers sit on the clk reset and `scan_en` trees, which do not switch on the workload. The record ends with three changes that the figures point to (clock gates on 927 quiet ungated registers, about 4.7 mW; no gated tree across the band, at most 2.30 mW and 340 cells; planned fan-out trees for the reset and `scan_en`, about 2,350 cells), none of them made.

Closed at release 1.0 and kept:
- specification, interface (with the outcome wherever two requests meet), design review table and integration datasheet in `doc/`;
- the bit-exact model and its 45 tests; the bench's 12 runs (`bash .ci/run` on a clean clone passes them with coverage and mutants);
- full-size RTL at W = 24, the value in the allowed 24 to 34 nearest the planned size;
- constraints for each level and mode; both levels synthesized, placed, clocked, routed, with GDS, and signed off from a clean checkout with repeatable layouts;
- fixed outlines of both levels, derived once in the specification; the RTL check pairs every register by name (no `[[retimed]]` entry);
- cells by class at every stage, with the hold padding that the flow added to ends that met hold removed (4,222 cells against run top-slack-2; the layout of run clean-signoff-2, rebuilt by clean-signoff-3);
- the kit's extra DRC rules on the routed top: 0 markers in 862 rules (run top-extra-drc, 83 minutes, on the same layout);
- hand-off views with a manifest (`make handoff`; run handoff-1.1 names commit f27c749 and both release verdicts), every project check seen to fail on bad inputs (`make own-checks-bad`);
- CI on every landing (`bash .ci/run`; on a clean clone of commit a1fdb02 it passed in 11.5 minutes with the bench, coverage and mutant checks).

Open or left out, each with its reason:
- Top mutant 17 survives and is undecided (`older[k] & ~placed`, the copy of entry 3): no bench case fills entry 3 behind entry 7 while both wait. Three searches of the queue model with slot classes neither reach nor exclude a state where the mutant chooses differently (*Hutia-UWD formal checks*, section 5.1): an over-approximation reached a target after 19 steps and 214,654,205 states that is spurious on replay (run older-any); an under-approximation reached its fixed point (44,715,901 states) with no target on the paths it keeps (run older-first); the exact search stopped at 110,149,391 states after 15 steps (run older-exact). What limits it: keeping every word's slot class multiplies the states about 8 times by step 13 and more after, beyond the machine's 47 GB. Listed weakness of the bench.
- No bound on the cycles that a word waits in the queue is proved (the window task `wait` and the search with a busy count stayed undecided); the overrun margin rests on the words of one carrier held at once, which is proved.
- Size (run release-1.1): the design has 86,308 logic cells against the planned 82,000, and the top's own logic 27,504 against the estimate of 14,000 (the sign-off size check allows 1.5 times the specification's 28,000). Placed without fill, with clock, hold, repair and antenna cells, the total is 110,873 (top 44,857, four tiles of 16,504).
- The three power and cell changes of the breakdown are not made: each needs an RTL or flow change, a new layout and a whole sign-off.
- Flat timing and the top's hold into the SRAM inputs read the SRAM's -55 C fast view for the -40 C corner, the only fast view the kit has.
- Two changes that saved 1,326 more cells (repair with `-few_cells` after global route, synthesis buffers removed at the floorplan) lost 0.019 ns of hold and were not taken (run closure-m).
- The density rules of the kit's deck were not run at either level: the layouts carry no metal fill.

## Build and test

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform, the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, Python 3.11 with pytest,
KLayout and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs: installs its packages, then `make ci` (about 10 minutes) |
| `make ci` | Model tests, four-state check, bench with coverage and mutants, both levels through placement, floorplan and scan checks, early constraint checks, placed-netlist equivalence |
| `make model` | The reference model's tests |
| `make cases` | Regenerates the bench cases in `tests/cases/` from the model |
| `make function` | The bench through the sign-off command at both levels |
| `make uwd_tile-final` | The tile from RTL to GDS |
| `make hutia_uwd-final` | The top from RTL to GDS, on the tile's views |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, the project's own checks (slice, utilization, floorplan, scan flush, four-state, flat timing, clock latency, tiles' IR currents, cells by class) and every bad-input target |
| `make own-checks-bad` | Every bad-input target below, each of which passes only if its check fails with its expected line |
| `make uwd_tile-utilization-bad` | Utilization report on the routed tile with its core 10% smaller each way, 10% wider and 10% lower, no database, and a database cut short |
| `make uwd_tile-slice-bad` | Slice report with one scripted register moved 5 rows, one register missing, no database, no sites file, an unparsed sites line, and no registers |
| `make flat-timing-bad` | Flat timing with the flow's tile netlist, a tile SPEF without a net, an unparsed SPEF line, no top SPEF, no clocks, and the clk period 1.0 ns shorter |
| `make clock-latency-bad` | Clock latency report against limits under the measured delay and skew, a corner missing, no arrival file, an unparsed line, a `nan` arrival, and an empty file |
| `make hutia_uwd-check-bad`, `scan-flush-uwd_tile-bad`, `scan-flush-hutia_uwd-bad`, `four-state-bad`, `equiv-placed-bad`, `ir-tiles-bad`, `cell-classes-bad` | Floorplan check on a bad floorplan; scan flush with one chain link and one scan enable cut; four-state with each control output unknown and a lost reset; placed-netlist equivalence with one NAND made a NOR; the tiles' IR currents without one tile's cuts and without an analysis; cells by class with an unknown cell and a missing DEF |
| `make cell-classes` | Cells of both levels by class and stage, from the DEFs |
| `make ir-tiles` | Each tile's power and current at its supply pins in the top's IR analysis of the last sign-off run |
| `make hutia_uwd-extra-drc` | The kit's extra DRC rules on the routed top, in a folder of its own (over an hour) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlists with and without supply pins, SPEF per corner and SDC per mode of both levels, with the clock latency and slice reports and a manifest, in `build/handoff/` |
| `make excerpts` | Short excerpts of a `make signoff` run in `runs/excerpts/`, paths made relative |
| `make power-breakdown` | The top's power on the workload and its placed cells by unit, class and kind, with the causes of repair buffers and clock-tree cells, from the last whole sign-off run (record: *Power and cells of the top at release 1.0*) |
| `make power-breakdown-bad` | The power breakdown on a power table whose rows no longer sum to the analysis total, and on one without its `total_w` column; each must fail |
| `make formal` | Every formal proof of `formal/` (about 5 minutes, 5.4 GB); fails unless each ends PASS and the refuted bound of 6 ends FAIL |
| `make formal-bad` | The same properties on broken copies; each must end FAIL |
| `make formal-attempts` | The attempts that ended undecided, each with its limit (hours; the mutant-17 search needs about 30 GB) |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; sizes in `uwd_pkg.sv` |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model, its tests and the case generator |
| `tests/` | Bench cases (generated), scan flush and four-state benches, a bad floorplan |
| `constraints/` | SDC of each level: the flow's, and one for each mode |
| `flow/` | Layout settings and stage scripts of each level |
| `scripts/` | The project's own checks: floorplan, slice report, utilization, scan flush, flat timing, clock latency, tiles' IR currents, cells by class, power breakdown, pin tables, hand-off manifest, excerpts |
| `formal/` | Formal harnesses, properties and tasks, the explicit-state searches of the write queue, and their record (*Hutia-UWD formal checks*) |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything that names a tool: synthesis script, make includes, versions |
