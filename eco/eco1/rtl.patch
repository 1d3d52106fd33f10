diff -ru a/rtl/hutia_uwd.sv b/rtl/hutia_uwd.sv
--- a/rtl/hutia_uwd.sv	2026-12-25 04:53:20.216935440 +0000
+++ b/rtl/hutia_uwd.sv	2026-12-25 04:53:20.368307262 +0000
@@ -75,6 +75,7 @@
   logic [UWD_PROFILES-1:0][THRESH_W-1:0]  profile_threshold;
   logic [UWD_PROFILES-1:0][2*UWD_WIN-1:0] profile_sym;
   logic [UWD_PROFILES-1:0][UWD_WIN-1:0]   profile_mask;
+  logic [UWD_PROFILES-1:0][ENERGY_W-1:0]  profile_floor;
   logic                                   preset_strobe;
   logic [UWD_CARRIERS-1:0]                preset_carriers;
   logic [SYM_W-1:0]                       preset_value;
@@ -130,6 +131,7 @@
     .profile_threshold (profile_threshold),
     .profile_sym       (profile_sym),
     .profile_mask      (profile_mask),
+    .profile_floor     (profile_floor),
     .preset_strobe     (preset_strobe),
     .preset_carriers   (preset_carriers),
     .preset_value      (preset_value),
@@ -226,6 +228,7 @@
   logic [CARRIER_W-1:0] ctx_carrier;
   logic [SYM_W-1:0]     ctx_symbol;
   logic [THRESH_W-1:0]  ctx_threshold;
+  logic [ENERGY_W-1:0]  ctx_floor;
   logic                 ctx_not_following;
   logic                 prof_bpsk;
   logic [2*UWD_WIN-1:0] prof_sym;
@@ -243,6 +246,7 @@
     .profile_threshold  (profile_threshold),
     .profile_sym        (profile_sym),
     .profile_mask       (profile_mask),
+    .profile_floor      (profile_floor),
     .write_valid        (write_valid),
     .write_first        (write_first),
     .write_carrier      (write_carrier),
@@ -257,6 +261,7 @@
     .ctx_carrier        (ctx_carrier),
     .ctx_symbol         (ctx_symbol),
     .ctx_threshold      (ctx_threshold),
+    .ctx_floor          (ctx_floor),
     .ctx_not_following  (ctx_not_following),
     .prof_bpsk          (prof_bpsk),
     .prof_sym           (prof_sym),
@@ -276,6 +281,7 @@
   logic [CARRIER_W-1:0] land_carrier;
   logic [SYM_W-1:0]     land_symbol;
   logic [THRESH_W-1:0]  land_threshold;
+  logic [ENERGY_W-1:0]  land_floor;
 
   uwd_context u_context (
     .clk                 (clk),
@@ -289,6 +295,7 @@
     .read_carrier        (ctx_carrier),
     .read_symbol         (ctx_symbol),
     .read_threshold      (ctx_threshold),
+    .read_floor          (ctx_floor),
     .read_not_following  (ctx_not_following),
     .tile_valid          (tile_in_valid),
     .tile_first          (tile_in_first),
@@ -299,7 +306,8 @@
     .land_not_following  (land_not_following),
     .land_carrier        (land_carrier),
     .land_symbol         (land_symbol),
-    .land_threshold      (land_threshold)
+    .land_threshold      (land_threshold),
+    .land_floor          (land_floor)
   );
 
   // ---------------------------------------------------------------- tiles
@@ -417,6 +425,7 @@
     .land_carrier       (land_carrier),
     .land_symbol        (land_symbol),
     .land_threshold     (land_threshold),
+    .land_floor         (land_floor),
     .report_valid       (report_valid),
     .report_carrier     (report_carrier),
     .report_phase       (report_phase),
