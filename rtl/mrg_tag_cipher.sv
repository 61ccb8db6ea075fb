// MAC tag cipher

module mrg_tag_cipher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] key,
  input  logic [127:0] block_in,
  output logic         idle,
  output logic         done,
  output logic [127:0] block_out,
  output logic [127:0] last_key
);

  function automatic logic [7:0] round_constant(logic [3:0] round);
    case (round)
      4'd1:    return 8'h01;
      4'd2:    return 8'h02;
      4'd3:    return 8'h04;
      4'd4:    return 8'h08;
      4'd5:    return 8'h10;
      4'd6:    return 8'h20;
      4'd7:    return 8'h40;
      4'd8:    return 8'h80;
      4'd9:    return 8'h1B;
      4'd10:   return 8'h36;
      default: return 8'h00;
    endcase
  endfunction

  logic         busy_q;
  logic         done_q;
  logic         mix_cycle_q;
  logic [3:0]   round_q;
  logic [127:0] state_q;
  logic [127:0] sbox_q;
  logic [127:0] round_key_q;
  logic [31:0]  key_word_q;
  logic         accept;
  logic         finish;
  logic [127:0] inverse_in;
  logic [127:0] inverse_out;
  logic [31:0]  key_sub_word;
  logic [127:0] expanded_key;
  logic [31:0]  word_source;
  logic [31:0]  word;
  logic [31:0]  mapped_word;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_result;
  logic [127:0] map_source;
  logic [127:0] mapped_state;

  assign idle = ~busy_q & ~done_q;
  assign accept = start & idle;
  assign finish = busy_q & mix_cycle_q & (round_q == 4'd10);

  // The state is held in GF((2^4)^2) between rounds. A round is an inverse
  // cycle and a mix cycle. Lanes 0 to 3 invert the key word in the mix cycle,
  // and the key step takes that result in the next inverse cycle.
  assign inverse_in = {state_q[127:32], mix_cycle_q ? key_word_q : state_q[31:0]};

  for (genvar i = 0; i < 16; i++) begin : g_lane
    mrg_gf256_inv u_inv (
      .x       (inverse_in[8*i +: 8]),
      .inverse (inverse_out[8*i +: 8])
    );

    mrg_sbox_map_out u_map_out (
      .composite (sbox_q[8*i +: 8]),
      .decrypt   (1'b0),
      .y         (substituted[8*i +: 8])
    );

    mrg_sbox_map_in u_map_in (
      .x         (map_source[8*i +: 8]),
      .decrypt   (1'b0),
      .composite (mapped_state[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    sbox_q <= inverse_out;
  end

  // Step the round key
  assign key_sub_word = substituted[31:0];

  mrg_key_step u_key_step (
    .key      (round_key_q),
    .inverse  (1'b0),
    .sub_word (key_sub_word),
    .rcon     (round_constant(round_q + 4'd1)),
    .next_key (expanded_key)
  );

  // Map RotWord of the last key word
  assign word_source = accept ? key[127:96] : expanded_key[127:96];
  assign word = {word_source[7:0], word_source[31:8]};

  for (genvar i = 0; i < 4; i++) begin : g_word_map
    mrg_sbox_map_in u_map_in (
      .x         (word[8*i +: 8]),
      .decrypt   (1'b0),
      .composite (mapped_word[8*i +: 8])
    );
  end

  // Shift rows
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[32*c + 8*r +: 8] = substituted[32*((c + r) % 4) + 8*r +: 8];
    end
  end

  // Mix columns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    mrg_mix_columns u_mix (
      .column  (shifted[32*c +: 32]),
      .decrypt (1'b0),
      .mixed   (mixed[32*c +: 32])
    );
  end

  // Map the loaded state in the first mix cycle, which has no round
  assign round_result = mixed ^ round_key_q;
  assign map_source = (round_q == 4'd0) ? state_q : round_result;

  // Sequence the rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      mix_cycle_q <= 1'b0;
      round_q <= 4'd0;
    end else begin
      done_q <= finish;

      if (accept) begin
        busy_q <= 1'b1;
        mix_cycle_q <= 1'b1;
        round_q <= 4'd0;
      end else if (finish) begin
        busy_q <= 1'b0;
        mix_cycle_q <= 1'b0;
      end else if (busy_q) begin
        mix_cycle_q <= ~mix_cycle_q;
        if (!mix_cycle_q) begin
          round_q <= round_q + 4'd1;
        end
      end
    end
  end

  // Update state and keys
  always_ff @(posedge clk) begin
    if (accept) begin
      state_q <= block_in ^ key;
      round_key_q <= key;
      key_word_q <= mapped_word;
    end else if (busy_q && !mix_cycle_q) begin
      round_key_q <= expanded_key;
      key_word_q <= mapped_word;
    end else if (busy_q && round_q == 4'd10) begin
      state_q <= shifted ^ round_key_q;
    end else if (busy_q) begin
      state_q <= mapped_state;
    end
  end

  assign done = done_q;
  assign block_out = state_q;
  assign last_key = round_key_q;

endmodule
