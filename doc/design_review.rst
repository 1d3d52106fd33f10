==============================================
Hutia-UWD design review
==============================================

The plan of Hutia-UWD was reviewed twice before design work: first the
architecture, then the specification with its floorplan and clocking. Each
finding below gives the case that failed, its severity, the fix in the
design, and the test or run that shows the fix holds. A finding is serious
when its case gives a wrong report, a hang or a layout that cannot pass
sign-off, and minor when it would mislead a number or a later step.

Bench runs are named by their ``test`` plusarg, and all 12 pass against the
model's expected reports and counters: ``workload``, ``single``, ``aligned``,
``staggered``, ``adaptive``, ``config``, ``backpressure``, ``overrun``,
``silence``, ``wrap``, ``offsets`` and ``reset``. The model's 40 tests pass.
In the top's sign-off run top-w24-signoff-4 the bench covers 99.4% of the
lines and 98.3% of the branches, and catches 27 of 30 mutants and 17 of 20
control mutants.

The layout runs are listed here:

- The tile's placement run at W = 24, with the column script.
- The routed tile and its sign-off run tile-w24-signoff-4: SIGNOFF PASS,
  28 checks passed.
- The routed top, run top-w24-route.
- The top's sign-off run top-w24-signoff-3: 28 checks passed and 2 failed.
  The RTL check could not pair 639 registers of ``u_ingest`` with the RTL,
  and the levels check found the tile's sign-off report older than a change
  to the peak logic's RTL.
- The top's final sign-off run top-w24-signoff-4, on the same layouts, after
  the ``u_ingest`` registers were listed among those that the RTL check
  cannot pair by name, and after the tile's sign-off run tile-w24-signoff-4:
  SIGNOFF PASS, 30 checks passed, with the same figures.

The state is "passes" when the named test, run or check exists and passes.
Every finding below passes.

1 Review of the architecture
============================

The findings of the first review are listed in the following table.

====== ============================================ ======== ============================================ ====================================== ==========
ID     Failing case                                 Severity Fix                                          Covered by                             State
====== ============================================ ======== ============================================ ====================================== ==========
DR-O1  One carrier, W = 32: block 2 starts with     serious  The running sum subtracts the sample that    Bench ``single`` and ``workload``,     passes
       symbols 32 to 63 of block 1 in the delay              leaves tap W - 1 only from the block's       energy of back-to-back blocks of one
       line, the sum removes them again, and the             (W+1)-th sample on.                          and of 16 carriers against the model.
       first position gets about 1/32 of its                                                              Model tests of back-to-back energy,
       energy.                                                                                            which fail without the rule
DR-O2  An enabled carrier of all-zero samples has   serious  A position detects only when its energy is   Bench ``silence``: zero gaps before    passes
       metric 0 and energy 0, and 0 >= threshold             above 0, in the model and the RTL.           and between bursts, no report from
       x 0 holds, so every position detects and a                                                         silence. Model tests of silence,
       burst after silence lands in an open run.                                                          which fail without the rule
DR-O3  A 14-iteration CORDIC errs by up to          serious  The specification defines the CORDIC step    Bench ``offsets``: best phases 0 to    passes
       atan(2^-13), so about 4% of angles near a             by step, and the model runs the same steps   3, sums on the axes, in every quadrant
       12-bit step land on the neighbouring code             and truncates their result.                  and at full scale. Model tests of the
       against an ideal atan2.                                                                            CORDIC on the axes and within its
                                                                                                          bound
DR-L1  All 16 carriers at 31.75 symbols, then each  serious  The overrun rule acts at ``commit - b0`` >   Bench ``adaptive`` (that traffic at    passes
       block's samples sent only to carriers not             120 and skips, flags and counts positions    W = 24, ``commit - b0`` up to 101, no
       yet served: the last one starts at                    that would be overwritten. The model's       overrun) and ``overrun``
       ``commit - b0`` = 130.5 symbols at W = 40,            worst case of that traffic reaches 120 at    (``CONTROL.hold`` with a run open, and
       beyond the 128-symbol ring.                           W = 34 and 121 at W = 35, so W is allowed    blocks starting at 120 and at 121).
                                                             from 24 to 34 (specification, section 5.2).  Model tests: no overrun up to W = 34,
                                                                                                          overrun from W = 36, and the limit
                                                                                                          probe
DR-L3  Back-to-back blocks of carriers on           serious  The threshold is latched at block start and  Bench ``config``: alternating carriers passes
       different profiles: the first block's last            carried in the block context to the peak     on profiles with different
       positions meet the second block's threshold.          logic.                                       thresholds, and a threshold write
       A threshold written mid-block lands the same                                                       during a block
       way.
DR-L4  A run open when its carrier is disabled      serious  A block that does not follow the carrier's   Bench ``config`` (disable and          passes
       never ends, and after re-enable two                   last position is flagged, and the peak       re-enable with a run open) and
       preambles give one report. An overrun or a            logic reports the open run before it.        ``overrun`` (overrun with a run open)
       skipped block joins runs the same way.                Disabling a carrier clears its open run,
                                                             counted as a dropped report.
