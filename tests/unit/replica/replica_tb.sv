module replica_tb;
  import porphyry_pkg::*;

  parameter int P = 8;

  localparam int BEATS_PER_CODEWORD = CODEWORD_SYMBOLS * SYMBOL_BITS / 2 / P;
  localparam int BEATS_PER_TRIAL = CODEWORDS_PER_TRIAL * BEATS_PER_CODEWORD;
  localparam int MAX_TRIALS = 64;
  localparam int MAX_BEATS = MAX_TRIALS * BEATS_PER_TRIAL;
  localparam int PACE = 8 / P;
  localparam int LAST_SLICE = FIRST_SLICE + TRIAL_READS - 1;
  localparam int REPORT_LIMIT = 10;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  int   reset_cycles = 0;

  always #1 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end
    core_reset_n <= reset_cycles >= 3;
  end

  // DEVICE UNDER TEST
  logic           trial_valid;
  logic [63:0]    trial_word;
  logic           trial_ready;
  logic           replica_read_valid;
  logic [10:0]    replica_read_slice;
  logic           read_data_valid;
  logic           read_data_host;
  logic [63:0]    read_data;
  logic           demap_valid;
  logic [2*P-1:0] demap_bits;
  logic           demap_codeword_last;
  logic           demap_trial_last;

  replica_equalizer #(
    .P (P)
  ) u_dut (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .trial_valid         (trial_valid),
    .trial_word          (trial_word),
    .trial_ready         (trial_ready),
    .replica_read_valid  (replica_read_valid),
    .replica_read_slice  (replica_read_slice),
    .read_data_valid     (read_data_valid),
    .read_data_host      (read_data_host),
    .read_data           (read_data),
    .demap_valid         (demap_valid),
    .demap_bits          (demap_bits),
    .demap_codeword_last (demap_codeword_last),
    .demap_trial_last    (demap_trial_last)
  );

  // VECTORS
  logic [7:0]     samples [0:16383];
  logic [63:0]    trials [0:MAX_TRIALS-1];
  logic [2*P-1:0] expected [0:MAX_BEATS-1];
  int             trial_count;
  int             seed;
  string          folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL: no +vectors=FOLDER given");
    end
    if (!$value$plusargs("trials=%d", trial_count)) begin
      trial_count = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (trial_count < 1 || trial_count > MAX_TRIALS) begin
      $fatal(1, "FAIL: trial count %0d out of range", trial_count);
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/trials.hex"}, trials, 0, trial_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, trial_count * BEATS_PER_TRIAL - 1);
  end

  // RANDOM SOURCE
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CROSSBAR MODEL
  // The request register is stage 0 and the output register the last stage.
  logic        stage_valid [READ_LATENCY];
  logic        stage_host [READ_LATENCY];
  logic [10:0] stage_slice [READ_LATENCY];
  logic [63:0] stage_noise [READ_LATENCY];
  logic        host_read_valid;
  logic [10:0] host_read_slice;
  logic        host_read_ready;
  int          host_beats;

  assign host_read_ready = ~replica_read_valid;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        stage_valid[i] <= 1'b0;
        stage_host[i] <= 1'b0;
      end
      host_read_valid <= 1'b0;
      host_beats <= 0;
    end
    else begin
      stage_valid[0] <= replica_read_valid | host_read_valid;
      stage_host[0] <= ~replica_read_valid & host_read_valid;
      stage_slice[0] <= replica_read_valid ? replica_read_slice : host_read_slice;
      stage_noise[0] <= {random_state, next_random(random_state)};
      for (int i = 1; i < READ_LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_host[i] <= stage_host[i-1];
        stage_slice[i] <= stage_slice[i-1];
        stage_noise[i] <= stage_noise[i-1];
      end
      if (host_read_valid && host_read_ready) begin
        host_beats <= host_beats + 1;
      end
      if (!host_read_valid || host_read_ready) begin
        host_read_valid <= random_state[7:0] < 8'd80;
        host_read_slice <= random_state[18:8];
      end
    end
  end

  // Host beats and idle cycles carry noise, so a beat taken by mistake shows.
  always_comb begin
    read_data_valid = stage_valid[READ_LATENCY-1];
    read_data_host = stage_host[READ_LATENCY-1];
    read_data = stage_noise[READ_LATENCY-1];
    if (read_data_valid && !read_data_host) begin
      for (int i = 0; i < 8; i++) begin
        read_data[8*i +: 8] = samples[8 * int'(stage_slice[READ_LATENCY-1]) + i];
      end
    end
  end

  // TRIAL DRIVER
  // The delay of the next word counts from the first read of the previous
  // trial. Short delays stage the word early, and the others leave the replica
  // idle or offer the word around the last read.
  int trials_offered;
  int trials_taken;
  int trials_started;
  int trial_delay;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      random_state <= 32'h9E37_79B9 ^ 32'(seed);
      trial_valid <= 1'b0;
      trial_word <= '0;
      trials_offered <= 0;
      trials_taken <= 0;
      trial_delay <= 3;
    end
    else begin
      random_state <= next_random(random_state);
      if (trial_valid && trial_ready) begin
        trials_taken <= trials_taken + 1;
        trial_valid <= 1'b0;
        trial_word <= {random_state, ~random_state};
        case (random_state[2:0])
          3'd0:    trial_delay <= TRIAL_READS * PACE + int'(random_state[15:8]);
          3'd1:    trial_delay <= (TRIAL_READS - 1) * PACE - 4 + int'(random_state[10:8]);
          3'd2:    trial_delay <= int'(random_state[19:8]) * PACE;
          default: trial_delay <= int'(random_state[5:4]);
        endcase
      end
      else if (!trial_valid && trials_started == trials_taken) begin
        if (trial_delay > 0) begin
          trial_delay <= trial_delay - 1;
        end
        else if (trials_offered < trial_count) begin
          trial_valid <= 1'b1;
          trial_word <= trials[trials_offered];
          trials_offered <= trials_offered + 1;
        end
      end
    end
  end

  // READ ORDER CHECK
  int reads_seen;
  int cycles_since_read;
  int boundary_limit;
  int longest_boundary_gap;
  int staged_boundaries;
  int errors;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      reads_seen <= 0;
      trials_started <= 0;
      cycles_since_read <= 0;
      boundary_limit <= 0;
      longest_boundary_gap <= 0;
      staged_boundaries <= 0;
    end
    else begin
      cycles_since_read <= replica_read_valid ? 0 : cycles_since_read + 1;
      if (replica_read_valid) begin
        if (int'(replica_read_slice) != FIRST_SLICE + reads_seen % TRIAL_READS) begin
          report_error($sformatf("read %0d asks for slice %0d", reads_seen, replica_read_slice));
        end
        if (reads_seen % TRIAL_READS == 0) begin
          trials_started <= trials_started + 1;
          if (trials_started >= trials_taken) begin
            report_error($sformatf("trial %0d reads before its word was taken", trials_started));
          end
          if (boundary_limit > 0) begin
            staged_boundaries <= staged_boundaries + 1;
            if (cycles_since_read > longest_boundary_gap) begin
              longest_boundary_gap <= cycles_since_read;
            end
          end
        end
        else if (cycles_since_read != PACE - 1) begin
          report_error($sformatf("read %0d comes %0d idle cycles after the one before",
                                 reads_seen, cycles_since_read));
        end
        if (int'(replica_read_slice) == LAST_SLICE) begin
          boundary_limit <= (trials_taken > trials_started) ? 1 : 0;
        end
        else begin
          boundary_limit <= 0;
        end
        reads_seen <= reads_seen + 1;
      end
      else if (boundary_limit > 0 && cycles_since_read >= 2) begin
        report_error($sformatf("staged trial %0d waits more than two idle cycles", trials_started));
        boundary_limit <= 0;
      end
    end
  end

  // DEMAP CHECK
  int beats_seen;
  int codeword_marks;
  int trial_marks;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      beats_seen <= 0;
      codeword_marks <= 0;
      trial_marks <= 0;
    end
    else if (demap_valid) begin
      if (beats_seen >= trial_count * BEATS_PER_TRIAL) begin
        report_error($sformatf("beat %0d beyond the last trial", beats_seen));
      end
      else begin
        if (demap_bits !== expected[beats_seen]) begin
          report_error($sformatf("trial %0d beat %0d: bits %h, expected %h",
                                 beats_seen / BEATS_PER_TRIAL, beats_seen % BEATS_PER_TRIAL,
                                 demap_bits, expected[beats_seen]));
        end
        if (demap_codeword_last !== (beats_seen % BEATS_PER_CODEWORD == BEATS_PER_CODEWORD - 1)) begin
          report_error($sformatf("beat %0d: codeword last %b", beats_seen, demap_codeword_last));
        end
        if (demap_trial_last !== (beats_seen % BEATS_PER_TRIAL == BEATS_PER_TRIAL - 1)) begin
          report_error($sformatf("beat %0d: trial last %b", beats_seen, demap_trial_last));
        end
      end
      beats_seen <= beats_seen + 1;
      codeword_marks <= codeword_marks + int'(demap_codeword_last);
      trial_marks <= trial_marks + int'(demap_trial_last);
    end
    else if (demap_codeword_last || demap_trial_last) begin
      report_error("codeword or trial mark without a beat");
    end
  end

  // GATED SETTINGS
  // Copies of the cursor and threshold registers on the free-running clock,
  // loaded by the rule of their ungated form, must equal the gated registers
  // in every cycle after their first load.
  logic [2:0]  cursor_copy;
  logic [12:0] threshold_copy;
  logic        cursor_known = 1'b0;
  logic        threshold_known = 1'b0;

  always @(posedge core_clk) begin
    if (cursor_known && u_dut.cursor !== cursor_copy) begin
      report_error($sformatf("gated cursor %h, ungated rule gives %h", u_dut.cursor, cursor_copy));
    end
    if (threshold_known && u_dut.threshold !== threshold_copy) begin
      report_error($sformatf("gated threshold %h, ungated rule gives %h", u_dut.threshold, threshold_copy));
    end
    if (u_dut.window_first) begin
      cursor_copy <= u_dut.current_word[50:48];
      cursor_known <= 1'b1;
    end
    if (u_dut.first_stage[0]) begin
      threshold_copy <= u_dut.current_word[63:51];
      threshold_known <= 1'b1;
    end
  end

  function automatic void report_error(string text);
    if (errors < REPORT_LIMIT) begin
      $display("ERROR at %0t: %s", $time, text);
    end
    errors = errors + 1;
  endfunction

  // RUN
  int cycles;
  int idle_cycles;

  initial begin
    errors = 0;
    wait (core_reset_n);
    cycles = 0;
    idle_cycles = 0;
    while (beats_seen < trial_count * BEATS_PER_TRIAL && idle_cycles < 10000) begin
      @(posedge core_clk);
      cycles++;
      idle_cycles = demap_valid ? 0 : idle_cycles + 1;
    end
    repeat (100) @(posedge core_clk);
    if (beats_seen != trial_count * BEATS_PER_TRIAL) begin
      report_error($sformatf("%0d beats seen, %0d expected", beats_seen,
                             trial_count * BEATS_PER_TRIAL));
    end
    if (codeword_marks != trial_count * CODEWORDS_PER_TRIAL || trial_marks != trial_count) begin
      report_error($sformatf("%0d codeword marks and %0d trial marks", codeword_marks, trial_marks));
    end
    $display("P=%0d seed=%0d: %0d trials, %0d beats, %0d host beats, %0d cycles",
             P, seed, trial_count, beats_seen, host_beats, cycles);
    $display("%0d of %0d trial starts had their word staged, longest gap %0d idle cycles",
             staged_boundaries, trials_started - 1, longest_boundary_gap);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
