// Records the ports of the block in a run of the RTL, for replay into a netlist.
`timescale 1ps/1ps

module glitch_port_recorder (
  // INPUTS OF THE BLOCK
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         lane_clk,
  input logic         lane_rst_n,
  input logic         cap_valid,
  input logic         cap_start,
  input logic [511:0] cap_data,
  input logic         set_ready,
  input logic         cfg_in_valid,
  input logic [31:0]  cfg_in_data,
  input logic         cfg_out_ready,
  input logic         scan_en,
  input logic [15:0]  scan_in,

  // OUTPUTS OF THE BLOCK
  input logic         set_valid,
  input logic [63:0]  set_data,
  input logic [2:0]   set_lane,
  input logic         cfg_in_ready,
  input logic         cfg_out_valid,
  input logic [31:0]  cfg_out_data,

  // STATE FOR THE CHOICE OF WINDOW
  input logic         search_busy,
  input logic         demap_valid
);

  int     input_file;
  int     output_file;
  longint cycle = 0;
  longint search_cycle = -1;
  longint skip;

  initial begin
    string input_path;
    string output_path;
    string sram_path;
    if (!$value$plusargs("glitch_inputs=%s", input_path) || !$value$plusargs("glitch_outputs=%s", output_path)
        || !$value$plusargs("glitch_sram=%s", sram_path) || !$value$plusargs("glitch_skip=%d", skip))
      $fatal(1, "glitch recorder: +glitch_inputs=, +glitch_outputs=, +glitch_sram= and +glitch_skip= are required");
    input_file = $fopen(input_path, "w");
    output_file = $fopen(output_path, "w");
    glitch_sram::file = $fopen(sram_path, "w");
    if (input_file == 0 || output_file == 0 || glitch_sram::file == 0)
      $fatal(1, "glitch recorder: cannot open %s, %s or %s", input_path, output_path, sram_path);
  end

  // INPUT CHANGES
  // A line is written on every change, so the last line of a time step holds its settled value.
  always @(core_clk, core_rst_n, lane_clk, lane_rst_n, cap_valid, cap_start, cap_data, set_ready,
           cfg_in_valid, cfg_in_data, cfg_out_ready, scan_en, scan_in) begin
    $fdisplay(input_file, "%0d %b", $time, {core_clk, core_rst_n, lane_clk, lane_rst_n, cap_valid, cap_start,
                                            cap_data, set_ready, cfg_in_valid, cfg_in_data, cfg_out_ready,
                                            scan_en, scan_in});
  end

  // OUTPUTS AT EACH CORE EDGE
  // Sampled ahead of the edge's own updates, as a register behind the port would take them.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    $fdisplay(output_file, "%0d %0d %b %b %b", cycle, $time, search_busy, demap_valid,
              {set_valid, set_data, set_lane, cfg_in_ready, cfg_out_valid, cfg_out_data});
  end

  // SRAM STATE AT THE WINDOW START
  // The window starts the given number of core cycles after search_busy is first seen high, which is
  // how the window is chosen from this record. Every SRAM model saves its words before the edge's
  // own updates, like the outputs above.
  always @(posedge core_clk) begin
    if (search_busy === 1'b1 && search_cycle < 0) search_cycle = cycle;
    if (search_cycle >= 0 && cycle == search_cycle + skip) begin
      $fdisplay(glitch_sram::file, "cycle %0d time %0d", cycle, $time);
      -> glitch_sram::save;
    end
  end

  final begin
    $fclose(input_file);
    $fclose(output_file);
    $fclose(glitch_sram::file);
  end

endmodule

bind porphyry_fac glitch_port_recorder u_glitch_recorder (.*);
