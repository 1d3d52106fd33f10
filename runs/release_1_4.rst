.. ==========================================================================
.. release_1_4.rst  --  release 1.4 of Hutia-UWD
.. ==========================================================================

========================
Release 1.4 of Hutia-UWD
========================

Release 1.4 adds spare cells to revision 0x02's routed layouts at both
levels, with no other change (*Hutia-UWD architecture*, section *Release
1.4*; *Hutia-UWD burst preamble correlator*, section 20). The RTL, ``ID``
0x02, the pins, the place of every existing cell, the clock tree and every
existing wire stay. Release 1.2's and revision 0x02's RTL and scripts stay
frozen, and ``make`` rebuilds both releases' databases with the same final
DEFs; the stage ``eco2`` (``flow/eco2/``) starts from them.

Release 1.4 is commit 907f95e, built and signed off from a fresh clone
(section 1); the documents of the release follow it. One stage script
changed after it (commit 47cc45e): the top's report gained its keep-clear
line, which stood inside the tile's cone section; both levels' stage
databases came out byte-identical (run eco2-fix-1), so the final DEFs are
the release's (tile SHA-256 22cf9e4d..., top 453d9143...).

1 Runs
======

Run clean-signoff-9: ``make signoff`` in a fresh clone of commit 907f95e
beside the specification's lock, with an empty build folder (2026-12-25,
62 minutes, status 0). It built the tile, release 1.2's top, revision
0x02's ECO and the spare stage at both levels from the RTL to GDS, ran the
sign-off command on each of the five configurations, the project's own
checks on the top, the ECO and the eco2 layouts, and every bad-input target
(62 lines "failed as it must"). Release 1.2's and revision 0x02's final
DEFs came out byte for byte (SHA-256 e09b8ba7... and 2aa9d7f2...), and so
did the eco2 DEFs of the working build (22cf9e4d... and 453d9143...); the
GDS files differ from the working build's only in KLayout's time stamps.

In the same clone, run release-1.4 (``signoff run signoff/NAME.toml -j 8
--release`` on each configuration, in turn; 3, 12, 14, 4 and 13 minutes):

================ ========================================================================= ======================
Configuration    Verdict (run release-1.4; the same in run clean-signoff-9)                Sign-off setup/hold
================ ========================================================================= ======================
uwd_tile         SIGNOFF PASS uwd_tile: 29 passed; not applicable: frozen, macros,          +1.39368 / +0.05688 ns
                 rebuilt, levels, faults
hutia_uwd        SIGNOFF PASS hutia_uwd: 31 passed; not applicable: frozen, rebuilt,        +0.238 / +0.073 ns
                 faults
hutia_uwd-eco1   SIGNOFF PASS hutia_uwd-eco1: 32 passed; not applicable: rebuilt, faults    +0.23751 / +0.07304 ns
uwd_tile-eco2    SIGNOFF PASS uwd_tile-eco2: 30 passed; not applicable: macros, rebuilt,    +1.39346 / +0.05695 ns
                 levels, faults
hutia_uwd-eco2   SIGNOFF PASS hutia_uwd-eco2: 32 passed; not applicable: rebuilt, faults    +0.23580 / +0.07304 ns
================ ========================================================================= ======================

Runs eco2-tile-record-2 and eco2-top-record-2, before them, wrote the eco2
configurations' rows to ``runs/signoff.csv`` (``--record``: SIGNOFF PASS,
29 and 31 checks), committed with 907f95e, so that ``record`` passes on a
first clean checkout. ``lock`` passed in every configuration. No sign-off
item is pending (there is no ``signoff/pending``).

