// Saves the SRAM models' words and read data in the RTL run, and loads and checks them in the replay.
`timescale 1ns/1ps

package glitch_sram;

  event  save;
  event  load;
  event  check;
  int    file;
  string load_path;
  string check_path;
  int    words_loaded;
  int    words_unknown;
  int    words_compared;
  int    words_different;
  string first_difference;

  // Path of an SRAM below the block, the same in the RTL and the netlist ("g_bank[3].u_bank.u_sram").
  function automatic string block_path(string path);
    int dots = 0;
    int first = 0;
    int last = 0;
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") begin
        dots++;
        if (dots == 2) first = index + 1;
        last = index;
      end
    end
    return path.substr(first, last - 1);
  endfunction

endpackage


module glitch_sram_state #(
  parameter int WORDS = 128
) (
  ref logic [63:0] memory [WORDS],
  ref logic [63:0] read_data
);

  string name;

  initial name = glitch_sram::block_path($sformatf("%m"));

  // SAVE
  always @(glitch_sram::save) begin
    $fdisplay(glitch_sram::file, "%s read %b", name, read_data);
    for (int word = 0; word < WORDS; word++) $fdisplay(glitch_sram::file, "%s %0d %b", name, word, memory[word]);
  end

  // LOAD
  // The read data register is deposited with force and release, so that it keeps the value until the
  // model's next read.
  always @(glitch_sram::load) begin
    string       owner;
    string       word;
    logic [63:0] value;
    int          stream;
    int          loaded;
    loaded = 0;
    stream = $fopen(glitch_sram::load_path, "r");
    if (stream == 0) $fatal(1, "glitch replay: cannot open %s", glitch_sram::load_path);
    while ($fscanf(stream, "%s %s %b\n", owner, word, value) == 3) begin
      if (owner != name) continue;
      glitch_sram::words_unknown += $isunknown(word == "read" ? read_data : memory[word.atoi()]);
      if (word == "read") begin
        force read_data = value;
        release read_data;
      end
      else begin
        memory[word.atoi()] = value;
      end
      loaded++;
    end
    $fclose(stream);
    if (loaded != WORDS + 1) $fatal(1, "glitch replay: %0d of %0d words of %s loaded", loaded, WORDS + 1, name);
    glitch_sram::words_loaded += loaded;
  end

  // CHECK
  // Bits that the RTL leaves unknown are not compared.
  always @(glitch_sram::check) begin
    string       owner;
    string       word;
    logic [63:0] value;
    logic [63:0] seen;
    bit          known;
    bit          different;
    int          stream;
    stream = $fopen(glitch_sram::check_path, "r");
    if (stream == 0) $fatal(1, "glitch replay: cannot open %s", glitch_sram::check_path);
    while ($fscanf(stream, "%s %s %b\n", owner, word, value) == 3) begin
      if (owner != name) continue;
      seen = word == "read" ? read_data : memory[word.atoi()];
      known = 0;
      different = 0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (!$isunknown(value[bit_index])) begin
          known = 1;
          different |= seen[bit_index] !== value[bit_index];
        end
      end
      glitch_sram::words_compared += known;
      if (different) begin
        if (glitch_sram::words_different == 0) glitch_sram::first_difference = {name, " ", word};
        glitch_sram::words_different++;
      end
    end
    $fclose(stream);
  end

endmodule

bind fakeregfile_128x64 glitch_sram_state #(.WORDS(128)) u_glitch_state (.memory(memory), .read_data(rdata_out));
bind fakeram_256x64 glitch_sram_state #(.WORDS(256)) u_glitch_state (.memory(memory), .read_data(rd_out));
