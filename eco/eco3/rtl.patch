--- a/rtl/hutia_uwd.sv
+++ b/rtl/hutia_uwd.sv
@@ -112,6 +112,7 @@
   logic [CARRIER_W:0]   runs_cleared;
   logic                 block_skip;
   logic                 position;
+  logic                 floor_reject;
 
   uwd_cfg u_cfg (
     .clk               (clk),
@@ -144,7 +145,8 @@
     .report_drop       (report_drop),
     .runs_cleared      (runs_cleared),
     .block_skip        (block_skip),
-    .position          (position)
+    .position          (position),
+    .floor_reject      (floor_reject)
   );
 
   // ---------------------------------------------------------------- ingest and queue
@@ -434,7 +436,8 @@
     .report_diff_i      (report_diff_i),
     .report_diff_q      (report_diff_q),
     .position           (position),
-    .runs_cleared       (runs_cleared)
+    .runs_cleared       (runs_cleared),
+    .floor_reject       (floor_reject)
   );
 
   // ---------------------------------------------------------------- offset and reports
--- a/rtl/uwd_cfg.sv
+++ b/rtl/uwd_cfg.sv
@@ -41,7 +41,8 @@
   input  logic                                     report_drop,
   input  logic [CARRIER_W:0]                       runs_cleared,
   input  logic                                     block_skip,
-  input  logic                                     position
+  input  logic                                     position,
+  input  logic                                     floor_reject
 );
 
   localparam int W = UWD_WIN;
@@ -75,7 +76,7 @@
   localparam logic [2:0] P_MASK1     = 3'd6;
   localparam logic [2:0] P_FLOOR     = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h02, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h03, 8'(UWD_WIN)};
 
   // ---------------------------------------------------------------- handshake
   logic request;
@@ -109,8 +110,8 @@
   // hold path: a gate clocks at least 8 flops.
   logic                          enable;
   logic [UWD_CARRIERS-1:0]       carrier_en;
-  logic [4:0]                    status;
-  logic [4:0]                    status_set;
+  logic [5:0]                    status;
+  logic [5:0]                    status_set;
   logic                          carrier_en_clk;
   logic                          profile_sel_clk;
   logic                          preset_value_clk;
@@ -194,18 +195,19 @@
   assign carrier_enable = {UWD_CARRIERS{enable}} & carrier_en;
 
   // ---------------------------------------------------------------- status
-  // Each bit follows every increment of its counter. A new event wins over a
-  // clear in the same cycle.
+  // Bits 0 to 4 follow every increment of their counters, bit 5 every
+  // position that the floor rejects. A new event wins over a clear in the
+  // same cycle.
   logic reports_lost;
 
   assign reports_lost = report_drop | (runs_cleared != '0);
-  assign status_set   = {block_skip, reports_lost, queue_overflow, overrun, sample_drop};
+  assign status_set   = {floor_reject, block_skip, reports_lost, queue_overflow, overrun, sample_drop};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
     end else if (write && (xfer_address == A_STATUS)) begin
-      status <= (status & ~xfer_wdata[4:0]) | status_set;
+      status <= (status & ~xfer_wdata[5:0]) | status_set;
     end else begin
       status <= status | status_set;
     end
--- a/rtl/uwd_peak.sv
+++ b/rtl/uwd_peak.sv
@@ -37,7 +37,8 @@
 
   // events
   output logic                                  position,
-  output logic [CARRIER_W:0]                    runs_cleared
+  output logic [CARRIER_W:0]                    runs_cleared,
+  output logic                                  floor_reject
 );
 
   localparam int W        = UWD_WIN;
@@ -138,6 +139,7 @@
   logic [PRODUCT_W-LOW_W-1:0]      product_high_2;
   logic [PRODUCT_W-1:0]            product;
   logic                            detect_3;
+  logic                            reject_3;
   logic [ENERGY_W-1:0]             floor_1;
   logic [ENERGY_W-1:0]             floor_2;
 
@@ -278,6 +280,21 @@
                     & ({stage[2].metric, THR_SHIFT'(0)} >= (METRIC_W + THR_SHIFT)'(product));
         end
       end
+
+      // Event of a live position that meets the threshold with 0 < E < floor,
+      // on clk: the stage's gated clock would hold a 1 after the last position
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          reject_3 <= 1'b0;
+        end else begin
+          reject_3 <= stage_live[2] & carrier_enable[stage[2].carrier]
+                    & (stage[2].energy != '0)
+                    & (stage[2].energy < floor_2)
+                    & ({stage[2].metric, THR_SHIFT'(0)} >= (METRIC_W + THR_SHIFT)'(product));
+        end
+      end
+
+      assign floor_reject = reject_3;
     end
   end
 
