.. ==========================================================================
.. release_1_2.rst  --  release 1.2 of Hutia-UWD
.. ==========================================================================

========================
Release 1.2 of Hutia-UWD
========================

Release 1.2 is commit a5a2b59. It recovers power and cells at the top from
the causes that the record *Power and cells of the top at release 1.0*
measured, with the function unchanged and every limit of release 1.1 met
(*Hutia-UWD burst preamble correlator*, section 16; *Hutia-UWD
architecture*, section *Release 1.2*). The RTL is frozen again at commit
4d7d3bb, with this record as the reason for the change. The tile is that of
release 1.0: its final DEF is byte for byte release 1.1's (SHA-256
1f73c4c1...).

1 Runs
======

Run clean-signoff-5: ``make signoff`` in a fresh clone of commit e3fe88f
beside the specification's lock, with an empty build folder (2026-12-25, 24
minutes). It built both levels from the RTL to GDS and ran the sign-off
command on each, the project's own checks and every bad-input target. The
tile gave SIGNOFF PASS (29 checks, ``lock`` included). The top passed 30
checks and failed ``record`` alone, since its figures moved (section 3);
make ended with status 2 for that reason only. In the same clone:

- run record-1.2: ``signoff run signoff/hutia_uwd.toml -j 8 --record``, which
  wrote the top's figures to runs/signoff.csv: ``SIGNOFF PASS hutia_uwd: 30
  passed; not applicable: frozen, rebuilt, faults, record``. The renewed
  file is commit a5a2b59, whose design files equal e3fe88f's;
- run release-1.2, with the renewed record, tile first:

::

    signoff run signoff/uwd_tile.toml -j 8 --release
    signoff run signoff/hutia_uwd.toml -j 8 --release

=========== ========================================================================= ========
Level       Verdict (run release-1.2)                                                 Time
=========== ========================================================================= ========
uwd_tile    SIGNOFF PASS uwd_tile: 29 passed; not applicable: frozen, macros,          4 min
            rebuilt, levels, faults
hutia_uwd   SIGNOFF PASS hutia_uwd: 31 passed; not applicable: frozen, rebuilt,        14 min
            faults
=========== ========================================================================= ========

- run clean-signoff-6: ``make signoff`` in a fresh clone of commit d50170f
  (the release's design files and record, with this record's documents)
  beside the lock, 24 minutes, make status 0: ``SIGNOFF PASS uwd_tile: 29
  passed`` and ``SIGNOFF PASS hutia_uwd: 31 passed; not applicable: frozen,
  rebuilt, faults``, every own check and the 12 bad-input targets passing;
  both final DEFs equal those of run clean-signoff-5 (top SHA-256
  e09b8ba7...);
- run handoff-1.2: ``make handoff`` in the clone of run clean-signoff-5 (51 s; its manifest names commit e3fe88f with the record of a5a2b59 and both release verdicts, excerpt ``runs/excerpts/handoff_manifest.txt``).

``signoff/pending`` is empty. ``lock`` passed at both levels (3 of 3
items): the testbench, its cases and the limits are the specification's.

2 Counts before the changes, against the measured cells
=======================================================

Run recovery-counts-1 (``make recovery-counts`` on release 1.1's build,
excerpt ``runs/excerpts/recovery_counts.txt``) counted what each change
removes and adds, before any change was made. The measured column is the
top's cells by class in run clean-signoff-5 (``make cell-classes``).

=================================== ================ ============ ==================================
Change                              Counted removed  Counted      Measured (class: release 1.1 to
                                    / added          total after  1.2)
=================================== ================ ============ ==================================
1 Clock gates on quiet registers    -219 / +29       44,667       synthesis 28,535 to 28,278 cells
2 Band-wide gates split, leaf trees at most -569/+72 44,170       clock tree 3,125 to 2,682
3 Reset and ``scan_en`` trees       -4,205 / +2,544  42,509       4,202 to 2,621 (repair on the two
                                                                  nets, scan hook, trees)
