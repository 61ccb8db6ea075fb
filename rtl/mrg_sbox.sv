// Shared AES S-box

module mrg_sbox (
  input  logic [7:0] x,
  input  logic       decrypt,
  output logic [7:0] y
);

  logic [7:0] composite;
  logic [7:0] composite_inverse;

  // Map in, invert, map out
  mrg_sbox_map_in u_map_in (
    .x         (x),
    .decrypt   (decrypt),
    .composite (composite)
  );

  mrg_gf256_inv u_inv (
    .x       (composite),
    .inverse (composite_inverse)
  );

  mrg_sbox_map_out u_map_out (
    .composite (composite_inverse),
    .decrypt   (decrypt),
    .y         (y)
  );

endmodule
