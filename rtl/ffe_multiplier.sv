// One equalizer product of a signed sample and a signed tap.
module ffe_multiplier (
  input  logic signed [7:0]  sample,
  input  logic signed [5:0]  tap,
  output logic signed [13:0] product
);

  assign product = sample * tap;

endmodule
