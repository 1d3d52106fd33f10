==============================================
Hutia-UWD burst preamble correlator
==============================================

.. This document fixes every rule that the model, the RTL and the testbench
   share. Its derivations are hand calculations: no synthesis, layout or
   simulation run exists yet, and every size or delay marked as an estimate
   is replaced by the first run that measures it.

Hutia-UWD finds the unique word of burst preambles on up to 16 carriers of a
return-link channelizer, in IHP SG13G2 at 133 MHz. It is hardened as two
levels: the top partition ``hutia_uwd``, which holds eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs and the feeders, and the correlator
tile ``uwd_tile``, hardened once and placed four times as ``u_tile0`` to
``u_tile3``. What is seen at the top's ports and registers is specified in the
document *Hutia-UWD interface*. This document gives the function, the
derivations behind the sizes, the floorplan and the clocking.

1 Function
==========

Samples arrive on an AXI4-Stream port, one complex sample a cycle at four
samples a symbol. The block stores each carrier's last 128 symbols, correlates
windows of W symbols against the carrier's profile in four tiles (one tile a
quarter-symbol phase), and reports the peak of each run of detecting positions
on a 64-bit valid/ready port. W is ``UWD_WIN`` in ``uwd_pkg`` (32).

The data flow of the top is:

1. ``uwd_ingest`` registers the samples at the west pins, numbers them and
   assembles one 64-bit word a symbol.
2. The write queue writes the words into ``uwd_ring``, eight SRAMs.
3. ``uwd_sched`` chooses a carrier and reads a block of W + 32 symbols, one a
   cycle, into the four tiles.
4. The tiles correlate, and ``uwd_peak`` selects the best phase and follows
   the runs.
5. ``uwd_cordic`` computes the carrier offset, and ``uwd_report`` sends the
   report.

``uwd_apb`` (pclk) and ``uwd_cfg`` (clk) hold the configuration.

2 Ports
=======

The top-level ports, their timing budgets and the report format are given in
*Hutia-UWD interface*, sections 2 to 4.

The tile ``uwd_tile`` has these ports, all on ``clk`` and all on its north
edge:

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

At W = 32 the tile has 207 signal ports: 20 in the ``in`` group with the
clock and reset, 97 in the ``prof`` group, 84 outputs and 6 test ports. At
W = 37 the ``prof`` group has 112.

3 Ingest and symbol numbering
=============================

Each valid sample on ``s_axis`` belongs to the carrier ``c = s_axis_tuser``.
For every carrier the ingest keeps a 2-bit phase count and a 24-bit symbol
count. Both advance on every valid sample of the carrier since ``rst_n``,
whether the carrier is enabled or not, so that symbol 0 phase 0 is the
carrier's first valid sample after reset. The phase count wraps from 3 to 0 and
the symbol count then increments, modulo 2^24. A preset command (Interface,
section 6) loads a carrier's symbol count and clears its phase count.

A carrier is enabled when ``CONTROL.enable`` and its bit of ``CARRIER_EN`` are
both 1. A carrier that becomes enabled starts storing at its next sample of
phase 0. Phases 0 to 2 are staged, and the phase 3 sample completes a 64-bit
word (phase p in bits [16p+15:16p]) for symbol s, which enters the write queue.
Every valid sample that is not stored (carrier disabled, or waiting for
phase 0) is dropped and counted in ``SAMPLES_DROPPED``. A carrier that is
disabled stops storing at once, and a partly staged symbol is discarded.

The numbering gives the demodulator an origin that it can know: it counts the
same valid samples from the same reset, so it can convert a report's symbol
index and phase into its own sample count.

4 Ring and write queue
======================

Word (c, s) is stored in bank ``s[2:0]`` at address ``{c[3:0], s[6:3]}`` of
eight ``RM_IHPSG13_1P_256x64_c2_bm_bist``. The ring therefore holds the last
128 symbols of each carrier: 16 carriers of 128 words fill the 2,048 words of
the eight banks exactly. A block's consecutive symbols rotate through the
banks, so a streaming read uses each bank once in 8 cycles.

The write queue holds 8 entries of {bank, address, carrier, symbol, word}. It
writes in order: each cycle the oldest entry is written unless its bank is
being read in that cycle. Reads never wait. In-order writing keeps each
carrier's committed count contiguous, since two entries of one carrier can
otherwise be written out of order when the older one's bank is busy. A word
that arrives at a full queue is dropped, ``STATUS.queue_overflow`` is set and
``QUEUE_OVERFLOWS`` counts it. An assertion in the RTL holds the occupancy to
the worst case of section 4.1.

A word is committed when it is written to its SRAM. Each write of carrier c,
symbol s, sets the carrier's committed count to s + 1.

The read path has a fixed timing. The SRAM clock edge n takes the read. The
bank register at the SRAM's pins loads the read data at edge n + 1, since
clock to ``A_DOUT`` is 5.15 to 5.46 ns at the slow corner. The 8:1 select in
the bank channel feeds the read word register, which loads at edge n + 2, and
the tiles' sample-input registers load the word at edge n + 3.

4.1 Write-queue occupancy
-------------------------

The derivation uses four properties of the traffic and of the reads:

- Reads take one bank a cycle. Within a block they rotate through the banks,
  so the read bank of cycle t + 1 is the read bank of cycle t plus 1, modulo 8.
- At a block boundary the next block may start at any bank. A bank is then
  read at most twice in three cycles, and boundaries are at least W + 32
  cycles apart, 56 at the smallest W.
- Words arrive at most one a cycle. A word needs four samples of its carrier,
  and each carrier needs three staged samples before a word, so at most 16
  words arrive in 16 consecutive cycles, and at most (L + 48) / 4 in any L
  consecutive cycles: one in four cycles on average.
