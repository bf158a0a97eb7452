// One capture bank: a two-clock 128x64 register file with gated clocks.
module capture_bank (
  input  logic        lane_clk,
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  // PER-BANK CLOCK GATES
  clock_gate u_write_gate (
    .clock       (lane_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // MACRO
  fakeregfile_128x64 u_sram (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
