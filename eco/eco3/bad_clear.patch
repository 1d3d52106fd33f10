--- a/rtl/uwd_cfg.sv
+++ b/rtl/uwd_cfg.sv
@@ -207,7 +207,8 @@
     if (!rst_n) begin
       status <= '0;
     end else if (write && (xfer_address == A_STATUS)) begin
-      status <= (status & ~xfer_wdata[5:0]) | status_set;
+      // Broken copy: the clear wins over a new event
+      status <= (status | status_set) & ~xfer_wdata[5:0];
     end else begin
       status <= status | status_set;
     end
