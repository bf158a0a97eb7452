// Release 2.1 replica, kept as the reference of the replica comparison.
// Sum of the eight tap products of one equalizer output, in two register stages.
module ffe_adder_tree_reference (
  input  logic               clock,
  input  logic [8*14-1:0]    products,          // tap k in bits 14k+13:14k
  output logic signed [16:0] sum
);

  logic signed [13:0] product [8];
  logic signed [14:0] pair [4];
  logic signed [15:0] quad [2];
  logic signed [15:0] quad_held [2];

  // LEVELS ONE AND TWO
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = products[14*k +: 14];
    end
    for (int i = 0; i < 4; i++) begin
      pair[i] = 15'(product[2*i]) + 15'(product[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = 16'(pair[2*i]) + 16'(pair[2*i+1]);
    end
  end

  always_ff @(posedge clock) begin
    quad_held <= quad;
  end

  // LEVEL THREE
  always_ff @(posedge clock) begin
    sum <= 17'(quad_held[0]) + 17'(quad_held[1]);
  end

endmodule
