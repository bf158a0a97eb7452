// PAM4 slicer and Gray demap of one equalizer output, registered.
module replica_slicer (
  input  logic               clock,
  input  logic signed [16:0] level,
  input  logic [12:0]        threshold,
  output logic [1:0]         bits               // first Gray bit in bit 1
);

  logic signed [17:0] value;
  logic signed [17:0] upper;
  logic signed [17:0] lower;
  logic               above_upper;
  logic               above_lower;
  logic               positive;

  // COMPARES
  assign value = 18'(level);
  assign upper = 18'(signed'({1'b0, threshold}));
  assign lower = -upper;
  assign above_upper = value >= upper;
  assign above_lower = value >= lower;
  assign positive = ~level[16];

  // GRAY MAP
  always_ff @(posedge clock) begin
    bits <= {positive, above_lower & ~above_upper};
  end

endmodule