Run handoff-1.4, in the same clone after pulling commit 974afc4 (the
stage's stamp; the stage ran again there and gave byte-identical
databases): ``make handoff HANDOFF_CONFIG=hutia_uwd_eco1
HANDOFF=build/handoff_1_3`` (release 1.3's set, 34 files), ``make
handoff`` (the eco2 set, 36 files, 36 s) and ``make handoff-compare``
(section 4; excerpt ``runs/excerpts/handoff_1_4_compare.txt``). ``make
handoff-check-bad`` and ``make handoff-compare-bad`` then failed every bad
input for its own reason.

2 The spare stage
=================

The stage runs in ``make hutia_uwd_eco2-final`` (tile first, then its views,
then the top): about 30 s for the tile on 4 threads and 2 minutes for the
top on 6 (run eco2-stage-7). Its reports are excerpted in
``runs/excerpts/eco2_LEVEL_report.txt`` and ``eco2_LEVEL_plan.txt``; the
cell histograms from which the clusters' kinds are chosen (R14-5, R14-7) in
``runs/excerpts/eco2_LEVEL_histogram.txt``, the spare checks in
``eco2_LEVEL_spare_check.txt``, the spare maps in
``eco2_LEVEL_spare_map.tsv`` and the kept-clear nets with their reasons in
``eco2_LEVEL_keep_clear.txt`` (``make eco2-excerpts``, from the stage's and
the check's own files).

Before any change the stage times the start layout with the functional
mode's sign-off constraints and keeps clear of (R14-4):

=================================================== ================ =============
Nets kept clear (run eco2-stage-7)                  ``uwd_tile``     ``hutia_uwd``
=================================================== ================ =============
Slack read on                                       the release      the stage's
                                                    sign-off run's   nominal
                                                    parasitics       extraction
Port nets                                           178              190
On paths with under 100 ps of setup or hold slack   50               144
On setup paths within 100 ps of the worst           758 (worst       87 (worst
                                                    1.393 ns)        0.798 ns)
In the ports' combinational cones                   184              (not kept)
Clock nets to those cones' registers and to the     73 (321          (not kept)
registers within 10 ps of the latest or earliest    registers)
clock arrival
=================================================== ================ =============

The plan (``flow/eco2/plan.py``), per level:

=============================================== ============ ============
Figure (run eco2-stage-7)                       ``uwd_tile`` ``hutia_uwd``
=============================================== ============ ============
Grid points with a register within 150 um       16           71
Grid points off the registers' box dropped      2            7
Groups without a flop (registers near a bank)   0            3
Groups added after placement (R14-3)            1            2
Clusters: groups, banks                         17, 2        73, 6
Spare cells (the plan's count, ``cells_added``) 391          1,629
Spare area                                      5,407 um2    22,297 um2
Worst register distance to a spare flop         196.9 um     198.9 um
Clusters with the Metal2 pad alone at an        6            14
access point (no compact place had Metal3
free above every pin)
Clusters within 1 um of a kept-clear shape      8            4
Fill cells removed under the spares             548          2,132
=============================================== ============ ============

The top's grid runs one row along each register strip of the bank channel
(y = 1,891.6 and 2,041.6 um): with rows elsewhere, the strips' registers
lay up to 242 um from a spare flop (run eco2-trial-3, section 5).

Routing (R14-2), run eco2-stage-7:

- Every existing net held as special wiring: 16,561 at the tile, 40,839
  at the top. The router connected the spare nets (95 tie nets and 2 gated
  nets at the tile, 392 and 6 at the top) with 0 violations, its top layer
  held at Metal3.
- After it, every existing net's wire was compared with the start's, shape
  by shape, supply nets included: 0 of 16,564 and 0 of 40,847 changed.
- The spare nets use Metal2, Metal3, Via1 and Via2 only (tile: 1,026 Metal2
  and 382 Metal3 segments; top: 4,120 and 1,377).

What the spare wires moved, on the stage's own extraction before and after
(functional mode):

========================================= ======================= =======================
Figure (run eco2-stage-7)                 ``uwd_tile``            ``hutia_uwd``
========================================= ======================= =======================
Worst setup slack, slow                   1.456245 -> 1.456262 ns 0.798029 -> 0.796243 ns
Worst hold slack, fast                    0.066365 -> 0.066324 ns 0.088180 -> 0.088172 ns
Largest setup change at one register      -32.2 ps                -53.9 ps
Ports' setup / hold slack, largest change +1.2 / +0.1 ps          -5.6 / +1.5 ps
                                          (``rst_n``)             (``scan_in[3]``)
Registers' mean clock arrival, slow       +0.32 ps                +0.20 ps
Largest clock arrival change              +6.3 ps                 +10.7 ps
========================================= ======================= =======================

A register far from the worst paths can lose tens of picoseconds where a
tie wire runs beside its path's nets; the kept-clear nets hold the figures
that the targets bound.

3 Frozen figures and masks
==========================

From the sign-off command's ``[frozen]`` check and goals (runs
eco2-tile-record-2 and eco2-top-record-2):

===================================== ============ ============= ========================
Figure                                ``uwd_tile`` ``hutia_uwd`` Bound
===================================== ============ ============= ========================
``cells_added``                       391          1,629         the plan's count
``cells_removed``                     0            0             0
``cells_moved``                       0            0             0
``cells_resized``                     0            0             (not bound)
``nets_rerouted``                     97           398           (not bound)
===================================== ============ ============= ========================

``[frozen]`` keeps ports, pins, pin order, outline, placement, the clock tree
and the netlist, with ``except`` only ``spare_*``; ``layers`` holds Via3,
Metal4, Via4 and Metal5 at the tile and also TopVia1, TopMetal1, TopVia2 and
TopMetal2 at the top: all pass. ``nets_rerouted`` equals the count of spare
nets at each level: no existing net was rerouted. The sign-off's Metal4 and
Metal5 wire lengths are release 1.3's to the micron (top 609,543.01 and
1,120,540.275 um). The base layers change where the spare cells stand.

