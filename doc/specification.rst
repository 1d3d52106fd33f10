==============================================
Hutia-UWD burst preamble correlator
==============================================

.. This document fixes every rule that the model, the RTL and the testbench
   share. Sizes and delays that no run has measured yet are marked as
   estimates, and each measured figure names the run that made it.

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
on a 64-bit valid/ready port. W is ``UWD_WIN`` in ``uwd_pkg``, 24 symbols.

W may be set from 24 to 34 (section 5.2). Within that range it was chosen
to come nearest the planned size of 82,000 cells. The first synthesis at
W = 32 gave 18,699 cells a tile (2,453 registers) and 29,772 cells for the
top's own logic (9,960 registers), about 105,000 in all. The tile's synthesis
at W = 24 gave 14,724 cells (1,893 registers), the smallest tile the range
allows. The top's sign-off run top-w24-signoff-5 counts 86,308 logic cells in
all levels: 27,504 in the top (9,612 registers) and 14,701 in each of the
four tiles.

Planned size. The requirements' 82,000 cells were an estimate made before
the design. The design's own plan is the measured size at W = 24, by unit,
in the following table. Registers are those of the top's synthesis (its
register record, every register kept under its RTL name). Logic is each
unit synthesized alone at W = 24 for area, with no timing and registers not
kept, so its split is an estimate: the same units synthesized together with
timing and kept registers give the top's 17,892 cells of logic beside its
registers (27,504 - 9,612), buffers and ties aside.

================= ========= ============ ==========================================
Unit              Registers Logic alone  Function
================= ========= ============ ==========================================
``uwd_ingest``    1,332     1,780        Sample staging and numbering, 16 carriers
``uwd_queue``     911       1,116        Write queue, 8 entries of 64-bit words
``uwd_ring``      603       532          Bank registers, 8:1 read select, SRAM ports
``uwd_context``   163       581          Block table and context delay line
``uwd_sched``     1,108     3,322        Carrier state, choice, action, reads
``uwd_peak``      2,575     3,708        Landing, threshold product, peak and runs
``uwd_cordic``    1,588     3,497        Carrier offset, 14 stages
``uwd_report``    524       440          Report FIFO and the 64-bit port
``uwd_apb``       85        133          APB slave and the pclk side of the handshake
``uwd_cfg``       719       1,451        Registers, counters, profiles
Reset stages      4         0            Two synchronisers of two flops
Top (measured)    9,612     17,892       27,504 logic cells (run top-w24-signoff-5)
Tile (measured)   1,893     12,808       14,701 logic cells a tile (run tile-w24-signoff-5)
================= ========= ============ ==========================================

The planned size is therefore 27,504 + 4 x 14,701 = 86,308 logic cells,
5.3% above the requirements' estimate of 82,000; the top's own logic is
about twice the estimate of 14,000 that the requirements give it, and the
tiles are at the smallest size that the allowed range of W gives. The
per-unit logic comes from ``make unit-sizes``; nothing was padded or cut to
meet either figure.

The figures above are those of release 1.1. Release 1.2's clock gates
(section 16) took the top's synthesis from 28,535 to 28,278 cells, and its
sign-off run clean-signoff-5 counts 27,367 logic cells in the top (9,612
registers) and 86,171 in all levels; the tile is unchanged.

The data flow of the top is:

1. ``uwd_ingest`` registers the samples at the west pins, numbers them and
   assembles one 64-bit word a symbol.
2. The write queue ``uwd_queue`` writes the words into ``uwd_ring``, eight
   SRAMs.
3. ``uwd_sched`` chooses a carrier and reads a block of W + 32 symbols, one a
   cycle, into the four tiles. ``uwd_context`` carries each block's context
   beside the tiles.
4. The tiles correlate, and ``uwd_peak`` selects the best phase and follows
   the runs.
5. ``uwd_cordic`` computes the carrier offset, and ``uwd_report`` sends the
   report.

``uwd_apb`` (pclk) and ``uwd_cfg`` (clk) hold the configuration.

This document gives revision 0x01 of the function, that of release 1.2,
revision 0x02, that of release 1.3, which adds an energy floor to the
detection rule, revision 0x03, which adds the status bit
``STATUS.floor_reject`` to revision 0x02, and revision 0x07, that of release
1.6, which keeps the read data held for the pclk side through ``rst_n``.
``ID[15:8]`` gives the revision. Sections 19, 21 and 23 give what revisions
0x02, 0x03 and 0x07 change; every other section holds for all four.

2 Ports
=======

The top-level ports, their timing budgets and the report format are given in
*Hutia-UWD interface*, sections 2 to 4.

The ports of the tile ``uwd_tile`` and their widths at W = 24 are given in
*Hutia-UWD interface*, section 10. Their timing budgets are derived in
section 15 of this document.

3 Ingest and symbol numbering
=============================

Each valid sample on ``s_axis`` belongs to the carrier ``c = s_axis_tuser``.
For every carrier the ingest keeps a 2-bit phase count and a 24-bit symbol
count. Both advance on every valid sample of the carrier since ``rst_n``,
whether the carrier is enabled or not, so that symbol 0 phase 0 is the
carrier's first valid sample after reset. The phase count wraps from 3 to 0 and
the symbol count then increments, modulo 2^24.

A carrier is enabled when ``CONTROL.enable`` and its bit of ``CARRIER_EN`` are
both 1. A carrier that becomes enabled starts storing at its next sample of
phase 0. Phases 0 to 2 are staged, and the phase 3 sample completes a 64-bit
word (phase p in bits [16p+15:16p]) for symbol s, which enters the write queue.
The first word of each storing run carries a flag, and its commit restarts
the scheduler for that carrier (section 5).

Every valid sample that is not stored (carrier disabled, or waiting for
phase 0) is dropped and counted in ``SAMPLES_DROPPED``. A carrier that is
disabled stops storing at once. Its partly staged symbol is discarded, and
these staged samples are not counted as dropped.

A preset command (Interface, section 6) loads a carrier's symbol count,
clears its phase count and its staged phases, and ends its storing run. A
preset is meant for a disabled carrier. On an enabled carrier it acts on the
ingest alone: storing restarts at the carrier's next sample, which is phase 0,
and the scheduler restarts the carrier from the first word stored after the
preset. A block already started finishes with the old numbering, and an open
run stays open until the first block after the preset, which does not follow,
closes and reports it. Words stored after the preset go to the ring slots of
their new symbol numbers, and nothing holds them back from slots that the
started block has yet to read: that block reads what its slots hold when it
reads them, which may be words of the new numbering, and its positions and
any report keep the old numbering.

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

The write queue holds ``UWD_QUEUE`` = 8 entries of {first flag, carrier,
symbol, word}. Reads never wait. In each cycle the queue writes the oldest
entry that meets both of these conditions:

- its bank is not read in that cycle,
- no older entry of its own carrier is in the queue.

The second condition keeps each carrier's words in order, so its committed
count stays contiguous. The queue writes nothing in the cycle in which the
scheduler acts on a block start, because commits and block starts share one
update of the carrier state (section 5.3). An assertion in the RTL checks
that the two never meet.

A word that arrives at a full queue is accepted when an entry is written in
the same cycle. Otherwise it is dropped, ``STATUS.queue_overflow`` is set and
``QUEUE_OVERFLOWS`` counts it. A dropped word is never committed. An
assertion in the RTL holds the occupancy to the bound of section 4.1.

A word is committed when it is written to its SRAM. This is at the fourth clk
edge after the edge that takes its phase-3 sample at the port (*Hutia-UWD
interface*, section 3) at the earliest. On the way the word passes the
ingest's word register, a queue entry and the queue's write register. Each
cycle that the word waits in the queue delays its commit by one edge. Each
write of carrier c adds 1 to the carrier's committed count, which equals
s + 1 after the write of symbol s while no word of the carrier is dropped. A
dropped word would leave the count one word behind the symbol numbers until
the carrier's next restart; the bound of section 4.1 keeps legal traffic from
dropping a word.

The read path has a fixed timing of 4 cycles from the scheduler's read
register to the read word register. The SRAM command register loads the read
at edge n - 1, and the SRAM clock edge n takes it. The bank register at the
SRAM's pins loads the read data at edge n + 1, since clock to ``A_DOUT`` is
5.15 to 5.46 ns at the slow corner. The 8:1 select in the bank channel, with
its select registered beside it, feeds the read word register, which loads
at edge n + 2. The tiles' sample-input registers load the word at edge n + 3.

4.1 Write-queue occupancy
-------------------------

The queue may pass its head because strict in-order writing overflows
8 entries on legal traffic. The derivation of that case uses four properties
of the traffic and of the reads:

- Reads take one bank a cycle. Within a block they rotate through the banks,
  so the read bank of cycle t + 1 is the read bank of cycle t plus 1, modulo 8.
- At a block boundary the next block may start at any bank. A bank is then
  read at most twice in three cycles, and boundaries are at least W + 32
  cycles apart, 56 at W = 24.
- Words arrive at most one a cycle. A word needs four samples of its carrier,
  and each carrier needs three staged samples before a word, so at most 16
  words arrive in 16 consecutive cycles, and at most (L + 48) / 4 in any L
  consecutive cycles.
- An in-order queue writes its head in every cycle unless the head's bank is
  the read bank of that cycle.

Within a block the head of an in-order queue cannot be blocked in two
consecutive cycles, but the entry behind it can be blocked in its first cycle
at the head, since its bank can be the next read bank. The head is therefore
written at least once every two cycles. Sixteen carriers in round-robin order
with aligned phases complete their words in 16 consecutive cycles. If carrier
c's symbol count is s0 + 2c (modulo 8) and the read phase matches, entry k is
blocked in its first cycle at the head, and the occupancy reaches 9 entries at
the 16th word: one word is lost with 8 entries. Longer windows do not give
more, since the arrivals fall to one in four cycles.

With the rule of section 4 the head can be passed, and the queue grows only
in a cycle in which every entry that may be written has the read bank, or in
the scheduler's action cycle, in which it writes nothing. Two searches had
given 5 and 6 entries for this rule, and the bound had been taken as 6. A
formal check of the write queue with the ingest, the ring and the scheduler
(*Hutia-UWD formal checks*, section 3) refuted it: legal traffic reaches 7
entries. A block's last read and the next block's first read fall on one
bank in consecutive cycles, around the scheduler's write hold, while a
burst of words of distinct carriers waits on that bank. The same case,
played from reset through the top's ports on the RTL and the testbench,
reaches ``QUEUE_PEAK`` = 7 with no word dropped (``make -f tools/formal.mk
formal-queue7``).

The bound is 7 entries, and 8 entries leave a margin of 1. It is proved:
an explicit-state search of an abstract model of the ingest, the write
queue and the scheduler, which has every behaviour of the RTL that reaches
the queue, reaches its fixed point with at most 7 words held and no cycle
that offers a word to a full queue without a write (*Hutia-UWD formal
checks*, section 7; task ``reach bound`` of ``make formal``). Legal traffic
therefore never drops a word. The same search shows at most 3 words of one
carrier held at once. The RTL asserts an occupancy of at most 7 in every
simulation, the testbench holds ``QUEUE_PEAK`` to at most 7 in every run, and
the bench case ``queue7`` requires it to read 7.

Words of one carrier arrive at least four cycles apart, and a word waits only
for the entries older than it and for the cycles in which its bank is read.
At most 5 words of one carrier are taken as queued at once, the figure of the
in-order queue, whose words wait at most 19 cycles; the queue of section 4
holds at most 3 (proved above). The overrun margin of
section 5.2 is sized for it.

5 Scheduler and blocks
======================

For each carrier the scheduler keeps a started flag, the next window end
``next_end`` and the backlog ``commit - next_end``, where ``commit`` is the
committed count. All symbol values are compared modulo 2^24, and a difference
is taken as a signed 24-bit number. The backlog is kept incrementally: each
commit adds 1, and each block start or skip subtracts the symbols by which it
advances ``next_end``.

The commit of a word that carries the first flag, symbol s0, of an enabled
carrier sets ``next_end = s0 + W + 32``, the backlog to 1 - (W + 32) and the
started flag. A carrier that becomes disabled loses its started flag.

