--- a/model/uwd_model.py
+++ b/model/uwd_model.py
@@ -240,8 +240,8 @@
 # PROFp_FLOOR, revision 0x02: the last word of each profile
 PROFILE_FLOOR = 0x1C
 
-# ID[15:8]; revision 0x02 adds the energy floor
-REVISION = 0x02
+# ID[15:8]; revision 0x02 adds the energy floor, 0x03 STATUS.floor_reject
+REVISION = 0x03
 
 COUNTER_NAMES = ["samples_dropped", "overrun_positions", "queue_overflows", "reports_sent",
                  "reports_dropped", "blocks_skipped", "positions"]
@@ -251,6 +251,8 @@
 STATUS_QUEUE_OVERFLOW = 1 << 2
 STATUS_REPORT_DROP = 1 << 3
 STATUS_BLOCK_SKIP = 1 << 4
+# revision 0x03: a position that meets the threshold with 0 < E < floor
+STATUS_FLOOR_REJECT = 1 << 5
 
 
 def profile_address(profile, offset):
@@ -339,7 +341,8 @@
     DRAIN = 10
 
     def __init__(self, params, energy_subtract_from=None, detect_needs_energy=True,
-                 restart_closes_run=True, detect_needs_floor=True, revision=REVISION):
+                 restart_closes_run=True, detect_needs_floor=True, revision=REVISION,
+                 reject_holds=False):
         self.params = params
         self.carriers = [Carrier() for _ in range(params.carriers)]
         self.tiles = [Tile(params, energy_subtract_from) for _ in range(params.phases)]
@@ -351,8 +354,15 @@
         self.restart_closes_run = restart_closes_run
         # False drops the energy floor from the detection rule, for its test
         self.detect_needs_floor = detect_needs_floor
-        # ID[15:8], so that the cases of an earlier revision can be written
+        # ID[15:8], so that the cases of an earlier revision can be written;
+        # STATUS.floor_reject exists from revision 0x03 on
         self.revision = revision
+        # True raises STATUS.floor_reject in every cycle after a rejected
+        # position until the next position, as an event flop on the detection
+        # stage's gated clock would (design review, R15-1), for the test that
+        # the cases catch it
+        self.reject_holds = reject_holds
+        self.reject_held = False
         self.ring = [[None] * params.ring for _ in range(params.carriers)]
         self.pending = deque()
         self.in_flight = deque()
@@ -646,10 +656,16 @@
                 best = phase
         metric, energy, diff_i, diff_q = results[best]
         detects = metric * (1 << params.thr_shift) >= threshold * energy
+        # revision 0x03: the floor holds back a position that the rule of
+        # revision 0x01 detects
+        rejected = detects and energy > 0 and energy < floor and self.detect_needs_floor
         if self.detect_needs_energy:
             detects = detects and energy > 0
         if self.detect_needs_floor:
             detects = detects and energy >= floor
+        if rejected and self.revision >= 0x03:
+            self.status |= STATUS_FLOOR_REJECT
+        self.reject_held = rejected
 
         if closes_run and carrier.run_open:
             self._report(number)
@@ -692,6 +708,8 @@
             self._ingest(*sample)
         self._schedule()
         self._advance_positions()
+        if self.reject_holds and self.reject_held and self.revision >= 0x03:
+            self.status |= STATUS_FLOOR_REJECT
         self.cycle += 1
 
     def idle(self):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -585,7 +585,8 @@
     # PROFp_FLOOR at 0x11C + 0x20 p: ENERGY_W bits, reset 0, the bits above
     # read 0; ID[15:8] is the revision
     model = Model(PARAMS)
-    assert model.read(0x000) == 0x5557_0200 | PARAMS.win
+    assert model.read(0x000) == 0x5557_0300 | PARAMS.win
+    assert Model(PARAMS, revision=2).read(0x000) == 0x5557_0200 | PARAMS.win
     assert Model(PARAMS, revision=1).read(0x000) == 0x5557_0100 | PARAMS.win
     for number in range(PARAMS.profiles):
         address = 0x11C + 0x20 * number
@@ -682,15 +683,16 @@
             if int(line, 16) >> 52 & 0xF == READ and int(line, 16) >> 32 & 0xFFF == 0x000]
 
 
