.. ==========================================================================
.. release_1_3.rst  --  release 1.3 of Hutia-UWD
.. ==========================================================================

========================
Release 1.3 of Hutia-UWD
========================

Release 1.3 is revision 0x02 of the block: one detection rule more, a
per-profile energy floor (*Hutia-UWD burst preamble correlator*, section
19), made as an ECO on the routed release 1.2 top (*Hutia-UWD
architecture*, section *Release 1.3*). Release 1.2's RTL and scripts stay
frozen, and ``make`` rebuilds its top with the same final DEF (SHA-256
e09b8ba7...); the revision lives in the patches of ``eco/eco1/`` and in the
ECO stage ``flow/hutia_uwd_eco1/eco.tcl``. The tile does not change: its
final DEF is release 1.1's (SHA-256 1f73c4c1...).

Release 1.3 is commit c8c8fec, built and signed off from a fresh clone
(section 1); the documents of the release follow it. One make file changed
after it: the synthesis command of the ECO's terms moved into ``tools/eco.mk``
(commit 61870a8); the terms' netlist, the ECO stage's inputs and the final
DEF (SHA-256 2aa9d7f2...) came out the same.

1 Runs
======

Run clean-signoff-7: ``make signoff`` in a fresh clone of commit c8c8fec
beside the specification's lock, with an empty build folder (2026-12-25,
30 minutes, status 0). It built the tile, release 1.2's top and the ECO
from the RTL to GDS, ran the sign-off command on each, the project's own
checks on the top and on the ECO, and every bad-input target (39 lines
"failed as it must"). Release 1.2's final DEF came out byte for byte
(SHA-256 e09b8ba7...), and the ECO's equals that of run record-1.3
(2aa9d7f2...). In the same clone:

- run release-1.3, tile first (3, 11 and 11 minutes):

::

    signoff run signoff/uwd_tile.toml -j 8 --release
    signoff run signoff/hutia_uwd.toml -j 8 --release
    signoff run signoff/hutia_uwd_eco1.toml -j 8 --release

================ ========================================================================= ====================
Configuration    Verdict (run release-1.3; the same in run clean-signoff-7)                Sign-off setup/hold
================ ========================================================================= ====================
uwd_tile         SIGNOFF PASS uwd_tile: 29 passed; not applicable: frozen, macros,          +1.394 / +0.057 ns
                 rebuilt, levels, faults
hutia_uwd        SIGNOFF PASS hutia_uwd: 31 passed; not applicable: frozen, rebuilt,        +0.238 / +0.073 ns
                 faults
hutia_uwd-eco1   SIGNOFF PASS hutia_uwd-eco1: 32 passed; not applicable: rebuilt, faults    +0.238 / +0.073 ns
================ ========================================================================= ====================

- run handoff-1.3: ``make handoff`` (39 s) after release 1.2's set into a
  folder of its own (``HANDOFF_CONFIG=hutia_uwd``, 35 s), then ``make
  handoff-compare`` (15 s): PASS, 0 failures (*Hutia-UWD integration
  notes*, section 12).

Run record-1.3, before it, wrote the ECO's 15 rows to ``runs/signoff.csv``
(``signoff run signoff/hutia_uwd_eco1.toml -j 8 --record``: SIGNOFF PASS,
31 checks), committed as 0c694fc, so that ``record`` passes on a first clean
checkout (R13-6). ``lock`` passed in every configuration.
No sign-off item is pending (there is no ``signoff/pending``). Excerpts of run clean-signoff-7 are in
``runs/excerpts/`` (``hutia_uwd_eco1_*.txt`` and ``eco1_*.txt`` for the
ECO), and ``doc/pictures/hutia_uwd_eco1_cells.png`` shows the ECO's cells
among release 1.2's (``make hutia_uwd_eco1-picture``: grey release 1.2's,
red the terms, yellow the clock buffers, cyan the sub-trees, green repair
buffers).

2 The ECO stage
===============

