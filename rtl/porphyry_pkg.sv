// Shared sizes and codes of the adaptation controller.
package porphyry_pkg;

  // CAPTURE AND BANKS
  localparam int BANKS = 16;
  localparam int PAIRS = 8;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDRESS_BITS = 7;
  localparam int SLICE_BITS = 64;               // eight 8-bit samples
  localparam int SLICE_INDEX_BITS = 11;         // 2,048 slices of a capture
  localparam int CAPTURE_WORDS = 256;

  // REPLICA READ
  localparam int READ_LATENCY = 5;              // request register to crossbar output, both counted
  localparam int FIRST_SLICE = 3;               // samples 24 to 31
  localparam int TRIAL_READS = 2042;            // slices 3 to 2044

  // CODE
  localparam int SYMBOL_BITS = 10;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int SYNDROMES = 30;
  localparam int MAX_ERRORS = 15;
  localparam int CODEWORDS_PER_TRIAL = 6;
  localparam int UNCORRECTABLE_WEIGHT = 16;     // added to worst and total for an uncorrectable codeword

  // TABLES
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_ADDRESS_BITS = 8;

  // PACKET OPCODES
  localparam logic [3:0] OP_REG_READ      = 4'h2;
  localparam logic [3:0] OP_TRIAL_WRITE   = 4'h3;
  localparam logic [3:0] OP_TRIAL_READ    = 4'h4;
  localparam logic [3:0] OP_RESULT_READ   = 4'h5;
  localparam logic [3:0] OP_CAPTURE_READ  = 4'h6;
  localparam logic [3:0] OP_CAPTURE_ARM   = 4'h7;
  localparam logic [3:0] OP_SEARCH_START  = 4'h8;

  // RESPONSE STATUS
  localparam logic [3:0] STATUS_OK         = 4'h0;
  localparam logic [3:0] STATUS_BAD_HEADER = 4'h1;
  localparam logic [3:0] STATUS_BAD_RANGE  = 4'h2;
  localparam logic [3:0] STATUS_BUSY       = 4'h3;
  localparam logic [3:0] STATUS_NO_CAPTURE = 4'h4;

  // REGISTERS
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0001;
  localparam logic [15:0] REG_SEARCH_CYCLES = 16'h0002;

endpackage
