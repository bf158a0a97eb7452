// Version bits of the ID register, each taken from a tie cell that a metal-only change can swap.
module revision_id #(
  parameter logic [7:0] VERSION = 8'h02
) (
  output logic [7:0] version
);

  // Each bit has a tie cell of either value, and only the one that VERSION names drives it.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H(high));
    TIELOx1_ASAP7_75t_R u_low  (.L(low));

    assign version[index] = VERSION[index] ? high : low;
  end

endmodule
