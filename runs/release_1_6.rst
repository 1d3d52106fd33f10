.. ==========================================================================
.. release_1_6.rst  --  release 1.6 of Hutia-UWD
.. ==========================================================================

========================
Release 1.6 of Hutia-UWD
========================

Release 1.6 makes revision 0x07 (``xfer_rdata`` without reset, ``ID[15:8]``
0x07) on release 1.5's routed top in the metal and via layers alone
(*Hutia-UWD burst preamble correlator*, section 23). No cell is added,
removed, moved or resized, fill included; every cell of the change is a
release 1.4 spare. The tile does not change. The RTL and scripts of the
earlier releases stay frozen, and ``make`` rebuilds their databases with
the same final DEFs; the stage ``eco4`` (``flow/eco4/``) starts from release
1.5's top.

1 The fault and the test that fails before the mend
===================================================

The specification's lock updated the testbench: its ``rst_n`` sweep fails a
read that ends without ``apb_pslverr`` and returns anything but the
register's value, except 0 for a read that ended after ``rst_n`` rose. On
revision 0x01's RTL (``signoff run signoff/hutia_uwd.toml --only
lock,design,bench``, run r16-bench-before, 42 s) the reset run fails with 5
errors, the first::

    ERROR at 138115.514 ns: rst_n at 66.52 ns from a read's setup phase:
    0x00000000 without apb_pslverr, register held 0x4143cd6c

The same check on revision 0x07's RTL (``make eco4-function``, run
eco4-function-2) passes 16 of 16 items, the reset run among them. The cause is given in the
specification, section 23: ``rst_n`` clears the read data that the pclk
side takes after the acknowledge that survives the reset. The acknowledge
and the view of the clk reset are the only other values that the pclk side
takes from the clk domain, each through its own synchroniser.

The lock's pending list holds the bench, gatesim and mutants rows of the six
earlier configurations while the fault stands there. Those configurations
also fail ``coverage``, which needs every run to pass and which the list
does not hold (run clean-r16-tile-1: ``SIGNOFF FAIL uwd_tile``, failed
coverage, open bench, mutants and gatesim; run r16-eco1-1: ``SIGNOFF FAIL
hutia_uwd-eco1``, failed coverage and levels, the second because the tile's
report is a FAIL). CI therefore runs coverage and
mutants on revision 0x07 (``make ci``). The lock's list has since gained
those coverage rows; section 10 gives the verdicts with it.

2 The stage
===========

Run eco4-stage-23 made the release's layout (``make hutia_uwd_eco4-stage`` on
release 1.5's final top; 1.5 minutes on 8 threads), and run eco4-stage-24
repeated it with the NOR2 listed as use ``logic_tie``: the same plan and
final DEF (674c5c00...). Its report is
``runs/excerpts/eco4_report.txt``, the plan ``runs/excerpts/eco4_plan.txt``
and the changed shapes by net ``runs/excerpts/eco4_changed_shapes.txt``.

- Reset: the 32 ``RESET_B`` pins of ``xfer_rdata`` leave 6 reset leaves for
  4 constant nets, each driven by a spare inverter whose input stays tied
  low, 8 pins each; the farthest pin lies 201 um from its inverter.
  ``reset_tree_0_363`` held only ``xfer_rdata`` flops and now drives no
  load.
- ``ID`` bit 10: a NOR2 with one input on its tie and a NAND2 of cluster
  ``g15``, at the input of bit 10's read data flop, with 'not ID'; a spare
  ``buf_8`` of ``g15`` drives the 156 um to the flop.
- Plan: 7 spares (4 constant, 2 logic, 1 repeater), 44 pins moved, 7 new
  nets. 4 nets are routed anew because their remaining wire would cover a
  leaving pin (3 reset leaves and a tie net), and 'not ID' by the settings.
  ``eco1_n_rdata_d_new_10`` keeps its shapes on Via3 and Metal4 as a stub.
