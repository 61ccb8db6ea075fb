// S-box output map from GF((2^4)^2)

module mrg_sbox_map_out (
  input  logic [7:0] composite,
  input  logic       decrypt,
  output logic [7:0] y
);

  // Rows as in the input map. The encrypt map has the affine map folded in.
  localparam logic [7:0][7:0] ENCRYPT_MAP = {8'h8C, 8'hF0, 8'h84, 8'h93, 8'h07, 8'h7D, 8'h81, 8'hC7};
  localparam logic [7:0]      ENCRYPT_CONSTANT = 8'h63;
  localparam logic [7:0][7:0] DECRYPT_MAP = {8'hE2, 8'h44, 8'h62, 8'h76, 8'h3E, 8'h9E, 8'h30, 8'h75};

  function automatic logic [7:0] apply(logic [7:0][7:0] matrix, logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(matrix[i] & value);
    end
    return result;
  endfunction

  assign y = decrypt ? apply(DECRYPT_MAP, composite) : apply(ENCRYPT_MAP, composite) ^ ENCRYPT_CONSTANT;

endmodule