The stage runs in ``make hutia_uwd_eco1-final`` on release 1.2's
``6_final.odb`` (about 40 s on 6 threads). It repeats: run clean-signoff-7
gave the same final DEF as the working build. Its report is excerpted in
``runs/excerpts/eco1_report.txt``. Before any change it found:

- Cells that get a new input (22, none left without a load, which the stage
  checks): the D inputs of ``u_cfg.xfer_rdata[19:0]`` (the floor's read leg,
  and ``ID[15:8]`` = 0x02 on bits 8 and 9), the D input of
  ``u_peak.detect_3`` (E >= floor), and input A2 of ``_27749_``, the AND of
  ``uwd_apb``'s error term, behind the NAND4 ``_27748_`` that excludes word
  7 of each profile (the stage checks both cells' masters and connection).
- Free room inside the box of each unit's cells, rows' area less the cells':
  ``u_apb`` 287,655 um2 (40%), ``u_cfg`` 73,099 um2 (43%), ``u_sched``
  195,505 um2 (41%), ``u_context`` 106,378 um2 (44%), ``u_peak`` 386,171
  um2 (41%).
- Where the new gates hang (R13-3): each on a band leaf net of its unit with
  room for a load, tried by measured arrival (12 nets, each with 1 to 3 root
  buffers); the 9 gates hang on 7 nets (``clknet_leaf_6``, ``_8``, ``_9``,
  ``_11`` of ``clk_band_c1_n``; ``clknet_leaf_23``, ``_24``, ``_26`` of
  ``clk_band_c1_s``), which carry 2 to 8 loads after.
- Reset and ``scan_en`` (R13-2): 180 new ``RESET_B`` pins and 189 new
  ``SCE`` pins (180 flops and 9 gates), each under a sub-tree of 3 levels
  (27 and 28 buffers) on its tree's root buffer's output net.
- Chains: the 80 new flops of ``u_cfg`` and the 20 of ``u_sched`` join chain
  5, the 40 of ``u_context`` and the 40 of ``u_peak`` chain 6, each group
  between two flops of its unit, nearest its mean.

The stage then adds the terms' 468 cells (``uwd_eco1_terms.sv``, synthesised
alone: 180 scan flops, 9 gates, 279 logic cells), the gated trees (44
buffers), the sub-trees (55 buffers) and design and hold repair on the new
nets only (31 buffers), and routes:

- 2,878 of the 2,885 clock nets are held as special wiring while the router
  works; after it, their wires are compared shape by shape with the start's:
  the 7 tap nets of the new gates changed, no other clock net.
- The new nets keep to Metal2 and Metal3. 478 existing nets were rewired: 99
  gained or lost a pin, 379 moved aside for the new wires (listed in
  ``runs/excerpts/eco1_rerouted.txt``).
- Detailed routing ended with 0 violations and 0 wiring faults.

3 Frozen figures and masks
==========================

From the sign-off command's ``[frozen]`` check and goals (run record-1.3):

===================================== ======== ================
Figure                                ECO      Bound
===================================== ======== ================
``cells_added``                       598      at most 1,000
``cells_removed``                     0        0
``cells_moved``                       0        0
``cells_resized``                     0        (not bound)
``nets_rerouted``                     1,075    (not bound)
===================================== ======== ================

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock
tree; all pass, the clock tree with the new cells' clock connections listed
under ``except`` (233 changes allowed; every pattern matches a change). The
``nets_rerouted`` figure counts the new nets with the 478 rewired ones.

Masks, from the two final DEFs' wiring (a count of segments and vias per
layer): Metal1 to Metal5 and Via1 to Via4 change (new and rewired nets;
Metal4 and Metal5 only on nets that moved aside); TopMetal1, TopMetal2 and
their vias do not. The base layers change where the new cells stand and
the fill around them was placed again (the fill is outside ``[frozen]``).

4 Before and after
==================

Release 1.2's figures are those of runs clean-signoff-5 and record-1.2;
the ECO's come from run record-1.3 and from the project's reports on its
layout (run eco1-own-3: ``make own-checks-eco1``).

