.. ==========================================================================
.. mutants_draw2.rst  --  the second mutant draw of release 1.2
.. ==========================================================================

=====================================
Second mutant draw of release 1.2
=====================================

Runs of 2026-12-25 on this machine, on release 1.2's RTL (commit ad28e34),
which no run here changed. Only bench cases, formal checks and this record
are new. Every sign-off run below used ``-j 4`` or fewer cores.

1 The draw
==========

The figures 24 of 30 and 13 of 20 of *Release 1.2 of Hutia-UWD*, section 6,
belong to the top, ``signoff/hutia_uwd.toml``. Run draw2-base repeats that
draw:

::

    signoff run signoff/hutia_uwd.toml --only design,bench,mutants --seed 2 -j 4

It caught 24 of 30 mutants (80%, bar 85%) and 14 of 20 control mutants
(70%, bar 70%): the check failed on the first figure, with 12 survivors.
The release record counts one control mutant fewer caught, and names the
inverted clock of ``u_preset_carriers_gate`` as survivor 4 of its run, where
it is survivor 5 here; no list of that run's survivors is kept, so the two
draws cannot be compared mutant by mutant.

The tile's draw, run draw2-tile (``signoff run signoff/uwd_tile.toml --only
design,bench,mutants --seed 2 -j 4``), passes: 29 of 30 (96.667%) and 17 of
20 (85%; one more proved equivalent by the sign-off, one set aside).

2 Survivors of the top and their answers
========================================

The numbers are those of run draw2-base. A proof task is named as FILE
TASK of ``tools/formal.mk`` (``make formal-draw2`` runs them all).

======= ========================================= =========================================== ==============================
Mutant  Place and change                          Why no bench run caught it                  Answer
======= ========================================= =========================================== ==============================
1       ``rtl/uwd_queue.sv:64``: entry 1 ignores  It changes the write order only when entry  Listed (section 4)
        an older word of its carrier in entry 3   3 holds an older word of entry 1's carrier,
        (``carrier[j] == carrier[k]`` stuck at 0, is blocked by its bank's read, and entry 1
        copy k = 1, j = 3)                        is free. The scheduler counts commits, not
                                                  symbols, so by its RTL an output changes
                                                  only when the older word is a carrier's
                                                  first word, whose restart then follows the
                                                  younger word's commit (not proved). No case
                                                  holds two words of one carrier in the queue
                                                  with the older one blocked.
5       ``rtl/uwd_clkgate.sv:13``: the CLK pin of The register ``preset_carriers`` loads at   Proved: ``gate gate``
        ``u_cfg.u_preset_carriers_gate`` inverted the falling clk edge inside the write's
                                                  cycle instead of the rising edge that ends
                                                  it, with the same data; uwd_ingest reads it
                                                  only with ``preset_strobe``, a cycle later.
8       ``rtl/uwd_cfg.sv:117``:                   The register loads 0 at the first clk edge  Proved: ``reset strobe``
        ``u_cfg.preset_strobe`` is never reset    of every reset; its one reader, uwd_ingest,
                                                  is held in reset meanwhile.
9       ``rtl/uwd_report.sv:116``: bit 43 of the  Bit 43 is bit 19 of the energy. Only the    New case fullscale: caught
        FIFO ring's output held at 0              backpressure case stores reports in the
                                                  ring, and its energies are at most 30,712;
                                                  2^19 is 524,288.
11      ``rtl/uwd_tile_tree.sv:46``: bit 0 of a   D_I of phase 1 is off by 1. In the model,   New case fullscale: caught
        partial sum of ``u_tile1``'s D_I tree     the earlier cases' 209 phase-1 reports have
        inverted                                  \|D\| of 1,620 or more, and D_I + 1 or
                                                  D_I - 1 moves the offset code of 3 of them;
                                                  with the mutant's sign every run passed.
24      ``rtl/uwd_context.sv:128``: ``live[9]``   The landing stage is live whenever its      Proved: ``live live9`` with
        stuck at 1 in stage 10's cancel           carrier is enabled: it differs only for a   ``live pulse``
                                                  carrier enabled again within 10 cycles of
                                                  its disable. APB accesses reach the clk
                                                  domain at least 12 cycles apart.
