`timescale 1ns/1ps

interface porphyry_tb_if;

  // PORTS OF THE BLOCK
  logic         core_clk;
  logic         core_rst_n;
  logic         lane_clk;
  logic         lane_rst_n;
  logic         cap_valid;
  logic         cap_start;
  logic [511:0] cap_data;
  logic         set_valid;
  logic [63:0]  set_data;
  logic [2:0]   set_lane;
  logic         set_ready;
  logic         cfg_in_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // EDGE COUNTS
  longint core_cycle = 0;
  longint lane_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge lane_clk) lane_cycle <= lane_cycle + 1;

  // RESETS AS THE SYNCHRONIZERS SHOULD SEE THEM
  logic core_sync_first;
  logic core_sync;
  logic lane_sync_first;
  logic lane_sync;

  always @(posedge core_clk) begin
    core_sync_first <= core_rst_n;
    core_sync <= core_sync_first;
  end

  always @(posedge lane_clk) begin
    lane_sync_first <= lane_rst_n;
    lane_sync <= lane_sync_first;
  end

endinterface