4 Shared tie cells (a reserve)      -1,907 / +656    41,258       tie cells 1,907 to 427
All                                                               44,857 to 40,178
=================================== ================ ============ ==================================

The target of 42,500 is met with a margin of 2,322 cells. The counts gave
a margin of -9 cells without the ties; the measured layout also took 848 fewer
hold cells (1,747 to 899) and 3,590 fewer timing repair buffers (8,037 to
4,447: the 3,222 on the reset and ``scan_en`` nets, and less setup repair).

Cells by class, top, placed without fill (run clean-signoff-5 against
release 1.1's run clean-signoff-3):

================================ ============ ============
Class                            Release 1.1  Release 1.2
================================ ============ ============
Logic from synthesis             27,287       26,870
Logic rebuilt by setup repair    493          938
Timing repair buffers            8,037        4,447
Hold buffers and delay cells     1,747        899
Clock tree                       3,125        2,682
Reset tree                       0            1,190
Scan enable tree, chain outputs  980          1,431
Hook buffers                     444          444
Antenna diodes                   837          850
Tie cells                        1,907        427
Total                            44,857       40,178
================================ ============ ============

3 Before and after
==================

Release 1.1's figures are those of runs clean-signoff-3 and release-1.1;
release 1.2's of runs clean-signoff-5, record-1.2 and release-1.2, and of
the project's reports on the same layouts.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
Power on the workload (goal 60.0)   65.90 mW              58.30 mW
Top placed cells (target 42,500)    44,857                40,178
Top standard-cell area              1,024,515 um2         938,615 um2
Setup / hold, func, slow            +0.207 / +0.268 ns    +0.238 / +0.275 ns
Setup / hold, func, typical         +1.833 / +0.169 ns    +1.956 / +0.158 ns
Setup / hold, func, fast            +2.427 / +0.093 ns    +2.502 / +0.073 ns
Setup / hold, shift, slow           +1.021 / +0.268 ns    +2.285 / +0.292 ns
Setup / hold, shift, typical        +3.525 / +0.169 ns    +4.437 / +0.173 ns
Setup / hold, shift, fast           +4.894 / +0.094 ns    +5.593 / +0.094 ns
Flat insertion delay, slow (4.4)    4.182 ns              4.121 ns
Flat skew, slow (0.7)               0.479 ns              0.421 ns
Top flops' mean arrival, slow       3.874 ns              3.874 ns
``pclk`` mean arrival, slow         0.580 ns              0.818 ns
Static IR drop, top (1.5%)          0.107%                0.079%
Die area (goal 7,152,000 um2)       7,151,009 um2         7,151,009 um2
Logic cells, all levels             86,308                86,171
Tile: setup / hold / IR / power     +1.394 / +0.057 ns,   the same
                                    0.029%, 9.72 mW
=================================== ===================== =====================

Why each moved figure moved:

- Power: the clock gates take the quiet registers' clock pins off the clock
  (``u_cfg``'s registers from 2.04 to about 0.13 mW), and the leaf trees,
  built without ``sg13g2_buf_16`` and without a buffer distance, take 2,682
  cells instead of 3,125 and no links to balance the band-wide gates.
- Cells and area: section 2.
- Setup: the repair's paths changed with the netlist; the worst paths are
  the peak products, as before. Shift setup rose since the scan enable
  reaches the flops through the planned tree.
- Hold: the worst hold is the write word into the SRAMs (``write_data_east``
  to ``A_DIN``, +0.073 ns at the fast corner); the flow's hold margin of
  0.1 ns is 0.027 ns above it after extraction.
- Clock: the freed delay went back at the trunk root (four delay cells and
  the root's and feed's sizes by trial), so the top flops' mean stayed at
  3.874 ns; insertion and skew fell with the shorter gated trees.
- ``pclk``: its tree is built with the leaf trees' settings, no inverters
  and no buffer distance; its mean arrival is 0.238 ns later (integration
  notes, section 6). The APB budgets keep over 9 ns of margin.
- IR drop: 7.6 mW less current in the top.

Clock-gating checks and the reset. The flat timing of the same layouts
(``make flat-timing``, files ``build/flat/reports/timing_MODE_CORNER.txt``,
excerpt ``runs/excerpts/hutia_uwd_flat_timing.txt``) lists the setup and
hold at the ``GATE`` pin of each of the top's 201 clock gates: worst setup
+1.010 ns and hold +0.909 ns at the slow corner, +2.491 / +0.334 ns at the
fast corner (func). The clk reset from its synchroniser has recovery slack
+2.791 ns (slow) and +5.496 ns (fast), and removal slack +2.027 ns (slow)
and +0.724 ns (fast), over all 17,184 ``RESET_B`` pins, tiles included.

4 Power by unit and class
=========================

``make power-breakdown`` on the release databases (run power-breakdown-2,
excerpt ``runs/excerpts/power_breakdown_1_2.txt``):

Top, by unit (power in mW; a tile row adds the tile's own 9.716 mW):

================ ====== ====== ======== ========
Unit             Cells  Power  Release  Release
                               1.2      1.1
================ ====== ====== ======== ========
four tiles       1,067  39.084          39.186
``u_ingest``     5,133  4.391           4.459
``u_ring``       3,069  4.497           5.097
``u_peak``       9,624  3.784           4.728
``u_sched``      5,555  1.938           2.638
``u_queue``      2,776  1.355           1.941
``u_cfg``        2,475  0.390           2.807
``u_context``    723    0.386           0.441
``u_cordic``     6,417  0.291           0.272
``u_report``     1,850  0.248           0.192
``u_apb``        477    0.232           0.231
shared trees     988    1.689           3.841
others           22     0.018           0.066
total            40,178 58.304          65.899
================ ====== ====== ======== ========

Top's own instances, by class:

============================== ======= ========= ===========
Class                          Cells   Power     Release 1.1
============================== ======= ========= ===========
Registers                      9,612   9.129 mW  11.490 mW
Clock gates                    201     0.442 mW  0.405 mW
Logic and rebuilt logic        17,995  0.842 mW  0.834 mW
Clock tree                     2,682   5.644 mW  10.855 mW
Repair buffers                 4,447   1.524 mW  1.523 mW
Hold cells                     899     0.063 mW  0.127 mW
Reset and scan enable trees    2,621   0.002 mW  0.000 mW
Hook buffers                   444     0.166 mW  0.171 mW
SRAMs (macros)                 8       1.626 mW  1.627 mW
Total                                  19.438 mW 27.033 mW
============================== ======= ========= ===========

The clock network (top and tiles: trees, gates, register clock pins) takes
27.240 mW, 46.7% of the total (release 1.1: 34.833 mW, 52.9%); the top's
register clock pins take 4.560 mW (6.979 mW). The tiles are unchanged.

5 Verification of the changed design
====================================

=========================================== ==================================================
Check                                       Result (run)
=========================================== ==================================================
Locked bench on the RTL                     16 of 16 items, 12 runs (release-1.2)
Bench on both netlists (gatesim)            24 of 24 items (release-1.2)
Coverage                                    lines 99.237% (910 of 917), branches 98.071%
                                            (305 of 311) (release-1.2)
Mutants, top                                all 29 of 30, control 19 of 20; survivors 4, 110
Mutants, tile                               all 30 of 30, control 18 of 20; survivors 105, 106
Equivalence, sign-off (netlists)            equiv 6 of 6 items; rtl 7 of 7 items, 43 of 31,579
                                            points by 20,000 random cycles (release-1.2)
Placed top against synthesized netlist      EQUIVALENT, register by register (clean-signoff-5)
Placed tile against RTL                     EQUIVALENT (clean-signoff-5)
Placed top against RTL, registers free      no answer (exit 2), a listed miss
Each changed unit against release 1.1's RTL EQUIVALENT, exit 0, synthesized netlists of the new RTL
                                            against release 1.1's reference (clone run
                                            before the landing-register split)
Scan flush, every chain, both levels        0 wrong bits (clean-signoff-5)
Four-state check                            pass (clean-signoff-5)
Flat timing                                 pass at both corners and modes (clean-signoff-5)
Reset and scan_en trees                     no foreign buffer, within the limits
                                            (``make hutia_uwd-trees``, clean-signoff-5)
Bad inputs                                  12 targets, each failing as it must
Formal, mutant 4 (``make formal``)          ``peak land`` PASS 5 s, ``peak outputs`` PASS 909 s;
                                            ``peak land_bad``, ``peak land_free`` FAIL as they
                                            must (2026-12-25)
=========================================== ==================================================

Mutant 27 (the tile's ``profile_mask[14]`` stuck at 0) survived until the
bench case ``masked14`` (commit e3fe88f) caught it. Mutant 4 of the top
(``u_peak.land_tile[0].diff_q`` without its reset) survives the bench, and is proved unable to change an output of ``uwd_peak``
(*Hutia-UWD formal checks*, section 8.1: tasks ``peak land`` and ``peak
outputs`` PASS in 5 s and 909 s, the broken copies fail as they must),
under the RTL assertion ``a_tile_latency``, which every bench run checks.
Mutant 110 is proved unable to change an output (``sched restart``), as are
tile mutants 105 and 106 (*Hutia-UWD formal checks*, section 5).

6 What failed or went unchecked
===============================

- ``make signoff`` of run clean-signoff-4 (commit 4d7d3bb) failed the
  electrical check: the tap build left three clock nets with 9 to 16 loads.
  The clock hook now splits such nets (commit d343385).
- The top's RTL-against-placed proof with free registers ends with no answer
  since the queue and peak changes (each alone; the cfg, sched and context
  changes alone pass). The top is proved in two steps; in the second, the
  sign-off command's rtl check, 43 compare points of ``u_peak``'s partial
  products rest on random simulation, not a proof.
- The kit's extra DRC rules, density and metal fill at the top: not run.
- Power is the typical corner on the workload; the tiles count with
  ``u_tile0``'s activity.
- The second mutant draw (``--seed 2``, a run outside the release) fails
  both this RTL (24 of 30, 13 of 20) and release 1.1's (25 of 30, 14 of 20);
  survivor 4 of that draw, the inverted clock of ``u_preset_carriers_gate``,
  changes no output by reasoning (its register is read only with the strobe
  a cycle later), with no proof.

7 Runs of this release
======================

The runs that decided something, in the order made (the table of runs has a
row for each). Slack is the flow's own extraction where no sign-off ran.

- recovery-counts-1: the counts of section 2.
- r12-tree-a: release 1.1's netlist with the buffer list and the cluster
  diameter. Built in two calls, the tap build resized 3,849 gated-tree cells
  to ``sg13g2_buf_16`` whatever list it had; built in one call, the top's
  flops arrived from 2.4 to 5.0 ns. Kept as built between the calls: clock
  tree power estimate 11.30 to 9.28 mW, placed cells 44,768.
- r12-ties: shared tie cells, 43,406 cells.
- r12-trees: the placed reset and ``scan_en`` trees, 42,528 cells.
- r12-rtl-1: the gated RTL, a buffer distance of 151 um: 43,111 cells and
  1,133 single-fanout clock links; the sign-off command's power check gave
  60.698 mW.
- r12-rtl-2: no buffer distance: 40,645 cells, 58.574 mW.
- top-r12-signoff-1: a whole sign-off of the top in the build folder: 29
  checks passed; ``levels`` failed (the tile's report older than the RTL)
  and ``record``.
- equiv-bisect: the top's free-register equivalence with one changed unit at
  a time: cfg, sched and context pass, queue and peak end with no answer.
- clean-signoff-4 (commit 4d7d3bb): the electrical check failed on three
  clock nets of 9 to 16 loads, and the bad case of the mean arrival broke on
  its quoting; both fixed in commit d343385.
- r12-early-2: electrical and slack on the fixed tree, both pass.
- clean-signoff-5, record-1.2, release-1.2, power-breakdown-2, handoff-1.2:
  sections 1 to 4.
