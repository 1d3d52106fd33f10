--- a/tb/hutia_uwd_floor_tb.sv
+++ b/tb/hutia_uwd_floor_tb.sv
@@ -26,7 +26,7 @@
 
   import uwd_pkg::*;
 
-  localparam logic [31:0] ID_VALUE     = {16'h5557, 8'h03, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE     = {16'h5557, 8'h07, 8'(UWD_WIN)};
   localparam logic [31:0] FLOOR_MASK   = (32'h1 << ENERGY_W) - 32'h1;
   localparam real         PCLK_PERIOD  = 20.008;
   localparam real         SAMPLE_LEAD  = 0.2;
