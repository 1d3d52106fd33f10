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

Release 1.4 adds spare cells to revision 0x02's routed layouts at both
levels, ready for metal-only changes (specification, section 20), with no
other change: function, RTL, `ID` 0x02, pins, every existing cell's place,
the clock tree and every existing wire stay. Release commit 907f95e.
Figures from run clean-signoff-9 (a fresh clone beside the specification's lock,
`make signoff`), runs eco2-tile-record-2 and eco2-top-record-2, and the
project's reports on the eco2 layouts (run eco2-own-2); release 1.3's in
brackets.

| Target | Requirement | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS: uwd_tile, hutia_uwd, hutia_uwd-eco1, uwd_tile-eco2, hutia_uwd-eco2, clean checkout | all five PASS (tile 29 checks, top 31, ECO 32, tile-eco2 30, top-eco2 32), each again with the release bars (run release-1.4) |
| Frozen | existing cells moved or removed; existing nets rerouted; shapes on Metal4 and above: none | 0, 0, 0 at both levels (`[frozen]` with `netlist` and `layers`; the stage's shape-by-shape compare) |
| Spare area | 1% to 2.5% of the level's cell area without fill | tile 2.02%, top 2.33% |
| Register to nearest spare flop | at most 200 um, Manhattan | tile 196.9 um, top 198.9 um |
| Register banks | top 6, tile 2 | 6, 2 |
| Top cells | placed, without fill: at most 42,500 | 42,405 (40,776) |
| Power (goal) | workload, typical, tiles included: at most 60.0 mW | 58.477 mW (58.463) |
| Sign-off setup / hold | within 5 ps of release 1.3's | top +0.2358 / +0.0730 ns (-1.7 / 0.0 ps); tile +1.3935 / +0.0569 ns (-0.2 / +0.1 ps) |
| Flat timing | within 5 ps | func +0.250 / +0.280 ns (-2 / 0 ps), shift +0.598 / +0.294 ns |
| Insertion, skew, mean arrival | within 5 ps | 4.122 / 0.421 / 3.880 ns (+1 / 0 / 0 ps) |
| IR drop, chains, slice | unchanged | chains and slice unchanged; IR 0.0810% (0.0790%): not unchanged, see Status |
| Pins, LEF; Liberty arcs | identical; within 1 ps | pins and both LEFs identical, clock mean +0.000 ns; Liberty arcs not all within 1 ps: tile 2 of 1,068 over (+1.47 ps), top 18 of 1,143 over (+5.70 ps, `scan_in[3]`) (`make handoff-compare`, run handoff-1.4): open |

The record of the release is [Release 1.4 of Hutia-UWD](runs/release_1_4.rst);
every run is in [Runs](runs/README.rst). The spares, in red (groups) and blue (banks):

<img src="doc/pictures/hutia_uwd_eco2_spares.png" width="480" alt="The top's spare clusters">

## Status

- Release 1.4 (commit 907f95e) adds the stage `eco2` (`flow/eco2/`), the
  configurations `uwd_tile-eco2` and `hutia_uwd-eco2`, the spare check
  (`scripts/spare_check.py`) and the hand-off's spare maps. Earlier
  releases' RTL and scripts stay frozen and rebuild the same final DEFs.
  `make signoff` in a fresh clone beside the lock (run clean-signoff-9, 62
  minutes) ended with status 0, all five PASS and every own check and
  bad-input target passing; `--release` passed on each (run release-1.4).
  After 907f95e only a report line, a stamp and the records changed (the
  stage's databases byte-identical, runs eco2-fix-1 and handoff-1.4).
- Closed in release 1.4: the targets of the table above but the IR drop and the Liberty arcs;
  review findings R14-1 to R14-7 (*Hutia-UWD design review*, section 7);
  the release 1.3 review's findings on the ECO stage's script (its final
  DEF unchanged); revision 0x02's default-draw survivor 96, caught by the
  new case preset/wrap (run m96-draw12: 30 of 30, 20 of 20); the second
  draw's mutant 101, proved by the formal task live live7 in 6,641 s (run
  live7-14400). The kit's extra DRC rules on the eco2 top: 862 rules, 0 markers (run
  eco2-extra-drc-1).
- Open, with reasons:
  - Liberty arcs within 1 ps of release 1.3's: at the tile, `scan_en`'s
    setup moved +1.47 ps; at the top, `scan_in[3]`, `apb_prdata[12]`,
    `presetn`, `clk` and `scan_en` arcs moved 1.8 to 5.7 ps. The tile keeps
    its spares clear of its ports' cones and their clocks, but not of the
    `scan_en` tree, which reaches every flop (keeping clear of it left no
    site within 200 um of some registers); the top keeps no port cones,
    which in a trial cost 39 ps of sign-off setup slack. Three attempts
    missed (*Release 1.4 of Hutia-UWD*, section 5); best figures above.
  - The top's static IR drop rose by 0.024 mV (0.948 to 0.972 mV, limit 1.5%;
    run eco2-top-record-2): the worst node lies in the bank channel's lower
    register strip, where spare groups stand. The target asks for it
    unchanged.
  - Release 1.2's RTL-against-placed-netlist proof with free registers ends
    with no answer; equiv and rtl prove the levels.
  - Release 1.2's second-draw survivors 1, 5, 8, 24, 92, 93, 102 and 103 are
    answered or listed in *Second mutant draw of release 1.2*; the tile's
    second-draw survivors 2, 91, 96 and 103 were not studied.
  - The floor bench runs in sign-off only in coverage and mutants; make and
    CI run it.
  - Metal density and fill are not run on the top.
- For integrators (*Hutia-UWD integration notes*, section 13): pins, LEF and
  function are release 1.3's; the netlists and GDS gain the spares; section
  13.1 gives the method of a metal-only change.

## Build and test

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), Verilator, Python 3.11 with pytest,
KLayout and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs (`make ci`): model, bench with coverage and mutants, both levels through placement, floorplan, constraint, equivalence and rtl checks, revision 0x02's bench and floor bench |
| `make signoff` | Both levels from RTL to GDS, the ECO on the top, the spare stage at both levels, the sign-off command on each of the five, the project's own checks and their bad inputs |
| `make hutia_uwd-final` | Release 1.2's top from RTL to GDS, on the tile's views |
| `make hutia_uwd_eco1-final` | Revision 0x02: the patched sources, the ECO stage on release 1.2's top, its final views |
| `make hutia_uwd_eco2-final` | Release 1.4: the spare stage on the tile and on revision 0x02's top, their final views |
| `make handoff` | The hand-off views of the tile and the top with spares, spare maps and a manifest; `make handoff-compare` holds them against release 1.3's |
| `make formal` | The formal proofs of `formal/` |

Every make target is listed in [tools/README.rst](tools/README.rst),
section 5. `build/` holds every generated file and is never committed.

## Repository

`rtl/` RTL of release 1.2 (frozen); `eco/` revision 0x02 as patches and the ECO's terms; `flow/eco2/` the spare stage; `tb/` the testbench (locked by the specification);
`model/` the bit-exact model and case generator; `tests/` bench cases and
check inputs; `constraints/` SDC; `flow/` layout settings and hooks;
`scripts/` the project's own checks; `formal/` formal tasks and their
record; `signoff/` sign-off configurations and limits; `doc/` specification,
interface, design review, integration notes; `runs/` run records and report
excerpts; `tools/` everything that names a tool.
