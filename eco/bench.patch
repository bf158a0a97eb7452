--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=interlocks",
       "+test=phases",
       "+test=readback",
-      "+test=noclean"
+      "+test=noclean +then=results"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/porphyry_tb_bench.sv
+++ b/tb/porphyry_tb_bench.sv
@@ -165,6 +165,12 @@
             error($sformatf("%s: %0d data words, expected %0d", expected.label, length, expected.data.size()));
             return;
           end
+          if (length == 1 && expected.header[31:28] == OP_REG_READ && expected.header[15:0] == REG_STATUS &&
+              expected.mask[0][STATUS_CURRENT] && record.data[0][STATUS_CURRENT] !== expected.data[0][STATUS_CURRENT]) begin
+            error($sformatf("%s: STATUS bit 9 (results_current) is %b, expected %b (STATUS %h)", expected.label,
+                            record.data[0][STATUS_CURRENT], expected.data[0][STATUS_CURRENT], record.data[0]));
+            expected.mask[0][STATUS_CURRENT] = 1'b0;
+          end
           shown = 0;
           for (int i = 0; i < length; i++) begin
             if ((record.data[i] & expected.mask[i]) !== (expected.data[i] & expected.mask[i])) begin
@@ -396,6 +402,7 @@
     int           capture_lane;
     bit           search_running;
     bit           search_done;
+    bit           results_current;   // STATUS bit 9
     bit           search_no_clean;
     int           search_best;
     int           search_trial_index;
@@ -524,6 +531,7 @@
       value[STATUS_DONE] = search_done;
       value[STATUS_NO_CLEAN] = search_no_clean;
       value[STATUS_PENDING] = pending_state == 1;
+      value[STATUS_CURRENT] = results_current;
       value[23:16] = search_best[7:0];
       value[31:24] = search_trial_index[7:0];
       if (!search_done && !fields_reset) begin
@@ -620,6 +628,7 @@
             capture_state = CAPTURE_ARMED;
             capture_lane = address;
             bank_known = 1'b0;
+            results_current = 1'b0;
           end
           default: ;
         endcase
@@ -813,6 +822,9 @@
       polls = 0;
       forever begin
         read_register(REG_STATUS, value);
