--- a/model/uwd_model.py	2026-12-25 07:51:21.481798498 +0000
+++ b/model/uwd_model.py	2026-12-25 07:51:21.486860594 +0000
@@ -72,15 +72,17 @@
 # -----------------------------------------------------------------------------
 
 class Profile:
-    def __init__(self, valid=0, bpsk=0, symbols=0, mask=0, threshold=0):
+    def __init__(self, valid=0, bpsk=0, symbols=0, mask=0, threshold=0, floor=0):
         self.valid = valid
         self.bpsk = bpsk
         self.symbols = symbols
         self.mask = mask
         self.threshold = threshold
+        # energy floor of revision 0x02: a position detects only when E >= floor
+        self.floor = floor
 
     def copy(self):
-        return Profile(self.valid, self.bpsk, self.symbols, self.mask, self.threshold)
+        return Profile(self.valid, self.bpsk, self.symbols, self.mask, self.threshold, self.floor)
 
 
 def reference(profile, win):
@@ -235,6 +237,11 @@
 QUEUE_PEAK = 0x03C
 PROFILE_BASE = 0x100
 PROFILE_STRIDE = 0x20
+# PROFp_FLOOR, revision 0x02: the last word of each profile
+PROFILE_FLOOR = 0x1C
+
+# ID[15:8]; revision 0x02 adds the energy floor
+REVISION = 0x02
 
 COUNTER_NAMES = ["samples_dropped", "overrun_positions", "queue_overflows", "reports_sent",
                  "reports_dropped", "blocks_skipped", "positions"]
@@ -332,7 +339,7 @@
     DRAIN = 10
 
     def __init__(self, params, energy_subtract_from=None, detect_needs_energy=True,
-                 restart_closes_run=True):
+                 restart_closes_run=True, detect_needs_floor=True, revision=REVISION):
         self.params = params
         self.carriers = [Carrier() for _ in range(params.carriers)]
         self.tiles = [Tile(params, energy_subtract_from) for _ in range(params.phases)]
@@ -342,6 +349,10 @@
         # it, so that a run open at a preset of an enabled carrier continues,
         # for the test of that case
         self.restart_closes_run = restart_closes_run
+        # False drops the energy floor from the detection rule, for its test
+        self.detect_needs_floor = detect_needs_floor
+        # ID[15:8], so that the cases of an earlier revision can be written
+        self.revision = revision
         self.ring = [[None] * params.ring for _ in range(params.carriers)]
         self.pending = deque()
         self.in_flight = deque()
