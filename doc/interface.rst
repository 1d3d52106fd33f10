==============================================
Hutia-UWD interface
==============================================

Hutia-UWD is seen through four interfaces: a sample stream from the
channelizer, a report stream to the demodulator, an APB port for
configuration, and the clock, reset and test pins. This document specifies
what is observable at them, the register map and the outcome wherever two
requests meet on one register or resource. The function behind the reports
(scheduling, correlation, detection, runs and offset) is specified in
*Hutia-UWD burst preamble correlator*, sections 3 to 8, which this document
cites as the Specification.

1 Conventions
=============

``clk`` has a period of 7.5 ns (133 MHz). ``pclk`` has a period of 20 ns
(50 MHz) and is asynchronous to ``clk``. An edge is a rising edge.

Every register of the configuration lives in the clk domain. A register that
is written at a clk edge affects the logic from that edge on. Whatever the
logic computed in the cycle that ends at that edge used the old value. The
same holds for the values that the datapath itself updates, such as counters
and status bits.

Widths that depend on the window length W (``UWD_WIN``, 24) are written with
W. The ID register gives W.

2 Ports
=======

The ports are listed in the following table. Budgets are the external part of
each path, counted from the mean clock arrival at the block's registers, with
a minimum of 0 ns. Every input is driven by ``sg13g2_buf_4``. Outputs carry
20 fF, and the report outputs 50 fF.

================== === ====== ============ ==========================================
Port               Dir Clock  Budget       Description
================== === ====== ============ ==========================================
clk                in         7.5 ns       Datapath clock
rst_n              in         async        Datapath reset, active low
pclk               in         20 ns        APB clock, asynchronous to clk
presetn            in         async        APB reset, active low
s_axis_tvalid      in  clk    in 3.0 ns    Sample valid (no TREADY)
s_axis_tdata[15:0] in  clk    in 3.0 ns    I [7:0], Q [15:8], two's complement
s_axis_tuser[3:0]  in  clk    in 3.0 ns    Carrier number
rpt_valid          out clk    out 3.75 ns  Report valid
rpt_data[63:0]     out clk    out 3.75 ns  Report word (section 4)
rpt_ready          in  clk    in 3.75 ns   Report accepted when valid and ready
apb_psel           in  pclk   in 9.0 ns    APB select
apb_penable        in  pclk   in 9.0 ns    APB enable
apb_pwrite         in  pclk   in 9.0 ns    APB write
apb_paddr[11:0]    in  pclk   in 9.0 ns    Byte address, bits [1:0] ignored
apb_pwdata[31:0]   in  pclk   in 9.0 ns    Write data
apb_prdata[31:0]   out pclk   out 9.0 ns   Read data
apb_pready         out pclk   out 9.0 ns   Transfer done
apb_pslverr        out pclk   out 9.0 ns   Transfer error
scan_en            in         shift 10 ns  Scan shift enable
test_mode          in         shift 10 ns  Bypasses the reset synchronisers
scan_in[7:0]       in         shift 10 ns  Scan chain inputs
scan_out[7:0]      out        shift 10 ns  Scan chain outputs
================== === ====== ============ ==========================================

The resets are asserted asynchronously. Their release is bounded by a maximum
delay of one clk period (7.5 ns), and each is released inside the block
through a two-stage synchroniser of its own clock. In the functional mode
``scan_en`` and ``test_mode`` are 0. In the scan shift mode ``scan_en`` and
``test_mode`` are 1 and every clock has a period of 40 ns.

Samples, APB, clocks, resets and test ports are on the west edge. The report
ports are on the east edge.

3 Sample input
==============

The sample port is AXI4-Stream without TREADY. A sample is taken at every clk
edge at which ``s_axis_tvalid`` is 1, and belongs to carrier
``c = s_axis_tuser``. Any number of carriers from 1 to 16 can be sent in any
order, at most one sample a cycle. The block never refuses a sample.

Numbering. For each carrier a symbol count (24 bits) and a phase count
(2 bits) advance with each of its samples, whether the carrier is enabled or
not. The first sample of a carrier after reset is symbol 0, phase 0. The
phase wraps from 3 to 0, and the symbol count then increments, modulo 2^24.
A preset (section 6) loads a carrier's symbol count and clears its phase.

Reset. While ``rst_n`` is low, and until its synchroniser releases, no sample
is taken and none is counted. Without metastability the synchroniser releases
at the second clk edge after ``rst_n`` rises, so the sample at the third edge
is the first one taken.

