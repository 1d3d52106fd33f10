==============================================
Hutia-UWD design review
==============================================

The plan of Hutia-UWD was reviewed twice before design work: first the
architecture, then the specification with its floorplan and clocking. Each
finding below gives the case that failed, its severity, the fix now in the
plan, and the test or run that shows the fix holds. A finding is serious when
its case gives a wrong report, a hang or a layout that cannot pass sign-off,
and minor when it would mislead a number or a later step.

Bench runs are named by their ``test`` plusarg. Model tests stand in the
model's test file. No bench run, model test or layout run exists yet, so
every row is planned.

1 Review of the architecture
============================

The findings of the first review are listed in the following table.

====== ============================================ ======== ============================================ ====================================== =======
ID     Failing case                                 Severity Fix                                          Covered by                             State
====== ============================================ ======== ============================================ ====================================== =======
DR-O1  One carrier, W = 32: block 2 starts with     serious  The running sum subtracts the sample that    Bench ``single`` and ``workload``,     planned
       symbols 32 to 63 of block 1 in the delay              leaves tap W - 1 only from the block's       energy of back-to-back blocks of one
       line, the sum removes them again, and the             (W+1)-th sample on.                          and of many carriers against the
       first position gets about 1/32 of its                                                              model
       energy.
DR-O2  An enabled carrier of all-zero samples has   serious  A position detects only when its energy is   Bench ``silence``: zero gaps before    planned
       metric 0 and energy 0, and 0 >= threshold             above 0, in the model and the RTL.           and between bursts, no report from
       x 0 holds, so every position detects and a                                                         silence
       burst after silence lands in an open run.
DR-O3  A 14-iteration CORDIC errs by up to          serious  The specification defines the CORDIC step    Bench ``offsets`` and model tests:     planned
       atan(2^-13), so about 4% of angles near a             by step, and the model runs the same steps   random and full-scale differential
       12-bit step land on the neighbouring code             and truncates their result.                  sums in all quadrants and on the axes
       against an ideal atan2.
DR-L1  All 16 carriers at 31.75 symbols, then each  serious  W is allowed from 24 to 37 and the bound     Bench ``adaptive`` (that traffic at    planned
       block's samples sent only to carriers not             is proven in the specification. The overrun  W = 32, no overrun) and ``overrun``
       yet served: the last one starts at B + W =            rule skips, flags and counts positions that  (``CONTROL.hold`` set while samples
       130.5 symbols at W = 40, beyond the                   would be overwritten.                        flow, skips counted)
       128-symbol ring.
                                                             Open: with the 8-symbol margin the
                                                             rule acts from W = 35 (specification,
                                                             section 16).
DR-L3  Back-to-back blocks of carriers on           serious  The threshold is latched at block start and  Bench ``config``: alternating carriers planned
       different profiles: the first block's last            carried in the block context to the peak     on profiles with different
       positions meet the second block's threshold.          logic.                                       thresholds, and a threshold write
       A threshold written mid-block lands the same                                                       during a block
       way.
DR-L4  A run open when its carrier is disabled      serious  A block that does not follow the carrier's   Bench ``config`` (disable and          planned
       never ends, and after re-enable two                   last position is flagged, and the peak       re-enable with a run open) and
       preambles give one report. An overrun or a            logic reports the open run before it.        ``overrun`` (forced overrun with a
       skipped block joins runs the same way.                Disabling a carrier clears its open run,     run open)
                                                             counted as a dropped report.
DR-L5  ``rst_n`` low, ``presetn`` high: an APB      serious  The clk domain's reset state is carried      Bench ``reset``: reads and writes      planned
       write raises a request that is never                  into pclk, accesses end in their first       with ``rst_n`` held low, then normal
       acknowledged, ``apb_pready`` stays low, and           cycle with ``apb_pslverr`` = 1, and a        access after release
       the request executes on the reset registers           pending request is withdrawn.
       afterwards.
DR-B1  50 bits a tap at 16.8 um a scan flop need    serious  Two bits share a column on alternate rows:   Tile placement run, with the layout    planned
       840 um of columns in a tile about 550 um              25 columns, 420 um, tap pitch 7 to 9 rows.   picture and the slice report
       wide, so the legaliser would move the
       scripted registers beyond 2 rows.
DR-B2  Metal1 and Metal5 are both horizontal, so    serious  Vertical Metal4 straps join the rails to the Tile sign-off run: grid check and      planned
       Metal1 rails under Metal5 straps meet them            Metal5 straps, which stay the tile's supply  static IR drop
       only where they coincide and 19 rows in 20            pins.
       float.
DR-B3  With the 8:1 select in the band, about 606   serious  The 8:1 select sits in the bank channel, so  Top global route run, with no          planned
       wires must cross the lower SRAM row through           only the 64 selected bits cross: 158 wires,  overflow at the gaps
       gaps of about 62 um, which hold 258 vertical          49% of the 325 tracks of a 3,216 um core.
       tracks on Metal2 and Metal4.
