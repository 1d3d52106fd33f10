--- a/rtl/uwd_peak.sv
+++ b/rtl/uwd_peak.sv
@@ -281,14 +281,13 @@
         end
       end
 
-      // Event of a live position that meets the threshold with 0 < E < floor,
-      // on clk: the stage's gated clock would hold a 1 after the last position
-      always_ff @(posedge clk or negedge rst_n) begin
+      // Broken copy: the event flop on the stage's gated clock, without the
+      // live flag and the carrier enable (design review, R15-1)
+      always_ff @(posedge stage_clk or negedge rst_n) begin
         if (!rst_n) begin
           reject_3 <= 1'b0;
         end else begin
-          reject_3 <= stage_live[2] & carrier_enable[stage[2].carrier]
-                    & (stage[2].energy != '0)
+          reject_3 <= (stage[2].energy != '0)
                     & (stage[2].energy < floor_2)
                     & ({stage[2].metric, THR_SHIFT'(0)} >= (METRIC_W + THR_SHIFT)'(product));
         end
