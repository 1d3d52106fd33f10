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

Release 1.6 makes revision 0x07 on release 1.5's routed top in metal only: a
read that ends without `apb_pslverr` returns the value read at its access
edge whatever `rst_n` does after it (specification, section 23), and `ID`
reads 0x07. 7 spares wired in; no cell added, removed, moved or resized.
Figures from runs eco4-signoff-4 and tile-eco4-signoff-2 (`signoff run`,
commit aa86433's files), the verdicts from run signoff-12 (commit 8e31303,
the same setup, hold and power) and the project's reports on the eco4
layout (run eco4-own-2); release 1.5's in brackets.

| Target | Requirement | Measured |
|---|---|---|
| The fault | the locked bench's reset run passes | fails on revisions 0x01 to 0x03 (5 errors), passes on 0x07 |
| Sign-off | SIGNOFF PASS at the levels that the change touches | `hutia_uwd-eco4` PASS, 32 checks; `uwd_tile-eco4` PASS, 30 checks (run signoff-12) |
| Metal only | cells added, removed, moved, resized: 0 | 0, 0, 0, 0; `[frozen]` `base_layers`, `placement`, `clock_tree`, `layers` pass |
| Layers changed | Metal1 to Metal3, Via1, Via2 | Metal1 (Via1 pads), Via1, Metal2, Via2, Metal3 |
| Nets rerouted | only the change's | 17, the stage's list |
| equiv, rtl | against revision 0x07's synthesis and RTL | PASS, PASS |
| Setup / hold, sign-off | at least 0 | +0.2358 / +0.0731 ns (same); shift setup +0.511 ns (+0.713) |
| Insertion, skew, mean arrival | at most 4.4 / 0.7 ns | 4.122 / 0.421 / 3.881 ns (3.880) |
| Power (goal) | at most 60.0 mW | 58.499 mW (58.498) |
| IR drop, top | within 1.5% | 0.972 mV, 0.0810% (unchanged) |
| Scan | flush 0 wrong bits | chains unchanged, 0 wrong bits |
| CI | `bash .ci/run` passes in a fresh clone, empty HOME | status 0 in 28 min on 891508e (run ci-r17-1) |

The record is [Release 1.6 of Hutia-UWD](runs/release_1_6.rst); every run
is in [Runs](runs/README.rst). The spares of the change (constants cyan,
logic green, repeater orange) and its wires (black; cut back in red):

<img src="doc/pictures/hutia_uwd_eco4_band.png" width="560" alt="The used spares and the new wires of revision 0x07">

## Status

- Release 1.6 (commits aa86433 and c475143) adds revision 0x07 as patches
  (`eco/eco4/`), the metal-only stage `eco4` (`flow/eco4/`), the configurations
  `hutia_uwd-eco4` and `uwd_tile-eco4` (the tile with spares in revision
  0x07's bench), and their own checks. The earlier releases' RTL and
  scripts stay frozen and rebuild the same final DEFs.
- Run signoff-12 (`make -k signoff` on commit 8e31303's files, in a build
  folder kept from earlier runs): `uwd_tile-eco4` and `hutia_uwd-eco4`
  SIGNOFF PASS, the six earlier configurations SIGNOFF OPEN (below); the
  own checks passed and each of their bad inputs failed.
  Run clean-signoff-11 (a fresh clone of c475143, empty build folder)
  rebuilt every level and stage with the same final DEFs (their sha256
  sums are in the record), eco4's included; it did not reach the sign-off
  of `hutia_uwd-eco4`.
- Closed: the read data held through `rst_n` (specification, section 23);
  the documents' view of the clk reset against the acknowledge, the queue
  bound of 7, the edge of a block's first read, a stopped `pclk`, the commit
  edge, the limit of `CONTROL.hold` and the FIFO's drain (*Hutia-UWD
  interface*, sections 4 to 8; specification, sections 4 and 5.2). The
  kit's extra DRC rules on the eco4 GDS: 0 markers (run eco4-extra-drc-1).
  The lock's pending list with a `coverage` row for each earlier
  configuration (commit 8e31303), and one hand-off default in the
  integration notes (section 15).
- Open, with reasons:
  - `ID` reads 0x07, not 0x04: bit 9 cannot be cleared in metal. At its
    NAND4 the wires leave one free track, which 'not ID' takes; at its flop
    a term missed the crossing's 7.5 ns bound by 0.106 ns (run
    eco4-signoff-2).
  - The six earlier configurations keep the fault and are not signed off
    (run signoff-12). `uwd_tile` and `uwd_tile-eco2`: SIGNOFF OPEN, with
    `bench`, `coverage`, `mutants` and `gatesim` open on the lock's pending
    list. `hutia_uwd`, `hutia_uwd-eco1`, `hutia_uwd-eco2` and
    `hutia_uwd-eco3`: SIGNOFF OPEN, with the same four and `levels` open,
    because the tile's report is OPEN. `make signoff` lists every verdict
    and fails unless all pass.
  - Bit 10's old net keeps an 80 um stub on Metal4, and
    `reset_tree_0_363` drives no load (all its sinks left); no cell or
    upper layer may change.
  - The shift mode's setup slack fell by about 0.2 ns (bit 10's term).
  - Release 1.5's open items stand for its own release: its Liberty arcs
    (16 of 1,143 over 1 ps) and release 1.4's (18 and 2).
  - Release 1.2's RTL-against-placed-netlist proof with free registers ends
    with no answer; metal density and fill are not run on the top.
- For integrators: *Hutia-UWD integration notes*, section 15.

## Build and test

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
the synthesis, layout, simulation and equivalence tools of
[tools/README.rst](tools/README.rst), Verilator, Python 3.11 with pytest,
KLayout and GNU make.

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs (`make ci`): model, benches of every revision, coverage and mutants of revision 0x07, both levels through placement, floorplan, constraint, equivalence and rtl checks |
| `make signoff` | Every level and stage from RTL to GDS, the sign-off command on each of the eight configurations, the project's own checks and their bad inputs; lists the verdicts |
| `make hutia_uwd_eco4-final` | Release 1.6: revision 0x07's sources and synthesis, the terms, the stage `eco4` on release 1.5's top, its final views |
| `make handoff` | The hand-off views of the tile and of revision 0x07's top, spare maps with the used spares and a manifest; `make handoff-compare` holds them against release 1.5's |
| `make formal` | The formal proofs of `formal/` |

Every make target is listed in [tools/README.rst](tools/README.rst),
section 5. `build/` holds every generated file and is never committed.

## Repository

`rtl/` RTL of release 1.2 (frozen); `eco/` revisions 0x02, 0x03 and 0x07
as patches, their terms; `flow/eco2/` to `flow/eco4/` the spare and
metal-only stages; `tb/` the testbench (locked by the specification);
`model/` the bit-exact model and case generator; `tests/` bench cases and
check inputs; `constraints/` SDC; `flow/` layout settings and hooks;
`scripts/` the project's own checks; `formal/` formal tasks and their
record; `signoff/` sign-off configurations and limits; `doc/`
specification, interface, design review, integration notes; `runs/` run
records and report excerpts; `tools/` everything that names a tool.
