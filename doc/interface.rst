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

This document gives revision 0x01, that of release 1.2, revision 0x02,
that of release 1.3, revision 0x03, and revision 0x07, that of release 1.6.
The ID register gives the revision. Revision 0x02 adds the energy floor
``PROFp_FLOOR`` (section 6; Specification, section 19). Revision 0x03 adds
``STATUS.floor_reject`` to revision 0x02 (section 6; Specification, section
21). Revision 0x07 keeps the read data of an access through ``rst_n``
(section 5; Specification, section 23). Where the revisions differ, the
text names the revision; everything else holds for all four.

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
At a transfer the oldest report behind the head loads the head register, so
held reports leave one an edge while ``rpt_ready`` is 1. A report that finds
the FIFO full is dropped: ``REPORTS_DROPPED`` increments and
``STATUS.report_drop`` is set. A report counts as finding the FIFO full only
if no transfer frees an entry at the same edge.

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

1. Undefined address (section 6 lists them for each revision). The access
   completes in its first access cycle, with no wait state, and
   ``apb_pslverr`` = 1. A read returns 0, and a write has no effect.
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
the fourth pclk edge after ``rst_n`` rises. The APB logic acts on the view at
the pclk edge after the view is asserted. A handshake access in progress when
the view is asserted ends in one of two ways:

- If its ``apb_pready`` rises at or before the edge at which the view is
  asserted, it ends with ``apb_pslverr`` = 0. A read returns the value read at
  its access edge E (section 8). At revisions 0x01 to 0x03 the clk domain's
  reset clears that value, and such a read can return 0 or part of it
  (Specification, section 23).
- Otherwise the request is withdrawn, ``apb_pready`` rises at the pclk edge
  after the view is asserted, and the access ends with ``apb_pslverr`` = 1. A
  read returns 0. A write may or may not have been performed before the clk
  domain entered reset.

In either case a write performed at E is cleared by the reset, so a write
that ends with ``apb_pslverr`` = 1 never takes effect.

``presetn`` clears the view's two pclk stages. They load the clk domain's
reset state again at the first two pclk edges after ``presetn`` rises, before
the APB logic leaves reset.

6 Register map
==============

The registers are listed in the following table. Every register resets to 0
on ``rst_n``, except ``ID``, which is constant. ``presetn`` resets no
register of this map.

===== ================= ==== ===============================================
Addr  Name              Type Fields
===== ================= ==== ===============================================
0x000 ID                RO   [31:16] 0x5557, [15:8] revision (0x01,
                             0x02, 0x03 or 0x07), [7:0] W
0x004 CONTROL           RW   [0] enable, [1] hold: the scheduler starts no
                             block
0x008 CARRIER_EN        RW   [15:0] carrier enable
0x00C PROFILE_SEL       RW   [2c+1:2c] profile number of carrier c
0x010 STATUS            W1C  [0] sample_drop, [1] overrun,
                             [2] queue_overflow, [3] report_drop,
                             [4] block_skip, [5] floor_reject (revisions
                             0x03 and 0x07)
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
0x11C PROF0_FLOOR       RW   [``ENERGY_W`` - 1:0] energy floor, [19:0] at
                             W = 24; revision 0x02 only
===== ================= ==== ===============================================

Profile p, from 0 to 3, has the same registers at 0x100 + 0x20 p to
0x118 + 0x20 p, and at revision 0x02 ``PROFp_FLOOR`` at 0x11C + 0x20 p. Every
other address is undefined:

- revision 0x01: 0x01C, 0x040 to 0x0FC, 0x11C + 0x20 p, and 0x180 to 0xFFC;
- revisions 0x02, 0x03 and 0x07: 0x01C, 0x040 to 0x0FC, and 0x180 to 0xFFC.

The profile holds 2W symbol bits and W mask bits. Bits of ``prof_sym`` from
2W up and of the mask from W up are not stored: they read as 0, and writes to
them have no effect. At W = 24, ``PROFp_SYM1`` holds symbols 16 to 23 in bits
[15:0] and ``PROFp_MASK0`` holds bits [23:0]. ``PROFp_SYM2`` and
``PROFp_MASK1`` are defined at every W, and hold no bits at W = 24.

Fields:

- ``ID``: 0x5557 reads as "UW", [15:8] is the revision, 0x01, 0x02, 0x03 or
  0x07, and [7:0] is W.
