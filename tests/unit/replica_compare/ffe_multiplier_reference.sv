// Release 2.1 replica, kept as the reference of the replica comparison.
// One equalizer product of a signed sample and a signed tap, registered.
module ffe_multiplier_reference (
  input  logic               clock,
  input  logic signed [7:0]  sample,
  input  logic signed [5:0]  tap,
  output logic signed [13:0] product
);

  always_ff @(posedge clock) begin
    product <= sample * tap;
  end

endmodule
