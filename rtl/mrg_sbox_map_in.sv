// S-box input map into GF((2^4)^2)

module mrg_sbox_map_in (
  input  logic [7:0] x,
  input  logic       decrypt,
  output logic [7:0] composite
);

  // Each row masks the inputs of one output bit, bit 7 first. The decrypt map
  // has the inverse affine map folded in.
  localparam logic [7:0][7:0] ENCRYPT_MAP = {8'hA0, 8'hDE, 8'hAC, 8'hAE, 8'hC6, 8'h9E, 8'h52, 8'h43};
  localparam logic [7:0][7:0] DECRYPT_MAP = {8'hC6, 8'hCF, 8'h71, 8'h38, 8'hA0, 8'hE6, 8'h2A, 8'hC4};
  localparam logic [7:0]      DECRYPT_CONSTANT = 8'h7D;

  function automatic logic [7:0] apply(logic [7:0][7:0] matrix, logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ^(matrix[i] & value);
    end
    return result;
  endfunction

  assign composite = decrypt ? apply(DECRYPT_MAP, x) ^ DECRYPT_CONSTANT : apply(ENCRYPT_MAP, x);

endmodule