- Route: 41,248 existing nets held as special wiring, 13 nets routed on
  Metal2 and Metal3; round 1 left 0 violations; 0 antenna violations.
  ``check_wiring`` and the router's rule check on the whole top report the
  stub's 10 dead ends and nothing else.
- Compare: 0 existing nets changed but the plan's 17 (10 existing, 7 new).
  New shapes: Metal2 114, Metal3 62, Via1 45, Via2 83; cut back: Metal2
  77, Metal3 36, Via1 39, Via2 46.
- Timing on the stage's extraction: the worst setup slack at D stays
  0.796 ns and hold 0.088 ns; bit 10's register input goes from 1.539 to
  0.862 ns of setup slack; 28 sinks of the 6 touched reset leaves timed
  again at both corners.

Spares used by this stage (the stage's ``used_spares.tsv`` lists them after
release 1.5's 17; the spare map marks all 24):

=========== ============================== =========== ==========================================
Cluster     Cells                          Use         Role
=========== ============================== =========== ==========================================
g23         ``inv_1_0``, ``inv_1_1``       constant    ``RESET_B`` of 16 ``xfer_rdata`` flops
g32         ``inv_1_0``, ``inv_1_1``       constant    ``RESET_B`` of the other 16
g15         ``nor2_1_1``                   logic_tie   inverts read-data bit 10, input B on its tie
            ``nand2_1_0``                  logic       bit 10 with 'not ID'
            ``buf_clock`` (``buf_8``)      repeater    drives bit 10 to its flop
=========== ============================== =========== ==========================================

The use ``logic_tie`` is new in the used-spare list: a logic cell that
keeps an input on its cluster's tie as a constant 0. The spare check holds
such a cell to at least one input off its ties, and its bad input with
every input on the tie fails (``eco4-spare-check-bad``, case tiedall).

3 Frozen figures and masks
==========================

The configuration ``hutia_uwd-eco4`` compares the final layout with release
1.5's final top (``[frozen]``): ``keep`` ports, pins, pin order, outline,
placement, base layers and clock tree; ``layers`` Via3 to TopMetal2. Every
item passes (run eco4-signoff-4).

=========================== ===================== =======================================
Figure                      Goal                  Measured
=========================== ===================== =======================================
``cells_added``             0                     0
``cells_removed``           0                     0
``cells_moved``             0                     0
``cells_resized``           0                     0
``nets_rerouted``           the change's          17, the stage's list
Base layers, fill           kept                  kept (``base_layers``)
Via3 and above              unchanged             unchanged (``layers``)
``power_mw``                at most 60.0          58.499
=========================== ===================== =======================================

Masks that changed: Metal1 (only the Metal1 pads of new and removed Via1
cuts), Via1, Metal2, Via2 and Metal3.

4 Before and after
==================

Release 1.5's figures are those of its record (runs clean-signoff-10 and
release-1.5); release 1.6's those of ``hutia_uwd-eco4`` (run
eco4-signoff-4) and of the project's flat timing and clock latency reports
(run eco4-own-2).

=================================== =================== =================== =========
Figure                              Release 1.5         Release 1.6         Change
=================================== =================== =================== =========
Setup, func, slow (sign-off)        +0.235827 ns        +0.235827 ns        0
Hold, func, fast                    +0.073070 ns        +0.073072 ns        0
Setup, shift, slow                  +0.712817 ns        +0.51136 ns         -201 ps
Hold, shift, fast                   +0.095094 ns        +0.095093 ns        0
Setup, func, fast                   +2.500713 ns        +2.500703 ns        0
Setup, shift, fast                  +5.142095 ns        +4.9603 ns          -182 ps
Hold, func, slow                    +0.276294 ns        +0.276297 ns        0
Hold, shift, slow                   +0.290852 ns        +0.29085 ns         0
Flat, func slow, setup / hold       +0.250 / +0.281 ns  +0.250 / +0.281 ns  0 / 0
Flat, func fast, setup / hold       +2.479 / +0.074 ns  +2.479 / +0.074 ns  0 / 0
Flat, shift slow, setup / hold      +0.629 / +0.294 ns  +0.477 / +0.294 ns  -152 / 0 ps
Flat, shift fast, setup / hold      +5.118 / +0.096 ns  +4.949 / +0.095 ns  -169 / -1 ps
Insertion, skew (flat, slow)        4.122 / 0.421 ns    4.122 / 0.421 ns    0 / 0
Top flops' mean arrival (slow)      3.880 ns            3.881 ns            +0.001 ns
Power, workload, typical            58.498 mW           58.499 mW           +0.001 mW
Static IR drop, top                 0.972 mV, 0.0810%   0.972 mV, 0.0810%   0
Reset tree sinks                    8,137               8,105               -32
Placed cells without fill           42,405              42,405              0
Scan chains 4 / 5 / 6 / 7           3,175 / 3,276 /     3,175 / 3,276 /     0
                                    3,256 / 87          3,256 / 87
