// Merge slice

module mrg_slice
  import mrg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // requests from the distributor
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [1:0]               req_op,
  input  logic [TAG_W-1:0]         req_tag,
  input  logic [ADDR_W-1:0]        req_addr,
  input  logic [KEY_W-1:0]         req_key,
  input  logic [255:0]             req_data,
  input  logic [31:0]              req_be,

  // responses
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [1:0]               rsp_kind,
  output logic [1:0]               rsp_status,
  output logic [TAG_W-1:0]         rsp_tag,
  output logic [255:0]             rsp_data,
  output logic                     rsp_last,
  output logic                     key_done,

  // channel link
  output logic                     link_rd_req_valid,
  input  logic                     link_rd_req_ready,
  output logic [ADDR_W-1:0]        link_rd_req_addr,
  output logic [ENTRY_W-1:0]       link_rd_req_id,
  input  logic                     link_rd_rsp_valid,
  output logic                     link_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]       link_rd_rsp_id,
  input  logic [255:0]             link_rd_rsp_data,
  input  logic [63:0]              link_rd_rsp_mac,
  input  logic                     link_rd_rsp_last,
  output logic                     link_wr_valid,
  input  logic                     link_wr_ready,
  output logic [ADDR_W-1:0]        link_wr_addr,
  output logic [255:0]             link_wr_data,
  output logic [63:0]              link_wr_mac,
  output logic                     link_wr_last,

  // hazard lookups
  output logic                     hz_ready,
  input  logic                     hz_rd_valid,
  input  logic [ADDR_W-1:0]        hz_rd_addr,
  input  logic [KEY_W-1:0]         hz_rd_key,
  input  logic [TAG_W-1:0]         hz_rd_tag,
  input  logic                     hz_wr_valid,
  input  logic [ADDR_W-1:0]        hz_wr_addr,
  input  logic                     hz_vic_valid,
  input  logic [ADDR_W-1:0]        hz_vic_addr,
  output logic                     hz_rd_reply_valid,
  output logic [1:0]               hz_rd_reply,
  output logic                     hz_wr_reply_valid,
  output logic [1:0]               hz_wr_reply,
  output logic                     hz_vic_reply_valid,
  output logic [1:0]               hz_vic_reply,

  // memory self test
  input  logic                     mbist_start,
  output logic                     mbist_done,
  output logic [3:0]               mbist_fail,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  localparam int BUFFER_CLIENTS = 8;
  localparam int MB_LINK_READ = 0;
  localparam int MB_LINE0 = 1;
  localparam int MB_LINE1 = 2;
  localparam int MB_MAC_WORD = 3;
  localparam int MB_MAC_TAG = 4;
  localparam int MB_KEY = 5;
  localparam int MB_RETURN = 6;
  localparam int MB_LINK_WRITE = 7;

  localparam int KT_LINE0 = 0;
  localparam int KT_LINE1 = 1;
  localparam int KT_HASH = 2;
  localparam int KT_TAG = 3;

  // tie off the chains, which the flow stitches
  assign scan_out = '0;

  // rst_n comes from the top's reset register for this slice and is used as it stands
  logic mbist_start_q;
  logic key_done_q;

  // take a self-test start only outside test mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start & ~test_mode;
    end
  end

  // nets

  // hazard table
  logic                             alloc_valid;
  logic                             alloc_keywrite;
  logic [ADDR_W-1:0]                alloc_addr;
  logic [KEY_W-1:0]                 alloc_key;
  logic [TAG_W-1:0]                 alloc_tag;
  logic [ENTRY_W-1:0]               alloc_id;
  logic                             free_any;
  logic                             free_two;
  logic [ENTRIES-1:0][ADDR_W-1:0]   entry_addr;
  logic [ENTRIES-1:0][KEY_W-1:0]    entry_key;
  logic [ENTRIES-1:0][TAG_W-1:0]    entry_tag;
  logic [ENTRIES-1:0][1:0]          entry_status;
  logic [ENTRIES-1:0][ENTRY_W-1:0]  entry_pred;
  logic [ENTRIES-1:0]               entry_chained;
  logic [ENTRIES-1:0]               read_vec;
  logic                             read_issue_valid;
  logic [ENTRY_W-1:0]               read_issue_id;
  logic [ENTRIES-1:0]               data_wait_vec;
  logic                             data_done_valid;
  logic [ENTRY_W-1:0]               data_done_id;
  logic [ENTRIES-1:0]               check_vec;
  logic                             check_take_valid;
  logic [ENTRY_W-1:0]               check_take_id;
  logic                             check_done_valid;
  logic [ENTRY_W-1:0]               check_done_id;
  logic                             check_done_pass;
  logic [1:0]                       check_done_status;
  logic [ENTRIES-1:0]               mac_vec;
  logic                             mac_take_valid;
  logic [ENTRY_W-1:0]               mac_take_id;
  logic                             mac_done_valid;
  logic [ENTRY_W-1:0]               mac_done_id;
  logic [1:0]                       line_want;
  logic [1:0]                       line_assign;
  logic [ENTRY_W-1:0]               line_assign_id;
  logic [1:0]                       line_merged_valid;
  logic [1:0][ENTRY_W-1:0]          line_merged_id;
  logic [1:0]                       line_taken_valid;
  logic [1:0][ENTRY_W-1:0]          line_taken_id;
  logic [1:0]                       line_encrypted_valid;
  logic [1:0][ENTRY_W-1:0]          line_encrypted_id;
  logic [ENTRIES-1:0]               write_vec;
  logic                             write_start_valid;
  logic [ENTRY_W-1:0]               write_start_id;
  logic                             write_accept_valid;
  logic [ENTRY_W-1:0]               write_accept_id;
  logic [ENTRIES-1:0]               completion_vec;
  logic                             completion_sent_valid;
  logic [ENTRY_W-1:0]               completion_sent_id;
  logic                             forward_free;
  logic [ENTRIES-1:0]               forward_pending_vec;
  logic                             forward_push;
  logic [ENTRY_W-1:0]               forward_entry;
  logic [TAG_W-1:0]                 forward_tag;
  logic                             keywrite_alone;
  logic [ENTRY_W-1:0]               keywrite_entry;
  logic                             keywrite_done;
  logic                             keywrite_ready;
  logic                             table_empty;
  logic                             intake_idle;
  logic                             beat1_pending;
  logic [ENTRY_W-1:0]               beat1_entry;

  // merge buffer
  logic [1:0]                               intake_we;
  logic [1:0][5:0]                          intake_addr;
  logic [1:0][255:0]                        intake_wdata;
  logic [BUFFER_CLIENTS-1:0]                buffer_req;
  logic [BUFFER_CLIENTS-1:0]                buffer_macro;
  logic [BUFFER_CLIENTS-1:0]                buffer_we;
  logic [BUFFER_CLIENTS-1:0][5:0]           buffer_addr;
  logic [BUFFER_CLIENTS-1:0][255:0]         buffer_wdata;
  logic [BUFFER_CLIENTS-1:0]                buffer_grant;
  logic [BUFFER_CLIENTS-1:0]                buffer_rvalid;
  logic [1:0][255:0]                        buffer_rdata;

  // key table
  logic [3:0]                               key_req;
  logic [3:0]                               key_table_b;
  logic [3:0][5:0]                          key_addr;
  logic [3:0]                               key_grant;
  logic [3:0]                               key_rvalid;
  logic [1:0][255:0]                        key_rdata;
  logic [63:0]                              key_valid;
  logic                                     last_key_req;
  logic                                     last_key_grant;
  logic                                     last_key_start;
  logic [127:0]                             last_key_cipher_key;
  logic                                     last_key_done;
  logic [127:0]                             last_key;

  // round unit
  logic [1:0]                               cipher_start;
  logic [1:0]                               cipher_decrypt;
  logic [1:0][127:0]                        cipher_key;
  logic [1:0][127:0]                        cipher_block;
  logic [1:0]                               cipher_idle;
  logic [1:0]                               cipher_done;
  logic [1:0][127:0]                        cipher_result;

  // hash unit and tag cipher
  logic                                     hash_start;
  logic [63:0]                              hash_key;
  logic                                     hash_word_valid;
  logic [63:0]                              hash_word;
  logic                                     hash_word_ready;
  logic                                     hash_idle;
  logic [63:0]                              hash_value;
  logic [63:0]                              second_hash_key;
  logic [63:0]                              second_hash_value;
  logic                                     tag_start;
  logic [127:0]                             tag_key;
  logic [127:0]                             tag_block;
  logic                                     tag_idle;
  logic                                     tag_done;
  logic [127:0]                             tag_result;
  logic [127:0]                             tag_last_key;

  // self test
  logic                                     mbist_hold;
  logic                                     mbist_clear;
  logic                                     mbist_active;
  logic                                     mbist_ce;
  logic                                     mbist_we;
  logic [5:0]                               mbist_addr;
  logic [255:0]                             mbist_wdata;

  // request intake

  mrg_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_key        (req_key),
    .req_data       (req_data),
    .req_be         (req_be),
    .free_any       (free_any),
    .free_two       (free_two),
    .alloc_id       (alloc_id),
    .alloc_valid    (alloc_valid),
    .alloc_keywrite (alloc_keywrite),
    .alloc_addr     (alloc_addr),
    .alloc_key      (alloc_key),
    .alloc_tag      (alloc_tag),
    .buffer_we      (intake_we),
    .buffer_addr    (intake_addr),
    .buffer_wdata   (intake_wdata),
    .keywrite_ready (keywrite_ready),
    .keywrite_done  (keywrite_done),
    .mbist_hold     (mbist_hold),
    .intake_idle    (intake_idle),
    .beat1_pending  (beat1_pending),
    .beat1_entry    (beat1_entry)
  );

  // hazard table

  mrg_hazard_table u_hazard_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hz_ready              (hz_ready),
    .hz_rd_valid           (hz_rd_valid),
    .hz_rd_addr            (hz_rd_addr),
    .hz_rd_key             (hz_rd_key),
    .hz_rd_tag             (hz_rd_tag),
    .hz_wr_valid           (hz_wr_valid),
    .hz_wr_addr            (hz_wr_addr),
    .hz_vic_valid          (hz_vic_valid),
    .hz_vic_addr           (hz_vic_addr),
    .hz_rd_reply_valid     (hz_rd_reply_valid),
    .hz_rd_reply           (hz_rd_reply),
    .hz_wr_reply_valid     (hz_wr_reply_valid),
    .hz_wr_reply           (hz_wr_reply),
    .hz_vic_reply_valid    (hz_vic_reply_valid),
    .hz_vic_reply          (hz_vic_reply),
    .alloc_valid           (alloc_valid),
    .alloc_keywrite        (alloc_keywrite),
    .alloc_addr            (alloc_addr),
    .alloc_key             (alloc_key),
    .alloc_tag             (alloc_tag),
    .alloc_id              (alloc_id),
    .free_any              (free_any),
    .free_two              (free_two),
    .entry_addr            (entry_addr),
    .entry_key             (entry_key),
    .entry_tag             (entry_tag),
    .entry_status          (entry_status),
    .entry_pred            (entry_pred),
    .entry_chained         (entry_chained),
    .read_vec              (read_vec),
    .read_issue_valid      (read_issue_valid),
    .read_issue_id         (read_issue_id),
    .data_wait_vec         (data_wait_vec),
    .data_done_valid       (data_done_valid),
    .data_done_id          (data_done_id),
    .check_vec             (check_vec),
    .check_take_valid      (check_take_valid),
    .check_take_id         (check_take_id),
    .check_done_valid      (check_done_valid),
    .check_done_id         (check_done_id),
    .check_done_pass       (check_done_pass),
    .check_done_status     (check_done_status),
    .mac_vec               (mac_vec),
    .mac_take_valid        (mac_take_valid),
    .mac_take_id           (mac_take_id),
    .mac_done_valid        (mac_done_valid),
    .mac_done_id           (mac_done_id),
    .beat1_pending         (beat1_pending),
    .beat1_entry           (beat1_entry),
    .line_want             (line_want),
    .line_assign           (line_assign),
    .line_assign_id        (line_assign_id),
    .line_merged_valid     (line_merged_valid),
    .line_merged_id        (line_merged_id),
    .line_taken_valid      (line_taken_valid),
    .line_taken_id         (line_taken_id),
    .line_encrypted_valid  (line_encrypted_valid),
    .line_encrypted_id     (line_encrypted_id),
    .write_vec             (write_vec),
    .write_start_valid     (write_start_valid),
    .write_start_id        (write_start_id),
    .write_accept_valid    (write_accept_valid),
    .write_accept_id       (write_accept_id),
    .completion_vec        (completion_vec),
    .completion_sent_valid (completion_sent_valid),
    .completion_sent_id    (completion_sent_id),
    .forward_free          (forward_free),
    .forward_pending_vec   (forward_pending_vec),
    .forward_push          (forward_push),
    .forward_entry         (forward_entry),
    .forward_tag           (forward_tag),
    .keywrite_alone        (keywrite_alone),
    .keywrite_entry        (keywrite_entry),
    .keywrite_done         (keywrite_done),
    .table_empty           (table_empty)
  );

  // merge buffer and key table

  mrg_merge_buffer #(
    .CLIENTS (BUFFER_CLIENTS),
    .INDEX_W (3)
  ) u_merge_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .intake_we     (intake_we),
    .intake_addr   (intake_addr),
    .intake_wdata  (intake_wdata),
    .client_req    (buffer_req),
    .client_macro  (buffer_macro),
    .client_we     (buffer_we),
    .client_addr   (buffer_addr),
    .client_wdata  (buffer_wdata),
    .client_grant  (buffer_grant),
    .client_rvalid (buffer_rvalid),
    .rdata_q       (buffer_rdata)
  );

  mrg_key_table u_key_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mbist_active        (mbist_active),
    .mbist_ce            (mbist_ce),
    .mbist_we            (mbist_we),
    .mbist_addr          (mbist_addr),
    .mbist_wdata         (mbist_wdata),
    .mbist_clear         (mbist_clear),
    .client_req          (key_req),
    .client_table_b      (key_table_b),
    .client_addr         (key_addr),
    .client_grant        (key_grant),
    .client_rvalid       (key_rvalid),
    .rdata_q             (key_rdata),
    .key_valid           (key_valid),
    .keywrite_ready      (keywrite_ready),
    .keywrite_alone      (keywrite_alone),
    .keywrite_entry      (keywrite_entry),
    .keywrite_key        (entry_key[keywrite_entry]),
    .keywrite_done       (keywrite_done),
    .buffer_req          (buffer_req[MB_KEY]),
    .buffer_macro        (buffer_macro[MB_KEY]),
    .buffer_addr         (buffer_addr[MB_KEY]),
    .buffer_grant        (buffer_grant[MB_KEY]),
    .buffer_rvalid       (buffer_rvalid[MB_KEY]),
    .buffer_rdata        (buffer_rdata),
    .last_key_req        (last_key_req),
    .last_key_grant      (last_key_grant),
    .last_key_start      (last_key_start),
    .last_key_cipher_key (last_key_cipher_key),
    .last_key_done       (last_key_done),
    .last_key            (last_key)
  );

  assign buffer_we[MB_KEY] = 1'b0;
  assign buffer_wdata[MB_KEY] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_done_q <= 1'b0;
    end else begin
      key_done_q <= keywrite_done;
    end
  end

  assign key_done = key_done_q;

  // channel link

  mrg_link_read u_link_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_rd_req_valid (link_rd_req_valid),
    .link_rd_req_ready (link_rd_req_ready),
    .link_rd_req_addr  (link_rd_req_addr),
    .link_rd_req_id    (link_rd_req_id),
    .link_rd_rsp_valid (link_rd_rsp_valid),
    .link_rd_rsp_ready (link_rd_rsp_ready),
    .link_rd_rsp_id    (link_rd_rsp_id),
    .link_rd_rsp_data  (link_rd_rsp_data),
    .link_rd_rsp_mac   (link_rd_rsp_mac),
    .link_rd_rsp_last  (link_rd_rsp_last),
    .read_vec          (read_vec),
    .entry_addr        (entry_addr),
    .read_issue_valid  (read_issue_valid),
    .read_issue_id     (read_issue_id),
    .data_wait_vec     (data_wait_vec),
    .data_done_valid   (data_done_valid),
    .data_done_id      (data_done_id),
    .buffer_req        (buffer_req[MB_LINK_READ]),
    .buffer_macro      (buffer_macro[MB_LINK_READ]),
    .buffer_addr       (buffer_addr[MB_LINK_READ]),
    .buffer_wdata      (buffer_wdata[MB_LINK_READ]),
    .buffer_grant      (buffer_grant[MB_LINK_READ])
  );

  assign buffer_we[MB_LINK_READ] = 1'b1;

  mrg_link_write u_link_write (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_addr       (link_wr_addr),
    .link_wr_data       (link_wr_data),
    .link_wr_mac        (link_wr_mac),
    .link_wr_last       (link_wr_last),
    .write_vec          (write_vec),
    .entry_addr         (entry_addr),
    .write_start_valid  (write_start_valid),
    .write_start_id     (write_start_id),
    .write_accept_valid (write_accept_valid),
    .write_accept_id    (write_accept_id),
    .buffer_req         (buffer_req[MB_LINK_WRITE]),
    .buffer_macro       (buffer_macro[MB_LINK_WRITE]),
    .buffer_addr        (buffer_addr[MB_LINK_WRITE]),
    .buffer_grant       (buffer_grant[MB_LINK_WRITE]),
    .buffer_rvalid      (buffer_rvalid[MB_LINK_WRITE]),
    .buffer_rdata       (buffer_rdata)
  );

  assign buffer_we[MB_LINK_WRITE] = 1'b0;
  assign buffer_wdata[MB_LINK_WRITE] = '0;

  // responses

  mrg_return_link u_return_link (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_kind              (rsp_kind),
    .rsp_status            (rsp_status),
    .rsp_tag               (rsp_tag),
    .rsp_data              (rsp_data),
    .rsp_last              (rsp_last),
    .completion_vec        (completion_vec),
    .entry_tag             (entry_tag),
    .entry_status          (entry_status),
    .completion_sent_valid (completion_sent_valid),
    .completion_sent_id    (completion_sent_id),
    .forward_push          (forward_push),
    .forward_entry         (forward_entry),
    .forward_tag           (forward_tag),
    .forward_free          (forward_free),
    .forward_pending_vec   (forward_pending_vec),
    .buffer_req            (buffer_req[MB_RETURN]),
    .buffer_macro          (buffer_macro[MB_RETURN]),
    .buffer_addr           (buffer_addr[MB_RETURN]),
    .buffer_grant          (buffer_grant[MB_RETURN]),
    .buffer_rvalid         (buffer_rvalid[MB_RETURN]),
    .buffer_rdata          (buffer_rdata)
  );

  assign buffer_we[MB_RETURN] = 1'b0;
  assign buffer_wdata[MB_RETURN] = '0;

  // line processors, one a round-unit slot

  for (genvar k = 0; k < 2; k++) begin : g_line
    localparam int BUFFER_PORT = (k == 0) ? MB_LINE0 : MB_LINE1;
    localparam int KEY_PORT = (k == 0) ? KT_LINE0 : KT_LINE1;

    logic [ENTRY_W-1:0] line_entry;

    mrg_line_proc u_line_proc (
      .clk             (clk),
      .rst_n           (rst_n),
      .want            (line_want[k]),
      .assign_valid    (line_assign[k]),
      .assign_id       (line_assign_id),
      .entry           (line_entry),
      .entry_addr      (entry_addr[line_entry]),
      .entry_key       (entry_key[line_entry]),
      .entry_chained   (entry_chained[line_entry]),
      .entry_pred      (entry_pred[line_entry]),
      .cipher_start    (cipher_start[k]),
      .cipher_decrypt  (cipher_decrypt[k]),
      .cipher_key      (cipher_key[k]),
      .cipher_block    (cipher_block[k]),
      .cipher_idle     (cipher_idle[k]),
      .cipher_done     (cipher_done[k]),
      .cipher_result   (cipher_result[k]),
      .buffer_req      (buffer_req[BUFFER_PORT]),
      .buffer_macro    (buffer_macro[BUFFER_PORT]),
      .buffer_we       (buffer_we[BUFFER_PORT]),
      .buffer_addr     (buffer_addr[BUFFER_PORT]),
      .buffer_wdata    (buffer_wdata[BUFFER_PORT]),
      .buffer_grant    (buffer_grant[BUFFER_PORT]),
      .buffer_rvalid   (buffer_rvalid[BUFFER_PORT]),
      .buffer_rdata    (buffer_rdata),
      .key_req         (key_req[KEY_PORT]),
      .key_table_b     (key_table_b[KEY_PORT]),
      .key_addr        (key_addr[KEY_PORT]),
      .key_grant       (key_grant[KEY_PORT]),
      .key_rvalid      (key_rvalid[KEY_PORT]),
      .key_rdata       (key_rdata),
      .merged_valid    (line_merged_valid[k]),
      .merged_id       (line_merged_id[k]),
      .taken_valid     (line_taken_valid[k]),
      .taken_id        (line_taken_id[k]),
      .encrypted_valid (line_encrypted_valid[k]),
      .encrypted_id    (line_encrypted_id[k])
    );
  end

  // round unit on its own clock gate
  logic round_enable;
  logic round_clk;

  assign round_enable = ~rst_n | (|cipher_start) | ~(&cipher_idle);

  mrg_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (round_enable),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  mrg_round_unit u_round_unit (
    .clk       (round_clk),
    .rst_n     (rst_n),
    .start     (cipher_start),
    .decrypt   (cipher_decrypt),
    .key       (cipher_key),
    .block_in  (cipher_block),
    .idle      (cipher_idle),
    .done      (cipher_done),
    .block_out (cipher_result)
  );

  // MAC checks and new MACs

  mrg_mac_ctrl u_mac_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .check_vec           (check_vec),
    .mac_vec             (mac_vec),
    .entry_addr          (entry_addr),
    .entry_key           (entry_key),
    .key_valid           (key_valid),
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
    .last_key_req        (last_key_req),
    .last_key_grant      (last_key_grant),
    .last_key_start      (last_key_start),
    .last_key_cipher_key (last_key_cipher_key),
    .last_key_done       (last_key_done),
    .last_key            (last_key),
    .hash_start          (hash_start),
    .hash_key            (hash_key),
    .hash_word_valid     (hash_word_valid),
    .hash_word           (hash_word),
    .hash_word_ready     (hash_word_ready),
    .hash_idle           (hash_idle),
    .hash_value          (hash_value),
    .second_hash_key     (second_hash_key),
    .second_hash_value   (second_hash_value),
    .tag_start           (tag_start),
    .tag_key             (tag_key),
    .tag_block           (tag_block),
    .tag_done            (tag_done),
    .tag_result          (tag_result),
    .tag_last_key        (tag_last_key),
    .word_req            (buffer_req[MB_MAC_WORD]),
    .word_macro          (buffer_macro[MB_MAC_WORD]),
    .word_addr           (buffer_addr[MB_MAC_WORD]),
    .word_grant          (buffer_grant[MB_MAC_WORD]),
    .word_rvalid         (buffer_rvalid[MB_MAC_WORD]),
    .tag_req             (buffer_req[MB_MAC_TAG]),
    .tag_we              (buffer_we[MB_MAC_TAG]),
    .tag_addr            (buffer_addr[MB_MAC_TAG]),
    .tag_wdata           (buffer_wdata[MB_MAC_TAG]),
    .tag_grant           (buffer_grant[MB_MAC_TAG]),
    .tag_rvalid          (buffer_rvalid[MB_MAC_TAG]),
    .buffer_rdata        (buffer_rdata),
    .hkey_req            (key_req[KT_HASH]),
    .hkey_addr           (key_addr[KT_HASH]),
    .hkey_grant          (key_grant[KT_HASH]),
    .hkey_rvalid         (key_rvalid[KT_HASH]),
    .tkey_req            (key_req[KT_TAG]),
    .tkey_addr           (key_addr[KT_TAG]),
    .tkey_grant          (key_grant[KT_TAG]),
    .tkey_rvalid         (key_rvalid[KT_TAG]),
    .key_rdata           (key_rdata)
  );

  assign buffer_we[MB_MAC_WORD] = 1'b0;
  assign buffer_wdata[MB_MAC_WORD] = '0;
  assign buffer_macro[MB_MAC_TAG] = 1'b1;
  assign key_table_b[KT_HASH] = 1'b1;
  assign key_table_b[KT_TAG] = 1'b0;

  // hash unit and tag cipher on their own clock gates
  logic hash_enable;
  logic hash_clk;
  logic tag_enable;
  logic tag_clk;

  assign hash_enable = ~rst_n | hash_start | hash_word_valid | ~hash_idle;
  assign tag_enable = ~rst_n | tag_start | ~tag_idle;

  mrg_clock_gate u_hash_gate (
    .clk     (clk),
    .enable  (hash_enable),
    .scan_en (scan_en),
    .gclk    (hash_clk)
  );

  mrg_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_enable),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  mrg_ghash64 u_hash (
    .clk        (hash_clk),
    .rst_n      (rst_n),
    .start      (hash_start),
    .h          (hash_key),
    .word_valid (hash_word_valid),
    .word       (hash_word),
    .word_ready (hash_word_ready),
    .idle       (hash_idle),
    .hash       (hash_value)
  );

  // The second unit takes the same start and words as the first, so the two
  // stay in step and only the first one's ready and idle are used.
  mrg_ghash64 u_second_hash (
    .clk        (hash_clk),
    .rst_n      (rst_n),
    .start      (hash_start),
    .h          (second_hash_key),
    .word_valid (hash_word_valid),
    .word       (hash_word),
    .word_ready (),
    .idle       (),
    .hash       (second_hash_value)
  );

  mrg_tag_cipher u_tag_cipher (
    .clk       (tag_clk),
    .rst_n     (rst_n),
    .start     (tag_start),
    .key       (tag_key),
    .block_in  (tag_block),
    .idle      (tag_idle),
    .done      (tag_done),
    .block_out (tag_result),
    .last_key  (tag_last_key)
  );

  // memory self test

  mrg_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (mbist_start_q),
    .slice_idle (table_empty & intake_idle),
    .hold       (mbist_hold),
    .clear_keys (mbist_clear),
    .active     (mbist_active),
    .ce         (mbist_ce),
    .we         (mbist_we),
    .addr       (mbist_addr),
    .wdata      (mbist_wdata),
    .rdata      ({key_rdata[1], key_rdata[0], buffer_rdata[1], buffer_rdata[0]}),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

endmodule
