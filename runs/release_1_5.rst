.. ==========================================================================
.. release_1_5.rst  --  release 1.5 of Hutia-UWD
.. ==========================================================================

========================
Release 1.5 of Hutia-UWD
========================

Release 1.5 makes revision 0x03 (``STATUS[5]`` floor_reject, ``ID[15:8]``
0x03) on release 1.4's routed top in the metal and via layers alone
(*Hutia-UWD architecture*, section *Release 1.5*; *Hutia-UWD burst
preamble correlator*, sections 21 and 22). No cell is added, removed, moved
or resized, fill included; every cell of the change is a release 1.4
spare. The tile does not change. Release 1.2's, revision 0x02's and release
1.4's RTL and scripts stay frozen, and ``make`` rebuilds their databases
with the same final DEFs; the stage ``eco3`` (``flow/eco3/``) starts from
release 1.4's top.

Release 1.5 is commit d60cdae, built and signed off from a fresh clone
(section 1); the documents of the release follow it.

1 Runs
======

Run clean-signoff-10: ``make -k signoff`` in a fresh clone of commit d60cdae
beside the specification's lock, with an empty build folder (2026-12-25,
65 minutes, status 0). It built the tile, release 1.2's top, revision
0x02's ECO, the spare stage at both levels and the metal-only stage from
the RTL to GDS, ran the sign-off command on each of the six configurations,
the project's own checks on the top, the ECO, the eco2 and the eco3
layouts, and every bad-input target (83 lines "failed as it must"). The
final DEFs of release 1.2 (tile 1f73c4c1..., top e09b8ba7...), of revision
0x02 (2aa9d7f2...) and of release 1.4 (tile 22cf9e4d..., top 453d9143...)
came out byte for byte as release 1.4 recorded them; the eco3 DEF
(502d3050...) equals the working build's. The GDS files differ from build
to build only in KLayout's time stamps.

In the same clone, run release-1.5 (``signoff run signoff/NAME.toml -j 8
--release`` on each configuration, in turn; 2, 11, 10, 3, 11 and 12 minutes):

================ ========================================================================= ======================
Configuration    Verdict (run release-1.5; the same in run clean-signoff-10)               Sign-off setup/hold
================ ========================================================================= ======================
uwd_tile         SIGNOFF PASS uwd_tile: 29 passed; not applicable: frozen, macros,          +1.39368 / +0.05688 ns
                 rebuilt, levels, faults
hutia_uwd        SIGNOFF PASS hutia_uwd: 31 passed; not applicable: frozen, rebuilt,        +0.23754 / +0.07270 ns
                 faults
hutia_uwd-eco1   SIGNOFF PASS hutia_uwd-eco1: 32 passed; not applicable: rebuilt, faults    +0.23751 / +0.07304 ns
uwd_tile-eco2    SIGNOFF PASS uwd_tile-eco2: 30 passed; not applicable: macros, rebuilt,    +1.39346 / +0.05695 ns
                 levels, faults
hutia_uwd-eco2   SIGNOFF PASS hutia_uwd-eco2: 32 passed; not applicable: rebuilt, faults    +0.23580 / +0.07304 ns
hutia_uwd-eco3   SIGNOFF PASS hutia_uwd-eco3: 32 passed; not applicable: rebuilt, faults    +0.23583 / +0.07307 ns
================ ========================================================================= ======================

Run eco3-record-1, before them, wrote the eco3 configuration's rows to
``runs/signoff.csv`` (``--record``), committed with f0bee18, so that
``record`` passes on a first clean checkout. ``lock`` passed in every
configuration.