- The queue is in order. Its head is written in every cycle unless its bank
  is the read bank of that cycle.

Within a block the head cannot be blocked in two consecutive cycles, because
the read bank moves on while the head's bank stays. The entry behind it can be
blocked in its first cycle at the head, since its bank can be the next read
bank. The head is therefore written at least once every two cycles, and at a
block boundary one entry can wait three cycles.

Take a window of L cycles that starts with an empty queue and keeps it
non-empty. If an entry becomes the head in the cycle after it arrives, at
least floor((L - 1) / 2) writes fall into the window, with or without a
boundary. At most min(L, (L + 48) / 4) words arrive in it. The difference is
largest at L = 16: 16 words and 7 writes, so the occupancy reaches 9 entries.
If the RTL can write an entry in its arrival cycle, 8 writes fall into the 16
cycles without a boundary and 7 with one, so again 9. For L = 20 the
difference is 17 - 9 = 8, and it falls for longer windows, so 9 is the
largest occupancy.

The burst needs no unusual traffic. Sixteen carriers in round-robin order with
aligned phases complete their words in 16 consecutive cycles. If carrier c's
symbol count is s0 + 2c (modulo 8) and the read phase matches, entry k is
blocked in its first cycle at the head, and 9 entries are reached at the 16th
word.

**Open point.** The planned depth of 8 entries (``UWD_QUEUE``) and the
planned asserted bound of 5 do not hold for an in-order queue: the case above
loses one word to overflow. There are two ways out:

- ``UWD_QUEUE`` becomes 9, and the asserted bound 9.
- The queue writes the oldest entry whose bank is not read and that has no
  older entry of its carrier. Each carrier's words are then still written in
  order, so its committed count stays contiguous. The head can now be passed,
  and the queue grows only in a cycle in which every entry that may be written
  has the read bank. An exhaustive search over the banks of a 16-word burst of
  distinct carriers, with one block boundary, gives 6 entries: the burst keeps
  all entries on one bank, which the reads meet every few cycles. Eight
  entries are then enough, and the asserted bound is 6.

The longest time a word waits in the in-order queue follows from the same
argument: 9 entries, one write at least every two cycles, and one extra cycle
at a boundary, so at most 19 cycles. Words of one carrier arrive at least four
cycles apart, so at most 5 words of one carrier are in the queue at once. In
the second form above a word waits for at most the 5 entries ahead of it and
two cycles of its own bank, so at most 2 words of one carrier are in the
queue at once.

5 Scheduler and blocks
======================

For each carrier the scheduler keeps a started flag, the committed count
``commit`` and the next window end ``next_end``, all compared modulo 2^24 (a
difference is taken as a signed 24-bit number). A carrier's first committed
word after it becomes enabled, symbol s0, sets ``next_end = s0 + W + 32`` and
the started flag.

A started carrier is ready when ``commit - next_end >= 0``. Its backlog is
``B = commit - next_end + 32``. Among ready carriers the scheduler starts the
one with the largest backlog, ties to the lowest carrier number. A block of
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
is the carrier's first block since it became enabled. Starting such a block
clears the gap flag.

A carrier that becomes disabled loses its started flag. If it has a block in
progress (being read, in the tiles or in the peak logic), the remaining
positions of that block are cancelled: they neither open nor extend nor report
a run.

``CONTROL.hold`` stops the scheduler from starting blocks. A block in
progress completes. Samples are still stored while hold is set, so the
overrun path can be reached with legal traffic.

Block context: with the block's first sample the scheduler raises ``in_first``
and drives the latched profile to the tiles. Carrier, ``next_end``, the
not-following flag and the latched threshold travel in a context delay line
that matches the read, tile and landing latency: from the SRAM clock edge that
takes the block's first read to the landing register of its first result,
3 + ``UWD_LAT`` + 1 cycles.

5.1 Throughput
--------------

At one sample a cycle, the 16 carriers together complete 32 new symbols (one
block) at most once in 128 cycles. A block occupies the tiles for W + 32
cycles, at most 69 cycles for W = 37, so the tiles are busy at most 54% of the
time at full input rate.

5.2 Ring bound
--------------

A block reads its oldest symbol b0 first. At its start ``commit - b0 = B + W``.
Symbol b0 + 128 overwrites symbol b0, so the block reads valid data when no
write of symbols beyond b0 + 127 reaches the ring before the read of b0. After
that first read the reads advance one symbol a cycle and the carrier's writes
at most one symbol in four cycles, so the first read is the binding one.

The margin of 8 symbols in the overrun rule covers the words that the
scheduler does not see yet. At the decision the carrier can have up to 5
words in the in-order write queue (section 4.1) and one more can complete
before the first read, 6 symbols in all. The second form of the queue needs
3. The ring therefore holds valid data whenever
``B + W <= 128 - 6``, and the overrun rule acts from ``B + W > 120``.

Worst legal traffic. Let F = (W + 32) / 4 be the symbols that one sample a
cycle completes during one block. The adversary first fills every carrier to
31 committed symbols and 3 staged phases (31.75 symbols, not ready), then
lets one carrier become ready. While each block runs, it sends all of its
samples in equal shares to the carriers that have not yet been served. After
15 blocks the last carrier has received F (1/15 + 1/14 + ... + 1/1) = F H15,
with H15 = 3.318, and starts with

   B = 31.75 + 3.318 (W + 32) / 4.

At W = 32 this is B = 84.8 and B + W = 116.8. At W = 37 it is 89.0 and 126.0,
and at W = 40 it is 91.5 and 131.5, beyond the ring. No scheduling order
avoids this case, since the traffic always goes to the carriers that have
waited longest.

