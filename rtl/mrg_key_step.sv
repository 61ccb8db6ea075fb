// AES-128 key schedule step

module mrg_key_step (
  input  logic [127:0] key,
  input  logic         inverse,
  input  logic [31:0]  sub_word,
  input  logic [7:0]   rcon,
  output logic [127:0] next_key
);

  logic [3:0][31:0] words;
  logic [31:0]      mixer;
  logic [3:0][31:0] forward;
  logic [3:0][31:0] backward;

  assign words = key;
  assign mixer = sub_word ^ {24'h000000, rcon};

  // Step forward
  assign forward[0] = words[0] ^ mixer;
  assign forward[1] = words[1] ^ words[0] ^ mixer;
  assign forward[2] = words[2] ^ words[1] ^ words[0] ^ mixer;
  assign forward[3] = words[3] ^ words[2] ^ words[1] ^ words[0] ^ mixer;

  // Step back
  assign backward[0] = words[0] ^ mixer;
  assign backward[1] = words[1] ^ words[0];
  assign backward[2] = words[2] ^ words[1];
  assign backward[3] = words[3] ^ words[2];

  assign next_key = inverse ? backward : forward;

endmodule