4 Before and after
==================

Release 1.3's figures are those of runs record-1.3, clean-signoff-7 and
eco1-own-3; release 1.4's come from runs eco2-tile-record-2 and
eco2-top-record-2 and from the project's reports on its layouts (run
eco2-own-2: ``make own-checks-eco2``).

=============================================== ====================== ======================
Figure                                          Release 1.3            Release 1.4
=============================================== ====================== ======================
``power_mw``, workload, typical, tiles included 58.463 mW              58.477 mW
Top placed cells without fill (at most 42,500)  40,776                 42,405 (spares 1,629)
Tile cells without fill                         16,504                 16,895 (spares 391)
Tile sign-off setup / hold                      +1.39368 / +0.05688 ns +1.39346 / +0.05695 ns
Top sign-off setup / hold                       +0.23751 / +0.07304 ns +0.23580 / +0.07304 ns
Flat, func, slow: setup / hold                  +0.252 / +0.280 ns     +0.250 / +0.280 ns
Flat, func, fast: setup / hold                  +2.479 / +0.074 ns     +2.479 / +0.074 ns
Flat, shift, slow: setup / hold                 +0.599 / +0.294 ns     +0.598 / +0.294 ns
Flat, shift, fast: setup / hold                 +5.110 / +0.095 ns     +5.110 / +0.095 ns
Insertion delay / skew, slow, flat              4.121 / 0.421 ns       4.122 / 0.421 ns
Top flops' mean arrival, slow, flat             3.880 ns               3.880 ns (+0.000)
Scan chains 4 / 5 / 6 / 7 (flops)               3,175 / 3,275 /        the same
                                                3,255 / 87
Tile chains (flops each)                        1,893                  1,893
Slice report (tile registers)                   1,600, 0 moved         1,600, 0 moved
Static IR drop, VDD, top / tile                 0.0790% / 0.0288%      0.0810% / 0.0287%
=============================================== ====================== ======================

Every timing figure moved by 2 ps or less, within the 5 ps target. The
top's static IR drop rose by 0.024 mV (0.948 to 0.972 mV, limit 1.5%): its
worst node stands at (1,533, 1,898) um in the bank channel's lower register
strip, where spare groups stand (run eco2-trial-4 had 0.965 mV there, with
groups g53 and g71 beside it); the tile's fell by 0.001 mV. The target
asks for the IR drop unchanged; this figure is not, and is listed in
section 7.