92      ``rtl/uwd_sched.sv:124``: one flop of     It loads 0 at the first clk edge of every   Proved: ``reset started``
        ``u_sched.started`` is never reset        reset, since ``carrier_enable`` is 0 in
                                                  reset; every other flop of uwd_sched is
                                                  held in reset meanwhile.
93      ``rtl/uwd_cfg.sv:393``: bit 17 of         The counter differs from the 131,073rd      Listed: long counter
        ``REPORTS_SENT`` stuck at 0 in its        report on. The largest case makes 44.
        increment
101     ``rtl/uwd_context.sv:128``: ``live[7]``   As mutant 24, for stage 8.                  Proved: ``live live7`` with
        stuck at 1 in stage 8's cancel                                                        ``live pulse`` (section 4:
                                                                                              PASS in 6,641 s)
102     ``rtl/uwd_apb.sv:105``: ``apb_psel``      ``apb_prdata`` reads 0 between transfers    Listed: unspecified value
        taken as 1 for ``apb_prdata`` in the      while the clk domain is in reset or the
        state IDLE                                address is undefined. The bench samples it
                                                  only with ``apb_pready``.
103     ``rtl/uwd_queue.sv:64``: entry 4's view   It changes the choice only when entries 4   Listed (section 4)
        of entry 7's age inverted                 and 7 hold words of one carrier. Entry 7
        (``older[31]``)                           takes a word only when entries 0 to 6 are
                                                  full (case queue7), and no case then holds
                                                  a word of that carrier in entry 4.
109     ``rtl/uwd_queue.sv:65``: entry 6 never    The case queue7 places a word in entry 6,   New case stress7: caught
        eligible                                  but its carrier sends no more words, so the
                                                  word that stays changes no output.
======= ========================================= =========================================== ==============================

3 Runs
======

The new bench run ``+test=queue7 +then=backpressure
+cases=tests/cases/stress/`` plays the cases stress7 and fullscale
(*Testbench cases*). To stay within the sign-off's 12 runs, the runs
``+test=adaptive`` and ``+test=overrun`` became one run, ``+test=adaptive
+then=overrun``, which passes.

=================== ====================================================== ==========================================
Run                 Command                                                Result
=================== ====================================================== ==========================================
draw2-base          ``--only design,bench,mutants --seed 2 -j 4``, release mutants FAIL: 24 of 30 (80%), 14 of 20
                    1.2's bench                                            (70%); bench 16 of 16 items, 31 s
draw2-tile          ``signoff/uwd_tile.toml``, the same options            mutants PASS: 29 of 30 (96.667%), 17 of 20
                                                                           (85%); survivors 2, 91, 96, 103
draw2-stress        as draw2-base, with the new run                        mutants PASS: 26 of 30 (86.667%), 15 of 20
                                                                           (75%); survivors 1, 5, 8, 24, 92, 93, 101,
                                                                           102, 103; 9, 11 and 109 caught by the new
                                                                           run
default-stress      ``--only design,bench,coverage,mutants -j 3``, the     PASS: 29 of 30 (96.667%), 19 of 20 (95%,
                    default draw with the new run                          1 set aside), survivors 4 and 110, as at
                                                                           the release; lines 99.237% (910 of 917),
                                                                           branches 98.071% (305 of 311); the 12
                                                                           runs simulate in 7.8 s together
draw2-final         as draw2-stress (``-j 3``), after the last edits       as draw2-stress
default-final       as default-stress, after the last edits                as default-stress; the 12 runs simulate in
                                                                           7.7 s together
model               ``make model``                                         48 passed in 48 s
lock                ``signoff lock`` beside the specification's lock       LOCK PASS: 0 of 55 locked files changed
=================== ====================================================== ==========================================

The last edits changed comments and assertions of ``model/gen_cases.py``
and documents; the case files of runs draw2-final and default-final are
byte for byte those of draw2-stress. In run default-final the new run took
0.26 s and ``+test=adaptive +then=overrun`` 0.63 s.

