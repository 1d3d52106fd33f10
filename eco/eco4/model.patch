--- a/model/uwd_model.py
+++ b/model/uwd_model.py
@@ -240,8 +240,9 @@
 # PROFp_FLOOR, revision 0x02: the last word of each profile
 PROFILE_FLOOR = 0x1C
 
-# ID[15:8]; revision 0x02 adds the energy floor, 0x03 STATUS.floor_reject
-REVISION = 0x03
+# ID[15:8]; revision 0x02 adds the energy floor, 0x03 STATUS.floor_reject,
+# 0x07 keeps the read data through rst_n (0x04 to 0x06 are not used)
+REVISION = 0x07
 
 COUNTER_NAMES = ["samples_dropped", "overrun_positions", "queue_overflows", "reports_sent",
                  "reports_dropped", "blocks_skipped", "positions"]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -585,7 +585,8 @@
     # PROFp_FLOOR at 0x11C + 0x20 p: ENERGY_W bits, reset 0, the bits above
     # read 0; ID[15:8] is the revision
     model = Model(PARAMS)
-    assert model.read(0x000) == 0x5557_0300 | PARAMS.win
+    assert model.read(0x000) == 0x5557_0700 | PARAMS.win
+    assert Model(PARAMS, revision=3).read(0x000) == 0x5557_0300 | PARAMS.win
     assert Model(PARAMS, revision=2).read(0x000) == 0x5557_0200 | PARAMS.win
     assert Model(PARAMS, revision=1).read(0x000) == 0x5557_0100 | PARAMS.win
     for number in range(PARAMS.profiles):
@@ -703,11 +704,11 @@
                 if not name.startswith(("floor/", "reject/"))]
 
 
-@pytest.mark.parametrize("revision", [2, 3])
+@pytest.mark.parametrize("revision", [2, 3, 7])
 def test_revision_2_changes_only_id(tmp_path, revision):
     # With every floor at 0 and no access to PROFp_FLOOR, the cases of
-    # release 1.2 give the same files at revisions 0x02 and 0x03 but for the
-    # ID reads: STATUS.floor_reject never sets at floor 0
+    # release 1.2 give the same files at revisions 0x02, 0x03 and 0x07 but
+    # for the ID reads: STATUS.floor_reject never sets at floor 0
     for name, builder in LOCKED_CASES:
         gen_cases.generate(name, builder, PARAMS, tmp_path, revision=revision)
         for kind in ("samples", "apb", "reports", "counters"):