=================================== =================== =================== =========

The shift mode's setup slack fell by about 0.2 ns at both corners: its
worst path is now the max-delay path from ``xfer_address[1]`` to
``xfer_rdata[10]``, through bit 10's new term. The functional mode's worst
path is release 1.5's (the SRAM read into ``u_ring.read_word[60]``).

5 Trials of the stage
=====================

Each trial ran the stage and decided what the next one changed. Runs
eco4-stage-1 to -22 and eco4-signoff-1 to -3 took revision 0x04 (``ID``
0x04) as their aim.

- Bits 8 and 9 at the read multiplexer, bit 10 at an input of its NAND3
  (eco4-stage-1 to -5): the pins of bits 8 and 9 took each other's nets
  ('not ID' and the constant of revision 0x03), and the term of bit 10 sat
  on an input of the NAND3 that ends it. 12 shorts stayed on the Metal3
  tracks beside ``eco1_c0339_``, ``eco1_c0346_`` and ``eco1_c0350_`` whether
  those nets were joined by branches or routed anew, and through 8 calls of
  the router: the multiplexer's wires leave one track free there.
- Terms at the flops' inputs (eco4-stage-6 to -10): a branch of 'not ID'
  found no join point (run eco4-stage-6), so the net is routed whole; a
  free choice of clusters put an inverter 240 um away (bit 10 lost 1.44 ns
  of setup slack, run eco4-stage-9); the terms are held to ``g15`` and
  written for its free kinds. Run eco4-signoff-1 then failed ``[frozen]``:
  the wires of bits 9 and 10 to their flops run on Metal4 and Metal5, and
  routing them anew took 4 vias there.
- Bit 9's constant at the NAND4 again (eco4-stage-11 to -13), from a spare
  beside it, from revision 0x03's constant and routed first: 5 shorts each
  time with 'not ID', which needs the same track.
- Stubs (eco4-stage-14 to -21): the shapes on Via3 and above stay joined to
  the net, the checks expect their dead ends, and spare buffers drive the
  terms' outputs; bit 9's input kept 0.357 ns of setup slack on the stage's
  extraction. Run eco4-signoff-2 failed ``slack``: the max-delay path from
  ``xfer_address[7]`` to ``xfer_rdata[9]`` missed its 7.5 ns bound by
  0.106 ns at slow, in both modes, because bit 9's NAND4 drove the stub and
  a branch to ``g15`` (1.25 ns for 45.8 fF) and the term added 0.64 ns. Its
  ``mutants`` check stopped on "Text file busy" while it started a bench;
  the rerun did not show it.
- Revision 0x07 (eco4-stage-23): bit 9 can change neither at its NAND4 nor
  at its flop, and bit 8 alone would give 0x02, so bits 8 and 9 keep their
  ones and bit 10 is set: ``ID[15:8]`` = 0x07. Run eco4-signoff-3 passed
  every check but ``levels``, since the tile's run had judged the RTL of
  0x04; runs tile-eco4-signoff-2 and eco4-signoff-4 are the release's.

6 Verification
==============

Function of revision 0x07, before the layout:

