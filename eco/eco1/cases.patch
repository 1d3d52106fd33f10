--- a/model/gen_cases.py	2026-12-25 07:22:43.706709850 +0000
+++ b/model/gen_cases.py	2026-12-25 07:45:17.341441385 +0000
@@ -3,6 +3,7 @@
 # gen_cases.py  --  testbench cases from the reference model
 # =============================================================================
 
+import argparse
 import cmath
 import math
 import random
@@ -15,6 +16,7 @@
 from uwd_model import (CARRIER_EN, CONTROL, ID, PRESET_CMD, PRESET_VALUE, PROFILE_SEL, READ,
                        STATUS, WRITE, Model, Params, Profile, Tile, profile_address, run_case)
 from uwd_model import cordic, report_fields
+from uwd_model import PROFILE_FLOOR
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -1331,6 +1333,372 @@
 
 
 # -----------------------------------------------------------------------------
+# Revision 0x02: the energy floor
+# -----------------------------------------------------------------------------
+
+# The floor cases read no ID, so that they fail on release 1.2 only by the
+# floor's function: its register, its decode and the detection rule.
+
+# Noiseless rectangular words of 90 on each axis (no saturation in the
+# signed 8 bits), equal in all four phases, so that the phases tie, phase 0
+# reports, and the aligned window's energy E0 is 2 W 90^2 (388,800 at
+# W = 24).
+FLOOR_AMPLITUDE = 90
+
+# The floors of the rules case around that energy: just over it (the word
+# does not detect), at it and just under it (it detects), and 0
+FLOOR_OVER, FLOOR_AT, FLOOR_UNDER = 1, 0, -1
+
+# Floor that holds a noise-only carrier quiet at threshold 0: noise of 4 on
+# each axis gives a window energy of about 24 x 32 = 768, and a burst of
+# amplitude 60 about 24 x 3,600 = 86,400
+NOISE_FLOOR = 20000
+
+# The bit rounds: each of the ENERGY_W bits of the floor decides a detection,
+# as a stuck-at-0 and as a stuck-at-1. A round writes one floor to all four
+# profiles, so that the floor of every profile and of both context slots
+# passes the same bits, and each single carrier sends one word. Words of 89
+# and 118 on each axis have the energies 2 W 89^2 = 380,208 (0x5CD30) and
+# 2 W 118^2 = 668,352 (0xA32C0) at W = 24, whose bits 4 to 19 are each set in
+# one and clear in the other; bits 0 to 3 are clear in both, since 2 W A^2 is
+# a multiple of 16.
+FLOOR_BIT_AMPLITUDES = (89, 118)
+
+# Each round as (word, floor - its energy E):
+# - floor E: the words detect, and any bit clear in E, stuck at 1, raises the
+#   floor over E. The two energies leave every bit clear in one of them.
+# - floor E + 1, E + 2, E + 4, E + 8: no word detects, and bit 0, 1, 2 or 3,
+#   or a bit set in E, stuck at 0, lowers the floor to E or under it. The
+#   two energies set every bit from 4 to 19 in one of them.
+FLOOR_BIT_ROUNDS = [(0, 0), (1, 0), (0, 1), (1, 2), (0, 4), (1, 8)]
+
+
+def floor_write(number, value, cycle=0):
+    return [cycle, WRITE, profile_address(number, PROFILE_FLOOR), value]
+
+
+def floor_read(number, cycle=0):
+    return [cycle, READ, profile_address(number, PROFILE_FLOOR), 0]
+
+
+def level_energy(params, amplitude=FLOOR_AMPLITUDE):
+    return 2 * params.win * amplitude * amplitude
+
+
+def level_words(params, profile, starts, symbols, amplitudes=None):
+    """A carrier's samples: the profile's QPSK word, noiseless, from each start symbol.
+
+    Each word has FLOOR_AMPLITUDE on each axis, or the amplitude that
+    amplitudes gives for its start.
+    """
+    tape = Tape(symbols)
+    for index, start in enumerate(starts):
+        amplitude = amplitudes[index] if amplitudes else FLOOR_AMPLITUDE
+        for k in range(params.win):
+            bits = (profile.symbols >> (2 * k)) & 3
+            value = complex(1 - 2 * (bits & 1), 1 - 2 * (bits >> 1)) * amplitude
+            for phase in range(4):
+                tape.values[4 * (start + k) + phase] = value
+    return tape.words()
+
+
+def floor_configure(params, profiles, floors, selection, enables):
+    """Cycle-0 accesses as configure() gives them, without the ID read, with the floors.
+
+    Each floor is written and read back; profile 3's floor is first written
+    with every bit set, and reads ENERGY_W bits of ones.
+    """
+    accesses = []
+    for number, profile in profiles.items():
+        accesses += profile_writes(params, number, profile)
+    accesses += [floor_write(3, 0xFFFFFFFF), floor_read(3)]
+    for number, value in floors.items():
+        accesses += [floor_write(number, value), floor_read(number)]
+    select = 0
+    for carrier, number in selection.items():
+        select |= number << (2 * carrier)
+    accesses.append([0, WRITE, PROFILE_SEL, select])
+    accesses.append([0, WRITE, CARRIER_EN, enables])
+    accesses.append([0, WRITE, CONTROL, 1])
+    return accesses
+
+
+# The rules case: carriers of segments A and D (each alone, one word a
+# block), of segment B (three in turn, blocks back to back), of segment C
+# (noise and one burst) and of segment E (each alone, one word a block)
+FLOOR_SINGLES = {5: 0, 6: 1, 7: 2, 12: 3}
+FLOOR_CHAIN = {9: 3, 10: 0, 11: 1}
+FLOOR_NOISE = (13, 2)
+FLOOR_BIT_CARRIERS = {1: 0, 2: 1, 4: 2, 8: 3}
+
+
+def case_floor_rules(params):
+    """Segments A to E, each after the last block of the one before.
+
+    A. Carriers 5, 6, 7 and 12, on profiles 0 to 3, each alone for one block:
+       the same word, aligned at position 7 of block 0, with E = E0. Profile
+       0's floor is E0 + 1, 1's E0, 2's E0 - 1 and 3's 0: carrier 5 makes no
+       report, the others one each. Every carrier's number modulo 4 names
+       another profile, whose floor would change carrier 5's or 12's outcome.
+    B. Carriers 9 (profile 3, floor 0), 10 (profile 0, E0 + 1) and 11
+       (profile 1, E0) in turn: their blocks run back to back, 9, 10, 11.
+       Each has the word at the last position of its block 1, which reaches
+       the detection stage after the next carrier's block has started, with
+       another floor: 9 and 11 report, 10 does not. Block 2's first position
+       closes each run.
+    C. Profile 2 rewritten to threshold 0 and floor NOISE_FLOOR. Carrier 13
+       sends noise with one burst: only the burst's positions detect. At floor
+       0 every position of the noise would detect, and report each W.
+    D. The floors rotate: profile 0 to 0, profile 1 to E0 + 1, profile 3 to
+       E0 + 1; profile 2 keeps NOISE_FLOOR. Carriers 5, 6, 7 and 12 each send
+       one more block, with the word at position 23 of block 1: carriers 5
+       and 7 report, 6 and 12 do not.
+    E. The bit rounds of FLOOR_BIT_ROUNDS, after profile 2's threshold is
+       written back to the word's. Round r writes its floor to all four
+       profiles, and carriers 1, 2, 4 and 8, on profiles 0 to 3, each send
+       one block, with the round's word at position 23 of block r: all four
+       report at floor E, none at E + 1, E + 2, E + 4 and E + 8. Every bit
+       of the floor, stuck at 0 or at 1, changes the reports.
+    """
+    rng = random.Random(1501)
+    word = make_profile(params, rng)
+    energy = level_energy(params)
+    profiles = {number: word.copy() for number in range(params.profiles)}
+    floors = {0: energy + FLOOR_OVER, 1: energy + FLOOR_AT, 2: energy + FLOOR_UNDER, 3: 0}
+    span = params.span
+    tapes = {}
+    schedule = []
+
+    # A: word at symbol 8, position 7 of block 0; D: word at symbols span
+    # to span + W - 1, position W - 1 of block 1, past block 0's symbols
+    for carrier in FLOOR_SINGLES:
+        tapes[carrier] = level_words(params, word, (8, span), span + params.block)
+        schedule += [carrier] * (4 * span)
+    schedule += [None] * ENABLE_QUIET
+
+    # B: word at symbols 64 to 87, the last position of block 1; block 2's
+    # first position closes its run
+    chain = list(FLOOR_CHAIN)
+    for carrier in chain:
+        tapes[carrier] = level_words(params, word, (2 * params.block,), span + 2 * params.block)
+    schedule += chain * (4 * (span + 2 * params.block))
+    segment_c = len(schedule) + ENABLE_QUIET
+    schedule += [None] * (segment_c + ENABLE_QUIET - len(schedule))
+
+    # C: noise of 4, one burst of the word with 40 payload symbols at 18 dB
+    carrier, number = FLOOR_NOISE
+    symbols = 300
+    tape = Tape(symbols)
+    tape.noise(0, symbols, 4.0, rng)
+    tape.burst(150, uw_symbols(params, word, 40, rng), amplitude=60, timing=0.3, omega=0.01,
+               phase=0.9, snr_db=18, rng=rng)
+    tapes[carrier] = tape.words()
+    schedule += [carrier] * (4 * symbols)
+    segment_d = len(schedule) + ENABLE_QUIET
+    schedule += [None] * (segment_d + ENABLE_QUIET - len(schedule))
+
+    # D: 32 symbols more of each single carrier
+    for single in FLOOR_SINGLES:
+        schedule += [single] * (4 * params.block)
+
+    # E: round r's word at symbols 32 r + W to 32 r + 2 W - 1, position
+    # W - 1 of block r, which holds all its symbols. Each round's floors are
+    # written in the middle of a quiet time, after the last block of the
+    # round before has taken its floor and before the first block of the
+    # round starts; then the symbols of block r of each carrier, span in
+    # round 0 and 32 in the others.
+    rounds = len(FLOOR_BIT_ROUNDS)
+    starts = [params.win + params.block * r for r in range(rounds)]
+    amplitudes = [FLOOR_BIT_AMPLITUDES[k] for k, _ in FLOOR_BIT_ROUNDS]
+    for single in FLOOR_BIT_CARRIERS:
+        tapes[single] = level_words(params, word, starts, span + params.block * (rounds - 1),
+                                    amplitudes)
+    segment_e = []
+    for r in range(rounds):
+        segment_e.append(len(schedule) + ENABLE_QUIET)
+        schedule += [None] * (2 * ENABLE_QUIET)
+        for single in FLOOR_BIT_CARRIERS:
+            schedule += [single] * (4 * (span if r == 0 else params.block))
+    traffic = interleave(tapes, schedule) + [None] * TAIL
+
+    selection = {**FLOOR_SINGLES, **FLOOR_CHAIN, carrier: number, **FLOOR_BIT_CARRIERS}
+    enables = sum(1 << number for number in selection)
+    accesses = floor_configure(params, profiles, floors, selection, enables)
+    accesses += [[segment_c, WRITE, profile_address(number, 0x04), 0],
+                 floor_write(number, NOISE_FLOOR, segment_c)]
+    accesses += [floor_write(0, 0, segment_d), floor_write(1, energy + FLOOR_OVER, segment_d),
+                 floor_write(3, energy + FLOOR_OVER, segment_d)]
+    accesses.append([segment_e[0], WRITE, profile_address(FLOOR_NOISE[1], 0x04), word.threshold])
+    for cycle, (k, offset) in zip(segment_e, FLOOR_BIT_ROUNDS):
+        floor = level_energy(params, FLOOR_BIT_AMPLITUDES[k]) + offset
+        accesses += [floor_write(profile, floor, cycle) for profile in range(params.profiles)]
+        accesses += [floor_read(profile, cycle) for profile in range(params.profiles)]
+    end = len(traffic) - TAIL // 2
+    accesses += [floor_read(number, end) for number in range(params.profiles)]
+    check_floor_rules(params, traffic, accesses)
+    check_floor_bits(params, traffic, accesses)
+    return traffic, accesses, {}
+
+
+def floor_outcome(params, traffic, accesses, model=None):
+    """Symbols of each carrier's reports."""
+    model = run_case(params, traffic, [list(access) for access in accesses], model)
+    reports = {}
+    for _, word in model.reports:
+        reports.setdefault(word >> 60, []).append(word & 0xFFFFFF)
+    return reports
+
+
+def check_floor_rules(params, traffic, accesses):
+    """Each segment's outcome, and that it changes with every floor at 0."""
+    span, block, win = params.span, params.block, params.win
+    reports = floor_outcome(params, traffic, accesses)
+    # A and D: window first symbols 8 and span; B: 2 x 32; E: W + 32 r
+    rounds = [win + block * r for r in range(len(FLOOR_BIT_ROUNDS))]
+    at_floor = [symbol for symbol, (_, offset) in zip(rounds, FLOOR_BIT_ROUNDS) if offset == 0]
+    assert reports.get(5) == [span], reports
+    assert reports.get(6) == [8], reports
+    assert reports.get(7) == [8, span], reports
+    assert reports.get(12) == [8], reports
+    assert all(reports.get(single) == at_floor for single in FLOOR_BIT_CARRIERS), reports
+    assert reports.get(9) == [2 * block] and reports.get(11) == [2 * block], reports
+    assert 10 not in reports, reports
+    noise = reports.get(FLOOR_NOISE[0], [])
+    assert noise and all(150 - win <= symbol <= 150 + 64 for symbol in noise), noise
+
+    flat = [list(access) for access in accesses]
+    for access in flat:
+        if access[1] == WRITE and access[2] & 0x1F == PROFILE_FLOOR:
+            access[3] = 0
+    at_zero = floor_outcome(params, traffic, flat)
+    assert at_zero != reports
+    assert at_zero[5] == [8, span] and at_zero[10] == [2 * block]
+    assert all(at_zero[single] == rounds for single in FLOOR_BIT_CARRIERS), at_zero
+    # at floor 0 the noise before the burst reports too
+    assert [symbol for symbol in at_zero[FLOOR_NOISE[0]] if symbol < 150 - win], at_zero
+
+
+class StuckFloorModel(Model):
+    """The model with one bit of the floor stuck at 0 or 1, as a mutant would hold it.
+
+    With slot None the bit is stuck in the floor of every block, as in the
+    scheduler's block floor or its selection of the profile's floor. With
+    slot 0 or 1 it is stuck in the blocks of even or odd count only, as in
+    one of the context's two slot floors, which the RTL takes in turn at
+    each block's first read.
+    """
+
+    def __init__(self, params, bit, value, slot=None):
+        super().__init__(params)
+        self.stuck_bit = bit
+        self.stuck_value = value
+        self.stuck_slot = slot
+        self.block_reads = 0
+
+    def _start_block(self, number):
+        waiting = len(self.in_flight)
+        super()._start_block(number)
+        if len(self.in_flight) == waiting:
+            # a skipped block reads nothing and takes no slot
+            return
+        slot = self.block_reads % 2
+        self.block_reads += 1
+        if self.stuck_slot is not None and slot != self.stuck_slot:
+            return
+        for entry in list(self.in_flight)[waiting:]:
+            if self.stuck_value:
+                entry["floor"] |= 1 << self.stuck_bit
+            else:
+                entry["floor"] &= ~(1 << self.stuck_bit)
+
+
+# Cases that check_floor_bits has passed in this process. The sweep takes 120
+# runs of the case, and the model's tests build the case several times; a
+# case that differs in any sample or access is swept again.
+FLOOR_BITS_PASSED = set()
+
+
+def check_floor_bits(params, traffic, accesses):
+    """Each bit of the floor, stuck at 0 and at 1, in every block or in one
+    slot's, changes the reports."""
+    key = (params.win, params.block, params.energy_w, tuple(traffic),
+           tuple(tuple(access) for access in accesses))
+    if key in FLOOR_BITS_PASSED:
+        return
+    reports = floor_outcome(params, traffic, accesses)
+    for slot in (None, 0, 1):
+        for bit in range(params.energy_w):
+            for value in (0, 1):
+                model = StuckFloorModel(params, bit, value, slot)
+                where = "every block" if slot is None else ("even", "odd")[slot] + " blocks"
+                assert floor_outcome(params, traffic, accesses, model) != reports, \
+                    f"floor bit {bit} stuck at {value} in {where} changes no report"
+    FLOOR_BITS_PASSED.add(key)
+
+
+# The launch-edge case: carrier 3 alone at full rate on profile 1, the word
+# at position 7 of each of its blocks 0 to 7. The floor of profile 1 is
+# written to E0 + 1 so that the write lands at the launch edge of block 2,
+# and back to 0 so that the write lands at the start edge of block 4.
+FLOOR_EDGE_CARRIER = 3
+FLOOR_EDGE_PROFILE = 1
+FLOOR_EDGE_BLOCKS = 8
+
+# Traffic cycles of the two writes in the APB file. The bench's timing is
+# fixed from the start of a simulation, so each lands at its edge when the
+# case is played first in its run: the first at block 2's launch edge, the
+# second at block 4's start edge (bench runs of the patched RTL with a
+# probe of the scheduler's launch and the floor register's write).
+FLOOR_LAUNCH_WRITE = 475
+FLOOR_START_WRITE = 732
+
+
+def case_floor_launch(params):
+    """Block 2 takes the floor written at its launch edge, block 4 the floor
+    held before the write at its start edge, as with the threshold
+    (*Hutia-UWD interface*, section 8.3, row B1).
+
+    Blocks 0 and 1 report their words at floor 0; blocks 2, 3 and 4 make no
+    report at floor E0 + 1; blocks 5 to 7 report at floor 0 again. A floor
+    taken one edge early gives a report of block 2, one taken one edge late
+    a report of block 4. In the model the first write acts at block 2's
+    start and the second one cycle after block 4's.
+    """
+    rng = random.Random(1502)
+    word = make_profile(params, rng)
+    energy = level_energy(params)
+    symbols = params.span + params.block * (FLOOR_EDGE_BLOCKS - 1)
+    starts = [8 + params.block * index for index in range(FLOOR_EDGE_BLOCKS)]
+    carrier, number = FLOOR_EDGE_CARRIER, FLOOR_EDGE_PROFILE
+    tapes = {carrier: level_words(params, word, starts, symbols)}
+    traffic = interleave(tapes, [carrier] * (4 * symbols)) + [None] * TAIL
+    accesses = floor_configure(params, {number: word}, {number: 0}, {carrier: number},
+                               1 << carrier)
+
+    blocks = block_starts(params, traffic, accesses, carrier)
+    assert len(blocks) == FLOOR_EDGE_BLOCKS
+    launch = [FLOOR_LAUNCH_WRITE, WRITE, profile_address(number, PROFILE_FLOOR),
+              energy + FLOOR_OVER]
+    start = [FLOOR_START_WRITE, WRITE, profile_address(number, PROFILE_FLOOR), 0]
+    accesses += [launch, start]
+    model_cycles = {len(accesses) - 2: blocks[2], len(accesses) - 1: blocks[4] + 1}
+    # each write is played ahead of its edge by the APB crossing
+    assert blocks[1] + 2 * CROSSING < FLOOR_LAUNCH_WRITE < blocks[2]
+    assert blocks[3] + 2 * CROSSING < FLOOR_START_WRITE < blocks[4]
+    end = len(traffic) - TAIL // 2
+    accesses.append(floor_read(number, end))
+    return traffic, accesses, {"model_cycles": model_cycles}
+
+
+# The floor cases lie in the folder floor/, under names that the bench plays;
+# single goes first in its run, where its timing holds
+CASE_LIST += [
+    ("floor/single", case_floor_launch),
+    ("floor/silence", case_floor_rules),
+]
+
+
+# -----------------------------------------------------------------------------
 # Files
 # -----------------------------------------------------------------------------
 
