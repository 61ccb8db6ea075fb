// GF(2^4) multiplier

module mrg_gf16_mul (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] product
);

  // Multiply in GF(2^2), modulus x^2 + x + 1
  function automatic logic [1:0] mul2(logic [1:0] left, logic [1:0] right);
    logic both_high;
    both_high = left[1] & right[1];
    return {both_high ^ (left[1] & right[0]) ^ (left[0] & right[1]), both_high ^ (left[0] & right[0])};
  endfunction

  // Multiply by phi = {10}
  function automatic logic [1:0] mul_phi(logic [1:0] value);
    return {value[1] ^ value[0], value[1]};
  endfunction

  logic [1:0] high_product;
  logic [1:0] low_product;
  logic [1:0] sum_product;

  // Multiply by Karatsuba, modulus x^2 + x + phi
  assign high_product = mul2(a[3:2], b[3:2]);
  assign low_product = mul2(a[1:0], b[1:0]);
  assign sum_product = mul2(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);

  assign product[3:2] = sum_product ^ low_product;
  assign product[1:0] = mul_phi(high_product) ^ low_product;

endmodule