A started carrier is ready when its backlog is 0 or more. Among ready
carriers the scheduler starts the one with the largest backlog, ties to the
lowest carrier number. A block of carrier c reads the W + 32 symbols
``b0 = next_end - W - 32`` to ``next_end - 1`` in order, one a cycle. Its
positions are the 32 windows ending at symbols ``next_end - 32`` to
``next_end - 1``. When the block starts, ``next_end`` advances by 32.

Position n is the window of the W symbols n - W + 1 to n. The first W samples
of every block only fill the tiles' delay lines.

At block start the carrier's profile number selects one of four profiles. The
profile and its threshold are latched for the block. The checks at block
start come in this order:

1. Skip. A block whose profile is not valid is skipped: ``next_end``
   advances by 32 with no read, ``BLOCKS_SKIPPED`` counts it and the
   carrier's gap flag is set.
2. Overrun. If ``commit - b0 > 120``, the oldest window would be overwritten
   before it is read. The scheduler advances ``next_end`` by 32 until
   ``commit - b0 <= 120``, adds 32 to ``OVERRUN_POSITIONS`` for each step,
   sets ``STATUS.overrun``, and starts the block flagged as not following.

Neither a skipped block nor the positions of an overrun step reach the peak
logic, so ``POSITIONS`` does not count them.

A block is also flagged as not following when the carrier's gap flag is set
or it is the carrier's first block since its storing run began. Starting a
block clears the gap flag.

If a carrier is disabled while it has a block in progress (being read, in the
tiles or in the peak logic), its reads stop at once and the remaining
positions of that block are cancelled: they neither open nor extend nor
report a run.

``CONTROL.hold`` stops the scheduler from starting blocks. A block in
progress completes. Samples are still stored while hold is set, so the
overrun path can be reached with legal traffic.

5.1 Throughput
--------------

At one sample a cycle, the 16 carriers together complete 32 new symbols (one
block) at most once in 128 cycles. A block occupies the tiles for W + 32
cycles, 56 at W = 24 and at most 66 at W = 34, so the tiles are busy at most
44% of the time at full input rate at W = 24. The bench's workload run drives
one sample every cycle over 16 carriers and measured ``sustained_pct`` = 100.

5.2 Ring bound
--------------

A block reads its oldest symbol b0 first. At its start
``commit - b0 = backlog + W + 32``. Symbol b0 + 128 overwrites symbol b0, so
the block reads valid data when no write of symbols beyond b0 + 127 reaches
the ring before the read of b0. After that first read the reads advance one
symbol a cycle and the carrier's writes at most one symbol in four cycles, so
the first read is the binding one.

The overrun limit of 120 leaves a margin of 8 symbols for the words that the
scheduler does not see yet. At the decision the carrier can have up to 5
words in the write queue (section 4.1), one in the ingest's word register,
and one more that completes before the first read, 7 symbols in all. The
ring therefore holds valid data whenever ``commit - b0 <= 120``.

Worst legal traffic. Let F = (W + 32) / 4 be the symbols that one sample a
cycle completes during one block. The adversary first fills every carrier to
31 committed symbols and 3 staged phases (31.75 symbols, not ready), then
lets one carrier become ready. While each block runs, it sends all of its
samples in equal shares to the carriers that have not yet been served. After
15 blocks the last carrier has received F (1/15 + 1/14 + ... + 1/1) = F H15,
with H15 = 3.318. No scheduling order avoids this case, since the traffic
always goes to the carriers that have waited longest.

Upper bound. No traffic of at most one sample a cycle gives a larger backlog
at a block start than F H15. Count each carrier's arrived samples in quarter
symbols, and let y_i be carrier i's backlog, so that y_i >= 0 for a ready
carrier and y_i < 0 otherwise. Look at the values at the start of each block,
before the choice, sorted as y(1) >= y(2) >= ... >= y(16). Let T_k be the sum
of the k largest. The claim is

   T_k <= F k (H15 - H(k-1)) for k = 1 to 16,

with H0 = 0. For k = 1 it gives y(1) <= F H15, and for k = 16 it gives
T_16 <= 0.

- Start: before the first block, or after the tiles were idle, no carrier was
  ready until the one that starts the block, which is at y = 0 at most. All
  other carriers are below 0, so every T_k <= 0.
- Step: the scheduler serves the largest value, which drops by 32, and the
  traffic adds at most F to all carriers together before the next start.
  F is at most 16.5 (at W = 34), less than 32, so the served carrier loses
  more than any set of carriers gains.
- Case 1, the k largest after the step exclude the served carrier. Their old
  sum is at most T_(k+1) - y(1), and y(1) is at least the mean of the k + 1
  largest, so the old sum is at most k T_(k+1) / (k + 1). With the added F,
  T_k <= k F (H15 - H_k) + F = F k (H15 - H(k-1)).
- Case 2, they include the served carrier. Their old sum is at most T_k, the
  served carrier lost 32 and the traffic added at most F, so T_k does not
  grow.

Hence ``commit - b0 <= W + 32 + F H15 = 1.8295 (W + 32)`` at every block
start. The proof counts a carrier's arrived samples and takes the carrier as
ready once they reach the window end. The scheduler uses committed words,
which trail the arrived samples. The model therefore steps the adversary's
traffic through the scheduler's rules, one step a clk cycle, and records the
largest ``commit - b0`` at a block start. The model commits a word 3 cycles
after its phase-3 sample, one cycle before the RTL's earliest commit (section
4). Its figures for each W are given in the following table, with the bound
in whole symbols and the outcome against the limit of 120. The bench's
adaptive run drives the same traffic through the RTL at W = 24, with no
overrun.

===== ======= ============= ====================
W     Bound   Model, worst  Overrun rule
===== ======= ============= ====================
24    102     101           not reached
28    109     109           not reached
32    117     116           not reached
33    118     118           not reached
34    120     120           not reached
35    122     121           reached
36    124     123           reached
37    126     125           reached
40    131     131           reached
===== ======= ============= ====================

The model gives 103, 105, 107, 110, 112 and 114 for W = 25 to 27 and 29 to
31, and 127 and 129 for W = 38 and 39. W is therefore allowed from 24 to 34.
At W = 35 and above, legal traffic can reach the overrun rule, which would
drop positions that the input rate allows.

Legal traffic. Every sequence of at most one valid sample a cycle, over any
carriers in any order, is legal: the ring is never read after its data is
overwritten, because the overrun rule skips such positions. For W from 24 to
34 no such sequence reaches the overrun rule, and at W = 24 the worst case
stays 19 symbols inside it. Overrun is then reached only with
``CONTROL.hold`` set or with more than the stated input rate.

The limit is probed in the bench's overrun run. With ``CONTROL.hold`` set
and then released, carrier 5 starts a block at ``commit - b0`` = 120 and
reads it, and carrier 6 starts at 121 and takes one overrun step of 32
positions. The model's tests hold the same case to the limit of 120 and fail
it at limits of 119 and 121.

5.3 Scheduler timing
--------------------

The choice is pipelined, so that 16 backlogs of 24 bits are not compared in
one cycle:

1. Each cycle, the 16 backlogs are compared in pairs and groups of four, and
   the group winners are registered. A backlog compares as saturated at 255
   symbols, far above the overrun limit, where it only orders carriers that
   overrun.
2. In the next cycle the four group winners give the candidate, which is
   registered.
3. Launch. The candidate is launched when hold is 0, no action is pending,
   no holdoff runs, and the reads are idle or the current block is at its
   second-to-last or last read. The launch takes the candidate's backlog
   with the commit of that cycle, and the queue writes nothing in the next
   cycle.
4. Action, one cycle after the launch. The chosen carrier is checked again:
   it must still be enabled and started, its storing run must not have
   restarted at the launch, and its backlog must be 0 or more. The skip and
   overrun checks of section 5 follow, and a block that starts reads its
   first symbol in the next cycle.

The choice therefore uses carrier state 2 cycles old, and the action corrects
it. Back-to-back blocks follow each other with no idle cycle: the launch falls
in the cycle of the second-to-last read, the action in the cycle of the last
read. After an action that starts no block (a skip, or a carrier that is no
longer ready), no launch follows for 2 cycles, so that the choice sees the
updated state. After a block is stopped by a disable, no launch follows for
6 + ``UWD_LAT`` cycles, until the block's reads have left the context delay
line. One case is shorter: a disable that lands in the cycle of a block's
second-to-last read does not stop the launch of that cycle, and if the
launched block then stands down, the wait is 2 cycles. The launched block
takes the other context slot, so the stopped block's reads, which are
cancelled by the live bit, meet no reads of the same slot.

5.4 Block context
-----------------

With the block's first sample the tiles get ``in_first`` and the latched
profile, held in registers that load at block start. The profile number
(``PROFILE_SEL`` of the block's carrier) is taken at the launch edge, one
edge before the profile, its valid bit and its threshold, which are taken
at the block's start edge. Everything else about a
block travels beside the tiles in ``uwd_context``:

- A block table of two slots holds each block's carrier, latched threshold,
  not-following flag and first position's symbol. Two blocks can be in flight
  at once, one being read and one in the tiles or the peak logic.
- Each read carries its slot number, a valid bit, a live bit that a disable
  of the carrier clears, and two bits that mark positions and the first
  position.
- The tags reach the tiles' inputs at stage 4, with the read word, and the
  landing registers at stage 6 + ``UWD_LAT``, 10 cycles after the read.
- A symbol counter at the landing stage gives each position its window's
  first symbol.

At revision 0x02 the block also takes its profile's energy floor at its
start edge, with the threshold, and each slot of the block table holds it
(section 19.2).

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
C_I and C_Q of ``COH_W`` bits (14 at W = 24).

Metric: ``(C_I^2 + C_Q^2) >> METRIC_SHIFT`` (10 at W = 24), 16 bits.

Differential: p_k = x_k conj(x_{k-1}) for k = 1 to W - 1, each part 17 bits.
The reference rotation is v_k = u_k conj(u_{k-1}) / \|u_k conj(u_{k-1})\|,
always one of 1, j, -1, -j. D = sum over k = 1 to W - 1 of m_k m_{k-1} p_k
conj(v_k), exact, carried in ``DIFF_W`` bits (21 at W = 24) each for D_I and
D_Q.

Energy, exact: E = sum over k of I_k^2 + Q_k^2, over all W samples whatever
the mask, ``ENERGY_W`` bits (20 at W = 24). In the tile it is a running sum
that ``in_first`` restarts with the first sample's energy. From the block's
(W+1)-th sample on it also subtracts the energy of the sample that leaves tap
W - 1, so a previous block's samples never count.

Latency: ``out_*`` for the window that ends with block sample i (i >= W)
appears ``UWD_LAT`` cycles after that sample entered the sample-input
register, with ``out_valid`` high. ``out_valid`` is low for block samples 0 to
W - 1 and between blocks. ``UWD_LAT`` is 4 and must be at most 10.

How the tile computes C. Each reference symbol is u_k = (1 + j) j^(q_k) for
QPSK and u_k = j^(q_k) for pi/2-BPSK, with q_k from 0 to 3. The adder trees
sum C' = sum over k of m_k x_k j^(-q_k), in which each leaf is x_k with I and
Q swapped or negated. Then C = C' for pi/2-BPSK and C = (1 - j) C' for QPSK,
so \|C\|^2 = 2 \|C'\|^2 for QPSK, and the metric is
``((C'_I^2 + C'_Q^2) << qpsk) >> METRIC_SHIFT``, equal to the rule above.
The differential leaves are p_k turned by j^(-r_k), r_k = q_k - q_(k-1). The
trees carry each partial sum's sign as a separate bit, and the differential
root is negated once, in the last stage.

6.1 Widths
----------

Each width holds the full-scale value of its quantity. An unsigned value up
to M needs ``$clog2(M + 1)`` bits. Where M is a power of two this is one bit
above ``$clog2(M)``, which would be one bit short. The package therefore takes
``$clog2(M + 1)``, and one bit more for a sign. Every width follows W through
the package.

The following table gives the full-scale values at W = 24. The sample parts
range from -128 to 127.

============= =================== ============== ===== ============
Quantity      Full scale          At W = 24      Bits  Width
============= =================== ============== ===== ============
x conj(u)     2 x 128, each part  256            10    signed
C_I, C_Q      256 W               6,144          14    ``COH_W``
C_I^2 + C_Q^2 (256 W)^2           37,748,736     26    ``MSQ_W``
p_k parts     2 x 128^2           32,768 = 2^15  17    ``PROD_W``
D_I, D_Q      32,768 (W - 1)      753,664        21    ``DIFF_W``
E             2 x 128^2 x W       786,432        20    ``ENERGY_W``
============= =================== ============== ===== ============

Notes on the table:

- \|x conj(u)\| <= 128 sqrt(2) x sqrt(2) = 256, so \|C\| <= 256 W, and
  C_I^2 + C_Q^2 <= (256 W)^2. QPSK sets every full scale, because a
  pi/2-BPSK symbol has magnitude 1.
- C_I = 6,144 is reached with every sample at -128 - 128j and every symbol
  at -1 - j. C_I = -6,144 is reached with every sample at -128 - 128j and
  every symbol at 1 + j.
- ``MSQ_W`` is taken from (256 W)^2, the largest value. At W = 24 that value
  lies above 2^25, so the metric's bit 15 is in use. ``METRIC_SHIFT`` =
  ``MSQ_W`` - 16 (10 at W = 24) fixes the threshold scale of section 7.1.
- The CORDIC's x and y have ``CORDIC_XY_W`` = ``DIFF_W`` + 2 bits (23 at
  W = 24). After the quadrant step x and \|y\| are below 2^20, the full scale
  of ``DIFF_W``. The CORDIC's gain of 1.647 on a vector of at most sqrt(2)
  full scales stays below 2.33 full scales, and after the first iteration
  \|y\| is at most 2 full scales, so both stay below 4 full scales, 2^22.