The hand-off comparison against release 1.3's set (run handoff-1.4, rules
of release 1.4):

=============================== ======================================================
Item                            Release 1.4 against release 1.3
=============================== ======================================================
Top pins (LEF)                  192 against 192, 247 shapes: same names, order,
                                directions, uses, shapes and outline
Top netlist ports               22 against 22, the same order
Top LEF abstract                identical, line for line (3,339 lines)
Tile LEF                        identical, byte for byte
``clk`` top flops' mean         slow 3.880 ns (+0.000), fast 1.652 ns (+0.000)
Liberty arcs, tile              largest +1.47 ps (``scan_en`` setup, slow); 2 of
                                1,068 over 1 ps (``scan_en`` setup rise and fall)
Liberty arcs, top               largest +5.70 ps (``scan_in[3]`` setup, slow); 18 of
                                1,143 over 1 ps: ``scan_in[3]`` setup and hold (up to
                                5.7 ps), ``apb_prdata[12]`` clock to output (3.0 ps),
                                ``presetn`` setup (2.8 ps), ``clk`` minimum period
                                (2.0 ps), ``scan_en`` setup (1.8 ps)
Spare maps                      tile 19 clusters (2 banks), top 79 (6 banks), new
=============================== ======================================================

The comparison fails on the Liberty arcs, as the target asks them within
1 ps; every other item passes (section 7).

5 Trials of the spare stage
===========================

Each trial ran the stage into the build or a scratch folder and was judged
there; the tile's Liberty arcs were judged by the hand-off comparison's
rules on views written from the trial's database. The trials decided the
stage's rules.

============== ============================================ ===================================================
Run            Setting                                      Result
============== ============================================ ===================================================
eco2-trial-1   Sites checked for a free Metal2 pad only;    Top: 3 routing violations, pins walled in by
               clusters packed at their grid point          existing Metal2 and Metal3 (``u_cfg``); bank
                                                            ``b1`` spread over 280 x 160 um
eco2-trial-2   Metal3 pad required above each access point; Tile: sign-off setup 1.39368 -> 1.3876 ns (-6.1
               anchors by free area and packing tries;      ps), tie wires beside ``remap3102``'s net (+0.48
               kept clear: ports and nets under 100 ps      fF) on a path 3 ps from the worst; top: 352 spare
                                                            cells in placement blockages (legal check)
eco2-trial-3   Kept clear also: nets within 100 ps of the   The bank channel's registers up to 242 um from a
               worst setup slack and 1 um round a           spare flop; groups added for them spread over both
               cluster's box; blockages taken               strips, 1,801 cells (over the budget)
eco2-trial-4   Grid rows along the channel's strips; the    SIGNOFF PASS at both levels (top setup -1.4 ps,
               Metal2 pad alone where no compact place had  hold 0.0 ps); Liberty arcs over 1 ps: tile 185 of
               Metal3 free; flop left out of a group whose  1,068 (largest +6.69 ps, ``out_diff_i[9]`` clock
               registers lie within 180 um of a bank flop   to output), top 28 of 1,143 (+4.99 ps,
                                                            ``scan_in[3]`` setup)
eco2-trial-5   Both levels keep clear of the ports' cones   Tile arcs: 23 over 1 ps; top: the stage's worst
                                                            setup -10.9 ps, one register -118 ps (a tie wire
                                                            added 5.4 fF to a weakly driven ``u_ring`` read
                                                            net)
eco2-trial-6   Both levels: cones, their registers' clocks, Tile arcs: 2 over 1 ps (``scan_en`` setup +1.47
               the clock-extreme registers, slack from the  ps, ``rst_n`` recovery -1.33 ps); top sign-off
               release sign-off parasitics                  setup 0.2375 -> 0.1991 ns (-38.5 ps, run
                                                            eco2-slack-6, ``--only slack``): not taken at
                                                            the top