Upper bound. No traffic of at most one sample a cycle gives a larger backlog
than the adversary's, apart from 0.25 symbol. Count each
carrier's arrived samples in quarter symbols and let y_i = B_i - 32, so that
y_i >= 0 for a ready carrier and y_i < 0 otherwise. Look at the values at the
start of each block, before the choice, sorted as y(1) >= y(2) >= ... >=
y(16). Let T_k be the sum of the k largest. The claim is

   T_k <= F k (H15 - H(k-1)) for k = 1 to 16,

with H0 = 0. For k = 1 it gives y(1) <= F H15, and for k = 16 it gives
T_16 <= 0.

- Start: before the first block, or after the tiles were idle, no carrier was
  ready until the one that starts the block, which is at y = 0 at most. All
  other carriers are below 0, so every T_k <= 0.
- Step: the scheduler serves the largest value, which drops by 32, and the
  traffic adds at most F to all carriers together before the next start.
  F is at most 18 (at W = 40), less than 32, so the served carrier loses
  more than any set of carriers gains.
- Case 1, the k largest after the step exclude the served carrier. Their old
  sum is at most T_(k+1) - y(1), and y(1) is at least the mean of the k + 1
  largest, so the old sum is at most k T_(k+1) / (k + 1). With the added F,
  T_k <= k F (H15 - H_k) + F = F k (H15 - H(k-1)).
- Case 2, they include the served carrier. Their old sum is at most T_k, the
  served carrier lost 32 and the traffic added at most F, so T_k does not
  grow.

Hence B <= 32 + F H15 at every block start, so B + W <= 32 + 0.8295 (W + 32)
+ W. The following table gives the bound in whole symbols, the same traffic
stepped through the scheduler's rules in whole symbols with ties broken
against the scheduler, and the outcome. The ring column says what would
happen without the overrun rule, with 6 symbols in flight.

===== ======== ========= ============ =================
W     Bound    Adversary Overrun rule Ring without rule
===== ======== ========= ============ =================
24    102      102       not reached  valid
32    117      117       not reached  valid
34    120      120       not reached  valid
35    122      122       reached      valid
36    124      124       reached      overwritten
37    126      126       reached      overwritten
38    128      128       reached      overwritten
===== ======== ========= ============ =================

The proof counts a carrier's arrived samples and takes the carrier as ready
once they reach 32 symbols. The scheduler uses committed words, which trail
the arrived samples by up to 3 staged samples and the words still in the
queue. The stepped adversary shows no gain from that difference at W = 32 or
W = 37, and the adaptive bench run checks W = 32.

Legal traffic. Every sequence of at most one valid sample a cycle, over any
carriers in any order, is legal: the ring is never read after its data is
overwritten, because the overrun rule skips such positions. With the margin
of 8 symbols, no such sequence reaches the overrun rule while W <= 34, and at
the planned W = 32 the worst case stays 3 symbols inside it. Overrun is then
reached only with ``CONTROL.hold`` set or with more than the stated input
rate.

**Open point.** ``uwd_pkg`` allows W from 24 to 37 for this bound, but
with the margin of 8 symbols the worst legal traffic triggers the overrun
rule at W = 35 to 37. The figure of 126 symbols at W = 37 behind that range also leaves out the
6 symbols in flight, so without the rule the ring would be overwritten at
W = 36 and 37. Either the allowed range becomes 24 to 34, or the
margin becomes what the words in flight need, which is 2 symbols only if at
most one word of a carrier can be in flight.

6 Tile arithmetic
=================

Tile p receives phase p (bits [16p+15:16p]) of each symbol of the block. Let
x_k, k = 0 to W - 1, be the window's samples, x_0 the oldest, each x = I + jQ
with I and Q signed 8-bit. Let b_k be profile symbol k (bits [2k+1:2k] of
``prof_sym``) and m_k = 0 when ``prof_mask[k]`` is 1, else 1.

Reference symbols:

- QPSK: u_k = s(b_k[0]) + j s(b_k[1]), where s(0) = +1, s(1) = -1.
- pi/2-BPSK: u_k = s(b_k[0]) j^(k mod 2), and b_k[1] is not used.

Coherent correlation, exact: C = sum over k of m_k x_k conj(u_k), giving
C_I and C_Q of ``COH_W`` bits (15 at W = 32).

Metric: ``(C_I^2 + C_Q^2) >> METRIC_SHIFT`` (12 at W = 32), 16 bits.

Differential: p_k = x_k conj(x_{k-1}) for k = 1 to W - 1, each part 17 bits.
The reference rotation is v_k = u_k conj(u_{k-1}) / \|u_k conj(u_{k-1})\|,
always one of 1, j, -1, -j. D = sum over k = 1 to W - 1 of m_k m_{k-1} p_k
conj(v_k), exact, carried in 23 bits each for D_I and D_Q.

Energy, exact: E = sum over k of I_k^2 + Q_k^2, over all W samples whatever
the mask, ``ENERGY_W`` bits (21 at W = 32). In the tile it is a running sum that
``in_first`` restarts with the first sample's energy. From the block's
(W+1)-th sample on it also subtracts the energy of the sample that leaves tap
W - 1, so a previous block's samples never count.

Latency: ``out_*`` for the window that ends with block sample i (i >= W)
appears ``UWD_LAT`` cycles after that sample entered the sample-input
register, with ``out_valid`` high. ``out_valid`` is low for block samples 0 to
W - 1 and between blocks. ``UWD_LAT`` is at most 10.

The profile is captured with ``in_first`` and delayed alongside the data to
every stage that applies it, so blocks run back to back with no gap. Each
pipeline stage is clock-gated by the valid that travels with its data, and
gating never changes the latency.

6.1 Widths
----------

