// Replays recorded port values into a netlist of the block and samples its outputs.
`timescale 1ns/1ps

module glitch_replay;

  // PORTS OF THE BLOCK
  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clk;
  logic         lane_rst_n;
  logic         cap_valid;
  logic         cap_start;
  logic [511:0] cap_data;
  logic         set_ready;
  logic         cfg_in_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire          set_valid;
  wire  [63:0]  set_data;
  wire  [2:0]   set_lane;
  wire          cfg_in_ready;
  wire          cfg_out_valid;
  wire  [31:0]  cfg_out_data;
  wire  [15:0]  scan_out;

  porphyry_fac dut (.*);

  // REPLAY
  // Each line of the stimulus holds a time in ps and the settled inputs from then on. Core
  // cycles count from the start of the recorded run, after the preamble. Outputs are sampled
  // 1 ps ahead of every rising edge of core_clk, so that neither a zero-delay nor a delayed
  // netlist has moved on that edge yet. The scan preamble leaves the SRAMs as they happen to
  // be, which with delays can be unknown, so their words and read data are loaded 1 ps ahead
  // of the recorded run and compared with the RTL at the first sample of the window.
  localparam int INPUT_BITS = 570;

  string                  stimulus_path;
  string                  sample_path;
  longint                 record_ps;
  longint                 from_ps;
  longint                 to_ps;
  longint                 event_ps;
  longint                 now_ps = 0;
  logic [INPUT_BITS-1:0]  inputs;
  logic [INPUT_BITS-1:0]  applied = 'x;
  longint                 cycle = 0;
  longint                 window_cycles = 0;
  bit                     loaded = 0;
  bit                     checked = 0;
  int                     stimulus;
  int                     samples;

  task automatic advance_to(longint target_ps);
    if (target_ps > now_ps) begin
      #((target_ps - now_ps) / 1000.0);
      now_ps = target_ps;
    end
  endtask

  initial begin
    if (!$value$plusargs("glitch_stimulus=%s", stimulus_path) || !$value$plusargs("glitch_samples=%s", sample_path)
        || !$value$plusargs("glitch_record_ps=%d", record_ps) || !$value$plusargs("glitch_from_ps=%d", from_ps)
        || !$value$plusargs("glitch_to_ps=%d", to_ps)
        || !$value$plusargs("glitch_sram_load=%s", glitch_sram::load_path)
        || !$value$plusargs("glitch_sram_rtl=%s", glitch_sram::check_path))
      $fatal(1, "glitch replay: the stimulus, sample file, record start, window or SRAM state is not given");
    stimulus = $fopen(stimulus_path, "r");
    samples = $fopen(sample_path, "w");
    if (stimulus == 0 || samples == 0) $fatal(1, "glitch replay: cannot open %s or %s", stimulus_path, sample_path);

    while ($fscanf(stimulus, "%d %b\n", event_ps, inputs) == 2 && event_ps < to_ps) begin
      if (!loaded && event_ps >= record_ps) begin
        advance_to(record_ps - 1);
        -> glitch_sram::load;
        loaded = 1;
      end
      if (inputs[INPUT_BITS-1] === 1'b1 && applied[INPUT_BITS-1] !== 1'b1 && event_ps >= record_ps) begin
        advance_to(event_ps - 1);
        $fdisplay(samples, "%0d %0d %b", cycle, now_ps,
                  {set_valid, set_data, set_lane, cfg_in_ready, cfg_out_valid, cfg_out_data});
        if (event_ps >= from_ps) window_cycles++;
        if (event_ps >= from_ps && !checked) begin
          -> glitch_sram::check;
          checked = 1;
        end
        cycle++;
      end
      advance_to(event_ps);
      {core_clk, core_rst_n, lane_clk, lane_rst_n, cap_valid, cap_start, cap_data, set_ready, cfg_in_valid,
       cfg_in_data, cfg_out_ready, scan_en, scan_in} = inputs;
      applied = inputs;
    end

    advance_to(to_ps);
    $fclose(samples);
    $display("GLITCH WINDOW from_ps %0d to_ps %0d core_cycles %0d replayed_cycles %0d", from_ps, now_ps,
             window_cycles, cycle);
    $display("GLITCH SRAM unknown %0d loaded %0d compared %0d different %0d first %s", glitch_sram::words_unknown,
             glitch_sram::words_loaded, glitch_sram::words_compared, glitch_sram::words_different,
             glitch_sram::words_different ? glitch_sram::first_difference : "none");
    $finish;
  end

endmodule
