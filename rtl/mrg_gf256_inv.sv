// Composite-field GF((2^4)^2) inverse

module mrg_gf256_inv (
  input  logic [7:0] x,
  output logic [7:0] inverse
);

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] square_lambda;
  logic [3:0] cross_term;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = x[7:4];
  assign low = x[3:0];
  assign sum = high ^ low;

  // Square and scale by lambda = {1100}
  assign square_lambda = {high[2] ^ high[1] ^ high[0], high[3] ^ high[0], high[3], high[3] ^ high[2]};

  // Form the norm
  mrg_gf16_mul u_mul_cross (
    .a       (low),
    .b       (sum),
    .product (cross_term)
  );

  assign norm = square_lambda ^ cross_term;

  // Invert the norm in GF(2^4)
  mrg_gf16_inv u_inv (
    .g       (norm),
    .inverse (norm_inverse)
  );

  // Scale both halves by it
  mrg_gf16_mul u_mul_high (
    .a       (high),
    .b       (norm_inverse),
    .product (inverse[7:4])
  );

  mrg_gf16_mul u_mul_low (
    .a       (sum),
    .b       (norm_inverse),
    .product (inverse[3:0])
  );

endmodule
