--- a/tb/hutia_uwd_tb.sv
+++ b/tb/hutia_uwd_tb.sv
@@ -25,8 +25,8 @@
   localparam logic [11:0] ADDR_POSITIONS    = 12'h038;
   localparam logic [11:0] ADDR_QUEUE_PEAK   = 12'h03C;
   localparam logic [11:0] ADDR_PROFILES     = 12'h100;
-  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h02, 8'(UWD_WIN)};
-  localparam logic [31:0] STATUS_MASK       = 32'h1F;
+  localparam logic [31:0] ID_VALUE          = {16'h5557, 8'h03, 8'(UWD_WIN)};
+  localparam logic [31:0] STATUS_MASK       = 32'h3F;
   // Registers of the reset sweeps, with every bit defined: PROFILE_SEL,
   // CARRIER_EN and PROF1_THRESHOLD
   localparam logic [11:0] SWEEP_ADDRESS [3] = '{12'h00C, 12'h008, 12'h124};
