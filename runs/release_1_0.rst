.. ==========================================================================
.. release_1_0.rst  --  release 1.0 of Hutia-UWD
.. ==========================================================================

========================
Release 1.0 of Hutia-UWD
========================

Release 1.0 is commit d50a6f8. Its layouts and sign-off figures are those of
run clean-signoff-2 (*Closure of both levels from a clean checkout*,
section 5): ``make signoff`` in a fresh clone of that commit, with an empty
build folder. In the same clone, run release-1.0 then ran the sign-off
command with its release bars on each level, tile first, nothing open:

::

    signoff run signoff/uwd_tile.toml -j 8 --release
    signoff run signoff/hutia_uwd.toml -j 8 --release

=========== ========================================================================= ========
Level       Verdict                                                                   Time
=========== ========================================================================= ========
uwd_tile    SIGNOFF PASS uwd_tile: 28 passed; not applicable: lock, frozen, macros,     4 min
            rebuilt, levels, faults
hutia_uwd   SIGNOFF PASS hutia_uwd: 30 passed; not applicable: lock, frozen, rebuilt,   14 min
            faults
=========== ========================================================================= ========

Both reports say ``release: true`` and list no check left out. ``record``
passed at both levels (16 of 16 and 17 of 17 items): every recorded figure
of runs/signoff.csv was met again. ``lock`` is not applicable in a clone
without the specification's lock folder beside it; in the build where the
layouts were made the
lock compares clean (``signoff lock``: LOCK PASS, 0 of 2 locked files
missing or changed). At a release of over 10,000 cells the command leaves
out the kit's extra DRC rules; run top-extra-drc ran them on the same top
layout, with 0 markers. ``signoff/pending`` is empty: no check is open and no
row stands in for one.

Figures of the release runs (the same as run clean-signoff-2):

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

After the release runs, ``make handoff`` in the same clone (run handoff-1.0,
38 s) wrote the hand-off set of both levels from these databases; its
manifest names commit d50a6f8, both release verdicts, and the checksums
that tie the tile's LEF and Liberty to the top's stages and sign-off.

Excerpts: ``runs/excerpts/uwd_tile_release.txt``,
``runs/excerpts/hutia_uwd_release.txt`` and
``runs/excerpts/handoff_manifest.txt``.

What release 1.0 does not sign off is listed in README's status: the
write-queue bound of 7 is not proved (a bound of 6 was refuted), three
mutants of the queue's entry 7 survive the bench, the density rules were
not run, and the fast-corner figures into the SRAMs rest on the kit's
-55 C view.
