--- a/tb/hutia_uwd_tb.sv
+++ b/tb/hutia_uwd_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_POSITIONS    = 12'h038;
   localparam logic [11:0] ADDR_QUEUE_PEAK   = 12'h03C;
   localparam logic [11:0] ADDR_PROFILES     = 12'h100;
-  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h03, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h07, 8'(UWD_WIN)};
   localparam logic [31:0] STATUS_MASK       = 32'h3F;
   // Registers of the reset sweeps, with every bit defined: PROFILE_SEL,
   // CARRIER_EN and PROF1_THRESHOLD