- ``CONTROL.enable``: 0 disables every carrier, whatever ``CARRIER_EN``
  holds.
- ``CONTROL.hold``: while 1, no block starts. Blocks in progress complete,
  samples are still stored, and backlogs grow, so that the overrun rule can
  be reached. Hold may stay 1 only while each carrier stores fewer than
  2^23 - 128 symbols under it. A longer hold is outside this specification.
- ``PROFILE_SEL``: carrier c uses profile ``PROFILE_SEL[2c+1:2c]``. A block
  takes its carrier's profile number at its launch and the profile's
  registers one edge later, at its start (section 8.3).
- ``STATUS``: each bit is set by its event and cleared by writing 1 to it.
  ``sample_drop``, ``overrun``, ``queue_overflow``, ``report_drop`` and
  ``block_skip`` are set whenever ``SAMPLES_DROPPED``,
  ``OVERRUN_POSITIONS``, ``QUEUE_OVERFLOWS``, ``REPORTS_DROPPED`` and
  ``BLOCKS_SKIPPED`` increment. ``report_drop`` is therefore set both by a
  report dropped at a full FIFO and by an open run cleared by a disable. When
  an event and a write of 1 to its bit fall in the same cycle, the event wins
  and the bit stays 1.
- ``STATUS.floor_reject``, revisions 0x03 and 0x07: set by each position
  whose best phase has E > 0 and meets the threshold comparison but has E
  below the block's floor, a position that revision 0x01 detects and
  revision 0x02 does not (Specification, section 21.1). It has no counter. At revisions
  0x01 and 0x02, bit 5 reads 0. With every floor at 0 it never sets.
- ``PRESET_CMD``: for each bit c that is written as 1, carrier c's symbol
  count is loaded with ``PRESET_VALUE`` and its phase count with 0, so that
  its next sample is phase 0 of symbol ``PRESET_VALUE``. Presets serve to
  bring the counts near the wrap at 2^24 in tests. A preset is meant for a
  disabled carrier. It acts at the clk edge after its access edge. On an
  enabled carrier it restarts storage at the next sample and the carrier's
  blocks from the first word stored after it. A run open at the preset is
  reported before the first of those blocks, and no open run is cleared or
  counted as dropped. A block of the old numbering that is still to read
  can read words stored after the preset (section 8.3). A read returns 0.
- Counters: 32 bits, modulo 2^32, cleared by ``rst_n`` only. Each counter
  follows its event by one clk cycle.
  ``OVERRUN_POSITIONS`` adds 32 for each 32 positions skipped.
  ``REPORTS_DROPPED`` counts reports dropped at a full FIFO and open runs
  cleared by a disable (section 8.1, row A6). ``POSITIONS`` counts the
  positions that reach the peak logic's landing registers without having
  been cancelled. The positions of a skipped block or of an overrun step are
  not counted.
- ``QUEUE_PEAK``: the highest occupancy of the write queue since ``rst_n``.
  It never exceeds 7 (Specification, section 4.1).
- ``PROFp_CTRL``: ``valid`` allows blocks to use the profile. A block whose
  profile is not valid at its start is skipped and counted in
  ``BLOCKS_SKIPPED``. ``bpsk`` selects pi/2-BPSK, else QPSK.
- Writes to the read-only registers (``ID``, the counters and
  ``QUEUE_PEAK``) are ignored and end without error.
- ``PROFp_THRESHOLD``: UQ6.10, the ratio of coherent magnitude squared to
  window energy (Specification, section 7.1).
- ``PROFp_SYMn``: symbol k of the unique word at ``prof_sym[2k+1:2k]``.
- ``PROFp_MASKn``: symbol k is masked when bit k is 1.
- ``PROFp_FLOOR``, revision 0x02: the energy floor of the profile's blocks,
  ``ENERGY_W`` bits, in the unit of the report's energy field (section 4).
  A position detects only when its window energy E is at least the floor
  (Specification, section 19.1). The bits from ``ENERGY_W`` up read 0, and
  writes to them have no effect. The floor is 0 after ``rst_n``, which
  gives the detection rule of revision 0x01. A block takes the floor with
  its threshold (section 8.3, row B1).

Software changes a profile by clearing ``valid``, rewriting the profile and
setting ``valid``.