Run handoff-1.5, in the same clone: ``make handoff
HANDOFF_CONFIG=hutia_uwd_eco2 HANDOFF=build/handoff_1_4`` (release 1.4's
set), ``make handoff`` (revision 0x03's set; each set 37 files with its
logs, each check status 0) and ``make handoff-compare`` (section 7;
excerpt ``runs/excerpts/handoff_1_5_compare.txt``): FAIL on the top's
Liberty arcs alone; pins, ports, the LEF abstract and every tile view
identical; clock arrival at the top flops +0.000 ns at slow and fast.
``make handoff-check-bad`` and ``make handoff-compare-bad`` then failed
every bad input (20 lines "failed as it must").

Run eco3-extra-drc-1 (``make hutia_uwd_eco3-extra-drc``, in the working
build, whose eco3 DEF equals the clean run's): the sign-off
command's DRC with the kit's extra rules on the eco3 GDS, 862 rules, 0
markers, PASS in 2,852 s (excerpt
``runs/excerpts/hutia_uwd_eco3_extra_drc.txt``).

Run ci-r15-1: ``bash .ci/run`` in a fresh clone of d60cdae with an empty
HOME, 14 minutes, status 0.

Run ci-r15-2: ``bash .ci/run`` in a fresh clone of 4c98bda with its
packages step changed as committed after it (pip, else the distribution's
``python3-pytest``), with an empty HOME and only the system's PATH, so that
``python3`` is a Python whose packages the system manages and refuses pip:
16 minutes, status 0. The same clone without that change stopped at the
pip step (exit 1).

Run ci-r15-3: ``bash .ci/run`` in a fresh clone of 11ca562 with an empty
HOME, 14 minutes, status 0.

2 The stage
===========

Run eco3-stage-4 is the release's stage (``make hutia_uwd_eco3-stage`` on
release 1.4's final top; 2 minutes on 8 threads). Its report is
``runs/excerpts/eco3_report.txt``, the plan ``runs/excerpts/eco3_plan.txt``
and the changed shapes by net ``runs/excerpts/eco3_changed_shapes.txt``.

- Terms: 8 cells (2 NAND2, 1 NOR2, 3 INV, 2 AOI21), synthesised alone with
  the spare kinds (specification, section 22.1).
- Plan: 17 spares in 6 clusters, 55 pins moved, 17 new nets; 2 pins kept
  on their nets, whose wires would cover them (a reset sink and a scan
  link), and the next nearest taken.
- Cut back: 21 existing nets lose pins (221 shapes removed); 4 nets that
  gain pins have no wire left and are routed whole: ``_09616_``, 2 spare
  tie nets whose remaining wire would cover a leaving pin, and 1 whose cut
  would leave two bare via pads.
- Route: 41,233 existing nets held as special wiring, 35 nets routed on
  Metal2 and Metal3. Round 1 left 3 violations: two spacing violations
  between a branch and a held net, after which the branches of ``_09375_``
  and ``_10033_`` moved to their next join point, and one minimum-area
  violation inside a held copy of ``_18899_``; round 2 left only that one,
  among held nets alone, and the rule check on the whole top after the
  merge finds 0 violations. 0 antenna violations; ``check_wiring`` 0
  faults.
- Compare: 0 existing nets changed but the plan's 47: 30 existing nets (21
  cut back, 14 joined by a branch, 5 of them both; the 4 routed whole are
  among the cut back) and the 17 new nets. New shapes: Metal2 292, Metal3
  196, Via1 56, Via2 226; net of the shapes cut back and added again:
  Metal2 63, Metal3 40, Via1 39, Via2 48 fewer.
- Timing on the stage's extraction: worst setup at D 0.796243 to 0.796334
  ns, hold 0.088172 to 0.088195 ns; the new registers' D setup slack 1.045
  and 2.062 ns at slow; 64 sinks of touched tree nets timed again at both
  corners.

