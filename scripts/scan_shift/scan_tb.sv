`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic        tester_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clock ports take the tester clock, and every other input rests.
  porphyry_fac dut (
    .core_clk      (tester_clock),
    .core_rst_n    (1'b0),
    .lane_clk      (tester_clock),
    .lane_rst_n    (1'b0),
    .cap_valid     (1'b0),
    .cap_start     (1'b0),
    .cap_data      ('0),
    .set_valid     (),
    .set_data      (),
    .set_lane      (),
    .set_ready     (1'b0),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   ('0),
    .cfg_in_ready  (),
    .cfg_out_valid (),
    .cfg_out_data  (),
    .cfg_out_ready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each cycle: the clock falls, scan_in changes, scan_out is sampled, the clock rises.
  // A sample therefore shows the chains as the previous rising edge left them.
  initial begin
    string       stimulus_path;
    string       observed_path;
    int          stimulus;
    int          observed;
    logic [15:0] word;
    int          cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("observed=%s", observed_path)) begin
      $display("SCAN ERROR: +stimulus= and +observed= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    observed = $fopen(observed_path, "w");
    if (stimulus == 0 || observed == 0) begin
      $display("SCAN ERROR: cannot open %s or %s", stimulus_path, observed_path);
      $finish;
    end

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", word) == 1) begin
      tester_clock = 1'b0;
      #(PERIOD / 10.0);
      scan_in = word;
      #(PERIOD * 3.0 / 10.0);
      $fwrite(observed, "%b\n", scan_out);
      #(PERIOD / 10.0);
      tester_clock = 1'b1;
      #(PERIOD / 2.0);
      cycles++;
    end

    $fclose(stimulus);
    $fclose(observed);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