7 Resets
========

``rst_n`` resets the datapath and the register map. ``presetn`` resets the
APB protocol logic only. Both are asserted asynchronously. Both clocks must
run during a reset. ``pclk`` may stop while no access is in progress and
neither reset is asserted. The minimum lengths are:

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
- From the pclk edge after the pclk view of the reset is asserted until the
  view is released, APB accesses end with ``apb_pslverr`` = 1 (section 5). An
  access whose setup edge is the first pclk edge after the rise always ends
  so, because the view is released at the third edge at the earliest.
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
  starts on ``apb_psel`` alone, and is served as section 5 gives. With the
  clk domain out of reset, an access in the first cycle after ``presetn``
  ends is therefore served normally. The APB master need not be reset with
  ``presetn``.

Accesses to ``PROFp_FLOOR`` (0x11C + 0x20 p) around the resets end as
follows. At revision 0x01 the address is undefined, and every one of them
ends in its first access cycle with ``apb_pslverr`` = 1 (section 5).

================================= ============================================
Access                            Outcome at revision 0x02
================================= ============================================
While ``rst_n`` is low, once the  First access cycle, ``apb_pslverr`` = 1. A
pclk view of the reset is         read returns 0, and a write has no effect.
asserted
Setup edge at the first pclk edge The same: the view is released at the third
after ``rst_n`` rises             pclk edge after the rise at the earliest.
Setup cycle while ``presetn`` is  Decided at the third pclk edge after the
low, ``apb_psel`` held            rise and served as section 5 gives:
                                  ``apb_pslverr`` = 0, a write takes effect,
                                  and a read returns the floor.
Setup edge at the first pclk edge Served as section 5 gives, with
after ``presetn`` rises, the clk  ``apb_pslverr`` = 0.
domain out of reset
Setup edge at the first pclk edge Decided at the third pclk edge after the
after both resets rise together   rise, while the view is still asserted:
                                  ``apb_pslverr`` = 1, and a write has no
                                  effect.
================================= ============================================

``test_mode`` = 1 bypasses both synchronisers, so each reset then acts and
releases directly. This is used in the scan shift mode only.

8 Concurrent requests
=====================

This section gives the outcome wherever two requests can meet on one
register or resource, in one table for each interface and one for the ring.
Where a row says that the order is free, every order gives the same outcome.
The rows count clk edges from these references:

- E is the access edge of an APB access, the clk edge at which the register
  is written or read (section 5). The access edges of two accesses are more
  than 100 ns apart, at least 14 clk periods, because each handshake must
  return to zero before the next request rises. Two APB requests therefore
  never meet at one edge.
- A sample is taken at a port edge (section 3). The ingest handles it at the
  next edge, with the configuration as it stands after the port edge.
- A block is launched at its launch edge L and starts at the next edge, its
  start edge S = L + 1 (Specification, section 5.3). The scheduler's read
  register takes the block's first read at S, so that read is issued in the
  cycle after S.
- A position's run update is the edge at which ``uwd_peak`` applies it to its
  carrier's run. The report register loads at the same edge.

8.1 APB and registers
---------------------

Each event is registered where it arises, and its counter and its
``STATUS`` bit are updated together at the next edge. The edge at which each
counter increments is given in the following table.

================= ==============================================================
Counter           Increments at
================= ==============================================================
SAMPLES_DROPPED   Port edge of the dropped sample + 2
OVERRUN_POSITIONS S + 1 of the block that takes the overrun step
QUEUE_OVERFLOWS   The edge at which the word is refused + 1 (section 8.5)
REPORTS_SENT      Transfer edge + 1
REPORTS_DROPPED   Edge at which the report is refused + 1; E + 2 of a disable
                  that clears open runs
BLOCKS_SKIPPED    S + 1 of the skipped block
POSITIONS         Edge at which the position loads the landing registers + 2
================= ==============================================================

``STATUS.floor_reject`` (revision 0x03) has no counter. Its event is
registered with the position's detection, one edge before the position's
run update, and the bit is set at the run update edge (section 8.3, row B5
gives the one position of a disabled carrier that sets it without a run
update).

The outcomes at the APB port and the registers are listed in the following
table.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
A1   ``STATUS`` written with 1 to a     Set wins, and the bit is 1 after E. Other bits
     bit, with E at the edge at which   written with 1 are cleared at E unless their own
     the bit's event sets it            events set them there. Bits written with 0 keep
                                        their value.
