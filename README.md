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

![The top partition after routing: SRAM rows north, the band, four tiles south](doc/pictures/hutia_uwd_6_final.png)

## Targets and results

The figures below come from the runs named in the last column; the runs are
recorded in [runs/](runs/README.rst), and runs/signoff.csv holds the sign-off
figures. Layout and sign-off figures are from the design at commit
5cc5957 (runs tile-w24-signoff-4 and top-w24-signoff-4).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock `clk` | 7.5 ns at 1.08 V, 125 C with 5% OCV; hold also at the fast corner | tile: setup +1.394 ns, hold +0.057 ns; top: setup +0.266 ns, hold +0.105 ns (func) and +0.007 ns (shift) | tile-w24-signoff-4; top-w24-signoff-4 |
| Clock `pclk` | 20 ns, asynchronous | crossings bounded to 7.5 ns and checked by scheme | top-w24-signoff-4 |
| Modes | functional and scan shift (25 MHz) | both timed at every corner; flat timing of the hierarchy with the tiles' netlists: setup +0.251 ns, hold +0.108 ns (func); +1.446 / +0.002 ns (shift) | top-w24-signoff-4; flat timing |
| Port budgets | samples 3.0 ns, reports 3.75 ns, APB 9 ns, every port 10 ns in shift | in the SDCs through the mean clock arrival; sign-off's sdc check passes | top-w24-signoff-4 |
| Clock insertion delay | at most 4.6 ns to every flop and SRAM pin, tiles included | 4.035 ns (slow corner, flat) | clock latency report |
| Clock skew | within 0.7 ns | 0.494 ns (slow corner, flat, late arrivals) | clock latency report |
| Tile latency | at most 10 cycles, identical in all four tiles | 4 cycles, asserted in the RTL in every bench run | bench |
| Throughput | one sample a cycle sustained | `sustained_pct` 100 | bench `workload` |
| Top outline | 3:2 at 53% starting utilization | core 3,247.2 x 2,165.9 um (1.499), 53.2% at global placement, 56.2% routed | top-w24-signoff-4 |
| Tile outline | 1:2 at 50% | core 515.0 x 1,031.9 um (0.499), 50.6% at global placement, 50.3% routed | tile-w24-signoff-4 |
| Tile channels | at most 40 um | 30 um | top-w24-grt |
| Routing layers | top signals Metal1 to Metal5, tiles Metal1 to Metal4 | held by the floorplan check and sign-off's routing check | CI; sign-off runs |
| Static IR drop | 3% per rail, 1.5% to each level | tile 0.029%; top 0.088% | tile-w24-signoff-4; top-w24-signoff-4 |
| Slice report | every scripted register within 2 rows of its site after routing | 1,600 registers, 0 rows moved | tile-w24 |
| Size | about 82,000 placed cells | 86,290 logic cells over all levels (top 27,486, each tile 14,701); placed: top 48,931, each tile 16,504 | window length record |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF PASS in its build folder, record fails on a clean rebuild | tile-w24-signoff-4; top-w24-signoff-4 |

## Status

One whole run of the sign-off command gave SIGNOFF PASS for `uwd_tile`
(28 checks, run tile-w24-signoff-4) and then for `hutia_uwd` (30 checks, run
top-w24-signoff-4), on commit 5cc5957, in the build folder where the layouts
were made. A rebuild from a clean checkout with `make signoff` then gave
SIGNOFF PASS for the tile, with the same figures, and at the top passed 30
checks and failed `record`: its layout equals the recorded one through
placement and differs from the clock tree stage on, which gave setup
+0.155 ns, hold +0.015 ns and 18,234 excepted endpoints against the recorded
+0.266 ns, +0.007 ns and 18,236. Until the cause is found the top is not
signed off from a clean checkout; the miss stands in `signoff/pending`. The
project's own checks pass on the same layouts: flat timing of the hierarchy
in both modes at the slow and fast corners, the clock latency report, the
slice report, the floorplan and scan check, the scan flush of all ten chains
and the four-state reset check. The RTL is frozen at commit 917b03e; from
there on an RTL change needs a reason from a report, a review or a failing
test.

Closed:
- specification, interface, design review table and integration notes in `doc/`;
- the bit-exact model and its 43 tests; the bench's 12 runs, with 99.4% of lines and 98.3% of branches covered and 27 of 30 and 17 of 20 mutants caught;
- full-size RTL at W = 24, the value in the allowed 24 to 34 nearest the planned size;
- constraints for each level and mode; both levels synthesized, placed, clocked, routed, with GDS and hand-off views (`make handoff`);
- CI on every landing (`bash .ci/run`, about 10 minutes).

Open or left out, each with its reason:
- The top's layout is not repeated exactly by a rebuild in another folder (see above); the cause, in the clock tree stage, is open.
- Size: the design has 86,290 logic cells against the planned 82,000, and the top's own logic 27,486 against the estimate of 14,000 (the sign-off size check allows 1.5 times the specification's 28,000). Placed, with clock, hold and antenna buffers, the total is 114,947.
- The write-queue bound of 6 entries rests on two searches of adversarial traffic, not on a proof; an assertion in the RTL and a check in every bench run hold it.
- The kit's extra DRC rules ran on the tile but not on the top, as a release of over 10,000 cells leaves them out; the density rules were not checked at either level.
- The RTL check of the top pairs registers of six units by random runs where their names differ between the RTL reading and the netlist (listed in its configuration); the placed netlists are proved equal to the RTL at outputs and macro pins at every landing.
- Hold in shift mode at the fast corner is +0.007 ns at the top and +0.002 ns in the flat run.
- Flat timing reads the SRAM's -55 C fast view for the -40 C corner, the only fast view the kit has.
- Three mutants in write-queue entry 7 and the scheduler's read address cannot be reached by legal traffic, and one needs a preset of an enabled carrier with a run open.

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
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (slice, utilization, floorplan, scan flush, four-state, flat timing, clock latency) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, with the clock latency report, in `build/handoff/` |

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
| `scripts/` | The project's own checks: floorplan, slice report, utilization, scan flush, flat timing, clock latency |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, report excerpts |
| `tools/` | Everything that names a tool: synthesis script, make includes, versions |
