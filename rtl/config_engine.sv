// Packet parser, responder, registers and interlocks of the configuration port.
module config_engine
  import porphyry_pkg::*;
#(
  parameter int P = 8                           // equalizer outputs a cycle, shown in the ID register
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // CONFIGURATION IN
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,

  // CONFIGURATION OUT
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // CAPTURE HANDSHAKE
  output logic        arm_request,
  input  logic        capture_done,

  // SEARCH
  output logic        search_start,
  output logic [8:0]  search_trial_count,
  output logic [2:0]  search_lane,
  input  logic        search_busy,
  input  logic        search_done,
  input  logic        search_no_clean,
  input  logic [7:0]  search_trial_index,
  input  logic [7:0]  search_best_index,
  input  logic [23:0] search_cycles,
  input  logic        setting_pending,

  // HOST TABLE PORT
  output logic        host_table_valid,
  output logic        host_table_result,
  output logic        host_table_write,
  output logic [7:0]  host_table_address,
  output logic [63:0] host_table_write_data,
  input  logic        host_table_ready,
  input  logic        host_table_read_valid,
  input  logic [63:0] host_table_read_data,

  // CAPTURE READ
  output logic        host_read_valid,
  output logic [10:0] host_read_slice,
  input  logic        host_read_ready,
  input  logic        read_data_valid,
  input  logic        read_data_host,
  input  logic [63:0] read_data
);

  localparam int RESPONSE_DEPTH = 10;                 // words, enough for one word a cycle
  localparam int SPACE_BITS = $clog2(RESPONSE_DEPTH + 1);
  logic [7:0]  revision;
  logic [31:0] id_value;

  // REVISION
  revision_id #(
    .VERSION (8'h03)
  ) u_revision (
    .version (revision)
  );

  assign id_value = {16'h5046, revision, 8'(P)};

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DECODE,
    PARSE_PAYLOAD,
    PARSE_RESPOND,
    PARSE_TABLE,
    PARSE_CAPTURE,
    PARSE_DRAIN
  } parse_state_t;

  parse_state_t state;

  // GATE RESET
  // Gates take the reset from this register, because the synchronizer output
  // reaches every flop of the block and comes too late for a gate enable. The
  // groups behind them reset at the second edge of a reset, which lasts at
  // least four cycles.
  logic gate_reset;

  always_ff @(posedge core_clk) begin
    gate_reset <= ~core_reset_n;
  end

  // INPUT
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_take;

  config_input u_input (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_ready (cfg_in_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_take    (word_take)
  );

  // COMMAND REGISTER
  logic [31:0] command;
  logic        command_load;
  logic        command_clock;

  assign command_load = (state == PARSE_HEADER) & word_valid;

  clock_gate u_command_gate (
    .clock       (core_clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command <= word_data;
  end

  // RESPONSE
  logic [1:0]            push_words;
  logic [31:0]           push_first;
  logic [31:0]           push_second;
  logic                  push_reserved;
  logic                  reserve;
  logic [SPACE_BITS-1:0] space;
  logic                  reads_pending;

  config_response #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .gate_reset    (gate_reset),
    .scan_en       (scan_en),
    .push_words    (push_words),
    .push_first    (push_first),
    .push_second   (push_second),
    .push_reserved (push_reserved),
    .reserve       (reserve),
    .space         (space),
    .reads_pending (reads_pending),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready)
  );

  // CAPTURE HANDSHAKE
  logic       arm;
  logic       capture_armed;
  logic       capture_complete;
  logic [2:0] capture_lane;

  config_capture u_capture (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .gate_reset       (gate_reset),
    .scan_en          (scan_en),
    .arm              (arm),
    .arm_lane         (command[2:0]),
    .arm_request      (arm_request),
    .capture_done     (capture_done),
    .capture_armed    (capture_armed),
    .capture_complete (capture_complete),
    .capture_lane     (capture_lane)
  );

  assign search_lane = capture_lane;

  // HEADER DECODE
  logic [3:0]  opcode;
  logic [7:0]  count;
  logic [15:0] address;
  logic [16:0] last_entry;
  logic        search_running;
  logic        count_fixed;
  logic        table_command;
  logic        bad_header;
  logic        bad_range;
  logic        refused;
  logic        no_capture;
  logic [3:0]  decoded_status;
  logic        decoded_ok;

  assign opcode = command[31:28];
  assign count = command[27:20];
  assign address = command[15:0];
  assign last_entry = {1'b0, address} + 17'(count);
  assign search_running = search_busy | search_start;

  assign count_fixed = (opcode == OP_REG_READ) | (opcode == OP_CAPTURE_ARM);
  assign table_command = (opcode == OP_TRIAL_WRITE) | (opcode == OP_TRIAL_READ) | (opcode == OP_RESULT_READ);

  assign bad_header = (opcode < OP_REG_READ)
                    | (opcode > OP_SEARCH_START)
                    | (command[19:16] != 4'h0)
                    | (count_fixed & (count != 8'd0))
                    | ((opcode == OP_CAPTURE_ARM) & (address[15:3] != 13'd0));

  assign bad_range = ((opcode == OP_REG_READ) & (address > REG_SEARCH_CYCLES))
                   | (table_command & (last_entry >= 17'(TABLE_WORDS)))
                   | ((opcode == OP_CAPTURE_READ) & (last_entry >= 17'(1 << SLICE_INDEX_BITS)));

  assign refused = ((opcode == OP_CAPTURE_ARM) & search_running)
                 | ((opcode == OP_CAPTURE_READ) & capture_armed)
                 | ((opcode == OP_SEARCH_START) & (search_running | setting_pending));

  assign no_capture = (opcode == OP_SEARCH_START) & ~capture_complete;

  always_comb begin
    if (bad_header) begin
      decoded_status = STATUS_BAD_HEADER;
    end
    else if (bad_range) begin
      decoded_status = STATUS_BAD_RANGE;
    end
    else if (refused) begin
      decoded_status = STATUS_BUSY;
    end
    else if (no_capture) begin
      decoded_status = STATUS_NO_CAPTURE;
    end
    else begin
      decoded_status = STATUS_OK;
    end
  end

  assign decoded_ok = decoded_status == STATUS_OK;
  assign arm = (state == PARSE_DECODE) & decoded_ok & (opcode == OP_CAPTURE_ARM);

  // COMMAND PROGRESS
  logic [3:0]  status;
  logic        ok;
  logic [7:0]  entries_left;
  logic [10:0] pointer;
  logic        payload_high;
  logic        table_free;
  logic        slice_free;
  logic        payload_low_take;
  logic        payload_high_take;
  logic        respond_push;
  logic        respond_two;
  logic        table_issue;
  logic        slice_issue;
  logic        issue;

  assign ok = status == STATUS_OK;
  assign table_free = ~host_table_valid | host_table_ready;
  assign slice_free = ~host_read_valid | host_read_ready;

  assign payload_low_take = (state == PARSE_PAYLOAD) & word_valid & ~payload_high & (table_free | ~ok);
  assign payload_high_take = (state == PARSE_PAYLOAD) & word_valid & payload_high;
  assign word_take = command_load | payload_low_take | payload_high_take;

  assign respond_push = (state == PARSE_RESPOND)
                      & ~host_table_valid
                      & (space >= (respond_two ? SPACE_BITS'(2) : SPACE_BITS'(1)));

  assign table_issue = (state == PARSE_TABLE) & table_free & (space >= SPACE_BITS'(2));
  assign slice_issue = (state == PARSE_CAPTURE) & slice_free & (space >= SPACE_BITS'(2));
  assign issue = table_issue | slice_issue;
  assign reserve = issue;

  // PARSER
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= PARSE_HEADER;
      payload_high <= 1'b0;
    end
    else begin
      case (state)
        PARSE_HEADER: begin
          if (command_load) begin
            state <= PARSE_DECODE;
          end
        end

        PARSE_DECODE: begin
          payload_high <= 1'b0;
          if ((opcode == OP_TRIAL_WRITE) && !bad_header) begin
            state <= PARSE_PAYLOAD;
          end
          else begin
            state <= PARSE_RESPOND;
          end
        end

        PARSE_PAYLOAD: begin
          if (payload_low_take) begin
            payload_high <= 1'b1;
          end
          if (payload_high_take) begin
            payload_high <= 1'b0;
            if (entries_left == 8'd0) begin
              state <= PARSE_RESPOND;
            end
          end
        end

        PARSE_RESPOND: begin
          if (respond_push) begin
            if (ok && (opcode == OP_TRIAL_READ || opcode == OP_RESULT_READ)) begin
              state <= PARSE_TABLE;
            end
            else if (ok && opcode == OP_CAPTURE_READ) begin
              state <= PARSE_CAPTURE;
            end
            else begin
              state <= PARSE_HEADER;
            end
          end
        end

        PARSE_TABLE,
        PARSE_CAPTURE: begin
          if (issue) begin
            if (entries_left == 8'd0) begin
              state <= PARSE_DRAIN;
            end
          end
        end

        PARSE_DRAIN: begin
          if (!host_table_valid && !host_read_valid && !reads_pending) begin
            state <= PARSE_HEADER;
          end
        end

        default: begin
          state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // DECODED STATUS
  logic status_clock;

  clock_gate u_status_gate (
    .clock       (core_clk),
    .enable      (gate_reset | (state == PARSE_DECODE)),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!core_reset_n) begin
      status <= STATUS_OK;
      respond_two <= 1'b0;
    end
    else if (state == PARSE_DECODE) begin
      status <= decoded_status;
      respond_two <= decoded_ok & (opcode == OP_REG_READ);
    end
  end

  // ENTRY POINTER
  logic progress_clock;

  clock_gate u_progress_gate (
    .clock       (core_clk),
    .enable      (gate_reset | (state == PARSE_DECODE) | payload_high_take | issue),
    .test_enable (scan_en),
    .gated_clock (progress_clock)
  );

  always_ff @(posedge progress_clock) begin
    if (!core_reset_n) begin
      entries_left <= 8'd0;
      pointer <= 11'd0;
    end
    else if (state == PARSE_DECODE) begin
      entries_left <= count;
      pointer <= address[10:0];
    end
    else if (payload_high_take || issue) begin
      pointer <= pointer + 11'd1;
      entries_left <= entries_left - 8'd1;
    end
  end

  // SEARCH START
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      search_start <= 1'b0;
    end
    else begin
      search_start <= (state == PARSE_DECODE) & decoded_ok & (opcode == OP_SEARCH_START);
    end
  end

  logic trial_count_clock;

  clock_gate u_trial_count_gate (
    .clock       (core_clk),
    .enable      (state == PARSE_DECODE),
    .test_enable (scan_en),
    .gated_clock (trial_count_clock)
  );

  always_ff @(posedge trial_count_clock) begin
    search_trial_count <= 9'(count) + 9'd1;
  end

  // RESULTS OF THE CAPTURE HELD
  // A search has been accepted since the last accepted CAPTURE_ARM. Set one edge after the
  // search is accepted, which is the edge at which search_done falls, so the table's results
  // belong to the capture in the banks when this and search_done are both 1.
  logic search_since_arm;
  logic results_current;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      search_since_arm <= 1'b0;
    end
    else if (arm) begin
      search_since_arm <= 1'b0;
    end
    else if (search_start) begin
      search_since_arm <= 1'b1;
    end
  end

  assign results_current = search_since_arm & search_done;

  // TABLE REQUEST
  logic        table_low_clock;
  logic        table_high_clock;
  logic [31:0] table_low_word;
  logic [31:0] table_high_word;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      host_table_valid <= 1'b0;
    end
    else if ((payload_high_take && ok) || table_issue) begin
      host_table_valid <= 1'b1;
    end
    else if (host_table_ready) begin
      host_table_valid <= 1'b0;
    end
  end

  logic table_request_clock;

  clock_gate u_table_request_gate (
    .clock       (core_clk),
    .enable      ((payload_high_take & ok) | table_issue),
    .test_enable (scan_en),
    .gated_clock (table_request_clock)
  );

  always_ff @(posedge table_request_clock) begin
    host_table_result <= opcode == OP_RESULT_READ;
    host_table_write <= opcode == OP_TRIAL_WRITE;
    host_table_address <= pointer[7:0];
  end

  clock_gate u_table_low_gate (
    .clock       (core_clk),
    .enable      (payload_low_take & ok),
    .test_enable (scan_en),
    .gated_clock (table_low_clock)
  );

  clock_gate u_table_high_gate (
    .clock       (core_clk),
    .enable      (payload_high_take & ok),
    .test_enable (scan_en),
    .gated_clock (table_high_clock)
  );

  always_ff @(posedge table_low_clock) begin
    table_low_word <= word_data;
  end

  always_ff @(posedge table_high_clock) begin
    table_high_word <= word_data;
  end

  assign host_table_write_data = {table_high_word, table_low_word};

  // CAPTURE READ REQUEST
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      host_read_valid <= 1'b0;
    end
    else if (slice_issue) begin
      host_read_valid <= 1'b1;
    end
    else if (host_read_ready) begin
      host_read_valid <= 1'b0;
    end
  end

  logic slice_request_clock;

  clock_gate u_slice_request_gate (
    .clock       (core_clk),
    .enable      (slice_issue),
    .test_enable (scan_en),
    .gated_clock (slice_request_clock)
  );

  always_ff @(posedge slice_request_clock) begin
    host_read_slice <= pointer;
  end

  // REGISTERS
  logic [31:0] status_value;
  logic [31:0] register_value;

  assign status_value = {search_trial_index,
                         search_best_index,
                         6'd0,
                         results_current,
                         setting_pending,
                         search_no_clean,
                         search_done,
                         search_running,
                         capture_lane,
                         capture_complete,
                         capture_armed};

  always_comb begin
    case (address[1:0])
      REG_ID[1:0]: register_value = id_value;
      REG_STATUS[1:0]: register_value = status_value;
      default: register_value = {8'd0, search_cycles};
    endcase
  end

  // RESPONSE WORDS
  // Headers and read data never meet, because a command's reads start after
  // its header and the next header waits for the last read data.
  logic        table_return;
  logic [63:0] table_data;
  logic        slice_return;

  // Table data cross the strip from the east end, so they land in a register
  // here before the queue select.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_return <= 1'b0;
    end
    else begin
      table_return <= host_table_read_valid;
    end
  end

  // The search's read data register changes only at an edge that raises
  // host_table_read_valid, or at a reset edge that cuts a read, so this copy
  // loads in the cycle after either.
  logic table_data_clock;

  clock_gate u_table_data_gate (
    .clock       (core_clk),
    .enable      (host_table_read_valid | gate_reset),
    .test_enable (scan_en),
    .gated_clock (table_data_clock)
  );

  always_ff @(posedge table_data_clock) begin
    table_data <= host_table_read_data;
  end

  assign slice_return = read_data_valid & read_data_host;

  always_comb begin
    if (respond_push) begin
      push_words = respond_two ? 2'd2 : 2'd1;
      push_first = {command[31:20], status, command[15:0]};
      push_second = register_value;
      push_reserved = 1'b0;
    end
    else if (table_return) begin
      push_words = 2'd2;
      push_first = table_data[31:0];
      push_second = table_data[63:32];
      push_reserved = 1'b1;
    end
    else if (slice_return) begin
      push_words = 2'd2;
      push_first = read_data[31:0];
      push_second = read_data[63:32];
      push_reserved = 1'b1;
    end
    else begin
      push_words = 2'd0;
      push_first = read_data[31:0];
      push_second = read_data[63:32];
      push_reserved = 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    !(respond_push && (table_return || slice_return)));
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    !(table_return && slice_return));
  assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1)
    (table_return || slice_return) |-> reads_pending);

endmodule