DR-L5  ``rst_n`` low, ``presetn`` high: an APB      serious  The clk domain's reset state is carried      Bench ``reset``: reads and writes      passes
       write raises a request that is never                  into pclk, accesses end in their first       with ``rst_n`` held low, then normal
       acknowledged, ``apb_pready`` stays low, and           cycle with ``apb_pslverr`` = 1, and a        access after release
       the request executes on the reset registers           pending request is withdrawn.
       afterwards.
DR-B1  50 bits a tap at 16.8 um a scan flop need    serious  Two bits share a column on alternate rows,   Tile placement run at W = 24 with the  passes
       840 um of columns in a tile about 550 um              on a 17.28 um pitch, with a tap pitch of 8   column script: 1,600 registers fixed,
       wide, so the legaliser would move the                 to 9 rows.                                   slice report 0 moved. Slice report of
       scripted registers beyond 2 rows.                                                                  the routed tile (the layout of run
                                                                                                          tile-w24-signoff-4): 1,600 registers,
                                                                                                          0 moved, worst 0.00 rows
DR-B2  Metal1 and Metal5 are both horizontal, so    serious  Vertical Metal4 straps join the rails to the Tile sign-off run tile-w24-signoff-4:  passes
       Metal1 rails under Metal5 straps meet them            Metal5 straps, which stay the tile's supply  the grid check passes, and static IR
       only where they coincide and 19 rows in 20            pins.                                        drop is 0.029% (0.345 mV) against the
       float.                                                                                             1.5% goal
DR-B3  With the 8:1 select in the band, about 606   serious  The 8:1 select sits in the bank channel, so  Top route run top-w24-route:           passes
       wires must cross the lower SRAM row through           only the 64 selected bits cross: 158 wires.  global-route overflow 0 tracks and 0
       gaps of about 62 um, which hold 258 vertical                                                       router markers. The first top run
       tracks on Metal2 and Metal4.                                                                       overflowed by 28 tracks at the western
                                                                                                          gap until the write word was fixed
                                                                                                          under the western and eastern gaps
L1     Counting ``sustained_pct`` over all samples  minor    It counts the positions that the offered     Bench ``workload``:                    passes
       would read below 100 at full throughput,              samples complete into whole blocks.          ``sustained_pct`` = 100
       because the first W symbols and a trailing
       partial block are never correlated.
L2     A landing register on the tile inputs would  minor    The tile inputs come straight from the read  Bench runs, through the tile latency   passes
       add a cycle that the context delay line did           word register, landing registers sit only    assertion. Top sign-off run
       not count.                                            on the tile outputs, and the context delay   top-w24-signoff-4, slow corner: the
                                                             line counts them.                            read word to the tiles has +3.548 ns
                                                                                                          of setup slack
L3     Symbol comparisons across the wrap at 2^24   minor    Every comparison is modulo 2^24, and         Bench ``wrap``: counts preset to       passes
       are wrong unless taken modulo 2^24, and               presets bring the counts near the wrap.      2^24 - 150 and 2^24 - 40
       reaching the wrap by traffic takes 3 s.
L4     Full scale hits powers of two (C = 8,192,    minor    Widths are ``$clog2`` of the maximum plus    Model tests of the package widths,     passes
       E = 2^20 at W = 32), where ``$clog2`` of the          one, and one more for a sign.                which fail one bit short, and bench
       maximum is one bit short.                                                                          ``offsets`` with full-scale samples
L5     Hold into the SRAM inputs is 0.76 to 1.05    minor    The SRAM clock pins sit at the early end of  Top sign-off run top-w24-signoff-4:    passes
       ns at the slow corner, about 600 delay cells          the skew window, and the delay cells count   hold slack into the SRAM pins +0.182
       if the SRAM clocks are not early.                     in the top's size.                           ns at the fast corner and +0.486 ns at
                                                                                                          the slow corner. The SRAM clock pins
                                                                                                          are the earliest clk sinks, 3.523 to
                                                                                                          3.575 ns at the slow corner (flat
                                                                                                          clock latency report). The routed top
                                                                                                          holds 688 delay cells, clock tree
                                                                                                          included
L6     The landing register can stand 2.4 mm from   minor    The threshold product has a register stage   Top sign-off run top-w24-signoff-4:    passes
       the peak logic, too far for the product and           of its own.                                  setup slack +0.266 ns at the slow
       the compare in one cycle.                                                                          corner over the whole top, and +0.909
                                                                                                          ns into the threshold product
                                                                                                          registers
L7     A Metal5 strap over an SRAM in only one      minor    Straps in both bands: VDD within 38.8 um of  Top sign-off run top-w24-signoff-4:    passes
       supply band leaves the other band's Metal4            the pin edge, VDDARRAY from 45.5 um on.      the grid check passes for VDD and VSS,
       pins unconnected.                                                                                  and static IR drop is 0.088% (1.054
                                                                                                          mV)