Each width holds the full-scale value of its quantity. An unsigned value up
to M needs ``$clog2(M + 1)`` bits. Where M is a power of two, as the coherent
sum (8,192) and the energy (2^20) are at W = 32, this is one bit above
``$clog2(M)``, which would be one bit short. The package therefore takes
``$clog2(M + 1)``, and one bit more for a sign.

The following table gives the full-scale values. The sample parts range from
-128 to 127.

============= =================== ============== ===== ============
Quantity      Full scale          At W = 32      Bits  Width
============= =================== ============== ===== ============
x conj(u)     2 x 128, each part  256            10    signed
C_I, C_Q      256 W               8,192 = 2^13   15    ``COH_W``
C_I^2 + C_Q^2 (256 W)^2           2^26           28    ``MSQ_W``
p_k parts     2 x 128^2           32,768 = 2^15  17    ``PROD_W``
D_I, D_Q      32,768 (W - 1)      1,015,808      23    ``DIFF_W``
E             2 x 128^2 x W       2^20           21    ``ENERGY_W``
============= =================== ============== ===== ============

Notes on the table:

- \|x conj(u)\| <= 128 sqrt(2) x sqrt(2) = 256, so \|C\| <= 256 W, and
  C_I^2 + C_Q^2 <= (256 W)^2. QPSK sets every full scale, because a
  pi/2-BPSK symbol has magnitude 1.
- C_I = 8,192 is reached with every sample at -128 - 128j and every symbol
  at -1 - j. C_I = -8,192 is reached with every sample at -128 - 128j and
  every symbol at 1 + j. Fifteen bits are also enough at W = 40 (10,240).
- ``MSQ_W`` is taken from 2 (256 W)^2, so it is one bit wider than the
  largest value needs. The metric's bit 15 is therefore always 0 for W from
  24 to 40, and ``METRIC_SHIFT`` = ``MSQ_W`` - 16 (12 at W = 32) fixes the
  threshold scale below.
- ``DIFF_W`` = 23 covers W up to 128. At W = 32, 21 bits would do, and 22 at
  W = 37.
- The CORDIC's 26-bit x and y hold the largest intermediate value: after the
  quadrant step x <= 2^22 and \|y\| <= 2^22, so after the first iteration
  \|y\| <= 2^23, and x grows at most to 1.647 sqrt(2) 2^22 < 2^24.

6.2 Tile latency
----------------

``UWD_LAT`` is the latency from the sample-input register to the metric
output register. It is a package constant, 4 cycles in ``uwd_pkg``, and must
be at most 10. The metric, the energy and the differential sum all have this
latency, and the four tiles share it because they are one hardened netlist.
The top's context delay line uses the same constant, and an assertion in the
tile checks it.

The latency follows from the logic on the coherent path at the slow corner.
The figures in the following table are estimates.

========================================== =============
Step                                       Delay
========================================== =============
Rotation by conj(u_k) and masking          1.0 ns
Adder tree, 5 levels (6 above W = 32)      6.0 (7.2) ns
Two 15-bit squares, their sum, truncation  6.0 ns
Total                                      13.0 (14.2) ns
========================================== =============

Each stage has 7.5 ns less 0.22 ns of setup uncertainty, about 0.45 ns of
clock to output and 0.25 ns of scan-flop setup, so about 6.5 ns of logic.
The path therefore needs 3 stages of logic, and the metric output register
takes the fourth cycle: 4 cycles. The differential path (product, rotation
and 5 levels of 23-bit adders) and the energy path are shorter, and are
delayed to match. If the first synthesis misses timing, the split can grow
up to 10 cycles with ``UWD_LAT``.

7 Peak detection and runs
=========================

For each position the four tiles' results are compared. The best phase is the
one with the largest metric, ties to the lowest phase. The position detects
when the best phase's energy E is above 0 and
``metric * 2^THR_SHIFT >= threshold * E`` (exact, ``THR_SHIFT`` = 22 at
W = 32), with the threshold latched for the block. The product has a register
stage of its own, because the landing registers can stand up to 2.4 mm from
the peak logic.

Each carrier has one run. For each valid position of carrier c, in order:

1. If the position is the first of a block flagged not following and the
   carrier's run is open, the run is reported and closed.
2. If the position detects, an open run counts it and takes this position as
   its peak when its metric is strictly larger than the peak's. A closed run
   opens with this position as peak and a count of 1. When the count reaches
   W, the run is reported and closed.
3. If the position does not detect and the run is open, the run is reported
   and closed.