Spares used (the stage's ``used_spares.tsv``; the spare map marks them):

=========== ============================== ======================= ==========================================
Cluster     Cells                          Use                     Role
=========== ============================== ======================= ==========================================
g25         ``spare_g25_sdfrbpq_1``        flop                    ``reject_3``, the event register
            ``spare_g25_buf_reset``        tree_reset              takes over a reset sink, feeds the flop
            ``spare_g25_buf_clock``        repeater                drives ``u_peak.floor_reject`` west
b1          ``spare_b1_flop2``             flop                    ``STATUS[5]``
            ``spare_b1_buf_reset``,        tree_reset,             take over a reset and a ``scan_en`` sink
            ``spare_b1_buf_scan_en``       tree_scan_en
g17         ``nand2_1_1``, ``inv_1_1``,    logic                   the event register's input
            ``nor2_1_1``
            ``spare_g17_buf_clock``        repeater                drives the event's input to g25
g15         ``inv_1_0``, ``a21oi_1``       logic                   the ``STATUS[5]`` read term
            ``nand2_1_1``, ``inv_1_1``     logic                   the W1C write term
            ``spare_g15_buf_scan_en``      repeater                ``u_cfg.status[5]`` to the read term
g24         ``spare_g24_a21oi_1``          logic                   the W1C term with the event
g01         ``spare_g01_inv_1_0``          constant                ``ID`` bit 8: a constant 1, input tied
=========== ============================== ======================= ==========================================

3 Frozen figures and masks
==========================

The configuration ``hutia_uwd-eco3`` compares the final layout with release
1.4's final top (``[frozen]``): ``keep`` ports, pins, pin order, outline,
placement, base layers and clock tree, ``except`` only the two spare flops
that join the clk tree as sinks; ``layers`` Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. Every item passes (runs
eco3-signoff-5 and clean-signoff-10).

=========================== ===================== =======================================
Figure                      Goal                  Measured
=========================== ===================== =======================================
``cells_added``             0                     0
``cells_removed``           0                     0
``cells_moved``             0                     0
``cells_resized``           0                     0
``nets_rerouted``           the change's          47: the stage's list (30 existing
                                                  nets, 21 cut back and 14 joined by a
                                                  branch, 5 both; 17 new nets)
Base layers, fill           kept                  kept (``base_layers``)
Via3 and above              unchanged             unchanged (``layers``)
``power_mw``                at most 60.0          58.498
=========================== ===================== =======================================

Masks that changed: Metal1 (only the Metal1 pads of new and removed Via1
cuts), Via1, Metal2, Via2 and Metal3. The stage's shape counts (run
eco3-stage-4, repeated in run clean-signoff-10): added Metal2 292, Metal3
196, Via1 56, Via2 226; cut back Metal2 63, Metal3 40, Via1 39, Via2 48. No existing net's shapes changed
but those of the plan's nets, and no shape above Metal3 changed.

4 Before and after
==================

Release 1.4's figures are those of its configuration ``hutia_uwd-eco2``
(run eco2-top-record-2, repeated by the clean run of this release); release
1.5's those of ``hutia_uwd-eco3`` and of the project's flat timing and
clock latency reports (run clean-signoff-10), and of the hand-off
comparison (runs eco3-handoff-3 and handoff-1.5).

