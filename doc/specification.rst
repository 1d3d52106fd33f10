==============================================
Hutia-UWD burst preamble correlator
==============================================

.. This draft fixes every rule that the model, the RTL and the testbench share.

1 Function
==========

Hutia-UWD finds the unique word of burst preambles on up to 16 carriers of a
return-link channelizer. Samples arrive on an AXI4-Stream port, one complex
sample a cycle at four samples a symbol. The block stores each carrier's last
128 symbols, correlates windows of W symbols against the carrier's profile in
four tiles (one tile a quarter-symbol phase), and reports the peak of each run
of detecting positions on a 64-bit valid/ready port. W is ``UWD_WIN`` in
``uwd_pkg`` (32).

2 Ports
=======

The top-level ports are listed in the following table. Every port except the
resets and ``test_mode`` is synchronous to the clock named.

================= ====== ===== ===================================================
Port              Dir    Clock Description
================= ====== ===== ===================================================
clk               in           Datapath clock, 7.5 ns
rst_n             in           Datapath reset, active low, asynchronous assert
pclk              in           APB clock, 20 ns, asynchronous to clk
presetn           in           APB reset, active low, asynchronous assert
s_axis_tvalid     in     clk   Sample valid (no TREADY)
s_axis_tdata[15]  in     clk   I = [7:0], Q = [15:8], two's complement
s_axis_tuser[3:0] in     clk   Carrier number
rpt_valid         out    clk   Report valid
rpt_data[63:0]    out    clk   Report word (section 9)
rpt_ready         in     clk   Report accepted when valid and ready
apb_psel          in     pclk  APB select
apb_penable       in     pclk  APB enable
apb_pwrite        in     pclk  APB write
apb_paddr[11:0]   in     pclk  Byte address, bits [1:0] ignored
apb_pwdata[31:0]  in     pclk  Write data
apb_prdata[31:0]  out    pclk  Read data
apb_pready        out    pclk  Transfer done
apb_pslverr       out    pclk  Transfer error
scan_en           in           Scan shift enable
test_mode         in           Test mode: bypasses the reset synchronisers
scan_in[7:0]      in           Scan chain inputs
scan_out[7:0]     out          Scan chain outputs (tied low in the RTL)
================= ====== ===== ===================================================

The tile ``uwd_tile`` has these ports, all on ``clk``:

=================== === ==================================================
Port                Dir Description
=================== === ==================================================
clk, rst_n          in  Clock and the top's synchronised datapath reset
in_valid            in  A sample of a block is on ``in_sample``
in_first            in  First sample of a block (with ``in_valid``)
in_sample[15:0]     in  One phase of one symbol, I [7:0], Q [15:8]
prof_bpsk           in  Profile is pi/2-BPSK (else QPSK), taken with ``in_first``
prof_sym[2W-1:0]    in  Unique word, symbol k at [2k+1:2k], taken with ``in_first``
prof_mask[W-1:0]    in  Symbol k masked when bit k is 1, taken with ``in_first``
out_valid           out Metric, energy and differential sum are valid
out_metric[15:0]    out Truncated coherent magnitude squared
out_energy[E-1:0]   out Window energy (E = ``ENERGY_W`` = 21)
out_diff_i[22:0]    out Differential sum, real part
out_diff_q[22:0]    out Differential sum, imaginary part
scan_en, test_mode  in  Test controls
scan_in[1:0]        in  Scan chain inputs
scan_out[1:0]       out Scan chain outputs (tied low in the RTL)
=================== === ==================================================

3 Ingest and symbol numbering
=============================

Each valid sample on ``s_axis`` belongs to the carrier ``c = s_axis_tuser``.
For every carrier the ingest keeps a 2-bit phase count and a 24-bit symbol
count. Both advance on every valid sample of the carrier since ``rst_n``,
whether the carrier is enabled or not, so that symbol 0 phase 0 is the
carrier's first valid sample after reset. The phase count wraps from 3 to 0 and
the symbol count then increments, modulo 2^24. A preset command (section 10)
loads a carrier's symbol count and clears its phase count.

A carrier is enabled when ``CONTROL.enable`` and its bit of ``CARRIER_EN`` are
both 1. A carrier that becomes enabled starts storing at its next sample of
phase 0. Phases 0 to 2 are staged; the phase 3 sample completes a 64-bit word
(phase p in bits [16p+15:16p]) for symbol s, which enters the write queue. Every
valid sample that is not stored (carrier disabled, or waiting for phase 0) is
dropped and counted in ``SAMPLES_DROPPED``. A carrier that is disabled stops
storing at once; a partly staged symbol is discarded.

4 Ring and write queue
======================

Word (c, s) is stored in bank ``s[2:0]`` at address ``{c[3:0], s[6:3]}`` of
eight ``RM_IHPSG13_1P_256x64_c2_bm_bist``. The ring therefore holds the last
128 symbols of each carrier.