diff -ru a/rtl/uwd_apb.sv b/rtl/uwd_apb.sv
--- a/rtl/uwd_apb.sv	2026-12-25 04:53:20.217012585 +0000
+++ b/rtl/uwd_apb.sv	2026-12-25 04:53:20.359481336 +0000
@@ -74,9 +74,10 @@
   logic       defined;
 
   assign word    = apb_paddr[11:2];
+  // Revision 0x02: every word of each profile is defined, PROFp_FLOOR included
   assign defined = (word < 10'd7)
                  | ((word >= 10'd8) & (word < 10'd16))
-                 | ((word[9:5] == 5'd2) & (word[2:0] != 3'd7));
+                 | (word[9:5] == 5'd2);
 
   // ---------------------------------------------------------------- transfer
   typedef enum logic [1:0] {
diff -ru a/rtl/uwd_cfg.sv b/rtl/uwd_cfg.sv
--- a/rtl/uwd_cfg.sv	2026-12-25 04:53:20.217050265 +0000
+++ b/rtl/uwd_cfg.sv	2026-12-25 04:53:20.361893701 +0000
@@ -26,6 +26,7 @@
   output logic [UWD_PROFILES-1:0][THRESH_W-1:0]    profile_threshold,
   output logic [UWD_PROFILES-1:0][2*UWD_WIN-1:0]   profile_sym,
   output logic [UWD_PROFILES-1:0][UWD_WIN-1:0]     profile_mask,
+  output logic [UWD_PROFILES-1:0][ENERGY_W-1:0]    profile_floor,
   output logic                                     preset_strobe,
   output logic [UWD_CARRIERS-1:0]                  preset_carriers,
   output logic [SYM_W-1:0]                         preset_value,
@@ -72,8 +73,9 @@
   localparam logic [2:0] P_SYM2      = 3'd4;
   localparam logic [2:0] P_MASK0     = 3'd5;
   localparam logic [2:0] P_MASK1     = 3'd6;
+  localparam logic [2:0] P_FLOOR     = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h01, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h02, 8'(UWD_WIN)};
 
   // ---------------------------------------------------------------- handshake
   logic request;
@@ -220,6 +222,8 @@
     logic [THRESH_W-1:0] threshold;
     logic [2*W-1:0]      sym;
     logic [W-1:0]        mask;
+    logic                floor_clk;
+    logic [ENERGY_W-1:0] floor;
 
     assign selected = write & (xfer_address[9:5] == A_PROFILES) & (xfer_address[4:3] == 2'(p));
 
@@ -255,6 +259,22 @@
       end
     end
 
+    // The energy floor has a gate of its own, enabled by the write to its word
+    uwd_clkgate u_floor_gate (
+      .clk         (clk),
+      .enable      (selected & (xfer_address[2:0] == P_FLOOR)),
+      .test_enable (scan_en),
+      .gated_clk   (floor_clk)
+    );
+
+    always_ff @(posedge floor_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        floor <= '0;
+      end else begin
+        floor <= xfer_wdata[ENERGY_W-1:0];
+      end
+    end
+
     // Symbol words SYM0 to SYM2, mask words MASK0 and MASK1; bits beyond
     // 2W and W are not stored
     for (genvar j = 0; j < 3; j++) begin : g_sym
@@ -312,6 +332,7 @@
     assign profile_threshold[p] = threshold;
     assign profile_sym[p]       = sym;
     assign profile_mask[p]      = mask;
+    assign profile_floor[p]     = floor;
   end
 
   // ---------------------------------------------------------------- counters
@@ -467,6 +488,7 @@
         P_SYM2:      read_value = 32'(96'(profile_sym[xfer_address[4:3]]) >> 64);
         P_MASK0:     read_value = 32'(profile_mask[xfer_address[4:3]]);
         P_MASK1:     read_value = 32'(64'(profile_mask[xfer_address[4:3]]) >> 32);
+        P_FLOOR:     read_value = 32'(profile_floor[xfer_address[4:3]]);
         default:     read_value = '0;
       endcase
     end else begin
diff -ru a/rtl/uwd_context.sv b/rtl/uwd_context.sv
--- a/rtl/uwd_context.sv	2026-12-25 04:53:20.217134754 +0000
+++ b/rtl/uwd_context.sv	2026-12-25 04:53:20.364141257 +0000
@@ -18,6 +18,7 @@
   input  logic [CARRIER_W-1:0]      read_carrier,
   input  logic [SYM_W-1:0]          read_symbol,
   input  logic [THRESH_W-1:0]       read_threshold,
+  input  logic [ENERGY_W-1:0]       read_floor,
   input  logic                      read_not_following,
 
   // tile inputs, aligned with the read word
@@ -34,7 +35,8 @@
   output logic                      land_not_following,
   output logic [CARRIER_W-1:0]      land_carrier,
   output logic [SYM_W-1:0]          land_symbol,
-  output logic [THRESH_W-1:0]       land_threshold
+  output logic [THRESH_W-1:0]       land_threshold,
+  output logic [ENERGY_W-1:0]       land_floor
 );
 
   // Read issue to read word register: SRAM command, bank register, select
@@ -51,6 +53,7 @@
   logic [THRESH_W-1:0]  slot_threshold     [2];
   logic                 slot_not_following [2];
   logic [SYM_W-1:0]     slot_symbol        [2];
+  logic [ENERGY_W-1:0]  slot_floor         [2];
   logic                 current_slot;
   logic                 block_start;
 
@@ -97,6 +100,27 @@
     assign slot_threshold[b]     = threshold_value;
     assign slot_not_following[b] = not_following_value;
     assign slot_symbol[b]        = symbol_value;
+
+    // The block's energy floor, on a gate of its own enabled as the slot's
+    logic                floor_clk;
+    logic [ENERGY_W-1:0] floor_value;
+
+    uwd_clkgate u_slot_floor_gate (
+      .clk         (clk),
+      .enable      (block_start & (current_slot != 1'(b))),
+      .test_enable (scan_en),
+      .gated_clk   (floor_clk)
+    );
+
+    always_ff @(posedge floor_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        floor_value <= '0;
+      end else begin
+        floor_value <= read_floor;
+      end
+    end
+
+    assign slot_floor[b] = floor_value;
   end
 
   // ---------------------------------------------------------------- stages
@@ -180,5 +204,6 @@
   assign land_carrier       = slot_carrier[slot[LAND_STAGE]];
   assign land_symbol        = position_symbol;
   assign land_threshold     = slot_threshold[slot[LAND_STAGE]];
+  assign land_floor         = slot_floor[slot[LAND_STAGE]];
 
 endmodule
diff -ru a/rtl/uwd_peak.sv b/rtl/uwd_peak.sv
--- a/rtl/uwd_peak.sv	2026-12-25 04:53:20.217235092 +0000
+++ b/rtl/uwd_peak.sv	2026-12-25 04:53:20.365417091 +0000
@@ -24,6 +24,7 @@
   input  logic [CARRIER_W-1:0]                  land_carrier,
   input  logic [SYM_W-1:0]                      land_symbol,
   input  logic [THRESH_W-1:0]                   land_threshold,
+  input  logic [ENERGY_W-1:0]                   land_floor,
 
   // report of a closed run
   output logic                                  report_valid,
@@ -137,6 +138,8 @@
   logic [PRODUCT_W-LOW_W-1:0]      product_high_2;
   logic [PRODUCT_W-1:0]            product;
   logic                            detect_3;
+  logic [ENERGY_W-1:0]             floor_1;
+  logic [ENERGY_W-1:0]             floor_2;
 
   // ---------------------------------------------------------------- stage 1: best phase
   logic [PHASE_W-1:0]  best_phase;
@@ -217,6 +220,38 @@
       end
     end
 
+    // The block's energy floor beside stages 1 and 2, each on a gate of its
+    // own enabled as the stage's, so that the floor compare at stage 3 reads
+    // stage[2].energy, off the partial products' inputs
+    if (k == 1 || k == 2) begin : g_floor
+      logic floor_clk;
+
+      uwd_clkgate u_floor_gate (
+        .clk         (clk),
+        .enable      (stage_live[k-1]),
+        .test_enable (scan_en),
+        .gated_clk   (floor_clk)
+      );
+
+      if (k == 1) begin : g_first
+        always_ff @(posedge floor_clk or negedge rst_n) begin
+          if (!rst_n) begin
+            floor_1 <= '0;
+          end else begin
+            floor_1 <= land_floor;
+          end
+        end
+      end else begin : g_second
+        always_ff @(posedge floor_clk or negedge rst_n) begin
+          if (!rst_n) begin
+            floor_2 <= '0;
+          end else begin
+            floor_2 <= floor_1;
+          end
+        end
+      end
+    end
+
     // Two partial products, then their sum: one multiplier does not fit a cycle
     if (k == 2) begin : g_partial
       always_ff @(posedge stage_clk or negedge rst_n) begin
@@ -230,7 +265,7 @@
       end
     end
 
-    // Silence (energy 0) never detects
+    // Silence (energy 0) never detects, nor energy under the block's floor
     if (k == 3) begin : g_detect
       assign product = {product_high_2, LOW_W'(0)} + PRODUCT_W'(product_low_2);
 
@@ -239,6 +274,7 @@
           detect_3 <= 1'b0;
         end else begin
           detect_3 <= (stage[2].energy != '0)
+                    & (stage[2].energy >= floor_2)
                     & ({stage[2].metric, THR_SHIFT'(0)} >= (METRIC_W + THR_SHIFT)'(product));
         end
       end
diff -ru a/rtl/uwd_sched.sv b/rtl/uwd_sched.sv
--- a/rtl/uwd_sched.sv	2026-12-25 04:53:20.217468600 +0000
+++ b/rtl/uwd_sched.sv	2026-12-25 04:53:20.362935405 +0000
@@ -18,6 +18,7 @@
   input  logic [UWD_PROFILES-1:0][THRESH_W-1:0]    profile_threshold,
   input  logic [UWD_PROFILES-1:0][2*UWD_WIN-1:0]   profile_sym,
   input  logic [UWD_PROFILES-1:0][UWD_WIN-1:0]     profile_mask,
+  input  logic [UWD_PROFILES-1:0][ENERGY_W-1:0]    profile_floor,
 
   // commits from the write register
   input  logic                                     write_valid,
@@ -40,6 +41,7 @@
   output logic [CARRIER_W-1:0]                     ctx_carrier,
   output logic [SYM_W-1:0]                         ctx_symbol,
   output logic [THRESH_W-1:0]                      ctx_threshold,
+  output logic [ENERGY_W-1:0]                      ctx_floor,
   output logic                                     ctx_not_following,
 
   // profile of the current block, to the tiles
@@ -372,6 +374,26 @@
     end
   end
 
+  // The block's energy floor, taken with its threshold. It has a gate of its
+  // own, enabled as the block gate is.
+  logic [ENERGY_W-1:0] block_floor;
+  logic                block_floor_clk;
+
+  uwd_clkgate u_block_floor_gate (
+    .clk         (clk),
+    .enable      (act_start),
+    .test_enable (scan_en),
+    .gated_clk   (block_floor_clk)
+  );
+
+  always_ff @(posedge block_floor_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_floor <= '0;
+    end else begin
+      block_floor <= profile_floor[act_profile];
+    end
+  end
+
   // ---------------------------------------------------------------- reads
   // The read state loads at a block start and at each read, and holds
   // between blocks behind its gate. A disabled carrier's block stops at once.
@@ -410,6 +432,7 @@
   assign ctx_carrier        = read_carrier;
   assign ctx_symbol         = read_symbol - SYM_W'(W - 1);
   assign ctx_threshold      = block_threshold;
+  assign ctx_floor          = block_floor;
   assign ctx_not_following  = block_not_following;
 
   // ---------------------------------------------------------------- events