-def differs_only_in_id(kind, locked, revised):
-    """True when two case files are equal but for ID[15:8] of the apb file's ID reads."""
+def differs_only_in_id(kind, locked, revised, revision=2):
+    """True when two case files are equal but for ID[15:8] of the apb file's ID
+    reads, 0x01 in the locked file and the revision in the other."""
     old, new = locked.read_text().splitlines(), revised.read_text().splitlines()
     if len(old) != len(new):
         return False
     reads = id_read_entries(locked) if kind == "apb" else []
     for index, (a, b) in enumerate(zip(old, new)):
         if index in reads:
-            if int(a, 16) ^ int(b, 16) != (0x01 ^ 0x02) << 8:
+            if int(a, 16) ^ int(b, 16) != (0x01 ^ revision) << 8:
                 return False
         elif a != b:
             return False
@@ -698,17 +700,20 @@
 
 
 LOCKED_CASES = [(name, builder) for name, builder in gen_cases.CASE_LIST
-                if not name.startswith("floor/")]
+                if not name.startswith(("floor/", "reject/"))]
 
 
-def test_revision_2_changes_only_id(tmp_path):
+@pytest.mark.parametrize("revision", [2, 3])
+def test_revision_2_changes_only_id(tmp_path, revision):
     # With every floor at 0 and no access to PROFp_FLOOR, the cases of
-    # release 1.2 give the same files at revision 0x02 but for the ID reads
+    # release 1.2 give the same files at revisions 0x02 and 0x03 but for the
+    # ID reads: STATUS.floor_reject never sets at floor 0
     for name, builder in LOCKED_CASES:
-        gen_cases.generate(name, builder, PARAMS, tmp_path, revision=2)
+        gen_cases.generate(name, builder, PARAMS, tmp_path, revision=revision)
         for kind in ("samples", "apb", "reports", "counters"):
             file = f"{name}.{kind}.hex"
-            assert differs_only_in_id(kind, gen_cases.CASES / file, tmp_path / file), file
+            assert differs_only_in_id(kind, gen_cases.CASES / file, tmp_path / file,
+                                      revision), file
         # queue7's traffic, also in the stress folder, reads no ID
         if name.split("/")[-1] != "queue7":
             assert id_read_entries(tmp_path / f"{name}.apb.hex")
@@ -738,3 +743,120 @@
             access[3] = 0
     with pytest.raises(AssertionError, match="floor bit 1 stuck at 0 in every block"):
         gen_cases.check_floor_bits(PARAMS, traffic, accesses)