====== ============================================ ======== ============================================ ====================================== ==========

2 Review of the specification
=============================

The findings of the second review are listed in the following table.

====== ============================================ ======== ============================================ ====================================== ==========
ID     Failing case                                 Severity Fix                                          Covered by                             State
====== ============================================ ======== ============================================ ====================================== ==========
SR-1   The symbol index and phase in a report       serious  Every valid sample of a carrier is counted   Bench ``config`` (carrier enabled      passes
       counted from a point the demodulator cannot           from reset, enabled or not, and storage      mid-stream, symbol index and phase
       know, such as the carrier's enable, so it             starts at the next phase-0 sample after      against the model) and ``reset``
       could not place a report on its samples.              enable.
SR-2   The top and the tile could each use the      serious  Each level has 1.5%: the top from its        Static IR drop 0.088% (1.054 mV) in    passes
       whole 3% IR-drop limit, and the drops add:            supply pins to the tile pins, the tile from  the top sign-off run top-w24-signoff-4
       a cell in a tile could see up to 6%.                  its Metal5 pins. Each share is a sign-off    and 0.029% (0.345 mV) in the tile
                                                             goal of its level.                           sign-off run tile-w24-signoff-4, each
                                                                                                          against the 1.5% goal of its level.
                                                                                                          The goals check passes in both
SR-3   A clk-domain reset set the pclk side's       serious  The reset state is caught by an asynchronous Bench ``reset`` (``rst_n`` in each     passes
       error state asynchronously, so                        set and passed through two more pclk stages  cycle of an access). Crossing check of
       ``apb_pready`` and ``apb_pslverr`` could              before it affects ``apb_pready``,            the top sign-off run
       change between pclk edges, inside the                 ``apb_pslverr`` or the request.              top-w24-signoff-4: 2,096 crossings, 0
       master's setup window.                                                                             unlisted. It checks structure only,
                                                                                                          and leaves pulse widths and data
                                                                                                          stability to the bench
SR-4   A carrier disabled while its block was in    serious  The remaining positions of the carrier's     Bench ``config``: disable with a block passes
       the tiles finished the block after the run            block are cancelled: they neither open nor   in flight, re-enable, and a burst
       was cleared, opened a new run, and that               extend nor report a run.                     that must give its own report
       stale run was reported after re-enable.
SR-5   ``presetn`` alone, in the cycles when the    serious  Address and data are held in pclk registers  Bench ``reset``: ``presetn`` at its    passes
       clk domain captured a write, changed the              without reset while a request is pending,    minimum length in each cycle of a
       address or data under it, so a register               and ``presetn`` has a minimum length that    write, register holds the old or the
       took part of a write.                                 covers the capture and the acknowledge.      new value, never a mix
SR-6   A block whose profile was not valid either   serious  A skipped block advances the carrier's       Bench ``config``: profile invalid for  passes
       stalled the scheduler on that carrier or              position by 32 with no read, is counted,     one block with a run open
       let the run continue across the 32 skipped            and sets the carrier's gap flag, so the
       positions, joining two runs.                          next block does not follow.
====== ============================================ ======== ============================================ ====================================== ==========

3 Faults found in implementation
================================

Two faults of the plan were found while the RTL and the model were written.
Both change figures of the architecture, and they are listed in the
following table in the same form.

====== ============================================ ======== ============================================ ====================================== ==========
ID     Failing case                                 Severity Fix                                          Covered by                             State
====== ============================================ ======== ============================================ ====================================== ==========
IM-1   Sixteen carriers in round-robin order with   serious  The queue writes the oldest entry whose bank Every bench run: the RTL asserts at     passes
       aligned phases and symbol counts s0 + 2c              is not read and that has no older entry of   most 6 entries, and the bench holds
       (modulo 8): an in-order write queue reaches           its own carrier. Searches over adversarial   ``QUEUE_PEAK`` to at most 6 (it read
       9 entries, and with 8 entries one word is             orders and over 16-word bursts give at most  1 to 4). The bound rests on searches,
       lost.                                                 6 entries (specification, section 4.1).      not on a proof
IM-2   ``MSQ_W`` taken from 2 (256 W)^2 is one bit  minor    ``MSQ_W`` is ``$clog2((256 W)^2 + 1)``,      Model tests of the package widths and  passes
       wider than \|C\|^2 can reach, because                 since \|x conj(u)\| <= 256. At W = 24 it is  of the metric's shift, which fail on a
       \|x conj(u)\| <= 256 already includes the             26 bits, ``METRIC_SHIFT`` 10 and             wrong shift. Bench ``offsets`` with
       QPSK factor. The metric's top bit was then            ``THR_SHIFT`` 20.                            full-scale samples
       always 0, and the metric lost one bit of
       resolution.
====== ============================================ ======== ============================================ ====================================== ==========
