// General multiplier over GF(2^10) with the field polynomial x^10 + x^3 + 1.
module gf_multiplier (
  input  logic [9:0] left,
  input  logic [9:0] right,
  output logic [9:0] product
);

  logic [18:0] wide;

  // PARTIAL PRODUCTS
  // Plain ANDs, so a zero operand gives zero even against unknown bits in
  // simulation. The error locator relies on that for its stale window entries.
  always_comb begin
    wide = '0;
    for (int i = 0; i < 10; i++) begin
      wide = wide ^ ({19{right[i]}} & (19'(left) << i));
    end
  end

  // REDUCTION
  // x^k for k >= 10 becomes x^(k-7) + x^(k-10). Folding from the top down also
  // clears bits 10 and 11, which bits 17 and 18 set on their way.
  logic [18:0] folded;

  always_comb begin
    folded = wide;
    for (int k = 18; k >= 10; k--) begin
      folded[k - 7] = folded[k - 7] ^ folded[k];
      folded[k - 10] = folded[k - 10] ^ folded[k];
    end
  end

  assign product = folded[9:0];

endmodule
