--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -176,7 +176,7 @@
     wait (released);
     repeat (20) @(posedge core_clk);
     send(32'h2000_0000);
-    expect_response("ID", 32'h2000_0000, 32'h5046_0108);
+    expect_response("ID", 32'h2000_0000, 32'h5046_0208);
     send(32'h2000_0001);
     expect_response("STATUS", 32'h2000_0001, 32'h0000_0000);
     wait (checked_cycles >= check_cycles);