eco2-trial-7   Tile: ties by proximity (20 um), then also   ``scan_en`` setup +8.43 and +7.98 ps: a tie wire
               a spacing rule of three times the layers'    near the ``scan_en`` tree's worst branch; the
               own on the spare nets                        spacing rule leaves about 1 fF on nets nearby
eco2-trial-8   Tile: ``scan_en``'s cone, or its two worst   No site within 200 um of the registers at the
               paths, kept clear too                        tile's north-east edge (coverage fails)
eco2-stage-7   The tile as trial 6, the top as trial 4; the Both levels: 0 violations, 0 existing nets
               router's top layer held at Metal3 (a trial   changed, every register within 200 um; tile
               had lifted one wire to Metal4, which the     arcs 2 over 1 ps; top 1,629 cells (42,405
               stage's own check refused)                   placed); SIGNOFF PASS (section 4)
============== ============================================ ===================================================

6 Verification
==============

- ``equiv`` and ``rtl`` at both levels (runs eco2-tile-record-2 and
  eco2-top-record-2): the tile against its synthesis and its RTL, the top
  against revision 0x02's synthesis and its patched RTL; every spare cell is
  outside both, tied and unobserved.
- Bench and gate simulation on the eco2 netlists: tile 15 and 24 items, top
  16 and 24 items, all pass (same runs).
- Scan flush of every chain, 0 wrong bits; the 118 (top) and 33 (tile, each
  copy) spare flops stand on no chain, which the flush reports (run
  eco2-own-2). Four-state on the top netlist: 482 checks, 0 unknown, and
  its bad input fails. Trees check: reset 8,135 sinks, ``scan_en`` 9,807,
  both pass. Cell classes: the spares are their own class. Slice report:
  1,600 registers, 0 moved.
- Spare check (``make eco2-spare-check-LEVEL``) on both final DEFs and
  netlists, PASS; its 11 bad inputs at each level each fail with their line
  (``make eco2-spare-check-LEVEL-bad``, run eco2-own-2).
- The kit's extra DRC rules on the eco2 top's GDS, once: 862 rules, 0
  markers (run eco2-extra-drc-1, 57 minutes, excerpt
  ``runs/excerpts/hutia_uwd_eco2_extra_drc.txt``).
- Revision 0x02's default mutant draw: the new case preset/wrap catches
  mutant 96, and the draw catches 30 of 30 and 20 of 20 (run m96-draw12).
- The second draw's mutant 101 of release 1.2: the formal task
  ``live live7`` ended PASS in 6,641 s under the 14,400 s limit (run
  live7-14400, *Second mutant draw of release 1.2*, section 4).

7 What failed or went unchecked
===============================

- The Liberty arcs of the hand-off are not all within 1 ps of release
  1.3's (section 4 gives the figures). At the tile, the arcs of ``scan_en``
  and ``rst_n`` moved by up to 1.5 ps in the stage's trials: the
  ``scan_en`` tree reaches every flop, and keeping clear of its cone or of
  its worst branches left no site within 200 um of some registers (run
  eco2-trial-8). At the top, the port cones are not kept clear: with them
  the sign-off setup slack fell by 39 ps (run eco2-trial-6). Three
  attempts (trials 5, 6 and 7) did not meet the target; it stays open with
  its best figure.
- The top's static IR drop rose by 0.024 mV (0.948 to 0.972 mV; limit
  1.5%), where the target asks for it unchanged (section 4).
- A register far from the worst paths can lose up to 54 ps of setup slack
  on the stage's extraction where a tie wire runs beside its path; every
  such register keeps more slack than the worst path, which moved by
  1.7 ps.
- The runs of eco2-trial-2 and eco2-trial-4 failed or were superseded as
  section 5 says.
- Release 1.2's RTL-against-placed-netlist proof with free registers still
  ends with no answer; the levels are proved by the sign-off command's
  ``equiv`` and ``rtl`` checks.
- Metal density and fill were not run on the top; the tile's second-draw
  survivors 2, 91, 96 and 103 were not studied.