=============================================== ====================== ======================
Figure                                          Release 1.2            Release 1.3 (ECO)
=============================================== ====================== ======================
``power_mw``, workload, typical, tiles included 58.304 mW              58.463 mW
Top placed cells without fill (at most 42,500)  40,178                 40,776
  logic from synthesis / added by the ECO       26,870 / 0             26,870 / 468
  timing repair / hold buffers                  4,447 / 899            4,478 / 899
  clock tree                                    2,682                  2,726
  reset tree / scan enable tree                 1,190 / 1,431          1,217 / 1,459
Sign-off setup / hold (tiles by their views)    +0.238 / +0.073 ns     +0.238 / +0.073 ns
Flat, func, slow: setup / hold                  +0.252 / +0.280 ns     +0.252 / +0.280 ns
Flat, func, fast: setup / hold                  +2.480 / +0.073 ns     +2.479 / +0.074 ns
Flat, shift, slow: setup / hold                 +2.285 / +0.295 ns     +0.599 / +0.294 ns
Flat, shift, fast: setup / hold                 +5.594 / +0.095 ns     +5.110 / +0.095 ns
Clock gates (clock-gating setup / hold, slow)   201, +1.010 / +0.909   210, +1.007 / +0.926
clk reset recovery / removal, slow              +2.791 / +2.027 ns     +2.717 / +2.089 ns
clk reset recovery / removal, fast              +5.496 / +0.724 ns     +5.470 / +0.741 ns
Insertion delay / skew, slow, flat              4.121 / 0.421 ns       4.121 / 0.421 ns
Top flops' mean arrival, slow, flat             3.874 ns               3.880 ns (+6 ps)
New flops' arrival, slow, flat                  none                   3.835 to 3.966 ns
Scan chains 4 / 5 / 6 / 7 (flops)               3,175 / 3,175 /        3,175 / 3,275 /
                                                3,175 / 87             3,255 / 87
Tile chains 0 to 3 (flops each)                 1,893                  1,893
Static IR drop, VDD / VSS                       0.079% / (no record)   0.079% / 0.070%
=============================================== ====================== ======================

- The shift mode's worst setup path is the floor's read leg (``u_apb``'s
  address register to ``xfer_rdata``), under the constraints' 7.5 ns
  ``set_max_delay`` from ``pclk`` to ``clk``; the terms were synthesised
  with that budget (``uwd_eco1_terms.sdc``). Without it, the leg met the
  bound by 0.114 ns in both modes (run eco1-trial-8).
- The new flops' window is held by the clock latency report (``--within``,
  which fails outside; its bad input, a window ending at 3.75 ns, fails).

5 Trials of the ECO stage
=========================

