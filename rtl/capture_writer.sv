// Lane-side writer that stores one 256-word capture into the capture banks.
module capture_writer
  import porphyry_pkg::*;
(
  input  logic                               lane_clk,
  input  logic                               lane_reset_n,
  input  logic                               scan_en,
  input  logic                               cap_valid,
  input  logic                               cap_start,
  input  logic [PAIRS*SLICE_BITS-1:0]        cap_data,
  input  logic                               arm_request,
  output logic                               capture_done,
  output logic [BANKS-1:0]                   bank_write_enable,
  output logic [PAIRS*BANK_ADDRESS_BITS-1:0] bank_write_address,
  output logic [PAIRS*SLICE_BITS-1:0]        bank_write_data
);

  // STATES
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ARMED,
    STATE_CAPTURING,
    STATE_DONE
  } writer_state_t;

  // REQUEST SYNCHRONIZER
  logic request;

  bit_synchronizer u_request_sync (
    .clock    (lane_clk),
    .data_in  (arm_request),
    .data_out (request)
  );

  // INPUT FLAGS
  logic input_valid;
  logic input_start;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cap_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    input_start <= cap_start;
  end

  // CAPTURE STATE
  localparam logic [BANK_ADDRESS_BITS:0] LAST_WORD = (BANK_ADDRESS_BITS + 1)'(CAPTURE_WORDS - 1);

  writer_state_t              state;
  logic [BANK_ADDRESS_BITS:0] word_index;        // address above, group in bit 0
  logic                       write_load;
  logic                       last_word;

  assign write_load = request && input_valid && ((state == STATE_ARMED && input_start) || state == STATE_CAPTURING);
  assign last_word = word_index == LAST_WORD;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n || !request) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_ARMED;
        end
        STATE_ARMED: begin
          if (write_load) begin
            state <= STATE_CAPTURING;
          end
        end
        STATE_CAPTURING: begin
          if (write_load && last_word) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n || !request) begin
      word_index <= '0;
    end else if (write_load) begin
      word_index <= word_index + 1'b1;
    end
  end

  // DONE FLAG
  // Done rises one edge after the last word is loaded, with the bank write of
  // that word, so the core cannot see it ahead of the data.
  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= request && state == STATE_DONE;
    end
  end

  // PAIR REGISTERS
  // Each pair has its own gates, so the gated clocks stay in the pair's part
  // of the south band and channel.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                         input_clock;
    logic [SLICE_BITS-1:0]        input_data;
    logic [1:0]                   write_enable;  // low bank, high bank
    logic                         write_clock;
    logic [BANK_ADDRESS_BITS-1:0] address;
    logic [SLICE_BITS-1:0]        data;

    // input slice
    clock_gate u_input_gate (
      .clock       (lane_clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
      input_data <= cap_data[pair*SLICE_BITS +: SLICE_BITS];
    end

    // bank write
    always_ff @(posedge lane_clk) begin
      if (!lane_reset_n) begin
        write_enable <= 2'b00;
      end else begin
        write_enable[0] <= write_load && !word_index[0];
        write_enable[1] <= write_load && word_index[0];
      end
    end

    clock_gate u_write_gate (
      .clock       (lane_clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      address <= word_index[BANK_ADDRESS_BITS:1];
      data <= input_data;
    end

    assign bank_write_enable[pair] = write_enable[0];
    assign bank_write_enable[PAIRS+pair] = write_enable[1];
    assign bank_write_address[pair*BANK_ADDRESS_BITS +: BANK_ADDRESS_BITS] = address;
    assign bank_write_data[pair*SLICE_BITS +: SLICE_BITS] = data;
  end

endmodule
