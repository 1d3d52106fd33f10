# Hutia-UWD

Hutia-UWD is the burst preamble correlator of a multi-carrier return-link
demodulator, hardened in IHP SG13G2 at 133 MHz. It takes one complex sample a
cycle on AXI4-Stream for up to 16 carriers, stores each carrier's last 128
symbols in eight 256x64 SRAMs, correlates windows of 24 symbols against the
carrier's unique word in four correlator tiles (one a quarter-symbol phase),
and reports each burst's carrier, symbol, phase, carrier offset and energy on
a 64-bit valid/ready port. Configuration is APB on its own clock. The top
partition `hutia_uwd` holds the SRAMs and the feeders and places the hardened
tile `uwd_tile` four times.

<img src="doc/pictures/hutia_uwd_6_final_small.png" width="480" alt="The routed top: SRAM rows north, the band, four tiles south">

## Targets and results

Release 1.5 makes revision 0x03 (`STATUS[5]` floor_reject, `ID` 0x03) on
release 1.4's routed top in metal only: 17 release 1.4 spares wired in, no
cell added, removed, moved or resized (specification, sections 21 and 22).
Release commit d60cdae. Figures from run clean-signoff-10 (a fresh clone beside the
specification's lock, `make signoff`), the project's reports on the eco3
layout (run eco3-own-4) and `make handoff-compare` (run eco3-handoff-3);
release 1.4's in brackets.

| Target | Requirement | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS: the five of release 1.4 and hutia_uwd-eco3, clean checkout | all six PASS (tile 29 checks, top 31, ECO 32, tile-eco2 30, top-eco2 32, top-eco3 32), each again with the release bars (run release-1.5) |
| Metal only | cells added, removed, moved, resized: 0; fill and base layers kept | 0, 0, 0, 0; `[frozen]` `base_layers`, `placement`, `clock_tree` pass |
| Layers changed | Metal1 to Metal3, Via1, Via2 at most | Metal1 (Via1 pads), Via1, Metal2, Via2, Metal3; Via3 and above unchanged |
| Nets rerouted | only the change's | 47, the stage's list; 0 other existing nets changed |
| equiv, rtl | against revision 0x03's synthesis and RTL | PASS, PASS |
| Setup / hold, every mode and corner | within 5 ps of release 1.4's | +0.2358 / +0.0731 ns (+0.03 / +0.03 ps); every mode and corner within 5 ps but shift setup, +29 ps at slow and +8 ps at fast (slack gained) |
| Insertion, skew, mean arrival | at most 4.4 / 0.7 ns; mean within 5 ps | 4.122 / 0.421 / 3.880 ns (+0.000 ns) |
| Power (goal) | at most 60.0 mW | 58.498 mW (58.477) |
| IR drop, top | within 1.5%, change reported | 0.972 mV, 0.0810% (unchanged) |
| Scan | new flops on chains 4 to 6; flush 0 wrong bits | chains 3,175 / 3,276 / 3,256 / 87 (3,175 / 3,275 / 3,255 / 87), 0 wrong bits |
| Pins, LEF; Liberty arcs | identical; within 1 ps of release 1.4's | pins and LEF identical, tile arcs 0.00 ps; top: 16 of 1,143 arcs over 1 ps (largest +14.77 ps): open |
| Spares used | listed in the spare map, the rest tied | 17 in 6 clusters, marked; 2,664 spare pins on 392 tie nets |

The record of the release is [Release 1.5 of Hutia-UWD](runs/release_1_5.rst);
every run is in [Runs](runs/README.rst). The band between `u_cfg` and
`u_peak` with the used spares (logic green, flops blue, repeaters orange, tree
buffers magenta) and the new wires (black; cut back in red):

<img src="doc/pictures/hutia_uwd_eco3_band.png" width="640" alt="The used spares and the new wires of revision 0x03">

## Status

- Release 1.5 (commit d60cdae) adds revision 0x03 as patches (`eco/eco3/`),
  the metal-only stage `eco3` (`flow/eco3/`), the configuration
  `hutia_uwd-eco3`, its own checks, and the release 1.5 hand-off rules.
  Earlier releases' RTL and scripts stay frozen and rebuild the same final
  DEFs. Run clean-signoff-10 (`make signoff`, 65 min) gave the six PASS
  lines and every bad input failing; run release-1.5 the same six with the
  release bars.
- Closed in release 1.5: the targets above but the Liberty arcs; review
  findings R15-1 to R15-6 and R15-8 (*Hutia-UWD design review*, section 8;
  R15-7's insertion budget met); revision 0x03's default-draw survivor 4,
  proved by `formal-eco3`; the tile's second-draw survivors 2, 91, 96 and
  103, proved by `formal-tile-draw2` (*Hutia-UWD formal checks*, section
  8.3); release 1.4's IR target, restated as the level's share (met at
  0.0810%); the spare planner's docstring (its databases byte-identical,
  run eco2-doc-1). The kit's extra DRC rules on the eco3 GDS: 0 markers
  (run eco3-extra-drc-1).
- Open, with reasons:
  - Liberty arcs within 1 ps of release 1.4's: 16 of the top's 1,143 arcs
    move by more (largest `pclk` minimum period +14.77 ps at slow;
    `apb_pwdata[3]` 5.7 ps, `scan_en` setup 4.5 ps, `clk` minimum pulse width
    3.9 ps). What limits it: each branch to an existing net adds its load
    and couples to the write-data repeater chains of `u_cfg`, and the two
    clock leaves that gain a flop gain wire. Three attempts (runs
    eco3-handoff-1 to -3: 22, 20, 16 arcs over). The sign-off command does
    not judge it, and the locked `tb/pending` is the only pending list the
    command allows, so the item stands here and in the record.
  - Release 1.4's Liberty miss against release 1.3 stays (18 top and 2 tile
    arcs over 1 ps, largest +5.70 ps, run handoff-1.4).
  - After the change, 174 registers lie over 200 um from a spare flop that
    is still free (worst 307.2 um); release 1.5 sets no such target.
  - Three long new wires stay whole (305 to 354 um): two behind a spare
    `buf_8` beside their source, one a branch of `live[3]`'s input with no
    spare buffer on the way or within 40 um.
  - A disable of a carrier at the detection edge of one of its rejected
    positions sets `STATUS[5]` though the run update is cancelled
    (specification, section 21.1); no test reaches that edge.
  - Release 1.2's RTL-against-placed-netlist proof with free registers ends
    with no answer; metal density and fill are not run on the top.