6.2 Tile latency
----------------

``UWD_LAT`` is the latency from the sample-input register (tap 0 of the
sample delay line) to the metric output register. It is a package constant,
4 cycles in ``uwd_pkg``. The metric, the energy and the differential sum all
have this latency, and the four tiles share it because they are one hardened
netlist. The top's context delay line uses the same constant, and an
assertion in the tile checks it against a count of its own from the ports.

If tap 0 loads a sample at edge e, the stages load as given in the following
table. The adder trees have 5 levels at W = 24.

=========== ========================== ============================ ======================
Edge        Coherent path              Differential path            Energy path
=========== ========================== ============================ ======================
e           Tap 0                      Tap 0                        Tap 0
e + 1       Leaves and 3 tree levels   Product x_k conj(x_(k-1))    Energy of the new
                                       into the product line        sample less the
                                                                    leaving one
e + 2       Last 2 levels, C'_I, C'_Q  Leaves and 3 tree levels     Delay
e + 3       Two squares, high parts    Last 2 levels                Delay
            and the carry of the low
            parts
e + 4       Metric output register     Root sign, output register   Running sum, output
                                                                    register
=========== ========================== ============================ ======================

The squares keep their bits from ``METRIC_SHIFT`` - 1 up, with the carry of
the bits below, so the metric output register takes a short sum. In the
tile's placement run at W = 24 the setup slack was +0.969 ns at the slow
corner with 5% OCV, with ideal clocks. In the tile's sign-off run
tile-w24-signoff-5, on the routed tile, the setup slack is +1.394 ns at the
slow corner and the hold slack +0.057 ns at the fast corner.

6.3 Tile behaviour
------------------

The tile follows these rules, which the top relies on:

- The profile is captured when ``in_valid`` and ``in_first`` are both 1. The
  per-tap leaf controls are registered one cycle later, so the previous
  block's last windows still use the old profile, and blocks need no gap
  between them.
- ``in_first`` restarts a block at any time. The first ``in_valid`` after a
  reset comes with ``in_first`` in ``hutia_uwd`` (*Hutia-UWD formal checks*,
  section 8); samples before it are outside this contract.
- A cycle without ``in_valid`` inside a block is tolerated: the delay lines
  and the pipeline hold.
- ``out_metric`` and ``out_diff_*`` hold their values between valid windows,
  and ``out_energy`` follows the running sum. The outputs are meaningful only
  while ``out_valid`` is 1.
- Clock gating uses one gate for each delay line (samples and products) and
  one for each pipeline stage, each enabled by the valid that travels with
  its data. The sample line's gate is enabled straight from ``in_valid``, so
  the ``in_valid`` input budget includes the gate's setup. Gating never
  changes the latency.

7 Peak detection and runs
=========================

For each position the four tiles' results are compared. The best phase is the
one with the largest metric, ties to the lowest phase. The position detects
when the best phase's energy E is above 0 and
``metric * 2^THR_SHIFT >= threshold * E`` (exact, ``THR_SHIFT`` = 20 at
W = 24), with the threshold latched for the block. At revision 0x02 the
position also needs E at or above the floor latched for the block (section
19.1). At revision 0x03 a position that meets the threshold comparison with
0 < E < floor sets ``STATUS.floor_reject`` (section 21.1).

The peak logic is a pipeline of six register stages:

1. Landing registers, which take the tiles' outputs and the block context.
2. Best phase, compared in pairs and then between the two winners.
3. Two partial products of the threshold comparison, because one multiplier
   does not fit a cycle and the landing registers can stand up to 2.4 mm from
   the peak logic.
4. Detection.
5. Run update.
6. Report register, which feeds the CORDIC.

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
is disabled its open run is cleared, counted in ``REPORTS_DROPPED`` and
``STATUS.report_drop`` is set.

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
low ``METRIC_SHIFT`` bits cleared against (threshold / 1024) E. At W = 24 both
products have at most 36 bits.

By the Cauchy-Schwarz inequality \|C\|^2 <= E x 2N for QPSK and \|C\|^2 <= E N
for pi/2-BPSK, where N is the number of unmasked symbols. The ratio is
therefore at most 2W, which is 48 at W = 24, below the format's largest
value.

Worked example, W = 24, QPSK, no mask, every symbol 0 (u = 1 + j). Of the 24
window samples, 18 are 60 + 60j and 6 are -60 - 60j:

- E = 24 x 7,200 = 172,800.
- Each sample gives x conj(u) = +-120, so C = 120 x (18 - 6) = 1,440 + 0j,
  \|C\|^2 = 2,073,600 and the ratio is exactly 12.0.
- The metric is 2,073,600 >> 10 = 2,025.
- With threshold 0x3000 (12.0), 2,025 x 2^20 = 2,123,366,400 and
  12,288 x 172,800 = 2,123,366,400: the position detects.
- With threshold 0x3001 (12.001), the right side is 2,123,539,200 and the
  position does not detect.

The truncation matters near the threshold. If one of the 18 samples is
61 + 60j instead, then C = 1,441 - 1j, \|C\|^2 = 2,076,482, E = 172,921 and the
exact ratio is 12.0083. The metric is 2,027, which stands for a ratio of
2,027 x 1,024 / 172,921 = 12.0034. With threshold 0x3004 (12.0039) the
position therefore does not detect, although the exact ratio is above it:
2,027 x 2^20 = 2,125,463,552 is less than 12,292 x 172,921 = 2,125,544,932.
The model applies the same truncation.

8 Carrier offset (CORDIC)
=========================

The offset is the angle of the peak's differential sum D = D_I + j D_Q,
computed in these steps with integer arithmetic:

1. x = D_I, y = D_Q, sign-extended to ``CORDIC_XY_W`` = 23 bits at W = 24.
   If x < 0, then x = -x, y = -y, z = 32768. Otherwise z = 0. z has 16 bits,
   and 65536 is one turn.
2. For i = 0 to 13: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i. Otherwise x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. The
   shifts are arithmetic (floor) and z wraps modulo 65536.
   A_i = round(atan(2^-i) / 2 pi * 65536) = 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1.
3. The offset is z >> 4, 12 bits (4096 is one turn).

The unit runs one step a cycle and takes one report a cycle. A report that
enters in cycle n leaves with its offset in cycle n + 15. After 14
iterations the angle errs by up to atan(2^-13), so near a 12-bit step
boundary its truncated code can be the neighbour of the one that an ideal
atan2 gives. The model therefore runs the same steps, and the offset is exact
against the model, not against atan2.

9 Reports
=========

Reports enter an 8-entry FIFO: a head register, which drives ``rpt_valid``
and ``rpt_data`` at the east pins, and 7 entries behind it. The report format,
the handshake, the drop rule and the counters are given in *Hutia-UWD
interface*, section 4. Reports of one carrier leave in the order of their
positions.

10 Configuration
================

The registers and their access rules are given in *Hutia-UWD interface*,
sections 5 and 6. Every register except the APB protocol logic lives in the
clk domain, in ``uwd_cfg``, so a reset of ``presetn`` alone keeps the whole
configuration. ``uwd_apb`` decides each access at the first pclk edge at which
it is idle and ``apb_psel`` is 1. An access to an undefined address, or one
made while the clk domain is in reset as pclk sees it, completes in the next
cycle with ``apb_pslverr`` = 1 and never reaches the clk domain; the
undefined addresses of each revision are listed in *Hutia-UWD interface*,
section 6. Every other access is carried to ``uwd_cfg`` by a four-phase
request and acknowledge handshake:

1. At the next pclk edge, once the acknowledge seen in pclk is low,
   ``uwd_apb`` loads the address, the write data and the direction into pclk
   registers without reset, and raises the request. These registers change
   only when no request is pending.
2. The request crosses into clk through a two-stage synchroniser. ``uwd_cfg``
   performs the access in one clk cycle, and raises the acknowledge with the
   read data held stable.
3. The acknowledge crosses into pclk through a two-stage synchroniser. At the
   pclk edge at which it is seen, the request falls and ``apb_pready`` rises
   for the last access cycle. The acknowledge falls after the clk domain sees
   the request low.

The read data crosses as a bus that is stable while the acknowledge is high.
The events that the counters and ``STATUS`` take are registered where they
arise, so a counter follows its event by one cycle.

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
``presetn`` low for 8 pclk periods and 4 clk periods, 160 ns. No port accepts
a transfer while the logic behind it is in reset: samples are dropped, APB
accesses end with an error as above, and ``rpt_valid`` is 0.

Modes: ``func``, and ``shift`` with ``scan_en`` = 1, ``test_mode`` = 1 and every
clock 40 ns. Every flop is a mux-D scan flop, and clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``uwd_clkgate``.

11.1 Reset structure
--------------------

Every control flop (valids, counts, state, flags, counters, the report FIFO's
pointers) is reset asynchronously. Two control flops of the tile need their reset
for no output: ``out_valid`` loads ``stage_window[3]``, which the reset
clears, at the first clk edge of a reset, and the synchronised reset stays
low for at least two clk edges after ``rst_n`` rises; ``sample_position`` is
read only with ``stage0_valid``, and the first sample that the top gives a
tile after a reset comes with ``in_first``, which loads 0. This holds for
every reset that the synchroniser passes, so at the minimum length of
section 11 (*Hutia-UWD formal checks*, section 8). Data flops (delay-line taps, the bank and
read word registers, the FIFO's storage, and from revision 0x07 the read
data held for the pclk side, which the acknowledge qualifies, section 23)
may have no reset, because a reset
valid qualifies them. A reset therefore needs no clock edge to clear its own
domain. It needs clock edges only for the crossing between the domains.

The pclk view of the clk domain's reset is a chain of three pclk flops:

- the catch flop, set asynchronously by the clk domain's synchronised reset
  and loading 0 at each pclk edge,
- two stages behind it, whose output is the view.

The two stages have no asynchronous set, so the view is asserted and
released only at pclk edges, and ``apb_pready`` and ``apb_pslverr`` never
change between pclk edges while ``presetn`` is high. ``presetn`` clears the two
stages asynchronously, so they are never unknown. They are cleared by
``presetn`` itself and not by its synchronised release, so they load the catch
flop's state at the two pclk edges after ``presetn`` rises, before the APB logic
leaves reset. The first access after ``presetn`` therefore sees the clk
domain's state.

