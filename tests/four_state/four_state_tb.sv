`timescale 1ns/1ps

module four_state_tb;

  logic         core_clk = 1'b0;
  logic         lane_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic         set_valid;
  logic [63:0]  set_data;
  logic [2:0]   set_lane;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic [15:0]  scan_out;

  // Idle values: no capture, the host takes every response and no setting, scan off.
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

  // CLOCKS
  real core_period = 1.0;
  real lane_period = 1.204;
  real lane_phase = 0.37;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("lane_period_ns=%f", lane_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(lane_phase);
    forever #(lane_period / 2.0) lane_clk = ~lane_clk;
  end

  // RESETS
  // Both ports start low and each rises at a falling edge of its own clock, the lane reset
  // after 8 lane cycles and the core reset after 12 core cycles.
  int reset_cycles = 12;
  int core_edges = 0;
  int lane_edges = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge lane_clk) lane_edges <= lane_edges + 1;

  initial begin
    wait (lane_edges == 8);
    @(negedge lane_clk) lane_rst_n = 1'b1;
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    wait (core_edges == reset_cycles);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of core_clk. The handshake outputs must be 0 once
  // the synchronized reset has asserted (the second edge) and 0 or 1 in every cycle after the
  // release. Data outputs count only while their valid is 1. scan_out is defined only in
  // shift, so unknown bits on it are counted and reported but pass.
  int check_cycles = 600;
  int errors = 0;
  int checked_cycles = 0;
  int scan_out_unknown = 0;
  logic [15:0] scan_out_unknown_bits = '0;
  int unknown_cycles[string];
  bit released = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endfunction

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  function automatic void check_known(string name, logic [63:0] value);
    if (known(value)) return;
    unknown_cycles[name]++;
    fail($sformatf("%s is %0h at core cycle %0d", name, value, core_edges));
  endfunction

  always @(negedge core_clk) begin
    if (!released && core_rst_n === 1'b0 && core_edges >= 3) begin
      if (cfg_in_ready !== 1'b0) fail($sformatf("cfg_in_ready is %b in reset at core cycle %0d", cfg_in_ready, core_edges));
      if (cfg_out_valid !== 1'b0) fail($sformatf("cfg_out_valid is %b in reset at core cycle %0d", cfg_out_valid, core_edges));
      if (set_valid !== 1'b0) fail($sformatf("set_valid is %b in reset at core cycle %0d", set_valid, core_edges));
    end
    if (released) begin
      checked_cycles++;
      check_known("cfg_in_ready", cfg_in_ready);
      check_known("cfg_out_valid", cfg_out_valid);
      check_known("set_valid", set_valid);
      if (cfg_out_valid === 1'b1) check_known("cfg_out_data", cfg_out_data);
      if (set_valid === 1'b1) begin
        check_known("set_data", set_data);
        check_known("set_lane", set_lane);
      end
      if (!known(scan_out)) scan_out_unknown++;
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if ($isunknown(scan_out[bit_index])) scan_out_unknown_bits[bit_index] = 1'b1;
    end
  end

  always @(posedge core_rst_n) released = 1'b1;

  // HOST
  logic [31:0] responses[$];

  always @(posedge core_clk) begin
    if (released && cfg_out_valid === 1'b1) responses.push_back(cfg_out_data);
  end

  task automatic send(logic [31:0] word);
    int waited = 0;
    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < 100);
    if (waited >= 100) fail($sformatf("word %h not taken in 100 cycles", word));
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic expect_response(string name, logic [31:0] header, logic [31:0] data);
    int waited = 0;
    while (responses.size() < 2 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses.size() < 2) begin
      fail($sformatf("%s: %0d response words in 100 cycles", name, responses.size()));
    end
    else begin
      if (responses[0] !== header) fail($sformatf("%s: response header %h, expected %h", name, responses[0], header));
      if (responses[1] !== data) fail($sformatf("%s: read data %h, expected %h", name, responses[1], data));
      if (header == 32'h2000_0001 && responses[1][9] !== 1'b0)  // REG_READ of STATUS
        fail($sformatf("%s: STATUS bit 9 (results_current) is %b after the reset, expected 0", name, responses[1][9]));
      if (responses[0] === header && responses[1] === data) $display("%s: %h %h", name, responses[0], responses[1]);
    end
    responses.delete();
  endtask

  // SEQUENCE
  // After the release: idle cycles, REG_READ of ID, REG_READ of STATUS (0 after reset), and
  // idle again until the check window ends. The ID follows the VERSION of the design under test,
  // so it must be given as +expected_id=<hex>, and a run without it fails.
  logic [31:0] expected_id = 'x;

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    if (!$value$plusargs("expected_id=%h", expected_id) || $isunknown(expected_id))
      fail("no expected ID, give +expected_id=<hex>");
    wait (released);
    repeat (20) @(posedge core_clk);
    send(32'h2000_0000);
    expect_response("ID", 32'h2000_0000, expected_id);
    send(32'h2000_0001);
    expect_response("STATUS", 32'h2000_0001, 32'h0000_0000);
    wait (checked_cycles >= check_cycles);
    if (responses.size() != 0) fail($sformatf("%0d response words without a command", responses.size()));
    foreach (unknown_cycles[name]) $display("%s unknown in %0d of %0d cycles", name, unknown_cycles[name], checked_cycles);
    if (scan_out_unknown)
      $display("note: scan_out has unknown bits (mask %h) in %0d of %0d cycles", scan_out_unknown_bits, scan_out_unknown, checked_cycles);
    $display("checked %0d core cycles after the reset release, %0d errors", checked_cycles, errors);
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100.0 * (reset_cycles + check_cycles + 400));
    fail("watchdog: the sequence did not end");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
