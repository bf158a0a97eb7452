// Unit testbench of the configuration engine and the search controller.
module control_tb;

  import porphyry_pkg::*;
  import control_tb_pkg::*;

  localparam int CORE_HALF = 400;               // ps, 1.25 GHz
  localparam int LANE_HALF = 602;               // ps, 830 MHz
  localparam int TIMEOUT = 400000;              // cycles for any single wait

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_reset_n = 1'b0;
  int   cycle = 0;
  int   seed = 1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LANE_HALF) lane_clk = ~lane_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // KNOBS
  int   in_gap_percent = 30;
  int   out_ready_percent = 70;
  int   set_ready_percent = 50;
  int   replica_percent = 50;
  int   run_cycles = 40;
  int   result_delay = 5;
  int   result_gap = 3;
  logic replica_hold = 1'b0;
  int   capture_cycles = 60;
  logic capture_hold = 1'b0;
  int   done_linger = 0;

  // DEVICE WIRES
  logic        scan_en = 1'b0;
  logic        cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic        cfg_out_ready;
  logic        set_valid;
  logic [63:0] set_data;
  logic [2:0]  set_lane;
  logic        set_ready;
  logic        arm_request;
  logic        capture_done;
  logic        search_start;
  logic [8:0]  search_trial_count;
  logic [2:0]  search_lane;
  logic        search_busy;
  logic        search_done;
  logic        search_no_clean;
  logic [7:0]  search_trial_index;
  logic [7:0]  search_best_index;
  logic [23:0] search_cycles;
  logic        host_table_valid;
  logic        host_table_result;
  logic        host_table_write;
  logic [7:0]  host_table_address;
  logic [63:0] host_table_write_data;
  logic        host_table_ready;
  logic        host_table_read_valid;
  logic [63:0] host_table_read_data;
  logic        host_read_valid;
  logic [10:0] host_read_slice;
  logic        host_read_ready;
  logic        read_data_valid;
  logic        read_data_host;
  logic [63:0] read_data;
  logic        trial_valid;
  logic [63:0] trial_word;
  logic        trial_ready;
  logic        locator_valid;
  logic [3:0]  locator_errors;
  logic        locator_uncorrectable;
  logic        locator_trial_last;
  logic        trial_ram_enable;
  logic        trial_ram_write;
  logic [7:0]  trial_ram_address;
  logic [63:0] trial_ram_write_data;
  logic [63:0] trial_ram_read_data;
  logic        result_ram_enable;
  logic        result_ram_write;
  logic [7:0]  result_ram_address;
  logic [63:0] result_ram_write_data;
  logic [63:0] result_ram_read_data;
  int          host_reads;
  int          trials_taken;
  int          trials_run;
  int          captures_completed;
  int          captures_aborted;
  logic        capturing;

  // UNITS UNDER TEST
  config_engine u_config (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .cfg_in_valid          (cfg_in_valid),
    .cfg_in_data           (cfg_in_data),
    .cfg_in_ready          (cfg_in_ready),
    .cfg_out_valid         (cfg_out_valid),
    .cfg_out_data          (cfg_out_data),
    .cfg_out_ready         (cfg_out_ready),
    .arm_request           (arm_request),
    .capture_done          (capture_done),
    .search_start          (search_start),
    .search_trial_count    (search_trial_count),
    .search_lane           (search_lane),
    .search_busy           (search_busy),
    .search_done           (search_done),
    .search_no_clean       (search_no_clean),
    .search_trial_index    (search_trial_index),
    .search_best_index     (search_best_index),
    .search_cycles         (search_cycles),
    .setting_pending       (set_valid),
    .host_table_valid      (host_table_valid),
    .host_table_result     (host_table_result),
    .host_table_write      (host_table_write),
    .host_table_address    (host_table_address),
    .host_table_write_data (host_table_write_data),
    .host_table_ready      (host_table_ready),
    .host_table_read_valid (host_table_read_valid),
    .host_table_read_data  (host_table_read_data),
    .host_read_valid       (host_read_valid),
    .host_read_slice       (host_read_slice),
    .host_read_ready       (host_read_ready),
    .read_data_valid       (read_data_valid),
    .read_data_host        (read_data_host),
    .read_data             (read_data)
  );

  search_controller u_search (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .search_start          (search_start),
    .search_trial_count    (search_trial_count),
    .search_lane           (search_lane),
    .search_busy           (search_busy),
    .search_done           (search_done),
    .search_no_clean       (search_no_clean),
    .search_trial_index    (search_trial_index),
    .search_best_index     (search_best_index),
    .search_cycles         (search_cycles),
    .trial_valid           (trial_valid),
    .trial_word            (trial_word),
    .trial_ready           (trial_ready),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last),
    .trial_ram_enable      (trial_ram_enable),
    .trial_ram_write       (trial_ram_write),
    .trial_ram_address     (trial_ram_address),
    .trial_ram_write_data  (trial_ram_write_data),
    .trial_ram_read_data   (trial_ram_read_data),
    .result_ram_enable     (result_ram_enable),
    .result_ram_write      (result_ram_write),
    .result_ram_address    (result_ram_address),
    .result_ram_write_data (result_ram_write_data),
    .result_ram_read_data  (result_ram_read_data),
    .host_table_valid      (host_table_valid),
    .host_table_result     (host_table_result),
    .host_table_write      (host_table_write),
    .host_table_address    (host_table_address),
    .host_table_write_data (host_table_write_data),
    .host_table_ready      (host_table_ready),
    .host_table_read_valid (host_table_read_valid),
    .host_table_read_data  (host_table_read_data),
    .set_valid             (set_valid),
    .set_data              (set_data),
    .set_lane              (set_lane),
    .set_ready             (set_ready)
  );

  // MEMORIES AND STAND-INS
  table_sram u_trial_ram (
    .clk        (core_clk),
    .enable     (trial_ram_enable),
    .write      (trial_ram_write),
    .address    (trial_ram_address),
    .write_data (trial_ram_write_data),
    .read_data  (trial_ram_read_data)
  );

  table_sram u_result_ram (
    .clk        (core_clk),
    .enable     (result_ram_enable),
    .write      (result_ram_write),
    .address    (result_ram_address),
    .write_data (result_ram_write_data),
    .read_data  (result_ram_read_data)
  );

  control_crossbar_model u_crossbar (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .seed            (seed),
    .replica_percent (replica_percent),
    .host_read_valid (host_read_valid),
    .host_read_slice (host_read_slice),
    .host_read_ready (host_read_ready),
    .read_data_valid (read_data_valid),
    .read_data_host  (read_data_host),
    .read_data       (read_data),
    .host_reads      (host_reads)
  );

  control_replica_model u_replica (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .seed                  (seed),
    .run_cycles            (run_cycles),
    .result_delay          (result_delay),
    .result_gap            (result_gap),
    .hold                  (replica_hold),
    .search_start          (search_start),
    .trial_valid           (trial_valid),
    .trial_word            (trial_word),
    .trial_ready           (trial_ready),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last),
    .trials_taken          (trials_taken),
    .trials_run            (trials_run)
  );

  control_capture_model u_lane (
    .lane_clk           (lane_clk),
    .seed               (seed),
    .capture_cycles     (capture_cycles),
    .hold               (capture_hold),
    .done_linger        (done_linger),
    .arm_request        (arm_request),
    .capture_done       (capture_done),
    .captures_completed (captures_completed),
    .captures_aborted   (captures_aborted),
    .capturing          (capturing)
  );

  // CHECK COUNTING
  int    errors = 0;
  int    test_errors = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;
  string test_name = "";

  function automatic void fail(input string message);
    $display("ERROR %0t [%s]: %s", $time, test_name, message);
    errors++;
  endfunction

  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endfunction

  // HOST SENDER
  logic [31:0] send_queue [$];
  int          words_taken = 0;
  logic [63:0] send_state;

  always @(posedge core_clk) begin
    send_state = random_step(send_state);
    if (!core_reset_n) begin
      cfg_in_valid <= 1'b0;
    end
    else begin
      if (cfg_in_valid && cfg_in_ready) begin
        words_taken <= words_taken + 1;
      end
      if (!cfg_in_valid || cfg_in_ready) begin
        if (send_queue.size() > 0 && int'(send_state[6:0] % 100) >= in_gap_percent) begin
          cfg_in_valid <= 1'b1;
          cfg_in_data <= send_queue.pop_front();
        end
        else begin
          cfg_in_valid <= 1'b0;
          cfg_in_data <= send_state[63:32];
        end
      end
    end
  end

  // HOST RECEIVER
  logic [31:0] receive_queue [$];
  logic [63:0] receive_state;
  logic        out_waiting = 1'b0;
  logic [31:0] out_waiting_data;
  int          words_received = 0;

  always @(posedge core_clk) begin
    receive_state = random_step(receive_state);
    if (core_reset_n && out_waiting) begin
      check(cfg_out_valid === 1'b1, "cfg_out_valid fell before the word was taken");
      check(cfg_out_data === out_waiting_data, "cfg_out_data changed before the word was taken");
    end
    if (cfg_out_valid && cfg_out_ready) begin
      receive_queue.push_back(cfg_out_data);
      words_received <= words_received + 1;
    end
    out_waiting <= cfg_out_valid && !cfg_out_ready && core_reset_n;
    out_waiting_data <= cfg_out_data;
    cfg_out_ready <= int'(receive_state[6:0] % 100) < out_ready_percent;
  end

  // SETTING RECEIVER
  logic [66:0] set_queue [$];
  logic [63:0] set_state;
  logic        set_waiting = 1'b0;
  logic [66:0] set_waiting_data;

  always @(posedge core_clk) begin
    set_state = random_step(set_state);
    if (core_reset_n && set_waiting) begin
      check(set_valid === 1'b1, "set_valid fell before the setting was taken");
      check({set_lane, set_data} === set_waiting_data, "setting changed before it was taken");
    end
    if (set_valid && set_ready) begin
      set_queue.push_back({set_lane, set_data});
    end
    set_waiting <= set_valid && !set_ready && core_reset_n;
    set_waiting_data <= {set_lane, set_data};
    set_ready <= int'(set_state[6:0] % 100) < set_ready_percent;
  end

  // RESET BEHAVIOUR
  logic reset_previous = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      check(cfg_in_ready === 1'b0, "cfg_in_ready high in reset");
      check(cfg_out_valid === 1'b0, "cfg_out_valid high in reset");
      check(set_valid === 1'b0, "set_valid high in reset");
    end
    else if (!reset_previous) begin
      check(cfg_in_ready === 1'b1, "cfg_in_ready low in the first cycle after reset");
    end
    reset_previous <= core_reset_n;
  end

  // HANDSHAKE STABILITY BETWEEN UNITS
  logic        table_waiting = 1'b0;
  logic [73:0] table_waiting_request;
  logic        slice_waiting = 1'b0;
  logic [10:0] slice_waiting_request;
  logic        trial_waiting = 1'b0;
  logic [63:0] trial_waiting_word;

  int table_wait_cycles = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && host_table_valid && !host_table_ready) begin
      table_wait_cycles++;
      check(table_wait_cycles <= 1, "table request held back for more than one cycle");
    end
    else begin
      table_wait_cycles = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (table_waiting) begin
        check(host_table_valid === 1'b1, "table request dropped");
        check({host_table_result, host_table_write, host_table_address, host_table_write_data} === table_waiting_request,
              "table request changed while waiting");
      end
      if (slice_waiting) begin
        check(host_read_valid === 1'b1, "slice request dropped");
        check(host_read_slice === slice_waiting_request, "slice request changed while waiting");
      end
      if (trial_waiting) begin
        check(trial_valid === 1'b1, "trial offer dropped");
        check(trial_word === trial_waiting_word, "trial word changed while offered");
      end
    end
    table_waiting <= core_reset_n && host_table_valid && !host_table_ready;
    table_waiting_request <= {host_table_result, host_table_write, host_table_address, host_table_write_data};
    slice_waiting <= core_reset_n && host_read_valid && !host_read_ready;
    slice_waiting_request <= host_read_slice;
    trial_waiting <= core_reset_n && trial_valid && !trial_ready;
    trial_waiting_word <= trial_word;
  end

  // TABLE MIRRORS
  // The mirrors follow the memory pins, so every read is checked against the
  // contents at the edge where the memory performed it.
  logic [63:0] trial_mirror [256];
  logic [63:0] result_mirror [256];
  int          result_write_cycle [256];
  int          results_written = 0;
  int          fetch_expected = 0;
  int          start_cycle = 0;
  int          last_count = 0;
  logic        host_trial_read_taken = 1'b0;
  logic [63:0] host_read_expected [$];

  typedef struct packed {
    logic        meet;
    logic [63:0] value;
  } table_read_t;

  table_read_t table_reads [$];
  logic        request_meet = 1'b0;
  logic [63:0] request_meet_value;
  logic        previous_result_read = 1'b0;
  logic [7:0]  previous_result_address;
  int          meets = 0;
  int          meets_blocked = 0;
  int          trial_collisions = 0;

  always @(posedge core_clk) begin
    logic result_read_request;
    logic take;
    if (search_start) begin
      start_cycle = cycle;
      last_count = int'(search_trial_count);
      fetch_expected = 0;
    end

    // TRIAL TABLE
    if (trial_ram_enable) begin
      if (trial_ram_write) begin
        trial_mirror[trial_ram_address] = trial_ram_write_data;
      end
      else if (host_trial_read_taken) begin
        host_read_expected.push_back(trial_mirror[trial_ram_address]);
      end
      else begin
        check(search_busy === 1'b1, "trial fetch outside a search");
        check(int'(trial_ram_address) == fetch_expected, $sformatf("fetch of trial %0d, expected %0d", trial_ram_address, fetch_expected));
        fetched_words.push_back(trial_mirror[trial_ram_address]);
        fetch_expected++;
      end
    end
    if (host_table_valid && !host_table_ready && !host_table_result && search_busy) begin
      trial_collisions++;
    end
    host_trial_read_taken <= core_reset_n && host_table_valid && host_table_ready && !host_table_result && !host_table_write;

    // RESULT TABLE
    result_read_request = host_table_valid && host_table_result && !host_table_write;
    if (result_ram_enable) begin
      if (result_ram_write) begin
        int index;
        index = int'(result_ram_address);
        check(result_ram_write_data === result_word(index, program_counts[index]),
              $sformatf("result %0d written as %h, expected %h", index, result_ram_write_data, result_word(index, program_counts[index])));
        result_mirror[result_ram_address] = result_ram_write_data;
        result_write_cycle[result_ram_address] = cycle;
        results_written++;
        if (result_read_request && host_table_address == result_ram_address) begin
          request_meet = 1'b1;
          request_meet_value = result_ram_write_data;
          meets++;
          if (previous_result_read && previous_result_address == result_ram_address) begin
            meets_blocked++;
          end
        end
      end
      else begin
        host_read_expected.push_back(result_mirror[result_ram_address]);
      end
    end
    take = core_reset_n && host_table_valid && host_table_ready && !host_table_write;
    if (take) begin
      table_reads.push_back({request_meet, request_meet_value});
      request_meet = 1'b0;
    end
    previous_result_read <= result_read_request && !take;
    previous_result_address <= host_table_address;

    // HOST READ RETURNS
    if (host_table_read_valid) begin
      if (host_read_expected.size() == 0 || table_reads.size() == 0) begin
        fail("table read data without a read");
      end
      else begin
        check(host_table_read_data === host_read_expected[0],
              $sformatf("table read returned %h, memory held %h", host_table_read_data, host_read_expected[0]));
        if (table_reads[0].meet) begin
          check(host_table_read_data === table_reads[0].value, "read that met a search write returned the old value");
        end
        void'(host_read_expected.pop_front());
        void'(table_reads.pop_front());
      end
    end

    if (!core_reset_n) begin
      host_read_expected.delete();
      table_reads.delete();
      request_meet = 1'b0;
    end
  end

  // CAPTURE REQUEST RULE
  logic done_first;
  logic done_seen;
  logic done_seen_previous = 1'b0;
  logic request_previous = 1'b0;
  int   request_low_cycles = 0;
  int   request_rises = 0;

  always @(posedge core_clk) begin
    done_first <= capture_done;
    done_seen <= done_first;
    done_seen_previous <= done_seen;
    if (arm_request && !request_previous) begin
      request_rises++;
      check(request_low_cycles >= 8, $sformatf("request rose after %0d low cycles", request_low_cycles));
      check(done_seen_previous === 1'b0, "request rose while done was seen high");
    end
    request_low_cycles = arm_request ? 0 : request_low_cycles + 1;
    request_previous <= arm_request;
  end

  // HOST TASKS
  task automatic send(input logic [31:0] word);
    send_queue.push_back(word);
  endtask

  task automatic receive(output logic [31:0] word);
    int waited;
    waited = 0;
    while (receive_queue.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("no response word");
        $fatal(1, "testbench stalled");
      end
    end
    word = receive_queue.pop_front();
  endtask

  task automatic expect_word(input logic [31:0] expected, input string what);
    logic [31:0] word;
    receive(word);
    check(word === expected, $sformatf("%s: got %h, expected %h", what, word, expected));
  endtask

  task automatic command(input logic [31:0] head, input logic [3:0] status);
    send(head);
    expect_word(response(head, status), $sformatf("response to %h", head));
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    logic [31:0] head;
    head = header(OP_REG_READ, 0, index);
    send(head);
    expect_word(response(head, STATUS_OK), "register read header");
    receive(value);
  endtask

  task automatic write_trials(input int address, input logic [63:0] words [$], input logic [3:0] status);
    logic [31:0] head;
    head = header(OP_TRIAL_WRITE, words.size() - 1, address);
    send(head);
    foreach (words[entry]) begin
      send(words[entry][31:0]);
      send(words[entry][63:32]);
    end
    expect_word(response(head, status), "trial write response");
  endtask

  task automatic read_table(input logic [3:0] opcode, input int address, input int count,
                            input logic [3:0] status, output logic [63:0] words [$]);
    logic [31:0] head;
    logic [31:0] low;
    logic [31:0] high;
    head = header(opcode, count - 1, address);
    words.delete();
    send(head);
    expect_word(response(head, status), "table read response");
    if (status == STATUS_OK) begin
      for (int entry = 0; entry < count; entry++) begin
        receive(low);
        receive(high);
        words.push_back({high, low});
      end
    end
  endtask

  task automatic check_table(input logic [3:0] opcode, input int address, input int count);
    logic [63:0] words [$];
    read_table(opcode, address, count, STATUS_OK, words);
    foreach (words[entry]) begin
      if (opcode == OP_TRIAL_READ) begin
        check(words[entry] === trial_mirror[address + entry], $sformatf("trial %0d read %h, held %h", address + entry, words[entry], trial_mirror[address + entry]));
      end
      else begin
        check(words[entry] === result_mirror[address + entry], $sformatf("result %0d read %h, held %h", address + entry, words[entry], result_mirror[address + entry]));
      end
    end
  endtask

  task automatic check_slices(input int address, input int count);
    logic [31:0] head;
    logic [31:0] low;
    logic [31:0] high;
    head = header(OP_CAPTURE_READ, count - 1, address);
    send(head);
    expect_word(response(head, STATUS_OK), "capture read response");
    for (int slice = address; slice < address + count; slice++) begin
      receive(low);
      receive(high);
      check({high, low} === slice_value(slice), $sformatf("slice %0d read %h", slice, {high, low}));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || receive_queue.size() > 0 || cfg_out_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "testbench stalled waiting for idle");
      end
    end
    wait_cycles(20);
  endtask

  task automatic core_reset(input int length);
    @(posedge core_clk);
    core_reset_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    send_queue.delete();
    core_reset_n <= 1'b1;
    @(posedge core_clk);
    receive_queue.delete();
    fetched_words.delete();
  endtask

  // CAPTURE AND SEARCH TASKS
  task automatic read_status(output logic [31:0] value);
    read_register(int'(REG_STATUS), value);
  endtask

  task automatic wait_capture(input int lane);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      wait_cycles(50);
      read_status(value);
      polls++;
      if (polls > 2000) begin
        $fatal(1, "capture never completed");
      end
    end while (value[1] !== 1'b1);
    check(value[0] === 1'b0, "capture still armed after completion");
    check(int'(value[4:2]) == lane, "capture lane in status");
  endtask

  task automatic arm_and_capture(input int lane);
    command(header(OP_CAPTURE_ARM, 0, lane), STATUS_OK);
    wait_capture(lane);
  endtask

  task automatic wait_search_done(output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      read_status(value);
      polls++;
      if (polls > 20000) begin
        $fatal(1, "search never finished");
      end
    end while (value[6] !== 1'b1);
  endtask

  function automatic int expected_best(input int count);
    int best;
    best = 0;
    for (int trial = 1; trial < count; trial++) begin
      if (rank_key(result_word(trial, program_counts[trial])) < rank_key(result_word(best, program_counts[best]))) begin
        best = trial;
      end
    end
    return best;
  endfunction

  // Runs a search of count trials to the end and checks everything it shows.
  task automatic run_search(input int count, input int lane, input int best_expected);
    logic [31:0] value;
    logic [63:0] words [$];
    int best;
    int written_before;
    int waited;
    logic no_clean;
    logic [63:0] best_result;
    written_before = results_written;
    best = expected_best(count);
    if (best_expected >= 0) begin
      check(best == best_expected, $sformatf("testbench ranking chose %0d, the case needs %0d", best, best_expected));
    end
    best_result = result_word(best, program_counts[best]);
    no_clean = best_result[18:16] != 3'd0;
    set_queue.delete();
    command(header(OP_SEARCH_START, count - 1, 0), STATUS_OK);
    wait_search_done(value);
    check(value[5] === 1'b0, "status busy after the search");
    check(value[9] === 1'b1, "status bit 9 (results_current) after the search");
    check(value[7] === no_clean, "status no_clean_trial");
    check(int'(value[23:16]) == best, $sformatf("status best_index %0d, expected %0d", value[23:16], best));
    check(int'(value[31:24]) == count - 1, $sformatf("status trial_index %0d, expected %0d", value[31:24], count - 1));
    check(int'(value[4:2]) == lane, "status capture_lane after search");
    check(results_written - written_before == count, $sformatf("%0d results written, expected %0d", results_written - written_before, count));
    read_register(int'(REG_SEARCH_CYCLES), value);
    check(int'(value) == result_write_cycle[count - 1] - start_cycle + 1,
          $sformatf("search cycles %0d, expected %0d", value, result_write_cycle[count - 1] - start_cycle + 1));
    check(search_cycles == value[23:0], "search_cycles port and register differ");
    read_table(OP_RESULT_READ, 0, count, STATUS_OK, words);
    foreach (words[entry]) begin
      check(words[entry] === result_word(entry, program_counts[entry]), $sformatf("result entry %0d reads %h", entry, words[entry]));
    end
    // A search without a clean trial sends no setting.
    waited = 0;
    while (set_queue.size() == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(set_queue.size() == !no_clean, $sformatf("%0d settings sent, no_clean_trial %0b", set_queue.size(), no_clean));
    if (set_queue.size() > 0) begin
      check(set_queue[0][63:0] === received_words[best], $sformatf("set_data %h, expected %h", set_queue[0][63:0], received_words[best]));
      check(int'(set_queue[0][66:64]) == lane, "set_lane");
    end
    wait_cycles(5);
    check(set_queue.size() == !no_clean, "setting repeated");
    set_queue.delete();
  endtask

  task automatic program_random(input int count, input int uncorrectable_percent);
    logic [63:0] state;
    state = random_seed(seed, 1000 + count + cycle);
    for (int trial = 0; trial < count; trial++) begin
      for (int codeword = 0; codeword < 6; codeword++) begin
        state = random_step(state);
        if (int'(state[6:0] % 100) < uncorrectable_percent) begin
          program_counts[trial][codeword] = 16;
        end
        else begin
          program_counts[trial][codeword] = int'(state[11:8]) % (1 + int'(state[15:12]));
        end
      end
    end
  endtask

  task automatic program_trial(input int trial, input int c0, input int c1, input int c2,
                               input int c3, input int c4, input int c5);
    program_counts[trial][0] = c0;
    program_counts[trial][1] = c1;
    program_counts[trial][2] = c2;
    program_counts[trial][3] = c3;
    program_counts[trial][4] = c4;
    program_counts[trial][5] = c5;
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
    $display("TEST %s", name);
  endtask

  task automatic end_test();
    if (errors == test_errors) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end
    else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_errors);
    end
  endtask

  // GATED GROUPS
  // Each gated group has a copy here on the free-running clock, loaded by the
  // rule of its ungated form. Outside reset the gated registers must equal
  // their copies in every cycle, from the first reset on for the groups with a
  // reset and from their first load for the others. The check skips reset
  // cycles because the gated groups take the reset one edge later.
  localparam logic [2:0] PARSE_DECODE = 3'd1;
  localparam logic [2:0] PARSE_PAYLOAD = 3'd2;
  localparam logic [2:0] PARSE_TABLE = 3'd4;
  localparam logic [2:0] PARSE_CAPTURE = 3'd5;

  logic        gate_reset_seen = 1'b0;

  // search controller
  logic [2:0]  state_copy;                      // busy, done, no_clean
  logic [10:0] setup_copy;                      // last_index, lane
  logic [23:0] cycles_copy;
  logic [16:0] fetch_copy;                      // fetch_next, fetch_index, fetch_all
  logic [7:0]  result_index_copy;
  logic [2:0]  codeword_copy;
  logic [44:0] tally_copy;                      // worst, total, uncorrectable, counts
  logic        tally_known = 1'b0;
  logic [22:0] best_key_copy;                   // best_key, best_index
  logic [7:0]  trial_address_copy;
  logic        trial_address_known = 1'b0;
  logic [7:0]  result_address_copy;
  logic        result_address_known = 1'b0;

  // configuration engine
  logic [4:0]  status_copy;                     // status, respond_two
  logic [18:0] progress_copy;                   // entries_left, pointer
  logic [8:0]  trial_count_copy;
  logic        trial_count_known = 1'b0;
  logic [9:0]  table_request_copy;              // host_table_result, host_table_write, host_table_address
  logic        table_request_known = 1'b0;
  logic [10:0] slice_request_copy;
  logic        slice_request_known = 1'b0;
  logic [63:0] table_data_copy;
  logic        table_data_known = 1'b0;
  logic [3:0]  push_copy;                       // write_pointer
  logic [3:0]  promise_copy;
  logic [3:0]  low_count_copy;
  logic [2:0]  capture_lane_copy;

  function automatic void check_group(input logic known, input logic [63:0] gated, input logic [63:0] copy,
                                      input string name);
    if (core_reset_n && gate_reset_seen && known && gated !== copy) begin
      fail($sformatf("gated %s %h, ungated rule gives %h", name, gated, copy));
    end
  endfunction

  // comparison
  always @(posedge core_clk) begin
    check_group(1'b1, 64'({u_search.busy, u_search.done, u_search.no_clean}), 64'(state_copy),
                "busy, done and no_clean");
    check_group(1'b1, 64'({u_search.last_index, u_search.lane}), 64'(setup_copy), "last_index and lane");
    check_group(1'b1, 64'(u_search.cycles), 64'(cycles_copy), "cycles");
    check_group(1'b1, 64'({u_search.fetch_next, u_search.fetch_index, u_search.fetch_all}), 64'(fetch_copy),
                "fetch_next, fetch_index and fetch_all");
    check_group(1'b1, 64'(u_search.result_index), 64'(result_index_copy), "result_index");
    check_group(1'b1, 64'(u_search.codeword), 64'(codeword_copy), "codeword");
    check_group(tally_known, 64'({u_search.worst, u_search.total, u_search.uncorrectable, u_search.counts}),
                64'(tally_copy), "worst, total, uncorrectable and counts");
    check_group(1'b1, 64'({u_search.best_key, u_search.best_index}), 64'(best_key_copy), "best_key and best_index");
    check_group(trial_address_known, 64'(trial_ram_address), 64'(trial_address_copy), "trial_ram_address");
    check_group(result_address_known, 64'(result_ram_address), 64'(result_address_copy), "result_ram_address");
    check_group(1'b1, 64'({u_config.status, u_config.respond_two}), 64'(status_copy), "status and respond_two");
    check_group(1'b1, 64'({u_config.entries_left, u_config.pointer}), 64'(progress_copy), "entries_left and pointer");
    check_group(trial_count_known, 64'(search_trial_count), 64'(trial_count_copy), "search_trial_count");
    check_group(table_request_known, 64'({host_table_result, host_table_write, host_table_address}),
                64'(table_request_copy), "table request");
    check_group(slice_request_known, 64'(host_read_slice), 64'(slice_request_copy), "host_read_slice");
    check_group(table_data_known, u_config.table_data, table_data_copy, "table_data");
    check_group(1'b1, 64'(u_config.u_response.write_pointer), 64'(push_copy), "write_pointer");
    check_group(1'b1, 64'(u_config.u_response.promised), 64'(promise_copy), "promised");
    check_group(1'b1, 64'(u_config.u_capture.low_count), 64'(low_count_copy), "low_count");
    check_group(1'b1, 64'(u_config.u_capture.capture_lane), 64'(capture_lane_copy), "capture_lane");
  end

  // search controller copies
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      gate_reset_seen <= 1'b1;
    end

    if (!core_reset_n) begin
      state_copy <= '0;
      setup_copy <= '0;
      cycles_copy <= 24'd0;
    end
    else if (u_search.start) begin
      state_copy <= 3'b100;
      setup_copy <= {8'(search_trial_count - 9'd1), search_lane};
      cycles_copy <= 24'd1;
    end
    else if (u_search.busy) begin
      cycles_copy <= cycles_copy + 24'd1;
      if (u_search.final_write) begin
        state_copy <= {1'b0, 1'b1, ~u_search.clean_found};
      end
    end

    if (!core_reset_n || u_search.start) begin
      fetch_copy <= '0;
      result_index_copy <= 8'd0;
      codeword_copy <= 3'd0;
    end
    else begin
      if (u_search.fetch_plan_next) begin
        fetch_copy <= {fetch_copy[16:9] + 8'd1, fetch_copy[16:9], fetch_copy[16:9] == u_search.last_index};
      end
      if (u_search.result_complete) begin
        result_index_copy <= result_index_copy + 8'd1;
        codeword_copy <= 3'd0;
      end
      else if (u_search.result_accept) begin
        codeword_copy <= codeword_copy + 3'd1;
      end
    end

    if (u_search.result_accept) begin
      tally_copy <= {u_search.worst_next, u_search.total_next, u_search.uncorrectable_next, u_search.counts_next};
      tally_known <= 1'b1;
    end

    if (!core_reset_n || u_search.start) begin
      best_key_copy <= {15'h7fff, 8'd0};
    end
    else if (u_search.rank_pending & u_search.better) begin
      best_key_copy <= {u_search.candidate_key, u_search.result_word[31:24]};
    end

    if (u_search.fetch_plan) begin
      trial_address_copy <= u_search.fetch_index;
      trial_address_known <= 1'b1;
    end
    else if (u_search.host_trial_take) begin
      trial_address_copy <= host_table_address;
      trial_address_known <= 1'b1;
    end

    if (u_search.write_plan) begin
      result_address_copy <= u_search.result_word[31:24];
      result_address_known <= 1'b1;
    end
    else if (u_search.host_result_take) begin
      result_address_copy <= host_table_address;
      result_address_known <= 1'b1;
    end
  end

  // configuration engine copies
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_copy <= {STATUS_OK, 1'b0};
      progress_copy <= '0;
    end
    else if (u_config.state == PARSE_DECODE) begin
      status_copy <= {u_config.decoded_status, u_config.decoded_ok & (u_config.opcode == OP_REG_READ)};
      progress_copy <= {u_config.count, u_config.address[10:0]};
    end
    else if ((u_config.state == PARSE_PAYLOAD && u_config.payload_high_take)
             || ((u_config.state == PARSE_TABLE || u_config.state == PARSE_CAPTURE) && u_config.issue)) begin
      progress_copy <= {progress_copy[18:11] - 8'd1, progress_copy[10:0] + 11'd1};
    end

    if (u_config.state == PARSE_DECODE) begin
      trial_count_copy <= 9'(u_config.count) + 9'd1;
      trial_count_known <= 1'b1;
    end

    if ((u_config.payload_high_take && u_config.ok) || u_config.table_issue) begin
      table_request_copy <= {u_config.opcode == OP_RESULT_READ, u_config.opcode == OP_TRIAL_WRITE,
                             u_config.pointer[7:0]};
      table_request_known <= 1'b1;
    end

    if (u_config.slice_issue) begin
      slice_request_copy <= u_config.pointer;
      slice_request_known <= 1'b1;
    end

    table_data_copy <= host_table_read_data;
    if (host_table_read_valid) begin
      table_data_known <= 1'b1;
    end

    if (!core_reset_n) begin
      push_copy <= '0;
      promise_copy <= '0;
    end
    else begin
      push_copy <= u_config.u_response.write_pointer_next;
      promise_copy <= promise_copy
                    + (u_config.reserve ? 4'd2 : 4'd0)
                    + (u_config.push_reserved ? 4'd0 : 4'(u_config.push_words));
    end

    if (!core_reset_n || arm_request) begin
      low_count_copy <= 4'd0;
    end
    else if (!u_config.u_capture.low_enough) begin
      low_count_copy <= low_count_copy + 4'd1;
    end

    if (!core_reset_n) begin
      capture_lane_copy <= 3'd0;
    end
    else if (u_config.arm) begin
      capture_lane_copy <= u_config.command[2:0];
    end
  end

  `include "control_tests.svh"

endmodule