=================================== =================== =================== =========
Figure                              Release 1.4         Release 1.5         Change
=================================== =================== =================== =========
Setup, func, slow (sign-off)        +0.235799 ns        +0.235827 ns        +0.03 ps
Hold, func, fast                    +0.073036 ns        +0.073070 ns        +0.03 ps
Setup, shift, slow                  +0.683837 ns        +0.712817 ns        +29.0 ps
Hold, shift, fast                   +0.095135 ns        +0.095094 ns        -0.04 ps
Setup, func, fast                   +2.500776 ns        +2.500713 ns        -0.06 ps
Setup, shift, fast                  +5.133976 ns        +5.142095 ns        +8.1 ps
Hold, func, slow                    +0.276188 ns        +0.276294 ns        +0.1 ps
Hold, shift, slow                   +0.290877 ns        +0.290852 ns        -0.03 ps
Flat, func slow, setup / hold       +0.250 / +0.280 ns  +0.250 / +0.281 ns  0 / +1 ps
Flat, func fast, setup / hold       +2.479 / +0.074 ns  +2.479 / +0.074 ns  0 / 0
Flat, shift slow, setup / hold      +0.598 / +0.294 ns  +0.629 / +0.294 ns  +31 / 0 ps
Flat, shift fast, setup / hold      +5.110 / +0.095 ns  +5.118 / +0.096 ns  +8 / +1 ps
Insertion, skew (flat, slow)        4.122 / 0.421 ns    4.122 / 0.421 ns    0 / 0
Top flops' mean arrival (slow)      3.880 ns            3.880 ns            +0.000 ns
clk mean, hand-off, slow / fast     3.880 / 1.652 ns    3.880 / 1.652 ns    0 / 0
Sign-off clock latency, skew        3.6793 / 0.3786 ns  3.6794 / 0.3786 ns  +0.2 / 0 ps
Clock slew (sign-off)               110.0 ps            112.4 ps            +2.3 ps
Power, workload, typical            58.477 mW           58.498 mW           +0.022 mW
Static IR drop, top                 0.972 mV, 0.0810%   0.972 mV, 0.0810%   0
Registers                           9,792               9,794               +2
Placed cells without fill           42,405              42,405              0
Scan chains 4 / 5 / 6 / 7           3,175 / 3,275 /     3,175 / 3,276 /     +1 on 5
                                    3,255 / 87          3,256 / 87          and 6
Pins, top LEF                       --                  identical
Tile Liberty arcs over 1 ps         --                  0 of 1,068
Top Liberty arcs over 1 ps          --                  16 of 1,143
                                                        (largest +14.77 ps)
=================================== =================== =================== =========

Every timing figure of every mode and corner is within 5 ps of release
1.4's but the shift mode's setup slack at slow and fast, which rose by
29 and 8 ps. Its worst path, a max-delay path from ``xfer_address[7]`` to
``xfer_rdata[9]`` through revision 0x02's ``ID`` decode, runs 21 and 10 ps
faster in two of its gates (``eco1_c0271_``, ``eco1_c0277_``), beside the
38 shapes that the ``ID`` change cut back; it was not traced further. The
IR drop is within the level's 1.5% share, unchanged to the microvolt.

5 Trials of the stage
=====================

Each trial ran the stage, or a step of it, and decided what the next one
changed.

- Join of a branch (scratch trials, stage prototype): a net that gains a
  pin, left with its wire in the router's incremental mode, lost 26 of
  its 43 shapes to a reroute; a branch net routed to a port pin placed on
  the net's own segment, with every other net held, joined it with no
  existing shape changed. A wrong-way jog into the pin shorted a
  neighbour's track: candidates on several segments, tried in rounds.
- Cut back: the first rule (dead ends by degree) kept cliques of
  overlapping shapes beside a leaving pin; the rule of connectivity (a
  shape goes where its loss leaves the other pins connected) replaced it,
  with shapes on Via3 and above never cut.
- Covered pins: a leaving pin under a through-wire of its old net had no
  access point (DRT-0073); such pins stay on their nets and the plan is
  made again, and spare tie nets are routed anew.
- Read leg (eco3-stage-1): moving ``eco1_c0319_`` B1 would have cut a net
  with Metal4 and Metal5 wires; the term moved to the NAND4's pin D, whose
  net lies on Metal2 and Metal3 alone.
- Register pairing (run eco3-signoff-1, FAIL equiv and rtl): the spare
  flops found no partner; their output nets now carry the synthesis
  register names (run eco3-equiv-3, PASS). Run eco3-equiv-2 (FAIL) showed
  that the event's live term read ``live[1]``'s input: the netlist names the
  RTL's ``live[1:3]`` ``live[2:0]``, and the input of ``live[3]`` is the D
  of ``u_peak.live[0]``.
