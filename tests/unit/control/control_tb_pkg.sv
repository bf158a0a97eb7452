// Random numbers, packet helpers and state shared by the control unit testbench.
package control_tb_pkg;

  // RANDOM NUMBERS
  // Each model keeps its own xorshift state, so a seed gives the same run
  // whatever order the simulator runs the processes in.
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(stream);
    for (int step = 0; step < 8; step++) begin
      state = random_step(state);
    end
    return state;
  endfunction

  // SHARED BETWEEN MODELS
  int          program_counts [256][6];         // locator count of each codeword, 16 when uncorrectable
  logic [63:0] fetched_words [$];               // trial table contents at each search fetch
  logic [63:0] received_words [256];            // trial words taken by the replica
  int          fetch_errors;
  int          model_errors;

  // CAPTURE CONTENTS
  function automatic logic [63:0] slice_value(input int slice);
    logic [63:0] value;
    value = 64'hC3A5_0F1E_2D3C_4B5A ^ (64'(slice) * 64'h0000_0100_0000_01B3);
    value = random_step(value);
    return value;
  endfunction

  // PACKETS
  function automatic logic [31:0] header(input logic [3:0] opcode, input int count, input int address);
    return {opcode, 8'(count), 4'h0, 16'(address)};
  endfunction

  function automatic logic [31:0] response(input logic [31:0] command, input logic [3:0] status);
    return {command[31:20], status, command[15:0]};
  endfunction

  // RESULT WORDS
  function automatic logic [63:0] result_word(input int index, input int counts [6]);
    int worst;
    int total;
    int uncorrectable;
    logic [29:0] fields;
    worst = 0;
    total = 0;
    uncorrectable = 0;
    for (int codeword = 0; codeword < 6; codeword++) begin
      if (counts[codeword] > worst) begin
        worst = counts[codeword];
      end
      total += counts[codeword];
      if (counts[codeword] == 16) begin
        uncorrectable++;
      end
      fields[5*codeword +: 5] = 5'(counts[codeword]);
    end
    return {2'b00, fields, 8'(index), 5'd0, 3'(uncorrectable), 1'b0, 7'(total), 3'd0, 5'(worst)};
  endfunction

  // Lower is better: uncorrectable codewords, then worst, then total.
  function automatic int rank_key(input logic [63:0] result);
    return (int'(result[18:16]) << 12) | (int'(result[4:0]) << 7) | int'(result[14:8]);
  endfunction

endpackage