The synchronised clk reset reaches 7,955 pins: the ``RESET_B`` pin of every
clk flop of the top and the ``rst_n`` pins of the four tiles. At the top it
runs through a placed tree of at most 8 loads a net, which the flow builds
after the final global placement and before placement repair, and which
repair leaves alone. The tree holds buffers only, so the reset is still
asserted at once. Its release is timed at every flop by recovery and removal
checks at both corners.

11.2 Minimum lengths
--------------------

``rst_n``. It resets the clk domain at once, but it must also clear the
crossing. A request pending when ``rst_n`` falls must be withdrawn before the
clk domain's request synchroniser leaves reset, or the clk domain executes it
on the reset registers afterwards. The steps are:

1. ``rst_n`` falls, and the catch flop is set at once.
2. The view is asserted at the second pclk edge, and the request falls at the
   third, at most 60 ns after ``rst_n`` falls. A request raised at the second
   edge, before the view was asserted, also falls at the third.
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

The testbench applies ``rst_n`` for 8 pclk periods and ``presetn`` for the
longer of 8 pclk and 4 clk periods. At power-up it applies each reset twice.
In simulation a synchroniser whose output starts low from the random initial
state gives the flops behind it no falling reset edge, and the second pulse
gives them one.

11.3 One domain alone
---------------------

What a reset of one domain alone does is given, as seen at the ports, in
*Hutia-UWD interface*, section 7. In short:

- ``rst_n`` alone clears the datapath, the configuration registers, the
  counters and the report FIFO. The pclk side keeps running, withdraws a
  pending request, and answers every access with ``apb_pslverr`` = 1 until the
  view releases, 3 to 4 pclk edges after ``rst_n`` rises.
- ``presetn`` alone clears only ``uwd_apb`` and the two view stages. The
  datapath runs on with its configuration, and an APB write that was in
  flight is performed completely or not at all. An access whose setup cycle
  fell while ``presetn``'s synchroniser was releasing is served, because the
  idle slave starts a transfer whenever ``apb_psel`` is 1.

11.4 Scan
---------

Full scan is used in both levels. Every flop is a mux-D scan flop
(``sg13g2_sdfrbpq_1``, 16.8 um wide). Every clock gate has a test enable tied
to ``scan_en``, which is buffered as a tree with a fan-out of at most 8. At
the top that tree is placed after the final global placement, like the clk
reset's (section 11.1), and reaches every ``SCE`` pin of the top's flops and
clock gates and the tiles' ``scan_en`` pins. The
SRAMs are outside the chains, and ``A_MEN`` is held off while ``scan_en`` is
1.

The chains are listed in the following table. The counts are those of the
final netlists, read by the scan flush of the routed top and the routed
tile. The tile's chains hold 946 and 947 flops. The 87 pclk flops are
``uwd_apb`` and the pclk reset synchroniser.

===== ========================================== ====================
Chain Contents                                   Flops
===== ========================================== ====================
0     ``u_tile0``, its chains 0 and 1 in series  1,893
1     ``u_tile1``, likewise                      1,893
2     ``u_tile2``, likewise                      1,893
3     ``u_tile3``, likewise                      1,893
4     Top clk flops, first third by location     3,175
5     Top clk flops, second third                3,175
6     Top clk flops, last third                  3,175
7     Top pclk flops                             87
===== ========================================== ====================

At revision 0x02 (releases 1.3 and 1.4) chains 4 to 6 hold 3,175, 3,275
and 3,255 flops; at revision 0x03 (release 1.5) 3,175, 3,276 and 3,256, the
event register ``reject_3`` on chain 5 and ``STATUS[5]`` on chain 6 (section
22.2). Chain 7 holds 87 flops at every revision.

Each chain holds flops of one clock, so no chain needs a lockup latch. No
chain ends on a synchroniser's first stage, because that stage can go
metastable and would then drive a ``scan_out`` pin, which the crossing check
rejects. The longest chain of release 1.2 needs 3,175 shift cycles, 127 us
at 25 MHz; revision 0x03's needs 3,276 cycles, 131 us. The flush shifts every
chain of both final netlists with 0 wrong bits.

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
``in_diff_i[DIFF_W-1:0]``, ``in_diff_q[DIFF_W-1:0]`` ([20:0] at W = 24),
``in_tag[TAG_W-1:0]`` in, and ``out_valid``, ``out_angle[11:0]``,
``out_tag[TAG_W-1:0]`` out. Fixed latency of ``CORDIC_ITER + 1`` = 15 cycles,
one input a cycle. The tag carries the rest of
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

The tile's sizes in this section come from the tile's placement run at
W = 24 and from the routed tile of its sign-off run tile-w24-signoff-5. The
top's sizes come from its first floorplan and global route (run top-w24-grt,
record *Top at W = 24, through global route*), from the routed top (run
top-w24-route, record *Top at W = 24, routed and signed off*) and from its
sign-off run top-w24-signoff-5.

13.1 Top partition
------------------

The core is 3:2 at 53% utilization at first placement, counted as
(standard cells + SRAMs + tiles) / core area. The outline is derived once,
here, from the frozen netlist, and fixed as numbers in the top's layout
settings (``DIE_AREA``, ``CORE_AREA``), so that a netlist change moves
neither the outline nor the pins and macros:

- standard cells 819,278 um2, with the scan swap (3.84 um more on every
  flop) and one tie cell a tied pin; SRAMs and tiles 2,906,939 um2;
- core area (819,278 + 2,906,939) / 0.53 = 7,030,598 um2; at 3:2 its width
  is 3,247.4 um;
- 6,765 sites of 0.48 um (3,247.20 um) by 573 rows of 3.78 um
  (2,165.94 um): 7,033,240 um2;
- a 10 um margin, snapped to 21 sites (10.08 um) and 3 rows (11.34 um):
  core from (10.08, 11.34) to (3,257.28, 2,177.28) um, die 3,267.36 x
  2,188.62 um, 7,151,009 um2.

The specification's goal on the die area is 7,152,000 um2 at most. The
floorplan hook reports the utilization that the netlist gives in this core
(53.0% for the netlist of RTL freeze).

The areas at global placement (run top-w24-grt, an earlier netlist of the
same RTL) and after routing (run top-w24-signoff-5) are given in the
following table.

================================== ================ ================
Item                               Global placement Routed
================================== ================ ================
Eight SRAMs, 784.48 x 118.78 um    0.745 mm2        0.745 mm2
Four tiles, 519.84 x 1,039.50 um   2.161 mm2        2.161 mm2
Top standard cells                 0.833 mm2        1.025 mm2
Total                              3.740 mm2        3.931 mm2
Utilization of the 7.033 mm2 core  53.2%            55.9%
================================== ================ ================

The top's synthesis gave 28,570 cells and 9,610 registers for run
top-w24-grt, and 28,535 cells and 9,612 registers for the sign-off run. The
routed top holds 44,857 placed cells without fill: 1,747 of them hold
buffers and delay cells and 3,125 clock tree cells (run top-w24-signoff-5,
cells by class). At release 1.2 the routed top holds 40,178 placed cells
without fill, 0.939 mm2 of standard cells, 54.7% of the core with the
macros (run clean-signoff-5).

The floorplan of the routed top, from north to south, is listed in the
following table.

============== ================ ==========================================
Region         Height           Contents
============== ================ ==========================================
Upper SRAM row 118.78 um        SRAM0 to SRAM3, R0, pin edge south
Bank channel   183.62 um        Bank registers, 8:1 select, write fan-out
Lower SRAM row 118.78 um        SRAM4 to SRAM7, MX, pin edge north
Band           703.08 um        Ingest, APB and configuration in the west;
                                scheduler, read word register and profile
                                in the centre; peak, CORDIC and report in
                                the east
Tile row       1,039.50 um      ``u_tile0`` to ``u_tile3``, R0, ports north
============== ================ ==========================================

SRAMs. The four SRAMs of a row are 3,137.9 um wide together. The rows are
flush with the west and east core edges, so the three gaps between SRAMs are
36.4 um each.
Both pin edges face the bank channel. The gaps are placement blockages and
carry the wires between the channel and the band. Every SRAM has a keep-out
of one row (3.78 um) on its channel side.

Bank channel. It holds the 512 bank-register flops at the SRAMs' ``A_DOUT``
pins, the 64 8:1 selects, the write fan-out to both rows and the hold delay
cells. It is 183.62 um high between the two rows' pin edges, and cells stand
only in the six rows beside each pin edge. With cells allowed in the whole
channel, the CORDIC settled there and the crossings overflowed by 3,228
tracks in global route (run top-w24-grt).

The wires that cross the lower row are 64 read-word bits upward and, downward,
64 write-data bits, 8 write-address bits, 8 read-address bits and about 14
bank controls: 158 wires. The three gaps give 109.3 um of Metal2 and Metal4
at a 0.48 um pitch, 455 vertical tracks, of which the wires take 35%. A row
of four needs a core at least 3,192 um wide, which keeps the wires at 70% of
the tracks; the core is 3,247.20 um wide. The write word is fixed in blocks
under the western and eastern gaps and drives each SRAM pin through a buffer
fixed in the channel, so each bit crosses once, and the read word register is
fixed under the middle gap. Global route of the routed top (run
top-w24-route) has 0 overflow.

Tiles. The four tiles stand in a row along the south core edge, 30 um apart
(the rule allows 20 to 40 um), so the row is 2,169.36 um wide and stands
centred on the core, from x = 549.00 to 2,718.36 um. Each tile's landing
registers sit in the band directly above its east half, where its outputs
are. The tile inputs come straight from the read word register, with no
register between. The south-west and south-east corners beside the tiles,
538.9 um wide, take the logic nearest the pins.

Pins. The pins are on Metal3, 0.84 um apart within a group. Their positions
in the routed top are given in the following table.

========================================== ====== =====================
Pins                                       Edge   y (um)
========================================== ====== =====================
Samples (21)                               west   1,473.78 to 1,636.74
``clk``                                    west   1,411.62
``pclk``, ``presetn``, ``rst_n``           west   1,393.14 to 1,394.82
APB (81)                                   west   1,285.62 to 1,352.82
Test ports (18)                            west   1,168.86 to 1,284.78
Reports and ``rpt_ready`` (66)             east   1,464.54 to 1,519.14
========================================== ====== =====================

All of them stand at the band's height. The supply pins are the TopMetal2
straps.

Layers. Top signals use Metal1 to Metal5. The grid uses Metal5, TopMetal1 and
TopMetal2. No top Metal5 runs over a tile.

13.2 Tile
---------

The tile is 1:2 at 50% utilization. The outline is derived once, here,
from the frozen netlist, and fixed as numbers in the tile's layout settings,
so that a netlist change moves neither the outline nor the tile's abstract:

- standard cells 265,385 um2, with the scan swap and one tie cell a tied
  pin;
- core area 265,385 / 0.50 = 530,770 um2; at 1:2 its width is 515.2 um;
- 1,073 sites of 0.48 um (515.04 um) by 273 rows of 3.78 um (1,031.94 um):
  531,490 um2;
- a 2 um margin, snapped to 5 sites (2.40 um) and 1 row (3.78 um): core
  from (2.40, 3.78) to (517.44, 1,035.72) um, die 519.84 x 1,039.50 um,
  540,373 um2, within the specification's goal of 540,500 um2.

In the tile's placement run at W = 24 the core holds 15,861 placed cells at
49.0%, and 50.6% at global placement. The routed tile of run
tile-w24-signoff-5 holds 16,504 placed cells at 50.3%, in a die of
519.84 x 1,039.50 um. Its signals use Metal1 to Metal4. Its ports are on the
north edge. The
``in``, ``prof`` and test groups (99 ports at W = 24) are on the west half,
and the ``out`` group (79) is on the east half.

