  // TEST HELPERS
  logic [63:0] test_state;

  function automatic logic [31:0] test_random();
    test_state = random_step(test_state);
    return test_state[63:32];
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(test_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] status_expected(input logic armed, input logic complete, input int lane);
    return {24'd0, 3'(lane), complete, armed};
  endfunction

  task automatic check_status_fields(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    check((value & mask) === (expected & mask), $sformatf("%s: status %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  task automatic write_random_trials(input int address, input int count);
    logic [63:0] words [$];
    for (int entry = 0; entry < count; entry++) begin
      words.push_back({test_random(), test_random()});
    end
    write_trials(address, words, STATUS_OK);
  endtask

  // TESTS
  task automatic test_reset_registers();
    logic [31:0] value;
    begin_test("reset values and registers");
    read_register(int'(REG_ID), value);
    check(value === 32'h5046_0308, $sformatf("ID %h", value));
    read_register(int'(REG_STATUS), value);
    check(value === 32'd0, $sformatf("STATUS after reset %h", value));
    read_register(int'(REG_SEARCH_CYCLES), value);
    check(value === 32'd0, $sformatf("SEARCH_CYCLES after reset %h", value));
    end_test();
  endtask

  task automatic test_malformed();
    logic [31:0] head;
    begin_test("malformed headers");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode < 2 || opcode > 8) begin
        head = test_random();
        head[31:28] = 4'(opcode);
        command(head, STATUS_BAD_HEADER);
      end
    end
    for (int opcode = 2; opcode <= 8; opcode++) begin
      head = header(4'(opcode), 0, 0) | (32'(test_range(1, 15)) << 16);
      command(head, STATUS_BAD_HEADER);
    end
    command(header(OP_REG_READ, 1, 0), STATUS_BAD_HEADER);
    command(header(OP_REG_READ, 255, 1), STATUS_BAD_HEADER);
    command(header(OP_CAPTURE_ARM, 5, 2), STATUS_BAD_HEADER);
    command(header(OP_CAPTURE_ARM, 0, 8), STATUS_BAD_HEADER);
    command(header(OP_CAPTURE_ARM, 0, 16'hFFFF), STATUS_BAD_HEADER);

    // A bad TRIAL_WRITE consumes only its header, so its payload parses as commands.
    send(header(OP_TRIAL_WRITE, 0, 4) | 32'h0001_0000);
    send(header(OP_REG_READ, 0, 0));
    expect_word(response(header(OP_TRIAL_WRITE, 0, 4) | 32'h0001_0000, STATUS_BAD_HEADER), "bad trial write");
    expect_word(response(header(OP_REG_READ, 0, 0), STATUS_OK), "payload parsed as header");
    expect_word(32'h5046_0308, "ID after bad trial write");
    check_status_fields('1, 32'd0, "status after malformed headers");
    end_test();
  endtask

  task automatic test_register_range();
    logic [31:0] value;
    begin_test("register range");
    command(header(OP_REG_READ, 0, 3), STATUS_BAD_RANGE);
    command(header(OP_REG_READ, 0, 16'h0100), STATUS_BAD_RANGE);
    command(header(OP_REG_READ, 0, 16'hFFFF), STATUS_BAD_RANGE);
    read_register(int'(REG_ID), value);
    check(value === 32'h5046_0308, "ID after range errors");
    end_test();
  endtask

  task automatic test_trial_table();
    logic [63:0] words [$];
    logic [63:0] saved [256];
    begin_test("trial and result tables");
    write_random_trials(0, 256);
    check_table(OP_TRIAL_READ, 0, 256);
    write_random_trials(250, 6);
    check_table(OP_TRIAL_READ, 250, 6);

    // Out of range writes consume their payload and write nothing.
    saved = trial_mirror;
    words.delete();
    for (int entry = 0; entry < 7; entry++) begin
      words.push_back({test_random(), test_random()});
    end
    write_trials(250, words, STATUS_BAD_RANGE);
    words.delete();
    words.push_back(64'h0123_4567_89AB_CDEF);
    write_trials(256, words, STATUS_BAD_RANGE);
    words.delete();
    for (int entry = 0; entry < 256; entry++) begin
      words.push_back({test_random(), test_random()});
    end
    write_trials(16'hFFFF, words, STATUS_BAD_RANGE);
    command(header(OP_REG_READ, 0, 0), STATUS_OK);
    expect_word(32'h5046_0308, "ID after refused writes");
    check(saved == trial_mirror, "refused trial write changed the table");
    check_table(OP_TRIAL_READ, 0, 256);

    read_table(OP_TRIAL_READ, 255, 2, STATUS_BAD_RANGE, words);
    read_table(OP_TRIAL_READ, 16'h1234, 1, STATUS_BAD_RANGE, words);
    check_table(OP_TRIAL_READ, 255, 1);
    check_table(OP_RESULT_READ, 0, 256);
    read_table(OP_RESULT_READ, 200, 57, STATUS_BAD_RANGE, words);
    read_table(OP_RESULT_READ, 16'h8000, 1, STATUS_BAD_RANGE, words);
    check_table(OP_RESULT_READ, 200, 56);
    end_test();
  endtask

  task automatic test_over_long();
    begin_test("over-long packets");
    send(header(OP_REG_READ, 0, 1));
    send(header(OP_REG_READ, 0, 0));
    expect_word(response(header(OP_REG_READ, 0, 1), STATUS_OK), "status header");
    expect_word(32'd0, "status");
    expect_word(response(header(OP_REG_READ, 0, 0), STATUS_OK), "extra word as header");
    expect_word(32'h5046_0308, "ID");
    send(header(OP_REG_READ, 0, 2));
    send(32'h1234_5678);
    expect_word(response(header(OP_REG_READ, 0, 2), STATUS_OK), "cycles header");
    expect_word(32'd0, "cycles");
    expect_word(response(32'h1234_5678, STATUS_BAD_HEADER), "extra word rejected");
    send(header(OP_TRIAL_WRITE, 0, 7));
    send(32'hAAAA_5555);
    send(32'h5555_AAAA);
    send(header(OP_TRIAL_READ, 0, 7));
    expect_word(response(header(OP_TRIAL_WRITE, 0, 7), STATUS_OK), "short write");
    expect_word(response(header(OP_TRIAL_READ, 0, 7), STATUS_OK), "third word as header");
    expect_word(32'hAAAA_5555, "written low word");
    expect_word(32'h5555_AAAA, "written high word");
    end_test();
  endtask

  task automatic test_capture_read();
    logic [63:0] words [$];
    begin_test("capture readback");
    check_slices(0, 256);
    check_slices(1792, 256);
    check_slices(2047, 1);
    command(header(OP_CAPTURE_READ, 255, 1793), STATUS_BAD_RANGE);
    command(header(OP_CAPTURE_READ, 0, 2048), STATUS_BAD_RANGE);
    command(header(OP_CAPTURE_READ, 0, 16'hFFFF), STATUS_BAD_RANGE);
    for (int round = 0; round < 6; round++) begin
      int count;
      count = test_range(1, 256);
      check_slices(test_range(0, 2048 - count), count);
    end
    end_test();
  endtask

  task automatic test_streaming();
    int first;
    int last;
    int received;
    logic [31:0] word;
    begin_test("streaming rate");
    in_gap_percent = 0;
    out_ready_percent = 100;
    replica_percent = 0;
    wait_cycles(10);
    received = words_received;
    send(header(OP_CAPTURE_READ, 255, 0));
    receive(word);
    first = cycle;
    for (int count = 0; count < 512; count++) begin
      receive(word);
    end
    last = cycle;
    $display("INFO capture read of 256 slices: %0d cycles for 512 data words", last - first);
    check(last - first <= 520, "capture readback slower than one word a cycle");
    send(header(OP_TRIAL_READ, 255, 0));
    receive(word);
    first = cycle;
    for (int count = 0; count < 512; count++) begin
      receive(word);
    end
    last = cycle;
    $display("INFO trial read of 256 entries: %0d cycles for 512 data words", last - first);
    check(last - first <= 520, "trial readback slower than one word a cycle");
    first = cycle;
    write_random_trials(0, 256);
    last = cycle;
    $display("INFO trial write of 256 entries: %0d cycles for 513 words", last - first);
    check(last - first <= 540, "trial write slower than one word a cycle");
    in_gap_percent = 30;
    out_ready_percent = 70;
    replica_percent = 50;
    end_test();
  endtask

  task automatic test_capture_handshake();
    int rises;
    int aborted;
    int waited;
    begin_test("capture arm, cancel and re-arm");
    command(header(OP_SEARCH_START, 3, 0), STATUS_NO_CAPTURE);
    capture_hold = 1'b1;
    rises = request_rises;
    command(header(OP_CAPTURE_ARM, 0, 5), STATUS_OK);
    check_status_fields(32'h1F, status_expected(1, 0, 5), "armed");
    command(header(OP_CAPTURE_READ, 0, 0), STATUS_BUSY);
    command(header(OP_CAPTURE_READ, 1, 2047), STATUS_BAD_RANGE);
    command(header(OP_SEARCH_START, 0, 0), STATUS_NO_CAPTURE);

    // Wait for the lane side to be capturing, then arm again.
    waited = 0;
    while (!capturing && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    check(capturing === 1'b1, "lane side never started capturing");
    aborted = captures_aborted;
    command(header(OP_CAPTURE_ARM, 0, 3), STATUS_OK);
    wait_cycles(40);
    check(captures_aborted == aborted + 1, "arm while capturing did not abort the capture");
    check(request_rises == rises + 2, $sformatf("request rose %0d times, expected 2", request_rises - rises));
    check_status_fields(32'h1F, status_expected(1, 0, 3), "re-armed");
    capture_hold = 1'b0;
    arm_and_capture(3);
    check_status_fields(32'h1F, status_expected(0, 1, 3), "complete");

    // Arming again clears the complete capture at once.
    capture_hold = 1'b1;
    command(header(OP_CAPTURE_ARM, 0, 6), STATUS_OK);
    check_status_fields(32'h1F, status_expected(1, 0, 6), "armed after complete");
    command(header(OP_SEARCH_START, 0, 0), STATUS_NO_CAPTURE);
    capture_hold = 1'b0;
    arm_and_capture(6);

    // The lane side keeps done high for a while after the request falls, and
    // the next request must wait until done is seen low.
    done_linger = 40;
    rises = request_rises;
    command(header(OP_CAPTURE_ARM, 0, 6), STATUS_OK);
    waited = 0;
    while (!(request_rises == rises + 1 && !arm_request && done_seen) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(done_seen === 1'b1, "capture did not complete");
    command(header(OP_CAPTURE_ARM, 0, 6), STATUS_OK);
    wait_cycles(20);
    check(request_rises == rises + 1, "request rose while done was still seen high");
    check(done_seen === 1'b1, "done fell too early for the check");
    done_linger = 0;
    wait_capture(6);
    check(request_rises == rises + 2, "request did not rise again after done fell");
    end_test();
  endtask

  task automatic test_search_basic();
    begin_test("search, random counts");
    program_random(8, 0);
    run_search(8, 6, -1);
    program_random(16, 10);
    run_search(16, 6, -1);
    program_random(1, 0);
    run_search(1, 6, 0);
    end_test();
  endtask

  task automatic test_ranking();
    begin_test("ranking");
    // Trial A (16,5,0,0,0,0) has worst 16 and total 21, trial B (16,2,2,2,2,2)
    // has worst 16 and total 26, so A wins on total in either order.
    program_trial(0, 16, 5, 0, 0, 0, 0);
    program_trial(1, 16, 2, 2, 2, 2, 2);
    run_search(2, 6, 0);
    program_trial(0, 16, 2, 2, 2, 2, 2);
    program_trial(1, 16, 5, 0, 0, 0, 0);
    run_search(2, 6, 1);
    check(search_no_clean === 1'b1, "no clean trial flag with every trial uncorrectable");

    // Uncorrectable count comes first, then worst, then total, then index.
    program_trial(0, 16, 0, 0, 0, 0, 0);
    program_trial(1, 15, 15, 15, 15, 15, 15);
    run_search(2, 6, 1);
    check(search_no_clean === 1'b0, "no clean trial flag with a clean trial");
    program_trial(0, 3, 3, 3, 3, 3, 3);
    program_trial(1, 4, 0, 0, 0, 0, 0);
    run_search(2, 6, 0);
    program_trial(0, 4, 4, 0, 0, 0, 0);
    program_trial(1, 4, 1, 0, 0, 0, 0);
    run_search(2, 6, 1);
    program_trial(0, 16, 16, 0, 0, 0, 0);
    program_trial(1, 0, 16, 16, 16, 0, 0);
    program_trial(2, 16, 1, 0, 0, 0, 0);
    program_trial(3, 0, 0, 16, 0, 0, 0);
    run_search(4, 6, 3);

    // Ties keep the lower index.
    for (int trial = 0; trial < 12; trial++) begin
      program_trial(trial, 2, 3, 0, 1, 0, 0);
    end
    run_search(12, 6, 0);
    for (int trial = 0; trial < 12; trial++) begin
      program_trial(trial, 5, 3, 0, 1, 0, 0);
    end
    program_trial(4, 2, 3, 0, 1, 0, 0);
    program_trial(9, 2, 3, 0, 1, 0, 0);
    program_trial(7, 3, 0, 0, 1, 0, 2);
    run_search(12, 6, 4);

    // Every trial uncorrectable, ranked by count of uncorrectable codewords.
    for (int trial = 0; trial < 20; trial++) begin
      program_trial(trial, 16, 16, 16, 0, 0, 16);
    end
    program_trial(13, 0, 16, 16, 0, 0, 0);
    program_trial(17, 1, 16, 0, 16, 0, 0);
    run_search(20, 6, 13);
    check(search_no_clean === 1'b1, "no clean trial flag with every trial uncorrectable");
    for (int trial = 0; trial < 256; trial++) begin
      program_trial(trial, 16, 16, 16, 16, 16, 16);
    end
    program_trial(200, 16, 16, 16, 16, 16, 15);
    run_search(256, 6, 200);
    end_test();
  endtask

  task automatic test_full_search();
    logic [31:0] value;
    begin_test("full length search");
    program_random(256, 5);
    run_search(256, 6, -1);
    run_cycles = 2042;
    result_delay = 300;
    result_gap = 40;
    program_random(4, 5);
    run_search(4, 6, -1);
    read_register(int'(REG_SEARCH_CYCLES), value);
    $display("INFO four trials of 2,042 replica cycles: %0d search cycles", value);
    check(int'(value) <= 4 * (run_cycles + 4) + result_delay + 5 * result_gap + 20, "trials not back to back");
    run_cycles = 40;
    result_delay = 5;
    result_gap = 3;
    end_test();
  endtask

  task automatic test_interlocks();
    logic [31:0] value;
    logic [63:0] words [$];
    begin_test("interlocks during a search");
    program_random(6, 0);
    replica_hold = 1'b1;
    set_ready_percent = 0;
    command(header(OP_SEARCH_START, 5, 0), STATUS_OK);
    wait_cycles(200);
    command(header(OP_SEARCH_START, 5, 0), STATUS_BUSY);
    command(header(OP_CAPTURE_ARM, 0, 2), STATUS_BUSY);
    check_slices(100, 40);
    check_table(OP_TRIAL_READ, 0, 8);
    read_table(OP_RESULT_READ, 10, 4, STATUS_OK, words);
    read_status(value);
    check(value[5] === 1'b1, "status busy during the search");
    check(value[6] === 1'b0, "status done during the search");
    check(value[1] === 1'b1, "capture still complete during the search");
    replica_hold = 1'b0;
    wait_search_done(value);
    check(value[8] === 1'b1, "setting pending while set_ready is low");
    check(value[9] === 1'b1, "status bit 9 (results_current) after a search with a refused arm");
    check(set_valid === 1'b1, "set_valid");
    command(header(OP_SEARCH_START, 5, 0), STATUS_BUSY);
    capture_hold = 1'b1;
    command(header(OP_CAPTURE_ARM, 0, 1), STATUS_OK);
    read_status(value);
    check(value[9] === 1'b0, "status bit 9 (results_current) after an accepted arm");
    check(value[6] === 1'b1, "status search_done after an accepted arm");
    command(header(OP_SEARCH_START, 5, 0), STATUS_BUSY);
    set_ready_percent = 50;
    wait_cycles(100);
    check(set_valid === 1'b0, "set_valid after the setting was taken");
    check(set_queue.size() == 1, "one setting taken");
    check(set_queue[0][63:0] === received_words[expected_best(6)], "setting word");
    check(int'(set_queue[0][66:64]) == 6, "setting lane latched at search start");
    set_queue.delete();
    command(header(OP_SEARCH_START, 5, 0), STATUS_NO_CAPTURE);
    capture_hold = 1'b0;
    arm_and_capture(1);
    program_random(5, 0);
    run_search(5, 1, -1);
    end_test();
  endtask

  // The data are checked against the memory at the edge of the read, in the
  // table mirror process.
  task automatic receive_result_read(input int trial);
    logic [31:0] word;
    receive(word);
    check(word === response(header(OP_RESULT_READ, 0, trial), STATUS_OK), "result read header");
    receive(word);
    receive(word);
  endtask

  task automatic receive_trial_read(input int trial);
    logic [31:0] word;
    receive(word);
    check(word === response(header(OP_TRIAL_READ, 0, trial), STATUS_OK), "trial read header");
    receive(word);
    receive(word);
  endtask

  task automatic test_collisions();
    int meets_before;
    int blocked_before;
    int collisions_before;
    int trial;
    begin_test("host table access against search access");
    meets_before = meets;
    blocked_before = meets_blocked;
    collisions_before = trial_collisions;
    in_gap_percent = 0;
    out_ready_percent = 100;
    run_cycles = 300;
    program_random(96, 10);
    set_queue.delete();
    command(header(OP_SEARCH_START, 95, 0), STATUS_OK);
    trial = 0;
    while (trial < 96) begin
      if (trials_run > trial) begin
        // Reads of the result being written and of the next trials, and a
        // write of a trial not yet fetched, with the result delay swept
        // against the host traffic.
        result_delay = trial % 19;
        for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
          send(header(OP_RESULT_READ, 0, trial));
          send(header(OP_TRIAL_READ, 0, trial + 1));
        end
        if (trial + 3 < 96) begin
          send(header(OP_TRIAL_WRITE, 0, trial + 3));
          send(test_random());
          send(test_random());
        end
        for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
          receive_result_read(trial);
          receive_trial_read(trial + 1);
        end
        if (trial + 3 < 96) begin
          expect_word(response(header(OP_TRIAL_WRITE, 0, trial + 3), STATUS_OK), "trial write during search");
        end
        trial++;
      end
      else begin
        @(posedge core_clk);
      end
    end
    begin
      logic [31:0] value;
      wait_search_done(value);
      check(int'(value[23:16]) == expected_best(96), "best index after a search with host traffic");
    end
    wait_cycles(100);
    check(set_queue.size() == 1 && set_queue[0][63:0] === received_words[expected_best(96)], "setting after a search with host traffic");
    set_queue.delete();
    run_cycles = 40;
    result_delay = 5;
    $display("INFO same cycle result reads: %0d, of them held back by the search write: %0d; trial requests held back: %0d",
             meets - meets_before, meets_blocked - blocked_before, trial_collisions - collisions_before);
    check(meets > meets_before, "no result read met a search write");
    check(meets_blocked > blocked_before, "no result read was held back by a search write");
    check(trial_collisions > collisions_before, "no trial table request met a search fetch");
    in_gap_percent = 30;
    out_ready_percent = 70;
    end_test();
  endtask

  task automatic test_reset_mid_packet();
    logic [31:0] value;
    int taken;
    begin_test("core reset in mid-packet");
    send(header(OP_TRIAL_WRITE, 9, 100));
    for (int word = 0; word < 9; word++) begin
      send(test_random());
    end
    taken = words_taken;
    while (words_taken < taken + 6) begin
      @(posedge core_clk);
    end
    core_reset(5);
    read_status(value);
    check(value === 32'd0, $sformatf("status after reset %h", value));
    check_table(OP_TRIAL_READ, 96, 16);

    // Reset in the middle of a long response.
    out_ready_percent = 30;
    send(header(OP_CAPTURE_READ, 255, 0));
    while (receive_queue.size() < 40) begin
      @(posedge core_clk);
    end
    core_reset(4);
    out_ready_percent = 70;
    read_register(int'(REG_ID), value);
    check(value === 32'h5046_0308, "ID after reset in a response");

    // Reset while a word waits on the input.
    in_gap_percent = 0;
    out_ready_percent = 0;
    for (int count = 0; count < 30; count++) begin
      send(header(OP_REG_READ, 0, 0));
    end
    wait_cycles(60);
    check(cfg_in_valid === 1'b1 && cfg_in_ready === 1'b0, "input not held back by a full response path");
    core_reset(4);
    in_gap_percent = 30;
    out_ready_percent = 70;
    check_table(OP_TRIAL_READ, 0, 4);
    end_test();
  endtask

  task automatic test_reset_mid_search();
    logic [31:0] value;
    begin_test("core reset in mid-search");
    arm_and_capture(4);
    program_random(32, 0);
    set_queue.delete();
    command(header(OP_SEARCH_START, 31, 0), STATUS_OK);
    while (results_written == 0 || result_write_cycle[5] < start_cycle) begin
      @(posedge core_clk);
    end
    core_reset(6);
    wait_cycles(200);
    check(set_queue.size() == 0, "setting sent after a reset in mid-search");
    check(search_busy === 1'b0, "search still busy after reset");
    read_status(value);
    check(value === 32'd0, $sformatf("status after reset %h", value));
    read_register(int'(REG_SEARCH_CYCLES), value);
    check(value === 32'd0, "search cycles after reset");
    check_table(OP_RESULT_READ, 0, 256);
    command(header(OP_SEARCH_START, 3, 0), STATUS_NO_CAPTURE);
    arm_and_capture(2);
    program_random(10, 20);
    run_search(10, 2, -1);

    // Reset while a setting waits for the host. Every trial is clean, so the search sends one.
    program_random(10, 0);
    set_ready_percent = 0;
    command(header(OP_SEARCH_START, 9, 0), STATUS_OK);
    wait_search_done(value);
    check(set_valid === 1'b1, "setting pending before the reset");
    check(value[9] === 1'b1, "status bit 9 (results_current) before the reset");
    core_reset(4);
    set_ready_percent = 50;
    wait_cycles(50);
    check(set_queue.size() == 0, "setting sent after a reset");
    read_status(value);
    check(value === 32'd0, $sformatf("status after reset with a pending setting %h", value));
    check(value[9] === 1'b0, "status bit 9 (results_current) after a core reset");
    arm_and_capture(2);
    end_test();
  endtask

  task automatic test_random_stream();
    logic [63:0] model [256];
    logic [31:0] expected [$];
    logic [31:0] status_now;
    int commands;
    begin_test("random command stream");
    read_status(status_now);
    for (int batch = 0; batch < 150; batch++) begin
      in_gap_percent = test_range(0, 60);
      out_ready_percent = test_range(5, 100);
      replica_percent = test_range(0, 90);
      model = trial_mirror;
      expected.delete();
      commands = test_range(1, 6);
      for (int entry = 0; entry < commands; entry++) begin
        int kind;
        int count;
        int address;
        logic [31:0] head;
        kind = test_range(0, 7);
        count = test_range(1, (test_range(0, 3) == 0) ? 256 : 8);
        case (kind)
          0: begin
            address = test_range(0, 256 - count);
            head = header(OP_TRIAL_WRITE, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_OK));
            for (int index = 0; index < count; index++) begin
              logic [63:0] word;
              word = {test_random(), test_random()};
              send(word[31:0]);
              send(word[63:32]);
              model[address + index] = word;
            end
          end
          1: begin
            address = test_range(0, 256 - count);
            head = header(OP_TRIAL_READ, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_OK));
            for (int index = 0; index < count; index++) begin
              expected.push_back(model[address + index][31:0]);
              expected.push_back(model[address + index][63:32]);
            end
          end
          2: begin
            address = test_range(0, 256 - count);
            head = header(OP_RESULT_READ, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_OK));
            for (int index = 0; index < count; index++) begin
              expected.push_back(result_mirror[address + index][31:0]);
              expected.push_back(result_mirror[address + index][63:32]);
            end
          end
          3: begin
            address = test_range(0, 2048 - count);
            head = header(OP_CAPTURE_READ, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_OK));
            for (int index = 0; index < count; index++) begin
              logic [63:0] slice;
              slice = slice_value(address + index);
              expected.push_back(slice[31:0]);
              expected.push_back(slice[63:32]);
            end
          end
          4: begin
            address = test_range(257 - count, 65535);
            head = header(test_range(0, 1) == 0 ? OP_TRIAL_WRITE : OP_RESULT_READ, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_BAD_RANGE));
            if (head[31:28] == OP_TRIAL_WRITE) begin
              for (int index = 0; index < 2 * count; index++) begin
                send(test_random());
              end
            end
          end
          5: begin
            head = test_random();
            head[31:28] = test_range(0, 1) == 0 ? 4'h1 : 4'(test_range(9, 15));
            send(head);
            expected.push_back(response(head, STATUS_BAD_HEADER));
          end
          6: begin
            head = header(OP_REG_READ, 0, test_range(0, 2));
            send(head);
            expected.push_back(response(head, STATUS_OK));
            if (head[15:0] == 16'd0) begin
              expected.push_back(32'h5046_0308);
            end
            else if (head[15:0] == 16'd1) begin
              expected.push_back(status_now);
            end
            else begin
              expected.push_back({8'd0, search_cycles});
            end
          end
          default: begin
            address = test_range(2049 - count, 65535);
            head = header(OP_CAPTURE_READ, count - 1, address);
            send(head);
            expected.push_back(response(head, STATUS_BAD_RANGE));
          end
        endcase
      end
      foreach (expected[index]) begin
        expect_word(expected[index], $sformatf("batch %0d word %0d", batch, index));
      end
    end
    check(model == trial_mirror, "trial table differs from the stream model");
    in_gap_percent = 30;
    out_ready_percent = 70;
    replica_percent = 50;
    end_test();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("INFO seed %0d", seed);
    test_state = random_seed(seed, 5);
    send_state = random_seed(seed, 1);
    receive_state = random_seed(seed, 2);
    set_state = random_seed(seed, 3);
    for (int entry = 0; entry < 256; entry++) begin
      trial_mirror[entry] = {test_random(), test_random()};
      result_mirror[entry] = {test_random(), test_random()};
      u_trial_ram.u_sram.memory[entry] = trial_mirror[entry];
      u_result_ram.u_sram.memory[entry] = result_mirror[entry];
      for (int codeword = 0; codeword < 6; codeword++) begin
        program_counts[entry][codeword] = 0;
      end
    end
    fetch_errors = 0;
    core_reset_n = 1'b0;
    repeat (6) @(posedge core_clk);
    core_reset_n <= 1'b1;
    @(posedge core_clk);

    test_reset_registers();
    test_malformed();
    test_register_range();
    test_trial_table();
    test_over_long();
    test_capture_read();
    test_streaming();
    test_capture_handshake();
    test_search_basic();
    test_ranking();
    test_full_search();
    test_interlocks();
    test_collisions();
    test_reset_mid_packet();
    test_reset_mid_search();
    test_random_stream();

    wait_idle();
    if (fetch_errors > 0) begin
      tests_failed++;
      $display("FAIL trial words at the replica (%0d errors)", fetch_errors);
    end
    $display("control: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed > 0 || errors > 0) begin
      $fatal(1, "unit tests failed");
    end
    $finish;
  end

  initial begin
    #(64'(TIMEOUT) * 64'(40) * 64'(2 * CORE_HALF));
    $fatal(1, "global timeout");
  end
