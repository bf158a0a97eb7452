// Error locator: inversionless Berlekamp-Massey and a four-position Chien search.
module error_locator #(
  parameter int P = 8                           // equalizer outputs a cycle
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         syndrome_valid,
  input  logic [299:0] syndromes,
  input  logic         syndrome_trial_last,
  output logic         locator_valid,
  output logic [3:0]   locator_errors,
  output logic         locator_uncorrectable,
  output logic         locator_trial_last
);

  import porphyry_pkg::*;

  localparam int TERMS = MAX_ERRORS + 1;        // locator coefficients kept
  localparam int CHUNK = 4;                     // coefficients updated a cycle
  localparam int LAST_ITERATION = SYNDROMES - 1;
  localparam int LAST_STEP = (CODEWORD_SYMBOLS + 1) / 4; // positions 4s-1 to 4s+2 a step

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ITERATE,
    SEARCH,
    TALLY
  } state_t;

  state_t     state;
  logic [4:0] iteration;
  logic [2:0] phase;                            // 0 to 3 update a chunk, 4 closes the discrepancy
  logic [7:0] step;
  logic [4:0] syndrome_index;
  logic       trial_last_held;

  logic first_iteration;
  logic last_iteration;
  logic rotating;
  logic searching;
  logic window_shift;

  assign first_iteration = iteration == 5'd0;
  assign last_iteration = iteration == 5'(LAST_ITERATION);
  assign rotating = state == ITERATE && phase != 3'd4;
  assign searching = state == SEARCH;
  assign window_shift = state == SETUP || (state == ITERATE && phase == 3'd0 && !last_iteration);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      iteration <= '0;
      phase <= '0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          iteration <= '0;
          phase <= '0;
          step <= '0;
          if (syndrome_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= ITERATE;
        end
        ITERATE: begin
          if (phase == 3'd3 && last_iteration) begin
            state <= SEARCH;
          end else if (phase == 3'd4) begin
            phase <= '0;
            iteration <= iteration + 5'd1;
          end else begin
            phase <= phase + 3'd1;
          end
        end
        SEARCH: begin
          step <= step + 8'd1;
          if (step == 8'(LAST_STEP)) begin
            state <= TALLY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      syndrome_index <= '0;
    end else if (window_shift) begin
      syndrome_index <= syndrome_index + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && syndrome_valid) begin
      trial_last_held <= syndrome_trial_last;
    end
  end

  // SYNDROME WINDOW
  // The syndrome bus is read one word an iteration, not only at syndrome_valid.
  // The syndrome unit holds it until its next pulse, which the assertion at the
  // end keeps out while busy. window[i] holds S(r+1-i) in iteration r. Entries
  // past the current degree are stale and meet zero coefficients.
  logic [9:0] syndrome_word [32];               // S30 and S31 read as zero
  logic [9:0] window [TERMS];
  logic       window_clock;

  for (genvar j = 0; j < 32; j++) begin : g_syndrome_word
    if (j < SYNDROMES) begin : g_used
      assign syndrome_word[j] = syndromes[10*j +: 10];
    end else begin : g_spare
      assign syndrome_word[j] = 10'h000;
    end
  end

  clock_gate u_window_gate (
    .clock       (core_clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window[0] <= syndrome_word[syndrome_index];
    for (int i = 1; i < TERMS; i++) begin
      window[i] <= window[i-1];
    end
  end

  // LOCATOR AND AUXILIARY POLYNOMIALS
  // Both rotate by one chunk a cycle in phases 0 to 3, so the head chunk is
  // updated and goes to the tail. The first iteration reads the start values
  // (1 and 1) in place of the registers.
  logic [9:0] locator [TERMS];
  logic [9:0] auxiliary [TERMS];
  logic [9:0] locator_next [TERMS];
  logic [9:0] carry;                            // last auxiliary coefficient of the previous chunk
  logic [9:0] delta;
  logic [9:0] gamma;
  logic [4:0] length;
  logic       change;

  logic [9:0] head_locator [CHUNK];
  logic [9:0] head_auxiliary [CHUNK];
  logic [9:0] shifted_auxiliary [CHUNK];
  logic [9:0] updated_locator [CHUNK];
  logic [9:0] updated_auxiliary [CHUNK];

  assign change = delta != 10'h000 && {length, 1'b0} <= {1'b0, iteration};

  for (genvar k = 0; k < CHUNK; k++) begin : g_update
    logic [9:0] start_value;
    logic [9:0] scaled_locator;
    logic [9:0] scaled_auxiliary;

    assign start_value = (k == 0 && phase == 3'd0) ? 10'h001 : 10'h000;
    assign head_locator[k] = first_iteration ? start_value : locator[k];
    assign head_auxiliary[k] = first_iteration ? start_value : auxiliary[k];

    if (k == 0) begin : g_carry
      assign shifted_auxiliary[k] = (phase == 3'd0) ? 10'h000 : carry;
    end else begin : g_shift
      assign shifted_auxiliary[k] = head_auxiliary[k-1];
    end

    gf_multiplier u_scale_locator (
      .left    (gamma),
      .right   (head_locator[k]),
      .product (scaled_locator)
    );

    gf_multiplier u_scale_auxiliary (
      .left    (delta),
      .right   (shifted_auxiliary[k]),
      .product (scaled_auxiliary)
    );

    assign updated_locator[k] = scaled_locator ^ scaled_auxiliary;
    assign updated_auxiliary[k] = change ? head_locator[k] : shifted_auxiliary[k];
  end

  always_ff @(posedge core_clk) begin
    carry <= head_auxiliary[CHUNK-1];
  end

  logic length_clock;

  clock_gate u_length_gate (
    .clock       (core_clk),
    .enable      (state == SETUP || (state == ITERATE && phase == 3'd3 && change)),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (state == SETUP) begin
      gamma <= 10'h001;
      length <= '0;
    end else begin
      gamma <= delta;
      length <= iteration + 5'd1 - length;
    end
  end

  // DISCREPANCY
  // The chunk updated in the previous cycle sits in the tail, so each of
  // phases 1 to 4 adds four products and phase 4 closes the sum.
  logic [1:0] window_chunk;                     // phase minus one, from a register
  logic [9:0] discrepancy_product [CHUNK];
  logic [9:0] discrepancy_sum;
  logic [9:0] partial;

  always_ff @(posedge core_clk) begin
    window_chunk <= phase[1:0];
  end

  for (genvar k = 0; k < CHUNK; k++) begin : g_discrepancy
    gf_multiplier u_product (
      .left    (locator[TERMS-CHUNK+k]),
      .right   (window[CHUNK*window_chunk + k]),
      .product (discrepancy_product[k])
    );
  end

  always_comb begin
    discrepancy_sum = '0;
    for (int k = 0; k < CHUNK; k++) begin
      discrepancy_sum = discrepancy_sum ^ discrepancy_product[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == 3'd1) begin
      partial <= discrepancy_sum;
    end else begin
      partial <= partial ^ discrepancy_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == SETUP) begin
      delta <= syndrome_word[0];
    end else if (state == ITERATE && phase == 3'd4) begin
      delta <= partial ^ discrepancy_sum;
    end
  end

  // CHIEN SEARCH
  // Coefficient i is taken as the coefficient of x^(15-i). That only scales
  // every value by a power of alpha, and the step constants become alpha^(4m)
  // with m = 15 - i, which are sparser than alpha^(-4i).
  logic [9:0] stepped [TERMS];
  logic [9:0] term [4][TERMS];                  // positions 4s-1, 4s, 4s+1, 4s+2
  logic [3:0] root_found;
  logic [3:0] roots;
  logic [3:0] root_count;                       // never above 15, the constant term is never zero

  for (genvar i = 0; i < TERMS; i++) begin : g_search
    localparam int M = TERMS - 1 - i;

    gf_constant_multiplier #(
      .POWER (4 * M)
    ) u_step (
      .operand (locator[i]),
      .product (stepped[i])
    );

    gf_constant_multiplier #(
      .POWER (-M)
    ) u_before (
      .operand (locator[i]),
      .product (term[0][i])
    );

    assign term[1][i] = locator[i];

    gf_constant_multiplier #(
      .POWER (M)
    ) u_after (
      .operand (locator[i]),
      .product (term[2][i])
    );

    gf_constant_multiplier #(
      .POWER (2 * M)
    ) u_second (
      .operand (locator[i]),
      .product (term[3][i])
    );
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] value;
      value = '0;
      for (int i = 0; i < TERMS; i++) begin
        value = value ^ term[k][i];
      end
      root_found[k] = value == 10'h000;
    end
  end

  // positions -1 and 544 to 546 are outside the codeword
  always_ff @(posedge core_clk) begin
    if (searching) begin
      roots[0] <= root_found[0] && step != 8'd0;
      roots[3:1] <= root_found[3:1] & {3{step != 8'(LAST_STEP)}};
    end else begin
      roots <= '0;
    end
  end

  logic [3:0] root_total;

  assign root_total = root_count + 4'(roots[0]) + 4'(roots[1]) + 4'(roots[2]) + 4'(roots[3]);

  // The count changes only in setup or when a root was found.
  logic count_clock;

  clock_gate u_count_gate (
    .clock       (core_clk),
    .enable      (state == SETUP || roots != 4'd0),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (state == SETUP) begin
      root_count <= '0;
    end else begin
      root_count <= root_total;
    end
  end

  // LOCATOR REGISTERS
  logic locator_clock;
  logic auxiliary_clock;

  for (genvar i = 0; i < TERMS; i++) begin : g_locator_next
    if (i < TERMS - CHUNK) begin : g_pass
      assign locator_next[i] = searching ? stepped[i] : locator[i+CHUNK];
    end else begin : g_new
      assign locator_next[i] = searching ? stepped[i] : updated_locator[i-(TERMS-CHUNK)];
    end
  end

  clock_gate u_locator_gate (
    .clock       (core_clk),
    .enable      (rotating || searching),
    .test_enable (scan_en),
    .gated_clock (locator_clock)
  );

  clock_gate u_auxiliary_gate (
    .clock       (core_clk),
    .enable      (rotating),
    .test_enable (scan_en),
    .gated_clock (auxiliary_clock)
  );

  always_ff @(posedge locator_clock) begin
    locator <= locator_next;
  end

  always_ff @(posedge auxiliary_clock) begin
    for (int i = 0; i < TERMS - CHUNK; i++) begin
      auxiliary[i] <= auxiliary[i+CHUNK];
    end
    for (int k = 0; k < CHUNK; k++) begin
      auxiliary[TERMS-CHUNK+k] <= updated_auxiliary[k];
    end
  end

  // RESULT
  // The length L is compared, not the degree of the polynomial. The degree
  // falls below L only for syndromes that no 15 errors can give.
  logic uncorrectable;

  assign uncorrectable = length > 5'(MAX_ERRORS) || 5'(root_total) != length;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      locator_valid <= 1'b0;
    end else begin
      locator_valid <= state == TALLY;
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clock       (core_clk),
    .enable      (state == TALLY),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    locator_errors <= uncorrectable ? 4'd0 : root_total;
    locator_uncorrectable <= uncorrectable;
    locator_trial_last <= trial_last_held;
  end

  // CHECKS
  no_overlap : assert property (
    @(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    syndrome_valid |-> state == IDLE
  );

endmodule