The write queue holds 8 entries of {bank, address, carrier, symbol, word}. It
writes in order: each cycle the oldest entry is written unless its bank is
being read in that cycle. Reads never wait. In-order writing keeps each
carrier's committed count contiguous, since two entries of one carrier can
otherwise be written out of order when the older one's bank is busy. A word
that arrives at a full queue is dropped, ``STATUS.queue_overflow`` is set and
``QUEUE_OVERFLOWS`` counts it. The worst-case occupancy (section 11) is 5
entries; an assertion in the RTL holds the occupancy to that bound.

A word is committed when it is written to its SRAM. Each write of carrier c,
symbol s, sets the carrier's committed count to s + 1.

5 Scheduler and blocks
======================

For each carrier the scheduler keeps a started flag, the committed count
``commit`` and the next window end ``next_end``, all compared modulo 2^24 (a
difference is taken as a signed 24-bit number). A carrier's first committed
word after it becomes enabled, symbol s0, sets ``next_end = s0 + W + 32`` and
the started flag.

A started carrier is ready when ``commit - next_end >= 0``. Its backlog is
``commit - next_end + 32``. Among ready carriers the scheduler starts the one
with the largest backlog, ties to the lowest carrier number. A block of
carrier c reads the W + 32 symbols ``b0 = next_end - W - 32`` to
``next_end - 1`` in order, one a cycle, back to back with the next block when
one is ready. Its positions are the 32 windows ending at symbols
``next_end - 32`` to ``next_end - 1``. When the block starts, ``next_end``
advances by 32.

Position n is the window of the W symbols n - W + 1 to n. The first W samples
of every block only fill the tiles' delay lines.

At block start the carrier's profile number selects one of four profiles,
which is latched for the block. A block whose profile is not valid is skipped:
``next_end`` advances by 32 with no read, ``BLOCKS_SKIPPED`` counts it and the
carrier's gap flag is set.

Overrun: if at block start ``commit - b0 > 128 - 8``, the oldest window would be
overwritten before it is read. The scheduler then advances ``next_end`` by 32
until ``commit - b0 <= 120``, counts 32 positions for each step in
``OVERRUN_POSITIONS``, sets ``STATUS.overrun`` and the carrier's gap flag, and
starts the block.

A block is flagged as not following when the carrier's gap flag is set or it
is the carrier's first block since it became enabled; starting such a block
clears the gap flag.

A carrier that becomes disabled loses its started flag. If it has a block in
progress (being read, in the tiles or in the peak logic), the remaining
positions of that block are cancelled: they neither open nor extend nor report
a run.

Block context: with the block's first sample the scheduler raises ``in_first``
and drives the latched profile to the tiles. Carrier, ``next_end``, the
not-following flag and the latched threshold travel in a context delay line
that matches the read, tile and landing latency.

6 Tile arithmetic
=================

Tile p receives phase p (bits [16p+15:16p]) of each symbol of the block. Let
x_k, k = 0 to W - 1, be the window's samples, x_0 the oldest, each x = I + jQ
with I and Q signed 8-bit. Let b_k be profile symbol k (bits [2k+1:2k] of
``prof_sym``) and m_k = 0 when ``prof_mask[k]`` is 1, else 1.

Reference symbols:

- QPSK: u_k = s(b_k[0]) + j s(b_k[1]), where s(0) = +1, s(1) = -1.
- pi/2-BPSK: u_k = s(b_k[0]) j^(k mod 2); b_k[1] is not used.

Coherent correlation, exact: C = sum over k of m_k x_k conj(u_k), giving
C_I and C_Q of ``COH_W`` bits (15 at W = 32).

Metric: ``(C_I^2 + C_Q^2) >> METRIC_SHIFT`` (12 at W = 32), 16 bits.

Differential: p_k = x_k conj(x_{k-1}) for k = 1 to W - 1, each part 17 bits.
The reference rotation is v_k = u_k conj(u_{k-1}) / |u_k conj(u_{k-1})|,
always one of 1, j, -1, -j. D = sum over k = 1 to W - 1 of m_k m_{k-1} p_k
conj(v_k), exact, carried in 23 bits each for D_I and D_Q.

Energy, exact: E = sum over k of I_k^2 + Q_k^2, over all W samples whatever
the mask, ``ENERGY_W`` bits (21 at W = 32). In the tile it is a running sum that
``in_first`` restarts with the first sample's energy; from the block's
(W+1)-th sample on it also subtracts the energy of the sample that leaves tap
W - 1, so a previous block's samples never count.

Latency: ``out_*`` for the window that ends with block sample i (i >= W)
appears ``UWD_LAT`` cycles after that sample entered the sample-input
register, with ``out_valid`` high. ``out_valid`` is low for block samples 0 to
W - 1 and between blocks. ``UWD_LAT`` is at most 10.

7 Peak detection and runs
=========================

For each position the four tiles' results are compared. The best phase is the
one with the largest metric, ties to the lowest phase. The position detects
when the best phase's energy E is above 0 and
``metric * 2^THR_SHIFT >= threshold * E`` (exact, ``THR_SHIFT`` = 22 at
W = 32), with the threshold latched for the block.