L1     Counting ``sustained_pct`` over all samples  minor    It counts the positions that the offered     Bench ``workload``                     planned
       would read below 100 at full throughput,              samples complete into whole blocks.
       because the first W symbols and a trailing
       partial block are never correlated.
L2     A landing register on the tile inputs would  minor    The tile inputs come straight from the read  Top global route run, and routed       planned
       add a cycle that the context delay line did           word register, landing registers sit only    slow-corner timing of the read word
       not count.                                            on the tile outputs, and the context delay   path
                                                             line counts them.
L3     Symbol comparisons across the wrap at 2^24   minor    Every comparison is modulo 2^24, and         Bench ``wrap``                         planned
       are wrong unless taken modulo 2^24, and               presets bring the counts near the wrap.
       reaching the wrap by traffic takes 3 s.
L4     Full scale hits powers of two (C = 8,192,    minor    Widths are ``$clog2`` of the maximum plus    Model tests at full scale, and bench   planned
       E = 2^20 at W = 32), where ``$clog2`` of the          one, and one more for a sign.                ``offsets`` with full-scale samples
       maximum is one bit short.
L5     Hold into the SRAM inputs is 0.76 to 1.05    minor    The SRAM clock pins sit at the early end of  Top sign-off run: hold at the fast     planned
       ns at the slow corner, about 600 delay cells          the skew window, and the delay cells count   and slow corners, and the cell count
       if the SRAM clocks are not early.                     in the top's size.
L6     The landing register can stand 2.4 mm from   minor    The threshold product has a register stage   Top sign-off run: setup at the slow    planned
       the peak logic, too far for the product and           of its own.                                  corner
       the compare in one cycle.
L7     A Metal5 strap over an SRAM in only one      minor    Straps in both bands: VDD within 38.8 um of  Top sign-off run: grid check and       planned
       supply band leaves the other band's Metal4            the pin edge, VDDARRAY from 45.5 um on.      static IR drop
       pins unconnected.
====== ============================================ ======== ============================================ ====================================== =======

2 Review of the specification
=============================

The findings of the second review are listed in the following table.

====== ============================================ ======== ============================================ ====================================== =======
ID     Failing case                                 Severity Fix                                          Covered by                             State
====== ============================================ ======== ============================================ ====================================== =======
SR-1   The symbol index and phase in a report       serious  Every valid sample of a carrier is counted   Bench ``config`` (carrier enabled      planned
       counted from a point the demodulator cannot           from reset, enabled or not, and storage      mid-stream, symbol index and phase
       know, such as the carrier's enable, so it             starts at the next phase-0 sample after      against the model) and ``reset``
       could not place a report on its samples.              enable.
SR-2   The top and the tile could each use the      serious  Each level has 1.5%: the top from its        Top sign-off run and tile sign-off     planned
       whole 3% IR-drop limit, and the drops add:            supply pins to the tile pins, the tile from  run: IR drop against the 1.5% goal
       a cell in a tile could see up to 6%.                  its Metal5 pins. Each share is a sign-off
                                                             goal of its level.
SR-3   A clk-domain reset set the pclk side's       serious  The reset state is caught by an asynchronous Bench ``reset`` (``rst_n`` in each     planned
       error state asynchronously, so                        set and passed through two more pclk stages  cycle of an access), and the top
       ``apb_pready`` and ``apb_pslverr`` could              before it affects ``apb_pready``,            sign-off run's crossing check
       change between pclk edges, inside the                 ``apb_pslverr`` or the request.
       master's setup window.
SR-4   A carrier disabled while its block was in    serious  The remaining positions of the carrier's     Bench ``config``: disable with a block planned
       the tiles finished the block after the run            block are cancelled: they neither open nor   in flight, re-enable, and a burst
       was cleared, opened a new run, and that               extend nor report a run.                     that must give its own report
       stale run was reported after re-enable.
SR-5   ``presetn`` alone, in the cycles when the    serious  Address and data are held in pclk registers  Bench ``reset``: ``presetn`` at its    planned
       clk domain captured a write, changed the              without reset while a request is pending,    minimum length in each cycle of a
       address or data under it, so a register               and ``presetn`` has a minimum length that    write, register holds the old or the
       took part of a write.                                 covers the capture and the acknowledge.      new value, never a mix
SR-6   A block whose profile was not valid either   serious  A skipped block advances the carrier's       Bench ``config``: profile invalid for  planned
       stalled the scheduler on that carrier or              position by 32 with no read, is counted,     one block with a run open
       let the run continue across the 32 skipped            and sets the carrier's gap flag, so the
       positions, joining two runs.                          next block does not follow.
====== ============================================ ======== ============================================ ====================================== =======

Two cases found while deriving the specification are still open: the depth
of the write queue and the overrun margin against the allowed range of W.
They are listed in *Hutia-UWD burst preamble correlator*, section 16.
