// Hash unit probe

module hash_probe
  import mrg_pkg::*;
#(
  parameter int OTHER_WAIT = 5,
  parameter int KEY_WAIT = 2
) (
  input  logic clk,
  input  logic env_check,
  input  logic env_mac,
  input  logic env_hash_key_grant,
  input  logic env_tag_key_grant,
  input  logic env_word_grant,
  input  logic env_tag_grant,
  input  logic env_word_first,
  output logic probe_take,
  output logic probe_done,
  output logic probe_tag_access
);

  // reset in the first cycle
  logic init_q = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) init_q <= 1'b0;
  assign rst_n = ~init_q;

  // Entry 0 asks for a check and entry 1 for a MAC, and one of them always
  // waits, so the hash unit is never idle by choice.
  logic [ENTRIES-1:0] check_vec;
  logic [ENTRIES-1:0] mac_vec;

  assign check_vec = ENTRIES'(env_check | ~env_mac);
  assign mac_vec = ENTRIES'(env_mac) << 1;

  logic               check_take_valid;
  logic [ENTRY_W-1:0] check_take_id;
  logic               mac_take_valid;
  logic [ENTRY_W-1:0] mac_take_id;
  logic               check_done_valid;
  logic [ENTRY_W-1:0] check_done_id;
  logic               check_done_pass;
  logic [1:0]         check_done_status;
  logic               mac_done_valid;
  logic [ENTRY_W-1:0] mac_done_id;
  logic               last_key_grant;
  logic               last_key_done;
  logic [127:0]       last_key;
  logic               hash_start;
  logic [63:0]        hash_key;
  logic [63:0]        second_hash_key;
  logic               hash_word_valid;
  logic [63:0]        hash_word;
  logic               hash_word_ready;
  logic               hash_idle;
  logic [63:0]        hash_value;
  logic               tag_start;
  logic [127:0]       tag_key;
  logic [127:0]       tag_block;
  logic               tag_done;
  logic               tag_idle;
  logic [127:0]       tag_result;
  logic [127:0]       tag_last_key;
  logic               word_req;
  logic               word_macro;
  logic [5:0]         word_addr;
  logic               word_grant;
  logic               word_rvalid;
  logic               tag_req;
  logic               tag_we;
  logic [5:0]         tag_addr;
  logic [255:0]       tag_wdata;
  logic               tag_grant;
  logic               tag_rvalid;
  logic               hash_key_req;
  logic [5:0]         hash_key_addr;
  logic               hash_key_grant;
  logic               hash_key_rvalid;
  logic               tag_key_req;
  logic [5:0]         tag_key_addr;
  logic               tag_key_grant;
  logic               tag_key_rvalid;

  mrg_mac_ctrl u_mac (
    .clk                 (clk),
    .rst_n               (rst_n),
    .check_vec           (check_vec),
    .mac_vec             (mac_vec),
    .entry_addr          ('0),
    .entry_key           ('0),
    .key_valid           ('1),
    .check_take_valid    (check_take_valid),
    .check_take_id       (check_take_id),
    .mac_take_valid      (mac_take_valid),
    .mac_take_id         (mac_take_id),
    .check_done_valid    (check_done_valid),
    .check_done_id       (check_done_id),
    .check_done_pass     (check_done_pass),
    .check_done_status   (check_done_status),
    .mac_done_valid      (mac_done_valid),
    .mac_done_id         (mac_done_id),
    .last_key_req        (1'b0),
    .last_key_grant      (last_key_grant),
    .last_key_start      (1'b0),
    .last_key_cipher_key ('0),
    .last_key_done       (last_key_done),
    .last_key            (last_key),
    .hash_start          (hash_start),
    .hash_key            (hash_key),
    .second_hash_key     (second_hash_key),
    .hash_word_valid     (hash_word_valid),
    .hash_word           (hash_word),
    .hash_word_ready     (hash_word_ready),
    .hash_idle           (hash_idle),
    .hash_value          (hash_value),
    .second_hash_value   ('0),
    .tag_start           (tag_start),
    .tag_key             (tag_key),
    .tag_block           (tag_block),
    .tag_done            (tag_done),
    .tag_result          (tag_result),
    .tag_last_key        (tag_last_key),
    .word_req            (word_req),
    .word_macro          (word_macro),
    .word_addr           (word_addr),
    .word_grant          (word_grant),
    .word_rvalid         (word_rvalid),
    .tag_req             (tag_req),
    .tag_we              (tag_we),
    .tag_addr            (tag_addr),
    .tag_wdata           (tag_wdata),
    .tag_grant           (tag_grant),
    .tag_rvalid          (tag_rvalid),
    .buffer_rdata        ('0),
    .hkey_req            (hash_key_req),
    .hkey_addr           (hash_key_addr),
    .hkey_grant          (hash_key_grant),
    .hkey_rvalid         (hash_key_rvalid),
    .tkey_req            (tag_key_req),
    .tkey_addr           (tag_key_addr),
    .tkey_grant          (tag_key_grant),
    .tkey_rvalid         (tag_key_rvalid),
    .key_rdata           ('0)
  );

  // hash unit and tag cipher with the slice's gate conditions as enables
  logic hash_enable;
  logic tag_enable;

  assign hash_enable = ~rst_n | hash_start | hash_word_valid | ~hash_idle;
  assign tag_enable = ~rst_n | tag_start | ~tag_idle;

  mrg_ghash64 u_hash (
    .clk        (clk),
    .gate_en    (hash_enable),
    .rst_n      (rst_n),
    .start      (hash_start),
    .h          (hash_key),
    .word_valid (hash_word_valid),
    .word       (hash_word),
    .word_ready (hash_word_ready),
    .idle       (hash_idle),
    .hash       (hash_value)
  );

  mrg_tag_cipher u_tag (
    .clk       (clk),
    .gate_en   (tag_enable),
    .rst_n     (rst_n),
    .start     (tag_start),
    .key       (tag_key),
    .block_in  (tag_block),
    .idle      (tag_idle),
    .done      (tag_done),
    .block_out (tag_result),
    .last_key  (tag_last_key)
  );

  // key tables, granted after at most KEY_WAIT other grants
  logic [1:0] hash_key_wait_q;
  logic [1:0] tag_key_wait_q;
  logic [1:0] hash_key_read_q;
  logic [1:0] tag_key_read_q;

  assign hash_key_grant = hash_key_req & (env_hash_key_grant | (hash_key_wait_q >= 2'(KEY_WAIT)));
  assign tag_key_grant = tag_key_req & (env_tag_key_grant | (tag_key_wait_q >= 2'(KEY_WAIT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_key_wait_q <= '0;
      tag_key_wait_q <= '0;
      hash_key_read_q <= '0;
      tag_key_read_q <= '0;
    end else begin
      hash_key_wait_q <= (hash_key_req & ~hash_key_grant) ? hash_key_wait_q + 2'd1 : 2'd0;
      tag_key_wait_q <= (tag_key_req & ~tag_key_grant) ? tag_key_wait_q + 2'd1 : 2'd0;
      hash_key_read_q <= {hash_key_read_q[0], hash_key_grant};
      tag_key_read_q <= {tag_key_read_q[0], tag_key_grant};
    end
  end
  assign hash_key_rvalid = hash_key_read_q[1];
  assign tag_key_rvalid = tag_key_read_q[1];

  // Merge-buffer arbiter. Each access waits for at most OTHER_WAIT grants
  // to the other clients. On macro 1 the word and tag clients share the
  // arbiter, so either can also go ahead of the other once.
  logic [2:0] word_wait_q;
  logic [2:0] tag_wait_q;
  logic       word_macro_q;
  logic       word_waiting_q;
  logic       word_passed_q;
  logic       tag_passed_q;
  logic [2:0] word_wait;
  logic       word_passed;
  logic       word_force;
  logic       tag_force;
  logic       both;

  assign word_wait = (word_waiting_q && word_macro_q == word_macro) ? word_wait_q : 3'd0;
  assign word_passed = word_waiting_q && word_macro_q == word_macro && word_passed_q;
  assign both = word_req & word_macro & tag_req;
  assign word_force = word_req & (word_wait >= 3'(OTHER_WAIT));
  assign tag_force = tag_req & (tag_wait_q >= 3'(OTHER_WAIT));

  always_comb begin
    word_grant = 1'b0;
    tag_grant = 1'b0;
    if (both) begin
      if (word_force && tag_force) begin
        if (word_passed || !tag_passed_q) begin
          word_grant = 1'b1;
        end else begin
          tag_grant = 1'b1;
        end
      end else if (word_force) begin
        word_grant = 1'b1;
      end else if (tag_force) begin
        tag_grant = 1'b1;
      end else if (env_word_grant && env_word_first && !tag_passed_q) begin
        word_grant = 1'b1;
      end else if (env_tag_grant && !env_word_first && !word_passed) begin
        tag_grant = 1'b1;
      end
    end else begin
      word_grant = word_req & (env_word_grant | word_force);
      tag_grant = tag_req & (env_tag_grant | tag_force);
    end
  end

  // a cycle in which neither probe client is granted goes to another client
  logic word_other;
  logic tag_other;

  assign word_other = ~word_grant & ~(tag_grant & word_macro);
  assign tag_other = ~tag_grant & ~(word_grant & word_macro);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_wait_q <= '0;
      tag_wait_q <= '0;
      word_macro_q <= 1'b0;
      word_waiting_q <= 1'b0;
      word_passed_q <= 1'b0;
      tag_passed_q <= 1'b0;
    end else begin
      word_waiting_q <= word_req & ~word_grant;
      word_macro_q <= word_macro;
      word_wait_q <= (word_req & ~word_grant) ? word_wait + (word_other ? 3'd1 : 3'd0) : 3'd0;
      word_passed_q <= (word_req & ~word_grant) ? (word_passed | (tag_grant & word_macro)) : 1'b0;
      tag_wait_q <= (tag_req & ~tag_grant) ? tag_wait_q + (tag_other ? 3'd1 : 3'd0) : 3'd0;
      tag_passed_q <= (tag_req & ~tag_grant) ? (tag_passed_q | (word_grant & word_macro)) : 1'b0;
    end
  end

  // read data two cycles after the grant
  logic [1:0] word_read_q;
  logic [1:0] tag_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_q <= '0;
      tag_read_q <= '0;
    end else begin
      word_read_q <= {word_read_q[0], word_grant};
      tag_read_q <= {tag_read_q[0], tag_grant & ~tag_we};
    end
  end
  assign word_rvalid = word_read_q[1];
  assign tag_rvalid = tag_read_q[1];

  // hide the reset cycle, in which registers without a reset value show
  assign probe_take = rst_n & (check_take_valid | mac_take_valid);
  assign probe_done = rst_n & (check_done_valid | mac_done_valid);
  assign probe_tag_access = rst_n & tag_grant;

endmodule