+        if (value[STATUS_CURRENT] !== 1'b0)
+          error($sformatf("STATUS %h after a CAPTURE_ARM: STATUS bit 9 (results_current) is %b, expected 0", value,
+                          value[STATUS_CURRENT]));
         if (value[1:0] == 2'b10) break;
         if (value[1:0] != 2'b01)
           error($sformatf("STATUS %h while a capture is armed: armed and complete bits %b", value, value[1:0]));
@@ -870,6 +882,7 @@
         for (int t = 0; t < count; t++) if (result_uncorrectable(result_new[t]) == 0) search_no_clean = 1'b0;
         search_running = 1'b1;
         search_done = 1'b0;
+        results_current = 1'b0;
         fields_reset = 1'b0;
         cycles_known = 1'b0;
         search_rises = set_rises;
@@ -902,6 +915,7 @@
     function automatic void search_finished();
       search_running = 1'b0;
       search_done = 1'b1;
+      results_current = 1'b1;
       search_trial_index = search_n - 1;
       for (int t = 0; t < search_n; t++) begin
         result_old[t] = result_new[t];
@@ -971,6 +985,8 @@
       vif.set_ready = 1'b1;
     endtask
 
+    int reset_ticket;                  // of the command taken at the release
+
     // Releases the core reset with held_header on cfg_in, which the block must
     // take at the third edge and answer from the reset state.
     task automatic core_reset_release(logic [31:0] held_header);
@@ -983,6 +999,7 @@
       capture_lane = 0;
       search_running = 1'b0;
       search_done = 1'b0;
+      results_current = 1'b0;
       search_no_clean = 1'b0;
       search_best = 0;
       search_trial_index = 0;
@@ -1003,6 +1020,7 @@
         expected.mask.push_back(mask);
       end
       expected.ticket = next_ticket++;
+      reset_ticket = expected.ticket;
       expect_q.push_back(expected);
       vif.core_rst_n = 1'b1;
       @(posedge vif.core_clk);
@@ -1118,10 +1136,12 @@
       capture_lane = 0;
       search_running = 1'b0;
       search_done = 1'b0;
+      results_current = 1'b0;
       search_no_clean = 1'b0;
       search_best = 0;
       search_trial_index = 0;
       search_n = 0;
+      results_checks = 0;
       search_ended = 1'b0;
       search_visible = 1'b0;
       search_end_cycle = 0;
@@ -1161,10 +1181,22 @@
         "phases":     test_phases();
         "readback":   test_readback();
         "noclean":    test_noclean();
+        "results":    test_results();
         default:      error($sformatf("unknown test %s", test_name));
       endcase
       wait_idle();
       wait_settings();
+
+      // The bench takes twelve runs at most, so ECO 2's run follows ECO 1's in one simulation,
+      // from a new power-up.
+      if ($value$plusargs("then=%s", test_name)) begin
+        case (test_name)
+          "results": test_results();
+          default:   error($sformatf("unknown test %s after another", test_name));
+        endcase
+        wait_idle();
+        wait_settings();
+      end
       finish_bench();
     endtask
 
@@ -1304,6 +1336,10 @@
         error($sformatf("bench: STATUS taken in cycle %0d, search A ended in cycle %0d", take_cycle[status_ticket],
                         last_write));
       status = record.data.size() == 1 ? record.data[0] : 'x;
+      if (status[STATUS_CURRENT] !== expected[STATUS_CURRENT])
+        error($sformatf("STATUS bit 9 (results_current) is %b in the first cycle after search A, expected %b",
+                        status[STATUS_CURRENT], expected[STATUS_CURRENT]));
+      mask[STATUS_CURRENT] = 1'b0;
       if ((status & mask) !== (expected & mask))
         error($sformatf("STATUS %h in the first cycle after search A, expected %h", status, expected));
       wait_ticket(start_ticket, record);
@@ -1688,6 +1724,9 @@
         if (value[STATUS_BUSY]) begin
           if (value[1:0] !== 2'b10 || value[4:2] !== 3'd4 || value[STATUS_DONE] !== 1'b0)
             error($sformatf("STATUS %h during the search", value));
+          if (value[STATUS_CURRENT] !== 1'b0)
+            error($sformatf("STATUS %h during the search: STATUS bit 9 (results_current) is %b, expected 0", value,
+                            value[STATUS_CURRENT]));
           if (int'(value[31:24]) < last_index || int'(value[31:24]) >= case_n)
             error($sformatf("trial_index %0d during a search of %0d trials, %0d before", value[31:24], case_n,
                             last_index));
@@ -1696,6 +1735,10 @@
         else if (value[STATUS_DONE] !== 1'b1) begin
           error($sformatf("STATUS %h: neither busy nor done after SEARCH_START", value));
         end
+        else if (value[STATUS_CURRENT] !== 1'b1) begin
+          error($sformatf("STATUS %h after the search: STATUS bit 9 (results_current) is %b, expected 1 after a refused arm",
+                          value, value[STATUS_CURRENT]));
+        end
         polls++;
       end
       wait_search_end();
@@ -2045,6 +2088,310 @@
       wait_idle();
     endtask
 
+    // RESULTS CURRENT
+    int results_checks;
+
+    function automatic logic [31:0] status_word(response_record record);
+      return record.data.size() == 1 ? record.data[0] : 'x;
+    endfunction
+
+    // Bit 9 by name against the value the test expects, the other bits against the model
+    function automatic void check_current(string name, logic [31:0] value, bit expected);
+      logic [31:0] predicted;
+      logic [31:0] mask;
+      results_checks++;
+      if (value[STATUS_CURRENT] !== expected)
+        error($sformatf("%s: STATUS bit 9 (results_current) is %b, expected %b (STATUS %h)", name,
+                        value[STATUS_CURRENT], expected, value));
+      if (results_current != expected)
+        error($sformatf("bench: %s expects STATUS bit 9 at %b, the model holds %b", name, expected, results_current));
+      predict_status_register(predicted, mask);
+      mask[STATUS_CURRENT] = 1'b0;
+      if ((value & mask) !== (predicted & mask))
+        error($sformatf("%s: STATUS %h, expected %h under mask %h", name, value, predicted, mask));
+      $display("%s: STATUS %h, bit 9 is %b", name, value, value[STATUS_CURRENT]);
+    endfunction
+
+    task automatic current_now(string name, bit expected);
+      int             ticket;
+      response_record record;
+      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
+      wait_ticket(ticket, record);
+      check_current(name, status_word(record), expected);
+    endtask
+
+    // STATUS whose header is taken in the cycle after the header of the previous command
+    task automatic current_behind(string name, int previous, bit expected);
+      int             ticket;
+      response_record record;
+      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
+      wait_ticket(ticket, record);
+      if (take_cycle[ticket] != take_cycle[previous] + 1)
+        error($sformatf("bench: %s taken %0d cycles after the command before it", name,
+                        take_cycle[ticket] - take_cycle[previous]));
+      check_current(name, status_word(record), expected);
+    endtask
+
+    // STATUS timed against the end of the running search, which takes length cycles from its
+    // header to the edge at which the monitor sees the new outputs (the edge after the last
+    // result write). A header taken four cycles before that edge is queued in the cycle whose end
+    // writes the last result, one taken three cycles before in the first cycle after the write.
+    task automatic current_at_search_end(string name, longint length, bit after_write);
+      int             ticket;
+      longint         planned;
+      longint         end_cycle;
+      response_record record;
+      wait_idle();
+      end_cycle = take_cycle[search_ticket] + length;
+      planned = end_cycle - (after_write ? 3 : 4);
+      while (vif.core_cycle < planned - 1) @(negedge vif.core_clk);
+      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
+      wait_ticket(ticket, record);
+      if (take_cycle[ticket] != planned)
+        error($sformatf("bench: %s taken in cycle %0d, planned %0d", name, take_cycle[ticket], planned));
+      if (!after_write) check_current(name, status_word(record), 1'b0);
+      wait_search_end();
+      if (search_end_cycle != end_cycle)
+        error($sformatf("bench: search ended in cycle %0d, planned %0d for %s", search_end_cycle, end_cycle, name));
+
+      // The setting of a clean search is taken at the edge after the write, so this read sees it
+      if (after_write) begin
+        pending_state = search_no_clean ? 0 : 1;
+        check_current(name, status_word(record), 1'b1);
+      end
+      pending_state = 0;
+      check_search();
+      wait_settings();
+    endtask
+
+    function automatic string entries_problem(logic [31:0] words[$], logic [63:0] entries[$], int first);
+      logic [63:0] value;
+      if (words.size() != 2 * entries.size())
+        return $sformatf("%0d data words, expected %0d", words.size(), 2 * entries.size());
+      foreach (entries[i]) begin
+        value = {words[2*i + 1], words[2*i]};
+        if (value !== entries[i]) return $sformatf("entry %0d is %h, expected %h", first + i, value, entries[i]);
+      end
+      return "";
+    endfunction
+
+    // Table or capture read checked word for word against the model
+    task automatic read_checked(logic [3:0] opcode, int first, int count);
+      logic [63:0]    entries[$];
+      logic [31:0]    wrong[$];
+      string          name;
+      string          problem;
+      int             ticket;
+      response_record record;
+      for (int i = 0; i < count; i++) begin
+        case (opcode)
+          OP_RESULT_READ: begin
+            if (!result_new_known[first + i]) fatal($sformatf("bench: result entry %0d is not known", first + i));
+            entries.push_back(result_new[first + i]);
+          end
+          OP_TRIAL_READ: begin
+            if (!trial_known[first + i]) fatal($sformatf("bench: trial entry %0d is not known", first + i));
+            entries.push_back(trial_value[first + i]);
+          end
+          default: begin
+            if (!bank_known) fatal("bench: the capture is not known");
+            entries.push_back(slice_value(first + i));
+          end
+        endcase
+      end
+      case (opcode)
+        OP_RESULT_READ: name = "RESULT_READ";
+        OP_TRIAL_READ:  name = "TRIAL_READ";
+        default:        name = "CAPTURE_READ";
+      endcase
+      name = $sformatf("%s %0d+%0d while STATUS bit 9 is 1", name, first, count);
+      command(make_header(opcode, count - 1, first), none_payload(), name, ticket, EXPECT_HEADER);
+      wait_ticket(ticket, record);
+      problem = entries_problem(record.data, entries, first);
+      if (problem != "") error($sformatf("%s: %s", name, problem));
+
+      // The compare must see a single wrong bit, here bit 41 of the first entry
+      wrong = record.data;
+      if (wrong.size() > 1) wrong[1][9] = ~wrong[1][9];
+      if (entries_problem(wrong, entries, first) == "")
+        error($sformatf("bench: %s: a wrong bit 41 in entry %0d is not seen", name, first));
+    endtask
+
+    // Every event of STATUS bit 9 (results_current), on the decoder case. Searches of two trials
+    // take the same number of cycles each time, so reads can be timed against their end.
+    task automatic test_results();
+      logic [63:0]    words[$];
+      logic [63:0]    payload[$];
+      logic [63:0]    result_probe;
+      logic [63:0]    value;
+      longint         length;
+      longint         length_probe;
+      longint         last_write;
+      longint         rises;
+      longint         base;
+      int             ticket;
+      int             status_ticket;
+      int             starts[3];
+      response_record record;
+      watchdog_ns = 150000.0;
+      in_gap_percent = 0;
+      bring_up();
+      load_case("decoder");
+      current_now("STATUS after power-up", 1'b0);
+
+      // First capture and a search of 12 trials
+      use_case_stream();
+      capture(2, 20, 1'b1);
+      current_now("STATUS after the first capture", 1'b0);
+      load_case_trials();
+      wait_idle();
+      search_begin(12);
+      cycles(2000);
+      current_now("STATUS during the first search", 1'b0);
+      wait_search_end();
+      pending_state = 0;
+      check_search();
+      wait_settings();
+      current_now("STATUS after the first search", 1'b1);
+
+      // Reads from entries and slices 4k + 1
+      starts = '{1, 5, 9};
+      foreach (starts[i]) begin
+        read_checked(OP_RESULT_READ, starts[i], 3);
+        read_checked(OP_TRIAL_READ, starts[i], 3 + i);
+        read_checked(OP_CAPTURE_READ, starts[i], 4 + i);
+      end
+      read_checked(OP_CAPTURE_READ, 4 * ($urandom % 480) + 1, 64);
+      read_checked(OP_CAPTURE_READ, 2041, 7);
+      current_now("STATUS after the reads", 1'b1);
+
+      // Second search on the same capture. The STATUS header right behind SEARCH_START is queued
+      // in the third cycle after the edge at which search_done falls.
+      search_begin(2);
+      current_behind("STATUS right behind an accepted SEARCH_START", search_ticket, 1'b0);
+      cycles(1000);
+      current_now("STATUS during the second search", 1'b0);
+      wait_search_end();
+      pending_state = 0;
+      check_search();
+      wait_settings();
+      length = search_measured;
+      current_now("STATUS after the second search", 1'b1);
+
+      // Third and fourth searches, with STATUS queued in the cycle of the last result write and in
+      // the cycle after it. The fourth has a CAPTURE_ARM refused with BUSY right behind its start.
+      search_begin(2);
+      current_at_search_end("STATUS queued in the cycle that writes the last result", length, 1'b0);
+      search_begin(2);
+      command(make_header(OP_CAPTURE_ARM, 0, 3), none_payload(), "CAPTURE_ARM lane 3 during a search", ticket);
+      current_behind("STATUS right behind a CAPTURE_ARM refused with BUSY", ticket, 1'b0);
+      current_at_search_end("STATUS queued in the first cycle after the last result write", length, 1'b1);
+
+      // Refused commands, with a setting pending
+      set_pattern.set_mode(READY_NEVER);
+      full_search(2);
+      current_now("STATUS with the setting pending", 1'b1);
+      search_begin(2);
+      current_now("STATUS after a SEARCH_START refused with BUSY", 1'b1);
+      send(make_header(OP_CAPTURE_ARM, 0, 9), "CAPTURE_ARM lane 9");
+      current_now("STATUS after a CAPTURE_ARM refused with BAD_HEADER", 1'b1);
+      send(make_header(OP_CAPTURE_ARM, 0, 1, 4'h2), "CAPTURE_ARM with reserved bits");
+      current_now("STATUS after a CAPTURE_ARM with reserved bits", 1'b1);
+      send(make_header(OP_REG_READ, 0, 3), "register 3");
+      current_now("STATUS after a REG_READ refused with BAD_RANGE", 1'b1);
+      for (int i = 0; i < 3; i++) payload.push_back({$urandom, $urandom});
+      command(make_header(OP_TRIAL_WRITE, 2, 254), payload, "TRIAL_WRITE 254 to 256", ticket);
+      current_now("STATUS after a TRIAL_WRITE refused with BAD_RANGE", 1'b1);
+      send(make_header(4'hB, 0, 0), "opcode B");
+      current_now("STATUS after an unknown opcode", 1'b1);
+      set_pattern.set_mode(READY_ALWAYS);
+      wait_settings();
+      pending_state = 0;
+      current_now("STATUS after the setting was taken", 1'b1);
+
+      // Lane reset with the results current. The STATUS sent as it begins is queued while
+      // lane_rst_n and the synchronized lane reset are both low.
+      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), "STATUS during a lane reset", status_ticket,
+              EXPECT_HEADER);
+      lane_reset(6, 1'b0, 0);
+      wait_ticket(status_ticket, record);
+      check_current("STATUS during a lane reset", status_word(record), 1'b1);
+      current_now("first STATUS after a lane reset", 1'b1);
+
+      // Accepted CAPTURE_ARM. The STATUS header right behind it is queued in the fourth cycle
+      // after the edge at which capture_armed rises. A lane reset then cuts the capture, which
+      // completes from the restarted stream.
+      lane_idle_flags = 1'b0;
+      repeat (4) @(posedge vif.lane_clk);
+      command(make_header(OP_CAPTURE_ARM, 0, 5), none_payload(), "CAPTURE_ARM lane 5", ticket);
+      current_behind("STATUS right behind an accepted CAPTURE_ARM", ticket, 1'b0);
+      cycles(48);
+      base = lane_stream_sent;
+      queue_stream(0, 1'b0);
+      while (lane_stream_sent < base + 84) @(posedge vif.lane_clk);
+      lane_reset(6, 1'b1, 20);
+      current_now("first STATUS after a lane reset that cut the capture", 1'b0);
+      wait_lane_drained();
+      wait_capture_complete();
+      lane_idle_flags = 1'b1;
+      current_now("STATUS after the new capture completed", 1'b0);
+      full_search(2);
+      current_now("STATUS after a search on the new capture", 1'b1);
+
+      // Core reset with the results current. The STATUS held on cfg_in is taken at the third edge
+      // after core_rst_n rises and queued in the third cycle after that, the first that a read can
+      // land in after the reset.
+      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
+      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
+      wait_ticket(reset_ticket, record);
+      check_current("first STATUS after a core reset", status_word(record), 1'b0);
+
+      // Core reset at the last result write of a one-trial search of trial 3, run once whole for
+      // its length. The synchronized reset asserts in the cycle whose end writes the result. Entry
+      // 0 holds trial 0's result before it, so the result of trial 3 shows that the write was made.
+      capture(4, 20, 1'b1);
+      words.delete();
+      words.push_back(case_trials[3]);
+      write_trials(0, words);
+      wait_idle();
+      full_search(1);
+      length_probe = search_measured;
+      result_probe = result_new[0];
+      words.delete();
+      words.push_back(case_trials[0]);
+      write_trials(0, words);
+      wait_idle();
+      full_search(1);
+      if (result_new[0] === result_probe) fatal("bench: trials 0 and 3 of the decoder case give one result");
+      current_now("STATUS before the core reset at the last result write", 1'b1);
+      words.delete();
+      words.push_back(case_trials[3]);
+      write_trials(0, words);
+      wait_idle();
+      rises = set_rises;
+      search_begin(1);
+      wait_idle();
+      last_write = take_cycle[search_ticket] + length_probe;
+      while (vif.core_cycle < last_write - 4) @(negedge vif.core_clk);
+      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
+      if (vif.core_cycle != last_write - 1)
+        error($sformatf("bench: synchronized reset from cycle %0d, planned %0d", vif.core_cycle, last_write - 1));
+      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
+      wait_ticket(reset_ticket, record);
+      check_current("first STATUS after a core reset at the last result write", status_word(record), 1'b0);
+      command(make_header(OP_RESULT_READ, 0, 0), none_payload(), "result entry 0 after the core reset", ticket,
+              EXPECT_HEADER);
+      wait_ticket(ticket, record);
+      value = record.data.size() == 2 ? {record.data[1], record.data[0]} : 'x;
+      if (value !== result_probe)
+        error($sformatf("bench: result entry 0 is %h after the core reset, the search writes %h, so the reset missed the write",
+                        value, result_probe));
+      if (set_rises != rises) error("bench: a setting was offered though the core reset met the last result write");
+      result_old[0] = value;
+      result_new[0] = value;
+      $display("test results: %0d named checks of STATUS bit 9", results_checks);
+    endtask
+
     function automatic entry_queue_t none_payload();
       entry_queue_t none;
       return none;
--- a/tb/porphyry_tb_pkg.sv
+++ b/tb/porphyry_tb_pkg.sv
@@ -22,7 +22,11 @@
   localparam int REG_ID            = 0;
   localparam int REG_STATUS        = 1;
   localparam int REG_SEARCH_CYCLES = 2;
-  localparam logic [31:0] ID_VALUE = 32'h5046_0208;  // version 2, P = 8
+  // ID_VERSION 2 lets the bench read release 2.0, so that only its missing STATUS bit 9 fails.
+`ifndef ID_VERSION
+  `define ID_VERSION 3
+`endif
+  localparam logic [31:0] ID_VALUE = {16'h5046, 8'(`ID_VERSION), 8'h08};  // P = 8
 
   // STATUS REGISTER FIELDS
   localparam int STATUS_ARMED    = 0;
@@ -31,6 +35,7 @@
   localparam int STATUS_DONE     = 6;
   localparam int STATUS_NO_CLEAN = 7;
   localparam int STATUS_PENDING  = 8;
+  localparam int STATUS_CURRENT  = 9;
 
   // EXPECTATION KINDS
   localparam int EXPECT_EXACT       = 0;  // header and data under mask
