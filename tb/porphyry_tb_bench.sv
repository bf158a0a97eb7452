`timescale 1ns/1ps

package porphyry_tb_bench;
  import porphyry_tb_pkg::*;

  localparam int CAPTURE_NONE     = 0;
  localparam int CAPTURE_ARMED    = 1;
  localparam int CAPTURE_COMPLETE = 2;

  typedef struct packed {
    logic         valid;
    logic         start;
    logic [511:0] data;
  } lane_word_t;

  class porphyry_bench;
    virtual porphyry_tb_if vif;

    // RUN SETTINGS
    string  test_name;
    string  case_root;
    int     seed;
    real    lane_period;
    real    lane_phase;
    real    lane_shift;
    real    watchdog_ns;
    int     errors;
    int     reported;
    bit     checks_on;
    bit     finishing;
    bit     core_was_up;

    // REPORTING
    function automatic void error(string message);
      errors++;
      if (reported < 60 && !finishing) begin
        $display("ERROR at %0t, core cycle %0d: %s", $realtime, vif.core_cycle, message);
        reported++;
      end
    endfunction

    task automatic finish_bench();
      if (finishing) return;
      finishing = 1'b1;
      if (current != null)
        error($sformatf("partial response left: header %h with %0d data words", current.header, current.data.size()));
      $display("test %s: %0d errors, %0d responses, %0d settings, %0d core cycles",
               test_name, errors, responses_done, settings_done, vif.core_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL");
        $fatal(1, "%0d errors", errors);
      end
    endtask

    // The simulation ends with the time step, so the caller is held here
    // until then and prints nothing after the verdict.
    task automatic fatal(string message);
      error(message);
      finish_bench();
      forever @(posedge vif.core_clk);
    endtask

    // RESET CHECKS
    task automatic check_resets();
      forever begin
        @(posedge vif.core_clk);
        if (checks_on) begin
          if (vif.core_sync !== 1'b1) begin
            if (vif.cfg_in_ready !== 1'b0) error($sformatf("cfg_in_ready is %b during core reset", vif.cfg_in_ready));
            if (vif.cfg_out_valid !== 1'b0)
              error($sformatf("cfg_out_valid is %b during core reset", vif.cfg_out_valid));
            if (vif.set_valid !== 1'b0) error($sformatf("set_valid is %b during core reset", vif.set_valid));
          end
          else begin
            if (!core_was_up && vif.cfg_in_ready !== 1'b1)
              error($sformatf("cfg_in_ready is %b at the first edge after the core reset release", vif.cfg_in_ready));
            if (vif.cfg_in_ready !== 1'b0 && vif.cfg_in_ready !== 1'b1) error("cfg_in_ready unknown");
            if (vif.cfg_out_valid !== 1'b0 && vif.cfg_out_valid !== 1'b1) error("cfg_out_valid unknown");
            if (vif.set_valid !== 1'b0 && vif.set_valid !== 1'b1) error("set_valid unknown");
          end
          core_was_up = vif.core_sync === 1'b1;
        end
      end
    endtask

    // HOST INPUT DRIVER
    logic [31:0] in_words[$];
    int          in_tickets[$];
    bit          in_hold;
    int          in_gap_percent;
    int          in_gap_max;
    int          in_gap_left;
    longint      in_taken;
    longint      take_cycle[int];

    task automatic drive_host_input();
      bit taken;
      forever begin
        @(posedge vif.core_clk);
        if (!in_hold) begin
          taken = vif.cfg_in_valid === 1'b1 && vif.cfg_in_ready === 1'b1;
          if (taken) begin
            in_taken++;
            if (in_words.size() > 0) begin
              if (in_tickets[0] >= 0) take_cycle[in_tickets[0]] = vif.core_cycle;
              void'(in_words.pop_front());
              void'(in_tickets.pop_front());
            end
          end
          if (taken || vif.cfg_in_valid !== 1'b1) begin
            if (in_gap_left > 0) begin
              in_gap_left--;
              vif.cfg_in_valid <= 1'b0;
              vif.cfg_in_data <= $urandom;
            end
            else if (in_words.size() > 0) begin
              vif.cfg_in_valid <= 1'b1;
              vif.cfg_in_data <= in_words[0];
              if (($urandom % 100) < in_gap_percent) in_gap_left = 1 + ($urandom % in_gap_max);
            end
            else begin
              vif.cfg_in_valid <= 1'b0;
            end
          end
        end
      end
    endtask

    // RESPONSE MONITOR
    response_expect expect_q[$];
    response_record received[int];
    response_record current;
    int             current_left;
    int             next_ticket;
    longint         responses_done;
    ready_pattern   out_pattern;
    bit             out_stalled;
    logic [31:0]    out_stalled_data;

    // Result entries as the search leaves them, for reads that may meet a write
    logic [63:0] result_old[256];
    logic [63:0] result_new[256];
    bit          result_old_known[256];
    bit          result_new_known[256];
    bit          result_seen_new[256];

    function automatic void check_response(response_expect expected, response_record record);
      int          length;
      int          shown;
      logic [63:0] value;
      int          entry;
      if (record.header !== expected.header) begin
        error($sformatf("%s: response header %h (%s), expected %h (%s)", expected.label, record.header,
                        status_name(record.header[19:16]), expected.header, status_name(expected.header[19:16])));
        return;
      end
      length = record.data.size();
      case (expected.kind)
        EXPECT_EXACT: begin
          if (length != expected.data.size()) begin
            error($sformatf("%s: %0d data words, expected %0d", expected.label, length, expected.data.size()));
            return;
          end
          if (length == 1 && expected.header[31:28] == OP_REG_READ && expected.header[15:0] == REG_STATUS &&
              expected.mask[0][STATUS_CURRENT] && record.data[0][STATUS_CURRENT] !== expected.data[0][STATUS_CURRENT]) begin
            error($sformatf("%s: STATUS bit 9 (results_current) is %b, expected %b (STATUS %h)", expected.label,
                            record.data[0][STATUS_CURRENT], expected.data[0][STATUS_CURRENT], record.data[0]));
            expected.mask[0][STATUS_CURRENT] = 1'b0;
          end
          shown = 0;
          for (int i = 0; i < length; i++) begin
            if ((record.data[i] & expected.mask[i]) !== (expected.data[i] & expected.mask[i])) begin
              if (shown < 4)
                error($sformatf("%s: data word %0d is %h, expected %h under mask %h", expected.label, i,
                                record.data[i], expected.data[i], expected.mask[i]));
              else errors++;
              shown++;
            end
          end
        end
        EXPECT_RESULT_POLL: begin
          for (int i = 0; i < length / 2; i++) begin
            entry = expected.first + i;
            value = {record.data[2*i + 1], record.data[2*i]};
            if (result_new_known[entry] && value === result_new[entry]) begin
              result_seen_new[entry] = 1'b1;
            end
            else if (result_seen_new[entry]) begin
              error($sformatf("%s: result entry %0d is %h after its new value %h was read", expected.label,
                              entry, value, result_new[entry]));
            end
            else if (result_old_known[entry] && value !== result_old[entry]) begin
              if (result_new_known[entry] && result_new[entry] !== result_old[entry])
                error($sformatf("%s: result entry %0d is %h, expected %h or %h", expected.label, entry,
                                value, result_old[entry], result_new[entry]));
              else
                error($sformatf("%s: result entry %0d is %h, expected %h", expected.label, entry, value,
                                result_old[entry]));
            end
          end
        end
        default: ;
      endcase
    endfunction

    function automatic void response_word(logic [31:0] word);
      response_expect expected;
      if (current == null) begin
        current = new;
        current.header = word;
        current_left = response_length(word);
      end
      else begin
        current.data.push_back(word);
        current_left--;
      end
      current.cycle.push_back(vif.core_cycle);
      if (current_left == 0) begin
        if (expect_q.size() == 0) begin
          error($sformatf("unexpected response, header %h (%s)", current.header, status_name(current.header[19:16])));
        end
        else begin
          expected = expect_q.pop_front();
          check_response(expected, current);
          received[expected.ticket] = current;
        end
        responses_done++;
        current = null;
      end
    endfunction

    task automatic monitor_responses();
      forever begin
        @(posedge vif.core_clk);
        if (checks_on && vif.core_sync === 1'b1) begin
          if (out_stalled && (vif.cfg_out_valid !== 1'b1 || vif.cfg_out_data !== out_stalled_data))
            error($sformatf("response word %h not held while cfg_out_ready was 0 (valid %b, data %h)",
                            out_stalled_data, vif.cfg_out_valid, vif.cfg_out_data));
          if (vif.cfg_out_valid === 1'b1 && vif.cfg_out_ready === 1'b1) response_word(vif.cfg_out_data);
          out_stalled = vif.cfg_out_valid === 1'b1 && vif.cfg_out_ready !== 1'b1;
          out_stalled_data = vif.cfg_out_data;
        end
        else begin
          out_stalled = 1'b0;
          current = null;
        end
        vif.cfg_out_ready <= out_pattern.next();
      end
    endtask

    // SETTING MONITOR
    logic [63:0]  set_expect_data[$];
    logic [2:0]   set_expect_lane[$];
    ready_pattern set_pattern;
    bit           set_stalled;
    logic [66:0]  set_stalled_value;
    bit           set_seen;
    longint       set_rises;
    longint       set_rise_cycle;
    longint       settings_done;
    logic [66:0]  set_output;          // set_lane and set_data at the last edge
    bit           set_output_held;     // since a search without a clean trial ended
    longint       set_output_checks;

    task automatic monitor_settings();
      logic [66:0] value;
      bit          rose;
      forever begin
        @(posedge vif.core_clk);
        if (checks_on && vif.core_sync === 1'b1) begin
          value = {vif.set_lane, vif.set_data};
          rose = vif.set_valid === 1'b1 && !set_seen;
          if (set_stalled) set_output_checks++;
          if (set_stalled && (vif.set_valid !== 1'b1 || value !== set_stalled_value))
            error($sformatf("setting %h lane %0d not held while set_ready was 0 (valid %b, data %h, lane %0d)",
                            set_stalled_value[63:0], set_stalled_value[66:64], vif.set_valid, vif.set_data,
                            vif.set_lane));
          if (rose) begin
            set_rises++;
            set_rise_cycle = vif.core_cycle;
          end

          // Search end
          if (search_running && !search_ended && (rose || value !== set_output)) begin
            search_ended = 1'b1;
            search_end_cycle = vif.core_cycle;
            if (value !== search_output)
              error($sformatf("set_data %h set_lane %0d at the end of the search, expected %h lane %0d", vif.set_data,
                              vif.set_lane, search_output[63:0], search_output[66:64]));
            if (search_no_clean && rose)
              error($sformatf("setting %h lane %0d offered after a search without a clean trial", vif.set_data,
                              vif.set_lane));
            if (!search_no_clean && !rose)
              error($sformatf("set_data %h set_lane %0d loaded at the end of the search without set_valid",
                              vif.set_data, vif.set_lane));
            set_output_held = search_no_clean;
          end
          else begin
            if (rose)
              error($sformatf("setting %h lane %0d offered with no search ending", vif.set_data, vif.set_lane));
            if (set_output_held) begin
              set_output_checks++;
              if (value !== set_output)
                error($sformatf("set_data %h set_lane %0d changed to %h lane %0d with no search ending",
                                set_output[63:0], set_output[66:64], vif.set_data, vif.set_lane));
            end
          end

          if (vif.set_valid === 1'b1 && vif.set_ready === 1'b1) begin
            if (set_expect_data.size() == 0) begin
              error($sformatf("unexpected setting %h lane %0d", vif.set_data, vif.set_lane));
            end
            else begin
              if (vif.set_data !== set_expect_data[0] || vif.set_lane !== set_expect_lane[0])
                error($sformatf("setting %h lane %0d, expected %h lane %0d", vif.set_data, vif.set_lane,
                                set_expect_data[0], set_expect_lane[0]));
              void'(set_expect_data.pop_front());
              void'(set_expect_lane.pop_front());
            end
            settings_done++;
          end
          set_stalled = vif.set_valid === 1'b1 && vif.set_ready !== 1'b1;
          set_stalled_value = value;
          set_seen = vif.set_valid === 1'b1 && vif.set_ready !== 1'b1;
          set_output = value;
        end
        else begin
          set_stalled = 1'b0;
          set_seen = 1'b0;
          set_output_held = 1'b0;
        end
        vif.set_ready <= set_pattern.next();
      end
    endtask

    // LANE STREAM DRIVER
    lane_word_t lane_q[$];
    bit         lane_hold;
    bit         lane_idle_flags;
    longint     lane_stream_sent;

    function automatic logic [511:0] random_word();
      logic [511:0] word;
      for (int i = 0; i < 16; i++) word[32*i +: 32] = $urandom;
      return word;
    endfunction

    task automatic drive_lane();
      lane_word_t word;
      forever begin
        @(posedge vif.lane_clk);
        if (!lane_hold) begin
          if (lane_q.size() > 0) begin
            word = lane_q.pop_front();
            if (word.valid) lane_stream_sent++;
          end
          else begin
            word.valid = $urandom % 2;
            word.start = lane_idle_flags ? $urandom % 2 : 1'b0;
            word.data = random_word();
          end
          vif.cap_valid <= word.valid;
          vif.cap_start <= word.start;
          vif.cap_data <= word.data;
        end
      end
    endtask

    // SCAN INPUTS
    task automatic drive_scan();
      forever begin
        @(posedge vif.core_clk);
        if (($urandom % 512) == 0) vif.scan_in <= $urandom;
      end
    endtask

    // CASE DATA
    logic [511:0] case_capture[256];
    logic [511:0] case_lead[4];
    logic [63:0]  case_trials[256];
    logic [63:0]  case_results[256];
    logic [63:0]  case_expected[4];
    int           case_n;
    int           case_best;
    bit           case_no_clean;
    string        case_name;

    // Stream for the next capture
    logic [511:0] stream_words[256];
    logic [511:0] stream_lead[4];

    // MODEL OF THE BLOCK STATE
    logic [63:0]  trial_value[256];
    bit           trial_known[256];
    logic [511:0] bank_words[256];
    bit           bank_known;
    int           capture_state;
    int           capture_lane;
    bit           search_running;
    bit           search_done;
    bit           results_current;   // STATUS bit 9
    bit           search_no_clean;
    int           search_best;
    int           search_trial_index;
    int           search_n;
    bit           fields_reset;
    bit           cycles_known;
    logic [23:0]  cycles_value;
    int           pending_state;     // 0, 1, or -1 when it depends on set_ready
    int           search_ticket;
    longint       search_rises;
    longint       search_measured;
    logic [66:0]  search_output;     // set_lane and set_data that the search ends with
    bit           search_visible;    // they differ from the outputs before it
    bit           search_ended;
    longint       search_end_cycle;

    function automatic int count_lines(string path);
      int    fd;
      int    lines;
      string line;
      fd = $fopen(path, "r");
      if (fd == 0) return -1;
      lines = 0;
      while ($fgets(line, fd) > 0) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if (line.len() < 8) continue;
        lines++;
      end
      $fclose(fd);
      return lines;
    endfunction

    task automatic load_case(string name);
      string       directory;
      int          lines;
      int          best;
      bit          no_clean;
      string       problem;
      directory = {case_root, "/", name, "/"};
      case_name = name;
      foreach (case_expected[i]) case_expected[i] = '0;
      lines = count_lines({directory, "expected.hex"});
      if (lines != 4) fatal($sformatf("case %s: expected.hex has %0d entries, not 4", name, lines));
      $readmemh({directory, "expected.hex"}, case_expected);
      case_n = int'(case_expected[0]);
      case_best = int'(case_expected[1]);
      case_no_clean = case_expected[2][0];
      if (case_n < 1 || case_n > 256) fatal($sformatf("case %s: N = %0d", name, case_n));
      lines = count_lines({directory, "capture.hex"});
      if (lines != 256) fatal($sformatf("case %s: capture.hex has %0d words, not 256", name, lines));
      lines = count_lines({directory, "lead.hex"});
      if (lines != 4) fatal($sformatf("case %s: lead.hex has %0d words, not 4", name, lines));
      lines = count_lines({directory, "trials.hex"});
      if (lines != case_n) fatal($sformatf("case %s: trials.hex has %0d entries, N is %0d", name, lines, case_n));
      lines = count_lines({directory, "results.hex"});
      if (lines != case_n) fatal($sformatf("case %s: results.hex has %0d entries, N is %0d", name, lines, case_n));
      $readmemh({directory, "capture.hex"}, case_capture);
      $readmemh({directory, "lead.hex"}, case_lead);
      $readmemh({directory, "trials.hex"}, case_trials);
      $readmemh({directory, "results.hex"}, case_results);

      // The case must agree with itself before the block is judged by it
      best = 0;
      no_clean = 1'b1;
      for (int t = 0; t < case_n; t++) begin
        problem = result_problem(case_results[t], t);
        if (problem != "") error($sformatf("case %s: result %0d %h: %s", name, t, case_results[t], problem));
        if (t > 0 && result_better(case_results[t], case_results[best])) best = t;
        if (result_uncorrectable(case_results[t]) == 0) no_clean = 1'b0;
      end
      if (best != case_best)
        error($sformatf("case %s: ranking gives best %0d, expected.hex %0d", name, best, case_best));
      if (no_clean != case_no_clean)
        error($sformatf("case %s: no_clean %0d from the results, expected.hex %0d", name, no_clean, case_no_clean));
      if (case_expected[3] !== case_trials[case_best])
        error($sformatf("case %s: best word %h is not trial %0d (%h)", name, case_expected[3], case_best,
                        case_trials[case_best]));
      $display("case %s: N = %0d, best %0d, no_clean %0d", name, case_n, case_best, case_no_clean);
    endtask

    function automatic int case_lookup(logic [63:0] word);
      for (int t = 0; t < case_n; t++) if (case_trials[t] === word) return t;
      return -1;
    endfunction

    function automatic logic [63:0] slice_value(int slice);
      return bank_words[slice / 8][64 * (slice % 8) +: 64];
    endfunction

    // PREDICTION
    function automatic logic [3:0] predict_status(logic [31:0] header);
      logic [3:0] opcode;
      int         count;
      int         address;
      opcode = header[31:28];
      count = int'(header[27:20]);
      address = int'(header[15:0]);
      if (opcode < OP_REG_READ || opcode > OP_SEARCH_START) return ST_BAD_HEADER;
      if (header[19:16] != 4'h0) return ST_BAD_HEADER;
      if ((opcode == OP_REG_READ || opcode == OP_CAPTURE_ARM) && count != 0) return ST_BAD_HEADER;
      if (opcode == OP_CAPTURE_ARM && address > 7) return ST_BAD_HEADER;
      case (opcode)
        OP_REG_READ: if (address > 2) return ST_BAD_RANGE;
        OP_TRIAL_WRITE, OP_TRIAL_READ, OP_RESULT_READ: if (address + count > 255) return ST_BAD_RANGE;
        OP_CAPTURE_READ: begin
          if (address + count > 2047) return ST_BAD_RANGE;
          if (capture_state == CAPTURE_ARMED) return ST_BUSY;
        end
        OP_CAPTURE_ARM: if (search_running) return ST_BUSY;
        OP_SEARCH_START: begin
          if (search_running || pending_state != 0) return ST_BUSY;
          if (capture_state != CAPTURE_COMPLETE) return ST_NO_CAPTURE;
        end
        default: ;
      endcase
      return ST_OK;
    endfunction

    function automatic void predict_status_register(output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      value[STATUS_ARMED] = capture_state == CAPTURE_ARMED;
      value[STATUS_COMPLETE] = capture_state == CAPTURE_COMPLETE;
      value[4:2] = capture_lane[2:0];
      value[STATUS_BUSY] = search_running;
      value[STATUS_DONE] = search_done;
      value[STATUS_NO_CLEAN] = search_no_clean;
      value[STATUS_PENDING] = pending_state == 1;
      value[STATUS_CURRENT] = results_current;
      value[23:16] = search_best[7:0];
      value[31:24] = search_trial_index[7:0];
      if (!search_done && !fields_reset) begin
        mask[STATUS_NO_CLEAN] = 1'b0;
        mask[23:16] = '0;
      end
      if (search_running) mask[31:24] = '0;
      if (pending_state < 0) mask[STATUS_PENDING] = 1'b0;
    endfunction

    // COMMANDS
    task automatic issue(logic [31:0] words[$], response_expect expected);
      expected.ticket = next_ticket++;
      foreach (words[i]) begin
        in_words.push_back(words[i]);
        in_tickets.push_back(i == 0 ? expected.ticket : -1);
      end
      expect_q.push_back(expected);
    endtask

    // Sends a header with its payload and queues the predicted response
    task automatic command(logic [31:0] header, logic [63:0] payload[$], string label, output int ticket,
                           input int kind = EXPECT_EXACT);
      response_expect expected;
      logic [31:0]    words[$];
      logic [3:0]     status;
      logic [3:0]     opcode;
      int             count;
      int             address;
      logic [31:0]    value;
      logic [31:0]    mask;
      logic [63:0]    entry;
      expected = new;
      status = predict_status(header);
      opcode = header[31:28];
      count = int'(header[27:20]);
      address = int'(header[15:0]);
      expected.kind = kind;
      expected.header = response_header(header, status);
      expected.label = label;
      expected.first = address;
      words.push_back(header);
      foreach (payload[i]) begin
        words.push_back(payload[i][31:0]);
        words.push_back(payload[i][63:32]);
      end
      if (status == ST_OK) begin
        case (opcode)
          OP_REG_READ: begin
            case (address)
              REG_ID: begin
                value = ID_VALUE;
                mask = '1;
              end
              REG_STATUS: predict_status_register(value, mask);
              default: begin
                value = {8'h00, cycles_value};
                mask = cycles_known ? 32'hFFFF_FFFF : 32'hFF00_0000;
              end
            endcase
            expected.data.push_back(value);
            expected.mask.push_back(mask);
          end
          OP_TRIAL_WRITE: begin
            if (payload.size() != count + 1) error($sformatf("%s: bench sends %0d entries for N = %0d", label,
                                                             payload.size(), count + 1));
            foreach (payload[i]) begin
              trial_value[address + i] = payload[i];
              trial_known[address + i] = 1'b1;
            end
          end
          OP_TRIAL_READ: begin
            for (int i = 0; i <= count; i++) begin
              entry = trial_value[address + i];
              expected.data.push_back(entry[31:0]);
              expected.data.push_back(entry[63:32]);
              expected.mask.push_back(trial_known[address + i] ? 32'hFFFF_FFFF : 32'h0);
              expected.mask.push_back(trial_known[address + i] ? 32'hFFFF_FFFF : 32'h0);
            end
          end
          OP_RESULT_READ: begin
            if (kind == EXPECT_EXACT) expected.kind = EXPECT_RESULT_POLL;
          end
          OP_CAPTURE_READ: begin
            for (int i = 0; i <= count; i++) begin
              entry = slice_value(address + i);
              expected.data.push_back(entry[31:0]);
              expected.data.push_back(entry[63:32]);
              expected.mask.push_back(bank_known ? 32'hFFFF_FFFF : 32'h0);
              expected.mask.push_back(bank_known ? 32'hFFFF_FFFF : 32'h0);
            end
          end
          OP_CAPTURE_ARM: begin
            capture_state = CAPTURE_ARMED;
            capture_lane = address;
            bank_known = 1'b0;
            results_current = 1'b0;
          end
          default: ;
        endcase
      end
      issue(words, expected);
      ticket = expected.ticket;
    endtask

    task automatic send(logic [31:0] header, string label);
      int ticket;
      logic [63:0] none[$];
      command(header, none, label, ticket);
    endtask

    task automatic send_raw(logic [31:0] word);
      in_words.push_back(word);
      in_tickets.push_back(-1);
    endtask

    task automatic cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task automatic wait_ticket(int ticket, output response_record record);
      int waited;
      waited = 0;
      while (!received.exists(ticket)) begin
        @(posedge vif.core_clk);
        if (++waited > 200000) fatal($sformatf("no response for command %0d", ticket));
      end
      record = received[ticket];
    endtask

    task automatic wait_idle();
      int waited;
      waited = 0;
      while (expect_q.size() > 0 || in_words.size() > 0) begin
        @(posedge vif.core_clk);
        if (++waited > 200000) begin
          if (expect_q.size() > 0) fatal($sformatf("response for %s never came", expect_q[0].label));
          else fatal($sformatf("%0d command words never taken", in_words.size()));
        end
      end
    endtask

    task automatic wait_lane_drained();
      int waited;
      waited = 0;
      while (lane_q.size() > 0) begin
        @(posedge vif.lane_clk);
        if (++waited > 100000) fatal("lane stream never drained");
      end
      repeat (4) @(posedge vif.lane_clk);
    endtask

    task automatic read_register(int index, output logic [31:0] value);
      int             ticket;
      logic [63:0]    none[$];
      response_record record;
      command(make_header(OP_REG_READ, 0, index), none, $sformatf("register %0d", index), ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      value = record.data.size() > 0 ? record.data[0] : 'x;
    endtask

    task automatic expect_status(string label);
      send(make_header(OP_REG_READ, 0, REG_STATUS), label);
    endtask

    // TABLE ACCESS
    task automatic write_trials(int first, logic [63:0] words[$]);
      int          chunk;
      int          done;
      int          ticket;
      logic [63:0] payload[$];
      done = 0;
      while (done < words.size()) begin
        chunk = 1 + ($urandom % 64);
        if (chunk > words.size() - done) chunk = words.size() - done;
        payload.delete();
        for (int i = 0; i < chunk; i++) payload.push_back(words[done + i]);
        command(make_header(OP_TRIAL_WRITE, chunk - 1, first + done), payload,
                $sformatf("TRIAL_WRITE %0d+%0d", first + done, chunk), ticket);
        done += chunk;
      end
    endtask

    task automatic read_trials(int first, int count);
      int done;
      int chunk;
      done = 0;
      while (done < count) begin
        chunk = 1 + ($urandom % 64);
        if (chunk > count - done) chunk = count - done;
        send(make_header(OP_TRIAL_READ, chunk - 1, first + done), $sformatf("TRIAL_READ %0d+%0d", first + done, chunk));
        done += chunk;
      end
    endtask

    task automatic read_results(int first, int count);
      int done;
      int chunk;
      done = 0;
      while (done < count) begin
        chunk = 1 + ($urandom % 64);
        if (chunk > count - done) chunk = count - done;
        send(make_header(OP_RESULT_READ, chunk - 1, first + done),
             $sformatf("RESULT_READ %0d+%0d", first + done, chunk));
        done += chunk;
      end
    endtask

    task automatic read_slices(int first, int count, int largest = 256);
      int done;
      int chunk;
      done = 0;
      while (done < count) begin
        chunk = 1 + ($urandom % largest);
        if (chunk > count - done) chunk = count - done;
        send(make_header(OP_CAPTURE_READ, chunk - 1, first + done),
             $sformatf("CAPTURE_READ %0d+%0d", first + done, chunk));
        done += chunk;
      end
    endtask

    task automatic load_case_trials();
      logic [63:0] words[$];
      for (int t = 0; t < case_n; t++) words.push_back(case_trials[t]);
      write_trials(0, words);
    endtask

    // Case trials 0 to N-1 in reverse order, so every result entry changes
    task automatic load_reversed_trials();
      logic [63:0] words[$];
      for (int t = case_n - 1; t >= 0; t--) words.push_back(case_trials[t]);
      write_trials(0, words);
    endtask

    // CAPTURE
    task automatic queue_gap(int percent);
      lane_word_t gap;
      if (($urandom % 100) < percent) begin
        repeat (1 + $urandom % 3) begin
          gap.valid = 1'b0;
          gap.start = $urandom % 2;
          gap.data = random_word();
          lane_q.push_back(gap);
        end
      end
    endtask

    // Lead words, flagged word 0 and words 1 to 255 of stream_words
    task automatic queue_stream(int gap_percent, bit later_flags);
      lane_word_t word;
      for (int i = 0; i < 4; i++) begin
        queue_gap(gap_percent);
        word.valid = 1'b1;
        word.start = 1'b0;
        word.data = stream_lead[i];
        lane_q.push_back(word);
      end
      for (int w = 0; w < 256; w++) begin
        if (w > 0) queue_gap(gap_percent);
        word.valid = 1'b1;
        word.start = w == 0 ? 1'b1 : later_flags && ($urandom % 8) == 0;
        word.data = stream_words[w];
        lane_q.push_back(word);
      end
    endtask

    task automatic use_case_stream();
      stream_words = case_capture;
      stream_lead = case_lead;
    endtask

    task automatic use_random_stream();
      foreach (stream_words[i]) stream_words[i] = random_word();
      foreach (stream_lead[i]) stream_lead[i] = random_word();
    endtask

    task automatic arm(int lane);
      int ticket;
      // Flagged idle words stop well before the request can reach the lane side
      lane_idle_flags = 1'b0;
      repeat (4) @(posedge vif.lane_clk);
      send(make_header(OP_CAPTURE_ARM, 0, lane), $sformatf("CAPTURE_ARM lane %0d", lane));
    endtask

    task automatic wait_capture_complete();
      logic [31:0] value;
      int          polls;
      polls = 0;
      forever begin
        read_register(REG_STATUS, value);
        if (value[STATUS_CURRENT] !== 1'b0)
          error($sformatf("STATUS %h after a CAPTURE_ARM: STATUS bit 9 (results_current) is %b, expected 0", value,
                          value[STATUS_CURRENT]));
        if (value[1:0] == 2'b10) break;
        if (value[1:0] != 2'b01)
          error($sformatf("STATUS %h while a capture is armed: armed and complete bits %b", value, value[1:0]));
        if (++polls > 200) fatal("capture never completed");
        cycles(16);
      end
      capture_state = CAPTURE_COMPLETE;
      bank_words = stream_words;
      bank_known = 1'b1;
      expect_status("STATUS after capture");
    endtask

    // Arms, then streams stream_words once the request has reached the lane side
    task automatic capture(int lane, int gap_percent, bit later_flags);
      response_record record;
      arm(lane);
      send(make_header(OP_CAPTURE_READ, 0, $urandom % 2048), "CAPTURE_READ while armed");
      wait_idle();
      cycles(48);
      queue_stream(gap_percent, later_flags);
      wait_lane_drained();
      wait_capture_complete();
      lane_idle_flags = 1'b1;
    endtask

    // SEARCH
    task automatic search_begin(int count);
      logic [3:0]  status;
      logic [31:0] header;
      logic [63:0] none[$];
      int          found;
      int          best;
      int          ticket;
      header = make_header(OP_SEARCH_START, count - 1, 0);
      status = predict_status(header);
      command(header, none, $sformatf("SEARCH_START N = %0d", count), ticket);
      if (status == ST_OK) begin
        search_ticket = ticket;
        best = 0;
        for (int t = 0; t < 256; t++) begin
          result_old[t] = result_new[t];
          result_old_known[t] = result_new_known[t];
          result_seen_new[t] = 1'b0;
        end
        for (int t = 0; t < count; t++) begin
          found = trial_known[t] ? case_lookup(trial_value[t]) : -1;
          result_new_known[t] = found >= 0;
          result_new[t] = found >= 0 ? result_with_index(case_results[found], t) : 'x;
          if (found < 0) error($sformatf("bench: trial %0d of the search is not a trial of case %s", t, case_name));
          if (t > 0 && result_better(result_new[t], result_new[best])) best = t;
        end
        search_n = count;
        search_best = best;
        search_no_clean = 1'b1;
        for (int t = 0; t < count; t++) if (result_uncorrectable(result_new[t]) == 0) search_no_clean = 1'b0;
        search_running = 1'b1;
        search_done = 1'b0;
        results_current = 1'b0;
        fields_reset = 1'b0;
        cycles_known = 1'b0;
        search_rises = set_rises;
        search_output = {capture_lane[2:0], trial_value[best]};
        search_visible = search_output !== {vif.set_lane, vif.set_data};
        search_ended = 1'b0;
        if (!search_no_clean) begin
          set_expect_data.push_back(trial_value[best]);
          set_expect_lane.push_back(capture_lane[2:0]);
        end
      end
    endtask

    // A search without a clean trial shows its end only by new values on
    // set_data or set_lane
    task automatic wait_search_end();
      int waited;
      waited = 0;
      if (search_no_clean && !search_visible)
        fatal("bench: a search without a clean trial ends with the outputs it started with");
      while (!search_ended) begin
        @(posedge vif.core_clk);
        if (++waited > 2600 * search_n + 5000) fatal($sformatf("search of %0d trials never finished", search_n));
      end
      while (!take_cycle.exists(search_ticket)) @(posedge vif.core_clk);
      search_measured = search_end_cycle - take_cycle[search_ticket];
      search_finished();
    endtask

    function automatic void search_finished();
      search_running = 1'b0;
      search_done = 1'b1;
      results_current = 1'b1;
      search_trial_index = search_n - 1;
      for (int t = 0; t < search_n; t++) begin
        result_old[t] = result_new[t];
        result_old_known[t] = result_new_known[t];
      end
    endfunction

    // Checks everything a finished search leaves behind
    task automatic check_search();
      logic [31:0] value;
      read_results(0, search_n);
      expect_status("STATUS after search");
      read_register(REG_SEARCH_CYCLES, value);
      if (value[31:24] !== 8'h00) error($sformatf("SEARCH_CYCLES %h has bits above 23", value));
      // The start can wait behind stalled responses, so the lower bound holds
      // only while cfg_out_ready stays high.
      if (value[23:0] > search_measured ||
          (out_pattern.mode == READY_ALWAYS && value[23:0] + 40 < search_measured))
        error($sformatf("SEARCH_CYCLES %0d, the bench saw %0d cycles from SEARCH_START to the search end",
                        value[23:0], search_measured));
      cycles_value = value[23:0];
      cycles_known = 1'b1;
      $display("search of %0d trials: %0d cycles to its end, SEARCH_CYCLES %0d", search_n, search_measured,
               value[23:0]);
    endtask

    task automatic wait_settings();
      int waited;
      waited = 0;
      while (set_expect_data.size() > 0) begin
        @(posedge vif.core_clk);
        if (++waited > 20000) fatal($sformatf("setting %h never taken", set_expect_data[0]));
      end
      if (pending_state < 0) pending_state = 0;
    endtask

    task automatic full_search(int count);
      search_begin(count);
      wait_search_end();
      if (search_no_clean || set_pattern.mode == READY_ALWAYS) pending_state = 0;
      else if (set_pattern.mode == READY_NEVER) pending_state = 1;
      else pending_state = -1;
      check_search();
      wait_idle();
    endtask

    // RESETS
    task automatic core_reset_assert(logic [31:0] held_header);
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b0;
      @(posedge vif.core_clk);
      @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      if (vif.core_sync !== 1'b0) error("bench: synchronized core reset not asserted");
      in_hold = 1'b1;
      in_words.delete();
      in_tickets.delete();
      in_gap_left = 0;
      expect_q.delete();
      set_expect_data.delete();
      set_expect_lane.delete();
      vif.cfg_in_valid = 1'b1;
      vif.cfg_in_data = held_header;
      out_pattern.set_mode(READY_ALWAYS);
      set_pattern.set_mode(READY_ALWAYS);
      vif.cfg_out_ready = 1'b1;
      vif.set_ready = 1'b1;
    endtask

    int reset_ticket;                  // of the command taken at the release

    // Releases the core reset with held_header on cfg_in, which the block must
    // take at the third edge and answer from the reset state.
    task automatic core_reset_release(logic [31:0] held_header);
      response_expect expected;
      logic [31:0]    words[$];
      logic [31:0]    value;
      logic [31:0]    mask;
      repeat (4) @(negedge vif.core_clk);
      capture_state = CAPTURE_NONE;
      capture_lane = 0;
      search_running = 1'b0;
      search_done = 1'b0;
      results_current = 1'b0;
      search_no_clean = 1'b0;
      search_best = 0;
      search_trial_index = 0;
      fields_reset = 1'b1;
      cycles_known = 1'b0;
      pending_state = 0;
      expected = new;
      expected.kind = EXPECT_EXACT;
      expected.header = response_header(held_header, predict_status(held_header));
      expected.label = "first command after core reset";
      if (held_header[31:28] == OP_REG_READ) begin
        if (held_header[15:0] == REG_ID) begin
          value = ID_VALUE;
          mask = '1;
        end
        else predict_status_register(value, mask);
        expected.data.push_back(value);
        expected.mask.push_back(mask);
      end
      expected.ticket = next_ticket++;
      reset_ticket = expected.ticket;
      expect_q.push_back(expected);
      vif.core_rst_n = 1'b1;
      @(posedge vif.core_clk);
      if (vif.cfg_in_ready !== 1'b0) error("cfg_in_ready is 1 at the first edge after core_rst_n rises");
      @(posedge vif.core_clk);
      if (vif.cfg_in_ready !== 1'b0) error("cfg_in_ready is 1 at the second edge after core_rst_n rises");
      @(posedge vif.core_clk);
      if (vif.cfg_in_ready !== 1'b1) error("cfg_in_ready is 0 at the third edge after core_rst_n rises");
      take_cycle[expected.ticket] = vif.core_cycle;
      @(negedge vif.core_clk);
      vif.cfg_in_valid = 1'b0;
      in_hold = 1'b0;
    endtask

    // Lane reset with flagged words on cap_* throughout. With a capture armed,
    // word 0 of stream_words follows at the third edge after the release and
    // the rest of the stream after it.
    task automatic lane_reset(int low_cycles, bit restart_stream, int gap_percent);
      lane_word_t word;
      @(negedge vif.lane_clk);
      lane_hold = 1'b1;
      lane_q.delete();
      vif.cap_valid = 1'b1;
      vif.cap_start = 1'b1;
      vif.cap_data = random_word();
      vif.lane_rst_n = 1'b0;
      repeat (low_cycles) begin
        @(negedge vif.lane_clk);
        vif.cap_data = random_word();
      end
      vif.lane_rst_n = 1'b1;
      vif.cap_data = random_word();
      @(posedge vif.lane_clk);
      @(negedge vif.lane_clk);
      vif.cap_data = random_word();
      @(posedge vif.lane_clk);
      @(negedge vif.lane_clk);
      if (restart_stream) vif.cap_data = stream_words[0];
      @(posedge vif.lane_clk);
      @(negedge vif.lane_clk);
      vif.cap_valid = 1'b0;
      vif.cap_start = 1'b0;
      if (restart_stream) begin
        for (int w = 1; w < 256; w++) begin
          queue_gap(gap_percent);
          word.valid = 1'b1;
          word.start = ($urandom % 8) == 0;
          word.data = stream_words[w];
          lane_q.push_back(word);
        end
      end
      lane_hold = 1'b0;
    endtask

    // SETUP
    task automatic bring_up();
      vif.core_rst_n = 1'b0;
      vif.lane_rst_n = 1'b0;
      vif.cfg_in_valid = 1'b0;
      vif.cfg_in_data = '0;
      vif.cap_valid = 1'b0;
      vif.cap_start = 1'b0;
      vif.cap_data = '0;
      vif.scan_en = 1'b0;
      vif.scan_in = $urandom;
      cycles(3);
      checks_on = 1'b1;
      cycles(5);
      @(negedge vif.lane_clk);
      vif.lane_rst_n = 1'b1;
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
      cycles(3);
      send(make_header(OP_REG_READ, 0, REG_ID), "ID after power-up");
      expect_status("STATUS after power-up");
    endtask

    function new(virtual porphyry_tb_if vif);
      this.vif = vif;
      errors = 0;
      reported = 0;
      checks_on = 1'b0;
      finishing = 1'b0;
      core_was_up = 1'b0;
      in_hold = 1'b0;
      in_gap_percent = 30;
      in_gap_max = 4;
      in_gap_left = 0;
      in_taken = 0;
      next_ticket = 0;
      responses_done = 0;
      current = null;
      current_left = 0;
      out_pattern = new;
      set_pattern = new;
      out_stalled = 1'b0;
      out_stalled_data = '0;
      set_stalled = 1'b0;
      set_stalled_value = '0;
      set_seen = 1'b0;
      set_rises = 0;
      set_rise_cycle = 0;
      settings_done = 0;
      set_output_held = 1'b0;
      set_output_checks = 0;
      lane_hold = 1'b0;
      lane_idle_flags = 1'b1;
      lane_stream_sent = 0;
      vif.cfg_out_ready = 1'b1;
      vif.set_ready = 1'b1;
      bank_known = 1'b0;
      capture_state = CAPTURE_NONE;
      capture_lane = 0;
      search_running = 1'b0;
      search_done = 1'b0;
      results_current = 1'b0;
      search_no_clean = 1'b0;
      search_best = 0;
      search_trial_index = 0;
      search_n = 0;
      results_checks = 0;
      search_ended = 1'b0;
      search_visible = 1'b0;
      search_end_cycle = 0;
      fields_reset = 1'b1;
      cycles_known = 1'b0;
      cycles_value = '0;
      pending_state = 0;
      case_n = 0;
      for (int t = 0; t < 256; t++) begin
        trial_known[t] = 1'b0;
        result_old_known[t] = 1'b0;
        result_new_known[t] = 1'b0;
        result_seen_new[t] = 1'b0;
      end
      lane_period = 1.204;
      lane_shift = 0.0;
      watchdog_ns = 200000.0;

    endfunction

    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
      void'($urandom(seed));
      lane_phase = 0.05 + 0.1 * ($urandom % 11);

      case (test_name)
        "workload":   test_workload();
        "clean":      test_clean();
        "isi":        test_isi();
        "ranking":    test_ranking();
        "resets":     test_resets();
        "ready":      test_ready();
        "packets":    test_packets();
        "interlocks": test_interlocks();
        "phases":     test_phases();
        "readback":   test_readback();
        "noclean":    test_noclean();
        "results":    test_results();
        default:      error($sformatf("unknown test %s", test_name));
      endcase
      wait_idle();
      wait_settings();

      // The bench takes twelve runs at most, so ECO 2's run follows ECO 1's in one simulation,
      // from a new power-up.
      if ($value$plusargs("then=%s", test_name)) begin
        case (test_name)
          "results": test_results();
          default:   error($sformatf("unknown test %s after another", test_name));
        endcase
        wait_idle();
        wait_settings();
      end
      finish_bench();
    endtask

    // TESTS
    task automatic run_case(string name, int lane);
      load_case(name);
      use_case_stream();
      capture(lane, 25, 1'b1);
      load_case_trials();
      read_trials(0, case_n);
      wait_idle();
      full_search(case_n);
      wait_settings();
      for (int t = 0; t < case_n; t++) result_new[t] = result_with_index(case_results[t], t);
    endtask

    task automatic test_workload();
      int lane;
      int cycles_each;
      watchdog_ns = 120000.0;
      bring_up();
      lane = 1 + $urandom % 7;
      run_case("workload", lane);
      read_slices(0, 16);
      read_slices(2032, 16);
      read_slices($urandom % 1792, 256);
      for (int i = 0; i < 4; i++) read_slices($urandom % 2000, 1 + $urandom % 40);
      read_trials(0, case_n);
      wait_idle();
      cycles_each = int'((search_measured + case_n - 1) / case_n);
      $display("FIGURE trial_cycles %0d", cycles_each);
    endtask

    task automatic test_clean();
      bit clean_found;
      watchdog_ns = 60000.0;
      bring_up();
      run_case("clean", 3);
      clean_found = 1'b0;
      for (int t = 0; t < case_n; t++) if (case_results[t][61:32] == '0) clean_found = 1'b1;
      if (!clean_found) error("case clean: no trial is free of errors in all six codewords");
    endtask

    task automatic test_isi();
      int matching;
      watchdog_ns = 60000.0;
      bring_up();
      run_case("isi", 6);
      matching = 0;
      for (int t = 0; t < case_n; t++) begin
        if (same_filter(case_trials[t], case_trials[case_best])) begin
          matching++;
          if (result_count(case_results[t], 0) != 0 || result_count(case_results[t], 5) != 0)
            error($sformatf("case isi: trial %0d matches the channel but has errors in codeword 0 or 5 (%h)", t,
                            case_results[t]));
        end
      end
      if (matching < 2) error($sformatf("case isi: %0d trials match the best one, at least 2 needed", matching));
    endtask

    task automatic test_ranking();
      watchdog_ns = 150000.0;
      bring_up();
      run_case("ranking", 1);
      run_case("order", 3);
      run_case("fewest", 5);
      run_case("extremes", 7);
      run_case("decoder", 1);
    endtask

    // Search A has an uncorrectable codeword in every trial and search B has
    // a clean trial, so A sends no setting and B starts as soon as A ends.
    // Each search ends with another word or lane than the one before it, so
    // its end shows on set_data or set_lane. Of the decoder case's trials, 9,
    // 12 and 2 have one uncorrectable codeword each, and 14 is clean.
    task automatic test_noclean();
      int             order[4];
      logic [63:0]    words[$];
      logic [31:0]    expected;
      logic [31:0]    mask;
      longint         length;
      longint         last_write;
      longint         rises;
      longint         checks;
      logic [31:0]    status;
      int             status_ticket;
      int             start_ticket;
      response_record record;
      watchdog_ns = 120000.0;
      in_gap_percent = 0;
      bring_up();
      load_case("decoder");
      order = '{9, 12, 2, 14};
      foreach (order[i]) begin
        if ((result_uncorrectable(case_results[order[i]]) == 0) != (i == 3))
          fatal($sformatf("case decoder: trial %0d no longer fits this test (%h)", order[i], case_results[order[i]]));
        words.push_back(case_trials[order[i]]);
      end
      use_case_stream();
      capture(1, 20, 1'b1);
      write_trials(0, words);
      wait_idle();

      // Search A once with set_ready high, for its length, then a search of
      // one uncorrectable trial. SEARCH_START reaches an idle parser in both
      // runs of A, so that they start alike.
      full_search(3);
      length = search_measured;
      full_search(1);
      capture(4, 20, 1'b1);
      wait_idle();

      // Search A again. The STATUS header is on cfg_in in the first cycle
      // after the last result is written, and SEARCH_START follows once the
      // monitor has seen the new outputs.
      set_pattern.set_mode(READY_NEVER);
      rises = set_rises;
      search_begin(3);
      wait_idle();
      last_write = take_cycle[search_ticket] + length;
      while (vif.core_cycle < last_write - 1) @(negedge vif.core_clk);
      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), "STATUS in the first cycle after search A",
              status_ticket, EXPECT_HEADER);
      @(negedge vif.core_clk);
      @(negedge vif.core_clk);
      if (!search_ended || search_end_cycle != last_write)
        error($sformatf("search A ended in cycle %0d (seen %0d), its first run in cycle %0d", search_end_cycle,
                        search_ended, last_write));
      checks = set_output_checks;
      search_finished();
      pending_state = 0;
      predict_status_register(expected, mask);
      search_begin(4);
      start_ticket = search_ticket;
      wait_ticket(status_ticket, record);
      if (take_cycle[status_ticket] != last_write)
        error($sformatf("bench: STATUS taken in cycle %0d, search A ended in cycle %0d", take_cycle[status_ticket],
                        last_write));
      status = record.data.size() == 1 ? record.data[0] : 'x;
      if (status[STATUS_CURRENT] !== expected[STATUS_CURRENT])
        error($sformatf("STATUS bit 9 (results_current) is %b in the first cycle after search A, expected %b",
                        status[STATUS_CURRENT], expected[STATUS_CURRENT]));
      mask[STATUS_CURRENT] = 1'b0;
      if ((status & mask) !== (expected & mask))
        error($sformatf("STATUS %h in the first cycle after search A, expected %h", status, expected));
      wait_ticket(start_ticket, record);
      $display("search A ended in cycle %0d, STATUS %h, search B taken in cycle %0d", last_write, status,
               take_cycle[start_ticket]);

      // Search B holds its setting until set_ready rises, and no other
      // search starts meanwhile
      wait_search_end();
      pending_state = 1;
      check_search();
      wait_idle();
      search_begin(1);
      cycles(20);
      if (set_rises != rises + 1)
        error($sformatf("%0d settings offered since search A began, only search B's expected", set_rises - rises));
      set_pattern.set_mode(READY_ALWAYS);
      wait_settings();
      pending_state = 0;
      $display("set_data and set_lane checked in %0d cycles from the end of search A to the transfer",
               set_output_checks - checks);
      expect_status("STATUS after the setting of search B was taken");
      reset_at_last_write();
    endtask

    // Core reset around the last result write of a one-trial search. The
    // length comes from the same search run whole, and the trial alternates
    // between two clean ones, so that result entry 0 shows whether it was
    // written.
    task automatic reset_at_last_write();
      int             order[2];
      logic [63:0]    result[2];
      longint         length[2];
      int             offsets[5];
      logic [63:0]    words[$];
      logic [63:0]    entry;
      logic [63:0]    value;
      string          outcome;
      int             pick;
      int             ticket;
      longint         last_write;
      longint         rises;
      longint         taken;
      response_record record;
      order = '{14, 0};
      for (int i = 0; i < 2; i++) begin
        words.delete();
        words.push_back(case_trials[order[i]]);
        write_trials(0, words);
        wait_idle();
        full_search(1);
        length[i] = search_measured;
        result[i] = result_with_index(case_results[order[i]], 0);
      end
      entry = result[1];

      // At offset 0 the synchronized reset is asserted in the write cycle.
      // Lower offsets stop the search before it, and at 2 the setting is
      // taken at the second edge after the port falls.
      offsets = '{0, -1, 1, -2, 2};
      foreach (offsets[k]) begin
        pick = entry === result[0];
        words.delete();
        words.push_back(case_trials[order[pick]]);
        write_trials(0, words);
        if (capture_state != CAPTURE_COMPLETE) capture(k, 20, 1'b1);
        wait_idle();
        rises = set_rises;
        taken = settings_done;
        search_begin(1);
        wait_idle();
        last_write = take_cycle[search_ticket] + length[pick];
        while (vif.core_cycle < last_write - 4 + offsets[k]) @(negedge vif.core_clk);
        core_reset_assert(make_header(OP_REG_READ, 0, offsets[k] == 1 ? REG_ID : REG_STATUS));
        if (vif.core_cycle != last_write - 1 + offsets[k])
          error($sformatf("bench: synchronized reset from cycle %0d, planned %0d", vif.core_cycle,
                          last_write - 1 + offsets[k]));
        core_reset_release(make_header(OP_REG_READ, 0, offsets[k] == 1 ? REG_ID : REG_STATUS));
        if (offsets[k] == 1) expect_status("STATUS after a core reset at the last result write");
        command(make_header(OP_RESULT_READ, 0, 0), none_payload(), "result entry 0 after a core reset", ticket,
                EXPECT_HEADER);
        wait_ticket(ticket, record);
        value = record.data.size() == 2 ? {record.data[1], record.data[0]} : 'x;
        if (value !== (offsets[k] >= 0 ? result[pick] : entry))
          error($sformatf("result entry 0 is %h after a core reset at offset %0d, before %h, search result %h", value,
                          offsets[k], entry, result[pick]));
        if (set_rises - rises != (offsets[k] == 2) || settings_done - taken != (offsets[k] == 2))
          error($sformatf("%0d settings offered and %0d taken after a core reset at offset %0d", set_rises - rises,
                          settings_done - taken, offsets[k]));
        outcome = value === entry ? "kept" : "written";
        $display("core reset at offset %0d from the last result write: entry 0 %s, %0d settings", offsets[k],
                 outcome, settings_done - taken);
        entry = value;
        result_old[0] = value;
        result_new[0] = value;
      end
    endtask

    // Arms first_lane, streams part of a random capture, then re-arms for
    // second_lane and captures a new random stream whole. With partial below
    // zero the first capture is cancelled before any flagged word.
    task automatic cancel_and_rearm(int first_lane, int second_lane, int partial);
      longint base;
      int     waited;
      use_random_stream();
      arm(first_lane);
      wait_idle();
      cycles(48);
      if (partial >= 0) begin
        base = lane_stream_sent;
        queue_stream(20, 1'b0);
        waited = 0;
        while (lane_stream_sent < base + 4 + partial) begin
          @(posedge vif.lane_clk);
          if (++waited > 10000) fatal("first stream stalled");
        end
      end
      send(make_header(OP_CAPTURE_READ, 0, $urandom % 2048), "CAPTURE_READ during a capture");
      arm(second_lane);
      expect_status("STATUS after re-arm");
      search_begin(1);
      wait_idle();
      lane_q.delete();
      cycles(48);
      use_random_stream();
      queue_stream(20, 1'b1);
      wait_lane_drained();
      wait_capture_complete();
      lane_idle_flags = 1'b1;
    endtask

    task automatic test_readback();
      int             slice;
      int             ticket;
      longint         header_latency;
      longint         data_latency;
      longint         header_reference;
      longint         data_reference;
      response_record record;
      watchdog_ns = 60000.0;
      bring_up();
      use_random_stream();
      capture(5, 30, 1'b1);
      read_slices(0, 2048);
      wait_idle();

      // Single-slice reads on a quiet bus, bank b of slice b + 16k at address k
      in_gap_percent = 0;
      header_reference = -1;
      data_reference = -1;
      for (int round = 0; round < 3; round++) begin
        for (int bank = 0; bank < 16; bank++) begin
          case (round)
            0: slice = bank;
            1: slice = bank + 16 * 127;
            default: slice = bank + 16 * (1 + $urandom % 126);
          endcase
          cycles(6);
          command(make_header(OP_CAPTURE_READ, 0, slice), none_payload(), $sformatf("CAPTURE_READ slice %0d", slice),
                  ticket);
          wait_ticket(ticket, record);
          if (record.cycle.size() != 3) continue;
          header_latency = record.cycle[0] - take_cycle[ticket];
          data_latency = record.cycle[1] - take_cycle[ticket];
          if (record.cycle[2] != record.cycle[1] + 1)
            error($sformatf("slice %0d: second data word %0d cycles after the first", slice,
                            record.cycle[2] - record.cycle[1]));
          if (header_reference < 0) begin
            header_reference = header_latency;
            data_reference = data_latency;
            $display("single-slice CAPTURE_READ: header %0d and data %0d cycles after the command header",
                     header_latency, data_latency);
          end
          else if (header_latency != header_reference || data_latency != data_reference) begin
            error($sformatf("slice %0d (bank %0d): response after %0d/%0d cycles, slice 0 after %0d/%0d", slice,
                            bank, header_latency, data_latency, header_reference, data_reference));
          end
        end
      end
      in_gap_percent = 30;
      read_slices($urandom % 1024, 1024, 16);
    endtask

    task automatic test_phases();
      real periods[8];
      watchdog_ns = 200000.0;
      periods = '{1.204, 1.199, 1.211, 1.180, 1.230, 1.204, 1.160, 1.250};
      bring_up();
      for (int i = 0; i < 8; i++) begin
        lane_period = periods[i];
        lane_shift = 0.037 + 0.141 * i;
        cancel_and_rearm(i, (i + 3) % 8, i == 0 ? -1 : 10 + $urandom % 170);
        read_slices(0, 2048);
        wait_idle();
      end
      lane_period = 1.204;

      // Arm again as soon as a capture completes, while the lane side may
      // still hold done
      for (int i = 0; i < 2; i++) begin
        use_random_stream();
        capture(7 - i, 20, 1'b1);
      end
      read_slices(0, 2048);
    endtask

    task automatic test_packets();
      logic [63:0] payload[$];
      logic [63:0] words[$];
      logic [3:0]  unknown[9];
      int          addresses[5];
      int          ticket;
      watchdog_ns = 80000.0;
      out_pattern.set_mode(READY_RANDOM);
      bring_up();
      load_case("clean");
      search_begin(1);
      send(make_header(OP_REG_READ, 0, REG_SEARCH_CYCLES), "SEARCH_CYCLES after power-up");

      // Malformed headers
      unknown = '{4'h0, 4'h1, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
      foreach (unknown[i])
        send(make_header(unknown[i], $urandom % 256, $urandom % 65536), $sformatf("opcode %h", unknown[i]));
      for (int opcode = 2; opcode <= 8; opcode++)
        if (opcode != 3)
          send(make_header(opcode[3:0], 0, 1, 1 + $urandom % 15), $sformatf("opcode %0d with reserved bits", opcode));
      send(make_header(OP_REG_READ, 1 + $urandom % 255, REG_ID), "REG_READ with a count");
      send(make_header(OP_CAPTURE_ARM, 1 + $urandom % 255, 2), "CAPTURE_ARM with a count");
      addresses = '{8, 15, 256, 32768, 65535};
      foreach (addresses[i])
        send(make_header(OP_CAPTURE_ARM, 0, addresses[i]), $sformatf("CAPTURE_ARM lane %0d", addresses[i]));
      expect_status("STATUS after refused arms");

      // A refused TRIAL_WRITE header takes no payload, so its payload words are headers
      send(make_header(OP_TRIAL_WRITE, 1, 0, 4'h8), "TRIAL_WRITE with reserved bits");
      send(make_header(OP_REG_READ, 0, REG_ID), "payload word read as REG_READ ID");
      send(make_header(OP_TRIAL_READ, 0, 5), "payload word read as TRIAL_READ");
      send(make_header(OP_REG_READ, 0, REG_STATUS), "payload word read as REG_READ STATUS");
      send(32'hF000_0000, "payload word read as opcode F");
      wait_idle();

      // Tables fully known from here on
      for (int i = 0; i < 256; i++) words.push_back({$urandom, $urandom});
      write_trials(0, words);
      load_case_trials();
      use_case_stream();
      capture(2, 20, 1'b1);
      send(make_header(OP_CAPTURE_ARM, 0, 9), "CAPTURE_ARM lane 9 with a capture held");
      expect_status("STATUS after a refused arm");

      // Ranges
      send(make_header(OP_REG_READ, 0, 3), "register 3");
      send(make_header(OP_REG_READ, 0, 16), "register 16");
      send(make_header(OP_REG_READ, 0, 65535), "register 65535");
      for (int opcode = 4; opcode <= 5; opcode++) begin
        send(make_header(opcode[3:0], 1, 255), "table entries 255 to 256");
        send(make_header(opcode[3:0], 0, 256), "table entry 256");
        send(make_header(opcode[3:0], 0, 65535), "table entry 65535");
        send(make_header(opcode[3:0], 255, 1), "table entries 1 to 256");
      end
      send(make_header(OP_CAPTURE_READ, 1, 2047), "slices 2047 to 2048");
      send(make_header(OP_CAPTURE_READ, 0, 2048), "slice 2048");
      send(make_header(OP_CAPTURE_READ, 255, 1793), "slices 1793 to 2048");
      send(make_header(OP_CAPTURE_READ, 0, 65535), "slice 65535");
      send(make_header(OP_TRIAL_READ, 0, 255), "trial entry 255");
      send(make_header(OP_TRIAL_READ, 255, 0), "trial entries 0 to 255");
      send(make_header(OP_RESULT_READ, 0, 255), "result entry 255");
      send(make_header(OP_CAPTURE_READ, 0, 2047), "slice 2047");
      send(make_header(OP_CAPTURE_READ, 255, 1792), "slices 1792 to 2047");
      send(make_header(OP_CAPTURE_READ, 255, 0), "slices 0 to 255");

      // Refused TRIAL_WRITE packets still take their payload, here words that
      // would read back as REG_READ ID headers
      payload.delete();
      repeat (7) payload.push_back(64'h2000_0000_2000_0000);
      command(make_header(OP_TRIAL_WRITE, 6, 250), payload, "TRIAL_WRITE 250 to 256", ticket);
      payload.delete();
      repeat (2) payload.push_back(64'h2000_0001_2000_0000);
      command(make_header(OP_TRIAL_WRITE, 1, 4660), payload, "TRIAL_WRITE at 4660", ticket);
      read_trials(240, 16);

      // Words beyond a packet are headers
      send(make_header(OP_REG_READ, 0, REG_ID), "REG_READ ID");
      send(32'h0123_4567, "word after REG_READ");
      payload.delete();
      payload.push_back({$urandom, $urandom});
      command(make_header(OP_TRIAL_WRITE, 0, 100), payload, "TRIAL_WRITE 100", ticket);
      send(make_header(OP_TRIAL_READ, 0, 100), "word after TRIAL_WRITE read as TRIAL_READ");
      wait_idle();

      // Search interlocks
      search_begin(1);
      search_begin(1);
      arm(7);
      send(make_header(OP_CAPTURE_READ, 3, 100), "CAPTURE_READ during a search");
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_settings();
      arm(5);
      send(make_header(OP_CAPTURE_READ, 0, 0), "CAPTURE_READ while armed");
      search_begin(1);
      expect_status("STATUS after the last arm");
    endtask

    task automatic test_interlocks();
      logic [31:0]    value;
      logic [63:0]    words[$];
      int             ticket;
      int             last_index;
      int             polls;
      bit             slices_read;
      longint         base;
      int             first;
      int             short_ticket;
      int             bursts;
      response_record record;
      watchdog_ns = 150000.0;
      bring_up();
      load_case("clean");
      search_begin(case_n);

      // Armed without words, then part of another stream, then re-armed
      arm(1);
      send(make_header(OP_CAPTURE_READ, 0, 0), "CAPTURE_READ while armed");
      expect_status("STATUS while armed");
      search_begin(case_n);
      wait_idle();
      cycles(48);
      use_random_stream();
      base = lane_stream_sent;
      queue_stream(10, 1'b0);
      while (lane_stream_sent < base + 124) @(posedge vif.lane_clk);
      send(make_header(OP_CAPTURE_READ, 0, 1000), "CAPTURE_READ during a capture");
      arm(4);
      expect_status("STATUS after re-arm");
      search_begin(case_n);
      wait_idle();
      lane_q.delete();
      cycles(48);
      use_case_stream();
      queue_stream(25, 1'b1);
      wait_lane_drained();
      wait_capture_complete();
      lane_idle_flags = 1'b1;
      read_slices(0, 2048);

      // Old results from the reversed trials, new ones from the case order
      for (int i = case_n; i < 256; i++) words.push_back({$urandom, $urandom});
      write_trials(case_n, words);
      load_reversed_trials();
      full_search(case_n);
      wait_settings();
      load_case_trials();
      wait_idle();
      set_pattern.set_mode(READY_NEVER);
      search_begin(case_n);
      search_begin(case_n);
      arm(6);
      expect_status("STATUS during a search");
      words.delete();
      for (int i = 0; i < 4; i++) words.push_back({$urandom, $urandom});
      write_trials(200, words);
      read_trials(200, 4);

      // Host reads while the search runs. A capture read waits for cycles
      // that the replica leaves free, and every later response waits behind
      // it, so the slices are read once in the last trial.
      last_index = 0;
      polls = 0;
      slices_read = 1'b0;
      while (set_rises == search_rises) begin
        read_trials(0, case_n);
        send(make_header(OP_RESULT_READ, case_n - 1, 0), "RESULT_READ during a search");
        if (last_index == case_n - 1 && !slices_read) begin
          read_slices($urandom % 1792, 256);
          slices_read = 1'b1;
        end
        command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), "STATUS poll", ticket, EXPECT_HEADER);
        wait_ticket(ticket, record);
        value = record.data[0];
        if (value[STATUS_BUSY]) begin
          if (value[1:0] !== 2'b10 || value[4:2] !== 3'd4 || value[STATUS_DONE] !== 1'b0)
            error($sformatf("STATUS %h during the search", value));
          if (value[STATUS_CURRENT] !== 1'b0)
            error($sformatf("STATUS %h during the search: STATUS bit 9 (results_current) is %b, expected 0", value,
                            value[STATUS_CURRENT]));
          if (int'(value[31:24]) < last_index || int'(value[31:24]) >= case_n)
            error($sformatf("trial_index %0d during a search of %0d trials, %0d before", value[31:24], case_n,
                            last_index));
          last_index = int'(value[31:24]);
        end
        else if (value[STATUS_DONE] !== 1'b1) begin
          error($sformatf("STATUS %h: neither busy nor done after SEARCH_START", value));
        end
        else if (value[STATUS_CURRENT] !== 1'b1) begin
          error($sformatf("STATUS %h after the search: STATUS bit 9 (results_current) is %b, expected 1 after a refused arm",
                          value, value[STATUS_CURRENT]));
        end
        polls++;
      end
      wait_search_end();
      pending_state = 1;
      check_search();
      wait_idle();
      $display("%0d polls during the search", polls);
      if (polls < 20 || !slices_read) error($sformatf("bench: %0d polls during the search, slices read %0d", polls,
                                                      slices_read));

      // Setting pending
      if (vif.set_valid !== 1'b1 || vif.set_data !== case_trials[case_best] || vif.set_lane !== 3'd4)
        error($sformatf("pending setting: valid %b data %h lane %0d, expected %h lane 4", vif.set_valid,
                        vif.set_data, vif.set_lane, case_trials[case_best]));
      search_begin(case_n);
      wait_idle();
      cycles(20);
      set_pattern.set_mode(READY_ALWAYS);
      wait_settings();
      pending_state = 0;
      cycles(4);
      expect_status("STATUS after the setting was taken");

      // The last entry is rewritten in the first trial, before the search
      // fetches it, so the search must use the new word. It ties with the
      // best trial and loses on its index.
      search_begin(case_n);
      words.delete();
      words.push_back(case_trials[case_best]);
      write_trials(case_n - 1, words);
      result_new[case_n - 1] = result_with_index(case_results[case_best], case_n - 1);
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_settings();
      words.delete();
      words.push_back(case_trials[case_n - 1]);
      write_trials(case_n - 1, words);

      // Slice reads sent right behind SEARCH_START are served in cycles that
      // the replica leaves free. Such a window can close with a slice still
      // waiting for the crossbar, and every slice must come back exactly once.
      in_gap_percent = 0;
      search_begin(case_n);
      first = $urandom % 1900;
      command(make_header(OP_CAPTURE_READ, 7, first), none_payload(), "CAPTURE_READ of 8 slices during a search",
              short_ticket);
      command(make_header(OP_CAPTURE_READ, 127, first + 8), none_payload(),
              "CAPTURE_READ of 128 slices during a search", ticket);
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_settings();
      in_gap_percent = 30;
      wait_ticket(short_ticket, record);
      bursts = 0;
      for (int i = 1; i < record.cycle.size(); i++) if (i == 1 || record.cycle[i] > record.cycle[i - 1] + 1) bursts++;
      $display("CAPTURE_READ of 8 slices during a search: data in %0d bursts", bursts);

      // A new arm leaves no capture for the next search
      arm(0);
      search_begin(case_n);
      expect_status("STATUS after the last arm");
    endtask

    task automatic random_command(bit during_search);
      int          pick;
      int          first;
      int          count;
      int          ticket;
      logic [63:0] payload[$];
      pick = $urandom % 100;
      if (pick < 8 || (during_search && pick < 20)) begin
        send(make_header(OP_REG_READ, 0, REG_ID), "ID");
      end
      else if (pick < 16) begin
        expect_status("STATUS");
      end
      else if (pick < 20) begin
        send(make_header(OP_REG_READ, 0, REG_SEARCH_CYCLES), "SEARCH_CYCLES");
      end
      else if (pick < 36) begin
        first = case_n + $urandom % (256 - case_n);
        count = 1 + $urandom % 16;
        if (first + count > 256) count = 256 - first;
        for (int i = 0; i < count; i++) payload.push_back({$urandom, $urandom});
        command(make_header(OP_TRIAL_WRITE, count - 1, first), payload, "random TRIAL_WRITE", ticket);
      end
      else if (pick < 50) begin
        first = $urandom % 256;
        count = 1 + $urandom % 32;
        if (first + count > 256) count = 256 - first;
        send(make_header(OP_TRIAL_READ, count - 1, first), "random TRIAL_READ");
      end
      else if (pick < 62) begin
        first = $urandom % (case_n + 4);
        count = 1 + $urandom % 8;
        send(make_header(OP_RESULT_READ, count - 1, first), "random RESULT_READ");
      end
      else if (pick < 80 && !during_search) begin
        first = $urandom % 2048;
        count = 1 + $urandom % ((pick < 78) ? 32 : 256);
        if (first + count > 2048) count = 2048 - first;
        send(make_header(OP_CAPTURE_READ, count - 1, first), "random CAPTURE_READ");
      end
      else if (pick < 80) begin
        first = $urandom % 256;
        send(make_header(OP_TRIAL_READ, 0, first), "TRIAL_READ during a search");
      end
      else if (pick < 90) begin
        case ($urandom % 4)
          0: send(make_header(($urandom % 2 == 0) ? 4'h0 : 4'h9 + $urandom % 7, $urandom % 256, $urandom % 65536),
                  "unknown opcode");
          1: send(make_header(4'h4 + $urandom % 3, 0, $urandom % 256, 1 + $urandom % 15), "reserved bits");
          2: send(make_header(OP_REG_READ, 1 + $urandom % 255, $urandom % 3), "REG_READ with a count");
          default: send(make_header(OP_CAPTURE_ARM, 0, 8 + $urandom % 65528), "lane above 7");
        endcase
      end
      else begin
        case ($urandom % 4)
          0: send(make_header(OP_REG_READ, 0, 3 + $urandom % 65533), "unknown register");
          1: begin
            first = 200 + $urandom % 56;
            send(make_header(OP_TRIAL_READ, 256 - first + $urandom % first, first), "TRIAL_READ beyond 255");
          end
          2: begin
            first = 1800 + $urandom % 248;
            count = 2048 - first + $urandom % (first - 1792);
            send(make_header(OP_CAPTURE_READ, count, first), "CAPTURE_READ beyond 2047");
          end
          default: begin
            first = 240 + $urandom % 16;
            count = 257 - first + $urandom % 8;
            for (int i = 0; i < count; i++) payload.push_back({$urandom, $urandom});
            command(make_header(OP_TRIAL_WRITE, count - 1, first), payload, "TRIAL_WRITE beyond 255", ticket);
          end
        endcase
      end
    endtask

    task automatic random_traffic(int commands, bit during_search);
      for (int i = 0; i < commands; i++) begin
        if (during_search && set_rises != search_rises) break;
        random_command(during_search);
        while (expect_q.size() > 6) @(posedge vif.core_clk);
      end
    endtask

    task automatic test_ready();
      logic [63:0] words[$];
      watchdog_ns = 250000.0;
      in_gap_percent = 40;
      in_gap_max = 6;
      out_pattern.set_mode(READY_MIXED);
      set_pattern.set_mode(READY_MIXED);
      bring_up();
      load_case("clean");
      use_case_stream();
      capture(1 + $urandom % 7, 30, 1'b1);
      for (int i = 0; i < 256; i++) words.push_back({$urandom, $urandom});
      write_trials(0, words);
      load_case_trials();
      random_traffic(100, 1'b0);
      for (int round = 0; round < 2; round++) begin
        wait_idle();
        wait_settings();
        if (round == 1) load_reversed_trials();
        search_begin(case_n);
        random_traffic(100000, 1'b1);
        wait_search_end();
        pending_state = -1;
        check_search();
        random_traffic(80, 1'b0);
      end
    endtask

    task automatic test_resets();
      logic [63:0]    words[$];
      logic [63:0]    old_trials[8];
      logic [63:0]    value;
      response_record record;
      int             ticket;
      int             taken_words;
      int             waited;
      bit             newer;
      int             probe;
      int             last;
      longint         base;
      watchdog_ns = 250000.0;
      in_gap_percent = 20;
      bring_up();
      load_case("clean");
      for (int i = 0; i < 8; i++) words.push_back({$urandom, $urandom});
      write_trials(0, words);
      load_case_trials();
      use_case_stream();
      capture(2, 20, 1'b1);
      full_search(case_n);
      wait_settings();
      load_reversed_trials();
      set_pattern.set_mode(READY_NEVER);
      full_search(case_n);

      // Core reset in mid TRIAL_WRITE, with a setting pending
      for (int i = 0; i < 8; i++) old_trials[i] = trial_value[i];
      words.delete();
      for (int i = 0; i < 8; i++) words.push_back({$urandom, $urandom});
      in_gap_percent = 0;
      wait_idle();
      base = in_taken;
      command(make_header(OP_TRIAL_WRITE, 7, 0), words, "TRIAL_WRITE cut by core reset", ticket);
      while (in_taken < base + 6) @(posedge vif.core_clk);
      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
      taken_words = int'(in_taken - base);
      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
      in_gap_percent = 20;
      command(make_header(OP_TRIAL_READ, 7, 0), none_payload(), "trials after the cut write", ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      for (int i = 0; i < 8 && record.data.size() == 16; i++) begin
        value = {record.data[2*i + 1], record.data[2*i]};
        if (value !== old_trials[i] && !(value === words[i] && 1 + 2 * (i + 1) <= taken_words))
          error($sformatf("trial entry %0d is %h after a TRIAL_WRITE cut after %0d words, written %h, before %h", i,
                          value, taken_words, words[i], old_trials[i]));
      end
      words.delete();
      for (int i = 0; i < 8; i++) words.push_back(old_trials[i]);
      write_trials(0, words);
      load_case_trials();
      read_results(0, case_n);
      read_slices(0, 64);
      read_slices(1984, 64);
      search_begin(case_n);
      cycles(200);

      // Core reset in mid response
      send(make_header(OP_CAPTURE_READ, 255, 512), "CAPTURE_READ cut by core reset");
      waited = 0;
      while (current == null || current.data.size() < 100) begin
        @(posedge vif.core_clk);
        if (++waited > 5000) fatal("long response never started");
      end
      core_reset_assert(make_header(OP_REG_READ, 0, REG_ID));
      core_reset_release(make_header(OP_REG_READ, 0, REG_ID));
      expect_status("STATUS after a reset in mid response");
      wait_idle();

      // Core reset in mid capture
      arm(3);
      wait_idle();
      cycles(48);
      base = lane_stream_sent;
      queue_stream(0, 1'b0);
      while (lane_stream_sent < base + 104) @(posedge vif.lane_clk);
      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
      bank_known = 1'b0;
      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
      search_begin(case_n);
      wait_idle();
      wait_lane_drained();
      capture(3, 20, 1'b1);
      read_slices(0, 2048);
      wait_idle();

      // Core reset in mid search, once the first result that differs from
      // the old table is written
      search_begin(case_n);
      probe = -1;
      last = -1;
      for (int t = 0; t < case_n; t++) begin
        if (result_old[t] !== result_new[t]) begin
          if (probe < 0) probe = t;
          last = t;
        end
      end
      if (probe < 0) fatal("bench: the cut search changes no result entry");
      waited = 0;
      forever begin
        command(make_header(OP_RESULT_READ, 0, probe), none_payload(), "RESULT_READ poll", ticket, EXPECT_HEADER);
        wait_ticket(ticket, record);
        value = {record.data[1], record.data[0]};
        if (value === result_new[probe]) break;
        if (value !== result_old[probe])
          error($sformatf("result entry %0d is %h during the search, expected %h or %h", probe, value,
                          result_old[probe], result_new[probe]));
        cycles(40);
        if (++waited > 300) fatal($sformatf("result entry %0d never written", probe));
      end
      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
      command(make_header(OP_RESULT_READ, case_n - 1, 0), none_payload(), "results after a cut search", ticket,
              EXPECT_HEADER);
      wait_ticket(ticket, record);
      newer = 1'b1;
      for (int t = 0; t < case_n && record.data.size() == 2 * case_n; t++) begin
        value = {record.data[2*t + 1], record.data[2*t]};
        if (value !== result_old[t] && value !== result_new[t]) begin
          error($sformatf("result entry %0d is %h after a cut search, expected %h or %h", t, value, result_old[t],
                          result_new[t]));
        end
        else if (result_old[t] !== result_new[t]) begin
          if (value === result_new[t] && !newer)
            error($sformatf("result entry %0d was written after an earlier entry was not", t));
          if (value === result_old[t]) newer = 1'b0;
          if (t == probe && value !== result_new[t])
            error($sformatf("result entry %0d lost its new value through the core reset", t));
          if (t == last && t != probe && value === result_new[t])
            error($sformatf("result entry %0d was written after a core reset cut the search", t));
        end
        result_old[t] = value;
        result_new[t] = value;
      end
      cycles(3000);
      search_begin(case_n);
      expect_status("STATUS after a cut search");
      wait_idle();

      // Lane reset in mid capture, with host traffic going on
      arm(6);
      wait_idle();
      cycles(48);
      base = lane_stream_sent;
      queue_stream(0, 1'b0);
      while (lane_stream_sent < base + 84) @(posedge vif.lane_clk);
      send(make_header(OP_REG_READ, 0, REG_ID), "ID during a lane reset");
      read_trials(0, 8);
      lane_reset(6, 1'b1, 20);
      wait_lane_drained();
      wait_capture_complete();
      lane_idle_flags = 1'b1;
      read_slices(0, 2048);
      wait_idle();

      // Lane reset with a complete capture, then during a search
      lane_reset(5, 1'b0, 0);
      expect_status("STATUS after a lane reset with a capture held");
      full_search_with_lane_reset();
      wait_settings();
    endtask

    task automatic full_search_with_lane_reset();
      search_begin(case_n);
      cycles(2500);
      lane_reset(5, 1'b0, 0);
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_idle();
    endtask

    // RESULTS CURRENT
    int results_checks;

    function automatic logic [31:0] status_word(response_record record);
      return record.data.size() == 1 ? record.data[0] : 'x;
    endfunction

    // Bit 9 by name against the value the test expects, the other bits against the model
    function automatic void check_current(string name, logic [31:0] value, bit expected);
      logic [31:0] predicted;
      logic [31:0] mask;
      results_checks++;
      if (value[STATUS_CURRENT] !== expected)
        error($sformatf("%s: STATUS bit 9 (results_current) is %b, expected %b (STATUS %h)", name,
                        value[STATUS_CURRENT], expected, value));
      if (results_current != expected)
        error($sformatf("bench: %s expects STATUS bit 9 at %b, the model holds %b", name, expected, results_current));
      predict_status_register(predicted, mask);
      mask[STATUS_CURRENT] = 1'b0;
      if ((value & mask) !== (predicted & mask))
        error($sformatf("%s: STATUS %h, expected %h under mask %h", name, value, predicted, mask));
      $display("%s: STATUS %h, bit 9 is %b", name, value, value[STATUS_CURRENT]);
    endfunction

    task automatic current_now(string name, bit expected);
      int             ticket;
      response_record record;
      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      check_current(name, status_word(record), expected);
    endtask

    // STATUS whose header is taken in the cycle after the header of the previous command
    task automatic current_behind(string name, int previous, bit expected);
      int             ticket;
      response_record record;
      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      if (take_cycle[ticket] != take_cycle[previous] + 1)
        error($sformatf("bench: %s taken %0d cycles after the command before it", name,
                        take_cycle[ticket] - take_cycle[previous]));
      check_current(name, status_word(record), expected);
    endtask

    // STATUS timed against the end of the running search, which takes length cycles from its
    // header to the edge at which the monitor sees the new outputs (the edge after the last
    // result write). A header taken four cycles before that edge is queued in the cycle whose end
    // writes the last result, one taken three cycles before in the first cycle after the write.
    task automatic current_at_search_end(string name, longint length, bit after_write);
      int             ticket;
      longint         planned;
      longint         end_cycle;
      response_record record;
      wait_idle();
      end_cycle = take_cycle[search_ticket] + length;
      planned = end_cycle - (after_write ? 3 : 4);
      while (vif.core_cycle < planned - 1) @(negedge vif.core_clk);
      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), name, ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      if (take_cycle[ticket] != planned)
        error($sformatf("bench: %s taken in cycle %0d, planned %0d", name, take_cycle[ticket], planned));
      if (!after_write) check_current(name, status_word(record), 1'b0);
      wait_search_end();
      if (search_end_cycle != end_cycle)
        error($sformatf("bench: search ended in cycle %0d, planned %0d for %s", search_end_cycle, end_cycle, name));

      // The setting of a clean search is taken at the edge after the write, so this read sees it
      if (after_write) begin
        pending_state = search_no_clean ? 0 : 1;
        check_current(name, status_word(record), 1'b1);
      end
      pending_state = 0;
      check_search();
      wait_settings();
    endtask

    function automatic string entries_problem(logic [31:0] words[$], logic [63:0] entries[$], int first);
      logic [63:0] value;
      if (words.size() != 2 * entries.size())
        return $sformatf("%0d data words, expected %0d", words.size(), 2 * entries.size());
      foreach (entries[i]) begin
        value = {words[2*i + 1], words[2*i]};
        if (value !== entries[i]) return $sformatf("entry %0d is %h, expected %h", first + i, value, entries[i]);
      end
      return "";
    endfunction

    // Table or capture read checked word for word against the model
    task automatic read_checked(logic [3:0] opcode, int first, int count);
      logic [63:0]    entries[$];
      logic [31:0]    wrong[$];
      string          name;
      string          problem;
      int             ticket;
      response_record record;
      for (int i = 0; i < count; i++) begin
        case (opcode)
          OP_RESULT_READ: begin
            if (!result_new_known[first + i]) fatal($sformatf("bench: result entry %0d is not known", first + i));
            entries.push_back(result_new[first + i]);
          end
          OP_TRIAL_READ: begin
            if (!trial_known[first + i]) fatal($sformatf("bench: trial entry %0d is not known", first + i));
            entries.push_back(trial_value[first + i]);
          end
          default: begin
            if (!bank_known) fatal("bench: the capture is not known");
            entries.push_back(slice_value(first + i));
          end
        endcase
      end
      case (opcode)
        OP_RESULT_READ: name = "RESULT_READ";
        OP_TRIAL_READ:  name = "TRIAL_READ";
        default:        name = "CAPTURE_READ";
      endcase
      name = $sformatf("%s %0d+%0d while STATUS bit 9 is 1", name, first, count);
      command(make_header(opcode, count - 1, first), none_payload(), name, ticket, EXPECT_HEADER);
      wait_ticket(ticket, record);
      problem = entries_problem(record.data, entries, first);
      if (problem != "") error($sformatf("%s: %s", name, problem));

      // The compare must see a single wrong bit, here bit 41 of the first entry
      wrong = record.data;
      if (wrong.size() > 1) wrong[1][9] = ~wrong[1][9];
      if (entries_problem(wrong, entries, first) == "")
        error($sformatf("bench: %s: a wrong bit 41 in entry %0d is not seen", name, first));
    endtask

    // Every event of STATUS bit 9 (results_current), on the decoder case. Searches of two trials
    // take the same number of cycles each time, so reads can be timed against their end.
    task automatic test_results();
      logic [63:0]    words[$];
      logic [63:0]    payload[$];
      logic [63:0]    result_probe;
      logic [63:0]    value;
      longint         length;
      longint         length_probe;
      longint         last_write;
      longint         rises;
      longint         base;
      int             ticket;
      int             status_ticket;
      int             starts[3];
      response_record record;
      watchdog_ns = 150000.0;
      in_gap_percent = 0;
      bring_up();
      load_case("decoder");
      current_now("STATUS after power-up", 1'b0);

      // First capture and a search of 12 trials
      use_case_stream();
      capture(2, 20, 1'b1);
      current_now("STATUS after the first capture", 1'b0);
      load_case_trials();
      wait_idle();
      search_begin(12);
      cycles(2000);
      current_now("STATUS during the first search", 1'b0);
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_settings();
      current_now("STATUS after the first search", 1'b1);

      // Reads from entries and slices 4k + 1
      starts = '{1, 5, 9};
      foreach (starts[i]) begin
        read_checked(OP_RESULT_READ, starts[i], 3);
        read_checked(OP_TRIAL_READ, starts[i], 3 + i);
        read_checked(OP_CAPTURE_READ, starts[i], 4 + i);
      end
      read_checked(OP_CAPTURE_READ, 4 * ($urandom % 480) + 1, 64);
      read_checked(OP_CAPTURE_READ, 2041, 7);
      current_now("STATUS after the reads", 1'b1);

      // Second search on the same capture. The STATUS header right behind SEARCH_START is queued
      // in the third cycle after the edge at which search_done falls.
      search_begin(2);
      current_behind("STATUS right behind an accepted SEARCH_START", search_ticket, 1'b0);
      cycles(1000);
      current_now("STATUS during the second search", 1'b0);
      wait_search_end();
      pending_state = 0;
      check_search();
      wait_settings();
      length = search_measured;
      current_now("STATUS after the second search", 1'b1);

      // Third and fourth searches, with STATUS queued in the cycle of the last result write and in
      // the cycle after it. The fourth has a CAPTURE_ARM refused with BUSY right behind its start.
      search_begin(2);
      current_at_search_end("STATUS queued in the cycle that writes the last result", length, 1'b0);
      search_begin(2);
      command(make_header(OP_CAPTURE_ARM, 0, 3), none_payload(), "CAPTURE_ARM lane 3 during a search", ticket);
      current_behind("STATUS right behind a CAPTURE_ARM refused with BUSY", ticket, 1'b0);
      current_at_search_end("STATUS queued in the first cycle after the last result write", length, 1'b1);

      // Refused commands, with a setting pending
      set_pattern.set_mode(READY_NEVER);
      full_search(2);
      current_now("STATUS with the setting pending", 1'b1);
      search_begin(2);
      current_now("STATUS after a SEARCH_START refused with BUSY", 1'b1);
      send(make_header(OP_CAPTURE_ARM, 0, 9), "CAPTURE_ARM lane 9");
      current_now("STATUS after a CAPTURE_ARM refused with BAD_HEADER", 1'b1);
      send(make_header(OP_CAPTURE_ARM, 0, 1, 4'h2), "CAPTURE_ARM with reserved bits");
      current_now("STATUS after a CAPTURE_ARM with reserved bits", 1'b1);
      send(make_header(OP_REG_READ, 0, 3), "register 3");
      current_now("STATUS after a REG_READ refused with BAD_RANGE", 1'b1);
      for (int i = 0; i < 3; i++) payload.push_back({$urandom, $urandom});
      command(make_header(OP_TRIAL_WRITE, 2, 254), payload, "TRIAL_WRITE 254 to 256", ticket);
      current_now("STATUS after a TRIAL_WRITE refused with BAD_RANGE", 1'b1);
      send(make_header(4'hB, 0, 0), "opcode B");
      current_now("STATUS after an unknown opcode", 1'b1);
      set_pattern.set_mode(READY_ALWAYS);
      wait_settings();
      pending_state = 0;
      current_now("STATUS after the setting was taken", 1'b1);

      // Lane reset with the results current. The STATUS sent as it begins is queued while
      // lane_rst_n and the synchronized lane reset are both low.
      command(make_header(OP_REG_READ, 0, REG_STATUS), none_payload(), "STATUS during a lane reset", status_ticket,
              EXPECT_HEADER);
      lane_reset(6, 1'b0, 0);
      wait_ticket(status_ticket, record);
      check_current("STATUS during a lane reset", status_word(record), 1'b1);
      current_now("first STATUS after a lane reset", 1'b1);

      // Accepted CAPTURE_ARM. The STATUS header right behind it is queued in the fourth cycle
      // after the edge at which capture_armed rises. A lane reset then cuts the capture, which
      // completes from the restarted stream.
      lane_idle_flags = 1'b0;
      repeat (4) @(posedge vif.lane_clk);
      command(make_header(OP_CAPTURE_ARM, 0, 5), none_payload(), "CAPTURE_ARM lane 5", ticket);
      current_behind("STATUS right behind an accepted CAPTURE_ARM", ticket, 1'b0);
      cycles(48);
      base = lane_stream_sent;
      queue_stream(0, 1'b0);
      while (lane_stream_sent < base + 84) @(posedge vif.lane_clk);
      lane_reset(6, 1'b1, 20);
      current_now("first STATUS after a lane reset that cut the capture", 1'b0);
      wait_lane_drained();
      wait_capture_complete();
      lane_idle_flags = 1'b1;
      current_now("STATUS after the new capture completed", 1'b0);
      full_search(2);
      current_now("STATUS after a search on the new capture", 1'b1);

      // Core reset with the results current. The STATUS held on cfg_in is taken at the third edge
      // after core_rst_n rises and queued in the third cycle after that, the first that a read can
      // land in after the reset.
      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
      wait_ticket(reset_ticket, record);
      check_current("first STATUS after a core reset", status_word(record), 1'b0);

      // Core reset at the last result write of a one-trial search of trial 3, run once whole for
      // its length. The synchronized reset asserts in the cycle whose end writes the result. Entry
      // 0 holds trial 0's result before it, so the result of trial 3 shows that the write was made.
      capture(4, 20, 1'b1);
      words.delete();
      words.push_back(case_trials[3]);
      write_trials(0, words);
      wait_idle();
      full_search(1);
      length_probe = search_measured;
      result_probe = result_new[0];
      words.delete();
      words.push_back(case_trials[0]);
      write_trials(0, words);
      wait_idle();
      full_search(1);
      if (result_new[0] === result_probe) fatal("bench: trials 0 and 3 of the decoder case give one result");
      current_now("STATUS before the core reset at the last result write", 1'b1);
      words.delete();
      words.push_back(case_trials[3]);
      write_trials(0, words);
      wait_idle();
      rises = set_rises;
      search_begin(1);
      wait_idle();
      last_write = take_cycle[search_ticket] + length_probe;
      while (vif.core_cycle < last_write - 4) @(negedge vif.core_clk);
      core_reset_assert(make_header(OP_REG_READ, 0, REG_STATUS));
      if (vif.core_cycle != last_write - 1)
        error($sformatf("bench: synchronized reset from cycle %0d, planned %0d", vif.core_cycle, last_write - 1));
      core_reset_release(make_header(OP_REG_READ, 0, REG_STATUS));
      wait_ticket(reset_ticket, record);
      check_current("first STATUS after a core reset at the last result write", status_word(record), 1'b0);
      command(make_header(OP_RESULT_READ, 0, 0), none_payload(), "result entry 0 after the core reset", ticket,
              EXPECT_HEADER);
      wait_ticket(ticket, record);
      value = record.data.size() == 2 ? {record.data[1], record.data[0]} : 'x;
      if (value !== result_probe)
        error($sformatf("bench: result entry 0 is %h after the core reset, the search writes %h, so the reset missed the write",
                        value, result_probe));
      if (set_rises != rises) error("bench: a setting was offered though the core reset met the last result write");
      result_old[0] = value;
      result_new[0] = value;
      $display("test results: %0d named checks of STATUS bit 9", results_checks);
    endtask

    function automatic entry_queue_t none_payload();
      entry_queue_t none;
      return none;
    endfunction

  endclass

endpackage
