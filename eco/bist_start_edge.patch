diff --git a/rtl/nnt_bist.sv b/rtl/nnt_bist.sv
index b90bcbf..f18668b 100644
--- a/rtl/nnt_bist.sv
+++ b/rtl/nnt_bist.sv
@@ -62,8 +62,11 @@ module nnt_bist (
   logic        mismatch_next;
 
   // Detect a rising start; one that comes during a run is ignored
+  // The synchronizer and the last value reset high, so a start needs bist_start to be seen low after the
+  // core reset ends. A level held high through the reset is not an edge.
   nnt_sync #(
-    .WIDTH(1)
+    .WIDTH      (1),
+    .RESET_VALUE(1'b1)
   ) u_start_sync (
     .clk  (clk),
     .rst_n(rst_n),
@@ -73,7 +76,7 @@ module nnt_bist (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      start_seen <= 1'b0;
+      start_seen <= 1'b1;
     end else begin
       start_seen <= start_synced;
     end
