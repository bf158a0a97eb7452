`timescale 1ns/1ps

package porphyry_tb_pkg;

  // OPCODES
  localparam logic [3:0] OP_REG_READ     = 4'h2;
  localparam logic [3:0] OP_TRIAL_WRITE  = 4'h3;
  localparam logic [3:0] OP_TRIAL_READ   = 4'h4;
  localparam logic [3:0] OP_RESULT_READ  = 4'h5;
  localparam logic [3:0] OP_CAPTURE_READ = 4'h6;
  localparam logic [3:0] OP_CAPTURE_ARM  = 4'h7;
  localparam logic [3:0] OP_SEARCH_START = 4'h8;

  // STATUS CODES
  localparam logic [3:0] ST_OK         = 4'h0;
  localparam logic [3:0] ST_BAD_HEADER = 4'h1;
  localparam logic [3:0] ST_BAD_RANGE  = 4'h2;
  localparam logic [3:0] ST_BUSY       = 4'h3;
  localparam logic [3:0] ST_NO_CAPTURE = 4'h4;

  // REGISTERS
  localparam int REG_ID            = 0;
  localparam int REG_STATUS        = 1;
  localparam int REG_SEARCH_CYCLES = 2;
  // ID_VERSION 2 lets the bench read release 2.0, so that only its missing STATUS bit 9 fails.
`ifndef ID_VERSION
  `define ID_VERSION 3
`endif
  localparam logic [31:0] ID_VALUE = {16'h5046, 8'(`ID_VERSION), 8'h08};  // P = 8

  // STATUS REGISTER FIELDS
  localparam int STATUS_ARMED    = 0;
  localparam int STATUS_COMPLETE = 1;
  localparam int STATUS_BUSY     = 5;
  localparam int STATUS_DONE     = 6;
  localparam int STATUS_NO_CLEAN = 7;
  localparam int STATUS_PENDING  = 8;
  localparam int STATUS_CURRENT  = 9;

  // EXPECTATION KINDS
  localparam int EXPECT_EXACT       = 0;  // header and data under mask
  localparam int EXPECT_HEADER      = 1;  // header only, data kept for the caller
  localparam int EXPECT_RESULT_POLL = 2;  // result entries, old or new value

  typedef logic [63:0] entry_queue_t[$];

  class response_expect;
    int          ticket;
    int          kind;
    logic [31:0] header;
    logic [31:0] data[$];
    logic [31:0] mask[$];
    int          first;
    string       label;
  endclass

  class response_record;
    logic [31:0] header;
    logic [31:0] data[$];
    longint      cycle[$];   // core edge of each word, header first
  endclass

  // READY PATTERNS
  localparam int READY_ALWAYS    = 0;
  localparam int READY_NEVER     = 1;
  localparam int READY_RANDOM    = 2;
  localparam int READY_PULSES    = 3;   // single-cycle pulses
  localparam int READY_LONG_LOWS = 4;   // low for up to 300 cycles
  localparam int READY_MIXED     = 5;   // switches among the four above

  class ready_pattern;
    int mode;
    int current;
    int left;
    int phase_left;
    bit level;

    function new();
      mode = READY_ALWAYS;
      current = READY_ALWAYS;
      left = 0;
      phase_left = 0;
      level = 1'b1;
    endfunction

    function void set_mode(int new_mode);
      mode = new_mode;
      left = 0;
      phase_left = 0;
    endfunction

    function bit next();
      int pattern;
      pattern = mode;
      if (mode == READY_MIXED) begin
        if (phase_left == 0) begin
          current = (($urandom % 5) == 0) ? READY_ALWAYS : READY_RANDOM + ($urandom % 3);
          phase_left = 100 + ($urandom % 500);
          left = 0;
        end
        phase_left--;
        pattern = current;
      end
      case (pattern)
        READY_NEVER:  return 1'b0;
        READY_RANDOM: return $urandom % 2;
        READY_PULSES: begin
          if (left == 0) begin
            left = 1 + ($urandom % 11);
            return 1'b1;
          end
          left--;
          return 1'b0;
        end
        READY_LONG_LOWS: begin
          if (left == 0) begin
            level = !level;
            left = level ? 1 + ($urandom % 40) : 20 + ($urandom % 281);
          end
          left--;
          return level;
        end
        default: return 1'b1;
      endcase
    endfunction
  endclass

  function automatic logic [31:0] make_header(logic [3:0] opcode, int count, int address,
                                              logic [3:0] reserved = 4'h0);
    return {opcode, count[7:0], reserved, address[15:0]};
  endfunction

  function automatic logic [31:0] response_header(logic [31:0] command, logic [3:0] status);
    return {command[31:20], status, command[15:0]};
  endfunction

  // Read data words that follow a response header
  function automatic int response_length(logic [31:0] header);
    int entries;
    entries = int'(header[27:20]) + 1;
    if (header[19:16] != ST_OK) return 0;
    case (header[31:28])
      OP_REG_READ:                                   return 1;
      OP_TRIAL_READ, OP_RESULT_READ, OP_CAPTURE_READ: return 2 * entries;
      default:                                       return 0;
    endcase
  endfunction

  // RESULT WORD
  function automatic int result_count(logic [63:0] result, int codeword);
    return int'(result[32 + 5*codeword +: 5]);
  endfunction

  function automatic int result_worst(logic [63:0] result);
    return int'(result[4:0]);
  endfunction

  function automatic int result_total(logic [63:0] result);
    return int'(result[14:8]);
  endfunction

  function automatic int result_uncorrectable(logic [63:0] result);
    return int'(result[18:16]);
  endfunction

  // Empty when the fields of a result word agree with its counts
  function automatic string result_problem(logic [63:0] result, int index);
    int worst;
    int total;
    int uncorrectable;
    int count;
    worst = 0;
    total = 0;
    uncorrectable = 0;
    for (int c = 0; c < 6; c++) begin
      count = result_count(result, c);
      if (count > 16) return $sformatf("codeword %0d count %0d above 16", c, count);
      if (count > worst) worst = count;
      total += count;
      if (count == 16) uncorrectable++;
    end
    if (result[7:5] != 0 || result[15] != 0 || result[23:19] != 0 || result[63:62] != 0)
      return "zero fields not zero";
    if (result_worst(result) != worst) return $sformatf("worst %0d, counts give %0d", result_worst(result), worst);
    if (result_total(result) != total) return $sformatf("total %0d, counts give %0d", result_total(result), total);
    if (result_uncorrectable(result) != uncorrectable)
      return $sformatf("uncorrectable %0d, counts give %0d", result_uncorrectable(result), uncorrectable);
    if (int'(result[31:24]) != index) return $sformatf("index %0d in entry %0d", result[31:24], index);
    return "";
  endfunction

  function automatic logic [63:0] result_with_index(logic [63:0] result, int index);
    logic [63:0] word;
    word = result;
    word[31:24] = index[7:0];
    return word;
  endfunction

  // Same taps around the main tap, whatever the cursor
  function automatic bit same_filter(logic [63:0] a, logic [63:0] b);
    int offset;
    int cursor_a;
    int cursor_b;
    logic [5:0] tap_a;
    logic [5:0] tap_b;
    cursor_a = int'(a[50:48]);
    cursor_b = int'(b[50:48]);
    for (offset = -7; offset <= 7; offset++) begin
      tap_a = (offset + cursor_a >= 0 && offset + cursor_a <= 7) ? a[6 * (offset + cursor_a) +: 6] : 6'd0;
      tap_b = (offset + cursor_b >= 0 && offset + cursor_b <= 7) ? b[6 * (offset + cursor_b) +: 6] : 6'd0;
      if (tap_a != tap_b) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ranking: uncorrectable, then worst, then total, then the lower index
  function automatic bit result_better(logic [63:0] a, logic [63:0] b);
    if (result_uncorrectable(a) != result_uncorrectable(b))
      return result_uncorrectable(a) < result_uncorrectable(b);
    if (result_worst(a) != result_worst(b)) return result_worst(a) < result_worst(b);
    if (result_total(a) != result_total(b)) return result_total(a) < result_total(b);
    return a[31:24] < b[31:24];
  endfunction

  function automatic string status_name(logic [3:0] status);
    case (status)
      ST_OK:         return "OK";
      ST_BAD_HEADER: return "BAD_HEADER";
      ST_BAD_RANGE:  return "BAD_RANGE";
      ST_BUSY:       return "BUSY";
      ST_NO_CAPTURE: return "NO_CAPTURE";
      default:       return $sformatf("status %0h", status);
    endcase
  endfunction

endpackage
