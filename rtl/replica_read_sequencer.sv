// Stages trial words and requests the capture slices of each trial in order.
module replica_read_sequencer
  import porphyry_pkg::*;
#(
  parameter int P = 8                           // equalizer outputs a cycle, 4 or 8
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // TRIAL
  input  logic        trial_valid,
  input  logic [63:0] trial_word,
  output logic        trial_ready,

  // BANK READ
  output logic        replica_read_valid,
  output logic [10:0] replica_read_slice,

  // CURRENT TRIAL
  output logic [63:0] current_word              // trial whose reads are being issued
);

  localparam int PACE = 8 / P;                  // cycles a read
  localparam int PACE_BITS = (PACE > 1) ? $clog2(PACE) : 1;
  localparam logic [10:0] FIRST = 11'(FIRST_SLICE);
  localparam logic [10:0] LAST = 11'(FIRST_SLICE + TRIAL_READS - 1);

  logic                 staged;
  logic                 staged_next;
  logic [63:0]          staged_word;
  logic                 reading;
  logic [10:0]          next_slice;
  logic [PACE_BITS-1:0] pace;
  logic                 issue;
  logic                 last_issue;
  logic                 start;
  logic                 take;
  logic                 staging_clock;
  logic                 current_clock;

  // HANDSHAKE
  assign take = trial_valid & trial_ready;
  assign issue = reading & (pace == '0);
  assign last_issue = issue & (next_slice == LAST);
  assign start = staged & (~reading | last_issue);
  assign staged_next = start ? 1'b0 : (staged | take);

  // STAGING REGISTER
  clock_gate u_staging_gate (
    .clock       (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staged_word <= trial_word;
  end

  // CURRENT REGISTER
  clock_gate u_current_gate (
    .clock       (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_word <= staged_word;
  end

  // TRIAL STATE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      staged <= 1'b0;
      trial_ready <= 1'b0;
      reading <= 1'b0;
    end
    else begin
      staged <= staged_next;
      trial_ready <= ~staged_next;
      if (start) begin
        reading <= 1'b1;
      end
      else if (last_issue) begin
        reading <= 1'b0;
      end
    end
  end

  // READ PACE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pace <= '0;
    end
    else if (issue) begin
      pace <= PACE_BITS'(PACE - 1);
    end
    else if (pace != '0) begin
      pace <= pace - 1'b1;
    end
  end

  // SLICE COUNTER
  always_ff @(posedge core_clk) begin
    if (start) begin
      next_slice <= FIRST;
    end
    else if (issue) begin
      next_slice <= next_slice + 1'b1;
    end
  end

  // READ REQUEST
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      replica_read_valid <= 1'b0;
      replica_read_slice <= '0;
    end
    else begin
      replica_read_valid <= issue;
      if (issue) begin
        replica_read_slice <= next_slice;
      end
    end
  end

endmodule
