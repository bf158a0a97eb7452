--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -163,6 +163,8 @@
     else begin
       if (responses[0] !== header) fail($sformatf("%s: response header %h, expected %h", name, responses[0], header));
       if (responses[1] !== data) fail($sformatf("%s: read data %h, expected %h", name, responses[1], data));
+      if (header == 32'h2000_0001 && responses[1][9] !== 1'b0)  // REG_READ of STATUS
+        fail($sformatf("%s: STATUS bit 9 (results_current) is %b after the reset, expected 0", name, responses[1][9]));
       if (responses[0] === header && responses[1] === data) $display("%s: %h %h", name, responses[0], responses[1]);
     end
     responses.delete();
