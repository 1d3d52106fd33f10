.. ==========================================================================
.. queue_bound.rst  --  record of the write queue's bound and the mutant runs
.. ==========================================================================

=====================================
Write-queue bound and mutant answers
=====================================

Runs of 2026-12-24 on this machine. The RTL, constraints and layouts are
those of release 1.0 (commit d50a6f8); only formal checks, bench cases and
documents changed. Methods and figures in full: *Hutia-UWD formal checks*,
sections 4 to 8.

1 The bound
===========

================ ================================== ========= ======================================================
Run              Method                             Time      Result
================ ================================== ========= ======================================================
queue-bound7     Window BMC, ``abc bmc3``            2,421 s   undecided: frames 0 to 22 of the 35 a proof needs
drop-reach7      PDR from reset                     8,125 s   undecided, stopped at frame 16
drop-accept      PDR from reset, ``a_accept`` alone 8,125 s   undecided, stopped at frame 15
drop-window7     PDR over busy-period windows       8,125 s   undecided, stopped at frame 14
int7             ABC interpolation                  7,471 s   undecided, stopped, no interpolant
dprove7          ABC ``dprove``                     63 s      undecided at its PDR limit of 60 s
kind7            k-induction, depth 20, invariants  114 s     undecided: the step fails from an unreachable state
reach-busy       State search with busy count       2,430 s   undecided, stopped at 369,522,696 states
reach-bound      State search of a sound            195 s     PASS: fixed point, 26,421,926 states, occupancy at
                 abstraction (``make formal``)                most 7, no drop, at most 3 words of one carrier
reach-queue6     The same with 6 entries            13 s      FAIL as required: a drop, 12 steps from a start
================ ================================== ========= ======================================================

2 Mutants
=========

The sign-off's mutant check with the bench of this work (cases ``queue7``
and ``silence``), runs ``entry7_mutants`` (top) and ``entry7_tile_mutants``
(tile):

========= ============================= ============================= ===============================================
Level     Release 1.0                   This work                     Survivors
========= ============================= ============================= ===============================================
hutia_uwd 27 of 30, 18 of 20 caught     28 of 30, 19 of 20 caught     17 (listed weakness), 23 and 110 (proved
                                                                      equivalent: ``sched prove``, ``sched restart``)
uwd_tile  27 of 30, 18 of 20 caught     30 of 30, 18 of 20 caught     105 and 106 (proved equivalent under the reset
                                                                      rule: ``tile first``, ``position``, ``valid``)
========= ============================= ============================= ===============================================

The release runs of this bench are recorded in *Release 1.1 of
Hutia-UWD*.

3 Mutant 17
===========

Searches for a state in which mutant 17 chooses differently from the RTL
(*Hutia-UWD formal checks*, section 5.1; ``make formal-attempts``, tasks
``older any`` and ``older first``), one thread each:

================ ================================== ========= ======================================================
Run              Method                             Time      Result
================ ================================== ========= ======================================================
older-any        Slot classes guessed at slot 7     1,609 s   undecided: a target after 19 steps, 214,654,205
                 (over-approximation)                         states; spurious when replayed with its path's slots
older-first      Slot classes of the first path     398 s     undecided: fixed point, 44,715,901 states, no target
                 (under-approximation)                        on those paths
older-exact      Every slot class in every state    stopped   undecided: 110,149,391 states after 15 steps, and
                 (exact)                                      29,541,724 after 13 in a second run; program not kept
older-binary     Below slot 3 or not, exact in      stopped   undecided: 36,747,003 states after 14 steps, then the
                 every state; slot 3 guessed                  limit of 40,000,000; program not kept
================ ================================== ========= ======================================================

Mutant 17 stays a listed weakness of the bench.