Storage. A carrier is enabled when ``CONTROL.enable`` and its bit of
``CARRIER_EN`` are both 1. An enabled carrier stores every sample from its
next phase-0 sample on. A sample that is not stored, because its carrier is
disabled or is waiting for phase 0, is dropped: ``SAMPLES_DROPPED``
increments and ``STATUS.sample_drop`` is set. When a carrier becomes
disabled or is preset, its staged phases 0 to 2 of an incomplete symbol are
discarded without being counted.

4 Reports
=========

A report gives the peak of one run of detecting positions (Specification,
section 7). Its format is given in the following table.

======= ============ ==========================================================
Bits    Field        Content
======= ============ ==========================================================
[63:60] carrier      Carrier number, 0 to 15
[59:58] phase        Best phase of the peak position, 0 to 3
[57:46] offset       Angle of the peak's differential sum, 4096 = one turn,
                     0 to 4095 (Specification, section 8)
[45:24] energy       Window energy E of the peak, ``ENERGY_W`` bits (20 at
                     W = 24), the bits above it 0
[23:0]  symbol index First symbol of the peak's window, n - W + 1 modulo 2^24
======= ============ ==========================================================

With the phase and the symbol index, the peak's window starts at sample
4 x (symbol index) + phase of the carrier, counted from its first sample
after reset or from its last preset, modulo 2^26.

Handshake. ``rpt_valid`` and ``rpt_data`` are driven from registers. A report
transfers at every clk edge at which ``rpt_valid`` and ``rpt_ready`` are both
1. While ``rpt_valid`` is 1 and no transfer has happened, ``rpt_data`` does
not change and ``rpt_valid`` stays 1. ``rpt_ready`` may be 0 for any time,
and may be 1 without ``rpt_valid``. ``REPORTS_SENT`` counts transfers.

FIFO. Reports wait in an 8-entry FIFO, whose head register drives the port.
A report that finds the FIFO full is dropped: ``REPORTS_DROPPED`` increments
and ``STATUS.report_drop`` is set. A report counts as finding the FIFO full
only if no transfer frees an entry at the same edge.

Order. Reports of one carrier leave in the order of their positions. Reports
of different carriers leave in the order in which their runs close. At most
one report is made a cycle.

5 APB access
============

The APB port follows APB3 with ``apb_pready`` and ``apb_pslverr``, 32-bit
data, and no byte strobes. An access has a setup cycle (``apb_psel`` = 1,
``apb_penable`` = 0) and then access cycles (``apb_penable`` = 1) until
``apb_pready`` is 1 at a pclk edge. The setup edge is the pclk edge that
samples the setup cycle. ``apb_pready`` and ``apb_pslverr`` change only at
pclk edges and at the fall of ``presetn``, and are 0 outside the last access
cycle. ``apb_prdata`` is valid in the last access cycle of a read, and its
value at other times is not specified.

The slave decides an access at the first pclk edge at which it is idle and
``apb_psel`` is 1. For an access that starts while the slave is idle, this
is the setup edge. One of three outcomes follows:

1. Undefined address (section 6). The access completes in its first access
   cycle, with no wait state, and ``apb_pslverr`` = 1. A read returns 0, and a
   write has no effect.
2. Clk domain in reset, as the pclk side sees it (below). The access
   completes in its first access cycle, with no wait state, and
   ``apb_pslverr`` = 1. A read returns 0, and a write has no effect.
3. Otherwise the access is carried to the clk domain by a request and
   acknowledge handshake and completes when the acknowledge returns, with
   ``apb_pslverr`` = 0. The request rises at the pclk edge after the setup
   edge, or one edge later when the acknowledge of the previous access is
   still seen high. The register is written, or read, at the third clk edge
   after the request rises, or at the fourth when the first synchroniser
   stage goes metastable. The access takes 4 or 5 wait states, and one more
   when the request waits for the previous acknowledge.

A write to a read-only register or to read-only bits has no effect and no
error. A read of a write-only register returns 0. Bits not listed in the
register map read as 0, and writes to them have no effect.

The pclk side's view of the clk domain's reset is asserted at the second
pclk edge after ``rst_n`` falls at the latest. It is released at the third or
the fourth pclk edge after ``rst_n`` rises. If the view is asserted while a
handshake access waits, the request is withdrawn and the access completes in
the next access cycle with ``apb_pslverr`` = 1. A write in that case may or
may not have been performed before the clk domain entered reset, and that
reset clears it in either case, so a write that ends with ``apb_pslverr`` = 1
never takes effect. ``presetn`` clears the view's two pclk stages. They load
the clk domain's reset state again at the first two pclk edges after
``presetn`` rises, before the APB logic leaves reset.

6 Register map
==============

