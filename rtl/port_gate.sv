// Reset gate of a handshake output, one kit cell that the layout places at its pin.
module port_gate (
  input  logic value,
  input  logic reset_n,
  output logic gated
);

  AND2x4_ASAP7_75t_R u_port_and (
    .A (value),
    .B (reset_n),
    .Y (gated)
  );

endmodule