Bit-slice columns. A script places the registers of the sample delay line,
the product delay line and the adder-tree pipeline at sites in columns that
run north to south, taps in order, with tap 0 at the north. A tap has 16
sample bits and 34 product bits. One scan flop is 16.8 um wide, so 50
columns of one bit would need 840 um. Two bits therefore share a column on
alternate rows, on a pitch of 17.28 um: about 9 sample columns and 17
product columns, LSB west, which leave room beside them for the rotation
logic and the tree leaves of each tap. The tap pitch is 8 to 9 rows. The
band under the north edge holds the tree roots, the squarers and the output
registers, next to the ports. The adder-tree pipeline registers sit in free
rows at the middle of the taps that they sum. After routing, every scripted
register must be within 2 rows of its site, and the slice report gives each
one's distance.

In the tile's placement run at W = 24 the script fixed 1,600 registers, and
the slice report gave 0 registers moved and a worst distance of 0.00 rows.
The slice report of the routed tile, the layout of run tile-w24-signoff-5,
gives the same: 1,600 registers, 0 moved, worst 0.00 rows.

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

The straps are 2.2 um wide on TopMetal1 and on TopMetal2, both 75.6 um
apart, VDD and VSS in turn. The top has 28 VDD and 29 VSS pin shapes on
TopMetal2.

The sign-off runs give the static drop with ideal supplies at the pins, on
the workload's activity at the typical corner. The top's run
top-w24-signoff-5 gives 0.107% (1.283 mV) at 65.9 mW, with each tile's
9.716 mW drawn at the tile's supply pins, and the tile's run
tile-w24-signoff-5 gives 0.029% (0.345 mV) at 9.7 mW. Each is within its
1.5% share. At release 1.2 the top's run clean-signoff-5 gives 0.079%
(0.948 mV) at 58.3 mW.

The SRAM's VDD pins run 38.8 um from its pin edge, its VDDARRAY pins from
45.5 um to its far edge, and VSS across the whole height. Each SRAM therefore
gets a VDD and a VSS strap within 38.8 um of the pin edge, and VDDARRAY and
VSS straps from 45.5 um on: Metal5 straps 2.2 um wide, a VDD and VSS pair
every 19.6 um. VDDARRAY is joined to VDD. TopMetal1 joins the Metal5 straps
over the SRAMs, and the tiles' Metal5 straps. The grid check of run
top-w24-signoff-5 passes for VDD and VSS.

The tile grid is:

- Metal1 rails along every row,
- vertical Metal4 straps, 1.6 um wide, a VDD and VSS pair every 50.4 um,
  which join the rails to the Metal5 straps,
- horizontal Metal5 straps, 4.0 um wide, a VDD and VSS pair every 37.8 um
  (ten rows), which are its supply pins.

Metal1 and Metal5 are both horizontal in the kit's technology LEF. Without the
Metal4 straps, the rails would meet the Metal5 straps only where they
coincide, so 19 rows in 20 would float. The tile's grid passes the grid
check of run tile-w24-signoff-5.

14 Clocking
===========

``clk`` enters on the west edge at the band's height. The top tree is a
designed trunk: three repeaters at 400 um steps from the ``clk`` pin to a
node under the middle gap of the lower SRAM row. Three balanced branches
leave it: an H-tree over the band with a north and a south tap in each of
four columns; a riser into the bank channel with a tap for each register
strip and a buffer for each SRAM clock pin; and an H-tree to a buffer at each
tile clock port. The tree is bounded by these figures at the slow corner
with OCV:

- Insertion delay from the ``clk`` pin to every flop and SRAM clock pin,
  tiles included, at most 4.6 ns.
- Skew over all of them within 0.7 ns.
- Inside the tile, from its clock port to its flops, at most 1.6 ns, with
  skew within 0.3 ns.
- From the ``clk`` pin to any flop or SRAM clock pin, at most 4.4 ns. The
  0.2 ns between this and the cap covers the difference between the tile's
  views and flat timing.
- Fanout at most 8 on every net, clock nets included.

The trunk makes a tap only on a column side that holds a register or a
clock gate; of the 16 column sides, 11 have one. The leaf trees under the
taps and behind the clock gates are built by the flow's tree builder, the
gated nets first, so that the tap trees see the latency behind each gate,
then the taps and ``pclk``. The gated trees' cells are kept as built when
the taps' trees are made. The leaf trees take these settings:

- Buffers ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
  ``sg13g2_buf_8``, and no inverter. ``sg13g2_buf_16`` drives only the
  trunk.
- Clusters of at most 8 sinks, the library's fan-out limit.
- A cluster diameter of 140 um. The diameter is that of a square that holds
  8 sinks at a net's own sink density, sqrt(2 x 8 x A / n), where A is the
  area of the bounding box of the net's n clock pins at placement. Its median
  over the sinks of the gated nets of release 1.1's placed netlist is 143 um.
  A tap's sinks are sparser still, since most registers sit behind gates.
- No distance between buffers. The builder buffers long wires itself. At
  its least distance of 151 um, the gated trees took 2,963 cells and up to
  1.62 ns; without a distance they took 2,273 cells and up to 1.01 ns.

The taps are evened out by delay cells at their inputs, up to the latest
tap's mean arrival. The delay that shorter leaf trees free then goes back
once, in front of the trunk root, ahead of the first branch. Delay cells
and the root's own size are chosen there by trial, until the flops' mean
arrival is nearest 3.809 ns, the flow's estimate of release 1.1's mean.
The port budgets (section 15), the tile clock ports and the SRAM clock pins
all count from that mean, so it must stay within 50 ps of release 1.1's
(section 16).

Delay cells set each tile's clock port to the top flops' mean arrival less
the tile's own latency. In the routed tile that latency is 1.201 to 1.315 ns
from the tile's clock port to its flops at the slow corner, late arrivals
with the 5% derate, within the 1.6 ns bound. The tile's flops then land in
the same skew window as the top's flops. The SRAM clock pins are set ahead
of the earliest flop: in the clock latency report below they take the clock
at 3.700 to 3.738 ns, and the first flop at 3.714 ns. The early SRAM clocks
help the read into the bank registers, which has +1.484 ns of setup slack at
the slow corner by the flow's extraction (``make hutia_uwd-timing``), and
the hold into the SRAM inputs, the top's worst hold at +0.073 ns at the fast
corner (run clean-signoff-5).

The clock latency report is flat timing of the routed top with the four
tiles' final netlists and parasitics, at the slow corner with max RC and at
the fast corner with min RC. It gives the late arrival of the rising ``clk``
edge at every flop and SRAM clock pin, with the 5% late derate. Its figures
are given in the following table.

==================================== ================= =================
Sink                                 slow, max RC      fast, min RC
==================================== ================= =================
SRAM clock pins (8)                  3.700 to 3.738 ns 1.597 to 1.613 ns
Top flops (9,525)                    3.714 to 4.121 ns 1.587 to 1.754 ns
Top flops' mean                      3.874 ns          1.650 ns
Tile flops (4 x 1,893)               3.922 to 4.052 ns 1.664 to 1.721 ns
Insertion delay (budget 4.4 ns)      4.121 ns          1.754 ns
Skew (limit 0.7 ns)                  0.421 ns          0.168 ns
==================================== ================= =================

Within each tile the flat arrivals spread by 0.112 ns at the slow corner,
within the tile's 0.3 ns. The latest pin, at 4.121 ns, is within the 4.4 ns
bound, and the top flops' mean equals release 1.1's 3.874 ns. The figures
are those of the report on the layouts of run clean-signoff-5 (release 1.2).

``pclk`` has its own tree in the west of the band. Its flops are few (87, in
``uwd_apb`` and the pclk reset synchroniser), and it is timed to its own
period with the crossings bounded by a maximum delay of one clk period. In
run top-w24-signoff-5 its mean arrival at the port registers is 0.580 ns at
the slow corner.

15 Tile port budgets
====================

The tile's port budgets follow from the top's floorplan. Budgets count from
the mean clock arrival at the registers, which is the same for the top and the
tile's flops (section 14). Of the 7.5 ns period, 0.22 ns is setup
uncertainty, which leaves 7.28 ns for each path across the tile edge.

Inputs. ``in_sample`` comes from the read word register, and ``in_valid``,
``in_first``, ``prof_*`` and ``rst_n`` from the scheduler's, the context's and
the reset synchroniser's registers in the band above the tiles, 0.3 to 1.0 mm
away. The top's part at the slow corner is estimated at 0.45 ns of clock to
output, 0.6 ns of buffered wire over 1.0 mm, 0.2 ns of fan-out to the four
tiles and 0.35 ns of spread in clock arrival, 1.6 ns in all. ``rst_n`` is the
top's synchronised reset, released by clk, so it is timed as a clk input with
recovery and removal checks. Inside the tile, ``in_valid`` enables the sample
line's clock gate, and ``in_valid`` with ``in_first`` the gate of the 73
profile capture registers, so the gates' setup counts in the tile's part.

Outputs. The output registers sit at the tile's north edge, and the landing
registers in the band directly above the tile, 0.1 to 0.4 mm away. The top's
part is estimated at 0.25 ns of wire, 0.15 ns for a buffer, 0.2 ns of setup
and 0.35 ns of spread, 0.95 ns in all.

The budgets are given in the following table. Each is the top's part of the
path, as set in the tile's constraints, and leaves the top a margin over the
estimate above. The minimum is 0 ns for every port.

=========================================== ====== ============== ==========
Ports                                       Mode   Budget         In tile
=========================================== ====== ============== ==========
``in_valid``, ``in_first``, ``in_sample``,  func   input 2.5 ns   4.78 ns
``prof_*``
``rst_n``, recovery and removal             func   input 2.5 ns   4.78 ns
``out_*``                                   func   output 3.0 ns  4.28 ns
Every port                                  shift  10 ns          29.78 ns
=========================================== ====== ============== ==========

In the top's sign-off run top-w24-signoff-5, with the tiles timed by their
Liberty views at the slow corner, the tile inputs have at least +2.314 ns of
setup slack, ``rst_n`` at the tiles +0.927 ns, and the tile outputs +3.103
ns.

The tile's constraints also limit the slew to 1.0 ns on every net. The
library allows 2.5 ns, under which the wires of up to 0.9 mm from the tree
nodes to the roots stayed unbuffered. A tile placement run gave -1.00 ns of
slack without the limit and +0.50 ns with it.

16 Power and size
=================

On the workload at the typical corner (1.20 V, 25 C), the block draws at
most 60.0 mW, the four tiles included. The figure is the sign-off
command's ``power_mw``: the top's own cells on the workload's activity plus
four times the tile's own analysis. It is a goal of the top's sign-off
configuration. The top has at most 42,500 placed cells without fill, by the
project's cells-by-class report (``make cell-classes``, which fails on a
miss). Release 1.1 drew 65.90 mW and placed 44,857 cells. The clock targets
of release 1.2 are the 4.4 ns insertion budget and the 0.7 ns skew of
section 14, and a mean arrival at the top's flops at the slow corner within
50 ps of release 1.1's 3.874 ns, by the project's clock latency report
(``make clock-latency``, which fails on a miss).

The power and cells go down by these rules:

1. Clock gates on quiet registers. A top register that holds its output in
   over 99% of the workload's cycles, has a load condition, and shares it
   with at least 7 others goes behind one ``uwd_clkgate``, with its test
   enable on ``scan_en``. The gate's enable is exactly that load condition,
   and the register loads its next value directly on the gated clock, with
   no hold multiplexer, so every output is unchanged cycle for cycle.
   Registers that load every cycle, whose next value depends on their own
   value without a load condition, or whose load condition covers fewer
   than 8 of them stay ungated; so do the ``pclk`` registers of
   ``uwd_apb``.
2. No gated tree across the band. Each tile's landing registers have a gate
   of their own, and the write queue's write registers have one for the
   western and one for the eastern gap of the lower SRAM row.
3. Leaf trees without ``sg13g2_buf_16`` and without a distance between
   buffers, and the freed delay back at the trunk root (section 14).
4. Placed trees of at most 8 loads a net for the clk reset and ``scan_en``
   (sections 11.1 and 11.4).
5. One tie cell for up to 8 tied pins that lie together, the pins of one
   SRAM apart from another's and from the standard cells'.

17 Open points
==============

No rule of this document is open. The figures that stood as estimates are
now measured, each in the run named beside it:

