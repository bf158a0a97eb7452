// Multiplier by a fixed power of alpha over GF(2^10).
module gf_constant_multiplier #(
  parameter int POWER = 0                       // any integer, taken modulo 1023
) (
  input  logic [9:0] operand,
  output logic [9:0] product
);

  localparam int EXPONENT = ((POWER % 1023) + 1023) % 1023;

  function automatic logic [9:0] times_alpha(input logic [9:0] value);
    times_alpha = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] value;
    value = 10'h001;
    for (int k = 0; k < exponent; k++) begin
      value = times_alpha(value);
    end
    alpha_power = value;
  endfunction

  localparam logic [9:0] BASE = alpha_power(EXPONENT);

  // COLUMNS
  // Column i is alpha^(POWER + i), so the product is the XOR of the columns
  // picked by the operand bits.
  always_comb begin
    logic [9:0] column;
    product = '0;
    column = BASE;
    for (int i = 0; i < 10; i++) begin
      product = product ^ ({10{operand[i]}} & column);
      column = times_alpha(column);
    end
  end

endmodule