- Event register place: with the nearest spare flop (g17), its clock
  joined an ungated leaf 186 um away driven by a ``buf_2``, and that leaf's
  sinks arrived up to 83 ps later, a scan hold slack falling by 15 ps; the
  flop of g25, 39 um farther, joins a leaf 12 um away.
- Liberty arcs, attempt 1 (eco3-stage-2, run eco3-handoff-1): 22 of the
  top's 1,143 arcs over 1 ps, ``clk`` minimum period +116 ps at typ and +86
  ps at fast: the event's input crossed 355 um driven by a NOR2 (0.40 ns of
  wire delay at typ), the longest register path at typ and fast.
- Attempt 2 (eco3-stage-3, run eco3-handoff-2): a spare buffer beside the
  source drives each long new wire (a ``buf_8`` first); the ``clk`` period
  came back within 1 ps; 20 arcs over 1 ps, the ``pclk`` period +20.45 ps at
  slow and ``apb_pwdata[5]`` setup +19 ps: the copy of write data bit 5 that
  the term took fed that bit's own hold multiplexer.
- Attempt 3 (eco3-stage-4, run eco3-handoff-3): write data bit 5 from the
  copy whose loads are registers alone; 16 arcs over 1 ps, the largest
  +14.77 ps (``pclk`` period at slow, through bit 3's hold multiplexer and
  its chain of ``buf_1`` repeaters in ``u_cfg``), ``apb_pwdata[3]`` setup and
  hold 5.4 to 5.7 ps, ``scan_en`` setup +4.5 ps (typ), ``clk`` minimum pulse
  width +3.9 ps (the two clock leaves that gain a branch). The target of
  1 ps is not met (section 7).

6 Verification
==============

Function of revision 0x03 (specification, section 21.4), before the
layout:

- Run eco3-function-1 (``make eco3-function``): lock, design and bench
  pass, 12 of 12 runs, ``bench_cycles`` 35,643, sustained 100%. After
  floor/single and floor/silence the bench prints ``STATUS 0x20``, where
  revision 0x02's bench prints ``STATUS 0x00``.
- Run eco3-mutants-1 (``--only design,bench,coverage,mutants``, default
  draw): lines 99.4% (942 of 948), branches 98.8% (319 of 323); 29 of 30
  and 20 of 20 (mutant 101 set aside by the command's rule). The survivor,
  mutant 4 (``u_peak.land_tile[0].diff_q`` never reset), is proved to change
  no output by ``formal-eco3`` (runs formal-eco3-1 and -2: ``land`` PASS in
  5 s, ``outputs`` PASS in 702 and 1,420 s; the broken copies FAIL).
- The new cases fail on revision 0x02's RTL and bench (reject/single 6
  errors, reject/silence 5, each a ``STATUS`` read expecting bit 5); the
  copy with the event flop on the gated clock fails reject/single's two
  reads after the tail's write of 1 (R15-1).
- Run eco3-reject-bench-1 (``make eco3-reject-bench``): 576 positions, 303
  rejected, one event cycle each; 12 events met a write of 1 and left the
  bit set, 127 writes of 1 cleared it; ``eco3-reject-bench-bad`` fails on
  both broken copies.
- ``make eco3-model`` 73 passed; ``make model`` 48 passed; revision 0x02's
  configuration's bench unchanged (run eco3-eco1-check-1, PASS).

The tile's second-draw survivors 2, 91, 96 and 103 (*Second mutant draw of
release 1.2*, section 5): run formal-tile-draw2-1 proves each (exit 0 in 249
s; five broken copies fail); runs tile-seed2 and tile-seed2-final repeat
the draw (29 of 30, 17 of 20, the same survivors, now proved), and run
tile-default passes the default draw (30 of 30, 18 of 20; lines and
branches 100%).