1. The top's floorplan, area and pin positions (section 13.1), from runs
   top-w24-grt, top-w24-route and top-w24-signoff-5.
2. The top's global route with 0 overflow at the gaps of the lower SRAM row,
   from run top-w24-route.
3. Routed slow-corner timing of the SRAM read into the bank registers
   (+1.377 ns) and of the read word to the four tiles (+3.788 ns), from run
   top-w24-signoff-5.
4. The clock latencies of section 14, from the flat clock latency report of
   the routed layouts.
5. Static IR drop of both levels against their 1.5% shares, from runs
   top-w24-signoff-5 and tile-w24-signoff-5.

The estimates of the top's part of the tile port paths (section 15) stay;
the sign-off slack of those paths is given there. What
the runs do not check is listed in *Hutia-UWD integration notes*, section 1.

18 Design review
================

The findings of the design review, their fixes and the tests or runs that
cover them are listed in the table of *Hutia-UWD design review*.

19 Revision 0x02: the energy floor
==================================

Revision 0x02 adds one rule to detection: a position detects only when its
window energy E also reaches a floor of its block's profile. The metric is
normalized by the energy, so on an idle or nearly silent carrier it is as
noisy as on a live one, and a threshold alone cannot hold such a carrier
quiet. A floor above the carrier's idle energy can. The tile does not
change. The revision changes these points of revision 0x01:

- ``PROFp_FLOOR`` at 0x11C + 0x20 p (p = 0 to 3): RW, bits
  [``ENERGY_W`` - 1:0] (20 at W = 24), 0 after ``rst_n``; the bits above
  read 0 (*Hutia-UWD interface*, section 6).
- The pclk decode of ``uwd_apb`` takes 0x11C + 0x20 p: an access there takes
  the request path with its wait states and ends without error.
- ``ID[15:8]`` reads 0x02.
- A position detects when E > 0, E >= floor and
  ``metric * 2^THR_SHIFT >= threshold * E``.

With every floor at 0 and no access to 0x11C + 0x20 p, the outputs are those
of revision 0x01, cycle for cycle, apart from reads of ``ID``.

19.1 Detection rule
-------------------

The floor is compared with the best phase's energy, the ``ENERGY_W``-bit
value that the report carries, exactly. A floor of 0 holds for every E, so
it gives the rule of revision 0x01. The rule E > 0 stays: a window of
silence never detects, whatever the floor.

Worked example, the window of section 7.1: W = 24, E = 172,800, metric
2,025, threshold 0x3000, at which 2,025 x 2^20 = 12,288 x 172,800 =
2,123,366,400, so the threshold comparison holds:

- Floor 0: the position detects, as at revision 0x01.
- Floor 172,800 (0x2A300): E >= floor, and the position detects.
- Floor 172,801 (0x2A301): E < floor, and the position does not detect,
  although it meets the threshold.
- Floor 172,800 with threshold 0x3001: the threshold comparison fails
  (12,289 x 172,800 = 2,123,539,200), and the position does not detect.

A second example: a carrier that carries only noise, at threshold 0. Every
position with E above 0 detects, so a run reports every W positions. Noise
of 4 on each axis gives a window energy of about 24 x 2 x 4^2 = 768, and a
burst of amplitude 60 about 24 x 60^2 = 86,400. With a floor of 20,000
(0x4E20) no position of the noise detects, and those of the burst do. The
bench case floor/silence plays this case (*Testbench cases*, floor cases).

19.2 Where the floor travels
----------------------------

A block takes its floor with its threshold and carries it to the detection
stage, in the registers of the following table. Each group of more than 8
bits has a clock gate of its own, with its test enable on ``scan_en``, as
section 16 requires.

=============== ======================= ====== ==============================================
Unit            Register                Bits   Loads
=============== ======================= ====== ==============================================
``uwd_cfg``     ``PROFp_FLOOR``         4 x 20 At the access edge of a write to its address
``uwd_sched``   Block floor             20     At the block's start edge S, with the
                                               threshold, from the profile that
                                               ``PROFILE_SEL`` gave at the launch edge
``uwd_context`` Floor of each slot      2 x 20 With the slot's other registers, at the
                                               block's first read
``uwd_peak``    Floor beside stages     2 x 20 With the registers of the best-phase and
                2 and 3 of section 7           the partial-product stages
=============== ======================= ====== ==============================================

These are 180 registers at W = 24. The compare E >= floor is made on the
energy and the floor of the partial-product stage, and enters the detection
register (stage 4 of section 7) with the threshold comparison, off the path
of the partial products. Two blocks of different
profiles in flight at once, one read and one in the tiles or the peak
logic, each keep their own floor.

19.3 A floor written around a block's start
-------------------------------------------

A write to ``PROFp_FLOOR`` at the launch edge L of a block on profile p acts
as a write to its threshold does (*Hutia-UWD interface*, section 8.3, row
B1): with the access edge E at L or earlier, the block takes the new floor;
with E at the start edge S = L + 1, it takes the old one. The block keeps the
floor that it took until its last position.

19.4 Accesses around the resets
-------------------------------

At revision 0x02, an access to 0x11C + 0x20 p ends as an access to any other
profile register does (*Hutia-UWD interface*, sections 5 and 7):

- While the pclk view of the clk reset is asserted, from ``rst_n``'s fall
  and in the first pclk cycle after its rise: in the first access cycle,
  with ``apb_pslverr`` = 1; a read returns 0, and a write has no effect.
- While ``presetn`` is low, with ``apb_psel`` held: the access is decided at
  the third pclk edge after the rise and served, with ``apb_pslverr`` = 0.
- In the first pclk cycle after ``presetn`` rises, with the clk domain out of
  reset: served, with ``apb_pslverr`` = 0.

At revision 0x01 the same addresses are undefined, and every access to them
ends in its first access cycle with ``apb_pslverr`` = 1, also after
``presetn``.

19.5 Patches and verification
-----------------------------

The RTL of release 1.2 stays frozen. Revision 0x02 is held in four patches,
which ``make eco1-sources`` applies, with no fuzz and no offset, to a copy
of ``rtl/``, ``model/`` and ``tb/`` in ``build/hutia_uwd_eco1/src/``:

=================== ===========================================================
Patch               Changes
=================== ===========================================================
``rtl.patch``       ``uwd_apb``'s decode; ``PROFp_FLOOR``, its read leg and
                    ``ID`` in ``uwd_cfg``; the block floor in ``uwd_sched``;
                    the slot floors in ``uwd_context``; the stage floors and
                    the compare in ``uwd_peak``; their connections in
                    ``hutia_uwd``
``model.patch``     The model's floor register, detection rule and ``ID``
                    revision, and the model's tests of them
``cases.patch``     The floor cases floor/single and floor/silence, and the
                    generator's options ``--revision`` and ``--folder``
``bench.patch``     ``ID[15:8]`` = 0x02, and 0x11C and 0x17C off the bench's
                    list of undefined addresses
=================== ===========================================================

The sign-off configuration of revision 0x02 reads the copy. Its bench plays
release 1.2's cases as the patched generator writes them for revision 0x02,
which are the same files but for the expected ``ID`` read, and the floor
cases, in 12 runs (*Testbench cases*, floor cases). A second bench of the
top, ``hutia_uwd_floor_tb``, plays the accesses of section 19.4 at the four
floor registers; the configuration lists it as an extra bench, which the
coverage and mutant checks run.

The runs of 2026-12-25 give these results (*Release 1.3 of Hutia-UWD*):

- Run eco1-function-3, lock, design and bench: 12 of 12 runs pass, with
  ``bench_cycles`` = 35,643 and ``sustained_pct`` = 100.
- Run record-1.3, the whole sign-off of the revision with its layout:
  coverage and the default mutant draw pass; the default draw leaves one
  survivor, which inverts ``carrier_enable[7]`` in the next-state logic of
  ``fresh[7]`` in ``uwd_sched``; only a preset of enabled carrier 7 with a
  run open shows it, and no case makes one.
- The second mutant draw (``--seed 2``) on the revision's RTL: run
  eco1-draw2 caught 25 of 30 before the floor/silence case got its bit
  rounds (floors that differ from a word's energy in one bit, so that each
  floor bit stuck at 0 or 1 changes a report); with them, 27 of 30 and 15
  of 20 (run eco1-draw2-b).
- The patched model's tests: 59 pass, and the timing test leaves the case
  floor/single out. The generator's check that each of the 40 stuck floor
  bits changes a report of floor/silence fails, as a model test requires,
  on the case without its bit rounds.
- On the RTL and bench of release 1.2, floor/single ends with 15 errors,
  floor/silence with 130, and the second bench with 337.

20 Spare cells (release 1.4)
============================

Release 1.4 adds spare cells to revision 0x02's routed layouts at both
levels, with no other change: the function, the RTL, ``ID`` 0x02, the pins,
the place of every existing cell, the clock tree and every existing wire
stay (*Hutia-UWD architecture*, section *Release 1.4*). The spares let a
later change of function be made in the metal and via layers alone. The
stage ``eco2`` (``flow/eco2/spares.tcl``, settings by level in
``flow/eco2/LEVEL.json``, clusters placed by ``flow/eco2/plan.py``) writes
them into ``build/uwd_tile_eco2/`` and ``build/hutia_uwd_eco2/``.

20.1 Clusters
-------------

Every spare cell and net is named ``spare_CLUSTER_ROLE``; a cluster is
``gNN`` (a gate group) or ``bN`` (a register bank). Each kind is chosen from
the level's own cell histogram (the stage's ``histogram.txt``, excerpts in
``runs/excerpts/eco2_*_histogram.txt``):

======================================= ===== ===== ===============================================
Cell                                    Group Bank  Reason
======================================= ===== ===== ===============================================
``sg13g2_sdfrbpq_1``                    1     8     The design's register: every flop is a scan
                                                    flop with reset. A group leaves its flop out
                                                    where each register nearest it lies within
                                                    180 um of a bank flop.
``sg13g2_slgcp_1``                      0     1     The design's clock gate, with its test enable:
                                                    a register of more than 8 bits stands behind a
                                                    gate (section 16); its ``GCLK`` already reaches
                                                    the bank's eight ``CLK`` pins
``sg13g2_nand2_1``, ``sg13g2_nor2_1``   2, 2  0     The most used two-input gates
``sg13g2_inv_1``                        2     0     The most used inverter
``sg13g2_mux2_1``                       1     0     A select without restructuring
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``  1, 1  0     Among the most used complex gates
``sg13g2_a22oi_1``                      1     0     The most used complex gate (4,626 at the top)
``sg13g2_xnor2_1``                      1     0     Compare and parity terms
``sg13g2_dlygate4sd1_1``                1     0     The delay cell that hold repair uses most at
                                                    the top (90 of 186 delay cells); the tile's
                                                    hold repair used buffers only. A flop clocked
                                                    behind a spare buffer needs hold delay on its
                                                    short paths
Clock tree buffer                       1     1     One for each tree, of the kind that tree uses
Reset tree buffer                       1     1     most: a new sink of a full tree net is fed by
``scan_en`` tree buffer                 1     1     moving the nearest existing sink behind a
                                                    spare buffer (integration notes, section 13).
                                                    Top: ``sg13g2_buf_8``, ``sg13g2_buf_2``,
                                                    ``sg13g2_buf_2``; tile: ``sg13g2_buf_4``,
                                                    ``sg13g2_buf_2``, ``sg13g2_buf_1``
``sg13g2_tielo``                        4-5   5     One for each 8 tied pins, the Liberty fan-out
                                                    limit
======================================= ===== ===== ===============================================

Every spare input is tied low: a flop's ``CLK``, ``D``, ``SCD``, ``SCE`` and
``RESET_B`` (held in reset), a gate's ``CLK``, ``GATE`` and ``SCE``. A bank's
flops take their ``CLK`` from the bank gate's ``GCLK`` net
(``spare_bN_gclk``), which stays low. Every spare output is open. A tie net
``spare_CLUSTER_tieK_net`` holds at most 8 loads. No spare flop is a clock
sink or switches.

20.2 Placement
--------------

