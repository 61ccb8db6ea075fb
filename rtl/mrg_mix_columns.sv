// MixColumns and InvMixColumns of one column

module mrg_mix_columns (
  input  logic [31:0] column,
  input  logic        decrypt,
  output logic [31:0] mixed
);

  function automatic logic [7:0] times2(logic [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] times4(logic [7:0] b);
    return {b[5], b[4], b[3] ^ b[7], b[2] ^ b[7] ^ b[6], b[1] ^ b[6], b[0] ^ b[7], b[7] ^ b[6], b[6]};
  endfunction

  logic [3:0][7:0] in_bytes;
  logic [7:0]      even_term;
  logic [7:0]      odd_term;
  logic [3:0][7:0] sparse;
  logic [3:0][7:0] mix_in;
  logic [7:0]      column_sum;

  assign in_bytes = column;

  // Apply the sparse factor {05 00 04 00}
  assign even_term = times4(in_bytes[0] ^ in_bytes[2]);
  assign odd_term = times4(in_bytes[1] ^ in_bytes[3]);
  assign sparse[0] = in_bytes[0] ^ even_term;
  assign sparse[1] = in_bytes[1] ^ odd_term;
  assign sparse[2] = in_bytes[2] ^ even_term;
  assign sparse[3] = in_bytes[3] ^ odd_term;

  assign mix_in = decrypt ? sparse : in_bytes;

  // Mix the column
  assign column_sum = mix_in[0] ^ mix_in[1] ^ mix_in[2] ^ mix_in[3];

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign mixed[8*r +: 8] = mix_in[r] ^ column_sum ^ times2(mix_in[r] ^ mix_in[(r + 1) % 4]);
  end

endmodule
