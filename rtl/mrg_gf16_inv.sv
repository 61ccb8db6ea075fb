// GF(2^4) inverse

module mrg_gf16_inv (
  input  logic [3:0] g,
  output logic [3:0] inverse
);

  // Multiply in GF(2^2), modulus x^2 + x + 1
  function automatic logic [1:0] mul2(logic [1:0] left, logic [1:0] right);
    logic both_high;
    both_high = left[1] & right[1];
    return {both_high ^ (left[1] & right[0]) ^ (left[0] & right[1]), both_high ^ (left[0] & right[0])};
  endfunction

  logic [1:0] high;
  logic [1:0] low;
  logic [1:0] sum;
  logic [1:0] norm;
  logic [1:0] norm_inverse;

  assign high = g[3:2];
  assign low = g[1:0];
  assign sum = high ^ low;

  // Form high^2 * phi + low * (high + low)
  assign norm = {high[0], high[1]} ^ mul2(low, sum);

  // Invert by squaring
  assign norm_inverse = {norm[1], norm[1] ^ norm[0]};

  assign inverse[3:2] = mul2(high, norm_inverse);
  assign inverse[1:0] = mul2(sum, norm_inverse);

endmodule