- For integrators (*Hutia-UWD integration notes*, section 14): function
  (`STATUS[5]`, `ID`), masks Metal1 to Metal3 with Via1 and Via2, pins and
  LEF release 1.4's, the moved arcs.

## Build and test

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), Verilator, Python 3.11 with pytest,
KLayout and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs (`make ci`): model, bench with coverage and mutants, both levels through placement, floorplan, constraint, equivalence and rtl checks, revision 0x02's and 0x03's benches |
| `make signoff` | Both levels from RTL to GDS, the ECO, the spare stage and the metal-only stage, the sign-off command on each of the six, the project's own checks and their bad inputs |
| `make hutia_uwd_eco3-final` | Release 1.5: revision 0x03's sources and synthesis, the terms, the stage `eco3` on release 1.4's top, its final views |
| `make handoff` | The hand-off views of the tile and of revision 0x03's top, spare maps with the used spares and a manifest; `make handoff-compare` holds them against release 1.4's |
| `make formal` | The formal proofs of `formal/` |

Every make target is listed in [tools/README.rst](tools/README.rst),
section 5. `build/` holds every generated file and is never committed.

## Repository

`rtl/` RTL of release 1.2 (frozen); `eco/` revisions 0x02 and 0x03 as
patches, their terms; `flow/eco2/` and `flow/eco3/` the spare and metal-only
stages; `tb/` the testbench (locked by the specification); `model/` the
bit-exact model and case generator; `tests/` bench cases and check inputs;
`constraints/` SDC; `flow/` layout settings and hooks; `scripts/` the
project's own checks; `formal/` formal tasks and their record; `signoff/`
sign-off configurations and limits; `doc/` specification, interface, design
review, integration notes; `runs/` run records and report excerpts; `tools/`
everything that names a tool.
