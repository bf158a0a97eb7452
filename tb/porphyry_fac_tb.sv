`timescale 1ns/1ps

module porphyry_fac_tb;
  import porphyry_tb_bench::*;

  porphyry_tb_if bus ();
  porphyry_bench bench;
  real           core_period;

  porphyry_fac dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .lane_clk      (bus.lane_clk),
    .lane_rst_n    (bus.lane_rst_n),
    .cap_valid     (bus.cap_valid),
    .cap_start     (bus.cap_start),
    .cap_data      (bus.cap_data),
    .set_valid     (bus.set_valid),
    .set_data      (bus.set_data),
    .set_lane      (bus.set_lane),
    .set_ready     (bus.set_ready),
    .cfg_in_valid  (bus.cfg_in_valid),
    .cfg_in_data   (bus.cfg_in_data),
    .cfg_in_ready  (bus.cfg_in_ready),
    .cfg_out_valid (bus.cfg_out_valid),
    .cfg_out_data  (bus.cfg_out_data),
    .cfg_out_ready (bus.cfg_out_ready),
    .scan_en       (bus.scan_en),
    .scan_in       (bus.scan_in),
    .scan_out      (bus.scan_out)
  );

  // CLOCKS
  initial begin
    bus.core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  // The lane clock follows the bench's phase, period and one-time shift, so
  // a test can move it against the core clock.
  initial begin
    bus.lane_clk = 1'b0;
    #0.001;
    #(bench.lane_phase);
    forever begin
      #(bench.lane_period / 2.0) bus.lane_clk = 1'b1;
      #(bench.lane_period / 2.0) bus.lane_clk = 1'b0;
      if (bench.lane_shift > 0.0) begin
        #(bench.lane_shift);
        bench.lane_shift = 0.0;
      end
    end
  end

  // WATCHDOG
  initial begin
    #0.002;
    forever begin
      #1000;
      if ($realtime > bench.watchdog_ns) begin
        bench.error($sformatf("watchdog: test %s still running at %0t", bench.test_name, $realtime));
        bench.finish_bench();
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    bench = new(bus);
    fork
      bench.check_resets();
      bench.drive_host_input();
      bench.monitor_responses();
      bench.monitor_settings();
      bench.drive_lane();
      bench.drive_scan();
    join_none
    bench.run();
  end

endmodule