The registers are listed in the following table. Every register resets to 0
on ``rst_n``, except ``ID``, which is constant. ``presetn`` resets no
register of this map.

===== ================= ==== ===============================================
Addr  Name              Type Fields
===== ================= ==== ===============================================
0x000 ID                RO   [31:16] 0x5557, [15:8] 0x01, [7:0] W
0x004 CONTROL           RW   [0] enable, [1] hold: the scheduler starts no
                             block
0x008 CARRIER_EN        RW   [15:0] carrier enable
0x00C PROFILE_SEL       RW   [2c+1:2c] profile number of carrier c
0x010 STATUS            W1C  [0] sample_drop, [1] overrun,
                             [2] queue_overflow, [3] report_drop,
                             [4] block_skip
0x014 PRESET_VALUE      RW   [23:0] symbol count to preset
0x018 PRESET_CMD        WO   [15:0] carriers whose symbol count is preset
0x020 SAMPLES_DROPPED   RO   32-bit count
0x024 OVERRUN_POSITIONS RO   32-bit count
0x028 QUEUE_OVERFLOWS   RO   32-bit count
0x02C REPORTS_SENT      RO   32-bit count
0x030 REPORTS_DROPPED   RO   32-bit count
0x034 BLOCKS_SKIPPED    RO   32-bit count
0x038 POSITIONS         RO   32-bit count of positions that reached the
                             peak logic
0x03C QUEUE_PEAK        RO   [3:0] highest write-queue occupancy seen
0x100 PROF0_CTRL        RW   [0] valid, [1] bpsk
0x104 PROF0_THRESHOLD   RW   [15:0] threshold
0x108 PROF0_SYM0        RW   ``prof_sym`` [31:0], symbols 0 to 15
0x10C PROF0_SYM1        RW   ``prof_sym`` [63:32], symbols 16 to 31
0x110 PROF0_SYM2        RW   ``prof_sym`` [95:64], symbols 32 to 47
0x114 PROF0_MASK0       RW   mask [31:0]
0x118 PROF0_MASK1       RW   mask [63:32]
===== ================= ==== ===============================================

Profile p, from 0 to 3, has the same seven registers at 0x100 + 0x20 p to
0x118 + 0x20 p. Every other address is undefined: 0x01C, 0x040 to 0x0FC,
0x11C + 0x20 p, and 0x180 to 0xFFC.

The profile holds 2W symbol bits and W mask bits. Bits of ``prof_sym`` from
2W up and of the mask from W up are not stored: they read as 0, and writes to
them have no effect. At W = 24, ``PROFp_SYM1`` holds symbols 16 to 23 in bits
[15:0] and ``PROFp_MASK0`` holds bits [23:0]. ``PROFp_SYM2`` and
``PROFp_MASK1`` are defined at every W, and hold no bits at W = 24.

Fields:

- ``ID``: 0x5557 reads as "UW", 0x01 is the version, and [7:0] is W.
- ``CONTROL.enable``: 0 disables every carrier, whatever ``CARRIER_EN``
  holds.
- ``CONTROL.hold``: while 1, no block starts. Blocks in progress complete,
  samples are still stored, and backlogs grow, so that the overrun rule can
  be reached.
- ``PROFILE_SEL``: carrier c uses profile ``PROFILE_SEL[2c+1:2c]``. A block
  takes its carrier's profile number and profile at its start.
- ``STATUS``: each bit is set by its event and cleared by writing 1 to it.
  ``sample_drop``, ``overrun``, ``queue_overflow``, ``report_drop`` and
  ``block_skip`` are set whenever ``SAMPLES_DROPPED``,
  ``OVERRUN_POSITIONS``, ``QUEUE_OVERFLOWS``, ``REPORTS_DROPPED`` and
  ``BLOCKS_SKIPPED`` increment. ``report_drop`` is therefore set both by a
  report dropped at a full FIFO and by an open run cleared by a disable. When
  an event and a write of 1 to its bit fall in the same cycle, the event wins
  and the bit stays 1.
- ``PRESET_CMD``: for each bit c that is written as 1, carrier c's symbol
  count is loaded with ``PRESET_VALUE`` and its phase count with 0, so that
  its next sample is phase 0 of symbol ``PRESET_VALUE``. Presets serve to
  bring the counts near the wrap at 2^24 in tests. A preset is meant for a
  disabled carrier. On an enabled carrier it restarts storage at the next
  sample and the carrier's blocks from the first word stored after it; a run
  open at the preset is reported before the first of those blocks, and no
  open run is cleared or counted as dropped. A read returns 0.