A run's report carries its peak position's phase, metric, energy, differential
sum and symbol index ``n - W + 1`` (the window's first symbol). When a carrier
is disabled its open run is cleared and counted in ``REPORTS_DROPPED``.

A position produces at most one report. Step 1 closes the run before step 2
can open one, step 2 cannot reach a count of W for a run that opened in the
same position, and step 3 acts only on a run that is still open. One position
reaches ``uwd_peak`` a cycle, so at most one report enters the CORDIC a cycle.

7.1 Threshold format
--------------------

The threshold is \|C\|^2 / E in UQ6.10, taken before the metric's truncation:
the value t stands for t / 1024, and 0xFFFF stands for 63.999. Because the
metric is \|C\|^2 >> ``METRIC_SHIFT``, the rule
``metric * 2^(METRIC_SHIFT + 10) >= threshold * E`` compares \|C\|^2 with its
low ``METRIC_SHIFT`` bits cleared against (threshold / 1024) E. Both products
have at most 38 bits.

By the Cauchy-Schwarz inequality \|C\|^2 <= E x 2N for QPSK and \|C\|^2 <= E N
for pi/2-BPSK, where N is the number of unmasked symbols. The ratio is
therefore at most 2W, which is 64 at W = 32, and the format's largest value
is 63.999.

Worked example, W = 32, QPSK, no mask, every symbol 0 (u = 1 + j). Of the 32
window samples, 24 are 60 + 60j and 8 are -60 - 60j:

- E = 32 x 7,200 = 230,400.
- C = 60 x 2 x (24 - 8) = 1,920 + 0j, so \|C\|^2 = 3,686,400 and the ratio is
  exactly 16.0.
- The metric is 3,686,400 >> 12 = 900.
- With threshold 0x4000 (16.0), 900 x 2^22 = 3,774,873,600 and
  16,384 x 230,400 = 3,774,873,600: the position detects.
- With threshold 0x4001 (16.001), the right side is 3,775,104,000 and the
  position does not detect.

The truncation matters near the threshold. If one of the 24 samples is
61 + 60j instead, then C = 1,921 - 1j, \|C\|^2 = 3,690,242, E = 230,521 and the
exact ratio is 16.0083. The metric is still 900, so with threshold 0x4008
(16.0078) the position does not detect, although the exact ratio is above it.
The model applies the same truncation.

8 Carrier offset (CORDIC)
=========================

The offset is the angle of the peak's differential sum D = D_I + j D_Q,
computed in these steps with integer arithmetic:

1. x = D_I, y = D_Q, sign-extended to ``CORDIC_XY_W`` = 26 bits.
   If x < 0, then x = -x, y = -y, z = 32768. Otherwise z = 0. z has 16 bits,
   and 65536 is one turn.
2. For i = 0 to 13: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i. Otherwise x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. The
   shifts are arithmetic (floor) and z wraps modulo 65536.
   A_i = round(atan(2^-i) / 2 pi * 65536) = 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1.
3. The offset is z >> 4, 12 bits (4096 is one turn).

The unit runs one step a cycle and takes one report a cycle. After 14
iterations the angle errs by up to atan(2^-13), so near a 12-bit step
boundary its truncated code can be the neighbour of the one that an ideal
atan2 gives. The model therefore runs the same steps, and the offset is exact
against the model, not against atan2.

9 Reports
=========

Reports enter an 8-entry FIFO whose head drives ``rpt_valid`` and
``rpt_data`` from registers at the east pins. The report format, the
handshake, the drop rule and the counters are given in *Hutia-UWD interface*,
section 4. Reports of one carrier leave in the order of their positions.

10 Configuration
================

The registers and their access rules are given in *Hutia-UWD interface*,
sections 5 and 6. Every register except the APB protocol logic lives in the
clk domain, in ``uwd_cfg``. ``uwd_apb`` carries each access to it by a
request and acknowledge handshake:

1. ``uwd_apb`` loads the address, the write data and the direction into pclk
   registers without reset, and raises the request. These registers change
   only when no request is pending.
2. The request crosses into clk through a two-stage synchroniser. ``uwd_cfg``
   performs the access in one clk cycle, and raises the acknowledge with the
   read data held stable.
3. The acknowledge crosses into pclk through a two-stage synchroniser, and
   ``apb_pready`` rises. The request falls, and the acknowledge falls after
   it.

A new request is raised only when the acknowledge seen in pclk is low. The
read data crosses as a bus that is stable while the acknowledge is high.

A block latches its profile when it starts. Software changes a profile by
clearing valid, rewriting it and setting valid.

11 Clocks, resets and test
==========================

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchroniser in their own domain, and ``test_mode`` = 1 bypasses the
synchronisers. The clk domain's reset state is caught in pclk by an
asynchronous set and passed through two more pclk stages before it affects
``apb_pready``, ``apb_pslverr`` or the request. The crossing's address and
data are held in pclk registers without reset, changed only when no request
is pending.

Minimum reset lengths: ``rst_n`` low for 8 pclk periods (160 ns);
``presetn`` low for 8 pclk periods and 4 clk periods. No port accepts a
transfer while the logic behind it is in reset: samples are dropped, APB
accesses end with an error as above, and ``rpt_valid`` is 0.

Modes: ``func``, and ``shift`` with ``scan_en`` = 1, ``test_mode`` = 1 and every
clock 40 ns. Every flop is a mux-D scan flop, and clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``uwd_clkgate``.

11.1 Reset structure
--------------------

Every control flop (valids, counts, state, flags, counters, the report FIFO's
pointers) is reset asynchronously. Data flops (delay-line taps, the bank and
read word registers, the FIFO's storage) may have no reset, because a reset
valid qualifies them. A reset therefore needs no clock edge to clear its own
domain. It needs clock edges only for the crossing between the domains.

The pclk view of the clk domain's reset is a chain of three pclk flops:

- the catch flop, set asynchronously by the clk domain's synchronised reset
  and loading 0 at each pclk edge,
- two stages behind it, whose output is the view.

The two stages are clocked by pclk and have no asynchronous set or reset, so
the view changes only at pclk edges, and ``apb_pready`` and ``apb_pslverr``
never change between pclk edges. ``presetn`` does not touch the chain. At
power-up both resets are asserted with both clocks running, and the two
stages load the catch flop's 1 within two pclk edges, long before the APB
logic leaves reset.

11.2 Minimum lengths
--------------------

``rst_n``. It resets the clk domain at once, but it must also clear the
crossing. A request pending when ``rst_n`` falls must be withdrawn before the
clk domain's request synchroniser leaves reset, or the clk domain executes it
on the reset registers afterwards. The steps are:

1. ``rst_n`` falls, and the catch flop is set at once.
2. The view is asserted at the second pclk edge, and the request falls at the
   third, at most 60 ns after ``rst_n`` falls.
3. After ``rst_n`` rises, the clk reset synchroniser releases at the second
   clk edge. The request synchroniser first samples at the third clk edge,
   at least 15 ns after the rise.

The request must be low when the request synchroniser first samples, so
``rst_n`` must be low for at least 60 - 15 = 45 ns plus one flop's clock to
output. The rule of 8 pclk periods (160 ns) leaves more than 100 ns of margin,
and keeps the clk domain in reset for at least 21 clk cycles.

``presetn``. It resets the pclk side at once and drops a pending request. If
the clk domain has already seen the request, it completes the access and
holds the acknowledge high until it sees the request low. The steps are:

1. The request falls with ``presetn``.
2. The clk domain sees the fall after 2 clk edges and drops the acknowledge
   at the next, within 3 clk periods (22.5 ns). If the request rose just
   before ``presetn`` fell, the clk domain can see it for one edge, perform
   the access and raise the acknowledge, and it still drops the acknowledge
   by the third edge.

The pclk acknowledge synchroniser is held in reset, so it would show a low
acknowledge to a new request at once after release. ``presetn`` must
therefore stay low until the clk side has dropped the acknowledge: 4 clk
periods. The address and data registers have no reset and hold their values
throughout, so the clk domain either performs the whole write or none of it.
The rule of 8 pclk periods also lets the pclk side's own synchronisers and
the view of section 11.1 settle before the first access.

Both clocks must run during a reset for these lengths to hold. A reset shorter
than its minimum is outside the specification.

11.3 One domain alone
---------------------

What a reset of one domain alone does is given, as seen at the ports, in
*Hutia-UWD interface*, section 7. In short:

- ``rst_n`` alone clears the datapath, the configuration registers, the
  counters and the report FIFO. The pclk side keeps running, withdraws a
  pending request, and answers every access with ``apb_pslverr`` = 1 until the
  view releases, 3 to 4 pclk edges after ``rst_n`` rises.
- ``presetn`` alone clears only ``uwd_apb``. The datapath runs on with its
  configuration, and an APB write that was in flight is performed completely
  or not at all.

11.4 Scan
---------

Full scan is used in both levels. Every flop is a mux-D scan flop
(``sg13g2_sdfrbpq_1``, 16.8 um wide). Every clock gate has a test enable tied
to ``scan_en``. The SRAMs are outside the chains, and ``A_MEN`` is held off
while ``scan_en`` is 1.

The chains are listed in the following table. The flop counts are estimates.

===== ========================================== ================
Chain Contents                                   Flops (estimate)
===== ========================================== ================
0     ``u_tile0``, its chains 0 and 1 in series  2,500
1     ``u_tile1``, likewise                      2,500
2     ``u_tile2``, likewise                      2,500
3     ``u_tile3``, likewise                      2,500
4     Top clk flops, first third by location     1,950
5     Top clk flops, second third                1,950
6     Top clk flops, last third                  1,950
7     Top pclk flops                             150
===== ========================================== ================

Each chain holds flops of one clock, so no chain needs a lockup latch. No
chain ends on a synchroniser's first stage, because that stage can go
metastable and would then drive a ``scan_out`` pin, which the crossing check
rejects. The longest chain needs 2,500 shift
cycles, 100 us at 25 MHz.

12 Internal interfaces
======================

The wrappers and shared units have these ports, so that every unit can be
written against them.

``uwd_clkgate``: ``clk``, ``enable``, ``test_enable`` in, and ``gated_clk``
out. It instantiates ``sg13g2_slgcp_1`` (GATE = enable, SCE = test_enable).
Every gate's ``test_enable`` is ``scan_en``.

``uwd_sync #(WIDTH = 1, RESET_VALUE = 0)``: ``clk``, ``rst_n``,
``d[WIDTH-1:0]`` in, and ``q[WIDTH-1:0]`` out. Two flops, asynchronous reset.

``uwd_reset_sync``: ``clk``, ``rst_n``, ``test_mode`` in, and ``sync_rst_n``
out. It asserts asynchronously, releases after two clk edges, and passes
``rst_n`` straight through when ``test_mode`` is 1.

``uwd_cordic #(TAG_W)``: ``clk``, ``rst_n``, ``scan_en``, ``in_valid``,
``in_diff_i[22:0]``, ``in_diff_q[22:0]``, ``in_tag[TAG_W-1:0]`` in, and
``out_valid``, ``out_angle[11:0]``, ``out_tag[TAG_W-1:0]`` out. Fixed latency
of ``CORDIC_ITER + 1`` cycles, one input a cycle. The tag carries the rest of
the report alongside.

``uwd_sram``: ``clk``, ``scan_en``, ``read``, ``write``, ``address[7:0]``,
``write_data[63:0]`` in, and ``read_data[63:0]`` out. ``A_MEN`` is
``(read | write) & ~scan_en``, ``A_BM`` all ones, ``A_DLY`` = 1, BIST inputs
0. Read data appears after the clock edge that took the read and holds until
the next read.

Scan at the top: for k = 0 to 3, ``scan_in[k]`` feeds ``u_tile<k>.scan_in[0]``,
``u_tile<k>.scan_out[0]`` feeds ``u_tile<k>.scan_in[1]``, and
``u_tile<k>.scan_out[1]`` drives ``scan_out[k]``, in the RTL. Chains 4 to 6
hold the top's clk flops and chain 7 its pclk flops. The layout flow stitches
them, and their ``scan_out`` bits are tied low in the RTL.

13 Floorplan
============

Sizes in this section are estimates from the planned cell counts (17,000
cells a tile, 14,000 for the top's own logic). The first synthesis
replaces them, and the aspect ratios, utilizations and rules stay.

13.1 Top partition
------------------

The core is 3:2 at 53% utilization at first placement, counted as
(standard cells + SRAMs + tiles) / core area. The area is estimated in the
following table.

================================ ===============
Item                             Area (estimate)
================================ ===============
Eight SRAMs, 784.48 x 118.78 um  0.745 mm2
Four tiles, 550 x 1,100 um       2.420 mm2
Top logic, 14,000 cells          0.480 mm2
Total                            3.645 mm2
Core at 53%                      6.88 mm2
================================ ===============

The top logic's estimate counts 6,000 scan flops of 63.5 um2 and 8,000 other
cells of 12 um2, including about 600 delay cells for hold into the SRAMs. The
tile's estimate counts 2,500 scan flops and 14,500 other cells of 10 um2,
0.30 mm2 of cells at 50%. A 3:2 core of 6.88 mm2 is 3,216 um (6,700 sites of
0.48 um) by 2,139.5 um (566 rows of 3.78 um).

The floorplan, from north to south, is listed in the following table.

============== ================ ==========================================
Region         Height           Contents
============== ================ ==========================================
Upper SRAM row 118.78 um        SRAM0 to SRAM3, R0, pin edge south
Bank channel   75.6 um, 20 rows Bank registers, 8:1 select, write fan-out
Lower SRAM row 118.78 um        SRAM4 to SRAM7, MX, pin edge north
Band           726 um           Ingest, APB and configuration in the west;
                                scheduler, read word register and profile
                                in the centre; peak, CORDIC and report in
                                the east
Tile row       1,100 um         ``u_tile0`` to ``u_tile3``, R0, ports north
============== ================ ==========================================

SRAMs. Each row of four SRAMs is 3,137.9 um wide. The rows are flush with the
west and east core edges, so the three gaps between SRAMs are 26.0 um each.
Both pin edges face the bank channel. The gaps are placement blockages and
carry the wires between the channel and the band. Every SRAM has a keep-out
of one row (3.78 um) on its channel side.

Bank channel. It holds the 512 bank-register flops at the SRAMs' ``A_DOUT``
pins, the 64 8:1 selects, the write fan-out to both rows and the hold delay
cells, about 41,000 um2 of cells in 243,000 um2 (17%). Its height is set by
the wires rather than the cells: the write bus and the controls, about 100
wires, run along the whole channel, and its 20 rows give 180 horizontal
tracks on each of Metal3 and Metal5.

The wires that cross the lower row are 64 read-word bits upward and, downward,
64 write-data bits, 8 write-address bits, 8 read-address bits and about 14
bank controls: 158 wires. The gaps give 78.1 um of Metal2 and Metal4 at a
0.48 um pitch, 325 vertical tracks, of which the wires take 49%. A row of four
needs a core at least 3,192 um wide, which keeps the wires at 70% of the
tracks. If the first synthesis gives a narrower core, the SRAMs go in
rows of three, the upper and lower rows facing the channel and the last two
facing the band.

Tiles. The four tiles stand in a row along the south core edge, 30 um apart
(the rule allows 20 to 40 um), so the row is 2,290 um wide and stands
centred, from x = 463 to 2,753 um. Each tile's landing registers sit in the
band directly above its east half, where its outputs are. The tile inputs come straight
from the read word register, with no register between. The south-west and
south-east corners beside the tiles, 463 um wide, take the logic nearest the
pins.

Pins. The pins are on Metal3, at a pitch of at least 3.36 um. On the west
edge there are 124 pins. The samples (21) and ``clk`` stand at the band's
height, about y = 1,420 to 1,500 um. ``rst_n`` is next to ``clk``, and the
APB (81), ``pclk`` and ``presetn`` are below them. The test ports (18) are
lowest. On the east edge, the 66 report pins stand at the band's height. The
supply pins are the TopMetal2 straps.

Layers. Top signals use Metal1 to Metal5. The grid uses Metal5, TopMetal1 and
TopMetal2. No top Metal5 runs over a tile.

13.2 Tile
---------

The tile is 1:2 at 50% utilization, 550 x 1,100 um (1,146 sites by 291 rows,
estimate). Its signals use Metal1 to Metal4. Its ports are on Metal4 on the
north edge, at a pitch of at least 1.92 um. The ``in``, ``prof`` and test
groups (123 ports at W = 32) are on the west half, at about 2.2 um, and the
``out`` group (84) is on the east half.

Bit-slice columns. A script places the registers of the sample delay line,
the product delay line and the adder-tree pipeline at sites in columns that
run north to south, taps in order, with tap 0 at the north. A tap has 16
sample bits and 34 product bits. One scan flop is 16.8 um wide, so 50
columns of one bit would need 840 um. Two bits therefore share a column on
alternate rows: 25 columns of 16.8 um, 420 um, which leaves 130 um beside
them for the rotation logic and the tree leaves of each tap. The tap pitch
follows from the height: 8 rows (30.2 um) at W = 32 and 7 rows at W = 37.
At W = 32 the taps take 256 rows, and the north 35 rows (132 um) hold the
tree roots, the squarers and the metric output register, next to the ports.
The adder-tree pipeline registers sit in their bit's column at the middle of
the taps that they sum. After routing, every scripted register must be within
2 rows of its site, and the slice report gives each one's distance.

13.3 Power grid and IR drop
---------------------------

The static IR-drop limit is 3% on each rail. The drops of the two levels add,
so each level has 1.5%. The top's share runs from its TopMetal2 supply pins to
the tiles' Metal5 pins and to its own cells. The tile's share runs from its
Metal5 pins to its cells. Each is a sign-off goal of its level.

The top grid is:

- Metal1 rails along every row,
- TopMetal1 straps running north to south, which join the rails through via
  stacks,
- TopMetal2 straps running east to west, which are the supply pins,
- over every SRAM, Metal5 straps that cross its Metal4 supply pins, in both
  of its supply bands.

The planned straps are 2.2 um wide on TopMetal1 and 5.0 um wide on
TopMetal2, both 75.6 um apart, VDD and VSS in turn. The estimate of the drop
along the TopMetal2 straps shows that they take little of the share. About 28
VDD straps, fed from both ends, share the block's current. At an assumed
50 mW (no power figure exists yet) a strap carries 1.5 mA. Its 3.2 mm have
9.3 ohm at the 0.0145 ohm a square of the kit's technology LEF, so its drop is
1.5 mA x 9.3 ohm / 8 = 1.7 mV, 0.15% of 1.2 V. The rest of the 1.5% is left
for the via stacks and the rails.

The SRAM's VDD pins run 38.8 um from its pin edge, its VDDARRAY pins from
45.5 um to its far edge, and VSS across the whole height. Each SRAM therefore
gets a VDD and a VSS strap within 38.8 um of the pin edge, and VDDARRAY and
VSS straps from 45.5 um on. VDDARRAY is joined to VDD. TopMetal1 joins the
Metal5 straps over the SRAMs, and the tiles' Metal5 straps.

The tile grid is:

- Metal1 rails along every row,
- vertical Metal4 straps, 1.8 um wide, in pairs 67.2 um apart (every four
  columns), which join the rails to the Metal5 straps,
- horizontal Metal5 straps, 2.2 um wide and 75.6 um apart, which are its
  supply pins.

Metal1 and Metal5 are both horizontal in the kit's technology LEF. Without the
Metal4 straps, the rails would meet the Metal5 straps only where they
coincide, so 19 rows in 20 would float.

14 Clocking
===========

``clk`` enters on the west edge at the band's height. The top tree is a
designed trunk along the band to four branches: the four tile clock ports, the
bank channel (through the west gap of the lower SRAM row), and the band's
leaves. The tree is bounded by these figures at the slow corner with OCV:

- Insertion delay from the ``clk`` pin to every flop and SRAM clock pin,
  tiles included, at most 4.6 ns.
- Skew over all of them within 0.7 ns.
- Inside the tile, from its clock port to its flops, at most 1.6 ns, with
  skew within 0.3 ns.
- From the ``clk`` pin to any flop or SRAM clock pin, at most 4.4 ns. The
  0.2 ns between this and the cap covers the difference between the tile's
  views and flat timing.
- Fanout at most 8 on every net, clock nets included.

The trunk reaches each tile's clock port earlier than the top's own flops by
the tile's insertion delay, taken from the tile's timing views at each corner.
The tile's flops then land in the same skew window as the top's flops. The
SRAM clock pins are placed at the early end of the window, which helps the
5.2 ns read into the bank registers and the hold of about 1 ns into the SRAM
inputs.

The planned latencies are listed in the following table. They are estimates,
to be replaced by the clock latency report.

==================================== ======================
Sink                                 Insertion (estimate)
==================================== ======================
SRAM clock pins                      3.0 ns
Top flops                            3.2 to 3.6 ns
Tile clock ports                     2.1 ns
Tile flops (port plus 1.2 ns)        3.2 to 3.5 ns
==================================== ======================

The clock latency report is flat timing of the top with the four tiles' final
netlists and parasitics, at each corner. It gives the insertion delay and the
skew to every flop and SRAM clock pin.

``pclk`` has its own tree in the west of the band. Its flops are few (about
150), and it is timed to its own period with the crossings bounded by a
maximum delay of one clk period.

15 Tile port budgets
====================

The tile's port budgets follow from the top's floorplan. Budgets count from
the mean clock arrival at the registers, which is the same for the top and the
tile's flops (section 14). Of the 7.5 ns period, 0.22 ns is setup
uncertainty, which leaves 7.28 ns for each path across the tile edge.

Inputs. ``in_sample`` comes from the read word register, centred in the band
at x = 1,608 um. The farthest tile input group, on the west half of
``u_tile0`` or ``u_tile3``, is about 1.05 mm away, and each bit goes to one
tile only. ``in_valid``, ``in_first`` and ``prof_*`` come from the
scheduler's registers beside the read word register. The top's part is
estimated at 0.45 ns of clock to output and 1.3 ns of buffered wire, 1.8 ns
with derates. Inside the tile, ``in_first`` fans out to the 97 profile
capture registers, estimated at 1.0 ns.

Outputs. The metric output register sits at the tile's north edge. The
landing registers sit in the band about 100 um above the ``out`` ports. The
tile's part is estimated at 0.8 ns, and the top's at 0.5 ns.

The budgets are given in the following table. Each is the top's part of the
path, as set in the tile's constraints. The minimum is 0 ns for every port.

=========================================== ====== ============= ==========
Ports                                       Mode   Budget        In tile
=========================================== ====== ============= ==========
``in_valid``, ``in_first``, ``in_sample``,  func   input 4.5 ns  2.78 ns
``prof_*``
``rst_n``, recovery and removal             func   input 4.5 ns  2.78 ns
``out_*``                                   func   output 4.5 ns 2.78 ns
``scan_in``, ``scan_en``, ``test_mode``     shift  input 15 ns   24.78 ns
``scan_out``                                shift  output 15 ns  24.78 ns
=========================================== ====== ============= ==========

The shift budgets allow 10 ns outside the top's pins, as the top's limits
give, plus the wire across the top, 5 ns.

16 Open points
==============

The following planned rules fail a case worked in this document. They stand
as written until they are resolved.

1. Write-queue depth (section 4.1). Sixteen round-robin carriers with aligned
   phases and symbol counts s0 + 2c fill an in-order queue to 9 entries, one
   more than ``UWD_QUEUE`` = 8, and far above the asserted bound of 5.
2. Overrun margin against the allowed range of W (section 5.2). With the
   margin of 8 symbols, the worst legal traffic triggers the overrun rule at
   W = 35 to 37, which ``uwd_pkg`` allows.

17 Design review
================

The findings of the design review, their fixes and the tests or runs that
cover them are listed in the table of *Hutia-UWD design review*.
