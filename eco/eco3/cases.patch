--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -17,6 +17,7 @@
                        STATUS, WRITE, Model, Params, Profile, Tile, profile_address, run_case)
 from uwd_model import cordic, report_fields
 from uwd_model import PROFILE_FLOOR
+from uwd_model import STATUS_FLOOR_REJECT
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -1699,6 +1700,331 @@
 
 
 # -----------------------------------------------------------------------------
+# Revision 0x03: STATUS.floor_reject
+# -----------------------------------------------------------------------------
+
+# The reject cases read STATUS, whose bit 5 exists from revision 0x03 on, and
+# no ID: the generator writes them with the model of revision 0x03 whatever
+# --revision gives, and on revision 0x02 they fail by that bit alone.
+REJECT_REVISION = 0x03
+
+# STATUS values that the cases write: 0 clears nothing, 0x1F clears bits 0
+# to 4, which these cases never set, and FLOOR_REJECT clears bit 5
+FLOOR_REJECT = STATUS_FLOOR_REJECT
+OTHER_BITS = 0x1F
+
+# Idle cycles between segments; the accesses of a gap start REJECT_GAP_AT
+# cycles into it, in the model over 150 cycles after the last run update of
+# the segment before and over 400 before the next segment's first block
+# starts: more than the RTL's timing differs from the model's (the Model's
+# docstring)
+REJECT_GAP = 3 * ENABLE_QUIET
+REJECT_GAP_AT = ENABLE_QUIET
+
+# Cycles between the STATUS accesses of one gap: more than an access takes
+# (about 20 cycles), so that the bench plays each at its cycle, and the model
+# steps between a write and the read after it
+STATUS_STEP = 32
+
+
+def status_read(cycle):
+    return [cycle, READ, STATUS, 0]
+
+
+def status_write(value, cycle):
+    return [cycle, WRITE, STATUS, value]
+
+
+def status_steps(cycle, *writes):
+    """STATUS read at cycle, then each write followed by a read, STATUS_STEP apart."""
+    accesses = [status_read(cycle)]
+    for value in writes:
+        cycle += STATUS_STEP
+        accesses.append(status_write(value, cycle))
+        cycle += STATUS_STEP
+        accesses.append(status_read(cycle))
+    return accesses
+
+
+def status_values(accesses):
+    """The data of the STATUS reads, in file order."""
+    return [access[3] for access in accesses if access[1] == READ and access[2] == STATUS]
+
+
+class PositionLog(Model):
+    """The model with a record of each position that updates a run.
+
+    Each entry: carrier, the window's first symbol, the best phase's energy E,
+    whether the threshold comparison holds, and the block's floor.
+    """
+
+    def __init__(self, params, **options):
+        super().__init__(params, **options)
+        self.log = []
+
+    def _position(self, number, position, results, threshold, closes_run, floor):
+        params = self.params
+        # best phase as the model's rule gives it: largest metric, ties low
+        best = 0
+        for phase in range(1, params.phases):
+            if results[phase][0] > results[best][0]:
+                best = phase
+        metric, energy = results[best][:2]
+        meets = metric * (1 << params.thr_shift) >= threshold * energy
+        symbol = (position - params.win + 1) % (1 << params.sym_w)
+        self.log.append((number, symbol, energy, meets, floor))
+        super()._position(number, position, results, threshold, closes_run, floor)
+
+
+def reject_run(params, traffic, accesses, model=None):
+    """The model after the case, with the reads' data filled in a copy of the accesses."""
+    copied = [list(access) for access in accesses]
+    model = run_case(params, traffic, copied, model or PositionLog(params))
+    return model, copied
+
+
+def rejected_positions(log, carrier=None):
+    return [entry for entry in log if (carrier is None or entry[0] == carrier)
+            and entry[2] > 0 and entry[3] and entry[2] < entry[4]]
+
+
+def check_revision_2(params, traffic, accesses, expected_reads):
+    """At revision 0x02 the reports, the counters and every other read are
+    the same, and the STATUS reads have bit 5 clear."""
+    at_3, reads_3 = reject_run(params, traffic, accesses)
+    at_2, reads_2 = reject_run(params, traffic, accesses, PositionLog(params, revision=2))
+    assert status_values(reads_3) == expected_reads, status_values(reads_3)
+    assert status_values(reads_2) == [value & ~FLOOR_REJECT for value in expected_reads]
+    assert at_2.reports == at_3.reports and at_2.counter_words() == at_3.counter_words()
+    others = [access[3] for access in reads_3 if access[2] != STATUS]
+    assert others == [access[3] for access in reads_2 if access[2] != STATUS]
+    return at_3
+
+
+# The last-position case: carrier 3 alone at full rate on profile 1
+REJECT_LAST_CARRIER = 3
+REJECT_LAST_PROFILE = 1
+# Noise blocks at the end; the last position of the last is the case's last
+REJECT_LAST_NOISE_BLOCKS = 2
+
+
+def case_reject_last(params):
+    """The bit set by a rejected word, cleared by a write of 1, and set by a
+    rejected last position, after which the traffic stops, a write of 1
+    clears it and it reads 0 (*Hutia-UWD design review*, R15-1).
+
+    Carrier 3 sends three segments, each followed by REJECT_GAP idle cycles:
+    A. Symbols 0 to span - 1, the word of FLOOR_AMPLITUDE at symbol 8
+       (position 7 of block 0), floor E0: E >= floor, the word reports and
+       STATUS reads 0.
+    B. Symbols span to span + 63, the word at symbol span (position W - 1 of
+       block 1), floor E0 + 1: the word meets the threshold under the floor,
+       so it makes no report and sets bit 5. STATUS reads 0x20 after writes
+       of 0 and of 0x1F, and 0 after a write of 0x20.
+    C. Profile 1 rewritten to threshold 0 and floor NOISE_FLOOR. Noise of 4
+       on each axis from symbol span + 64 to the last symbol of
+       REJECT_LAST_NOISE_BLOCKS more blocks: every position has 0 < E <
+       NOISE_FLOOR and meets threshold 0, so every position is rejected, the
+       last position of the case among them.
+    In the tail STATUS reads 0x20, again after writes of 0 and 0x1F, then 0
+    after a write of 0x20, and 0 again 512 cycles later. An event flop that
+    held its 1 after the last position would set the bit again in every
+    cycle, and the last two reads would give 0x20.
+    """
+    rng = random.Random(1503)
+    word = make_profile(params, rng)
+    energy = level_energy(params)
+    span, block = params.span, params.block
+    carrier, number = REJECT_LAST_CARRIER, REJECT_LAST_PROFILE
+    segment_b = span + 2 * block
+    noise_symbols = REJECT_LAST_NOISE_BLOCKS * block
+    noise = Tape(noise_symbols)
+    noise.noise(0, noise_symbols, 4.0, rng)
+    tape = level_words(params, word, (8, span), segment_b) + noise.words()
+
+    schedule = [carrier] * (4 * span)
+    gaps = [len(schedule)]
+    schedule += [None] * REJECT_GAP + [carrier] * (4 * (segment_b - span))
+    gaps.append(len(schedule))
+    schedule += [None] * REJECT_GAP + [carrier] * (4 * noise_symbols)
+    traffic = interleave({carrier: tape}, schedule) + [None] * TAIL
+
+    accesses = floor_configure(params, {number: word}, {number: energy}, {carrier: number},
+                               1 << carrier)
+    first, second = (gap + REJECT_GAP_AT for gap in gaps)
+    accesses += [status_read(first), floor_write(number, energy + FLOOR_OVER, first),
+                 floor_read(number, first)]
+    accesses += status_steps(second, 0, OTHER_BITS, FLOOR_REJECT)
+    rewrite = accesses[-1][0] + STATUS_STEP
+    accesses += [[rewrite, WRITE, profile_address(number, 0x04), 0],
+                 floor_write(number, NOISE_FLOOR, rewrite), floor_read(number, rewrite)]
+    end = len(traffic) - TAIL // 2
+    accesses += status_steps(end, 0, OTHER_BITS, FLOOR_REJECT)
+    accesses.append(status_read(end + 2 * ENABLE_QUIET))
+    check_reject_last(params, traffic, accesses)
+    return traffic, accesses, {"revision": REJECT_REVISION}
+
+
+def check_reject_last(params, traffic, accesses):
+    """The reads of each segment; the last position rejected; a held event
+    changes the last reads."""
+    expected = [0] + [FLOOR_REJECT] * 3 + [0] + [FLOOR_REJECT] * 3 + [0, 0]
+    model = check_revision_2(params, traffic, accesses, expected)
+    span = params.span
+    assert [word & 0xFFFFFF for _, word in model.reports] == [8], model.reports
+    # B: the word alone is rejected, at position W - 1 of block 1
+    rejected = rejected_positions(model.log)
+    assert rejected[0][1] == span and all(entry[1] > span for entry in rejected[1:]), rejected[:2]
+    # C: every position of the noise blocks is rejected, the last one too
+    noise = [entry for entry in model.log if entry[1] > span + 2 * params.block - params.win]
+    assert len(noise) == REJECT_LAST_NOISE_BLOCKS * params.block
+    assert noise == rejected[1:] and noise[-1] == model.log[-1]
+    _, reads = reject_run(params, traffic, accesses, PositionLog(params, reject_holds=True))
+    assert status_values(reads) == expected[:-2] + [FLOOR_REJECT, FLOOR_REJECT], \
+        status_values(reads)
+
+
+# The floors case: carrier 13 on profile 2 (threshold 0) plays one pattern
+# in segments A, B and C; carrier 9 on profile 0 (the word's threshold) plays
+# segment D, and carrier 14 on profile 3 (threshold 0) segment E
+REJECT_PATTERN_CARRIER = (13, 2)
+REJECT_QUIET_CARRIER = (9, 0)
+REJECT_BURST_CARRIER = (14, 3)
+
+# The pattern: 64 symbols, noise of 4 on symbols 24 to 31 and zeros
+# elsewhere. Every window that holds a noise symbol starts at symbol 1 to 32
+# of the pattern, so all of them are positions of its first block (windows
+# from symbol 1 to 32), whose floor is the one written before the pattern.
+REJECT_PATTERN = 64
+REJECT_NOISE = (24, 32)
+
+
+def case_reject_floors(params):
+    """When bit 5 sets and when it stays clear. Each segment follows the
+    last block of the one before, and STATUS is read in the gap after it.
+
+    A. Carrier 13, threshold 0, floor 0: the pattern. Every position with
+       E > 0 detects; runs report every W positions. STATUS reads 0.
+    B. The pattern again at floor E_min, the least E > 0 of its positions:
+       every floor under every energy. The reports are A's, and STATUS reads
+       0. The pattern's windows of zeros have E = 0 under the floor and meet
+       threshold 0, and do not set the bit either.
+    C. The pattern again at floor E_min + 1: the positions with E = E_min
+       are rejected. STATUS reads 0x20, and 0 after a write of 0x20.
+    D. Carrier 9, the word's threshold, floor NOISE_FLOOR: two blocks of
+       noise of 4, whose positions have 0 < E < NOISE_FLOOR and none meets
+       the threshold. STATUS reads 0.
+    E. Carrier 14, threshold 0, floor NOISE_FLOOR: segment C of
+       floor/silence, noise of 4 and one burst of 60; the noise's positions
+       are rejected, the burst's detect. STATUS reads 0x20, and again after
+       writes of 0 and 0x1F in the tail.
+    """
+    rng = random.Random(1504)
+    word = make_profile(params, rng)
+    open_word = word.copy()
+    open_word.threshold = 0
+    pattern_carrier, pattern_profile = REJECT_PATTERN_CARRIER
+    quiet_carrier, quiet_profile = REJECT_QUIET_CARRIER
+    burst_carrier, burst_profile = REJECT_BURST_CARRIER
+
+    pattern = Tape(REJECT_PATTERN)
+    pattern.noise(*REJECT_NOISE, 4.0, rng)
+    quiet_symbols = params.span + params.block
+    quiet = Tape(quiet_symbols)
+    quiet.noise(0, quiet_symbols, 4.0, rng)
+    burst_symbols = 300
+    burst = Tape(burst_symbols)
+    burst.noise(0, burst_symbols, 4.0, rng)
+    burst.burst(150, uw_symbols(params, open_word, 40, rng), amplitude=60, timing=0.3,
+                omega=0.01, phase=0.9, snr_db=18, rng=rng)
+    tapes = {pattern_carrier: pattern.words() * 3, quiet_carrier: quiet.words(),
+             burst_carrier: burst.words()}
+
+    schedule = []
+    gaps = []
+    for carrier, symbols in ((pattern_carrier, REJECT_PATTERN), (pattern_carrier, REJECT_PATTERN),
+                             (pattern_carrier, REJECT_PATTERN), (quiet_carrier, quiet_symbols),
+                             (burst_carrier, burst_symbols)):
+        schedule += [carrier] * (4 * symbols)
+        gaps.append(len(schedule) + REJECT_GAP_AT)
+        schedule += [None] * REJECT_GAP
+    traffic = interleave(tapes, schedule) + [None] * TAIL
+
+    selection = {pattern_carrier: pattern_profile, quiet_carrier: quiet_profile,
+                 burst_carrier: burst_profile}
+    floors = {pattern_profile: 0, quiet_profile: NOISE_FLOOR, burst_profile: NOISE_FLOOR}
+    profiles = {pattern_profile: open_word, quiet_profile: word, burst_profile: open_word}
+    accesses = floor_configure(params, profiles, floors, selection,
+                               sum(1 << carrier for carrier in selection))
+
+    # E_min from the pattern's positions in A, which no floor changes
+    model, _ = reject_run(params, traffic, accesses)
+    least = min(entry[2] for entry in model.log
+                if entry[0] == pattern_carrier and 0 < entry[2] and entry[1] < REJECT_PATTERN)
+    after_a, after_b, after_c, after_d, after_e = gaps
+    accesses += [status_read(after_a), floor_write(pattern_profile, least, after_a),
+                 floor_read(pattern_profile, after_a)]
+    accesses += [status_read(after_b), floor_write(pattern_profile, least + 1, after_b),
+                 floor_read(pattern_profile, after_b)]
+    accesses += status_steps(after_c, FLOOR_REJECT)
+    accesses += [status_read(after_d), status_read(after_e)]
+    end = len(traffic) - TAIL // 2
+    accesses += status_steps(end, 0, OTHER_BITS)
+    check_reject_floors(params, traffic, accesses, least)
+    return traffic, accesses, {"revision": REJECT_REVISION}
+
+
+def check_reject_floors(params, traffic, accesses, least):
+    """Each segment's reads, and that its positions reach the conditions
+    that it is for."""
+    expected = [0, 0, FLOOR_REJECT, 0, 0, FLOOR_REJECT] + [FLOOR_REJECT] * 3
+    model = check_revision_2(params, traffic, accesses, expected)
+    log = model.log
+    period = REJECT_PATTERN
+    first = range(1, params.block + 1)
+
+    def pattern(index):
+        """Positions of the pattern's first block in segment A, B or C."""
+        return [entry for entry in log if entry[0] == REJECT_PATTERN_CARRIER[0]
+                and entry[1] - index * period in first]
+
+    def reports(carrier):
+        return [word for _, word in model.reports if word >> 60 == carrier]
+
+    # The same positions in A, B and C; B's floor is their least E > 0
+    a, b, c = pattern(0), pattern(1), pattern(2)
+    assert len(a) == params.block
+    assert [entry[2:4] for entry in a] == [entry[2:4] for entry in b] == [entry[2:4] for entry in c]
+    assert all(entry[4] == least for entry in b) and all(entry[4] == least + 1 for entry in c)
+    assert any(entry[2] == least for entry in b)
+    assert any(entry[2] == 0 and entry[3] for entry in b), "no window of zeros under the floor"
+    assert not [entry for entry in log if entry[0] == REJECT_PATTERN_CARRIER[0]
+                and entry[1] < 2 * period and entry in rejected_positions(log)]
+    assert rejected_positions(c) and all(entry[2] == least for entry in rejected_positions(c))
+    # the reports of B are A's, one pattern later
+    noisy = reports(REJECT_PATTERN_CARRIER[0])
+    in_a = [word for word in noisy if word & 0xFFFFFF < period]
+    assert in_a and [word for word in noisy if period <= word & 0xFFFFFF < 2 * period] == \
+        [word + period for word in in_a]
+    # D: E > 0 under the floor, and no position meets the threshold
+    quiet = [entry for entry in log if entry[0] == REJECT_QUIET_CARRIER[0]]
+    assert all(0 < entry[2] < NOISE_FLOOR and not entry[3] for entry in quiet), quiet
+    # E: the noise rejected, the burst reported
+    burst = [entry for entry in log if entry[0] == REJECT_BURST_CARRIER[0]]
+    assert rejected_positions(burst) and reports(REJECT_BURST_CARRIER[0])
+    assert all(150 - params.win <= word & 0xFFFFFF <= 150 + 64
+               for word in reports(REJECT_BURST_CARRIER[0]))
+
+
+# The reject cases lie in the folder reject/, under names that the bench
+# plays, in one run
+CASE_LIST += [
+    ("reject/single", case_reject_last),
+    ("reject/silence", case_reject_floors),
+]
+
+
+# -----------------------------------------------------------------------------
 # Files
 # -----------------------------------------------------------------------------
 
@@ -1733,12 +2059,16 @@
 
 
 # The files under tests/cases are those of release 1.2, whose ID reads
-# revision 0x01; --revision 2 writes the same cases as revision 0x02 reads them
+# revision 0x01; --revision 2 and --revision 3 write the same cases as
+# revisions 0x02 and 0x03 read them
 LOCKED_REVISION = 0x01
 
 
 def generate(name, builder, params, folder=CASES, revision=LOCKED_REVISION):
     traffic, accesses, notes = builder(params)
+    # a case that reads a register of a later revision is written with the
+    # model of that revision
+    revision = max(revision, notes.get("revision", revision))
     model = run_case(params, traffic, model_timed(accesses, notes),
                      Model(params, revision=revision))
     counters = model.counter_words()
@@ -1770,6 +2100,7 @@
     # cases, or all of them, into tests/cases or DIR
     parser = argparse.ArgumentParser(description="Testbench cases from the reference model")
     parser.add_argument("--revision", type=int, default=LOCKED_REVISION,
+                        choices=(LOCKED_REVISION, 0x02, REJECT_REVISION),
                         help="ID[15:8] that the cases' ID reads expect")
     parser.add_argument("--folder", type=Path, default=CASES)
     parser.add_argument("names", nargs="*")
