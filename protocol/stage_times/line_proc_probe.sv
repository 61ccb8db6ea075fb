// Line processor probe

module line_proc_probe
  import mrg_pkg::*;
#(
  parameter int TAG_GAP = 36,
  parameter int MACRO0_WAIT = 5,
  parameter int MACRO1_WAIT = 6,
  parameter int KEY_WAIT = 2
) (
  input  logic clk,
  input  logic env_assign,
  input  logic env_chained,
  input  logic env_grant,
  input  logic env_key_grant,
  input  logic env_start_other,
  input  logic env_intake,
  output logic probe_want,
  output logic probe_assign,
  output logic probe_encrypted
);

  // reset in the first cycle
  logic init_q = 1'b1;
  logic rst_n;

  always_ff @(posedge clk) init_q <= 1'b0;
  assign rst_n = ~init_q;

  logic                want;
  logic                assign_valid;
  logic [ENTRY_W-1:0]  entry;
  logic                cipher_start;
  logic                cipher_decrypt;
  logic [127:0]        cipher_key;
  logic [127:0]        cipher_block;
  logic [1:0]          cipher_idle;
  logic [1:0]          cipher_done;
  logic [1:0][127:0]   cipher_result;
  logic                buffer_req;
  logic                buffer_macro;
  logic                buffer_we;
  logic [5:0]          buffer_addr;
  logic [255:0]        buffer_wdata;
  logic                buffer_grant;
  logic                buffer_rvalid;
  logic                key_req;
  logic                key_table_b;
  logic [5:0]          key_addr;
  logic                key_grant;
  logic                key_rvalid;
  logic                merged_valid;
  logic [ENTRY_W-1:0]  merged_id;
  logic                taken_valid;
  logic [ENTRY_W-1:0]  taken_id;
  logic                encrypted_valid;
  logic [ENTRY_W-1:0]  encrypted_id;

  assign assign_valid = rst_n & want & env_assign;

  mrg_line_proc u_line_proc (
    .clk             (clk),
    .rst_n           (rst_n),
    .want            (want),
    .assign_valid    (assign_valid),
    .assign_id       (ENTRY_W'(3)),
    .entry           (entry),
    .entry_addr      ('0),
    .entry_key       ('0),
    .entry_chained   (env_chained),
    .entry_pred      (ENTRY_W'(2)),
    .cipher_start    (cipher_start),
    .cipher_decrypt  (cipher_decrypt),
    .cipher_key      (cipher_key),
    .cipher_block    (cipher_block),
    .cipher_idle     (cipher_idle[0]),
    .cipher_done     (cipher_done[0]),
    .cipher_result   (cipher_result[0]),
    .buffer_req      (buffer_req),
    .buffer_macro    (buffer_macro),
    .buffer_we       (buffer_we),
    .buffer_addr     (buffer_addr),
    .buffer_wdata    (buffer_wdata),
    .buffer_grant    (buffer_grant),
    .buffer_rvalid   (buffer_rvalid),
    .buffer_rdata    ('0),
    .key_req         (key_req),
    .key_table_b     (key_table_b),
    .key_addr        (key_addr),
    .key_grant       (key_grant),
    .key_rvalid      (key_rvalid),
    .key_rdata       ('0),
    .merged_valid    (merged_valid),
    .merged_id       (merged_id),
    .taken_valid     (taken_valid),
    .taken_id        (taken_id),
    .encrypted_valid (encrypted_valid),
    .encrypted_id    (encrypted_id)
  );

  // Round unit with the slice's gate condition as its enable. Slot 1
  // belongs to the other line processor and may start in any cycle.
  logic [1:0] cipher_start_both;
  logic       round_enable;

  assign cipher_start_both = {env_start_other, cipher_start};
  assign round_enable = ~rst_n | (|cipher_start_both) | ~(&cipher_idle);

  mrg_round_unit u_round (
    .clk       (clk),
    .gate_en   (round_enable),
    .rst_n     (rst_n),
    .start     (cipher_start_both),
    .decrypt   ({1'b0, cipher_decrypt}),
    .key       ({128'd0, cipher_key}),
    .block_in  ({128'd0, cipher_block}),
    .idle      (cipher_idle),
    .done      (cipher_done),
    .block_out (cipher_result)
  );

  // Merge-buffer arbiter. A held request is granted at the latest after
  // MACRO0_WAIT other grants on macro 0 and MACRO1_WAIT on macro 1, where
  // the last one on macro 1 is the tag stage's. The tag stage asks once a
  // hash job, so it is allowed again only TAG_GAP cycles after it went
  // ahead. An intake cycle takes the port and is no grant to a client.
  logic [3:0] wait_q;
  logic       wait_macro_q;
  logic       waiting_q;
  logic [5:0] tag_since_q;
  logic       same_wait;
  logic [3:0] wait_now;
  logic [3:0] wait_limit;
  logic       tag_ready;

  assign same_wait = waiting_q & (wait_macro_q == buffer_macro);
  assign wait_now = same_wait ? wait_q : 4'd0;
  assign tag_ready = (tag_since_q >= 6'(TAG_GAP));
  assign wait_limit = buffer_macro ? (tag_ready ? 4'(MACRO1_WAIT) : 4'(MACRO1_WAIT - 1)) : 4'(MACRO0_WAIT);
  assign buffer_grant = buffer_req & ~env_intake & (env_grant | (wait_now >= wait_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      wait_q <= '0;
      wait_macro_q <= 1'b0;
      tag_since_q <= 6'(TAG_GAP);
    end else begin
      waiting_q <= buffer_req & ~buffer_grant;
      wait_macro_q <= buffer_req ? buffer_macro : 1'b0;
      wait_q <= (buffer_req & ~buffer_grant) ? (env_intake ? wait_now : wait_now + 4'd1) : 4'd0;
      if (buffer_grant && buffer_macro && wait_now == 4'(MACRO1_WAIT)) begin
        tag_since_q <= 6'd0;
      end else if (tag_since_q < 6'(TAG_GAP)) begin
        tag_since_q <= tag_since_q + 6'd1;
      end
    end
  end

  // read data two cycles after the grant
  logic [1:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[0], buffer_grant & ~buffer_we};
    end
  end
  assign buffer_rvalid = read_q[1];

  // key table, granted after at most KEY_WAIT other grants
  logic [1:0] key_wait_q;
  logic [1:0] key_read_q;

  assign key_grant = key_req & (env_key_grant | (key_wait_q >= 2'(KEY_WAIT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_wait_q <= '0;
      key_read_q <= '0;
    end else begin
      key_wait_q <= (key_req & ~key_grant) ? key_wait_q + 2'd1 : 2'd0;
      key_read_q <= {key_read_q[0], key_grant};
    end
  end
  assign key_rvalid = key_read_q[1];

  // hide the reset cycle, in which registers without a reset value show
  assign probe_want = rst_n & want;
  assign probe_assign = assign_valid;
  assign probe_encrypted = rst_n & encrypted_valid;

endmodule
