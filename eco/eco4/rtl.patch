--- a/rtl/uwd_cfg.sv
+++ b/rtl/uwd_cfg.sv
@@ -76,7 +76,7 @@
   localparam logic [2:0] P_MASK1     = 3'd6;
   localparam logic [2:0] P_FLOOR     = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h03, 8'(UWD_WIN)};
+  localparam logic [31:0] ID_VALUE = {16'h5557, 8'h07, 8'(UWD_WIN)};
 
   // ---------------------------------------------------------------- handshake
   logic request;
@@ -517,7 +517,8 @@
   // Held from the access until the next one, for the APB side to sample.
   // The gate opens on the access alone: the data change only at the edge
   // that performs an access, while the request is pending and before the
-  // acknowledge rises.
+  // acknowledge rises. No reset: an acknowledge already in the pclk
+  // synchroniser survives rst_n, and its read must still return this value.
   logic rdata_clk;
 
   uwd_clkgate u_rdata_gate (
@@ -527,12 +528,8 @@
     .gated_clk   (rdata_clk)
   );
 
-  always_ff @(posedge rdata_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      xfer_rdata <= '0;
-    end else begin
-      xfer_rdata <= read_value;
-    end
+  always_ff @(posedge rdata_clk) begin
+    xfer_rdata <= read_value;
   end
 
 endmodule