@@ -409,12 +420,15 @@
                 shift = 32 * ((offset - 0x14) // 4)
                 value = (profile.mask & ~(0xFFFFFFFF << shift)) | (data << shift)
                 profile.mask = value & window_mask
+            elif offset == PROFILE_FLOOR:
+                # ENERGY_W bits; the bits above are not stored
+                profile.floor = data & ((1 << params.energy_w) - 1)
 
     def read(self, address):
         params = self.params
         address &= 0xFFC
         if address == ID:
-            return 0x5557_0100 | params.win
+            return 0x5557_0000 | (self.revision << 8) | params.win
         if address == CONTROL:
             return self.control
         if address == CARRIER_EN:
@@ -440,6 +454,8 @@
                 return (profile.symbols >> (32 * ((offset - 0x08) // 4))) & 0xFFFFFFFF
             if 0x14 <= offset <= 0x18:
                 return (profile.mask >> (32 * ((offset - 0x14) // 4))) & 0xFFFFFFFF
+            if offset == PROFILE_FLOOR:
+                return profile.floor
         return 0
 
     def _update_enables(self):
@@ -604,6 +620,7 @@
                 "position": (first_symbol + params.win + index) % modulus,
                 "results": [per_tile[phase][index] for phase in range(params.phases)],
                 "threshold": profile.threshold,
+                "floor": profile.floor,
                 "closes_run": not_following and index == 0})
 
     def _advance_positions(self):
@@ -614,11 +631,11 @@
         while self.in_flight and self.in_flight[0]["update"] <= self.cycle:
             entry = self.in_flight.popleft()
             self._position(entry["carrier"], entry["position"], entry["results"],
-                           entry["threshold"], entry["closes_run"])
+                           entry["threshold"], entry["closes_run"], entry["floor"])
 
     # ------------------------------------------------------------ peak, runs
 
-    def _position(self, number, position, results, threshold, closes_run):
+    def _position(self, number, position, results, threshold, closes_run, floor):
         params = self.params
         carrier = self.carriers[number]
 
@@ -631,6 +648,8 @@
         detects = metric * (1 << params.thr_shift) >= threshold * energy
         if self.detect_needs_energy:
             detects = detects and energy > 0
+        if self.detect_needs_floor:
+            detects = detects and energy >= floor
 
         if closes_run and carrier.run_open:
             self._report(number)
--- a/model/test_model.py	2026-12-25 07:51:21.481653727 +0000
+++ b/model/test_model.py	2026-12-25 07:51:52.793129391 +0000
@@ -15,6 +15,7 @@
 import gen_cases
 from uwd_model import (CONTROL, CARRIER_EN, PROFILE_SEL, WRITE, Model, Params, Profile, Tile,
                        cordic, profile_address, report_fields, report_word, run_case, signed)
+from uwd_model import READ
 
 PARAMS = Params()
 
@@ -428,7 +429,9 @@
 
 @pytest.mark.parametrize("name,builder", gen_cases.CASE_LIST)
 def test_case_independent_of_timing(name, builder):
-    traffic, accesses, _ = builder(PARAMS)
+    traffic, accesses, notes = builder(PARAMS)
+    if "model_cycles" in notes:
+        pytest.skip("its writes land at a block's launch and start edges, which the bench fixes")
     reference = case_outcome(traffic, accesses, *REFERENCE)
     for timing in TIMINGS:
         assert case_outcome(traffic, accesses, *timing) == reference, (name, timing)
@@ -569,3 +572,169 @@
     assert model.carriers[0].next_end == 1000 + PARAMS.span
     assert model.carriers[0].first
 
+
+# -----------------------------------------------------------------------------
+# Revision 0x02: the energy floor
+# -----------------------------------------------------------------------------
+
+FLOOR_CASES = [(name, builder) for name, builder in gen_cases.CASE_LIST
+               if name.startswith("floor/")]
+
+
+def test_floor_register():
+    # PROFp_FLOOR at 0x11C + 0x20 p: ENERGY_W bits, reset 0, the bits above
+    # read 0; ID[15:8] is the revision
+    model = Model(PARAMS)
+    assert model.read(0x000) == 0x5557_0200 | PARAMS.win
+    assert Model(PARAMS, revision=1).read(0x000) == 0x5557_0100 | PARAMS.win
+    for number in range(PARAMS.profiles):
+        address = 0x11C + 0x20 * number
+        assert model.read(address) == 0
+        model.write(address, 0xFFFF_FFFF)
+        assert model.read(address) == (1 << PARAMS.energy_w) - 1
+        model.write(address, 0x1234 + number)
+    for number in range(PARAMS.profiles):
+        assert model.read(0x11C + 0x20 * number) == 0x1234 + number
+        assert model.profiles[number].floor == 0x1234 + number
+        assert model.read(0x104 + 0x20 * number) == 0
+
+
+def detects(model, energy, floor):
+    """Whether one position of a clean word detects at a floor; its run reports next."""
+    model.reports = []
+    results = [(18225, energy, 0, 0)] * PARAMS.phases
+    model._position(0, 100, results, 0x5000, False, floor)
+    opened = model.carriers[0].run_open
+    model._position(0, 101, [(0, energy, 0, 0)] * PARAMS.phases, 0x5000, False, 0)
+    return opened
+
+
+def test_floor_rule_at_the_floor():
+    # E >= floor: E just under the floor does not detect, at and over it does
+    model = Model(PARAMS)
+    energy = gen_cases.level_energy(PARAMS)
+    assert not detects(model, energy, energy + 1)
+    assert detects(model, energy, energy)
+    assert detects(model, energy, energy - 1)
+    assert detects(model, energy, 0)
+    # energy 0 never detects, whatever the floor
+    assert not detects(model, 0, 0)
+
+
+def test_floor_rule_check_fails_without_floor():
+    model = Model(PARAMS, detect_needs_floor=False)
+    energy = gen_cases.level_energy(PARAMS)
+    assert detects(model, energy, energy + 1)
+
+
+def floor_reports(builder, zero=False, model=None):
+    traffic, accesses, notes = builder(PARAMS)
+    timed = [list(access) for access in gen_cases.model_timed(accesses, notes)]
+    if zero:
+        for access in timed:
+            if access[1] == WRITE and access[2] & 0x1F == 0x1C:
+                access[3] = 0
+    return [word for _, word in run_case(PARAMS, traffic, timed, model).reports]
+
+
+@pytest.mark.parametrize("name,builder", FLOOR_CASES)
+def test_floor_cases_differ_from_floor_zero(name, builder):
+    # every floor case makes fewer reports than with every floor at 0, and
+    # without the floor rule it makes those of floor 0
+    reports = floor_reports(builder)
+    at_zero = floor_reports(builder, zero=True)
+    assert len(reports) < len(at_zero)
+    assert floor_reports(builder, model=Model(PARAMS, detect_needs_floor=False)) == at_zero
+
+
+def test_floor_rules_check_fails_on_other_floor():
+    # profile 0's floor written at E0 instead of E0 + 1: carrier 5 reports
+    traffic, accesses, _ = gen_cases.case_floor_rules(PARAMS)
+    for access in accesses:
+        if access[1] == WRITE and access[2] == 0x11C and access[3]:
+            access[3] -= 1
+            break
+    with pytest.raises(AssertionError):
+        gen_cases.check_floor_rules(PARAMS, traffic, accesses)
+
+
+def test_floor_launch_edges():
+    # Blocks 2, 3 and 4 of the launch-edge case make no report. The first
+    # write one cycle after block 2's start, or the second at block 4's start,
+    # gives that block's report.
+    builder = gen_cases.case_floor_launch
+    traffic, accesses, notes = builder(PARAMS)
+    symbols = [word & 0xFFFFFF for word in floor_reports(builder)]
+    blocks = [8 + PARAMS.block * index for index in range(gen_cases.FLOOR_EDGE_BLOCKS)]
+    assert symbols == [blocks[0], blocks[1]] + blocks[5:]
+    first, second = sorted(notes["model_cycles"])
+    for index, change, block in ((first, +1, 2), (second, -1, 4)):
+        timed = [list(access) for access in gen_cases.model_timed(accesses, notes)]
+        timed[index][0] += change
+        moved = [word & 0xFFFFFF for _, word in run_case(PARAMS, traffic, timed).reports]
+        assert blocks[block] in moved and len(moved) == len(symbols) + 1
+
+
+def id_read_entries(path):
+    """Indices of the apb file's entries that read ID."""
+    lines = path.read_text().splitlines()
+    return [index for index, line in enumerate(lines[1:], 1)
+            if int(line, 16) >> 52 & 0xF == READ and int(line, 16) >> 32 & 0xFFF == 0x000]
+
+
+def differs_only_in_id(kind, locked, revised):
+    """True when two case files are equal but for ID[15:8] of the apb file's ID reads."""
+    old, new = locked.read_text().splitlines(), revised.read_text().splitlines()
+    if len(old) != len(new):
+        return False
+    reads = id_read_entries(locked) if kind == "apb" else []
+    for index, (a, b) in enumerate(zip(old, new)):
+        if index in reads:
+            if int(a, 16) ^ int(b, 16) != (0x01 ^ 0x02) << 8:
+                return False
+        elif a != b:
+            return False
+    return True
+
+
+LOCKED_CASES = [(name, builder) for name, builder in gen_cases.CASE_LIST
+                if not name.startswith("floor/")]
+
+
+def test_revision_2_changes_only_id(tmp_path):
+    # With every floor at 0 and no access to PROFp_FLOOR, the cases of
+    # release 1.2 give the same files at revision 0x02 but for the ID reads
+    for name, builder in LOCKED_CASES:
+        gen_cases.generate(name, builder, PARAMS, tmp_path, revision=2)
+        for kind in ("samples", "apb", "reports", "counters"):
+            file = f"{name}.{kind}.hex"
+            assert differs_only_in_id(kind, gen_cases.CASES / file, tmp_path / file), file
+        # queue7's traffic, also in the stress folder, reads no ID
+        if name.split("/")[-1] != "queue7":
+            assert id_read_entries(tmp_path / f"{name}.apb.hex")
+
+
+def test_revision_comparison_fails_on_changed_report(tmp_path):
+    name, builder = LOCKED_CASES[1]
+    gen_cases.generate(name, builder, PARAMS, tmp_path, revision=2)
+    path = tmp_path / f"{name}.reports.hex"
+    lines = path.read_text().splitlines()
+    lines[1] = f"{int(lines[1], 16) ^ (1 << 24):016x}"
+    path.write_text("\n".join(lines) + "\n")
+    assert not differs_only_in_id("reports", gen_cases.CASES / path.name, path)
+    apb = tmp_path / f"{name}.apb.hex"
+    assert differs_only_in_id("apb", gen_cases.CASES / apb.name, apb)
+    assert not differs_only_in_id("apb", gen_cases.CASES / apb.name, gen_cases.CASES / apb.name)
+
+
+def test_floor_bits_check_fails_without_bit_rounds():
+    # The generator's check that each floor bit decides a report must fail
+    # on floor/silence without its bit rounds (their floors written as 0)
+    traffic, accesses, _ = gen_cases.case_floor_rules(PARAMS)
+    rounds = {gen_cases.level_energy(PARAMS, gen_cases.FLOOR_BIT_AMPLITUDES[k]) + offset
+              for k, offset in gen_cases.FLOOR_BIT_ROUNDS}
+    for access in accesses:
+        if access[1] == WRITE and access[2] & 0x1F == gen_cases.PROFILE_FLOOR and access[3] in rounds:
+            access[3] = 0
+    with pytest.raises(AssertionError, match="floor bit 1 stuck at 0 in every block"):
+        gen_cases.check_floor_bits(PARAMS, traffic, accesses)
