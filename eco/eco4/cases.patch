--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2059,8 +2059,8 @@
 
 
 # The files under tests/cases are those of release 1.2, whose ID reads
-# revision 0x01; --revision 2 and --revision 3 write the same cases as
-# revisions 0x02 and 0x03 read them
+# revision 0x01; --revision 2, 3 and 7 write the same cases as revisions
+# 0x02, 0x03 and 0x07 read them
 LOCKED_REVISION = 0x01
 
 
@@ -2100,7 +2100,7 @@
     # cases, or all of them, into tests/cases or DIR
     parser = argparse.ArgumentParser(description="Testbench cases from the reference model")
     parser.add_argument("--revision", type=int, default=LOCKED_REVISION,
-                        choices=(LOCKED_REVISION, 0x02, REJECT_REVISION),
+                        choices=(LOCKED_REVISION, 0x02, REJECT_REVISION, 0x07),
                         help="ID[15:8] that the cases' ID reads expect")
     parser.add_argument("--folder", type=Path, default=CASES)
     parser.add_argument("names", nargs="*")
