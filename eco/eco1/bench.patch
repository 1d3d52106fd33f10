--- a/tb/hutia_uwd_tb.sv	2026-12-25 05:05:02.299423651 +0000
+++ b/tb/hutia_uwd_tb.sv	2026-12-25 05:05:16.118540174 +0000
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_POSITIONS    = 12'h038;
   localparam logic [11:0] ADDR_QUEUE_PEAK   = 12'h03C;
   localparam logic [11:0] ADDR_PROFILES     = 12'h100;
-  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h01, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h02, 8'(UWD_WIN)};
   localparam logic [31:0] STATUS_MASK       = 32'h1F;
   // Registers of the reset sweeps, with every bit defined: PROFILE_SEL,
   // CARRIER_EN and PROF1_THRESHOLD
@@ -861,8 +861,8 @@
 
   // Undefined addresses end at once with apb_pslverr and leave the registers
   task automatic check_undefined();
-    logic [11:0] holes [7] = '{12'h01C, 12'h040, 12'h0FC, 12'h11C, 12'h17C, 12'h180, 12'hFFC};
-    for (int i = 0; i < 7; i++) begin
+    logic [11:0] holes [5] = '{12'h01C, 12'h040, 12'h0FC, 12'h180, 12'hFFC};
+    for (int i = 0; i < 5; i++) begin
       apb_expect_error(1'b0, holes[i], "undefined address");
       apb_expect_error(1'b1, holes[i], "undefined address");
     end
