// Unit testbench of the capture writer, the sixteen capture banks and the bank crossbar.
`timescale 1ns / 1ps
module capture_tb;
  import porphyry_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real LANE_HALF_PERIOD = 0.602;
  localparam int  DONE_TIMEOUT = 4000;           // core cycles

  // RANDOM NUMBERS
  // A local xorshift generator gives the same stream in every simulator.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit random_bit();
    logic [31:0] value;
    value = random32();
    return value[0];
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int part = 0; part < 16; part++) begin
      word[part*32 +: 32] = random32();
    end
    return word;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_reset_n;
  logic lane_reset_n;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_lane_reset (
    .clock       (lane_clk),
    .reset_in_n  (lane_rst_n),
    .reset_out_n (lane_reset_n)
  );

  // DESIGN
  logic                               scan_en = 1'b0;
  logic                               cap_valid = 1'b0;
  logic                               cap_start = 1'b0;
  logic [511:0]                       cap_data = '0;
  logic                               arm_request = 1'b0;
  logic                               capture_done;
  logic [BANKS-1:0]                   bank_write_enable;
  logic [PAIRS*BANK_ADDRESS_BITS-1:0] bank_write_address;
  logic [PAIRS*SLICE_BITS-1:0]        bank_write_data;
  logic [BANKS-1:0]                   bank_read_enable;
  logic [PAIRS*BANK_ADDRESS_BITS-1:0] bank_read_address;
  logic [BANKS*SLICE_BITS-1:0]        bank_read_data;
  logic                               replica_read_valid = 1'b0;
  logic [SLICE_INDEX_BITS-1:0]        replica_read_slice = '0;
  logic                               host_read_valid = 1'b0;
  logic [SLICE_INDEX_BITS-1:0]        host_read_slice = '0;
  logic                               host_read_ready;
  logic                               read_data_valid;
  logic                               read_data_host;
  logic [SLICE_BITS-1:0]              read_data;

  capture_writer u_capture (
    .lane_clk           (lane_clk),
    .lane_reset_n       (lane_reset_n),
    .scan_en            (scan_en),
    .cap_valid          (cap_valid),
    .cap_start          (cap_start),
    .cap_data           (cap_data),
    .arm_request        (arm_request),
    .capture_done       (capture_done),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  logic [SLICE_BITS-1:0] image [BANKS][BANK_WORDS];
  int                    write_pulses [BANKS];
  int                    read_pulses [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    capture_bank u_bank (
      .lane_clk      (lane_clk),
      .core_clk      (core_clk),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[(bank % 8)*7 +: 7]),
      .write_data    (bank_write_data[(bank % 8)*64 +: 64]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[(bank % 8)*7 +: 7]),
      .read_data     (bank_read_data[bank*64 +: 64])
    );

    for (genvar address = 0; address < BANK_WORDS; address++) begin : g_word
      assign image[bank][address] = u_bank.u_sram.memory[address];
    end

    initial begin
      write_pulses[bank] = 0;
      read_pulses[bank] = 0;
    end

    always @(posedge u_bank.write_clock) begin
      write_pulses[bank]++;
    end

    always @(posedge u_bank.read_clock) begin
      read_pulses[bank]++;
    end
  end

  bank_crossbar u_crossbar (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .replica_read_valid (replica_read_valid),
    .replica_read_slice (replica_read_slice),
    .host_read_valid    (host_read_valid),
    .host_read_slice    (host_read_slice),
    .host_read_ready    (host_read_ready),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .read_data_valid    (read_data_valid),
    .read_data_host     (read_data_host),
    .read_data          (read_data)
  );

  // GATED READ ADDRESSES
  // Each pair's read address has a copy here on the free-running clock,
  // loaded by the rule of its ungated form, and the gated register must equal
  // it in every cycle after its first load.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_address_check
    logic [BANK_ADDRESS_BITS-1:0] address_copy;
    logic                         address_known = 1'b0;

    always @(posedge core_clk) begin
      if (address_known && bank_read_address[pair*BANK_ADDRESS_BITS +: BANK_ADDRESS_BITS] !== address_copy) begin
        fail($sformatf("gated read address of pair %0d %h, ungated rule gives %h", pair,
                       bank_read_address[pair*BANK_ADDRESS_BITS +: BANK_ADDRESS_BITS], address_copy));
      end
      if (u_crossbar.request_valid && u_crossbar.request_slice[2:0] == pair) begin
        address_copy <= u_crossbar.request_slice[SLICE_INDEX_BITS-1:4];
        address_known <= 1'b1;
      end
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  logic done_seen;

  bit_synchronizer u_done_sync (
    .clock    (core_clk),
    .data_in  (capture_done),
    .data_out (done_seen)
  );

  // DONE MONITOR
  // Done is a register, so it may change only at a lane clock edge.
  realtime lane_edge_time = 0.0;
  int      done_rises = 0;

  always @(posedge lane_clk) begin
    lane_edge_time = $realtime;
  end

  always @(capture_done) begin
    if (!$isunknown(capture_done) && $realtime != lane_edge_time) begin
      fail("capture_done changed between lane clock edges");
    end
  end

  always @(posedge capture_done) begin
    done_rises++;
  end

  // EXPECTED CAPTURE
  logic [511:0] expected [CAPTURE_WORDS];

  task automatic new_expected();
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      expected[word] = random_word();
    end
  endtask

  function automatic logic [63:0] expected_slice(int slice);
    return expected[slice / 8][(slice % 8) * 64 +: 64];
  endfunction

  function automatic int slice_bank(int slice);
    return 8 * ((slice / 8) % 2) + slice % 8;
  endfunction

  task automatic check_banks(string label);
    int wrong = 0;
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (image[8 * (word % 2) + pair][word / 2] !== expected[word][pair*64 +: 64]) begin
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d of 2048 bank words differ from the capture", label, wrong));
    end
  endtask

  // READ MONITOR
  // Each request taken at a rising edge is queued, and the output must return
  // the oldest one exactly READ_LATENCY cycles later.
  longint core_cycle = 0;
  bit     pending_host [$];
  int     pending_slice [$];
  longint pending_cycle [$];
  int     host_returned [$];
  int     bank_requests [BANKS];
  int     latency_seen [BANKS];
  int     contention = 0;
  int     returned = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_requests[bank] = 0;
      latency_seen[bank] = -1;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_reset_n) begin
      if (read_data_valid) begin
        if (pending_cycle.size() == 0) begin
          fail("read data without a request");
        end else begin
          bit     host;
          int     slice;
          longint taken;
          int     latency;
          host = pending_host.pop_front();
          slice = pending_slice.pop_front();
          taken = pending_cycle.pop_front();
          latency = int'(core_cycle - taken);
          returned++;
          if (latency != READ_LATENCY) begin
            fail($sformatf("slice %0d returned after %0d cycles", slice, latency));
          end
          if (latency_seen[slice_bank(slice)] == -1) begin
            latency_seen[slice_bank(slice)] = latency;
          end else if (latency_seen[slice_bank(slice)] != latency) begin
            fail($sformatf("bank %0d latency changed to %0d", slice_bank(slice), latency));
          end
          if (read_data_host !== host) begin
            fail($sformatf("slice %0d returned with host flag %b", slice, read_data_host));
          end
          if (read_data !== expected_slice(slice)) begin
            fail($sformatf("slice %0d read %h, expected %h", slice, read_data, expected_slice(slice)));
          end
          if (host) begin
            host_returned.push_back(slice);
          end
        end
      end else if (pending_cycle.size() != 0 && core_cycle - pending_cycle[0] >= longint'(READ_LATENCY)) begin
        fail($sformatf("slice %0d was never returned", pending_slice[0]));
        void'(pending_host.pop_front());
        void'(pending_slice.pop_front());
        void'(pending_cycle.pop_front());
      end

      if (host_read_ready !== !replica_read_valid) begin
        fail("host_read_ready is not the inverse of replica_read_valid");
      end
      if (replica_read_valid && host_read_valid) begin
        contention++;
      end
      if (replica_read_valid) begin
        pending_host.push_back(1'b0);
        pending_slice.push_back(int'(replica_read_slice));
        pending_cycle.push_back(core_cycle);
        bank_requests[slice_bank(int'(replica_read_slice))]++;
      end else if (host_read_valid) begin
        pending_host.push_back(1'b1);
        pending_slice.push_back(int'(host_read_slice));
        pending_cycle.push_back(core_cycle);
        bank_requests[slice_bank(int'(host_read_slice))]++;
      end
    end
  end

  // LANE DRIVER
  // Every driver works on the falling edge of its clock, so the design sees
  // stable inputs at the rising edge whatever order a simulator runs the
  // processes of one time step in.
  bit lane_stop = 1'b0;

  task automatic lane_noise(int cycles, bit allow_start);
    repeat (cycles) begin
      @(negedge lane_clk);
      cap_valid <= random_bit();
      cap_start <= allow_start ? random_bit() : 1'b0;
      cap_data <= random_word();
    end
  endtask

  task automatic lane_noise_until_stop(bit allow_start);
    while (!lane_stop) begin
      lane_noise(1, allow_start);
    end
    @(negedge lane_clk);
    cap_valid <= 1'b0;
    cap_start <= 1'b0;
  endtask

  // Word 0 carries the flag. Later words carry random flags, which must be
  // ignored, and random gaps of invalid words.
  task automatic lane_send(int first, int count);
    for (int word = first; word < first + count; word++) begin
      int gap;
      gap = random_below(4) == 0 ? 1 + random_below(3) : 0;
      repeat (gap) begin
        @(negedge lane_clk);
        cap_valid <= 1'b0;
        cap_start <= random_bit();
        cap_data <= random_word();
      end
      @(negedge lane_clk);
      cap_valid <= 1'b1;
      cap_start <= word == 0 ? 1'b1 : random_bit();
      cap_data <= expected[word];
    end
  endtask

  // CORE DRIVERS
  int host_queue [$];
  int host_requested [$];
  int replica_queue [$];

  task automatic core_cycles(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic set_request(bit level);
    @(negedge core_clk);
    arm_request <= level;
  endtask

  task automatic wait_done(bit level, string label);
    int cycles = 0;
    while (done_seen !== level && cycles < DONE_TIMEOUT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (done_seen !== level) begin
      fail($sformatf("%s: done did not go to %b", label, level));
    end
  endtask

  // One process drives both requesters. The replica sends a slice in a
  // cycle with probability replica_percent. The host holds a request until
  // it is taken, and idles between requests with probability idle_percent.
  task automatic read_drive(int replica_percent, int idle_percent);
    bit holding = 1'b0;
    forever begin
      @(negedge core_clk);
      if (holding && !replica_read_valid) begin
        host_requested.push_back(host_queue.pop_front());
        holding = 1'b0;
      end
      if (replica_queue.size() == 0 && host_queue.size() == 0) begin
        replica_read_valid <= 1'b0;
        host_read_valid <= 1'b0;
        break;
      end

      if (replica_queue.size() != 0 && random_below(100) < replica_percent) begin
        replica_read_valid <= 1'b1;
        replica_read_slice <= SLICE_INDEX_BITS'(replica_queue.pop_front());
      end else begin
        replica_read_valid <= 1'b0;
      end

      if (!holding && host_queue.size() != 0 && random_below(100) >= idle_percent) begin
        holding = 1'b1;
        host_read_slice <= SLICE_INDEX_BITS'(host_queue[0]);
      end
      host_read_valid <= holding;
    end
  endtask

  function automatic void shuffle(ref int values [$]);
    for (int index = values.size() - 1; index > 0; index--) begin
      int other;
      int value;
      other = random_below(index + 1);
      value = values[index];
      values[index] = values[other];
      values[other] = value;
    end
  endfunction

  // READ CHECKS
  int pulses_before [BANKS];
  int requests_before [BANKS];

  task automatic read_begin();
    host_returned.delete();
    host_requested.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      pulses_before[bank] = read_pulses[bank];
      requests_before[bank] = bank_requests[bank];
    end
  endtask

  task automatic read_end(string label, int host_count);
    core_cycles(READ_LATENCY + 4);
    if (pending_cycle.size() != 0) begin
      fail($sformatf("%s: %0d reads still pending", label, pending_cycle.size()));
    end
    if (bank_read_enable !== '0) begin
      fail($sformatf("%s: bank read enabled while idle", label));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_pulses[bank] - pulses_before[bank] != bank_requests[bank] - requests_before[bank]) begin
        fail($sformatf("%s: bank %0d saw %0d read clocks for %0d reads", label, bank,
                       read_pulses[bank] - pulses_before[bank], bank_requests[bank] - requests_before[bank]));
      end
    end
    if (host_requested.size() != host_count || host_returned.size() != host_count) begin
      fail($sformatf("%s: %0d host reads asked, %0d taken, %0d returned", label, host_count,
                     host_requested.size(), host_returned.size()));
    end else begin
      for (int index = 0; index < host_count; index++) begin
        if (host_returned[index] != host_requested[index]) begin
          fail($sformatf("%s: host read %0d returned slice %0d for %0d", label, index,
                         host_returned[index], host_requested[index]));
          break;
        end
      end
    end
    $display("%s: done, %0d reads returned so far", label, returned);
  endtask

  task automatic test_host_readback(string label, bit random_order, int idle_percent);
    read_begin();
    host_queue.delete();
    for (int slice = 0; slice < 2048; slice++) begin
      host_queue.push_back(slice);
    end
    if (random_order) begin
      shuffle(host_queue);
    end
    read_drive(0, idle_percent);
    read_end(label, 2048);
  endtask

  task automatic test_replica_readback(string label, bit random_order);
    read_begin();
    replica_queue.delete();
    for (int slice = 0; slice < 2048; slice++) begin
      replica_queue.push_back(slice);
    end
    if (random_order) begin
      shuffle(replica_queue);
    end
    read_drive(100, 0);
    read_end(label, 0);
  endtask

  task automatic test_interleaved(string label);
    int contention_before;
    contention_before = contention;
    read_begin();
    host_queue.delete();
    replica_queue.delete();
    for (int slice = 0; slice < 2048; slice++) begin
      host_queue.push_back(slice);
    end
    shuffle(host_queue);
    for (int slice = FIRST_SLICE; slice < FIRST_SLICE + TRIAL_READS; slice++) begin
      replica_queue.push_back(slice);
    end
    read_drive(70, 10);
    read_end(label, 2048);
    if (contention == contention_before) begin
      fail($sformatf("%s: host and replica never met", label));
    end
    $display("%s: %0d cycles with both requests", label, contention - contention_before);
  endtask

  // CAPTURE CHECKS
  int                    write_before [BANKS];
  logic [SLICE_BITS-1:0] image_before [BANKS][BANK_WORDS];

  task automatic mark_writes();
    for (int bank = 0; bank < BANKS; bank++) begin
      write_before[bank] = write_pulses[bank];
    end
  endtask

  task automatic check_writes(string label, int low_group, int high_group);
    for (int bank = 0; bank < BANKS; bank++) begin
      int count;
      count = write_pulses[bank] - write_before[bank];
      if (count != (bank < PAIRS ? low_group : high_group)) begin
        fail($sformatf("%s: bank %0d saw %0d writes", label, bank, count));
      end
    end
  endtask

  // Flagged words arrive before the request and valid unflagged words after
  // it, so the capture must begin at the flag sent with word 0.
  task automatic test_capture(string label);
    new_expected();
    lane_noise(5 + random_below(20), 1'b1);
    mark_writes();
    lane_stop = 1'b0;
    fork
      begin
        lane_noise(8 + random_below(12), 1'b0);
        lane_send(0, CAPTURE_WORDS);
        lane_noise_until_stop(1'b1);
      end
      begin
        set_request(1'b1);
        wait_done(1'b1, label);
        check_banks(label);
        check_writes(label, 128, 128);
        core_cycles(random_below(4));
        set_request(1'b0);
        wait_done(1'b0, label);
        core_cycles(20);
        lane_stop = 1'b1;
      end
    join
    core_cycles(20);
    check_writes(label, 128, 128);
    check_banks(label);
    $display("%s: done", label);
  endtask

  // The request falls after some words. The banks then hold a prefix of the
  // capture and nothing changes afterwards.
  task automatic test_abort_capturing(string label);
    int abort_after;
    int prefix;
    int done_before;
    image_before = image;
    done_before = done_rises;
    new_expected();
    abort_after = 4 + random_below(100);
    mark_writes();
    lane_stop = 1'b0;
    fork
      begin
        lane_noise(8 + random_below(12), 1'b0);
        lane_send(0, CAPTURE_WORDS);
        lane_noise_until_stop(1'b1);
      end
      begin
        set_request(1'b1);
        while (write_pulses[0] - write_before[0] < abort_after) begin
          @(negedge core_clk);
        end
        set_request(1'b0);
        core_cycles(20);
        image_before = image;
        mark_writes();
        core_cycles(400 + random_below(200));
        lane_stop = 1'b1;
      end
    join
    core_cycles(20);
    check_writes(label, 0, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        if (image[bank][address] !== image_before[bank][address]) begin
          fail($sformatf("%s: bank %0d address %0d written after the abort", label, bank, address));
        end
      end
    end
    prefix = 0;
    while (prefix < CAPTURE_WORDS && image[8 * (prefix % 2)][prefix / 2] === expected[prefix][63:0]) begin
      prefix++;
    end
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (word < prefix && image[8 * (word % 2) + pair][word / 2] !== expected[word][pair*64 +: 64]) begin
          fail($sformatf("%s: word %0d pair %0d wrong inside the prefix", label, word, pair));
        end
        if (word >= prefix && image[8 * (word % 2) + pair][word / 2] === expected[word][pair*64 +: 64]) begin
          fail($sformatf("%s: word %0d pair %0d written after the prefix", label, word, pair));
        end
      end
    end
    if (prefix < 2 * abort_after - 1 || prefix >= CAPTURE_WORDS) begin
      fail($sformatf("%s: %0d words kept after %0d writes per bank", label, prefix, abort_after));
    end
    if (done_rises != done_before) begin
      fail($sformatf("%s: done rose during an aborted capture", label));
    end
    $display("%s: done, %0d words written before the abort", label, prefix);
  endtask

  // The request falls while armed, before any flag. A flagged word sent after
  // that must not start a capture.
  task automatic test_abort_armed(string label);
    int done_before;
    done_before = done_rises;
    new_expected();
    mark_writes();
    fork
      begin
        lane_noise(40, 1'b0);
        lane_send(0, 32);
        lane_noise(40, 1'b1);
      end
      begin
        set_request(1'b1);
        core_cycles(15);
        set_request(1'b0);
      end
    join
    core_cycles(20);
    check_writes(label, 0, 0);
    if (done_rises != done_before) begin
      fail($sformatf("%s: done rose after an abort while armed", label));
    end
    $display("%s: done", label);
  endtask

  // Lane reset in the middle of a capture. Words in the reset are dropped,
  // and with the request still high the next flag starts a whole capture.
  task automatic test_lane_reset(string label);
    int reset_cycles;
    new_expected();
    reset_cycles = 4 + random_below(8);
    mark_writes();
    lane_stop = 1'b0;
    fork
      begin
        lane_noise(8 + random_below(12), 1'b0);
        for (int word = 0; word < 20 + random_below(150); word++) begin
          @(negedge lane_clk);
          cap_valid <= 1'b1;
          cap_start <= word == 0;
          cap_data <= random_word();
        end
        @(negedge lane_clk);
        lane_rst_n <= 1'b0;
        cap_valid <= 1'b1;
        cap_start <= 1'b1;
        cap_data <= random_word();
        repeat (3) begin
          @(negedge lane_clk);
        end
        if (capture_done !== 1'b0 || bank_write_enable !== '0) begin
          fail($sformatf("%s: writer still active in reset", label));
        end
        mark_writes();
        repeat (reset_cycles) begin
          @(negedge lane_clk);
        end
        lane_rst_n <= 1'b1;
        lane_noise(10 + random_below(20), 1'b0);
        check_writes($sformatf("%s, words in and after reset", label), 0, 0);
        mark_writes();
        lane_send(0, CAPTURE_WORDS);
        lane_noise_until_stop(1'b1);
      end
      begin
        set_request(1'b1);
        wait_done(1'b1, label);
        check_banks(label);
        check_writes(label, 128, 128);
        set_request(1'b0);
        wait_done(1'b0, label);
        core_cycles(20);
        lane_stop = 1'b1;
      end
    join
    core_cycles(20);
    check_banks(label);
    $display("%s: done", label);
  endtask

  // Lane reset while done is high and the request is still up: done falls.
  task automatic test_lane_reset_done(string label);
    new_expected();
    mark_writes();
    lane_stop = 1'b0;
    fork
      begin
        lane_noise(8 + random_below(12), 1'b0);
        lane_send(0, CAPTURE_WORDS);
        lane_noise(4, 1'b0);
        wait (done_seen === 1'b1);
        @(negedge lane_clk);
        lane_rst_n <= 1'b0;
        repeat (3) begin
          @(negedge lane_clk);
        end
        if (capture_done !== 1'b0) begin
          fail($sformatf("%s: done still high in reset", label));
        end
        repeat (4) begin
          @(negedge lane_clk);
        end
        lane_rst_n <= 1'b1;
        lane_noise_until_stop(1'b0);
      end
      begin
        set_request(1'b1);
        wait_done(1'b1, label);
        check_banks(label);
        wait_done(1'b0, label);
        core_cycles(20);
        set_request(1'b0);
        core_cycles(20);
        lane_stop = 1'b1;
      end
    join
    core_cycles(20);
    check_writes(label, 128, 128);
    check_banks(label);
    $display("%s: done", label);
  endtask

  // SEQUENCE
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ {seed, ~seed};
    void'(random32());
    $display("seed %0d", seed);

    fork
      begin
        #(0.001 * random_below(1204));
        forever #(LANE_HALF_PERIOD) lane_clk = ~lane_clk;
      end
    join_none

    repeat (6) begin
      @(negedge lane_clk);
    end
    core_cycles(2);
    core_rst_n <= 1'b1;
    lane_rst_n <= 1'b1;
    core_cycles(10);

    test_capture("capture 1");
    test_host_readback("host readback in order", 1'b0, 0);
    test_host_readback("host readback shuffled", 1'b1, 30);
    test_replica_readback("replica back to back", 1'b0);
    test_replica_readback("replica shuffled", 1'b1);
    test_interleaved("replica and host");

    test_abort_capturing("abort while capturing");
    core_cycles(20);
    test_abort_armed("abort while armed");
    core_cycles(20);
    test_capture("capture 2");
    test_interleaved("replica and host after abort");

    test_lane_reset("lane reset in capture");
    test_host_readback("host readback after lane reset", 1'b1, 0);
    test_lane_reset_done("lane reset in done");
    test_replica_readback("replica after lane reset", 1'b1);

    for (int bank = 0; bank < BANKS; bank++) begin
      if (latency_seen[bank] != READ_LATENCY) begin
        fail($sformatf("bank %0d latency %0d", bank, latency_seen[bank]));
      end
    end

    if (errors == 0) begin
      $display("PASS: %0d reads, latency %0d cycles from all %0d banks", returned, READ_LATENCY, BANKS);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
