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

Release 1.3 is revision 0x02: a per-profile energy floor in the detection rule
(specification, section 19), made as an ECO on release 1.2's routed top,
whose pins, outline, placement and clock tree stay. Release commit c8c8fec. Figures from
run clean-signoff-7 (a fresh clone beside the specification's lock, `make
signoff`), run record-1.3 and the project's reports on the ECO's layout
(run eco1-own-3); release 1.2's in brackets.

| Target | Requirement | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS: uwd_tile, hutia_uwd and hutia_uwd-eco1, clean checkout | tile PASS 29 checks; top PASS 31; ECO PASS 32, `[frozen]` included; each again with the release bars (run release-1.3) |
| ECO cells | added at most 1,000; existing cells moved or removed: 0 | 598 added; 0 moved, 0 removed, 0 resized (`[frozen]` and goals) |
| Top cells | placed, without fill: at most 42,500 | 40,776 (40,178) |
| Power (goal) | workload, typical corner, tiles included: at most 60.0 mW | 58.46 mW (58.30) |
| Clock insertion / skew | at most 4.4 / 0.7 ns, flat, slow corner | 4.121 / 0.421 ns (same) |
| Flops' mean clock arrival | within 10 ps of 3.874 ns, flat, slow | 3.880 ns (+6 ps) |
| New flops' arrival | inside 3.714 to 4.121 ns, flat, slow | 3.835 to 3.966 ns |
| Pins, LEF, tile views | identical to release 1.2's | pins and LEF byte for byte, 13 tile files identical (`make handoff-compare`, run handoff-1.3) |
| Clock `clk` | 7.5 ns; 5% OCV; hold at the fast corner | setup +0.238 ns, hold +0.073 ns (same) |
| Flat timing | both modes, both corners, tiles included | func +0.252 / +0.074 ns; shift +0.599 / +0.095 ns |
| Trees, recovery, removal | fan-out 8, held; met | reset 8,135 sinks, `scan_en` 9,807, pass; clk reset recovery +2.717 ns, removal +0.741 ns |
| Static IR drop | 1.5% per rail | top 0.079%, tile 0.029% |
| Slice report | tile registers within 2 rows of their sites | 1,600, 0 moved (tile unchanged) |

The record of the release is [Release 1.3 of Hutia-UWD](runs/release_1_3.rst),
the ECO's files are described in [eco/eco1/README.rst](eco/eco1/README.rst),
every run is listed in [Runs](runs/README.rst), and runs/signoff.csv holds
the sign-off figures.

## Status

- Release 1.3 (commit c8c8fec) adds revision 0x02 as ECO eco1: release 1.2's
  RTL and scripts stay frozen and `make` rebuilds its top with the same final
  DEF; the revision is in `eco/eco1/` (patches of RTL, model, case generator
  and bench, and the ECO's terms) and the stage `flow/hutia_uwd_eco1/eco.tcl`.
  Run record-1.3 gave SIGNOFF PASS hutia_uwd-eco1 (31 checks, `[frozen]`
  included) and wrote its rows to runs/signoff.csv. `make signoff` in a fresh clone of c8c8fec beside the lock (run clean-signoff-7, 30 minutes) ended with status 0: SIGNOFF PASS at all three, every own check and bad-input target passing, release 1.2's final DEF rebuilt byte for byte and the ECO's equal to run record-1.3's; `signoff run --release` then passed on each (run release-1.3). No sign-off item is pending (there is no `signoff/pending`).
- Closed in release 1.3: the energy floor (register, decode, read leg, `ID`
  0x02, detection rule) with its bench cases, floor bench and model tests;
  the ECO targets of the table above; review findings R13-1 to R13-7
  (*Hutia-UWD design review*, section 6); the kit's extra DRC rules on the
  ECO's top, 0 markers (run eco1-extra-drc-1); release 1.2's second mutant
  draw, which passes with the new case folder `stress/` (run base-draw2),
  and the revision's, 27 of 30 (run eco1-draw2-b); tool messages moved
  into `tools/`.
- Open, with reasons:
  - Release 1.2's RTL-against-placed-netlist proof with free registers
    (`make hutia_uwd-equiv-placed`) ends with no answer; the top and the ECO
    are proved by the sign-off command's equiv and rtl checks, in which 43
    of 32,119 compare points (u_peak's partial products) rest on 20,000
    random cycles.
  - Mutant survivors: release 1.2's second draw leaves 1, 5, 8, 24, 92, 93,
    101, 102 and 103, each answered by a proof or listed with its reason in
    *Second mutant draw of release 1.2*; the proof for 101 (formal task
    `live live7`) passed twice earlier but timed out at 7,200 s on the
    committed files, so 101 stays undecided; the revision's default draw leaves
    96 (no case presets an enabled carrier 7 with a run open).
  - The floor's accesses around the resets run in a second bench, which the
    sign-off command plays only in coverage and mutants; make and CI run it
    on their own (`make eco1-floor-bench`).
  - Metal density and fill are not run on the top.
- For integrators (*Hutia-UWD integration notes*, section 12): pins, outline, LEF abstract and tile views are release 1.2's, and the `clk` flops' mean arrival moves +6 ps; the register map (`ID` 0x02, `PROFp_FLOOR`) and the Liberty arcs of the APB and `scan_en` ports change.

## Build and test

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), Verilator, Python 3.11 with pytest,
KLayout and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs (`make ci`): model, bench with coverage and mutants, both levels through placement, floorplan, constraint, equivalence and rtl checks, revision 0x02's bench and floor bench |
| `make signoff` | Both levels from RTL to GDS, the ECO on the top, the sign-off command on each of the three, the project's own checks and their bad inputs |
| `make hutia_uwd-final` | Release 1.2's top from RTL to GDS, on the tile's views |
| `make hutia_uwd_eco1-final` | Revision 0x02: the patched sources, the ECO stage on release 1.2's top, its final views |
| `make handoff` | The hand-off views of the tile and the ECO's top with a manifest; `make handoff-compare` holds them against release 1.2's |
| `make formal` | The formal proofs of `formal/` |

Every make target is listed in [tools/README.rst](tools/README.rst),
section 5. `build/` holds every generated file and is never committed.

## Repository

`rtl/` RTL of release 1.2 (frozen); `eco/` revision 0x02 as patches and the ECO's terms; `tb/` the testbench (locked by the specification);
`model/` the bit-exact model and case generator; `tests/` bench cases and
check inputs; `constraints/` SDC; `flow/` layout settings and hooks;
`scripts/` the project's own checks; `formal/` formal tasks and their
record; `signoff/` sign-off configurations and limits; `doc/` specification,
interface, design review, integration notes; `runs/` run records and report
excerpts; `tools/` everything that names a tool.