A2   ``STATUS`` read, with E at the     The read returns the value held before E. The bit is
     edge at which an event sets a bit  1 after E and reads as 1 in the next access.
A3   Counter or ``QUEUE_PEAK`` read,    The read returns the value held before E. All 32
     with E at an edge at which it      bits are taken at E from one register, so a value is
     changes                            never torn, and no counter spans two words. The
                                        change at E is kept and shows in the next read. Two
                                        registers are read by two accesses at edges at least
                                        14 clk periods apart, so no two counters are read at
                                        one edge.
A4   Write to ``ID``, a counter or      The write has no effect and ends without error. The
     ``QUEUE_PEAK``, with E at an edge  change at E is kept.
     at which it changes
A5   A report refused at the full FIFO  Both are counted: ``REPORTS_DROPPED`` adds 1 plus
     and open runs cleared by a         the number of cleared runs at one edge, and
     disable, at one edge               ``STATUS.report_drop`` is set.
A6   Two carriers disabled by one       Both runs are cleared at E + 1. ``REPORTS_DROPPED``
     write, each with a run open        adds 2 at E + 2, and ``STATUS.report_drop`` is set.
A7   ``PRESET_CMD`` written at E, and   The preset acts at E + 1 with ``PRESET_VALUE`` as
     any other access                   written by an earlier access. No other access
                                        reaches the clk domain within 14 clk periods of E,
                                        so none meets the preset.
A8   Register read while a block takes  The order is free. A read changes no register.
     the same profile register
==== ================================== ====================================================

8.2 Sample input
----------------

The outcomes where configuration meets the samples of a carrier c are listed
in the following table.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
S1   ``CARRIER_EN`` or                  Samples taken at port edges up to E - 1 are handled
     ``CONTROL.enable`` written at E,   with c enabled: they are stored as before, and a
     disabling c, while samples of c    word that one of them completes is stored, written
     arrive                             to the ring and committed. A first word committed
                                        after E does not restart c's blocks. Samples taken
                                        from E on are dropped. Each is counted in
                                        ``SAMPLES_DROPPED``, the first at E + 2, and sets
                                        ``STATUS.sample_drop``. The staged phases of c's
                                        incomplete symbol are discarded at E + 1 and not
                                        counted. The symbol and phase counts of c go on
                                        advancing.
S2   ``CARRIER_EN`` or                  Samples taken from E on see c enabled. Storing
     ``CONTROL.enable`` written at E,   starts with the first of them whose phase is 0, and
     enabling c, while samples of c     its word carries the first flag. Samples before it
     arrive                             are dropped and counted.
S3   ``PRESET_CMD`` written at E for c, The preset acts at E + 1. The sample taken at E is
     while samples of c arrive          the last of the old numbering. It is handled with
                                        c's old state: stored or staged, or dropped and
                                        counted. A word that it completes is stored with its
                                        old symbol number. Staged phases of the incomplete
                                        symbol, including one staged at E + 1, are discarded
                                        and not counted. The sample taken at E + 1 or later
                                        is phase 0 of symbol ``PRESET_VALUE``. On an enabled
                                        carrier storing restarts with it, and its word
                                        carries the first flag.
S4   Samples of different carriers      The order is free. Each carrier's outcome depends
                                        only on its own samples and their order.
S5   A sample taken as ``rst_n``'s      Samples taken up to the second clk edge after
     synchroniser releases              ``rst_n`` rises are not taken and not counted. The
                                        sample at the third edge is the first (section 3).
==== ================================== ====================================================

8.3 Blocks and runs
-------------------

The outcomes where configuration meets the scheduler and the peak logic are
seen at the report port. They are listed in the following table.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
B1   ``PROFp_CTRL``,                    With E at L or earlier, the block takes the new
     ``PROFp_THRESHOLD``,               value. With E at S, it takes the old one. The block
     ``PROFp_SYMn``, ``PROFp_MASKn`` or keeps what it took until its last position, its
     (revision 0x02) ``PROFp_FLOOR``    threshold and floor included. A profile rewritten
     written at E, with a block on      without clearing valid can give one block some old
     profile p launched at L            and some new registers.
