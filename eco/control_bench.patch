--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -715,6 +715,7 @@
     command(header(OP_SEARCH_START, count - 1, 0), STATUS_OK);
     wait_search_done(value);
     check(value[5] === 1'b0, "status busy after the search");
+    check(value[9] === 1'b1, "status bit 9 (results_current) after the search");
     check(value[7] === no_clean, "status no_clean_trial");
     check(int'(value[23:16]) == best, $sformatf("status best_index %0d, expected %0d", value[23:16], best));
     check(int'(value[31:24]) == count - 1, $sformatf("status trial_index %0d, expected %0d", value[31:24], count - 1));
--- a/tests/unit/control/control_tests.svh
+++ b/tests/unit/control/control_tests.svh
@@ -33,7 +33,7 @@
     logic [31:0] value;
     begin_test("reset values and registers");
     read_register(int'(REG_ID), value);
-    check(value === 32'h5046_0208, $sformatf("ID %h", value));
+    check(value === 32'h5046_0308, $sformatf("ID %h", value));
     read_register(int'(REG_STATUS), value);
     check(value === 32'd0, $sformatf("STATUS after reset %h", value));
     read_register(int'(REG_SEARCH_CYCLES), value);
@@ -66,7 +66,7 @@
     send(header(OP_REG_READ, 0, 0));
     expect_word(response(header(OP_TRIAL_WRITE, 0, 4) | 32'h0001_0000, STATUS_BAD_HEADER), "bad trial write");
     expect_word(response(header(OP_REG_READ, 0, 0), STATUS_OK), "payload parsed as header");
-    expect_word(32'h5046_0208, "ID after bad trial write");
+    expect_word(32'h5046_0308, "ID after bad trial write");
     check_status_fields('1, 32'd0, "status after malformed headers");
     end_test();
   endtask
@@ -78,7 +78,7 @@
     command(header(OP_REG_READ, 0, 16'h0100), STATUS_BAD_RANGE);
     command(header(OP_REG_READ, 0, 16'hFFFF), STATUS_BAD_RANGE);
     read_register(int'(REG_ID), value);
-    check(value === 32'h5046_0208, "ID after range errors");
+    check(value === 32'h5046_0308, "ID after range errors");
     end_test();
   endtask
 
@@ -107,7 +107,7 @@
     end
     write_trials(16'hFFFF, words, STATUS_BAD_RANGE);
     command(header(OP_REG_READ, 0, 0), STATUS_OK);
-    expect_word(32'h5046_0208, "ID after refused writes");
+    expect_word(32'h5046_0308, "ID after refused writes");
     check(saved == trial_mirror, "refused trial write changed the table");
     check_table(OP_TRIAL_READ, 0, 256);
 
@@ -128,7 +128,7 @@
     expect_word(response(header(OP_REG_READ, 0, 1), STATUS_OK), "status header");
     expect_word(32'd0, "status");
     expect_word(response(header(OP_REG_READ, 0, 0), STATUS_OK), "extra word as header");
-    expect_word(32'h5046_0208, "ID");
+    expect_word(32'h5046_0308, "ID");
     send(header(OP_REG_READ, 0, 2));
     send(32'h1234_5678);
     expect_word(response(header(OP_REG_READ, 0, 2), STATUS_OK), "cycles header");
@@ -371,10 +371,14 @@
     replica_hold = 1'b0;
     wait_search_done(value);
     check(value[8] === 1'b1, "setting pending while set_ready is low");
+    check(value[9] === 1'b1, "status bit 9 (results_current) after a search with a refused arm");
     check(set_valid === 1'b1, "set_valid");
     command(header(OP_SEARCH_START, 5, 0), STATUS_BUSY);
     capture_hold = 1'b1;
     command(header(OP_CAPTURE_ARM, 0, 1), STATUS_OK);
+    read_status(value);
+    check(value[9] === 1'b0, "status bit 9 (results_current) after an accepted arm");
+    check(value[6] === 1'b1, "status search_done after an accepted arm");
     command(header(OP_SEARCH_START, 5, 0), STATUS_BUSY);
     set_ready_percent = 50;
     wait_cycles(100);
@@ -499,7 +503,7 @@
     core_reset(4);
     out_ready_percent = 70;
     read_register(int'(REG_ID), value);
-    check(value === 32'h5046_0208, "ID after reset in a response");
+    check(value === 32'h5046_0308, "ID after reset in a response");
 
     // Reset while a word waits on the input.
     in_gap_percent = 0;
@@ -546,12 +550,14 @@
     command(header(OP_SEARCH_START, 9, 0), STATUS_OK);
     wait_search_done(value);
     check(set_valid === 1'b1, "setting pending before the reset");
+    check(value[9] === 1'b1, "status bit 9 (results_current) before the reset");
     core_reset(4);
     set_ready_percent = 50;
     wait_cycles(50);
     check(set_queue.size() == 0, "setting sent after a reset");
     read_status(value);
     check(value === 32'd0, $sformatf("status after reset with a pending setting %h", value));
+    check(value[9] === 1'b0, "status bit 9 (results_current) after a core reset");
     arm_and_capture(2);
     end_test();
   endtask
@@ -645,7 +651,7 @@
             send(head);
             expected.push_back(response(head, STATUS_OK));
             if (head[15:0] == 16'd0) begin
-              expected.push_back(32'h5046_0208);
+              expected.push_back(32'h5046_0308);
             end
             else if (head[15:0] == 16'd1) begin
               expected.push_back(status_now);