Each carrier has one run. For each valid position of carrier c, in order:

1. If the position is the first of a block flagged not following and the
   carrier's run is open, the run is reported and closed.
2. If the position detects: an open run counts it and takes this position as
   its peak when its metric is strictly larger than the peak's; a closed run
   opens with this position as peak and a count of 1. When the count reaches
   W, the run is reported and closed.
3. If the position does not detect and the run is open, the run is reported
   and closed.

A run's report carries its peak position's phase, metric, energy, differential
sum and symbol index ``n - W + 1`` (the window's first symbol). When a carrier
is disabled its open run is cleared and counted in ``REPORTS_DROPPED``.

8 Carrier offset (CORDIC)
=========================

The offset is the angle of the peak's differential sum D = D_I + j D_Q,
computed in these steps with integer arithmetic:

1. x = D_I, y = D_Q, sign-extended to ``CORDIC_XY_W`` = 26 bits.
   If x < 0: x = -x, y = -y, z = 32768; else z = 0 (z has 16 bits, 65536 is one
   turn).
2. For i = 0 to 13: if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i; else x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. The shifts are
   arithmetic (floor) and z wraps modulo 65536.
   A_i = round(atan(2^-i) / 2 pi * 65536) = 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1.
3. The offset is z >> 4, 12 bits (4096 is one turn).

The unit runs one step a cycle and takes one report a cycle.

9 Reports
=========

``rpt_data`` = {carrier [63:60], phase [59:58], offset [57:46], energy [45:24]
(zero-extended), symbol index [23:0]}. Reports enter an 8-entry FIFO whose
head drives ``rpt_valid`` and ``rpt_data`` from registers. A report that finds
the FIFO full is dropped, counted in ``REPORTS_DROPPED`` and flagged in
``STATUS.report_drop``. ``REPORTS_SENT`` counts handshakes. Reports of one
carrier leave in the order of their positions.

10 Configuration registers
==========================

APB accesses take at least one wait state. Every access except to an
undefined address is carried to the clk domain by a request and acknowledge
handshake, and ``apb_pready`` rises with the acknowledge. An undefined address
completes at once with ``apb_pslverr`` = 1, reads returning 0. While the clk
domain is in reset, every access completes in its first cycle with
``apb_pslverr`` = 1.

===== ================= ==== ===============================================
Addr  Name              Type Fields
===== ================= ==== ===============================================
0x000 ID                RO   [31:16] 0x5557, [15:8] 0x01, [7:0] W
0x004 CONTROL           RW   [0] enable
0x008 CARRIER_EN        RW   [15:0] carrier enable
0x00C PROFILE_SEL       RW   [2c+1:2c] profile number of carrier c
0x010 STATUS            W1C  [0] sample_drop [1] overrun [2] queue_overflow
                             [3] report_drop [4] block_skip
0x014 PRESET_VALUE      RW   [23:0] symbol count to preset
0x018 PRESET_CMD        WO   [15:0] carriers whose symbol count is preset
0x020 SAMPLES_DROPPED   RO   32-bit count
0x024 OVERRUN_POSITIONS RO   32-bit count
0x028 QUEUE_OVERFLOWS   RO   32-bit count
0x02C REPORTS_SENT      RO   32-bit count
0x030 REPORTS_DROPPED   RO   32-bit count
0x034 BLOCKS_SKIPPED    RO   32-bit count
0x038 POSITIONS         RO   32-bit count of positions that reached the peak logic
0x03C QUEUE_PEAK        RO   [3:0] highest write-queue occupancy seen
0x100 PROF0_CTRL        RW   [0] valid [1] bpsk
0x104 PROF0_THRESHOLD   RW   [15:0] threshold
0x108 PROF0_SYM0..2     RW   symbols, bits [31:0], [63:32], [2W-1:64]
0x114 PROF0_MASK0..1    RW   mask, bits [31:0], [W-1:32]
===== ================= ==== ===============================================

Profile p occupies 0x100 + 0x20 p to 0x11C + 0x20 p. Counters are 32 bits,
wrap, and clear on ``rst_n`` only. All registers reset to 0.
A block latches its profile when it starts; software changes a profile by
clearing valid, rewriting it and setting valid.

11 Clocks, resets and test
==========================

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchroniser in their own domain; ``test_mode`` = 1 bypasses the
synchronisers. The clk domain's reset state is caught in pclk by an
asynchronous set and passed through two more pclk stages before it affects
``apb_pready``, ``apb_pslverr`` or the request. The crossing's address and
data are held in pclk registers without reset, changed only when no request
is pending.

Minimum reset lengths: ``rst_n`` low for 8 pclk periods (160 ns);
``presetn`` low for 8 pclk periods and 4 clk periods. No port accepts a
transfer while the logic behind it is in reset: samples are dropped, APB
accesses end with an error as above, and ``rpt_valid`` is 0.

Modes: ``func``; ``shift`` with ``scan_en`` = 1, ``test_mode`` = 1 and every
clock 40 ns. Every flop is a mux-D scan flop; clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``uwd_clkgate``.