Gate groups stand on a staggered grid: rows 150 um apart, groups 300 um
apart in a row, alternate rows offset by 150 um, which covers a Manhattan
radius of 150 um. A grid point is kept where a register lies within 150 um
of it. At the top, one row runs along each register strip of the bank
channel (y = 1,891.6 and 2,041.6 um). Banks stand beside ``u_apb``,
``u_cfg``, ``u_sched``, ``u_context``, ``u_peak`` and ``u_report`` at the
top, and in the north and south halves of the tile. After placement the
stage measures every register's distance to the nearest spare flop and adds
a group at the farthest register until all lie within 200 um.

A spare cell takes only sites that fill occupies, outside placement
blockages; the fill under it is removed, the rest stays. A site is taken
only where no existing Metal1 wire, grown by the Metal1 spacing, reaches the
cell's Metal1; where every signal pin has a Via1 access point whose Metal2
pad, grown by the Metal2 spacing, touches no existing shape (with a free
Metal3 pad above it, but where no compact place has one); and where no
shape of a kept-clear net lies within 2 um on Metal1 to Metal3, nor within
1 um of the cluster's box. Kept clear are, by the functional mode's sign-off
constraints:

- at both levels: port nets; nets on paths with under 100 ps of setup or
  hold slack at either corner; nets on setup paths within 100 ps of the
  level's worst setup slack;
- at the tile, whose Liberty views carry its port paths to the top: the
  nets of each port's combinational cone (input port to the registers it
  reaches, registers to output port), the clock paths of those registers
  and of the registers whose clock arrives within 10 ps of the latest or
  the earliest; the cones of ``clk``, ``scan_en`` and ``test_mode`` are left
  out, since their trees reach every flop and keeping clear of them left
  no site within 200 um of some registers. The tile's slack is that of its
  release sign-off run's parasitics (max RC at slow, min RC at fast).

At the top the stage judges slack on its own nominal extraction and keeps
no port cones: with them the clusters moved beside the bank read path's
weakly driven nets, and the sign-off setup slack fell by 39 ps (*Release
1.4 of Hutia-UWD*, section 5).

20.3 Routing
------------

Every existing net is held as special wiring while the router connects the
spare nets on Metal2 and Metal3 from their Metal1 pins; then the existing
wires come back and are compared with the start's, shape by shape. Metal4
and above, with Via3 and above, do not change at either level, which the
sign-off command's ``[frozen] layers`` also checks.

20.4 Figures
------------

=========================== ==================== =====================
Figure                      ``uwd_tile``         ``hutia_uwd``
=========================== ==================== =====================
Clusters                    19: 17 groups,       79: 73 groups (3
                            2 banks              without a flop), 6
                                                 banks
Spare cells                 391                  1,629
Spare area                  5,407 um2 (2.02%)    22,297 um2 (2.33%)
Registers, worst distance   1,893, 196.9 um      9,792, 198.9 um
Tie nets                    95, at most 8 loads  392, at most 8 loads
=========================== ==================== =====================

The spare check (``make eco2-spare-check-LEVEL``, ``scripts/spare_check.py``)
measures these on each final DEF and netlist, and the hand-off ships its
spare map. The record of the release is *Release 1.4 of Hutia-UWD*.

20.5 Static IR drop with spares
-------------------------------

Every added cell draws current, so spares cannot leave the static IR drop
unchanged (*Hutia-UWD design review*, R15-8). The target for a spare or
metal-only change is the level's share of the drop (1.5%, section 13.3),
with the change reported. Release 1.4 meets it: the top's drop rose from
0.948 to 0.972 mV, 0.0810% (run eco2-top-record-2), and the tile's moved
from 0.345 to 0.344 mV.

21 Revision 0x03: the floor's reject flag
=========================================

Revision 0x03 adds one status bit to revision 0x02. ``STATUS[5]``
floor_reject tells software that the floor held back at least one position
that the threshold comparison alone would have detected. A floor above a
live carrier's energy removes its bursts from the report port and leaves no
other trace; the bit shows it. The detection rule, the reports and the
counters do not change. The revision changes these points of revision 0x02
(*Hutia-UWD architecture*, section *Release 1.5*):

- ``STATUS[5]`` floor_reject: W1C, 0 after ``rst_n`` (*Hutia-UWD
  interface*, section 6).
- ``ID[15:8]`` reads 0x03.

Nothing else changes. The undefined addresses are those of revision 0x02.
With every floor at 0 no E is below the floor, so the bit never sets, and
the outputs are those of revision 0x02, cycle for cycle, apart from reads of
``ID``.

21.1 The reject event
---------------------

A position is rejected when it reaches the detection stage (stage 4 of
section 7) live, with its carrier enabled, and its best phase has E > 0,
meets the threshold comparison and has E below the block's floor: a
position that revision 0x01 detects and revision 0x02 does not. Each
rejected position is one event, and each event sets ``STATUS[5]``.

=================================== ============= ============= =================
Position's best phase               Revision 0x01 Revision 0x02 ``STATUS[5]``
=================================== ============= ============= =================
E = 0                               No detection  No detection  Not set
E > 0, threshold comparison fails   No detection  No detection  Not set
E > 0, comparison holds, E >= floor Detects       Detects       Not set
E > 0, comparison holds, E < floor  Detects       No detection  Set
=================================== ============= ============= =================

- The event register ``reject_3`` of ``uwd_peak`` stands beside the
  detection register ``detect_3`` and loads at the same edge, the detection
  edge, from the same values: E and the floor of the partial-product stage
  and the threshold comparison. It also takes the stage's live flag and the
  carrier's enable, the two inputs of ``live[3]``.
- ``reject_3`` is clocked at every clk edge, so it is 1 for exactly one
  cycle per rejected position and 0 in every other cycle (section 21.2).
- ``uwd_cfg`` sets ``STATUS[5]`` at the next edge, the position's run
  update edge (*Hutia-UWD interface*, section 8), as it sets bits 0 to 4
  one edge after their events. A write of 1 to bit 5 whose access edge is
  that edge leaves the bit 1 (*Hutia-UWD interface*, section 8.1, row A1);
  a write of 1 at any other edge clears it.
- The event takes the carrier's enable as it stands at the detection edge.
  A disable of carrier c whose access edge E is the detection edge of a
  rejected position of c cancels that position's run update at E + 1
  (*Hutia-UWD interface*, section 8.3, row B5); the position still sets
  the bit at E + 1. At every other edge the positions that set the bit are
  those that the run update takes.

Worked example, the window of section 7.1: W = 24, E = 172,800, metric
2,025, threshold 0x3000, at which the threshold comparison holds
(2,025 x 2^20 = 12,288 x 172,800 = 2,123,366,400):

- Floor 172,801 (0x2A301): E < floor. The position does not detect, and
  it sets ``STATUS[5]``.
- Floor 172,800 (0x2A300): E >= floor. The position detects, and the bit
  is not set.
- Floor 172,801 with threshold 0x3001: the comparison fails
  (12,289 x 172,800 = 2,123,539,200). The position neither detects nor
  sets the bit.
- A window of silence, E = 0, at threshold 0 and any floor: the comparison
  holds (0 >= 0) and E < floor for every floor above 0, but E = 0, so the
  bit is not set.

21.2 The event register's clock
-------------------------------

The detection register loads on the stage's gated clock, whose enable is
the live flag of the partial-product stage: it takes a position's values at
the position's edge and holds them until the next position. A flop on that
clock with the reject terms as its input would keep a 1 after a rejected
last position, set ``STATUS[5]`` again in every idle cycle, and no write of
1 could clear the bit. A flop on clk fed from the held stage registers alone
would fire in every idle cycle instead. ``reject_3`` therefore takes clk and
the live flag (*Hutia-UWD design review*, R15-1).

21.3 Registers
--------------

The register map of revision 0x03 is that of revision 0x02 (*Hutia-UWD
interface*, section 6) with these two rows:

===== ====== ==== ==============================================================
Addr  Name   Type Fields at revision 0x03
===== ====== ==== ==============================================================
0x000 ID     RO   [31:16] 0x5557, [15:8] revision 0x03, [7:0] W
0x010 STATUS W1C  [0] sample_drop, [1] overrun, [2] queue_overflow,
                  [3] report_drop, [4] block_skip, [5] floor_reject;
                  [31:6] read 0
===== ====== ==== ==============================================================

The revision adds two registers: ``reject_3`` in ``uwd_peak`` and bit 5 of
``status`` in ``uwd_cfg``, both on the ungated clk with the asynchronous
reset. The event goes from ``uwd_peak`` to ``uwd_cfg`` as ``runs_cleared``,
one of the two events of bit 3, does.

21.4 Patches and verification
-----------------------------

Revision 0x02's patched copy stays as it is. Revision 0x03 is held in
patches against it, which ``make eco3-sources`` applies, with no fuzz and
no offset, to a copy of ``build/hutia_uwd_eco1/src/`` in
``build/hutia_uwd_eco3/src/`` (``eco/eco3.mk``):

======================= ========================================================
Patch                   Changes
======================= ========================================================
``rtl.patch``           ``reject_3`` and the output ``floor_reject`` in
                        ``uwd_peak``; ``STATUS[5]`` and ``ID`` in ``uwd_cfg``;
                        their connection in ``hutia_uwd``
``model.patch``         The model's ``STATUS[5]`` and ``ID`` revision, and the
                        model's tests of them
``cases.patch``         The reject cases reject/single and reject/silence, and
                        the generator's ``--revision 3``
``bench.patch``         ``ID[15:8]`` = 0x03 and ``STATUS_MASK`` = 0x3F, and
                        nothing else
``floor_bench.patch``   ``ID[15:8]`` = 0x03 in a copy of revision 0x02's bench
                        ``hutia_uwd_floor_tb``
======================= ========================================================

The sign-off configuration of revision 0x03 (``signoff/hutia_uwd_eco3.toml``)
reads the copy. Its bench plays release 1.2's cases as the patched generator
writes them for revision 0x03, which are the same files but for the expected
``ID`` read, the floor cases and preset/wrap as they are, and the reject
cases, in 12 runs: reset and config share one run (*Testbench cases*, reject
cases). The reject cases read ``STATUS`` after each segment; they show the
bit set by a word under its floor and by noise under a floor (as in segment
C of floor/silence), kept clear at floor 0, at a floor under every E and by
positions that fail the threshold, cleared by a write of 1 and kept by writes
of 0 and 0x1F, and a rejected last position followed by stopped traffic, a
write of 1 and reads of 0.

The rule that a new event wins over a write of 1 in the same cycle needs a
write at one edge of one event, which the cases' timing does not fix. The
bench ``eco/eco3/hutia_uwd_reject_tb.sv`` (``make eco3-reject-bench``)
checks it by assertion at ``u_cfg``, and checks ``floor_reject`` at
``u_peak`` in every cycle against a reference of its own: one event cycle
per rejected position and none without a position. It reaches into the
design, so it runs on its own and not in the sign-off command's bench.

The runs of 2026-12-25 give these results:

- Run function_hutia_uwd_eco3 (``make eco3-function``), design and bench:
  12 of 12 runs pass, with ``bench_cycles`` = 35,643 and
  ``sustained_pct`` = 100. After floor/single and floor/silence the bench
  prints ``STATUS 0x20``, where revision 0x02's bench prints ``STATUS 0x00``
  (run r15_eco1_check).
- Run r15_mut, design, bench, coverage and mutants with the default draw:
  lines 99.4% (942 of 948), branches 98.8% (319 of 323); 29 of 30 mutants
  caught, and 20 of 20 in control logic (mutant 101, ``~scan_en`` stuck at 1
  in bank 5's SRAM enable, set aside by the command's rule). The survivor,
  mutant 4, removes the reset of ``u_peak.land_tile[0].diff_q``, as mutant 4
  of release 1.2's draw does. The proof of *Hutia-UWD formal checks*, section
  8.2, on the revision's ``uwd_peak`` (``make -f tools/formal.mk
  formal-eco3``) shows that it changes no output: ``land`` PASS in 5 s,
  ``outputs`` PASS in 702 s, and in 1,420 s in a second run; the broken
  copies ``land_bad`` and ``land_free`` FAIL in 5 and 6 s.