@@ -1351,9 +1719,28 @@
     return (cycle << 56) | (kind << 52) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)
 
 
-def generate(name, builder, params, folder=CASES):
+def model_timed(accesses, notes):
+    """The accesses as the model takes them, reads shared with the file's.
+
+    A write that the bench lands at a block's launch or start edge acts in
+    the model at the cycle that notes["model_cycles"] gives for its index.
+    """
+    timed = list(accesses)
+    for index, cycle in notes.get("model_cycles", {}).items():
+        assert accesses[index][1] == WRITE
+        timed[index] = [cycle] + accesses[index][1:]
+    return timed
+
+
+# The files under tests/cases are those of release 1.2, whose ID reads
+# revision 0x01; --revision 2 writes the same cases as revision 0x02 reads them
+LOCKED_REVISION = 0x01
+
+
+def generate(name, builder, params, folder=CASES, revision=LOCKED_REVISION):
     traffic, accesses, notes = builder(params)
-    model = run_case(params, traffic, accesses)
+    model = run_case(params, traffic, model_timed(accesses, notes),
+                     Model(params, revision=revision))
     counters = model.counter_words()
     if notes.get("reports_unknown"):
         # backpressure decides which reports are sent and which dropped
@@ -1379,13 +1766,20 @@
 
 
 def main():
