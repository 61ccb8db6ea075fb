// MAC control of the 16-lane derivative

module mrg_mac_ctrl
  import mrg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // jobs
  input  logic [ENTRIES-1:0]              check_vec,
  input  logic [ENTRIES-1:0]              mac_vec,
  input  logic [ENTRIES-1:0][ADDR_W-1:0]  entry_addr,
  input  logic [ENTRIES-1:0][KEY_W-1:0]   entry_key,
  input  logic [63:0]                     key_valid,
  output logic                            check_take_valid,
  output logic [ENTRY_W-1:0]              check_take_id,
  output logic                            mac_take_valid,
  output logic [ENTRY_W-1:0]              mac_take_id,
  output logic                            check_done_valid,
  output logic [ENTRY_W-1:0]              check_done_id,
  output logic                            check_done_pass,
  output logic [1:0]                      check_done_status,
  output logic                            mac_done_valid,
  output logic [ENTRY_W-1:0]              mac_done_id,

  // last round key for a key write
  input  logic                            last_key_req,
  output logic                            last_key_grant,
  input  logic                            last_key_start,
  input  logic [127:0]                    last_key_cipher_key,
  output logic                            last_key_done,
  output logic [127:0]                    last_key,

  // hash units, S under H and S' under H'
  output logic                            hash_start,
  output logic [63:0]                     hash_key,
  output logic [63:0]                     second_hash_key,
  output logic                            hash_word_valid,
  output logic [63:0]                     hash_word,
  input  logic                            hash_word_ready,
  input  logic                            hash_idle,
  input  logic [63:0]                     hash_value,
  input  logic [63:0]                     second_hash_value,

  // tag cipher
  output logic                            tag_start,
  output logic [127:0]                    tag_key,
  output logic [127:0]                    tag_block,
  input  logic                            tag_done,
  input  logic [127:0]                    tag_result,
  input  logic [127:0]                    tag_last_key,

  // merge buffer, words and tags
  output logic                            word_req,
  output logic                            word_macro,
  output logic [5:0]                      word_addr,
  input  logic                            word_grant,
  input  logic                            word_rvalid,
  output logic                            tag_req,
  output logic                            tag_we,
  output logic [5:0]                      tag_addr,
  output logic [255:0]                    tag_wdata,
  input  logic                            tag_grant,
  input  logic                            tag_rvalid,
  input  logic [1:0][255:0]               buffer_rdata,

  // key table, H, H' and K2
  output logic                            hkey_req,
  output logic [5:0]                      hkey_addr,
  input  logic                            hkey_grant,
  input  logic                            hkey_rvalid,
  output logic                            tkey_req,
  output logic [5:0]                      tkey_addr,
  input  logic                            tkey_grant,
  input  logic                            tkey_rvalid,
  input  logic [1:0][255:0]               key_rdata
);

  localparam logic [1:0] FIELD_AUX = 2'd1;
  localparam logic [1:0] FIELD_CIPHER = 2'd2;

  function automatic logic [ENTRY_W-1:0] entry_number(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] number;
    number[0] = |(onehot & 16'hAAAA);
    number[1] = |(onehot & 16'hCCCC);
    number[2] = |(onehot & 16'hF0F0);
    number[3] = |(onehot & 16'hFF00);
    return number;
  endfunction

  typedef enum logic [1:0] {
    HASH_IDLE,
    HASH_KEY,
    HASH_WORDS,
    HASH_HANDOFF
  } hash_state_t;

  typedef enum logic [2:0] {
    TAG_IDLE,
    TAG_KEY,
    TAG_RUN,
    TAG_STORED,
    TAG_LAST_KEY
  } tag_state_t;

  // hash stage: S and S' over the eight ciphertext words and the address

  hash_state_t        hash_state_q;
  logic               hash_new_q;
  logic [ENTRY_W-1:0] hash_entry_q;
  logic [ADDR_W-1:0]  hash_addr_q;
  logic [KEY_W-1:0]   hash_key_id_q;
  logic [3:0]         fetch_index_q;
  logic [3:0]         fed_count_q;
  logic               fetch_wait_q;
  logic [63:0]        word_q;
  logic               word_valid_q;
  logic               key_wait_q;
  logic               word_macro_q;
  tag_state_t         tag_state_q;
  logic               tag_new_q;
  logic [ENTRY_W-1:0] tag_entry_q;
  logic [KEY_W-1:0]   tag_key_id_q;
  logic [126:0]       tag_hash_q;
  logic               tkey_wait_q;
  logic               stored_wait_q;
  logic               tag_match;

  logic [ENTRIES-1:0] mac_pick;
  logic [ENTRIES-1:0] check_pick;
  logic               take_mac;
  logic               take_check;
  logic               handoff;

  logic [ENTRY_W-1:0] mac_last_q;
  logic [ENTRY_W-1:0] check_last_q;

  assign mac_pick = rotating_pick(mac_vec, mac_last_q);
  assign check_pick = rotating_pick(check_vec, check_last_q);

  // The line processors of the 16-lane part can ask for a new MAC faster
  // than the hash unit serves them, so with MACs first a waiting check had
  // no bound. A MAC and a check that both wait take turns.
  logic check_turn_q;

  assign take_mac = (hash_state_q == HASH_IDLE) & (|mac_vec) & ~(check_turn_q & (|check_vec));
  assign take_check = (hash_state_q == HASH_IDLE) & (|check_vec) & (~(|mac_vec) | check_turn_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_turn_q <= 1'b0;
    end else if (take_mac && (|check_vec)) begin
      check_turn_q <= 1'b1;
    end else if (take_check) begin
      check_turn_q <= 1'b0;
    end
  end

  assign mac_take_valid = take_mac;
  assign mac_take_id = entry_number(mac_pick);
  assign check_take_valid = take_check;
  assign check_take_id = entry_number(check_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_last_q <= ENTRY_W'(ENTRIES - 1);
      check_last_q <= ENTRY_W'(ENTRIES - 1);
    end else begin
      if (take_mac) begin
        mac_last_q <= mac_take_id;
      end
      if (take_check) begin
        check_last_q <= check_take_id;
      end
    end
  end

  // read H and H' from table B, bits 191:128 and 255:192
  assign hkey_req = (hash_state_q == HASH_KEY) & ~key_wait_q;
  assign hkey_addr = hash_key_id_q;
  assign hash_start = (hash_state_q == HASH_KEY) & key_wait_q & hkey_rvalid;
  assign hash_key = key_rdata[1][191:128];
  assign second_hash_key = key_rdata[1][255:192];

  // fetch one 64-bit word at a time, the address last
  logic fetch_needed;
  logic word_from_address;

  assign fetch_needed = (hash_state_q == HASH_WORDS) & ~word_valid_q & ~fetch_wait_q & (fetch_index_q <= 4'd8);
  assign word_from_address = fetch_index_q[3];
  assign word_req = fetch_needed & ~word_from_address;
  assign word_macro = fetch_index_q[2];
  assign word_addr = {hash_entry_q, FIELD_CIPHER};

  assign hash_word_valid = word_valid_q;
  assign hash_word = word_q;

  assign handoff = (hash_state_q == HASH_HANDOFF) & hash_idle & (tag_state_q == TAG_IDLE) & ~last_key_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_state_q <= HASH_IDLE;
      key_wait_q <= 1'b0;
      fetch_wait_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      case (hash_state_q)
        HASH_IDLE: begin
          if (take_mac || take_check) begin
            hash_state_q <= HASH_KEY;
          end
        end
        HASH_KEY: begin
          if (hkey_req && hkey_grant) begin
            key_wait_q <= 1'b1;
          end
          if (hash_start) begin
            key_wait_q <= 1'b0;
            hash_state_q <= HASH_WORDS;
          end
        end
        HASH_WORDS: begin
          if (fed_count_q == 4'd9) begin
            hash_state_q <= HASH_HANDOFF;
          end
        end
        HASH_HANDOFF: begin
          if (handoff) begin
            hash_state_q <= HASH_IDLE;
          end
        end
        default: begin
          hash_state_q <= HASH_IDLE;
        end
      endcase

      if (word_req && word_grant) begin
        fetch_wait_q <= 1'b1;
      end
      if (fetch_wait_q && word_rvalid) begin
        fetch_wait_q <= 1'b0;
        word_valid_q <= 1'b1;
      end
      if (fetch_needed && word_from_address) begin
        word_valid_q <= 1'b1;
      end
      if (word_valid_q && hash_word_ready) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_mac || take_check) begin
      hash_new_q <= take_mac;
      hash_entry_q <= take_mac ? mac_take_id : check_take_id;
      hash_addr_q <= take_mac ? entry_addr[mac_take_id] : entry_addr[check_take_id];
      hash_key_id_q <= take_mac ? entry_key[mac_take_id] : entry_key[check_take_id];
    end

    if (hash_start) begin
      fetch_index_q <= 4'd0;
      fed_count_q <= 4'd0;
    end
    if ((word_req && word_grant) || (fetch_needed && word_from_address)) begin
      fetch_index_q <= fetch_index_q + 4'd1;
    end
    if (word_valid_q && hash_word_ready) begin
      fed_count_q <= fed_count_q + 4'd1;
    end

    if (fetch_wait_q && word_rvalid) begin
      case (fetch_index_q[1:0])
        2'd1: word_q <= buffer_rdata[word_macro_q][63:0];
        2'd2: word_q <= buffer_rdata[word_macro_q][127:64];
        2'd3: word_q <= buffer_rdata[word_macro_q][191:128];
        default: word_q <= buffer_rdata[word_macro_q][255:192];
      endcase
    end
    if (fetch_needed && word_from_address) begin
      word_q <= {{(64 - ADDR_W){1'b0}}, hash_addr_q};
    end
  end

  // the fetch index has moved on by the time the word returns
  always_ff @(posedge clk) begin
    if (word_req && word_grant) begin
      word_macro_q <= word_macro;
    end
  end

  // tag stage: E_K2((1 << 127) | ((S' mod 2^63) << 64) | S), then compare or store


  assign tkey_req = (tag_state_q == TAG_KEY) & ~tkey_wait_q;
  assign tkey_addr = tag_key_id_q;

  always_comb begin
    tag_start = 1'b0;
    tag_key = key_rdata[0][255:128];
    tag_block = {1'b1, tag_hash_q};
    if (tag_state_q == TAG_LAST_KEY) begin
      tag_start = last_key_start;
      tag_key = last_key_cipher_key;
      tag_block = '0;
    end else if ((tag_state_q == TAG_KEY) && tkey_wait_q && tkey_rvalid) begin
      tag_start = 1'b1;
    end
  end

  // compare with or store the MAC in field 1 of macro 1
  assign tag_req = (tag_state_q == TAG_STORED) & ~stored_wait_q;
  assign tag_we = tag_new_q;
  assign tag_addr = {tag_entry_q, FIELD_AUX};
  assign tag_wdata = {192'b0, tag_result[63:0]};
  assign tag_match = (buffer_rdata[1][63:0] == tag_result[63:0]);

  always_comb begin
    check_done_valid = 1'b0;
    check_done_pass = 1'b0;
    check_done_status = STATUS_MAC_FAIL;
    mac_done_valid = 1'b0;
    if ((tag_state_q == TAG_STORED) && !tag_new_q && stored_wait_q && tag_rvalid) begin
      check_done_valid = 1'b1;
      if (!key_valid[tag_key_id_q]) begin
        check_done_status = STATUS_KEY_INVALID;
      end else if (tag_match) begin
        check_done_pass = 1'b1;
        check_done_status = STATUS_OK;
      end
    end
    if ((tag_state_q == TAG_STORED) && tag_new_q && tag_req && tag_grant) begin
      mac_done_valid = 1'b1;
    end
  end

  assign check_done_id = tag_entry_q;
  assign mac_done_id = tag_entry_q;

  assign last_key_grant = (tag_state_q == TAG_LAST_KEY);
  assign last_key_done = (tag_state_q == TAG_LAST_KEY) & tag_done;
  assign last_key = tag_last_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_state_q <= TAG_IDLE;
      tkey_wait_q <= 1'b0;
      stored_wait_q <= 1'b0;
    end else begin
      case (tag_state_q)
        TAG_IDLE: begin
          if (last_key_req) begin
            tag_state_q <= TAG_LAST_KEY;
          end else if (handoff) begin
            tag_state_q <= TAG_KEY;
          end
        end
        TAG_KEY: begin
          if (tkey_req && tkey_grant) begin
            tkey_wait_q <= 1'b1;
          end
          if (tag_start) begin
            tkey_wait_q <= 1'b0;
            tag_state_q <= TAG_RUN;
          end
        end
        TAG_RUN: begin
          if (tag_done) begin
            tag_state_q <= TAG_STORED;
          end
        end
        TAG_STORED: begin
          if (tag_req && tag_grant && !tag_we) begin
            stored_wait_q <= 1'b1;
          end
          if (check_done_valid || mac_done_valid) begin
            stored_wait_q <= 1'b0;
            tag_state_q <= TAG_IDLE;
          end
        end
        TAG_LAST_KEY: begin
          if (last_key_done) begin
            tag_state_q <= TAG_IDLE;
          end
        end
        default: begin
          tag_state_q <= TAG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      tag_new_q <= hash_new_q;
      tag_entry_q <= hash_entry_q;
      tag_key_id_q <= hash_key_id_q;
      tag_hash_q <= {second_hash_value[62:0], hash_value};
    end
  end

  // check that a key write runs alone
  always_ff @(posedge clk) begin
    if (rst_n && last_key_req && (tag_state_q == TAG_IDLE)) begin
      assert (hash_state_q == HASH_IDLE);
    end
  end

endmodule