B2   ``PROFILE_SEL`` written at E, with The profile number is taken at L, one edge before
     a block of that carrier launched   the profile's registers. With E at L - 1 or earlier,
     at L                               the block uses the new number. With E at L or S, it
                                        uses the old number, with that profile's registers
                                        as B1 gives.
B3   ``PROFp_CTRL.valid`` written at E, The value after L decides between skip and start.
     with a block on profile p launched With E at L or earlier, the new value decides. With
     at L                               E at S, the old value decides. A skipped block is
                                        counted in ``BLOCKS_SKIPPED`` at S + 1.
B4   c disabled at E, with a block of c With E at L or earlier, the block neither starts nor
     launched at L                      is skipped, nothing is counted, and no block is
                                        launched at S + 1 and S + 2. With E at S, the block
                                        starts or is skipped as if c were enabled. A skip is
                                        counted. A start is stopped as B5 gives, after one
                                        read.
B5   c disabled at E while a block of c The read issued in the cycle after E is the last,
     is read, in the tiles or in the    unless the block's last read was issued before it.
     peak logic                         Every position of c in flight is cancelled at E + 1:
                                        the run update at E is the last for c, and later
                                        positions neither open nor extend nor report a run.
                                        ``POSITIONS`` counts c's positions that loaded the
                                        landing registers up to E, and none later. The open
                                        run is cleared at E + 1 and counted in
                                        ``REPORTS_DROPPED`` at E + 2. Reports made at E or
                                        earlier, in the report register, the CORDIC or the
                                        FIFO, are sent. A block stopped before its last read
                                        keeps the scheduler from launching at edges E + 2 to
                                        E + 11 (6 + ``UWD_LAT`` cycles), except as B7 gives.
                                        At revision 0x03 a rejected position of c whose run
                                        update would have been at E + 1 still sets
                                        ``STATUS.floor_reject`` at E + 1, although that run
                                        update is cancelled (Specification, section 21.1).
B6   ``CONTROL.hold`` written at E      A launch at L uses hold as it stands after L - 1. A
                                        block launched at E starts at E + 1 whatever the
                                        write. Blocks in progress complete.
B7   A disable stops a block in the     The launch at E + 1 goes ahead. Another carrier's
     cycle of its second-to-last read,  block then starts at E + 2, or the action stands
     when a launch is due               down, after which the scheduler waits 2 cycles
                                        instead of 6 + ``UWD_LAT``. The new block takes the
                                        other slot of the block table, so the stopped
                                        block's positions and the new ones never mix.
B8   The first word of c's storing run  The action stands down: no start, no skip, nothing
     committed at the launch edge L of  counted, and no launch at S + 1 and S + 2. The
     a block of c                       carrier's blocks restart from that word.
B9   ``PRESET_CMD`` written at E for an The preset reaches c's blocks at the commit R of the
     enabled carrier c                  first word stored after it, at E + 8 or later. The
                                        carrier's words stored before the preset are written
                                        and committed before R with their old numbers.
                                        Blocks of c that start before R use the old
                                        numbering. From R on, the new words are written to
                                        the ring slots of their new numbers, and a block of
                                        the old numbering that reads such a slot after the
                                        write gets the new word. Its positions and reports
                                        keep the old numbering. The first block that starts
                                        after R does not follow.
B10  ``PRESET_CMD`` written at E for an The run stays open. Positions of blocks that start
     enabled carrier c with a run open  before R extend or close it by the usual rules. If
                                        it is still open, the first position of the first
                                        block after R reports and closes it. No run is
                                        cleared or counted as dropped.
B11  Two carriers ready with equal      The lower carrier number starts first. Backlogs of
     backlog                            255 symbols or more compare as equal.
B12  Two reports in one cycle           Cannot happen: a position makes at most one report,
                                        and one position reaches the run update a cycle
                                        (Specification, section 7).
==== ================================== ====================================================

8.4 Reports
-----------

The outcomes at the report port are listed in the following table. A report
enters the FIFO at its push edge P, 16 edges after its run update.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
R1   Report pushed at P into a full     The new report is dropped. The 8 held reports,
     FIFO, with no transfer at P        ``rpt_valid`` and ``rpt_data`` do not change.
                                        ``REPORTS_DROPPED`` increments and
                                        ``STATUS.report_drop`` is set at P + 1. The run that
                                        made the report is closed all the same.