Formal tasks, from ``tools/formal.mk`` (``make formal-draw2`` runs them
all, four solver processes at once; times from ``build/formal/*.result``
of the last run of each task on the files as committed):

==================== ======= ======= ======================================================================
Task                 Result  Time    What it shows
==================== ======= ======= ======================================================================
reset strobe         PASS    1 s     ``preset_strobe`` equal in the miter of uwd_cfg while the reset is high
reset strobe_bad     FAIL    2 s     compared in later resets too: fails at step 6, as it must
reset started        PASS    6 s     ``started`` equal in the miter of uwd_sched while the reset is high
reset started_bad    FAIL    7 s     compared in later resets too: fails at step 9, as it must
gate gate            PASS    1 s     ``preset_carriers`` equal in the miter of uwd_cfg whenever
                                     ``preset_strobe`` is 1; a step is a quarter clk period
gate gate_bad        FAIL    2 s     compared at every step: fails at step 24, as it must
gate gate_free       FAIL    2 s     without the crossing's data rules: fails at step 26, as it must
live pulse           PASS    78 s    two clocks: accesses from APB reach the clk domain at least 12 clk
                                     cycles apart
live pulse_bad       FAIL    34 s    a spacing of 20: fails at step 303 (1.25 ns a step), as it must
live live9           PASS    2,062 s every output of uwd_context equal with stage 10's cancel removed
live live7           TIMEOUT 7,200 s the same with stage 8's cancel removed: undecided in this run
live live9_raw       FAIL    4 s     live[10] itself compared: fails at step 4, as it must
live live9_bad       FAIL    6 s     a disable of 8 cycles, scheduler state cut free: fails at step 39
==================== ======= ======= ======================================================================

The PDR runs of the two miters vary in time. live live7 passed twice
earlier that day: in 3,324 s on the same model, and in 2,348 s on a copy
that also exposed the context's stage flags as unused ports; live live9
passed in 1,500 s earlier and ran past 7,200 s on that copy. Its PASS on
the committed files is the run above. A proof of a spacing of 16 cycles (a
copy of the task pulse) passed in 304 s; with a spacing of 20 the task
fails, so the handshake keeps 16 to 19 cycles between accesses. The tasks
live live9 and live live7 assume 12.

The structural checks of each script (which cells read the mutated
register, which flops are held in reset) are in the headers of the
harnesses ``formal/uwd_formal_reset_free.sv``,
``formal/uwd_formal_gate_clock.sv`` and ``formal/uwd_formal_live.sv``, with
the assumptions of each model.

4 Open
======

- The task live live7 (mutant 101) passed twice and timed out at 7,200 s
  in one run, on the committed files (section 3). Run live7-14400 (``make
  formal-task-live+live7 FORMAL_TIMEOUT_S=14400``, the limit of ``make
  formal-draw2``, on the files of commit fd57980, which the later commits
  leave as they are) ended PASS in 6,641 s: mutant 101 is proved. The
  whole target ``make formal-draw2`` was not run again.
- Mutants 1 and 103 stay survivors, as mutant 17 of the first draw
  (*Hutia-UWD formal checks*, section 5.1). Each needs two words of one
  carrier held in given entries of the write queue. A younger word
  arrives at least 4 cycles after the older one, and the port carries no
  other word meanwhile, so the older word must wait through cycles with no
  write; for mutant 103's entry 7, with the queue at its bound of 7. No
  bench case reaches such a state, and no search was run for one: the
  state search of section 7 keeps no entry numbers.
- Mutant 93 needs 131,073 reports: at one report in 24 cycles, about 3.1
  million clk cycles, over 2 minutes of bench time against the 40 s that
  all runs share.
- Mutant 102 changes ``apb_prdata`` only outside the last access cycle of
  a read, where the Interface, section 5, leaves its value unspecified. No
  proof can replace it: the port's value does change.
- The tile's survivors of run draw2-tile (2, 91, 96 and 103) are each
  proved to change no output of the tile under the rules that the units
  driving the tiles keep (section 5).

5 Survivors of the tile and their answers
=========================================

Runs of 2026-12-25 on this machine, on release 1.2's RTL as it stands at
commit ef7ff3a, which no run here changed. The tile's bench, its cases and its
configuration are unchanged; only the formal files below are new. Every
run used ``-j 4`` or fewer cores.

The tile stands in the top's bench as ``u_tile0`` to ``u_tile3``, and each
tile mutant sits in all four. Run tile-seed2 repeats run draw2-tile, and
both number the mutants alike.

======= ========================================= =========================================== ==============================
Mutant  Place and change                          Why no bench run catches it                 Answer
======= ========================================= =========================================== ==============================
2       ``rtl/uwd_clkgate.sv:13``: pin SCE of     With ``scan_en`` at 0, the gate of the leaf Proved: ``tile2 sce`` with
        ``u_gate_profile_delay.u_gate``           controls opens at every clk edge, not only  ``tile2 gap``
        inverted (the check names the net         at the edge after a block's first sample.
        ``g_stage_gate[1].u_gate_sample.          The profile registers load only at a
        test_enable``, which carries ``scan_en``  block's first sample, so both copies hold
        to every gate of the tile)                the same leaf controls from that edge on.
                                                  The trees read them from block position W
                                                  on, 24 samples later.
91      ``rtl/uwd_tile.sv:81``: bit 4 of          The position loses 16 in a clk cycle        Proved: ``tile2 hold91`` with
        ``sample_position`` stuck at 0 on its     without a sample once it is 16 or more. A   ``tile2 gap``
        hold path (input A of the multiplexer on  block's samples come in consecutive cycles
        ``in_valid``, which the check places at   (``uwd_sched`` reads indices 0 to 55 back
        line 81)                                  to back, ``uwd_context`` delays them
                                                  alike), so a cycle without a sample comes
                                                  only between blocks, and the next sample
                                                  starts a block and loads position 0.
96      ``rtl/uwd_tile.sv:71``: ``stage0_valid``  ``in_valid`` is 0 while the tile's reset is Proved: ``tile2 valid`` with
        is never reset                            low, so the flop differs only from a        ``tile2 gap``
                                                  reset's fall to its first clk edge. At that
                                                  edge the mutant loads the leaf controls,
                                                  ``tree_energy_s1`` and the product line
                                                  once more; after the reset each of them is
                                                  loaded again before a tree reads it.
103     ``rtl/uwd_tile.sv:81``: bit 0 of          As mutant 91: the position changes in       Proved: ``tile2 hold103``
        ``sample_position`` inverted on the same  every cycle without a sample, and such a    with ``tile2 gap``
        hold path                                 cycle comes only between blocks.
======= ========================================= =========================================== ==============================

No bench case can tell any of the four from the RTL: each proof shows that
the tile's outputs do not change under the rules that ``tile2 gap``
proves on the units that drive the tiles.

5.1 Formal tasks
----------------

The tasks are those of ``formal/uwd_tile_draw2.sby``, run by ``make
formal-tile-draw2`` (``tools/formal.mk``, four solver processes at once;
exit status 0, 249 s). Times are from ``build/formal/tile2_*.result``.

=================== ====== ===== ===================================================================
Task                Result Time  What it shows
=================== ====== ===== ===================================================================
tile2 gap           PASS   2 s   On ``uwd_sched``, ``uwd_context`` and ``uwd_reset_sync`` with every
                                 input free: a ``tile_valid`` without ``tile_first`` follows a cycle
                                 with ``tile_valid``, out of reset; ``tile_valid`` is 0 while the clk
                                 domain's reset is low
tile2 hold91        PASS   2 s   Miter of the tile and mutant 91 under both rules: the six block
                                 control signals equal in every cycle, ``sample_position`` equal
                                 while ``stage0_valid``, ``out_valid`` equal out of reset
tile2 hold103       PASS   2 s   The same for mutant 103
tile2 sce           PASS   249 s Miter with mutant 2: the control as above, the leaf controls
                                 equal at every edge at which a tree's first stage loads them
tile2 valid         PASS   39 s  Miter with mutant 96: the control (``stage0_valid`` and
                                 ``stage0_first`` out of reset), the leaf controls, bit 0 of each
                                 of the 23 product words and ``tree_energy_s1`` equal at every edge
                                 at which a first stage loads them
tile2 gap_bad       FAIL   32 s  Two cycles with ``tile_valid`` asked for: fails at step 93, at a
                                 block's second read, as it must
tile2 hold91_free   FAIL   2 s   Only the first input after a reset held to ``in_first``: fails at
                                 step 22, as it must
tile2 hold103_free  FAIL   2 s   The same for mutant 103: fails at step 6, as it must
tile2 sce_free      FAIL   3 s   No input rule: fails at step 27, as it must
tile2 valid_busy    FAIL   3 s   ``in_valid`` free in reset: fails at step 3, as it must
=================== ====== ===== ===================================================================

The script checks, before each miter is built, that the mutated register or
gate reaches the outputs only as the harness's header states: the fan-out
of ``sample_position``; for ``sce`` and ``valid``, the flops that read the
leaf controls, ``tree_energy_s1`` and the product line, the inputs of the
trees' first stages, and the readers of ``stage0_valid`` and
``stage0_first``. In ``sce`` and ``valid`` it merges the flops that are
alike in both copies, among them the sample line, after a check that no two
flops of one copy merge. The model, its assumptions and the reasoning that
makes the miters cover the tile's outputs are in the headers of
``formal/uwd_formal_tile_gap.sv`` and ``formal/uwd_formal_tile_draw2.sv``.

The structural checks fail on a bad input. In run structural-bad, the task
``sce`` ran on a copy of ``rtl/uwd_tile.sv`` under ``build/`` with one
change each time, and ended ERROR both times: with ``leaf_qpsk`` driving
``scan_out``, at the check that the changed registers reach no output; with
``tree_energy_s1`` clocked by the gate of the leaf controls, at the count of
9 flops on that gate (10 found).

5.2 Runs
--------

================= ================================================ ===========================================
Run               Command                                          Result
================= ================================================ ===========================================
tile-seed2        ``signoff run signoff/uwd_tile.toml --only       mutants PASS: 29 of 30 (96.667%), 17 of 20
                  design,bench,mutants --seed 2 -j 4``             (85%; mutant 109 proved equivalent by the
                                                                   sign-off, 95 set aside); survivors 2, 91,
                                                                   96, 103; bench 15 of 15 items; the 12 runs
                                                                   simulate in 6.1 s together
formal-tile-draw2 ``make formal-tile-draw2``                       5 proofs PASS, 5 broken copies FAIL
                                                                   (section 5.1); exit status 0
tile-seed2-final  as tile-seed2, after the formal files            as tile-seed2: 29 of 30, 17 of 20,
                                                                   survivors 2, 91, 96, 103; the 12 runs
                                                                   simulate in 8.2 s together
tile-default      ``signoff run signoff/uwd_tile.toml --only       PASS: 30 of 30 (100%), 18 of 20 (90%),
                  design,bench,coverage,mutants -j 4``             survivors 105 and 106 (*Hutia-UWD formal
                                                                   checks*, section 8); lines 100% (135 of
                                                                   135), branches 100% (24 of 24); the 12
                                                                   runs simulate in 5.5 s together
lock-tile2        ``signoff lock`` beside the specification's lock LOCK PASS: 0 of 55 locked files changed
================= ================================================ ===========================================

5.3 Rows for the design review
------------------------------

======= ================================================ =================================== ======
ID      Case                                             Covered by                          State
======= ================================================ =================================== ======
MT2-2   Gate of the leaf controls open at every edge     ``tile2 sce`` and ``tile2 gap``:    closed
        (SCE inverted): no output changes                PASS; ``sce_free`` FAILs
MT2-91  Position bit 4 cleared in cycles without a       ``tile2 hold91`` and ``tile2 gap``: closed
        sample: no output changes, a block has no gap    PASS; ``hold91_free`` FAILs
MT2-96  ``stage0_valid`` without reset: no output        ``tile2 valid`` and ``tile2 gap``:  closed
        changes, ``in_valid`` is 0 in reset              PASS; ``valid_busy`` FAILs
MT2-103 Position bit 0 inverted in cycles without a      ``tile2 hold103`` and ``tile2       closed
        sample: no output changes, a block has no gap    gap``: PASS; ``hold103_free`` FAILs
======= ================================================ =================================== ======
