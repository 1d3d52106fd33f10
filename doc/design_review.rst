==============================================
Hutia-UWD design review
==============================================

The plan of Hutia-UWD was reviewed twice before design work: first the
architecture, then the specification with its floorplan and clocking. Two
more faults of the plan were found while the RTL and the model were written.
Each finding below gives the case that failed, its severity, the fix in the
design, the test or run that covers it, and its state. A finding is serious
when its case gives a wrong report, a hang or a layout that cannot pass
sign-off, and minor when it would mislead a number or a later step. The
specification, *Hutia-UWD burst preamble correlator*, is cited as the
Specification.

1 Tests and runs
================

A finding is closed when the tests and runs named beside it exist in the
repository, cover its failing case, and passed in the run named. A finding
is open when part of its case is not run or its fix rests on an argument
that no run checks, and the reason is given beside it. Of the 30 findings,
29 are closed and 1 is open.

The findings are covered by these tests and runs:

- Bench runs of the testbench ``hutia_uwd_tb``, named by their ``test``
  plusarg: ``workload``, ``single``, ``aligned``, ``staggered``,
  ``adaptive``, ``config``, ``backpressure``, ``overrun``, ``silence``,
  ``wrap``, ``offsets`` and ``reset``. Their cases are generated from the
  model and described in *Testbench cases*. All 12 gave ``BENCH PASS``
  against the model's reports and counters, with the RTL's assertions
  enabled, in the top's sign-off run top-w24-signoff-5. The RTL and the
  testbench have not changed since that run. In the same run the bench
  covers 99.4% of the lines and 98.3% of the branches, and catches 27 of 30
  mutants and 18 of 20 control mutants. The surviving mutants are three in
  entry 7 of ``u_queue`` (one of them a control mutant), the missing reset
  of ``u_sched.read_symbol``, and the term ``~act_restarted`` of ``u_sched``
  held at 1 (a control mutant). CI runs the bench, with coverage and
  mutants, at every landing.
- The model's 45 tests, run by ``make model``, which CI also runs at every
  landing. All 45 pass.
- The tile's routed layout at W = 24, placed with the column script, and its
  sign-off run tile-w24-signoff-5: ``SIGNOFF PASS``, 28 checks passed. The
  slice report of the routed tile, run slice-5 (project script), comes from
  the same layout.
- The top's routed layout and its sign-off run top-w24-signoff-5 on the
  same tile layout: 30 checks passed, 3 did not apply, and ``record``
  failed. It failed because the sign-off's list of open items held a row
  for the figure ``excepted_endpoints`` under which nothing failed any
  more. That row has since been removed. The flat clock latency report, run
  clock-latency-5 (project script), comes from the same layouts.
- The rebuild of both levels from a clean checkout, run clean-rebuild. The
  tile gave ``SIGNOFF PASS``. The top passed 30 checks and failed
  ``record``, because its layout differed from the recorded one from the
  clock tree stage on. The cause was found (*Closure of both levels from a
  clean checkout*, section 2): the recorded top layout was stale. No stage
  stamp of the top held the tile's Liberty views, so the top was not
  rebuilt when the tile's fast view was rewritten, and the clock tree
  stage's hold repair reads that view. The top's stamps now hold the tile's
  and the SRAM's LEF and Liberty views. A new build of both levels from a
  clean checkout is recorded in the same document, section 5.

The layout figures below are those of runs tile-w24-signoff-5 and
top-w24-signoff-5 and of the reports made from their layouts. A row that
cites run top-w24-signoff-5 cites checks that passed in it.

The layout runs are listed in *Runs*, each with its record.

2 Review of the architecture
============================

The findings of the first review are listed in the following table.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
DR-O1  One carrier, W = 32: block 2 starts    serious  The running sum subtracts the sample   Bench ``single`` (one carrier), ``silence`` (two   closed
       with symbols 32 to 63 of block 1 in             that leaves tap W - 1 only from the    carriers in turn) and ``workload`` (16 carriers):
       the delay line, the sum removes them            block's (W+1)-th sample on.            energy of back-to-back blocks against the model.
       again, and the first position gets                                                     Model tests ``test_energy_back_to_back`` and
       about 1/32 of its energy.                                                              ``test_energy_in_model_blocks``, and
                                                                                              ``test_energy_check_fails_without_block_rule``,
                                                                                              which shows the check failing without the rule