R2   Report pushed at P into a full     The transfer frees an entry and the report is
     FIFO, with a transfer at P         accepted behind the 7 others. Nothing is dropped.
R3   Report pushed at P while the head  The report loads the head register at P:
     register is free at P (FIFO empty, ``rpt_valid`` is 1 and ``rpt_data`` holds it from P
     or the head transfers at P with    on.
     nothing behind it)
R4   ``rpt_ready`` = 1 with             Nothing transfers and nothing changes.
     ``rpt_valid`` = 0
R5   Reports of one carrier, and of     Reports of one carrier leave in the order of their
     different carriers                 positions. Reports of different carriers leave in
                                        the order of their run updates.
R6   c disabled with reports of c made  Reports made at E or earlier are sent (B5). Later
                                        positions of c make none.
==== ================================== ====================================================

8.5 Ring and write queue
------------------------

The ring's eight SRAMs are single-port. The scheduler and the write queue
share them, and their outcomes are seen in the reports and counters. A read
issued by the scheduler in cycle t and the queue's choice of a write in
cycle t both reach the SRAM at the edge that ends cycle t + 1. The outcomes
are listed in the following table.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
Q1   Scheduler's read and a queued word The read wins: the bank performs the read alone. The
     for the same bank in one cycle     queue does not choose that word in cycle t. It
                                        chooses instead the oldest word that is on another
                                        bank and has no older word of its own carrier in the
                                        queue, or none. The waiting word is written in a
                                        later cycle and committed then. No word is lost, and
                                        the RTL asserts that a read and a write never meet
                                        on one bank.
Q2   A queued write and a block start   Cannot happen. The queue chooses no word in the
     on the carrier state in one cycle  cycle that ends at a launch edge, so no word is
                                        written or committed at a start edge (Specification,
                                        section 4).
Q3   Two queued words of one carrier,   Words of one carrier are written in symbol order.
     or of different carriers           Among carriers the oldest word that may be written
                                        goes first.
Q4   Word arriving at a full queue in   The word is accepted into the entry that the write
     the cycle in which the queue       frees.
     writes an entry
Q5   Word arriving at a full queue in a The word is refused at that edge:
     cycle with no write                ``QUEUE_OVERFLOWS`` increments and
                                        ``STATUS.queue_overflow`` is set one edge later. It
                                        is never written or committed, so its ring slot
                                        keeps its previous content, normally the carrier's
                                        word of 128 symbols earlier, which the carrier's
                                        blocks read in its place. The carrier's committed
                                        count then stays one word behind its symbol numbers
                                        until its next storing run, so each of its later
                                        blocks waits for one more word. The occupancy is
                                        bounded to 7 of the 8 entries (Specification,
                                        section 4.1), so legal traffic does not reach this
                                        row.
Q6   A block's read of a symbol whose   Cannot happen. A block starts only when every word
     word is still queued               that it reads is committed. Later words of the
                                        carrier do not reach its unread slots, by the
                                        overrun rule (Specification, section 5.2), except
                                        after a preset (B9).
==== ================================== ====================================================

8.6 Resets
----------

The outcomes where a reset meets a request are listed in the following
table. Sections 5 and 7 give the rest.

==== ================================== ====================================================
No.  Requests                           Outcome
==== ================================== ====================================================
X1   ``rst_n`` and ``presetn`` released The order is free. Each domain leaves reset as
     together or in either order        section 7 gives.
X2   View of the clk reset asserted     The APB logic acts on the view at the pclk edge
     while a handshake access is in     after the view is asserted. An access whose
     progress                           ``apb_pready`` rises at or before the edge at which
                                        the view is asserted ends with ``apb_pslverr`` = 0,
                                        and a read returns the value read at E. Any other
                                        access ends with ``apb_pslverr`` = 1. In either case
                                        a write performed at E is cleared by the reset.
X3   Access to an undefined address     The order is free. Both end the access in its first
     while the view is asserted         access cycle with ``apb_pslverr`` = 1. At revision
                                        0x02, 0x11C + 0x20 p is defined, and an access there
                                        ends so by the view alone (section 7).
X4   ``rst_n`` falls while a report     ``rpt_valid`` falls with ``rst_n``. The report is
     transfers                          lost and not counted.
==== ================================== ====================================================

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