- Counters: 32 bits, modulo 2^32, cleared by ``rst_n`` only. Each counter
  follows its event by one clk cycle.
  ``OVERRUN_POSITIONS`` adds 32 for each 32 positions skipped.
  ``REPORTS_DROPPED`` counts reports dropped at a full FIFO and open runs
  cleared by a disable (case 19 of section 8). ``POSITIONS`` counts the
  positions that reach the peak logic's landing registers without having
  been cancelled. The positions of a skipped block or of an overrun step are
  not counted.
- ``QUEUE_PEAK``: the highest occupancy of the write queue since ``rst_n``.
  It never exceeds 6 (Specification, section 4.1).
- ``PROFp_CTRL``: ``valid`` allows blocks to use the profile. A block whose
  profile is not valid at its start is skipped and counted in
  ``BLOCKS_SKIPPED``. ``bpsk`` selects pi/2-BPSK, else QPSK.
- Writes to the read-only registers (``ID``, the counters and
  ``QUEUE_PEAK``) are ignored and end without error.
- ``PROFp_THRESHOLD``: UQ6.10, the ratio of coherent magnitude squared to
  window energy (Specification, section 7.1).
- ``PROFp_SYMn``: symbol k of the unique word at ``prof_sym[2k+1:2k]``.
- ``PROFp_MASKn``: symbol k is masked when bit k is 1.

Software changes a profile by clearing ``valid``, rewriting the profile and
setting ``valid``.

7 Resets
========

``rst_n`` resets the datapath and the register map. ``presetn`` resets the
APB protocol logic only. Both are asserted asynchronously. Both clocks must
run during a reset. The minimum lengths are:

- ``rst_n`` low for at least 8 pclk periods (160 ns),
- ``presetn`` low for at least 8 pclk periods and 4 clk periods (160 ns).

Their derivation is in the Specification, section 11.2. A reset shorter than
its minimum is outside this specification. The two resets can be asserted and
released in any order, together or apart.

The effects of ``rst_n`` are:

- From the fall, ``rpt_valid`` is 0 and the reports in the FIFO are lost
  without being counted. Every register and counter is 0, and every carrier's
  counts restart, as does its storage.
- No sample is taken until the third clk edge after the rise (section 3).
- APB accesses end with ``apb_pslverr`` = 1 while the pclk view of the reset
  is asserted (section 5). An access whose setup edge is the first pclk edge
  after the rise always ends so, because the view is released at the third
  edge at the earliest.
- The configuration is lost, and software writes it again.

The effects of ``presetn`` are:

- From the fall, ``apb_pready`` and ``apb_pslverr`` are 0, and no access
  completes until after the second pclk edge after the rise.
- The two pclk stages of the view of the clk domain's reset are cleared, and
  they load that reset's state again before the APB logic leaves reset
  (section 5).
- The datapath, the registers, the counters and the reports are not
  affected. Every configuration register is kept.
- A write in flight when ``presetn`` falls is performed completely if the clk
  domain's synchroniser has taken its request, and not at all otherwise. No
  register ever takes part of a write.
- The APB logic leaves reset after the second pclk edge after the rise. An
  access whose setup cycle fell before that, and that is still waiting with
  ``apb_psel`` = 1, is decided at the third edge, because the idle slave
  starts on ``apb_psel`` alone, and is served as section 5 gives. With the clk domain out of reset, an access in the first
  cycle after ``presetn`` ends is therefore served normally. The APB master
  need not be reset with ``presetn``.

``test_mode`` = 1 bypasses both synchronisers, so each reset then acts and
releases directly. This is used in the scan shift mode only.

8 Concurrent requests
=====================

The outcomes where two requests meet on one register or resource are listed
in the following table. A write executes at one clk edge (section 5), and the
same-cycle cases refer to that edge.

=== ======================================= =========================================
No. Case                                    Outcome
=== ======================================= =========================================
1   APB write to a profile register in the  The block takes the old value. Blocks
    cycle a block of a carrier on that      that start later take the new value.
    profile starts                          Each register is taken as it stands at
                                            the start, so a profile rewritten
                                            without clearing ``valid`` can give
                                            one block old and new registers.
2   Threshold rewritten while a block runs  The block keeps the threshold that it
                                            took at its start.
3   Write to ``CARRIER_EN`` or              The sample of that cycle is handled
    ``CONTROL.enable`` in the cycle a       with the old enable. A word completed
    carrier's word completes                by it is stored if the carrier was
                                            enabled, and it does not restart a
                                            carrier that the write disables. An
                                            enable from that write takes effect at
                                            the carrier's next phase-0 sample.
