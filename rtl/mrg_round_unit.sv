// AES round unit

module mrg_round_unit #(
  parameter int LANES = mrg_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        start,
  input  logic [1:0]        decrypt,
  input  logic [1:0][127:0] key,
  input  logic [1:0][127:0] block_in,
  output logic [1:0]        idle,
  output logic [1:0]        done,
  output logic [1:0][127:0] block_out
);

  localparam int HALVES = 16 / LANES;
  localparam int COLUMNS = LANES / 4;
  localparam int PHASE_W = (HALVES == 1) ? 1 : 2;

  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("mrg_round_unit supports LANES of 8 or 16");
  end

  // Shift rows, byte (row r, column c) at bit 8*(4c + r)
  function automatic logic [127:0] shift_rows(logic [127:0] state, logic inverse);
    logic [127:0] shifted;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[32*c + 8*r +: 8] = state[32*((inverse ? c + 4 - r : c + r) % 4) + 8*r +: 8];
      end
    end
    return shifted;
  endfunction

  // Pick the word for the next SubWord(RotWord())
  function automatic logic [31:0] schedule_word(logic [63:0] upper_words, logic inverse);
    logic [31:0] last_word;
    last_word = inverse ? upper_words[63:32] ^ upper_words[31:0] : upper_words[63:32];
    return {last_word[7:0], last_word[31:8]};
  endfunction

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

  // Detect the last round; decryption counts down from 10
  function automatic logic last_round(logic inverse, logic [3:0] round);
    return inverse ? (round == 4'd1) : (round == 4'd10);
  endfunction

  logic [PHASE_W-1:0]             phase_q;
  logic [PHASE_W-1:0]             next_phase;
  logic                           stage1_slot;
  logic                           half;
  logic                           next_stage2_slot;
  logic [1:0]                     accept;
  logic [1:0]                     finish;
  logic [1:0]                     advance;
  logic [1:0]                     expand_hit;
  logic [1:0]                     busy_q;
  logic [1:0]                     run_q;
  logic [1:0]                     done_q;
  logic [1:0]                     decrypt_q;
  logic [1:0][3:0]                round_q;
  logic [1:0][127:0]              state_q;
  logic [1:0][127:0]              round_key_q;
  logic [1:0][31:0]               key_word_q;
  logic [1:0]                     busy_d;
  logic [1:0]                     run_d;
  logic [1:0]                     decrypt_d;
  logic [1:0][3:0]                round_d;
  logic [1:0][127:0]              round_key_d;
  logic [1:0][3:0]                round_running;
  logic [1:0][127:0]              round_key_running;
  logic [1:0][127:0]              load_state;
  logic [1:0][31:0]               load_word;
  logic                           stage2_slot_q;
  logic                           stage2_run_q;
  logic                           stage2_decrypt_q;
  logic                           stage2_last_q;
  logic [127:0]                   stage2_key_q;
  logic [7:0]                     stage2_rcon_q;
  logic [127:0]                   stage1_state;
  logic [8*LANES-1:0]             stage1_in;
  logic [8*LANES-1:0]             stage1_out;
  logic [HALVES-1:0][8*LANES-1:0] sbox_q;
  logic [31:0]                    key_inverse;
  logic [31:0]                    key_inverse_q;
  logic [31:0]                    key_sub_word;
  logic                           expand_slot;
  logic                           expand_run;
  logic                           expand_decrypt;
  logic [127:0]                   expand_base;
  logic [7:0]                     expand_rcon;
  logic [127:0]                   forward_key;
  logic [127:0]                   backward_key;
  logic [127:0]                   expanded_key;
  logic [31:0]                    expanded_word;
  logic [31:0]                    next_key_word;
  logic [127:0]                   encrypt_key;
  logic [127:0]                   decrypt_key;
  logic [8*LANES-1:0]             encrypt_bytes;
  logic [8*LANES-1:0]             decrypt_bytes;
  logic [COLUMNS-1:0][31:0]       last_out;
  logic [COLUMNS-1:0][31:0]       encrypt_next;
  logic [COLUMNS-1:0][31:0]       decrypt_next;
  logic [127:0]                   stage2_stored;
  logic [15:0]                    stage2_write;

  // The slot state is held in GF((2^4)^2) and already in the next round's
  // (Inv)ShiftRows order, so stage 1 is the field inverse alone. The S-box maps
  // and the permutation move into stage 2, which is all linear.

  // Step the slot schedule. Stage 1 serves slot phase_q[msb] and stage 2 the
  // other; at 8 lanes each slot holds a stage for two cycles, one per half.
  assign next_phase = phase_q + 1'b1;
  assign stage1_slot = phase_q[PHASE_W-1];
  assign half = (HALVES == 2) ? phase_q[0] : 1'b0;
  assign next_stage2_slot = ~next_phase[PHASE_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= next_phase;
    end
  end

  // Map each slot's start block into the field
  for (genvar s = 0; s < 2; s++) begin : g_load
    logic [127:0] shifted;
    logic [31:0]  word;

    assign idle[s] = ~busy_q[s] & ~done_q[s];
    assign accept[s] = start[s] & idle[s];

    assign shifted = shift_rows(block_in[s] ^ key[s], decrypt[s]);
    assign word = schedule_word(key[s][127:64], decrypt[s]);

    for (genvar b = 0; b < 16; b++) begin : g_byte
      mrg_sbox_map_in u_map (
        .x         (shifted[8*b +: 8]),
        .decrypt   (decrypt[s]),
        .composite (load_state[s][8*b +: 8])
      );
    end

    for (genvar b = 0; b < 4; b++) begin : g_word_byte
      mrg_sbox_map_in u_map (
        .x         (word[8*b +: 8]),
        .decrypt   (1'b0),
        .composite (load_word[s][8*b +: 8])
      );
    end
  end

  // Invert the stage-1 half
  assign stage1_state = state_q[stage1_slot];
  assign stage1_in = stage1_state[half*8*LANES +: 8*LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mrg_gf256_inv u_inv (
      .x       (stage1_in[8*i +: 8]),
      .inverse (stage1_out[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    sbox_q[0] <= stage1_out;
    for (int i = 1; i < HALVES; i++) begin
      sbox_q[i] <= sbox_q[i-1];
    end
  end

  // Invert the key word, map it back, map the next one in
  for (genvar i = 0; i < 4; i++) begin : g_key_lane
    mrg_gf256_inv u_inv (
      .x       (key_word_q[stage1_slot][8*i +: 8]),
      .inverse (key_inverse[8*i +: 8])
    );

    mrg_sbox_map_out u_map_out (
      .composite (key_inverse_q[8*i +: 8]),
      .decrypt   (1'b0),
      .y         (key_sub_word[8*i +: 8])
    );

    mrg_sbox_map_in u_map_in (
      .x         (expanded_word[8*i +: 8]),
      .decrypt   (1'b0),
      .composite (next_key_word[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    key_inverse_q <= key_inverse;
  end

  // Step the round key in the cycle after the key inverse. At 16 lanes that is
  // the slot's stage-2 cycle, so the step starts from the staged key.
  assign expand_slot = (HALVES == 1) ? stage2_slot_q : stage1_slot;
  assign expand_run = (HALVES == 1) ? stage2_run_q : run_q[stage1_slot] & half;
  assign expand_decrypt = (HALVES == 1) ? stage2_decrypt_q : decrypt_q[stage1_slot];
  assign expand_base = (HALVES == 1) ? stage2_key_q : round_key_q[stage1_slot];
  assign expand_rcon = (HALVES == 1) ? stage2_rcon_q : round_constant(round_q[stage1_slot]);

  mrg_key_step u_key_forward (
    .key      (expand_base),
    .inverse  (1'b0),
    .sub_word (key_sub_word),
    .rcon     (expand_rcon),
    .next_key (forward_key)
  );

  mrg_key_step u_key_backward (
    .key      (expand_base),
    .inverse  (1'b1),
    .sub_word (key_sub_word),
    .rcon     (expand_rcon),
    .next_key (backward_key)
  );

  assign expanded_key = expand_decrypt ? backward_key : forward_key;
  assign expanded_word = schedule_word(expanded_key[127:64], expand_decrypt);

  assign encrypt_key = (HALVES == 1) ? forward_key : stage2_key_q;
  assign decrypt_key = (HALVES == 1) ? backward_key : stage2_key_q;

  // Build stage 2 as separate encrypt and decrypt paths. Each is then one linear
  // network that synthesis can flatten, and the direction is chosen at the end.
  for (genvar i = 0; i < LANES; i++) begin : g_lane_out
    mrg_sbox_map_out u_encrypt_map (
      .composite (sbox_q[HALVES-1][8*i +: 8]),
      .decrypt   (1'b0),
      .y         (encrypt_bytes[8*i +: 8])
    );

    mrg_sbox_map_out u_decrypt_map (
      .composite (sbox_q[HALVES-1][8*i +: 8]),
      .decrypt   (1'b1),
      .y         (decrypt_bytes[8*i +: 8])
    );
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic [31:0] encrypt_column_key;
    logic [31:0] decrypt_column_key;
    logic [31:0] encrypt_keyed;
    logic [31:0] decrypt_keyed;
    logic [31:0] encrypt_mixed;
    logic [31:0] decrypt_mixed;

    assign encrypt_column_key = encrypt_key[32*(half*COLUMNS + j) +: 32];
    assign decrypt_column_key = decrypt_key[32*(half*COLUMNS + j) +: 32];
    assign encrypt_keyed = encrypt_bytes[32*j +: 32] ^ encrypt_column_key;
    assign decrypt_keyed = decrypt_bytes[32*j +: 32] ^ decrypt_column_key;
    assign last_out[j] = stage2_decrypt_q ? decrypt_keyed : encrypt_keyed;

    mrg_mix_columns u_encrypt_mix (
      .column  (encrypt_bytes[32*j +: 32]),
      .decrypt (1'b0),
      .mixed   (encrypt_mixed)
    );

    mrg_mix_columns u_decrypt_mix (
      .column  (decrypt_keyed),
      .decrypt (1'b1),
      .mixed   (decrypt_mixed)
    );

    for (genvar r = 0; r < 4; r++) begin : g_row
      mrg_sbox_map_in u_encrypt_map (
        .x         (encrypt_mixed[8*r +: 8] ^ encrypt_column_key[8*r +: 8]),
        .decrypt   (1'b0),
        .composite (encrypt_next[j][8*r +: 8])
      );

      mrg_sbox_map_in u_decrypt_map (
        .x         (decrypt_mixed[8*r +: 8]),
        .decrypt   (1'b1),
        .composite (decrypt_next[j][8*r +: 8])
      );
    end
  end

  // Scatter into the next round's order
  for (genvar c = 0; c < 4; c++) begin : g_store_column
    for (genvar r = 0; r < 4; r++) begin : g_store_row
      localparam int ENCRYPT_SOURCE = (c + r) % 4;
      localparam int DECRYPT_SOURCE = (c + 4 - r) % 4;

      always_comb begin
        if (stage2_last_q) begin
          stage2_stored[32*c + 8*r +: 8] = last_out[c % COLUMNS][8*r +: 8];
          stage2_write[4*c + r] = half == 1'(c / COLUMNS);
        end else if (stage2_decrypt_q) begin
          stage2_stored[32*c + 8*r +: 8] = decrypt_next[DECRYPT_SOURCE % COLUMNS][8*r +: 8];
          stage2_write[4*c + r] = half == 1'(DECRYPT_SOURCE / COLUMNS);
        end else begin
          stage2_stored[32*c + 8*r +: 8] = encrypt_next[ENCRYPT_SOURCE % COLUMNS][8*r +: 8];
          stage2_write[4*c + r] = half == 1'(ENCRYPT_SOURCE / COLUMNS);
        end
      end
    end
  end

  // Compute slot next state
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      finish[s] = stage2_run_q && stage2_slot_q == 1'(s) && half == 1'(HALVES - 1) && stage2_last_q;
      advance[s] = stage2_run_q && stage2_slot_q == 1'(s) && half == 1'(HALVES - 1) && !stage2_last_q;
      expand_hit[s] = expand_run && expand_slot == 1'(s);

      // A running slot is never loaded, so the staged copies leave out the load.
      round_running[s] = round_q[s];
      if (advance[s]) begin
        round_running[s] = decrypt_q[s] ? round_q[s] - 4'd1 : round_q[s] + 4'd1;
      end
      round_key_running[s] = expand_hit[s] ? expanded_key : round_key_q[s];

      busy_d[s] = accept[s] | (busy_q[s] & ~finish[s]);
      decrypt_d[s] = accept[s] ? decrypt[s] : decrypt_q[s];
      round_d[s] = accept[s] ? (decrypt[s] ? 4'd10 : 4'd1) : round_running[s];
      round_key_d[s] = accept[s] ? key[s] : round_key_running[s];

      // start rounds at the first stage-1 cycle
      run_d[s] = run_q[s];
      if (finish[s]) begin
        run_d[s] = 1'b0;
      end else if (busy_q[s] && stage1_slot == 1'(s) && !half) begin
        run_d[s] = 1'b1;
      end
    end
  end

  // Register slot control, stage the next stage-2 slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      run_q <= '0;
      done_q <= '0;
      decrypt_q <= '0;
      round_q <= '0;
      stage2_slot_q <= 1'b1;
      stage2_run_q <= 1'b0;
      stage2_decrypt_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_rcon_q <= 8'h00;
    end else begin
      busy_q <= busy_d;
      run_q <= run_d;
      done_q <= finish;
      decrypt_q <= decrypt_d;
      round_q <= round_d;
      stage2_slot_q <= next_stage2_slot;
      stage2_run_q <= run_d[next_stage2_slot];
      stage2_decrypt_q <= decrypt_q[next_stage2_slot];
      stage2_last_q <= last_round(decrypt_q[next_stage2_slot], round_running[next_stage2_slot]);
      stage2_rcon_q <= round_constant(round_running[next_stage2_slot]);
    end
  end

  // Update slot keys and states
  always_ff @(posedge clk) begin
    round_key_q <= round_key_d;
    stage2_key_q <= round_key_running[next_stage2_slot];

    for (int s = 0; s < 2; s++) begin
      if (accept[s]) begin
        key_word_q[s] <= load_word[s];
      end else if (expand_hit[s]) begin
        key_word_q[s] <= next_key_word;
      end

      if (accept[s]) begin
        state_q[s] <= load_state[s];
      end else if (stage2_run_q && stage2_slot_q == 1'(s)) begin
        for (int b = 0; b < 16; b++) begin
          if (stage2_write[b]) begin
            state_q[s][8*b +: 8] <= stage2_stored[8*b +: 8];
          end
        end
      end
    end
  end

  assign done = done_q;
  assign block_out = state_q;

endmodule
