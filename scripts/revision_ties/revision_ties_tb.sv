`timescale 1ns/1ps

module revision_ties_tb;

  logic         core_clk = 1'b0;
  logic         lane_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         set_valid;
  logic [63:0]  set_data;
  logic [2:0]   set_lane;
  logic [15:0]  scan_out;

  porphyry_fac dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .cap_valid     (1'b0),
    .cap_start     (1'b0),
    .cap_data      ('0),
    .set_valid     (set_valid),
    .set_data      (set_data),
    .set_lane      (set_lane),
    .set_ready     (1'b0),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // FORCES
  int force_bit = -1;

  initial void'($value$plusargs("force_bit=%d", force_bit));

  `include "forces.svh"

  // CLOCKS
  localparam real CORE_PERIOD = 1.0;
  localparam real LANE_PERIOD = 1.204;
  localparam real LANE_PHASE = 0.37;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LANE_PHASE);
    forever #(LANE_PERIOD / 2.0) lane_clk = ~lane_clk;
  end

  // RESETS
  // Each reset rises at a falling edge of its own clock, well past the four cycles that the
  // synchronizers need: the lane reset after 8 lane cycles, the core reset after 12 core cycles.
  int core_edges = 0;
  int lane_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge lane_clk) lane_edges <= lane_edges + 1;

  initial begin
    wait (lane_edges == 8);
    @(negedge lane_clk) lane_rst_n = 1'b1;
  end

  initial begin
    wait (core_edges == 12);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  // HOST
  logic [31:0] responses[$];

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_out_valid) responses.push_back(cfg_out_data);
  end

  // REG_READ of the ID register, 20 cycles after the release
  initial begin
    int waited;

    wait (core_rst_n);
    repeat (20) @(posedge core_clk);
    if (responses.size() != 0) begin
      $display("REVISION ERROR %0d response words before the command", responses.size());
      $finish;
    end

    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = 32'h2000_0000;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!cfg_in_ready && waited < 100);
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    if (waited >= 100) begin
      $display("REVISION ERROR command not taken in 100 cycles");
      $finish;
    end

    waited = 0;
    while (responses.size() < 2 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);
    if (responses.size() != 2) begin
      $display("REVISION ERROR %0d response words, expected 2", responses.size());
      $finish;
    end
    $display("REVISION READ force_bit %0d header %h data %h", force_bit, responses[0], responses[1]);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(500.0 * CORE_PERIOD);
    $display("REVISION ERROR watchdog at %0t", $time);
    $finish;
  end

endmodule