4   Carrier disabled while its block is     Positions handled before the write's
    read, in the tiles or in the peak logic edge count as usual. Later positions
                                            of that block are cancelled: they
                                            neither open nor extend nor report a
                                            run. The open run is cleared and
                                            counted in ``REPORTS_DROPPED``.
5   ``STATUS`` written with 1 in the cycle  Set wins: the bit reads 1 afterwards.
    its event sets the bit
6   ``STATUS`` read in the cycle its event  The read returns the old value. The
    sets a bit                              bit is 1 afterwards.
7   Counter read in the cycle it            The read returns the value before the
    increments                              increment. The increment is kept.
8   Preset of a carrier while its samples   The sample of that cycle is numbered
    arrive                                  with the old count. The next sample of
                                            the carrier is phase 0 of symbol
                                            ``PRESET_VALUE``. On an enabled
                                            carrier storage restarts at that
                                            sample; an open run is reported before
                                            the carrier's next block.
9   Read of a bank and a queued write to    The read wins. The write waits, and the
    the same bank in one cycle              queue writes its oldest entry that is on
                                            another bank and has no older entry of
                                            its own carrier (Specification,
                                            section 4).
10  Word arrives at a full write queue in   The word is accepted, because the
    the cycle the queue writes an entry     write frees an entry at the same edge.
11  Two reports in one cycle                Cannot happen: a position makes at
                                            most one report, and one position is
                                            handled a cycle (Specification,
                                            section 7).
12  ``rpt_ready`` = 1 with a full FIFO and  The transfer frees an entry and the new
    a new report at the same edge           report is accepted. Nothing is dropped.
13  ``CONTROL.hold`` written in the cycle   The old value decides whether the
    a block would start                     block starts.
14  Two carriers ready with equal backlog   The lower carrier number starts first.
15  Samples of different carriers           Any order is allowed. The outcome
                                            depends only on each carrier's own
                                            sample order.
16  ``rst_n`` and ``presetn`` released      The order is free. Each domain leaves
    together or in either order             reset as section 7 gives.
17  View of the clk reset asserted at the   The view wins: the access ends with
    edge at which the acknowledge is seen   ``apb_pslverr`` = 1.
18  A queued write and the start of a block Cannot happen: the queue writes nothing
    on the carrier state in one cycle       in the cycle in which the scheduler
                                            acts on a block start (Specification,
                                            section 4).
19  Two carriers disabled by one write with Both runs are cleared. ``REPORTS_DROPPED``
    runs open                               adds 2 in one cycle, and
                                            ``STATUS.report_drop`` is set.
=== ======================================= =========================================

9 Test
======

Full scan uses eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 3 run through the tiles, chains 4 to 6 hold the top's clk flops and chain 7
its pclk flops (Specification, section 11.4). In the RTL, chains 0 to 3 pass
through the tiles' ports and ``scan_out[7:4]`` is tied low. The layout flow
stitches the flops into the chains. In the scan shift mode every clock has a
period of 40 ns, and the SRAMs are neither read nor written.

10 Tile ports
=============

The tile ``uwd_tile`` has the ports in the following table, all on ``clk``
and all on its north edge. The widths are those of W = 24.

=================== === ==================================================
Port                Dir Description
=================== === ==================================================
clk, rst_n          in  Clock and the top's synchronised datapath reset
in_valid            in  A sample of a block is on ``in_sample``
in_first            in  First sample of a block (with ``in_valid``)
in_sample[15:0]     in  One phase of one symbol, I [7:0], Q [15:8]
prof_bpsk           in  Profile is pi/2-BPSK (else QPSK)
prof_sym[47:0]      in  Unique word, symbol k at [2k+1:2k] (2W bits)
prof_mask[23:0]     in  Symbol k masked when bit k is 1 (W bits)
out_valid           out Metric, energy and differential sum are valid
out_metric[15:0]    out Truncated coherent magnitude squared
out_energy[19:0]    out Window energy (``ENERGY_W`` bits)
out_diff_i[20:0]    out Differential sum, real part (``DIFF_W`` bits)
out_diff_q[20:0]    out Differential sum, imaginary part (``DIFF_W`` bits)
scan_en, test_mode  in  Test controls
scan_in[1:0]        in  Scan chain inputs
scan_out[1:0]       out Scan chain outputs (tied low in the RTL)
=================== === ==================================================

The ``prof_*`` inputs are taken when ``in_valid`` and ``in_first`` are both 1
(Specification, section 6.3).

At W = 24 the tile has 178 signal ports: 20 in the ``in`` group with the
clock and reset, 73 in the ``prof`` group, 79 outputs and 6 test ports. At
W = 34 the ``prof`` group has 103 and the outputs 82. The tile's timing
budgets are derived in the Specification, section 15.
