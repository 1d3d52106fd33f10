.. ==========================================================================
.. closure.rst  --  closure of both levels from a clean checkout
.. ==========================================================================

============================================
Closure of both levels from a clean checkout
============================================

This record gives the runs that decided the closure after RTL freeze: why
the top's layout did not repeat in another folder, how the RTL check's
exceptions were removed, where the top's cells go, and the runs that signed
off both levels from a clean checkout. Slack is sign-off's: setup at the
slow corner, hold at the fast corner, worst over both modes.

1 Limits of RTL freeze
======================

The locked limits give each level 1.5% of static IR drop (the 3% rail
limit is shared, since the levels' drops add) and a goal on the die area:
at most 7,152,000 um2 at the top and 540,500 um2 at the tile. The project's
own IR goals repeated the limit and are removed.

Both outlines are fixed as numbers in the layout settings (``DIE_AREA``,
``CORE_AREA``), derived once in the specification's floorplan section from
the frozen netlist: top die 3,267.36 x 2,188.62 um (7,151,009 um2), tile die
519.84 x 1,039.50 um (540,373 um2). Two builds from clean clones with the
fixed numbers gave the same DEF as the derived outline at every stage of
both levels.

The top's IR analysis draws each tile's current at the tile's supply pins.
``make ir-tiles`` reads the sign-off run's analysis and shows, for each tile
and net, the power that the analysis gave the tile and the current through
the Metal5 to TopMetal1 cuts on its pins (section 6).

2 Repeatable layouts
====================

Cause. Two clean clones in folders with names of different lengths
(``a`` and ``bb_longer_name``) built both levels from commit f1e84f6. Their
DEFs were equal at every stage, final DEFs included, and equal to the
recorded build through placement; from the clock tree stage on both differed
from the recorded build. A rerun of the recorded build's clock tree stage,
in its own folder and from its own placement, then gave the clean clones'
DEF byte for byte. So the layout did not depend on the folder; the
recorded top layout was stale. It had been made before the tile's timing
views were rewritten one corner a session, and no stage stamp of the top
held the tile's Liberty: placement reads only the slow view and came out
the same, while the clock tree stage's hold repair reads the fast view, and
the rewritten fast view changed it.

Fix. Every top stage's stamp now holds the tile's and the SRAM's LEF and
Liberty at each corner, the flow's constraints and the make files; the
tile's stamps hold the make files. A stage is redone when any file that it
reads changes in content.

Proof. Section 5 gives two builds of both levels, from the final commit, in
two differently named folders, with byte-identical final DEFs.

3 The RTL check's exceptions
============================

The top listed ``u_context.*``, ``u_ingest.*``, ``u_peak.*``, ``u_queue.*``,
``u_sched.*`` and ``u_ring.command_valid`` under ``[[retimed]]``. Run
rtl-words, the rtl check alone without that entry on the netlist named by
element (the synthesis tool's default), failed:

::

    FAIL  rtl          4 of 6 items passed, 212 s
            fail registers: 4797 of 9486 registers' next states differ from the RTL: ...
            fail macros: 8 of 2644 macro inputs differ from the RTL: u_tile3/in_first, ...
            note: 221 registers of the RTL have no partner: u_context.valid[9], ...
            note: 118 registers of the final netlist have no partner: u_context.first[1], ...

The check's RTL reading names the bits of an unpacked array by one count
over the whole array (``u_queue.older[55]``), where the netlist named them
by element (``u_queue.older[6][7]``), so registers of such arrays were
paired wrongly. The top is now synthesized with ``-arrays registers``,
which names them as the RTL reading does. Runs rtl-bits and rtl-registers
(the two naming options) both passed without the entry:

::

    PASS  rtl          7 of 7 items passed, 144 s
            note: not a full proof: 42 of 31579 compare points rest on 20000 random cycles
                  (u_peak.product_high_2[10], ...)

The 42 points are the restructured product multiplier of ``u_peak``. The
entry is removed; no register stays unpaired, and no pending row is needed.
The tile keeps the default naming; its check passes as it is.

4 Where the top's cells go
==========================

``make cell-classes`` (``scripts/cell_classes.py``) counts each level's
cells by class and stage from the synthesized netlist and the DEFs; a cell
that fits no class, or a total that differs from the DEF's count, fails it.

4.1 Before: the layout of commit 61bf1a0
----------------------------------------

The cells of the top at 6_final of commit 61bf1a0 (the padded layout of
run top-slack-2, rebuilt in a clean clone) are given by class in section
4.3, beside those of the final layout.

The largest classes were first read on the layout of commit f1e84f6 (the
clean build ``a`` of section 2, 48,899 cells without fill), from its flow
logs and from timing of its final layout at the fast corner, with the
capacitance scaled to 0.88 as sign-off's fast corner has it and every hold
cell's delay set to zero:

- Hold cells, 6,198. At the clock tree stage 1,503 ends were under the
  0.10 ns margin (worst -0.312 ns into an SRAM's ``A_DIN``), and 1,290
  cells mended them. After global routing no end missed hold (worst
  +0.016 ns), yet 1,637 cells were added; after routing 38 ends missed the
  margin and 3,271 cells were added. The repair pads ends that meet the
  margin narrowly unless it is given ``-hold_missed_only``. Without any
  hold cell only 134 of the 6,198 sit on paths that fail hold, all into
  SRAM ``A_DIN`` pins; 4,256 sit on scan paths into ``SCD`` pins and 1,667 on
  functional ``D`` pins that all met hold without them.
- Timing repair buffers, 7,795: 3,076 rebuffers, 2,215 fan-out buffers (the
  fan-out limit is 8), 2,302 slew buffers and 184 port buffers. The clock
  tree stage's repair met a real miss (-2.811 ns over 1,285 ends, before
  the port delays were read against the built tree). After global route the
  stock repair added 679 buffers where no end missed its margin.
- Clock tree, 2,961: 2,786 tree buffers for 182 gated nets, 11 taps and
  pclk, 50 trunk cells and 125 delay cells that even out the branches.
- Ties, 1,911: every flop without a reset gets a tie on its reset pin, and
  1,128 ``tielo`` cells tie the SRAMs' constant pins (141 a SRAM).
- Antenna diodes, 838, and the input buffers at the tiles' edges, from the
  global-route hook (``grt.tcl``).

4.2 Fixes and their runs
------------------------

The hold padding is removed at its cause: the clock tree, global route and
routed repairs take ``-hold_missed_only``. Two gaps between the flow and
sign-off, which the padding had covered, are mended where they arise: the
routed repair extracts with the kit's cut resistances (20 ohms a cut on Via1
to Via4, where the platform's database holds 2), and the flow reads a
constraints file of its own that adds 0.10 ns of hold uncertainty at the
landing registers that the tiles' outputs feed, where sign-off's fast
corner read 0.045 ns less hold than the flow (run closure-f).

Each run below rebuilt the top from the same netlist and read sign-off's
slack check alone; hold cells are the flow's counts.

=========== =========================================================== ====== ====== ==========
Run         Change                                                      Setup  Hold   Hold cells
=========== =========================================================== ====== ====== ==========
top-slack-1 netlist with array names, scan inputs false for hold        +0.187 -0.056 --
top-slack-2 scan inputs timed for hold (commit 07834f3)                 +0.190 +0.098 5,969
closure-f   ``-hold_missed_only``, routed margins 0.60 / 0.10           +0.086 +0.053 1,427
closure-g   routed margins 0.70 / 0.15                                  +0.214 +0.064 5,646
closure-h   routed margins 0.60 / 0.15                                  +0.108 +0.062 5,646
closure-i   routed margins 0.70 / 0.10                                  +0.219 +0.055 1,427
closure-j   i, and the flow's hold uncertainty at the landing registers +0.169 +0.071 1,611
closure-k   j, and the kit's cut resistances in the routed repair       +0.207 +0.093 1,747
closure-m   k, ``-few_cells`` after global route, ABC buffers removed   +0.203 +0.074 1,525
=========== =========================================================== ====== ====== ==========

closure-k is taken (commit c6d9024): setup and hold equal or better than
the padded layout of top-slack-2 within 5 ps of hold, with 4,222 fewer
hold cells. closure-m saved 1,326 cells more but lost 0.019 ns of hold, and
is not taken; its two changes stay open.

4.3 After: the layout of the final commit
-----------------------------------------

The top's cells at 6_final by class, before (commit 61bf1a0) and after
(the final commit), from ``make cell-classes``; area in um2.

============================= ====== ====== =========== ==========
Class                         Before After  Area before Area after
============================= ====== ====== =========== ==========
Logic from synthesis          27,068 27,287 784,777     785,940
Logic rebuilt by setup repair 655    493    6,452       4,739
Timing repair buffers         8,025  8,037  63,094      63,600
Hold buffers and delay cells  5,969  1,747  50,947      18,409
Clock tree                    3,125  3,125  120,757     120,757
Scan enable tree              885    980    6,483       7,717
Hook buffers                  444    444    4,957       4,957
Antenna diodes                838    837    4,561       4,556
Tie cells                     1,907  1,907  13,840      13,840
Total without fill and macros 48,916 44,857 1,055,868   1,024,515
============================= ====== ====== =========== ==========

Tile-edge input buffers are the class *hook buffers* of the script: the
bank channel's 64 write word drivers, which ``banks.tcl`` places, and the
input buffers at the tiles' edges, which ``grt.tcl`` adds. The tile's classes did not change (14,350 logic cells kept of 14,721, 818
repair buffers, 39 hold cells, 361 clock tree cells, 275 scan enable
buffers, 249 ties, 39 diodes).

Power on the workload (sign-off's power check, typical corner):
the top's own cells, the tiles left out as in a run without the tile's
sign-off, read 27.194 mW before (commit 61bf1a0) and 27.033 mW after
(closure-k's layout, which equals the final one), 0.161 mW less. The whole
top with its tiles reads 65.90 mW (run clean-signoff).

5 Sign-off from a clean checkout
================================

Run clean-signoff: ``make signoff`` in a fresh clone of commit 478624c,
in a folder other than the one where the layouts were first made
(``x_signoff``), with an empty build folder, 26 minutes in all. At the same
time a second fresh clone in a folder of another name and length
(``yy_repeat_build_folder``) built both levels to GDS.

===================== ================ ================ ================
Final DEF             x_signoff        yy_repeat        first build
===================== ================ ================ ================
uwd_tile 6_final.def  1f73c4c1106636aa 1f73c4c1106636aa 1f73c4c1106636aa
hutia_uwd 6_final.def 9fef668fc1d644ff 9fef668fc1d644ff 9fef668fc1d644ff
===================== ================ ================ ================

The figures are the first 16 hex digits of each file's sha256.

The top's DEFs of the two clean clones were also equal at 3_place, 4_cts,
5_1_grt and 5_route.

Verdicts (``runs/excerpts``, which this run generated with
``scripts/excerpts.py``):

::

    SIGNOFF PASS uwd_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS hutia_uwd: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone without the specification's lock
folder beside it; the lock was compared in the runs of the build where
the layouts were made
(``signoff lock``: LOCK PASS). Every figure of both reports equals that of
runs tile-w24-signoff-5 and top-w24-signoff-5 but the simulation's wall
time. The project's checks passed in the same make run: floorplan 14 of 14
and 6 of 6, slice (1,600 registers, 0 moved), utilization, scan flush of
all ten chains (0 wrong bits), four-state (482 checks, 0 unknown), flat
timing (func setup +0.230 / hold +0.080 ns, shift +0.947 / +0.094 ns, worst
over the slow and fast corners), clock latency (4.182 ns and 0.479 ns skew
at the slow corner, 1.822 and 0.214 ns at the fast one), the tiles' IR
currents, and every bad-input target (``own-checks-bad``: each of the 9
targets saw its check fail).

Run clean-signoff-2 repeated ``make signoff`` in a fresh clone of commit
d50a6f8, which changed only the write queue's RTL assertion (bound 7, not
read by synthesis) and the bench's check of ``QUEUE_PEAK``: the top's
netlist and both final DEFs came out the same (9fef668fc1d644ff,
1f73c4c1106636aa), and it gave ``SIGNOFF PASS uwd_tile: 28 passed`` and
``SIGNOFF PASS hutia_uwd: 30 passed`` in 24 minutes, every figure equal to
run clean-signoff but the simulation's wall time, with the project's checks
and every bad-input target passing. ``runs/excerpts`` is generated from
this run.

The project's checks on the build where the layouts were made are named by
run: flat-timing-5 (flat timing), clock-latency-5 (the clock latency
report: insertion delay 4.182 ns and skew 0.479 ns at the slow corner,
1.822 and 0.214 ns at the fast one) and slice-5 (the tile's slice report:
1,600 registers, 0 moved). Both clean-checkout runs gave the same figures.

Per level, mode and corner (setup / hold, ns):

=========== ===== ================== ================== ==================
Level       Mode  slow 1.08 V 125 C  typ 1.20 V 25 C    fast 1.32 V -40 C
=========== ===== ================== ================== ==================
uwd_tile    func  +1.394 / +0.214    +3.479 / +0.119    +3.870 / +0.057
uwd_tile    shift +27.594 / +0.214   +28.479 / +0.119   +28.971 / +0.057
hutia_uwd   func  +0.207 / +0.268    +1.833 / +0.169    +2.427 / +0.093
hutia_uwd   shift +1.021 / +0.268    +3.525 / +0.169    +4.894 / +0.094
=========== ===== ================== ================== ==================


6 Drawn checks on the top
=========================

Run top-extra-drc: ``make hutia_uwd-extra-drc`` ran the sign-off
command's drc check alone, with the kit's extra rules on, on the final top
(the DEF of run clean-signoff, sha256 9fef668fc1d644ff...), in its own
folder, in 4,968 s (83 minutes, most of it in two extra-rule groups on one
core each):

::

    PASS  drc          3 of 3 items passed, 4968 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

862 rules ran; the marker databases of the main, front-end, back-end and
well rules and of the six extra-rule groups hold 0 items. The tiles' cells
were checked inside the top's GDS; only the kit's SRAM is a black box.
The density rules were not run at either level: the layouts carry no
metal fill. Excerpt: ``runs/excerpts/hutia_uwd_extra_drc.txt``.