- Run eco4-function-2 (``make eco4-function``, 35 s): lock, design and
  bench pass, 16 of 16 items, the 12 runs of the locked bench with the
  patch among them.
- Run eco4-ci-1 (``--only lock,design,bench,coverage,mutants``, default
  draw; 6.6 minutes on revision 0x04's RTL, which differs from 0x07's in
  the ``ID`` constant alone): coverage passes, mutants 96.7% (29 of 30) and
  100% of the control draw. The survivor, mutant 4
  (``u_peak.land_tile[0].diff_q`` never reset), is revision 0x03's: ``make
  eco4-survivor`` holds ``uwd_peak`` and ``uwd_context`` equal to revision
  0x03's and reruns ``formal-eco3`` (run eco4-survivor-1: ``land`` PASS in
  13 s, ``outputs`` PASS in 1,272 s, the broken copies FAIL). Run eco4-signoff-4's own ``mutants`` check
  on revision 0x07 passes.
- ``make eco4-model``: 74 passed, 1 skipped (run eco4-model-2).

On the eco4 layout (run eco4-own-2, ``make own-checks-eco4``, 3 minutes, and
the sign-off's checks):

- Trees: the reset tree holds 8,105 sinks (release 1.5: 8,137) with its 2
  spare buffers; each tree's bad inputs fail.
- Scan flush: every chain shifts with 0 wrong bits; chains 0 to 7 hold
  1,893 (four tile chains), 3,175, 3,276, 3,256 and 87 flops; the bad input
  fails.
- Four-state: 482 checks of the control outputs, 0 unknown; ``ID`` reads
  0x55570718; the bad input fails.
- Flat timing and clock latency: section 4.
- Spare check: 24 used cells (9 logic, 1 logic_tie, 2 flop, 4 repeater, 5
  constant, 2 tree_reset, 1 tree_scan_en), 2,655 spare pins on 392 tie nets
  of at most 8 loads; 16 bad inputs fail.
- Cells: 42,405 placed cells without fill against 42,500, unchanged.
- The kit's extra DRC rules on the eco4 GDS (run eco4-extra-drc-1, ``make
  hutia_uwd_eco4-extra-drc``, 5,886 s beside other runs): 862 rules, 0
  markers (``runs/excerpts/hutia_uwd_eco4_extra_drc.txt``).