Each trial ran the stage into a scratch folder on release 1.2's database
and was judged there: its clock nets' wires against the start's, and the
clk flops' late arrivals at the slow corner on wires extracted in the same
session, before and after (the stage's own report does both now). The
trials decided the settings that ``flow/hutia_uwd_eco1.mk`` gives it.

============== ============================================ ===================================================
Run            Setting                                      Result
============== ============================================ ===================================================
eco1-trial-1   Clock nets not held, new nets on Metal2 to   23 of 2,885 clock nets rewired: 7 taps and 16
               Metal5                                       others that the router moved aside
eco1-trial-2   Clock nets held as special wiring, new nets  Only the taps rewired, 12 new-cell pins without
               on Metal2 to Metal5                          access first (cured by keeping new cells off the
                                                            clock wires' Metal1 and Metal2); mean arrival
                                                            +25.5 ps: new wires beside the clock feeds and band
                                                            trees (``clk_feed_2`` 0.0434 to 0.0511 pF)
eco1-trial-3   Held; new nets on Metal2 and Metal3          Mean +6.2 ps; 464 nets moved aside
eco1-trial-4   Not held; new nets on Metal2 and Metal3      Mean +5.0 ps, but 29 clock nets rewired
eco1-trial-5   Held; Metal2 and Metal3; a spacing rule of   Mean +74.9 ps, 4,888 nets moved aside (three
               three times the layers' own on the new nets  times on Metal2 to Metal5: +63.6 ps; two times:
                                                            +84.1 ps); not taken
eco1-trial-8   The terms synthesised with budgets at their  The read leg's slack on extracted wires 0.648 to
               ports (4.0 ns for their logic)               1.168 ns; on the flat timing it had met the
                                                            7.5 ns bound by 0.114 ns
============== ============================================ ===================================================

Two more corrections followed from the first full sign-off and the
hand-off comparison:

- Design and hold repair first reached existing nets, whose wires the
  placement estimate misjudges: 32 hold buffers stood up to 1,500 um from
  the ECO's cells. Every existing net without a new cell on it is now held
  for the repairs; they add 31 buffers, all on new nets.
- The ``scan_en`` sub-tree hung on the port's net raised the port's load
  from 12.3 fF to 197.2 fF and changed its antenna figures in the LEF
  (hand-off comparison of run eco1-full-1's layout). Both sub-trees now hang
  on their tree's root buffer.

6 Verification of revision 0x02
===============================

- Patched bench, 12 runs, on the patched RTL: 16 of 16 items (runs
  record-1.3 and eco1-function-3); on the ECO's netlist: ``gatesim`` 24 of
  24 (run record-1.3).
- ``equiv`` of the ECO's netlist against the patched RTL's synthesis: 6 of
  6; ``rtl`` against the patched RTL: 7 of 7, with 43 of 32,119 compare
  points (``u_peak``'s partial products) on 20,000 random cycles (run
  record-1.3).
- Floor bench (``make eco1-floor-bench``): the four floor registers read and
  written during and in the first cycle after each reset, BENCH PASS; on
  release 1.2's RTL it fails, as ``make eco1-floor-bench-bad`` requires.
- Coverage and mutants (default draw) on the patched RTL: pass (run
  record-1.3). Second draw (``--seed 2``): 25 of 30 in run eco1-draw2, with
  survivor 26 (bit 1 of the block floor stuck at 0); floor/silence then got
  its bit rounds, and run eco1-draw2-b caught 27 of 30 and 15 of 20
  (survivors 1, 6, 24 of all modules; 92, 93, 101, 102, 103 of control
  logic). Survivor 6 is release 1.2's survivor 5 (the preset carriers'
  gate clock inverted), whose proof reads units that the patch leaves
  as they are (*Second mutant draw of release 1.2*).
- Release 1.2's second draw, with the new bench run of the folder
  ``stress/``: 26 of 30 and 15 of 20, which passes (run base-draw2; the
  record *Second mutant draw of release 1.2* answers each survivor).
- On the ECO's netlist (run eco1-own-3): scan flush of every chain, 0 wrong
  bits (chains 5 and 6 with 100 and 80 flops more); four-state, 482 checks,
  0 unknown (its bad input, ``apb_pready`` held unknown, fails); trees
  check, both pass; flat timing at both corners and modes with the 210
  gates' checks and the clk reset's recovery and removal; clock latency
  report with the new flops' window; 40,776 placed cells against 42,500.
- The kit's extra DRC rules on the ECO's final GDS, once: 862 rules, 0
  markers (run eco1-extra-drc-1, 50 minutes, excerpt
  ``runs/excerpts/hutia_uwd_eco1_extra_drc.txt``).

7 What failed or went unchecked
===============================

- Runs eco1-full-1 (a layout before the last two corrections) and
  eco1-draw2 failed as section 5 and 6 say; both were answered.
- Release 1.2's top: the RTL-against-placed-netlist proof with free
  registers still ends with no answer (``make hutia_uwd-equiv-placed``); the
  ECO is proved in the sign-off command's two checks instead.
- The floor's reset accesses are played by a second bench, which the
  sign-off command runs only in coverage and mutants; make runs it on its
  own (``eco1-floor-bench``, in CI too). The patched bench's register check
  still skips word 7 of each profile; floor read-back is covered by the
  floor cases' reads.
- Mutant 96 of the default draw on the patched RTL (``carrier_enable[7]``
  in ``fresh[7]``) survives; no case presets an enabled carrier 7 with a
  run open.
- Metal density and fill were not run on the top; the extra DRC rules ran
  once, on the ECO's top.
