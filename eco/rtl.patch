--- a/rtl/config_engine.sv
+++ b/rtl/config_engine.sv
@@ -60,7 +60,7 @@
 
   // REVISION
   revision_id #(
-    .VERSION (8'h02)
+    .VERSION (8'h03)
   ) u_revision (
     .version (revision)
   );
@@ -355,6 +355,27 @@
     end
   end
 
+  // RESULTS OF THE CAPTURE HELD
+  // A search has been accepted since the last accepted CAPTURE_ARM. Set one edge after the
+  // search is accepted, which is the edge at which search_done falls, so the table's results
+  // belong to the capture in the banks when this and search_done are both 1.
+  logic search_since_arm;
+  logic results_current;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      search_since_arm <= 1'b0;
+    end
+    else if (arm) begin
+      search_since_arm <= 1'b0;
+    end
+    else if (search_start) begin
+      search_since_arm <= 1'b1;
+    end
+  end
+
+  assign results_current = search_since_arm & search_done;
+
   // TABLE REQUEST
   logic        table_low_clock;
   logic        table_high_clock;
@@ -430,7 +451,8 @@
 
   assign status_value = {search_trial_index,
                          search_best_index,
-                         7'd0,
+                         6'd0,
+                         results_current,
                          setting_pending,
                          search_no_clean,
                          search_done,
