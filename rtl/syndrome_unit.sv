// Syndrome accumulators of the RS(544,514) code, two symbols a cycle.
module syndrome_unit #(
  parameter int P = 8                           // equalizer outputs a cycle, even
) (
  input  logic           core_clk,
  input  logic           core_reset_n,
  input  logic           scan_en,
  input  logic           demap_valid,
  input  logic [2*P-1:0] demap_bits,
  input  logic           demap_codeword_last,
  input  logic           demap_trial_last,
  output logic           syndrome_valid,
  output logic [299:0]   syndromes,
  output logic           syndrome_trial_last
);

  import porphyry_pkg::*;

  localparam int BEAT_BITS = 2 * P;
  localparam int PAIR_BITS = 2 * SYMBOL_BITS;
  localparam int HELD_BITS = PAIR_BITS - 4;     // leftover is a multiple of 4 bits, at most 16
  localparam int JOINED_BITS = HELD_BITS + BEAT_BITS;
  localparam int BEAT_QUADS = BEAT_BITS / 4;
  localparam int PAIR_QUADS = PAIR_BITS / 4;

  // INPUT REGISTER
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_bits;
  logic                 beat_codeword_last;
  logic                 beat_trial_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= demap_valid;
    end
    beat_bits <= demap_bits;
    beat_codeword_last <= demap_codeword_last;
    beat_trial_last <= demap_trial_last;
  end

  // SYMBOL PACKER
  // The held bits sit at the bottom of held_bits, the earliest on top, and
  // held_quads counts them in groups of four.
  logic [HELD_BITS-1:0]   held_bits;
  logic [2:0]             held_quads;
  logic [JOINED_BITS-1:0] joined;
  logic [4:0]             available_quads;
  logic                   pair_ready;
  logic [PAIR_BITS-1:0]   pair_window;

  assign joined = {held_bits, beat_bits};
  assign available_quads = 5'(held_quads) + 5'(BEAT_QUADS);
  assign pair_ready = available_quads >= 5'(PAIR_QUADS);
  assign pair_window = PAIR_BITS'(joined >> (4 * (available_quads - 5'(PAIR_QUADS))));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      held_quads <= '0;
    end else if (beat_valid) begin
      if (beat_codeword_last) begin
        held_quads <= '0;
      end else if (pair_ready) begin
        held_quads <= 3'(available_quads - 5'(PAIR_QUADS));
      end else begin
        held_quads <= 3'(available_quads);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      held_bits <= joined[HELD_BITS-1:0];
    end
  end

  // PAIR REGISTER
  logic                 pair_valid;
  logic                 pair_last;
  logic                 pair_trial_last;
  logic [PAIR_BITS-1:0] pair_symbols;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid && pair_ready;
    end
    pair_last <= beat_codeword_last;
    pair_trial_last <= beat_trial_last;
    pair_symbols <= pair_window;
  end

  // ACCUMULATORS
  // A set fresh flag drops the old sum, so the first pair of a codeword
  // needs no separate clear cycle.
  logic       fresh;
  logic [9:0] accumulator [SYNDROMES];
  logic [9:0] accumulator_next [SYNDROMES];
  logic       accumulator_clock;
  logic       output_clock;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fresh <= 1'b1;
    end else if (pair_valid) begin
      fresh <= pair_last;
    end
  end

  for (genvar j = 0; j < SYNDROMES; j++) begin : g_syndrome
    logic [9:0] kept;
    logic [9:0] scaled;
    logic [9:0] earlier;

    assign kept = fresh ? 10'h000 : accumulator[j];

    gf_constant_multiplier #(
      .POWER (2 * j)
    ) u_scale (
      .operand (kept),
      .product (scaled)
    );

    gf_constant_multiplier #(
      .POWER (j)
    ) u_earlier (
      .operand (pair_symbols[PAIR_BITS-1 -: SYMBOL_BITS]),
      .product (earlier)
    );

    assign accumulator_next[j] = scaled ^ earlier ^ pair_symbols[SYMBOL_BITS-1:0];
  end

  clock_gate u_accumulator_gate (
    .clock       (core_clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= accumulator_next;
  end

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (pair_valid && pair_last),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int j = 0; j < SYNDROMES; j++) begin
      syndromes[10*j +: 10] <= accumulator_next[j];
    end
    syndrome_trial_last <= pair_trial_last;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= pair_valid && pair_last;
    end
  end

endmodule
