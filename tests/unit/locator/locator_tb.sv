// Unit testbench of the syndrome unit and the error locator against reference vectors.
module locator_tb;

  parameter int P = 8;

  localparam int BEAT_BITS = 2 * P;
  localparam int CODEWORD_BITS = 5440;
  localparam int BEATS = CODEWORD_BITS / BEAT_BITS;
  localparam int BUDGET = 2720 / P;             // cycles from syndrome_valid to locator_valid

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;
  longint unsigned cycle = 0;

  always #0.5ns core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // UNITS
  logic                 demap_valid = 1'b0;
  logic [BEAT_BITS-1:0] demap_bits = '0;
  logic                 demap_codeword_last = 1'b0;
  logic                 demap_trial_last = 1'b0;
  logic                 syndrome_valid;
  logic [299:0]         syndromes;
  logic                 syndrome_trial_last;
  logic                 locator_valid;
  logic [3:0]           locator_errors;
  logic                 locator_uncorrectable;
  logic                 locator_trial_last;

  syndrome_unit #(
    .P (P)
  ) u_syndrome (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .demap_valid         (demap_valid),
    .demap_bits          (demap_bits),
    .demap_codeword_last (demap_codeword_last),
    .demap_trial_last    (demap_trial_last),
    .syndrome_valid      (syndrome_valid),
    .syndromes           (syndromes),
    .syndrome_trial_last (syndrome_trial_last)
  );

  error_locator #(
    .P (P)
  ) u_locator (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (1'b0),
    .syndrome_valid        (syndrome_valid),
    .syndromes             (syndromes),
    .syndrome_trial_last   (syndrome_trial_last),
    .locator_valid         (locator_valid),
    .locator_errors        (locator_errors),
    .locator_uncorrectable (locator_uncorrectable),
    .locator_trial_last    (locator_trial_last)
  );

  // VECTORS
  int             codewords;
  logic [9:0]     word_symbols [];
  logic [299:0]   expected_syndromes [];
  logic [3:0]     expected_errors [];
  logic           expected_uncorrectable [];

  task automatic read_vectors(input string path);
    int file;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    if ($fscanf(file, "%h", codewords) != 1 || codewords <= 0) begin
      $fatal(1, "vector file %s has no codeword count", path);
    end
    word_symbols = new[codewords * 544];
    expected_syndromes = new[codewords];
    expected_errors = new[codewords];
    expected_uncorrectable = new[codewords];
    for (int c = 0; c < codewords; c++) begin
      for (int s = 0; s < 544; s++) begin
        if ($fscanf(file, "%h", value) != 1) begin
          $fatal(1, "vector file %s ends in codeword %0d", path, c);
        end
        word_symbols[c * 544 + s] = value[9:0];
      end
      for (int j = 0; j < 30; j++) begin
        if ($fscanf(file, "%h", value) != 1) begin
          $fatal(1, "vector file %s ends in codeword %0d", path, c);
        end
        expected_syndromes[c][10*j +: 10] = value[9:0];
      end
      if ($fscanf(file, "%h", value) != 1) begin
        $fatal(1, "vector file %s ends in codeword %0d", path, c);
      end
      expected_errors[c] = value[3:0];
      if ($fscanf(file, "%h", value) != 1) begin
        $fatal(1, "vector file %s ends in codeword %0d", path, c);
      end
      expected_uncorrectable[c] = value[0];
    end
    $fclose(file);
  endtask

  // GAPS
  // Mode 0 sends every codeword back to back. Mode 1 adds short gaps inside
  // codewords and now and then a long one, also across codeword boundaries.
  int gap_mode = 0;

  function automatic int gap_before_beat();
    int draw;
    if (gap_mode == 0) begin
      return 0;
    end
    draw = $urandom_range(999);
    if (draw < 5) begin
      return $urandom_range(700, 20);
    end
    if (draw < 300) begin
      return $urandom_range(3, 1);
    end
    return 0;
  endfunction

  // DRIVER
  task automatic send_codeword(input int c);
    logic [CODEWORD_BITS-1:0] stream;
    for (int s = 0; s < 544; s++) begin
      stream[CODEWORD_BITS - 1 - 10 * s -: 10] = word_symbols[c * 544 + s];
    end
    for (int b = 0; b < BEATS; b++) begin
      int gap;
      gap = gap_before_beat();
      repeat (gap) begin
        @(posedge core_clk);
        demap_valid <= 1'b0;
        demap_bits <= 'x;
        demap_codeword_last <= 1'bx;
        demap_trial_last <= 1'bx;
      end
      @(posedge core_clk);
      demap_valid <= 1'b1;
      demap_bits <= stream[CODEWORD_BITS - 1 - BEAT_BITS * b -: BEAT_BITS];
      demap_codeword_last <= b == BEATS - 1;
      demap_trial_last <= b == BEATS - 1 && c % 6 == 5;
    end
  endtask

  // SYNDROME CHECK
  int           syndrome_count = 0;
  int           failures = 0;
  longint       syndrome_cycle [$];
  logic [299:0] held_syndromes;
  bit           codeword_bad [];

  always @(posedge core_clk) begin
    if (core_reset_n && syndrome_valid) begin
      if (syndrome_count >= codewords) begin
        $error("syndrome_valid beyond the %0d codewords sent", codewords);
        failures++;
      end else begin
        if (syndromes !== expected_syndromes[syndrome_count]) begin
          $error("codeword %0d: syndromes %h, expected %h", syndrome_count, syndromes,
                 expected_syndromes[syndrome_count]);
          codeword_bad[syndrome_count] = 1'b1;
        end
        if (syndrome_trial_last !== (syndrome_count % 6 == 5)) begin
          $error("codeword %0d: syndrome_trial_last %b", syndrome_count, syndrome_trial_last);
          codeword_bad[syndrome_count] = 1'b1;
        end
      end
      held_syndromes = syndromes;
      syndrome_cycle.push_back(cycle);
      syndrome_count++;
    end else if (core_reset_n && syndrome_count > 0 && syndromes !== held_syndromes) begin
      $error("syndromes changed between pulses after codeword %0d", syndrome_count - 1);
      failures++;
      held_syndromes = syndromes;
    end
  end

  // LOCATOR CHECK
  int     locator_count = 0;
  longint worst_latency = 0;
  longint best_latency = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && locator_valid) begin
      if (locator_count >= syndrome_count || locator_count >= codewords) begin
        $error("locator_valid without a pending codeword");
        failures++;
      end else begin
        longint latency;
        latency = cycle - syndrome_cycle.pop_front();
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (best_latency == 0 || latency < best_latency) begin
          best_latency = latency;
        end
        if (latency > longint'(BUDGET)) begin
          $error("codeword %0d: locator latency %0d cycles, budget %0d", locator_count, latency,
                 BUDGET);
          codeword_bad[locator_count] = 1'b1;
        end
        if (locator_errors !== expected_errors[locator_count]
            || locator_uncorrectable !== expected_uncorrectable[locator_count]) begin
          $error("codeword %0d: errors %0d uncorrectable %b, expected %0d %b", locator_count,
                 locator_errors, locator_uncorrectable, expected_errors[locator_count],
                 expected_uncorrectable[locator_count]);
          codeword_bad[locator_count] = 1'b1;
        end
        if (locator_trial_last !== (locator_count % 6 == 5)) begin
          $error("codeword %0d: locator_trial_last %b", locator_count, locator_trial_last);
          codeword_bad[locator_count] = 1'b1;
        end
      end
      locator_count++;
    end
  end

  // GATED REGISTERS
  // Copies of the locator's gated groups on the free-running clock, loaded by
  // the rule of their ungated form, must equal the gated registers in every
  // cycle after their first load.
  localparam logic [2:0] LOCATOR_SETUP = 3'd1;
  localparam logic [2:0] LOCATOR_ITERATE = 3'd2;
  localparam logic [2:0] LOCATOR_TALLY = 3'd4;

  logic [9:0] gamma_copy;
  logic [4:0] length_copy;
  logic       length_known = 1'b0;
  logic [5:0] result_copy;
  logic       result_known = 1'b0;
  logic [3:0] count_copy;
  logic       count_known = 1'b0;

  always @(posedge core_clk) begin
    if (length_known && {u_locator.gamma, u_locator.length} !== {gamma_copy, length_copy}) begin
      $error("gated gamma %h length %0d, ungated rule gives %h %0d", u_locator.gamma,
             u_locator.length, gamma_copy, length_copy);
      failures++;
    end
    if (result_known && {locator_errors, locator_uncorrectable, locator_trial_last} !== result_copy) begin
      $error("gated locator result %b, ungated rule gives %b",
             {locator_errors, locator_uncorrectable, locator_trial_last}, result_copy);
      failures++;
    end
    if (count_known && u_locator.root_count !== count_copy) begin
      $error("gated root_count %0d, ungated rule gives %0d", u_locator.root_count, count_copy);
      failures++;
    end
    if (u_locator.state == LOCATOR_SETUP) begin
      count_copy <= '0;
      count_known <= 1'b1;
    end else begin
      count_copy <= u_locator.root_total;
    end
    if (u_locator.state == LOCATOR_SETUP) begin
      gamma_copy <= 10'h001;
      length_copy <= '0;
      length_known <= 1'b1;
    end else if (u_locator.state == LOCATOR_ITERATE && u_locator.phase == 3'd3 && u_locator.change) begin
      gamma_copy <= u_locator.delta;
      length_copy <= u_locator.iteration + 5'd1 - u_locator.length;
    end
    if (u_locator.state == LOCATOR_TALLY) begin
      result_copy <= {u_locator.uncorrectable ? 4'd0 : u_locator.root_total, u_locator.uncorrectable,
                      u_locator.trial_last_held};
      result_known <= 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    string path;
    int seed;
    int passed;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("gaps=%d", gap_mode));
    void'($urandom(seed));
    read_vectors(path);
    codeword_bad = new[codewords];
    $display("locator_tb: P = %0d, %0d codewords, gap mode %0d, seed %0d", P, codewords,
             gap_mode, seed);

    repeat (4) @(posedge core_clk);
    core_reset_n <= 1'b1;
    repeat (2) @(posedge core_clk);

    for (int c = 0; c < codewords; c++) begin
      send_codeword(c);
    end
    @(posedge core_clk);
    demap_valid <= 1'b0;

    fork
      wait (locator_count == codewords);
      repeat (4 * BUDGET) @(posedge core_clk);
    join_any
    repeat (BUDGET) @(posedge core_clk);

    passed = 0;
    for (int c = 0; c < codewords; c++) begin
      if (!codeword_bad[c] && c < locator_count) begin
        passed++;
      end
    end
    $display("locator_tb: latency %0d to %0d cycles, budget %0d", best_latency, worst_latency,
             BUDGET);
    $display("locator_tb: %0d passed, %0d failed", passed, codewords - passed + failures);
    if (syndrome_count != codewords || locator_count != codewords) begin
      $fatal(1, "%0d syndrome and %0d locator results for %0d codewords", syndrome_count,
             locator_count, codewords);
    end
    if (passed != codewords || failures != 0) begin
      $fatal(1, "mismatches found");
    end
    $finish;
  end

endmodule
