// Reset synchronizer, asserting and releasing on the clock.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // Both edges are synchronous because the scan flops of the kit have no
  // asynchronous reset, so every flop behind this uses a synchronous reset.
  always_ff @(posedge clock) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  assign reset_out_n = stage_second;

endmodule