- Sign-off: run tile-eco4-signoff-2 (``uwd_tile-eco4``, the tile with spares
  in revision 0x07's bench, 6.5 minutes): ``SIGNOFF PASS uwd_tile-eco4: 29
  passed``; run eco4-signoff-4 (21 minutes): ``SIGNOFF PASS hutia_uwd-eco4:
  31 passed; not applicable: rebuilt, faults, record``, with ``--record``,
  which wrote both configurations' rows of ``runs/signoff.csv``.
- CI: run ci-r16-1, ``bash .ci/run`` in a fresh clone of commit c475143 with
  an empty HOME, ended with status 0 in 33 minutes, beside other runs on the
  machine; CI aims at 20.

7 What failed or went unchecked
===============================

- ``ID`` reads 0x07, not 0x04: bits 8 and 9 cannot be cleared in metal
  with the wires and the slack at hand (section 5). 0x04 to 0x06 are not
  used.
- The six earlier configurations fail ``coverage`` while the fault stands
  in them; the lock's pending list has no coverage rows, so ``make signoff``
  ends with those verdicts listed and status 1.
- ``reset_tree_0_363`` drives no load: all 8 of its sinks were ``xfer_rdata``
  flops. The buffer stays, since no cell is removed.
- Bit 10's old net keeps a stub of 80 um on Metal4 with its vias, joined to
  the net and leading nowhere, since Via3 and above do not change.
- The shift mode's setup slack fell by about 0.2 ns (section 4); release
  1.6 sets no bound on it beyond sign-off's.
- ``make hutia_uwd_eco4-final`` in a build where the stage reruns removes
  the old final files in the same make run and then does not remake them;
  a second call does. A clean build is not affected.
- The tile's arcs, the top's Liberty arcs, pins and LEF against release
  1.5's hand-off: see section 8.

8 Hand-off
==========

Run handoff-1.6 (``make handoff``, 3.5 minutes) wrote revision 0x07's top
over the tile with spares, 36 files, its manifest naming the stage stamps
of every build in the chain as matching their inputs and both sign-off
reports (``hutia_uwd-eco4``, ``uwd_tile-eco4``) as PASS. ``make
handoff-check-bad`` failed each of its 11 bad inputs for its own reason.
The comparison with release 1.5's set (``make handoff-compare``) needs that
set, which is made from release 1.5's sign-off runs; see section 1 of the
clean run below.

9 Clean run
===========

Run clean-signoff-11: ``make -k signoff`` in a fresh clone of commit c475143
beside the specification's lock, with an empty build folder, started at
13:45 and still running when the release was landed at 15:50. By then it
had built every level and stage from the RTL and given these verdicts:

=================== ===================================================================
Configuration       Verdict
=================== ===================================================================
``uwd_tile``        FAIL: coverage; open: bench, mutants, gatesim
``hutia_uwd``       FAIL: coverage, levels; open: bench, mutants, gatesim
``hutia_uwd-eco1``  FAIL: coverage, levels; open: bench, mutants, gatesim
``uwd_tile-eco2``   FAIL: coverage; open: bench, mutants, gatesim
``hutia_uwd-eco2``  FAIL: coverage, levels; open: bench, mutants, gatesim
``hutia_uwd-eco3``  FAIL: coverage, levels; open: bench, mutants, gatesim
``uwd_tile-eco4``   FAIL: record (29 passed), since the clone predates the rows
                    that commit 9ee7b91 adds to ``runs/signoff.csv``
``hutia_uwd-eco4``  not reached; its stage had run
=================== ===================================================================

``levels`` fails at each top whose tile's report is a FAIL. The final DEFs
of every build came out byte for byte as in the working build: tile
1f73c4c1, top e09b8ba7, revision 0x02 2aa9d7f2, tile eco2 22cf9e4d, top
eco2 453d9143, eco3 502d3050 and eco4 674c5c00. The run's own checks and
the sign-off of ``hutia_uwd-eco4`` in it were not reached.

10 Verdicts with the lock's coverage rows
=========================================

The specification's locked pending list gained a ``coverage`` row for each of
the six configurations of revisions 0x01 to 0x03; commit 8e31303 copies it
unchanged (``signoff lock``: LOCK PASS). Run signoff-12: ``make -k signoff``
on that commit's files, in a build folder kept from the runs above (no
layout stage reran: every stage stamp matched its inputs; the tile's
abstract timing views were written again), started at 18:03
and ended at 20:40. The verdict lines:

=================== ===================================================================
Configuration       Verdict
=================== ===================================================================
``uwd_tile``        OPEN: bench, coverage, mutants, gatesim (25 passed)
``hutia_uwd``       OPEN: bench, coverage, mutants, gatesim, levels (26 passed)
``hutia_uwd-eco1``  OPEN: bench, coverage, mutants, gatesim, levels (27 passed)
``uwd_tile-eco2``   OPEN: bench, coverage, mutants, gatesim (26 passed)
``hutia_uwd-eco2``  OPEN: bench, coverage, mutants, gatesim, levels (27 passed)
``hutia_uwd-eco3``  OPEN: bench, coverage, mutants, gatesim, levels (27 passed)
``uwd_tile-eco4``   PASS: 30 passed, ``record`` among them
``hutia_uwd-eco4``  PASS: 32 passed; setup +0.23583 ns, hold +0.073072 ns,
                    58.499 mW
=================== ===================================================================

Each open check lies under a row of the list, so no row is stale. ``levels``
is open at each of the four earlier tops because its tile's report is OPEN.
The run's own checks of every build ran, and each of their 113 bad inputs
failed as it must. ``make`` ended with status 2, from its list of verdicts,
which fails unless all eight are PASS.