- On revision 0x02's RTL and bench, reject/single ends with 6 errors and
  reject/silence, played alone, with 5: each is a ``STATUS`` read that
  expects bit 5.
- On a copy of the RTL with the event flop on the detection register's
  gated clock (``eco/eco3/bad_held.patch``), reject/single ends with 2
  errors: the two reads after the tail's write of 1 give 0x20.
- The reject bench: 576 positions, 303 rejected, each with one event cycle;
  12 events met a write of 1 and left the bit 1, and 127 writes of 1
  cleared it. It fails on ``bad_held.patch`` (an event with no position, and
  0x20 after the write of 1) and on ``bad_clear.patch``, in which the clear
  wins (``make eco3-reject-bench-bad``). The main bench passes the second
  copy, for the reason above.
- The patched model's tests (``make eco3-model``): 73 pass, and the timing
  test leaves the case floor/single out.

22 Revision 0x03 in metal only (release 1.5)
============================================

Release 1.5 makes revision 0x03 on release 1.4's routed top in the metal
and via layers alone (*Hutia-UWD architecture*, section *Release 1.5*). The
tile does not change: its eco2 views stay the top's macro. The stage
``eco3`` (``flow/eco3/eco3.tcl``, planner ``flow/eco3/plan.py``, wire
procedures ``flow/eco3/wires.tcl``, settings ``flow/eco3/hutia_uwd.json``)
writes ``build/hutia_uwd_eco3/``; the sign-off configuration is
``signoff/hutia_uwd_eco3.toml`` (``hutia_uwd-eco3``). No cell is added,
removed, moved or resized, fill included: every cell of the change is a
release 1.4 spare at its place, with its ``spare_*`` name.

22.1 The terms
--------------

``eco/eco3/uwd_eco3_terms.sv`` holds the logic that revision 0x03 adds,
written against nets of release 1.4's top, and is synthesised alone with
the kinds that every spare group holds (``make hutia_uwd_eco3-terms``):
8 cells, 2 NAND2, 1 NOR2, 3 INV, 2 AOI21. Each port is the net on a pin that
the settings name, with the reason there:

=================== ==================================== ============================================
Port                Net (pin of release 1.4's top)       What it is
=================== ==================================== ============================================
``live_3_d``        ``u_peak.live[0]`` D                 The input of ``live[3]``: stage 2's live
                                                         flag and its carrier's enable (the netlist
                                                         names the RTL's ``live[1:3]`` ``live[2:0]``)
``detect_d_old``    ``eco1_c0452_`` B_N                  Release 1.2's detection term: E > 0 and the
                                                         threshold comparison
``below_floor``     ``eco1_c0452_`` A                    Revision 0x02's E < floor
``status_write``    ``_28503_`` A                        A write to ``STATUS``
``wdata_5``         a copy of ``u_apb.xfer_wdata[5]``    Write data bit 5: the copy behind repair's
                                                         buffers whose loads are registers alone
``status_read``     ``_28013_`` A1                       The ``STATUS`` read select
``leg_5_term_old``  ``_28078_`` D                        One term of the NAND4 that ends release
                                                         1.2's read leg of read-data bit 5
=================== ==================================== ============================================

- The event register's input is ``live_3_d & detect_d_old & below_floor``;
  ``STATUS[5]``'s is ``floor_reject | (status_5 & ~(status_write &
  wdata_5))``, a new event winning over a write of 1.
- The read term enters release 1.2's leg, not revision 0x02's floor leg
  (*Hutia-UWD design review*, R15-6): the leg is the NAND of its terms, so
  ``leg_5_term_new = leg_5_term_old & ~(status_read & status_5)`` replaces
  one of them at the NAND4's pin D.
- ``ID`` bit 8: revision 0x02's term ANDs the bit with "not ID" at
  ``eco1_c0340_`` A1; that pin takes a constant 1 from a spare inverter whose
  input stays tied low. This touches two nets (the old one, cut back, and the
  new one); a new term in the read data would touch more.

22.2 Registers, trees and scan
------------------------------

- The event register is ``spare_g25_sdfrbpq_1``, 204 um from ``detect_3``.
  The nearest spare flop (``spare_g17_sdfrbpq_1``, 165 um) has no ungated
  ``clk`` leaf with room within 186 um; its clock branch made that leaf's
  sinks arrive up to 83 ps later (stage trial with g17). The planner takes a
  flop at most 60 um farther whose clock joins an ungated leaf within 50 um:
  ``clknet_leaf_56_clk_band_c1_n``, 11.9 um away, 7 loads before.
- ``STATUS[5]`` is ``spare_b1_flop2`` of the bank beside ``u_cfg``, on the
  ``STATUS`` register's leaf ``clknet_leaf_44_clk_band_c1_s`` (5 loads
  before).
- Every reset leaf and the ``scan_en`` leaves near ``spare_b1_flop2`` hold 8
  loads: a spare buffer of that tree's kind takes over the nearest sink
  whose pin the leaf's remaining wire leaves free and drives it and the new
  flop (``spare_g25_buf_reset``, ``spare_b1_buf_reset``,
  ``spare_b1_buf_scan_en``). The event register's ``SCE`` joins a
  ``scan_en`` leaf with 7 loads.
- Each new register's output net takes the name of the register that the
  revision's synthesis gives it (``u_peak.floor_reject``,
  ``u_cfg.status[5]``), by which the sign-off's ``equiv`` and ``rtl`` pair
  the spare flop with it.
- Scan: the event register joins chain 5 and ``STATUS[5]`` chain 6, each in
  the link nearest it (7.6 and 0.0 um more wire). The chains hold 3,175,
  3,276, 3,256 and 87 flops; chain 7, the ``pclk`` chain, keeps 87.

22.3 Wiring
-----------

- Every existing net is held as special wiring while the router works, as
  in eco2. A net that gains a pin gets it by a branch: a net of its own
  routed to a port pin placed on one of the net's Metal2 or Metal3 segments
  (preferably one that reaches the driver through Metal3 and below, against
  antenna charge), with a gap round that pin in the held copy; the branch's
  wire then joins the net's, and the segment is split at the contact point.
  A branch in a violation moves to its next point.
- A pin that leaves a net has that net's wire cut back: the shapes on the
  pin, then each shape beside what went whose loss leaves the other pins
  connected as before. Shapes on Via3 and above are never cut; the plan
  keeps a pin on its net where the wire that stays would still cover it.
  A spare tie net that would still cover a leaving pin, or keep a bare via
  pad, is routed anew.
- Long new wires: the clusters stand about 300 um apart, so a repeater on
  the way shortens a wire only where a spare buffer lies near the line; a
  new wire over 300 um is repeated there, or else a spare buffer beside its
  source drives it (a ``buf_8`` first), which took the event path's 0.40 ns
  of weak-cell wire delay at the typical corner back below release 1.4's
  longest register path.
- New wires use Metal2 and Metal3 with Via1 and Via2 only; the stage
  compares every existing net's shapes with the start's and stops on any
  other change.

22.4 Figures
------------

Figures of the release are in *Release 1.5 of Hutia-UWD*; the stage's
report is ``build/hutia_uwd_eco3/results/eco3_report.txt`` (excerpt
``runs/excerpts/eco3_report.txt``). The spare check on eco3
(``make eco3-spare-check``) holds the used spares as the stage lists them
(``used_spares.tsv``) and every other spare on its ties, and its spare map
marks the used cells.

23 Revision 0x07: read data kept through rst_n
==============================================

At revisions 0x01 to 0x03 the clk domain's reset clears ``xfer_rdata``, the
32 flops of ``uwd_cfg`` that hold a read's data for the pclk side. The
acknowledge synchroniser of ``uwd_apb`` is reset by the pclk reset alone, so
an acknowledge that it has taken survives ``rst_n``, and the APB logic acts
on the view of the clk reset one pclk edge after the view is asserted
(*Hutia-UWD interface*, section 5). When ``rst_n`` falls after the first
pclk edge after the access edge E and before the third, the read ends with
``apb_pslverr`` = 0 and returns 0, or part of the value and part zeros where
the fall meets the setup window of that edge. This window is about 40 ns of
every read.

Revision 0x07 gives ``xfer_rdata`` no reset. The register loads only at an
access edge, and a new access needs a new request, which the pclk side
raises only after it has taken the acknowledge of the last one, so the
value read at E stays until the pclk side has taken it. Section 11.1 allows
such a data register without reset: the acknowledge qualifies it. The other
values that the pclk side takes from the clk domain are the acknowledge and
the clk domain's reset state, each through its own synchroniser, and
neither holds data that ``rst_n`` could clear after it is taken.

The revision changes these points of revision 0x03:

- ``xfer_rdata`` has no reset.
- ``ID[15:8]`` reads 0x07.

Nothing else changes. The undefined addresses are those of revision 0x02.
The values 0x04 to 0x06 are not used: the revision is made in metal only
(section 23.2), where bit 10 of the ID can be set and bits 8 and 9 cannot
be cleared.

23.1 Patches and verification
-----------------------------

Revision 0x07 is held in patches against revision 0x03's patched copy
(``eco/eco4/``, applied by ``make eco4-sources``): the RTL of ``uwd_cfg``,
the model's revision, the case generator's ``--revision 7``, and the
revision in the locked bench and in the floor bench. The locked bench's
``rst_n`` sweep fails a read that ends without an error and returns anything
but the register's value, except 0 for a read that ended after ``rst_n``
rose. Its reset run is the test of the change: it fails on revisions 0x01 to
0x03 and passes on revision 0x07 (*Release 1.6 of Hutia-UWD*).

23.2 Metal only (release 1.6)
-----------------------------

Release 1.6 makes revision 0x07 on release 1.5's routed top in the metal and
via layers alone. The stage ``eco4`` (``flow/eco4/eco4.tcl``, planner
``flow/eco4/plan.py``, settings ``flow/eco4/hutia_uwd.json``) is the stage
``eco3`` (section 22.3) on release 1.5's top; it writes
``build/hutia_uwd_eco4/``, and the sign-off configuration is
``signoff/hutia_uwd_eco4.toml`` (``hutia_uwd-eco4``). No cell is added,
removed, moved or resized, and Via3 and every layer above it stay as they
are.

- Reset: each ``RESET_B`` of the 32 ``xfer_rdata`` flops leaves its reset
  leaf for a constant 1 from a spare inverter whose input stays tied low, 8
  pins to an inverter, the pins of one inverter those that lie together.
  The 6 reset leaves lose those sinks.
- ``ID`` bit 10: the term of ``eco/eco4/uwd_eco4_terms.sv`` sits at the
  input of bit 10's read data flop and takes revision 0x02's decode 'not
  ID' (``eco1_c0339_``), a NOR2 with one input on its tie as the inverter
  and a NAND2, in the cluster ``g15`` beside the read multiplexer; a spare
  ``buf_8`` of that cluster drives the 150 um to the flop.
- ``ID`` bits 8 and 9 stay 1. Bit 9's only place for a change is the NAND4
  that ends its read multiplexer, whose input D takes 'not ID', and the
  wires among the multiplexer's cells leave room for one new wire there,
  which 'not ID' to bit 10's term takes (runs eco4-stage-11 to -13). A term
  at bit 9's flop input lengthens the crossing path from ``xfer_address``,
  which then missed its 7.5 ns bound by 0.106 ns (run eco4-signoff-2).
- The wire of bit 10 to its flop runs on Metal4. Where the flop's input
  leaves that net, the shapes on Via3 and above stay, joined to the net, as
  a stub with the Metal3 around their vias; the stage's wiring and rule
  checks expect the stub's dead ends on that net alone.
- 'not ID' is routed anew between its NAND3 and the cluster: a branch from
  its 35 um of wire among the multiplexer's cells found no join point clear
  of other wires.

Figures of the release are in *Release 1.6 of Hutia-UWD*; the stage's
report is ``build/hutia_uwd_eco4/results/eco4_report.txt`` (excerpt
``runs/excerpts/eco4_report.txt``).