+
+
+# -----------------------------------------------------------------------------
+# Revision 0x03: STATUS.floor_reject
+# -----------------------------------------------------------------------------
+
+REJECT_CASES = [(name, builder) for name, builder in gen_cases.CASE_LIST
+                if name.startswith("reject/")]
+FLOOR_REJECT = gen_cases.FLOOR_REJECT
+
+
+def rejects(model, energy, floor, threshold=0x5000, metric=18225):
+    """STATUS.floor_reject after one position of a clean word, from a clear bit."""
+    model.status = 0
+    model._position(0, 100, [(metric, energy, 0, 0)] * PARAMS.phases, threshold, False, floor)
+    return bool(model.status & FLOOR_REJECT)
+
+
+def test_floor_reject_rule():
+    # Set by E > 0 that meets the threshold under the floor: revision 0x01
+    # detects such a position and revision 0x02 does not
+    model = Model(PARAMS)
+    energy = gen_cases.level_energy(PARAMS)
+    assert detects(model, energy, 0) and not detects(model, energy, energy + 1)
+    assert rejects(model, energy, energy + 1)
+    assert not rejects(model, energy, energy)
+    assert not rejects(model, energy, 0)
+    # energy 0 meets threshold 0 under any floor above 0, and does not set it
+    assert not rejects(model, 0, energy, threshold=0, metric=0)
+    assert rejects(model, 1, 2, threshold=0, metric=0)
+    # a position under the floor that fails the threshold does not set it
+    assert not rejects(model, energy, energy + 1, threshold=0xFFFF)
+    # revision 0x02 has no bit 5; without the floor rule nothing is rejected
+    assert not rejects(Model(PARAMS, revision=2), energy, energy + 1)
+    assert not rejects(Model(PARAMS, detect_needs_floor=False), energy, energy + 1)
+
+
+def test_floor_reject_write_one_to_clear():
+    # W1C: 0 and 0x1F leave bit 5, a 1 in bit 5 clears it alone
+    model = Model(PARAMS)
+    model.status = FLOOR_REJECT | 0x01
+    model.write(0x010, 0)
+    model.write(0x010, 0x1E)
+    assert model.read(0x010) == FLOOR_REJECT | 0x01
+    model.write(0x010, FLOOR_REJECT)
+    assert model.read(0x010) == 0x01
+
+
+def reject_reads(builder, model):
+    """The case's accesses with the data of its reads from the model."""
+    traffic, accesses, notes = builder(PARAMS)
+    _, reads = gen_cases.reject_run(PARAMS, traffic, gen_cases.model_timed(accesses, notes), model)
+    return reads
+
+
+@pytest.mark.parametrize("name,builder", REJECT_CASES)
+def test_reject_cases_differ_from_revision_2(name, builder):
+    # The STATUS reads that expect bit 5 read 0 at revision 0x02; every other
+    # read, report and counter is the same
+    at_3 = reject_reads(builder, gen_cases.PositionLog(PARAMS))
+    at_2 = reject_reads(builder, gen_cases.PositionLog(PARAMS, revision=2))
+    differ = [index for index, (a, b) in enumerate(zip(at_3, at_2)) if a != b]
+    assert differ
+    assert all(at_3[index][2] == gen_cases.STATUS
+               and at_3[index][3] ^ at_2[index][3] == FLOOR_REJECT for index in differ)
+
+
+@pytest.mark.parametrize("name,builder", REJECT_CASES)
+def test_reject_cases_written_at_revision_3(name, builder, tmp_path):
+    # Whatever --revision gives, the reject cases expect bit 5
+    gen_cases.generate(name, builder, PARAMS, tmp_path, revision=2)
+    for kind in ("samples", "apb", "reports", "counters"):
+        file = f"{name}.{kind}.hex"
+        assert filecmp.cmp(tmp_path / file, gen_cases.CASES / file, shallow=False), file
+
+
+def test_reject_last_catches_a_held_event():
+    # An event held after the last position (design review, R15-1) reads
+    # 0x20 after the tail's write of 1: the case's last two reads differ
+    builder = gen_cases.case_reject_last
+    good = gen_cases.status_values(reject_reads(builder, gen_cases.PositionLog(PARAMS)))
+    held = gen_cases.status_values(reject_reads(builder,
+                                                gen_cases.PositionLog(PARAMS, reject_holds=True)))
+    assert good[-2:] == [0, 0] and held[-2:] == [FLOOR_REJECT, FLOOR_REJECT]
+    assert good[:-2] == held[:-2]
+
+
+def test_reject_last_check_fails_without_clear():
+    # The generator's check fails when the tail's write of 1 is left out
+    traffic, accesses, _ = gen_cases.case_reject_last(PARAMS)
+    last = max(index for index, access in enumerate(accesses)
+               if access[1] == WRITE and access[2] == gen_cases.STATUS)
+    accesses[last][3] = 0
+    with pytest.raises(AssertionError):
+        gen_cases.check_reject_last(PARAMS, traffic, accesses)
+
+
+def test_reject_floors_check_fails_on_floor_over_least():
+    # Segment B at E_min + 1 instead of E_min rejects: its read gives 0x20
+    traffic, accesses, _ = gen_cases.case_reject_floors(PARAMS)
+    number = gen_cases.REJECT_PATTERN_CARRIER[1]
+    floors = [access for access in accesses if access[1] == WRITE
+              and access[2] == profile_address(number, gen_cases.PROFILE_FLOOR) and access[0]]
+    least = floors[0][3]
+    floors[0][3] = least + 1
+    with pytest.raises(AssertionError):
+        gen_cases.check_reject_floors(PARAMS, traffic, accesses, least)
+
+
+@pytest.mark.parametrize("name,builder", FLOOR_CASES)
+def test_floor_cases_same_at_revision_3(name, builder, tmp_path):
+    # The floor cases read neither ID nor STATUS: revision 0x03 writes them
+    # byte for byte as the files of floor/
+    gen_cases.generate(name, builder, PARAMS, tmp_path, revision=3)
+    for kind in ("samples", "apb", "reports", "counters"):
+        file = f"{name}.{kind}.hex"
+        assert filecmp.cmp(tmp_path / file, gen_cases.CASES / file, shallow=False), file
