// Replays the capture through each trial's equalizer, slicer and Gray demap.
module replica_equalizer
  import porphyry_pkg::*;
#(
  parameter int P = 8                           // equalizer outputs a cycle, 4 or 8
) (
  input  logic           core_clk,
  input  logic           core_reset_n,
  input  logic           scan_en,

  // TRIAL
  input  logic           trial_valid,
  input  logic [63:0]    trial_word,
  output logic           trial_ready,

  // BANK READ
  output logic           replica_read_valid,
  output logic [10:0]    replica_read_slice,
  input  logic           read_data_valid,
  input  logic           read_data_host,
  input  logic [63:0]    read_data,

  // DEMAP
  output logic           demap_valid,
  output logic [2*P-1:0] demap_bits,
  output logic           demap_codeword_last,
  output logic           demap_trial_last
);

  localparam int TAPS = 8;
  localparam int PHASES = 8 / P;                // output cycles a slice
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int SPAN = P + TAPS - 1;           // samples behind P outputs
  localparam int CODEWORD_BEATS = CODEWORD_SYMBOLS * SYMBOL_BITS / 2 / P;
  localparam int STAGES = 5;                    // select, partial sum, demap, two delays

  // READ SEQUENCER
  logic [63:0] current_word;

  replica_read_sequencer #(
    .P (P)
  ) u_sequencer (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .trial_valid        (trial_valid),
    .trial_word         (trial_word),
    .trial_ready        (trial_ready),
    .replica_read_valid (replica_read_valid),
    .replica_read_slice (replica_read_slice),
    .current_word       (current_word)
  );

  // SLICE WINDOW
  logic         beat;
  logic         window_clock;
  logic [191:0] window;                         // slices b-1, b, b+1, oldest in the low bits
  logic [10:0]  beat_count;
  logic         window_full;
  logic         window_first;
  logic         block_new;
  logic         block_first;

  assign beat = read_data_valid & ~read_data_host;
  assign window_full = beat & (beat_count >= 11'd2);
  assign window_first = beat & (beat_count == 11'd2);

  clock_gate u_window_gate (
    .clock       (core_clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= {read_data, window[191:64]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beat_count <= '0;
      block_new <= 1'b0;
      block_first <= 1'b0;
    end
    else begin
      block_new <= window_full;
      block_first <= window_first;
      if (beat) begin
        if (beat_count == 11'(TRIAL_READS - 1)) begin
          beat_count <= '0;
        end
        else begin
          beat_count <= beat_count + 1'b1;
        end
      end
    end
  end

  // TRIAL SETTINGS
  // Each setting is loaded from the current trial word as the trial's first
  // block enters the stage that uses it, because the later stages still hold
  // the previous trial.
  logic [2:0]  cursor;
  logic        cursor_clock;
  logic        taps_clock;
  logic [47:0] taps;
  logic        threshold_clock;
  logic [12:0] threshold;
  logic [STAGES-1:0] first_stage;

  clock_gate u_cursor_gate (
    .clock       (core_clk),
    .enable      (window_first),
    .test_enable (scan_en),
    .gated_clock (cursor_clock)
  );

  always_ff @(posedge cursor_clock) begin
    cursor <= current_word[50:48];
  end

  clock_gate u_taps_gate (
    .clock       (core_clk),
    .enable      (block_first),
    .test_enable (scan_en),
    .gated_clock (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    taps <= current_word[47:0];
  end

  clock_gate u_threshold_gate (
    .clock       (core_clk),
    .enable      (first_stage[0]),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold <= current_word[63:51];
  end

  // OUTPUT PHASE
  logic                  select_active;
  logic [PHASE_BITS-1:0] phase;

  assign select_active = block_new | (phase != '0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= '0;
    end
    else if (select_active) begin
      if (phase == PHASE_BITS'(PHASES - 1)) begin
        phase <= '0;
      end
      else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // At P = 4 each slice feeds two output cycles, so beats must come at least
  // two cycles apart. The read pace guarantees it.
  if (PHASES > 1) begin : g_beat_spacing
    assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1) beat |=> !beat);
  end

  // CODEWORD COUNT
  logic [9:0] codeword_beat;
  logic [2:0] codeword;
  logic       codeword_end;
  logic       trial_end;

  assign codeword_end = select_active & (codeword_beat == 10'(CODEWORD_BEATS - 1));
  assign trial_end = codeword_end & (codeword == 3'(CODEWORDS_PER_TRIAL - 1));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      codeword_beat <= '0;
      codeword <= '0;
    end
    else if (select_active) begin
      if (codeword_end) begin
        codeword_beat <= '0;
        codeword <= trial_end ? '0 : codeword + 1'b1;
      end
      else begin
        codeword_beat <= codeword_beat + 1'b1;
      end
    end
  end

  // CURSOR SELECT
  logic [4:0]        offset;
  logic [183:0]      shifted;
  logic [8*SPAN-1:0] span;

  assign offset = 5'(cursor) + 5'(P * phase);
  assign shifted = window[191:8] >> {offset, 3'b000};

  always_ff @(posedge core_clk) begin
    span <= shifted[8*SPAN-1:0];
  end

  // CONTROL PIPELINE
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] codeword_stage;
  logic [STAGES-1:0] trial_stage;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      codeword_stage <= '0;
      trial_stage <= '0;
    end
    else begin
      valid_stage <= {valid_stage[STAGES-2:0], select_active};
      first_stage <= {first_stage[STAGES-2:0], block_first};
      codeword_stage <= {codeword_stage[STAGES-2:0], codeword_end};
      trial_stage <= {trial_stage[STAGES-2:0], trial_end};
    end
  end

  assign demap_valid = valid_stage[STAGES-1];
  assign demap_codeword_last = codeword_stage[STAGES-1];
  assign demap_trial_last = trial_stage[STAGES-1];

  // EQUALIZER OUTPUTS
  logic [2*P-1:0] demap_sliced;

  for (genvar j = 0; j < P; j++) begin : g_output
    logic [8*14-1:0]    products;
    logic signed [16:0] level;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      ffe_multiplier u_multiplier (
        .sample  (span[8*(TAPS-1+j-k) +: 8]),
        .tap     (taps[6*k +: 6]),
        .product (products[14*k +: 14])
      );
    end

    ffe_adder_tree u_tree (
      .clock    (core_clk),
      .products (products),
      .sum      (level)
    );

    replica_slicer u_slicer (
      .clock     (core_clk),
      .level     (level),
      .threshold (threshold),
      .bits      (demap_sliced[2*(P-1-j) +: 2])
    );
  end

  // DEMAP DELAY
  // The products and the final sum take no stage of their own, so the demap
  // bits are held two cycles more to keep the port timing of the control pipeline.
  logic [2*P-1:0] demap_held;

  always_ff @(posedge core_clk) begin
    demap_held <= demap_sliced;
    demap_bits <= demap_held;
  end

endmodule