DR-O2  (With DR-L2.) An enabled carrier of    serious  A position detects only when its       Bench ``silence``: zero gaps before and between    closed
       all-zero samples has metric 0 and               energy is above 0, in the model and    bursts, no report from silence. Model tests
       energy 0, and 0 >= threshold x 0                the RTL.                               ``test_silence_gives_no_report`` and
       holds, so every position detects and a                                                 ``test_silence_check_fails_without_energy_rule``
       burst after silence lands in an open
       run.
DR-O3  A 14-iteration CORDIC errs by up to    serious  The specification defines the CORDIC   Bench ``offsets``: best phases 0 to 3, sums on the closed
       atan(2^-13), so about 4% of angles              step by step, and the model runs the   axes, in every quadrant and at full scale, offsets
       near a 12-bit step land on the                  same steps and truncates their result. exact against the model. Model tests
       neighbouring code against an ideal                                                     ``test_cordic_axes_exact``,
       atan2.                                                                                 ``test_cordic_within_bound`` and
                                                                                              ``test_cordic_check_fails_on_wrong_constant``
DR-L1  All 16 carriers at 31.75 symbols, then serious  The overrun rule acts at               Bench ``adaptive`` (that traffic at W = 24,        closed
       each block's samples sent only to               ``commit - b0`` > 120 and skips, flags ``commit - b0`` up to 101, no overrun) and
       carriers not yet served: the last one           and counts positions that would be     ``overrun`` (``CONTROL.hold``, then blocks
       starts at ``commit - b0`` = 130.5               overwritten. The model's worst case of starting at ``commit - b0`` = 120 and 121, the
       symbols at W = 40, beyond the                   that traffic reaches 120 at W = 34 and second with one overrun step, flagged and
       128-symbol ring.                                121 at W = 35, so W is allowed from 24 counted). Model tests
                                                       to 34 (Specification, section 5.2),    ``test_ring_bound_holds_to_34``,
                                                       not to 37 as first planned.            ``test_ring_bound_fails_from_36`` (W = 36 and 40),
                                                                                              ``test_overrun_limit_probe`` and
                                                                                              ``test_probe_check_fails_on_other_limit``
DR-L3  Back-to-back blocks of carriers on     serious  The threshold is latched at block      Bench ``config``: carriers in turn on profiles     closed
       different profiles: the first block's           start and carried in the block context with different thresholds, and a threshold write
       last positions meet the second block's          to the peak logic.                     during a block that must still see the old
       threshold. A threshold written                                                         threshold
       mid-block lands the same way.
DR-L4  A run open when its carrier is         serious  A block that does not follow the       Bench ``config`` (disable and re-enable with a run closed
       disabled never ends, and after                  carrier's last position is flagged,    open, and a skipped block with a run open),
       re-enable two preambles give one                and the peak logic reports the open    ``overrun`` (an overrun step with a run open) and
       report. An overrun or a skipped block           run before it. Disabling a carrier     ``wrap`` (carrier 8 preset while enabled with a
       joins runs the same way.                        clears its open run, counted as a      run open: the first block after the preset reports
                                                       dropped report.                        that run and opens a new one)
DR-L5  ``rst_n`` low, ``presetn`` high: an    serious  The clk domain's reset state is        Bench ``reset``: reads and writes with ``rst_n``   closed
       APB write raises a request that is              carried into pclk, accesses end in     held low, each ending at once with ``apb_pslverr``
       never acknowledged, ``apb_pready``              their first cycle with ``apb_pslverr`` = 1 and no write taking effect, then normal access
       stays low, and the request executes on          = 1, and a pending request is          after release
       the reset registers afterwards.                 withdrawn.
DR-B1  50 bits a tap at 16.8 um a scan flop   serious  Two bits share a column on alternate   Slice report of the routed tile, run slice-5, on   closed
       need 840 um of columns in a tile about          rows, on a 17.28 um pitch, with a tap  the layout of run tile-w24-signoff-5: 1,600
       550 um wide, so the legaliser would             pitch of 8 to 9 rows.                  scripted registers, 0 missing, 0 moved, 0 beyond 2
       move the scripted registers beyond 2                                                   rows, worst 0.00 rows
       rows.
DR-B2  Metal1 and Metal5 are both horizontal, serious  Vertical Metal4 straps join the rails  Tile sign-off run tile-w24-signoff-5: the grid     closed
       so Metal1 rails under Metal5 straps             to the Metal5 straps, which stay the   check passes, and static IR drop is 0.029% (0.345
       meet them only where they coincide and          tile's supply pins.                    mV) against the 1.5% limit
       19 rows in 20 float.
DR-B3  With the 8:1 select in the band, about serious  The 8:1 select sits in the bank        Top sign-off run top-w24-signoff-5: the routing    closed
       606 wires must cross the lower SRAM             channel, so only the 64 selected bits  check finds 0 violations, 0 shorts and 0 of 44,939
       row through gaps of about 62 um, which          cross: 158 wires.                      signal nets open. The first top run, top-w24-grt,
       hold 258 vertical tracks on Metal2 and                                                 overflowed by 28 tracks at the western gap until
       Metal4.                                                                                the write word was fixed under the western and
                                                                                              eastern gaps
L1     Counting ``sustained_pct`` over all    minor    It counts the positions that the       Bench ``workload``: ``sustained_pct`` = 100 in run closed
       samples would read below 100 at full            offered samples complete into whole    top-w24-signoff-5
       throughput, because the first W                 blocks.
       symbols and a trailing partial block
       are never correlated.
L2     A landing register on the tile inputs  minor    The tile inputs come straight from the Every bench run, through the RTL's tile latency    closed
       would add a cycle that the context              read word register, landing registers  assertion. Top sign-off run top-w24-signoff-5,
       delay line did not count.                       sit only on the tile outputs, and the  slow corner: the read word to the tiles has +3.788
                                                       context delay line counts them.        ns of setup slack
L3     Symbol comparisons across the wrap at  minor    Every comparison is modulo 2^24, and   Bench ``wrap``: counts preset to 2^24 - 151 and    closed
       2^24 are wrong unless taken modulo              presets bring the counts near the      2^24 - 41, unique words before, across and after
       2^24, and reaching the wrap by traffic          wrap.                                  symbol 0, and carrier 8 preset to 2^24 - 29 while
       takes 3 s.                                                                             enabled, whose first block after the preset reads
                                                                                              across the wrap
L4     Full scale hits powers of two (C =     minor    Widths are ``$clog2`` of the maximum   Model tests ``test_package_widths`` and            closed
       8,192, E = 2^20 at W = 32), where               plus one, and one more for a sign.     ``test_width_check_fails_one_bit_short``. Bench
       ``$clog2`` of the maximum is one bit                                                   ``offsets`` with full-scale samples
       short.
L5     Hold into the SRAM inputs is 0.76 to   minor    The SRAM clock pins sit at the early   Top sign-off run top-w24-signoff-5: hold slack     closed
       1.05 ns at the slow corner, about 600           end of the skew window, and the delay  into the SRAM pins +0.093 ns at the fast corner
       delay cells if the SRAM clocks are not          cells count in the top's size.         and +0.352 ns at the slow corner. The SRAM clock
       early.                                                                                 pins are the earliest clk sinks, 3.704 to 3.744 ns
                                                                                              at the slow corner (run clock-latency-5). At
                                                                                              6_final the top holds 1,747 hold buffers and delay
                                                                                              cells and 3,125 clock tree cells (*Closure of both
                                                                                              levels from a clean checkout*, section 4.3)
L6     The landing register can stand 2.4 mm  minor    The threshold product has a register   Top sign-off run top-w24-signoff-5: setup slack    closed
       from the peak logic, too far for the            stage of its own.                      +0.207 ns at the slow corner over the whole top,
       product and the compare in one cycle.                                                  and +0.934 ns into the threshold product registers
L7     A Metal5 strap over an SRAM in only    minor    Straps in both bands: VDD within 38.8  Top sign-off run top-w24-signoff-5: the grid check closed
       one supply band leaves the other                um of the pin edge, VDDARRAY from 45.5 passes, and static IR drop is 0.107% (1.28 mV)
       band's Metal4 pins unconnected.                 um on.
====== ====================================== ======== ====================================== ================================================== ======

3 Review of the specification
=============================

The findings of the second review are listed in the following table.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
SR-1   The symbol index and phase in a report serious  Every valid sample of a carrier is     Bench ``config`` (carrier 10 enabled between two   closed
       counted from a point the demodulator            counted from reset, enabled or not,    samples after 405 samples sent while disabled, its
       cannot know, such as the carrier's              and storing starts at the next phase-0 first sample after the enable phase 1, symbol
       enable, so it could not place a report          sample after enable.                   index and phase against the model) and ``reset``
       on its samples.
SR-2   The top and the tile could each use    serious  Each level has 1.5%: the top from its  Static IR drop 0.107% (1.28 mV) in the top         closed
       the whole 3% IR-drop limit, and the             supply pins to the tile pins, the tile sign-off run top-w24-signoff-5 and 0.029% (0.345
       drops add: a cell in a tile could see           from its Metal5 pins. Each share is a  mV) in the tile sign-off run tile-w24-signoff-5.
       up to 6%.                                       locked sign-off limit of its level.    The IR check of each run holds its level to 1.5%
SR-3   A clk-domain reset set the pclk side's serious  The reset state is caught by an        Bench ``reset`` (``rst_n`` in each clk half-cycle  closed
       error state asynchronously, so                  asynchronous set and passed through    around a write or a read crossing). Crossing check
       ``apb_pready`` and ``apb_pslverr``              two more pclk stages before it affects of the top sign-off run top-w24-signoff-5: 2,096
       could change between pclk edges,                ``apb_pready``, ``apb_pslverr`` or the crossings, 0 unlisted. It checks structure only,
       inside the master's setup window.               request.                               and leaves pulse widths and data stability to the
                                                                                              bench
SR-4   A carrier disabled while its block was serious  The remaining positions of the         Bench ``config``: carriers 6 and 7 disabled while  closed
       in the tiles finished the block after           carrier's block are cancelled: they    a block of theirs is in the tiles and in the peak
       the run was cleared, opened a new run,          neither open nor extend nor report a   logic, then enabled again, with a burst that must
       and that stale run was reported after           run.                                   give its own report. The generator moves each
       re-enable.                                                                             disable over 20 cycles with the same reports.
                                                                                              Model test
                                                                                              ``test_config_disables_cancel_runs_in_flight``
SR-5   ``presetn`` alone, in the cycles when  serious  Address and data are held in pclk      Bench ``reset``: ``presetn`` at its minimum length closed
       the clk domain captured a write,                registers without reset while a        in each clk half-cycle of a write crossing,
       changed the address or data under it,           request is pending, and ``presetn``    register holds the old or the new value, never a
       so a register took part of a write.             has a minimum length that covers the   mix
                                                       capture and the acknowledge.
SR-6   A block whose profile was not valid    serious  A skipped block advances the carrier's Bench ``config``: carrier 8's profile not valid    closed
       either stalled the scheduler on that            position by 32 with no read, is        for three of its blocks, the first of them with a
       carrier or let the run continue across          counted, and sets the carrier's gap    run open, while carrier 9 is served and reports
       the 32 skipped positions, joining two           flag, so the next block does not
       runs.                                           follow.
====== ====================================== ======== ====================================== ================================================== ======

4 Faults found in implementation
================================

Two faults of the plan were found while the RTL and the model were written.
Both change figures of the architecture, and they are listed in the
following table in the same form.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
IM-1   Sixteen carriers in round-robin order  serious  The queue writes the oldest entry      Every bench run: the RTL asserts at most 7         open
       with aligned phases and symbol counts           whose bank is not read and that has no entries, and the bench holds ``QUEUE_PEAK`` to at
       s0 + 2c (modulo 8): an in-order write           older entry of its own carrier.        most 7 (it read 1 to 4 in run top-w24-signoff-5).
       queue reaches 9 entries, and with 8             Searches over adversarial orders and   A formal check (*Hutia-UWD formal checks*, section
       entries one word is lost.                       over 16-word bursts give at most 6     3) refuted the earlier bound of 6: legal traffic
                                                       entries (Specification, section 4.1).  reaches 7 entries, no word dropped, and the case
                                                                                              also runs through the top's ports (``formal-
                                                                                              queue7``). Open: that 7 is the bound, so that no
                                                                                              word is ever dropped, is not proven; the bounded
                                                                                              runs reached 22 of the 35 steps needed

IM-2   ``MSQ_W`` taken from 2 (256 W)^2 is    minor    ``MSQ_W`` is                           Model tests ``test_package_widths`` and            closed
       one bit wider than \|C\|^2 can reach,           ``$clog2((256 W)^2 + 1)``, since \|x   ``test_metric_check_fails_on_wrong_shift``, which
       because \|x conj(u)\| <= 256 already            conj(u)\| <= 256. At W = 24 it is 26   fails on a wrong shift. Bench ``offsets`` with
       includes the QPSK factor. The metric's          bits, ``METRIC_SHIFT`` 10 and          full-scale samples
       top bit was then always 0, and the              ``THR_SHIFT`` 20.
       metric lost one bit of resolution.
====== ====================================== ======== ====================================== ================================================== ======

5 Review of the release 1.2 plan
================================

The plan of release 1.2 (power and cell recovery at the top, *Hutia-UWD
architecture*, section *Release 1.2*) was reviewed before its changes were
made. The findings and the runs or counts that cover them are listed in the
following table. The release's runs are recorded in *Release 1.2 of
Hutia-UWD*; the counts come from run recovery-counts-1 on release 1.1's
netlist and final DEF (``make recovery-counts``), and the measured figures
from run clean-signoff-5 and the project's reports on its layouts.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
R12-1  The counted changes do not reach a     serious  Gated registers load directly, with no Counts before any change (run recovery-counts-1):  closed
       cell target of 41,500: 44,857 - 41,500          hold multiplexer; each change's        changes 1 to 3 reach 42,509 (margin -9 against
       = 3,357 cells, against about 2,700              removals counted on release 1.1's      42,500), 41,258 with shared tie cells. Measured:
       that the changes remove.                        netlist before it is made; the target  40,178 placed cells without fill
                                                       is 42,500.                             (``make cell-classes``, which fails above 42,500)
R12-2  Removing the balancing delay moves the serious  The freed delay goes back once, in     Flat clock latency report (``make clock-latency``, closed
       flops' mean arrival, from which the             front of the trunk root; the mean      which fails outside the window): top flops' mean
       port budgets count, and the neighbours          stays within 50 ps of release 1.1's    3.874 ns at the slow corner against release 1.1's
       see it; the block's own sign-off does           (3.874 ns flat, slow corner).          3.874 ns; tile ports and SRAM pins set from it as
       not.                                                                                   before
R12-3  Power split double-counted: 39.19 +    minor    The plan gives 38.87 mW of the tiles'  The sign-off command's ``power_mw``, a goal of the closed
       27.03 mW is 66.22 mW, not 65.90 mW.             own analysis plus 27.03 mW of the      top's configuration (at most 60.0 mW): 58.304 mW,
                                                       top's cells, and names ``power_mw``.   of which 38.866 mW are the four tiles'
                                                                                              own analysis
R12-4  ``scan_en`` reaches about 9,800 pins,  minor    The sinks are recounted on the netlist Recount (run recovery-counts-1): 9,794 ``SCE``     closed
       not 4,943, so its tree needs about              before the tree is sized.              pins, 9,806 sinks with the tiles' and 8 logic
       1,400 cells.                                                                           pins; 1,404 buffers needed. The placed tree:
                                                                                              9,613 sinks (the tiles' four behind one), 1,428
                                                                                              cells, no repair buffer (``make hutia_uwd-trees``)
R12-5  The targets kept the 4.6 ns cap and    minor    The target is the 4.4 ns budget.       Flat clock latency report: insertion delay 4.121   closed
       dropped the plan's own 4.4 ns budget.                                                  ns at the slow corner against the 4.4 ns budget
                                                                                              (cap 4.6 ns); skew 0.421 ns against 0.7 ns
====== ====================================== ======== ====================================== ================================================== ======

6 Review of the release 1.3 plan
================================

The plan of release 1.3 (revision 0x02, the energy floor, as an ECO on the
routed release 1.2 top; *Hutia-UWD architecture*, section *Release 1.3*)
was reviewed before the ECO was written. The findings and the runs or counts
that cover them are listed in the following table. The release's runs are
recorded in *Release 1.3 of Hutia-UWD*. The ECO stage's own report
(``build/hutia_uwd_eco1/reports/eco_report.txt``, excerpt
``runs/excerpts/eco1_report.txt``) gives the counts of the stage; the
sign-off figures come from run record-1.3 and the project's reports on the
ECO's layout from run eco1-own-3.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
R13-1  Copying the changed registers' whole   serious  The ECO adds only the new terms,       The sign-off command's ``[frozen]`` check and      closed
       fan-in cones from a new synthesis                written against release 1.2's nets     goals (run record-1.3): 598 cells added, 0
       leaves the old cones of ``u_cfg``'s              (``uwd_eco1_terms.sv``): a read leg    removed, 0 moved, 0 resized, placement kept. The
       read data and of ``detect_3`` dead:              and the ``ID`` bits behind the D       stage stops on a cell left without a load (its
       removed cells fail ``[frozen]``, and             inputs of ``xfer_rdata[19:0]``, the    report: 22 cells with a new input, none left
       about 1,300 cells are added.                     decode term behind ``uwd_apb``'s       without a load). ``equiv`` proves the netlist
                                                        NAND4, the floor compare behind        against the patched RTL's synthesis, ``rtl``
                                                        ``detect_3``'s D input; nothing is     against the patched RTL
                                                        removed.
R13-2  The reset and ``scan_en`` trees are    serious  A placed sub-tree of at most 8 loads   Trees check on the ECO's layout (``make            closed
       full and held: 180 new ``RESET_B``               a net from each tree's source, named   hutia_uwd_eco1-trees``, run eco1-own-3): reset
       and about 190 ``SCE`` pins are                   and held as the tree's own.            8,135 sinks (release 1.2: 7,955), 27 new cells;
       refused, overload a leaf or get                                                         ``scan_en`` 9,807 sinks (9,618), 28 new cells;
       repair buffers.                                                                         both pass. Flat recovery and removal of the clk
                                                                                               reset, both corners (``make
                                                                                               hutia_uwd_eco1-flat``)
R13-3  New gates on leaf nets break           serious  Each new gate hangs on a band leaf net Flat clock latency report on the ECO (run          closed
       insertion and skew.                              of its unit with room for a load,      eco1-own-3): the 180 new flops at 3.835 to 3.966
                                                        chosen by measured arrival, with one   ns at the slow corner, inside release 1.2's 3.714
                                                        to three root buffers, and every new   to 4.121 ns (the report fails outside); insertion
                                                        flop must arrive within the existing   4.121 ns, skew 0.421 ns; top flops' mean 3.880 ns
                                                        spread.                                against 3.874 ns (+6 ps, within 10 ps)
R13-4  The decode is in ``uwd_apb``, and the  serious  ``uwd_apb`` joins the patch; the       The patched bench (``bench.patch``: version and    closed
       equivalence claim was false: an                  claim holds with every floor at 0 and  undefined addresses only) on the patched RTL and
       access to 0x11C + 0x20 p ends with               no access to those addresses, ``ID``   on the ECO's netlist (``bench`` and ``gatesim``,
       ``apb_pslverr`` at release 1.2.                  reads aside (Specification, section    run record-1.3); the floor bench's accesses at
                                                        19).                                   the four floor registers around each reset
                                                                                               (``make eco1-floor-bench``, which fails on
                                                                                               release 1.2's RTL)
R13-5  Rerouting moves neighbours and clock   minor    Every clock net whose pins did not     The stage compares every clock net's wires, shape  closed
       trunks.                                          change is held as special wiring       by shape: of 2,885, the 7 taps of the new gates
                                                        while the router works; the new nets   rewired and no other. 478 other nets rewired,
                                                        keep to Metal2 and Metal3; every       listed with their cause (99 gained or lost a pin,
                                                        other rerouted net is listed.          379 moved aside)
R13-6  ``record`` cannot pass on a first      minor    A first ``--record`` run, committed    Run record-1.3 wrote the configuration's rows in   closed
       clean-checkout run without rows for              before the clean-checkout run.         ``runs/signoff.csv``
       ``hutia_uwd-eco1``.
R13-7  A stage-2 compare loads the partial    minor    Two stage registers of the floor; the  ``rtl.patch`` (``uwd_peak``): the compare reads    closed
       products' inputs, the top's worst                compare at stage 3 on                  ``stage[2].energy`` and ``floor_2``. Setup at the
       path.                                            ``stage[2].energy``.                   detection register on the ECO: met (flat timing,
                                                                                               run eco1-own-3); the top's worst sign-off setup
                                                                                               slack is unchanged
====== ====================================== ======== ====================================== ================================================== ======

7 Review of the release 1.4 plan
================================

The plan of release 1.4 (spare cells at both levels for later metal-only
changes; *Hutia-UWD architecture*, section *Release 1.4*) was reviewed
before the stage was written. The findings and the runs or counts that
cover them are listed in the following table. The release's runs are
recorded in *Release 1.4 of Hutia-UWD*; the stage's own reports
(``build/LEVEL_eco2/results/spares_report.txt`` and ``plan_report.txt``,
excerpts ``runs/excerpts/eco2_*``) give its counts, run eco2-stage-7.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
R14-1  One flop a group cannot build a        serious  Register banks of eight scan flops     The spare check's bank count (run eco2-own-2):     closed
       register of more than 8 bits: 9                  beside a clock gate whose ``GCLK``     top 6 banks (``u_apb``, ``u_cfg``, ``u_sched``,
       groups' flops, 1,400 um of gated net.            reaches their ``CLK`` pins; one        ``u_context``, ``u_peak``, ``u_report``), tile 2
                                                        beside each control unit of the top,   (north, south half); the spare maps
                                                        two in the tile.
R14-2  Tie nets cannot route on Metal1 and    serious  Tie nets on Metal2 and Metal3 from     The stage (run eco2-stage-7): 0 routing            closed
       Metal2 alone; a site checked only for            their Metal1 pins, every existing net  violations at both levels; 0 of 40,847 (top) and
       overlap leaves pins without access.              held; a site only where grown          16,564 (tile) existing nets changed, shape by
                                                        existing shapes leave Metal1 and a     shape; spare nets on Metal2 and Metal3 only. The
                                                        Metal2 access point for every pin      sign-off command's ``[frozen] layers`` (Via3 and
                                                        free.                                  above) and ``routing`` and ``drc`` checks of both
                                                                                               eco2 configurations (runs eco2-tile-record-2,
                                                                                               eco2-top-record-2)
R14-3  A 200 um square grid cannot meet a     serious  A staggered grid (150 um rows, 300 um  The spare check's worst distance (run              closed
       200 um distance; the port registers              columns, alternate rows offset), the   eco2-own-2): top 198.9 um over 9,792 registers,
       at the band's ends were missed.                  port registers included; the stage     tile 196.9 um over 1,893; groups added: top 2,
                                                        measures and adds groups.              tile 1
R14-4  Timing figures and Liberty arcs move   serious  Clusters keep 2 um from port nets,     Sign-off setup and hold within 2 ps of release     open
       beside new wires.                                nets on paths under 100 ps of slack    1.3's (runs eco2-tile-record-2 and
                                                        and nets within 100 ps of the worst    eco2-top-record-2), flat timing within 2 ps (run
                                                        setup slack, and 1 um with their box;  eco2-own-2); ``make handoff-compare`` (run
                                                        the tile also from its ports' cones    handoff-1.4): pins and LEF identical, Liberty
                                                        and their registers' clocks.           arcs not all within 1 ps (*Release 1.4 of
                                                                                               Hutia-UWD*, section 4)
R14-5  A spare buffer cannot feed a full      serious  One buffer of each tree's kind in      The spare check's kinds (run eco2-own-2) and the   closed
       tree net.                                        every cluster; the integration notes   spare maps; *Hutia-UWD integration notes*,
                                                        give the method.                       section 13.1
R14-6  Group cell count: ties make it 18,     minor    The planned count is taken from the    ``cells_added`` goals of both eco2 configurations  closed
       not 16.                                          placed cluster list.                   (391 tile, 1,629 top: the plan's counts), runs
                                                                                               eco2-tile-record-2 and eco2-top-record-2
R14-7  No delay cell.                         minor    One ``sg13g2_dlygate4sd1_1``, the      The spare check's kinds (run eco2-own-2): 17       closed
                                                        delay cell that hold repair uses       (tile) and 73 (top) groups, each with one
                                                        most, in each group.
====== ====================================== ======== ====================================== ================================================== ======

8 Review of the release 1.5 plan
================================

The plan of release 1.5 (revision 0x03 made in metal only on release 1.4's
spares; *Hutia-UWD architecture*, section *Release 1.5*) was reviewed
before the stage was written, and release 1.4's record after it landed.
The findings and the runs or tests that cover them are listed in the
following table. The release's runs are recorded in *Release 1.5 of
Hutia-UWD*.

====== ====================================== ======== ====================================== ================================================== ======
ID     Failing case                           Severity Fix                                    Covered by                                         State
====== ====================================== ======== ====================================== ================================================== ======
R15-1  An event register on the detection     serious  The event register ``reject_3`` on the The case reject/single's tail (a rejected last     closed
       register's gated clock holds 1 after            ungated clk, its input with the live   position, traffic stopped, a write of 1, reads of
       the last position: ``STATUS[5]`` can            flag and the carrier's enable: one     0), which fails on the copy with the event flop on
       never be cleared.                               cycle high per rejected position.      the gated clock (``eco/eco3/bad_held.patch``); the
                                                                                              reject bench's assertions of one event cycle per
                                                                                              rejected position and of the event over a write
                                                                                              of 1, which fail on both broken copies (runs
                                                                                              eco3-function-1, eco3-reject-bench-1)
R15-2  The trees check refuses spare          serious  The eco3 trees check                   ``make eco3-trees`` on the eco3 top (run           closed
       buffers on the trees.                           (``flow/eco3/trees.tcl``) admits       eco3-own-4): 2 spare buffers on the reset tree, 1
                                                       ``spare_*`` buffers on the clock,      on ``scan_en``, each net within 8 loads, slew,
                                                       reset and ``scan_en`` trees and holds  capacitance and dont_touch; ``eco3-trees-bad``
                                                       their nets to the tree rules.          fails on a foreign buffer and on a spare buffer
                                                                                              with 9 loads
R15-3  The scan flush cannot see a used       minor    The flush takes the used list: used    ``make eco3-scan-flush`` (run eco3-own-4): chains  closed
       spare off its chain.                            spares are ordinary flops, only the    4 to 7 hold 3,175, 3,276, 3,256 and 87 flops,
                                                       tied spares are counted.               0 wrong bits, 116 tied spare flops;
                                                                                              ``eco3-scan-flush-bad`` fails on a used spare
                                                                                              left off its chain
R15-4  The nearest chain can be the pclk      minor    New flops on chains 4 to 6 only.       The plan (run eco3-stage-4): chains 5 and 6; the   closed
       chain.                                                                                 flush: chain 7 at 87 (run eco3-own-4)
R15-5  Touched nets routed whole lose their   minor    Every existing shape held; a new pin   The stage's compare (run eco3-stage-4): 0          closed
       upper wires.                                    joins by a branch routed to its net's  existing nets changed but the plan's 47, new
                                                       own segment; cuts only of a leaving    shapes on Metal2, Metal3, Via1 and Via2 alone;
                                                       pin's branch, never above Metal3;      the sign-off's ``[frozen] layers`` (Via3 and
                                                       every sink of a touched tree net       above) and ``base_layers`` (run eco3-signoff-5);
                                                       timed again.                           64 tree sinks timed at both corners (stage report)
R15-6  The read term behind the floor read    minor    It enters release 1.2's leg, at an     Flat shift timing (run eco3-own-4): setup +0.626   closed
       leg lands on the shift mode's worst             input of the NAND4 that ends it.       ns at slow, against release 1.4's +0.598 ns
       path.
R15-7  Two targets looser than before.        minor    Insertion at most 4.4 ns; Liberty      Clock latency (run eco3-own-4): insertion 4.122    open
                                                       arcs within 1 ps of release 1.4's.     ns against 4.4 ns, met; ``make handoff-compare``
                                                                                              (run eco3-handoff-3): pins and LEF identical, the
                                                                                              mean within 1 ps, the top's Liberty arcs not all
                                                                                              within 1 ps (*Release 1.5 of Hutia-UWD*,
                                                                                              section 4)
R15-8  Release 1.4's IR target "unchanged"    minor    The target is the level's 1.5% share,  Specification section 20.5; release 1.4's          closed
       cannot hold with added cells.                   the change reported.                   0.0810% meets it; release 1.5's 0.0810% (run
                                                                                              eco3-signoff-5)
====== ====================================== ======== ====================================== ================================================== ======