-    # gen_cases.py [NAME ...] writes the named cases, or all of them
-    chosen = sys.argv[1:]
+    # gen_cases.py [--revision N] [--folder DIR] [NAME ...] writes the named
+    # cases, or all of them, into tests/cases or DIR
+    parser = argparse.ArgumentParser(description="Testbench cases from the reference model")
+    parser.add_argument("--revision", type=int, default=LOCKED_REVISION,
+                        help="ID[15:8] that the cases' ID reads expect")
+    parser.add_argument("--folder", type=Path, default=CASES)
+    parser.add_argument("names", nargs="*")
+    options = parser.parse_args()
+    chosen = options.names
     unknown = set(chosen) - {name for name, _ in CASE_LIST}
     if unknown:
         sys.exit(f"unknown case: {' '.join(sorted(unknown))}")
     params = Params()
-    CASES.mkdir(parents=True, exist_ok=True)
+    options.folder.mkdir(parents=True, exist_ok=True)
     print(f"W {params.win}, METRIC_SHIFT {params.metric_shift}, THR_SHIFT {params.thr_shift}")
     names = ["dropped", "overrun", "queue", "sent", "report_drop", "skipped", "positions",
              "expected"]
@@ -1394,7 +1788,8 @@
         if chosen and name not in chosen:
             continue
         case_began = time.time()
-        model, cycles, last_report, notes = generate(name, builder, params)
+        model, cycles, last_report, notes = generate(name, builder, params, options.folder,
+                                                     options.revision)
         counters = " ".join(f"{key}={value}" for key, value in
                             zip(names, model.counter_words()))
         extra = "".join(f" {key}={value}" for key, value in notes.items())
