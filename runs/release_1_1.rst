.. ==========================================================================
.. release_1_1.rst  --  release 1.1 of Hutia-UWD
.. ==========================================================================

========================
Release 1.1 of Hutia-UWD
========================

Release 1.1 is commit f27c749. Against release 1.0 (commit d50a6f8) it
changes formal checks, bench cases, scripts and documents; the RTL,
constraints, flow settings and layouts are those of release 1.0.

1 Runs
======

Run clean-signoff-3: ``make signoff`` in a fresh clone of commit f27c749,
with an empty build folder (2026-12-24, 26 minutes). It built both levels
from the RTL to GDS, ran the sign-off command on each, the project's own
checks and every bad-input target; make ended with status 0. In the same
clone, run release-1.1 then ran the sign-off command with its release bars
on each level, tile first, and run handoff-1.1 wrote the hand-off set
(``make handoff``, 56 s, 34 files):

::

    signoff run signoff/uwd_tile.toml -j 8 --release
    signoff run signoff/hutia_uwd.toml -j 8 --release

=========== ========================================================================= ========
Level       Verdict (run release-1.1)                                                 Time
=========== ========================================================================= ========
uwd_tile    SIGNOFF PASS uwd_tile: 28 passed; not applicable: lock, frozen, macros,     4 min
            rebuilt, levels, faults
hutia_uwd   SIGNOFF PASS hutia_uwd: 30 passed; not applicable: lock, frozen, rebuilt,   16 min
            faults
=========== ========================================================================= ========

Both reports say ``release: true`` and list no check left out. ``record``
passed at both levels (16 of 16 and 17 of 17 items): every figure recorded
in runs/signoff.csv was met again, so no recorded figure moved. ``lock`` is
not applicable in a clone without the specification's lock folder beside
it. The whole sign-off of run clean-signoff-3 gave the same two verdicts
before the release runs. ``signoff/pending`` is empty.

2 Function checks on the bench of this release
===============================================

The bench has 12 runs; the case ``queue7`` plays first in the run
``test=queue7,then=single``, and the case ``silence`` has a carrier whose
profile masks symbols 20 and 21. Figures of run release-1.1:

=================== ============================== ==============================
Check               uwd_tile                       hutia_uwd
=================== ============================== ==============================
bench               15 of 15 items, 12 runs pass   16 of 16 items, 12 runs pass
line coverage       100% (135 of 135)              99.436% (881 of 886)
branch coverage     100% (24 of 24)                98.311% (291 of 296)
mutants, all        30 of 30 caught                28 of 30 caught
                    (release 1.0: 27 of 30)        (release 1.0: 27 of 30)
mutants, control    18 of 20 caught                19 of 20 caught
                    (release 1.0: 18 of 20)        (release 1.0: 18 of 20)
survivors           105, 106                       17, 23, 110
=================== ============================== ==============================

What answers each survivor is in *Hutia-UWD formal checks*, section 5:
tile mutants 105 and 106 and top mutants 23 and 110 are proved unable to
change an output (``tile first``, ``tile position``, ``tile valid``,
``sched prove``, ``sched restart``); top mutant 17 is undecided and a listed
weakness of the bench (section 5.1 there: an over-approximating search
reached a spurious target after 19 steps and 214,654,205 states, and an
under-approximating one its fixed point with no target).

3 Layouts against release 1.0
=============================

SHA-256 of the final DEFs of run clean-signoff-3 and of release 1.0's
clone (run clean-signoff-2):

=========== ================================================================== =========
Level       6_final.def, SHA-256                                               Release 1.0
=========== ================================================================== =========
uwd_tile    1f73c4c1106636aa5e303d2649eb2ca1d32d7c43464d49ac4869d9a2fb83caaa   equal
hutia_uwd   9fef668fc1d644ff8440107a4c6139f5cac75754dd7332ab19a09418ad38e57a   equal
=========== ================================================================== =========

The GDS files differ from release 1.0's only in their date stamps: a
KLayout layout comparison (``LayoutDiff``) of each level's ``6_final.gds``
against release 1.0's found them identical.

Figures of the release runs, equal to release 1.0's:

============================ ================ ==================
Figure                       uwd_tile         hutia_uwd
============================ ================ ==================
Setup slack, slow corner     +1.394 ns        +0.207 ns
Hold slack, fast corner      +0.057 ns        +0.093 ns
Static IR drop (limit 1.5%)  0.029%           0.107%
Power on the workload        9.72 mW          65.90 mW
Die area (goal)              540,374 um2      7,151,009 um2
                             (540,500)        (7,152,000)
Logic cells                  14,701           27,504 (86,308 all)
Placed cells without fill    16,504           44,857
============================ ================ ==================

4 Excerpts
==========

``runs/excerpts/uwd_tile_release.txt`` and
``runs/excerpts/hutia_uwd_release.txt`` (run release-1.1);
``runs/excerpts/*_signoff.txt``, flat timing, clock latency, slice, cells by
class and tiles' IR currents (run clean-signoff-3, written by ``make
excerpts``); ``runs/excerpts/handoff_manifest.txt`` (run handoff-1.1).

What release 1.1 does not sign off is listed in README's status.