On the eco3 layout (run eco3-own-4, ``make own-checks-eco3``, and the
sign-off's checks):

- Trees: reset tree 8,137 sinks with 2 spare buffers, ``scan_en`` 9,809
  sinks with 1, each spare net within 8 loads, slew and capacitance and
  dont_touch; the clk tree holds no spare buffer. The bad inputs (a foreign
  buffer, a spare buffer with 9 loads) fail.
- Scan flush: every chain shifts with 0 wrong bits; chains 0 to 7 hold
  1,893 (four tile chains), 3,175, 3,276, 3,256 and 87 flops; 116 tied
  spare flops on no chain; the bad input with the event register off its
  chain fails.
- Four-state: 482 checks of the control outputs, 0 unknown; ``ID`` reads
  0x55570318; the bad input fails.
- Flat timing with the tiles: func slow +0.250 / +0.281 ns, func fast
  +2.479 / +0.074 ns, shift slow +0.629 / +0.294 ns, shift fast +5.118 /
  +0.096 ns (setup / hold); clock latency: insertion 4.122 ns against the
  4.4 ns budget, skew 0.421 ns, the top flops' mean 3.880 ns (+0.000 ns).
  These are run clean-signoff-10's figures; run eco3-own-4 printed shift
  slow +0.626, shift fast +5.117, skew 0.422 and mean 3.881 ns, and the
  difference was not traced.
- Spare check: 17 used cells as listed (8 logic, 2 flop, 3 repeater, 1
  constant, 2 tree_reset, 1 tree_scan_en), 2,664 spare pins on 392 tie
  nets of at most 8 loads, 0 ties without a load; 15 bad inputs fail.
- Cells: 42,405 placed cells without fill against 42,500, unchanged.

7 What failed or went unchecked
===============================

- Liberty arcs within 1 ps of release 1.4's: missed. Best figure (run
  eco3-handoff-3): 16 of the top's 1,143 arcs move by more than 1 ps, the
  largest the ``pclk`` minimum period, +14.77 ps at slow (+8.30 typ, +4.87
  fast); ``apb_pwdata[3]`` setup and hold 5.4 to 5.7 ps; ``scan_en`` setup
  +4.5 ps at typ; ``clk`` minimum pulse width +3.9 ps at slow. The tile's
  arcs do not move (0.00 ps). What limits it: each branch to an existing
  net adds load to that net, the new wires couple to the write-data
  repeater chains (``buf_1``) of ``u_cfg`` that set the ``pclk`` period, and
  the two clock leaves that gain a flop gain wire and slew. Three attempts
  (section 5) went from 22 to 20 to 16 arcs over. The sign-off command
  does not judge it; the specification's lock has the pending list
  ``tb/pending``, and the command refuses a second list beside it
  (``signoff/pending``), so the item stands in README and here.
- Release 1.4's miss against release 1.3 stays listed: 18 of the top's and
  2 of the tile's arcs over 1 ps, largest +5.70 ps (run handoff-1.4).
- After the change, 174 registers lie over 200 um from a spare flop that is
  still free (worst 307.2 um, the spare check's note); release 1.5 sets no
  such target.
- Long new wires: a wire over 300 um is repeated where a spare buffer lies
  on the way, or driven by a spare buffer beside its source; three stay
  whole at 305 to 354 um: two behind such a buffer (``buf_8``), and the
  branch of ``live[3]``'s input (327 um), with no spare buffer on the way or
  within 40 um.
- A disable of a carrier whose access edge is the detection edge of one of
  its rejected positions sets ``STATUS[5]`` although that position's run
  update is cancelled (specification, section 21.1); no test reaches that
  edge.
- The event-over-clear rule is shown by the reject bench's assertion alone;
  the cases cannot place a write at one event's edge.
- Release 1.2's RTL-against-placed-netlist proof with free registers still
  ends with no answer; metal density and fill were not run on the top.
- The floor bench runs in sign-off only in coverage and mutants, and the
  reject bench not at all, since it reaches into the design; make and CI
  run both.
- GDS files differ from build to build in KLayout's time stamps.
