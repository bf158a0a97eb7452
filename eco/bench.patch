--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=packets",
       "+test=interlocks",
       "+test=phases",
-      "+test=readback"
+      "+test=readback",
+      "+test=noclean"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/porphyry_tb_pkg.sv
+++ b/tb/porphyry_tb_pkg.sv
@@ -22,7 +22,7 @@
   localparam int REG_ID            = 0;
   localparam int REG_STATUS        = 1;
   localparam int REG_SEARCH_CYCLES = 2;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0108;  // version 1, P = 8
+  localparam logic [31:0] ID_VALUE = 32'h5046_0208;  // version 2, P = 8
 
   // STATUS REGISTER FIELDS
   localparam int STATUS_ARMED    = 0;
--- a/tb/porphyry_tb_bench.sv
+++ b/tb/porphyry_tb_bench.sv
@@ -256,19 +256,54 @@
     longint       set_rises;
     longint       set_rise_cycle;
     longint       settings_done;
+    logic [66:0]  set_output;          // set_lane and set_data at the last edge
+    bit           set_output_held;     // since a search without a clean trial ended
+    longint       set_output_checks;
 
     task automatic monitor_settings();
+      logic [66:0] value;
+      bit          rose;
       forever begin
         @(posedge vif.core_clk);
         if (checks_on && vif.core_sync === 1'b1) begin
-          if (set_stalled && (vif.set_valid !== 1'b1 || {vif.set_lane, vif.set_data} !== set_stalled_value))
+          value = {vif.set_lane, vif.set_data};
+          rose = vif.set_valid === 1'b1 && !set_seen;
+          if (set_stalled) set_output_checks++;
+          if (set_stalled && (vif.set_valid !== 1'b1 || value !== set_stalled_value))
             error($sformatf("setting %h lane %0d not held while set_ready was 0 (valid %b, data %h, lane %0d)",
                             set_stalled_value[63:0], set_stalled_value[66:64], vif.set_valid, vif.set_data,
                             vif.set_lane));
-          if (vif.set_valid === 1'b1 && !set_seen) begin
+          if (rose) begin
             set_rises++;
             set_rise_cycle = vif.core_cycle;
           end
+
+          // Search end
+          if (search_running && !search_ended && (rose || value !== set_output)) begin
+            search_ended = 1'b1;
+            search_end_cycle = vif.core_cycle;
+            if (value !== search_output)
+              error($sformatf("set_data %h set_lane %0d at the end of the search, expected %h lane %0d", vif.set_data,
+                              vif.set_lane, search_output[63:0], search_output[66:64]));
+            if (search_no_clean && rose)
+              error($sformatf("setting %h lane %0d offered after a search without a clean trial", vif.set_data,
+                              vif.set_lane));
+            if (!search_no_clean && !rose)
+              error($sformatf("set_data %h set_lane %0d loaded at the end of the search without set_valid",
+                              vif.set_data, vif.set_lane));
+            set_output_held = search_no_clean;
+          end
+          else begin
+            if (rose)
+              error($sformatf("setting %h lane %0d offered with no search ending", vif.set_data, vif.set_lane));
+            if (set_output_held) begin
+              set_output_checks++;
+              if (value !== set_output)
+                error($sformatf("set_data %h set_lane %0d changed to %h lane %0d with no search ending",
+                                set_output[63:0], set_output[66:64], vif.set_data, vif.set_lane));
+            end
+          end
+
           if (vif.set_valid === 1'b1 && vif.set_ready === 1'b1) begin
             if (set_expect_data.size() == 0) begin
               error($sformatf("unexpected setting %h lane %0d", vif.set_data, vif.set_lane));
@@ -283,12 +318,14 @@
             settings_done++;
           end
           set_stalled = vif.set_valid === 1'b1 && vif.set_ready !== 1'b1;
-          set_stalled_value = {vif.set_lane, vif.set_data};
+          set_stalled_value = value;
           set_seen = vif.set_valid === 1'b1 && vif.set_ready !== 1'b1;
+          set_output = value;
         end
         else begin
           set_stalled = 1'b0;
           set_seen = 1'b0;
+          set_output_held = 1'b0;
         end
         vif.set_ready <= set_pattern.next();
       end
@@ -370,6 +407,10 @@
     int           search_ticket;
     longint       search_rises;
     longint       search_measured;
+    logic [66:0]  search_output;     // set_lane and set_data that the search ends with
+    bit           search_visible;    // they differ from the outputs before it
+    bit           search_ended;
+    longint       search_end_cycle;
 
     function automatic int count_lines(string path);
       int    fd;
@@ -832,20 +873,33 @@
         fields_reset = 1'b0;
         cycles_known = 1'b0;
         search_rises = set_rises;
-        set_expect_data.push_back(trial_value[best]);
-        set_expect_lane.push_back(capture_lane[2:0]);
+        search_output = {capture_lane[2:0], trial_value[best]};
+        search_visible = search_output !== {vif.set_lane, vif.set_data};
+        search_ended = 1'b0;
+        if (!search_no_clean) begin
+          set_expect_data.push_back(trial_value[best]);
+          set_expect_lane.push_back(capture_lane[2:0]);
+        end
       end
     endtask
 
+    // A search without a clean trial shows its end only by new values on
+    // set_data or set_lane
     task automatic wait_search_end();
       int waited;
       waited = 0;
-      while (set_rises == search_rises) begin
+      if (search_no_clean && !search_visible)
+        fatal("bench: a search without a clean trial ends with the outputs it started with");
+      while (!search_ended) begin
         @(posedge vif.core_clk);
         if (++waited > 2600 * search_n + 5000) fatal($sformatf("search of %0d trials never finished", search_n));
       end
       while (!take_cycle.exists(search_ticket)) @(posedge vif.core_clk);
-      search_measured = set_rise_cycle - take_cycle[search_ticket];
+      search_measured = search_end_cycle - take_cycle[search_ticket];
+      search_finished();
+    endtask
+
+    function automatic void search_finished();
       search_running = 1'b0;
       search_done = 1'b1;
       search_trial_index = search_n - 1;
@@ -853,7 +907,7 @@
         result_old[t] = result_new[t];
         result_old_known[t] = result_new_known[t];
       end
-    endtask
+    endfunction
 
     // Checks everything a finished search leaves behind
     task automatic check_search();
@@ -866,11 +920,11 @@
       // only while cfg_out_ready stays high.
       if (value[23:0] > search_measured ||
           (out_pattern.mode == READY_ALWAYS && value[23:0] + 40 < search_measured))
-        error($sformatf("SEARCH_CYCLES %0d, the bench saw %0d cycles from SEARCH_START to set_valid",
+        error($sformatf("SEARCH_CYCLES %0d, the bench saw %0d cycles from SEARCH_START to the search end",
                         value[23:0], search_measured));
       cycles_value = value[23:0];
       cycles_known = 1'b1;
-      $display("search of %0d trials: %0d cycles to set_valid, SEARCH_CYCLES %0d", search_n, search_measured,
+      $display("search of %0d trials: %0d cycles to its end, SEARCH_CYCLES %0d", search_n, search_measured,
                value[23:0]);
     endtask
 
@@ -887,7 +941,7 @@
     task automatic full_search(int count);
       search_begin(count);
       wait_search_end();
-      if (set_pattern.mode == READY_ALWAYS) pending_state = 0;
+      if (search_no_clean || set_pattern.mode == READY_ALWAYS) pending_state = 0;
       else if (set_pattern.mode == READY_NEVER) pending_state = 1;
       else pending_state = -1;
       check_search();
@@ -1052,6 +1106,8 @@
       set_rises = 0;
       set_rise_cycle = 0;
       settings_done = 0;
+      set_output_held = 1'b0;
+      set_output_checks = 0;
       lane_hold = 1'b0;
       lane_idle_flags = 1'b1;
       lane_stream_sent = 0;
@@ -1066,6 +1122,9 @@
       search_best = 0;
       search_trial_index = 0;
       search_n = 0;
+      search_ended = 1'b0;
+      search_visible = 1'b0;
+      search_end_cycle = 0;
       fields_reset = 1'b1;
       cycles_known = 1'b0;
       cycles_value = '0;
@@ -1101,6 +1160,7 @@
         "interlocks": test_interlocks();
         "phases":     test_phases();
         "readback":   test_readback();
+        "noclean":    test_noclean();
         default:      error($sformatf("unknown test %s", test_name));
       endcase
       wait_idle();
@@ -1175,6 +1235,173 @@
       run_case("decoder", 1);
     endtask
 
+    // Search A has an uncorrectable codeword in every trial and search B has
+    // a clean trial, so A sends no setting and B starts as soon as A ends.
+    // Each search ends with another word or lane than the one before it, so
+    // its end shows on set_data or set_lane. Of the decoder case's trials, 9,
+    // 12 and 2 have one uncorrectable codeword each, and 14 is clean.
+    task automatic test_noclean();
+      int             order[4];
+      logic [63:0]    words[$];
+      logic [31:0]    expected;
+      logic [31:0]    mask;
+      longint         length;
+      longint         last_write;
+      longint         rises;
+      longint         checks;
+      logic [31:0]    status;
+      int             status_ticket;
+      int             start_ticket;
+      response_record record;
+      watchdog_ns = 120000.0;
+      in_gap_percent = 0;
+      bring_up();
+      load_case("decoder");
+      order = '{9, 12, 2, 14};
+      foreach (order[i]) begin
+        if ((result_uncorrectable(case_results[order[i]]) == 0) != (i == 3))
+          fatal($sformatf("case decoder: trial %0d no longer fits this test (%h)", order[i], case_results[order[i]]));
+        words.push_back(case_trials[order[i]]);
+      end
+      use_case_stream();
+      capture(1, 20, 1'b1);
+      write_trials(0, words);
+      wait_idle();
+
+      // Search A once with set_ready high, for its length, then a search of
+      // one uncorrectable trial. SEARCH_START reaches an idle parser in both
+      // runs of A, so that they start alike.
+      full_search(3);
+      length = search_measured;
+      full_search(1);
+      capture(4, 20, 1'b1);
+      wait_idle();
+
+      // Search A again. The STATUS header is on cfg_in in the first cycle
+      // after the last result is written, and SEARCH_START follows once the
+      // monitor has seen the new outputs.
+      set_pattern.set_mode(READY_NEVER);
+      rises = set_rises;
+      search_begin(3);
+      wait_idle();
+      last_write = take_cycle[search_ticket] + length;
+      while (vif.core_cycle < last_write - 1) @(negedge vif.core_clk);
+      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), "STATUS in the first cycle after search A",
+              status_ticket, EXPECT_HEADER);
+      @(negedge vif.core_clk);
+      @(negedge vif.core_clk);
+      if (!search_ended || search_end_cycle != last_write)
+        error($sformatf("search A ended in cycle %0d (seen %0d), its first run in cycle %0d", search_end_cycle,
+                        search_ended, last_write));
+      checks = set_output_checks;
+      search_finished();
+      pending_state = 0;
+      predict_status_register(expected, mask);
+      search_begin(4);
+      start_ticket = search_ticket;
+      wait_ticket(status_ticket, record);
+      if (take_cycle[status_ticket] != last_write)
+        error($sformatf("bench: STATUS taken in cycle %0d, search A ended in cycle %0d", take_cycle[status_ticket],
+                        last_write));
+      status = record.data.size() == 1 ? record.data[0] : 'x;
+      if ((status & mask) !== (expected & mask))
+        error($sformatf("STATUS %h in the first cycle after search A, expected %h", status, expected));
+      wait_ticket(start_ticket, record);
+      $display("search A ended in cycle %0d, STATUS %h, search B taken in cycle %0d", last_write, status,
+               take_cycle[start_ticket]);
+
+      // Search B holds its setting until set_ready rises, and no other
+      // search starts meanwhile
+      wait_search_end();
+      pending_state = 1;
+      check_search();
+      wait_idle();
+      search_begin(1);
+      cycles(20);
+      if (set_rises != rises + 1)
+        error($sformatf("%0d settings offered since search A began, only search B's expected", set_rises - rises));
+      set_pattern.set_mode(READY_ALWAYS);
+      wait_settings();
+      pending_state = 0;
+      $display("set_data and set_lane checked in %0d cycles from the end of search A to the transfer",
+               set_output_checks - checks);
+      expect_status("STATUS after the setting of search B was taken");
+      reset_at_last_write();
+    endtask
+
+    // Core reset around the last result write of a one-trial search. The
+    // length comes from the same search run whole, and the trial alternates
+    // between two clean ones, so that result entry 0 shows whether it was
+    // written.
+    task automatic reset_at_last_write();
+      int             order[2];
+      logic [63:0]    result[2];
+      longint         length[2];
+      int             offsets[5];
+      logic [63:0]    words[$];
+      logic [63:0]    entry;
+      logic [63:0]    value;
+      string          outcome;
+      int             pick;
+      int             ticket;
+      longint         last_write;
+      longint         rises;
+      longint         taken;
+      response_record record;
+      order = '{14, 0};
+      for (int i = 0; i < 2; i++) begin
+        words.delete();
+        words.push_back(case_trials[order[i]]);
+        write_trials(0, words);
+        wait_idle();
+        full_search(1);
+        length[i] = search_measured;
+        result[i] = result_with_index(case_results[order[i]], 0);
+      end
+      entry = result[1];
+
+      // At offset 0 the synchronized reset is asserted in the write cycle.
+      // Lower offsets stop the search before it, and at 2 the setting is
+      // taken at the second edge after the port falls.
+      offsets = '{0, -1, 1, -2, 2};
+      foreach (offsets[k]) begin
+        pick = entry === result[0];
+        words.delete();
+        words.push_back(case_trials[order[pick]]);
+        write_trials(0, words);
+        if (capture_state != CAPTURE_COMPLETE) capture(k, 20, 1'b1);
+        wait_idle();
+        rises = set_rises;
+        taken = settings_done;
+        search_begin(1);
+        wait_idle();
+        last_write = take_cycle[search_ticket] + length[pick];
+        while (vif.core_cycle < last_write - 4 + offsets[k]) @(negedge vif.core_clk);
+        core_reset_assert(make_header(OP_REG_READ, 0, offsets[k] == 1 ? REG_ID : REG_STATUS));
+        if (vif.core_cycle != last_write - 1 + offsets[k])
+          error($sformatf("bench: synchronized reset from cycle %0d, planned %0d", vif.core_cycle,
+                          last_write - 1 + offsets[k]));
+        core_reset_release(make_header(OP_REG_READ, 0, offsets[k] == 1 ? REG_ID : REG_STATUS));
+        if (offsets[k] == 1) expect_status("STATUS after a core reset at the last result write");
+        command(make_header(OP_RESULT_READ, 0, 0), none_payload(), "result entry 0 after a core reset", ticket,
+                EXPECT_HEADER);
+        wait_ticket(ticket, record);
+        value = record.data.size() == 2 ? {record.data[1], record.data[0]} : 'x;
+        if (value !== (offsets[k] >= 0 ? result[pick] : entry))
+          error($sformatf("result entry 0 is %h after a core reset at offset %0d, before %h, search result %h", value,
+                          offsets[k], entry, result[pick]));
+        if (set_rises - rises != (offsets[k] == 2) || settings_done - taken != (offsets[k] == 2))
+          error($sformatf("%0d settings offered and %0d taken after a core reset at offset %0d", set_rises - rises,
+                          settings_done - taken, offsets[k]));
+        outcome = value === entry ? "kept" : "written";
+        $display("core reset at offset %0d from the last result write: entry 0 %s, %0d settings", offsets[k],
+                 outcome, settings_done - taken);
+        entry = value;
+        result_old[0] = value;
+        result_new[0] = value;
+      end
+    endtask
+
     // Arms first_lane, streams part of a random capture, then re-arms for
     // second_lane and captures a new random stream whole. With partial below
     // zero the first capture is cancelled before any flagged word.
