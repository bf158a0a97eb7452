// Two-flop synchronizer for a level from another clock domain.
module bit_synchronizer (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  // No reset here, so the crossing is the bare two-flop chain. The source is
  // held by its own reset, and the consumer ignores the output while in reset.
  always_ff @(posedge clock) begin
    stage_first <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
