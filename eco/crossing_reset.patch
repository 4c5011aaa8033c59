--- a/rtl/top/control_crossing.sv
+++ b/rtl/top/control_crossing.sv
@@ -76,9 +76,12 @@
 
     assign take = request_synced != acknowledge;
 
+    // In reset the acknowledge follows the synchronized request, so that a
+    // request which the fabric side already counts as answered is never
+    // taken again while the fabric side reloads its hold register.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
-            acknowledge     <= 1'b0;
+            acknowledge     <= request_synced;
             core_iterations <= ITERATIONS_RESET;
         end else if (take) begin
             acknowledge     <= !acknowledge;
--- a/rtl/top/status_crossing.sv
+++ b/rtl/top/status_crossing.sv
@@ -84,9 +84,12 @@
 
     assign take = request_synced != acknowledge;
 
+    // In reset the acknowledge follows the synchronized request, so that a
+    // request which the core side already counts as answered is never taken
+    // again while the core side reloads its hold register.
     always_ff @(posedge hclk) begin
         if (!hresetn) begin
-            acknowledge <= 1'b0;
+            acknowledge <= request_synced;
         end else if (take) begin
             acknowledge <= !acknowledge;
         end
