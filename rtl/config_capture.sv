// Core side of the capture request and done handshake.
module config_capture (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       gate_reset,                // core reset one cycle late, for gate enables
  input  logic       scan_en,
  input  logic       arm,
  input  logic [2:0] arm_lane,
  output logic       arm_request,
  input  logic       capture_done,
  output logic       capture_armed,
  output logic       capture_complete,
  output logic [2:0] capture_lane
);

  localparam int LOW_CYCLES = 8;                // least request low time before it rises again

  // DONE SYNCHRONIZER
  logic done_seen;

  bit_synchronizer u_done_sync (
    .clock    (core_clk),
    .data_in  (capture_done),
    .data_out (done_seen)
  );

  // REQUEST LOW TIME
  // The count holds the completed low cycles before the current one, so the
  // request may rise at the edge that ends its eighth low cycle.
  logic [3:0] low_count;
  logic       low_enough;
  logic       low_clock;

  assign low_enough = low_count >= 4'(LOW_CYCLES - 1);

  clock_gate u_low_gate (
    .clock       (core_clk),
    .enable      (gate_reset | arm_request | ~low_enough),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (!core_reset_n) begin
      low_count <= 4'd0;
    end
    else if (arm_request) begin
      low_count <= 4'd0;
    end
    else if (!low_enough) begin
      low_count <= low_count + 4'd1;
    end
  end

  // REQUEST AND CAPTURE STATE
  logic lane_clock;

  clock_gate u_lane_gate (
    .clock       (core_clk),
    .enable      (gate_reset | arm),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (!core_reset_n) begin
      capture_lane <= 3'd0;
    end
    else if (arm) begin
      capture_lane <= arm_lane;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      arm_request <= 1'b0;
      capture_armed <= 1'b0;
      capture_complete <= 1'b0;
    end
    else if (arm) begin
      arm_request <= 1'b0;
      capture_armed <= 1'b1;
      capture_complete <= 1'b0;
    end
    else if (arm_request && done_seen) begin
      arm_request <= 1'b0;
      capture_armed <= 1'b0;
      capture_complete <= 1'b1;
    end
    else if (capture_armed && !arm_request && low_enough && !done_seen) begin
      arm_request <= 1'b1;
    end
  end

endmodule
