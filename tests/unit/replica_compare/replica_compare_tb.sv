module replica_compare_tb;
  import porphyry_pkg::*;

  parameter int P = 8;

  localparam int BEATS_PER_CODEWORD = CODEWORD_SYMBOLS * SYMBOL_BITS / 2 / P;
  localparam int BEATS_PER_TRIAL = CODEWORDS_PER_TRIAL * BEATS_PER_CODEWORD;
  localparam int MAX_TRIALS = 64;
  localparam int PACE = 8 / P;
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

  // SHARED INPUTS
  logic        trial_valid;
  logic [63:0] trial_word;
  logic        read_data_valid;
  logic        read_data_host;
  logic [63:0] read_data;

  // CURRENT REPLICA
  logic           trial_ready;
  logic           replica_read_valid;
  logic [10:0]    replica_read_slice;
  logic           demap_valid;
  logic [2*P-1:0] demap_bits;
  logic           demap_codeword_last;
  logic           demap_trial_last;

  replica_equalizer #(
    .P (P)
  ) u_current (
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

  // REFERENCE REPLICA
  logic           reference_trial_ready;
  logic           reference_read_valid;
  logic [10:0]    reference_read_slice;
  logic           reference_demap_valid;
  logic [2*P-1:0] reference_demap_bits;
  logic           reference_codeword_last;
  logic           reference_trial_last;

  replica_equalizer_reference #(
    .P (P)
  ) u_reference (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .trial_valid         (trial_valid),
    .trial_word          (trial_word),
    .trial_ready         (reference_trial_ready),
    .replica_read_valid  (reference_read_valid),
    .replica_read_slice  (reference_read_slice),
    .read_data_valid     (read_data_valid),
    .read_data_host      (read_data_host),
    .read_data           (read_data),
    .demap_valid         (reference_demap_valid),
    .demap_bits          (reference_demap_bits),
    .demap_codeword_last (reference_codeword_last),
    .demap_trial_last    (reference_trial_last)
  );

  // VECTORS
  logic [7:0]  samples [0:16383];
  logic [63:0] trials [0:MAX_TRIALS-1];
  int          trial_count;
  int          seed;
  string       folder;
  string       vector_files [2] = '{"samples.hex", "trials.hex"};
  int          file;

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
    // A missing file leaves the memory at zero, and both replicas would agree on it.
    foreach (vector_files[i]) begin
      file = $fopen({folder, "/", vector_files[i]}, "r");
      if (file == 0) begin
        $fatal(1, "FAIL: cannot read %s/%s", folder, vector_files[i]);
      end
      $fclose(file);
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/trials.hex"}, trials, 0, trial_count - 1);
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
  // The stimulus is that of the replica unit bench, driven by the current
  // replica's requests. A request that the reference makes differently is
  // reported by the compare below.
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
  int trials_offered;
  int trials_taken;
  int trials_started;
  int trial_delay;
  int reads_seen;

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

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      reads_seen <= 0;
      trials_started <= 0;
    end
    else if (replica_read_valid) begin
      if (reads_seen % TRIAL_READS == 0) begin
        trials_started <= trials_started + 1;
      end
      reads_seen <= reads_seen + 1;
    end
  end

  // COMPARE
  // Every output is compared in every cycle after reset, the demap bits also
  // outside valid beats. The datapath registers have no reset and the two
  // pipelines hold different registers, so the cycles of reset are skipped.
  int cycle;
  int cycles_compared;
  int beats_compared;
  int differing_cycles;
  int first_difference;

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (trial_ready !== reference_trial_ready
          || replica_read_valid !== reference_read_valid
          || replica_read_slice !== reference_read_slice
          || demap_valid !== reference_demap_valid
          || demap_bits !== reference_demap_bits
          || demap_codeword_last !== reference_codeword_last
          || demap_trial_last !== reference_trial_last) begin
        if (differing_cycles < REPORT_LIMIT) begin
          $display("DIFFER cycle %0d beat %0d: ready %b/%b read %b/%b slice %0d/%0d valid %b/%b bits %h/%h codeword last %b/%b trial last %b/%b",
                   cycle, beats_compared, trial_ready, reference_trial_ready,
                   replica_read_valid, reference_read_valid, replica_read_slice, reference_read_slice,
                   demap_valid, reference_demap_valid, demap_bits, reference_demap_bits,
                   demap_codeword_last, reference_codeword_last, demap_trial_last, reference_trial_last);
        end
        if (differing_cycles == 0) begin
          first_difference = cycle;
        end
        differing_cycles = differing_cycles + 1;
      end
      if (demap_valid && reference_demap_valid) begin
        beats_compared = beats_compared + 1;
      end
      cycles_compared = cycles_compared + 1;
    end
    cycle = cycle + 1;
  end

  // RUN
  int beats_required;
  int idle_cycles;

  initial begin
    cycle = 0;
    cycles_compared = 0;
    beats_compared = 0;
    differing_cycles = 0;
    first_difference = -1;
    wait (core_reset_n);
    beats_required = trial_count * BEATS_PER_TRIAL;
    idle_cycles = 0;
    while (beats_compared < beats_required && idle_cycles < 10000) begin
      @(posedge core_clk);
      idle_cycles = demap_valid ? 0 : idle_cycles + 1;
    end
    repeat (100) @(posedge core_clk);
    $display("P=%0d seed=%0d: %0d trials, %0d cycles compared, %0d beats compared of %0d required, %0d host beats, %0d cycles differ",
             P, seed, trial_count, cycles_compared, beats_compared, beats_required, host_beats,
             differing_cycles);
    if (differing_cycles != 0) begin
      $fatal(1, "FAIL: %0d cycles differ, the first at cycle %0d", differing_cycles, first_difference);
    end
    if (beats_compared != beats_required) begin
      $fatal(1, "FAIL: %0d beats compared, %0d required", beats_compared, beats_required);
    end
    $display("PASS");
    $finish;
  end

endmodule
