// Merge block top level

module mrg_top
  import mrg_pkg::*;
(
  // core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // fabric request
  input  logic                fab_req_valid,
  output logic                fab_req_ready,
  input  logic [1:0]          fab_req_op,
  input  logic [TAG_W-1:0]    fab_req_tag,
  input  logic [ADDR_W-1:0]   fab_req_addr,
  input  logic [KEY_W-1:0]    fab_req_key,
  input  logic [255:0]        fab_req_data,
  input  logic [31:0]         fab_req_be,

  // fabric response
  output logic                fab_rsp_valid,
  input  logic                fab_rsp_ready,
  output logic [1:0]          fab_rsp_kind,
  output logic [1:0]          fab_rsp_status,
  output logic [TAG_W-1:0]    fab_rsp_tag,
  output logic [2:0]          fab_rsp_chan,
  output logic [255:0]        fab_rsp_data,
  output logic                fab_rsp_last,

  // channel 0 link
  output logic                ch0_rd_req_valid,
  input  logic                ch0_rd_req_ready,
  output logic [ADDR_W-1:0]   ch0_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch0_rd_req_id,
  input  logic                ch0_rd_rsp_valid,
  output logic                ch0_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch0_rd_rsp_id,
  input  logic [255:0]        ch0_rd_rsp_data,
  input  logic [63:0]         ch0_rd_rsp_mac,
  input  logic                ch0_rd_rsp_last,
  output logic                ch0_wr_valid,
  input  logic                ch0_wr_ready,
  output logic [ADDR_W-1:0]   ch0_wr_addr,
  output logic [255:0]        ch0_wr_data,
  output logic [63:0]         ch0_wr_mac,
  output logic                ch0_wr_last,

  // channel 0 hazard lookups
  output logic                hz0_ready,
  input  logic                hz0_rd_valid,
  input  logic [ADDR_W-1:0]   hz0_rd_addr,
  input  logic [KEY_W-1:0]    hz0_rd_key,
  input  logic [TAG_W-1:0]    hz0_rd_tag,
  input  logic                hz0_wr_valid,
  input  logic [ADDR_W-1:0]   hz0_wr_addr,
  input  logic                hz0_vic_valid,
  input  logic [ADDR_W-1:0]   hz0_vic_addr,
  output logic                hz0_rd_reply_valid,
  output logic [1:0]          hz0_rd_reply,
  output logic                hz0_wr_reply_valid,
  output logic [1:0]          hz0_wr_reply,
  output logic                hz0_vic_reply_valid,
  output logic [1:0]          hz0_vic_reply,

  // channel 1 link
  output logic                ch1_rd_req_valid,
  input  logic                ch1_rd_req_ready,
  output logic [ADDR_W-1:0]   ch1_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch1_rd_req_id,
  input  logic                ch1_rd_rsp_valid,
  output logic                ch1_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch1_rd_rsp_id,
  input  logic [255:0]        ch1_rd_rsp_data,
  input  logic [63:0]         ch1_rd_rsp_mac,
  input  logic                ch1_rd_rsp_last,
  output logic                ch1_wr_valid,
  input  logic                ch1_wr_ready,
  output logic [ADDR_W-1:0]   ch1_wr_addr,
  output logic [255:0]        ch1_wr_data,
  output logic [63:0]         ch1_wr_mac,
  output logic                ch1_wr_last,

  // channel 1 hazard lookups
  output logic                hz1_ready,
  input  logic                hz1_rd_valid,
  input  logic [ADDR_W-1:0]   hz1_rd_addr,
  input  logic [KEY_W-1:0]    hz1_rd_key,
  input  logic [TAG_W-1:0]    hz1_rd_tag,
  input  logic                hz1_wr_valid,
  input  logic [ADDR_W-1:0]   hz1_wr_addr,
  input  logic                hz1_vic_valid,
  input  logic [ADDR_W-1:0]   hz1_vic_addr,
  output logic                hz1_rd_reply_valid,
  output logic [1:0]          hz1_rd_reply,
  output logic                hz1_wr_reply_valid,
  output logic [1:0]          hz1_wr_reply,
  output logic                hz1_vic_reply_valid,
  output logic [1:0]          hz1_vic_reply,

  // channel 2 link
  output logic                ch2_rd_req_valid,
  input  logic                ch2_rd_req_ready,
  output logic [ADDR_W-1:0]   ch2_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch2_rd_req_id,
  input  logic                ch2_rd_rsp_valid,
  output logic                ch2_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch2_rd_rsp_id,
  input  logic [255:0]        ch2_rd_rsp_data,
  input  logic [63:0]         ch2_rd_rsp_mac,
  input  logic                ch2_rd_rsp_last,
  output logic                ch2_wr_valid,
  input  logic                ch2_wr_ready,
  output logic [ADDR_W-1:0]   ch2_wr_addr,
  output logic [255:0]        ch2_wr_data,
  output logic [63:0]         ch2_wr_mac,
  output logic                ch2_wr_last,

  // channel 2 hazard lookups
  output logic                hz2_ready,
  input  logic                hz2_rd_valid,
  input  logic [ADDR_W-1:0]   hz2_rd_addr,
  input  logic [KEY_W-1:0]    hz2_rd_key,
  input  logic [TAG_W-1:0]    hz2_rd_tag,
  input  logic                hz2_wr_valid,
  input  logic [ADDR_W-1:0]   hz2_wr_addr,
  input  logic                hz2_vic_valid,
  input  logic [ADDR_W-1:0]   hz2_vic_addr,
  output logic                hz2_rd_reply_valid,
  output logic [1:0]          hz2_rd_reply,
  output logic                hz2_wr_reply_valid,
  output logic [1:0]          hz2_wr_reply,
  output logic                hz2_vic_reply_valid,
  output logic [1:0]          hz2_vic_reply,

  // channel 3 link
  output logic                ch3_rd_req_valid,
  input  logic                ch3_rd_req_ready,
  output logic [ADDR_W-1:0]   ch3_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch3_rd_req_id,
  input  logic                ch3_rd_rsp_valid,
  output logic                ch3_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch3_rd_rsp_id,
  input  logic [255:0]        ch3_rd_rsp_data,
  input  logic [63:0]         ch3_rd_rsp_mac,
  input  logic                ch3_rd_rsp_last,
  output logic                ch3_wr_valid,
  input  logic                ch3_wr_ready,
  output logic [ADDR_W-1:0]   ch3_wr_addr,
  output logic [255:0]        ch3_wr_data,
  output logic [63:0]         ch3_wr_mac,
  output logic                ch3_wr_last,

  // channel 3 hazard lookups
  output logic                hz3_ready,
  input  logic                hz3_rd_valid,
  input  logic [ADDR_W-1:0]   hz3_rd_addr,
  input  logic [KEY_W-1:0]    hz3_rd_key,
  input  logic [TAG_W-1:0]    hz3_rd_tag,
  input  logic                hz3_wr_valid,
  input  logic [ADDR_W-1:0]   hz3_wr_addr,
  input  logic                hz3_vic_valid,
  input  logic [ADDR_W-1:0]   hz3_vic_addr,
  output logic                hz3_rd_reply_valid,
  output logic [1:0]          hz3_rd_reply,
  output logic                hz3_wr_reply_valid,
  output logic [1:0]          hz3_wr_reply,
  output logic                hz3_vic_reply_valid,
  output logic [1:0]          hz3_vic_reply,

  // channel 4 link
  output logic                ch4_rd_req_valid,
  input  logic                ch4_rd_req_ready,
  output logic [ADDR_W-1:0]   ch4_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch4_rd_req_id,
  input  logic                ch4_rd_rsp_valid,
  output logic                ch4_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch4_rd_rsp_id,
  input  logic [255:0]        ch4_rd_rsp_data,
  input  logic [63:0]         ch4_rd_rsp_mac,
  input  logic                ch4_rd_rsp_last,
  output logic                ch4_wr_valid,
  input  logic                ch4_wr_ready,
  output logic [ADDR_W-1:0]   ch4_wr_addr,
  output logic [255:0]        ch4_wr_data,
  output logic [63:0]         ch4_wr_mac,
  output logic                ch4_wr_last,

  // channel 4 hazard lookups
  output logic                hz4_ready,
  input  logic                hz4_rd_valid,
  input  logic [ADDR_W-1:0]   hz4_rd_addr,
  input  logic [KEY_W-1:0]    hz4_rd_key,
  input  logic [TAG_W-1:0]    hz4_rd_tag,
  input  logic                hz4_wr_valid,
  input  logic [ADDR_W-1:0]   hz4_wr_addr,
  input  logic                hz4_vic_valid,
  input  logic [ADDR_W-1:0]   hz4_vic_addr,
  output logic                hz4_rd_reply_valid,
  output logic [1:0]          hz4_rd_reply,
  output logic                hz4_wr_reply_valid,
  output logic [1:0]          hz4_wr_reply,
  output logic                hz4_vic_reply_valid,
  output logic [1:0]          hz4_vic_reply,

  // channel 5 link
  output logic                ch5_rd_req_valid,
  input  logic                ch5_rd_req_ready,
  output logic [ADDR_W-1:0]   ch5_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch5_rd_req_id,
  input  logic                ch5_rd_rsp_valid,
  output logic                ch5_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch5_rd_rsp_id,
  input  logic [255:0]        ch5_rd_rsp_data,
  input  logic [63:0]         ch5_rd_rsp_mac,
  input  logic                ch5_rd_rsp_last,
  output logic                ch5_wr_valid,
  input  logic                ch5_wr_ready,
  output logic [ADDR_W-1:0]   ch5_wr_addr,
  output logic [255:0]        ch5_wr_data,
  output logic [63:0]         ch5_wr_mac,
  output logic                ch5_wr_last,

  // channel 5 hazard lookups
  output logic                hz5_ready,
  input  logic                hz5_rd_valid,
  input  logic [ADDR_W-1:0]   hz5_rd_addr,
  input  logic [KEY_W-1:0]    hz5_rd_key,
  input  logic [TAG_W-1:0]    hz5_rd_tag,
  input  logic                hz5_wr_valid,
  input  logic [ADDR_W-1:0]   hz5_wr_addr,
  input  logic                hz5_vic_valid,
  input  logic [ADDR_W-1:0]   hz5_vic_addr,
  output logic                hz5_rd_reply_valid,
  output logic [1:0]          hz5_rd_reply,
  output logic                hz5_wr_reply_valid,
  output logic [1:0]          hz5_wr_reply,
  output logic                hz5_vic_reply_valid,
  output logic [1:0]          hz5_vic_reply,

  // channel 6 link
  output logic                ch6_rd_req_valid,
  input  logic                ch6_rd_req_ready,
  output logic [ADDR_W-1:0]   ch6_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch6_rd_req_id,
  input  logic                ch6_rd_rsp_valid,
  output logic                ch6_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch6_rd_rsp_id,
  input  logic [255:0]        ch6_rd_rsp_data,
  input  logic [63:0]         ch6_rd_rsp_mac,
  input  logic                ch6_rd_rsp_last,
  output logic                ch6_wr_valid,
  input  logic                ch6_wr_ready,
  output logic [ADDR_W-1:0]   ch6_wr_addr,
  output logic [255:0]        ch6_wr_data,
  output logic [63:0]         ch6_wr_mac,
  output logic                ch6_wr_last,

  // channel 6 hazard lookups
  output logic                hz6_ready,
  input  logic                hz6_rd_valid,
  input  logic [ADDR_W-1:0]   hz6_rd_addr,
  input  logic [KEY_W-1:0]    hz6_rd_key,
  input  logic [TAG_W-1:0]    hz6_rd_tag,
  input  logic                hz6_wr_valid,
  input  logic [ADDR_W-1:0]   hz6_wr_addr,
  input  logic                hz6_vic_valid,
  input  logic [ADDR_W-1:0]   hz6_vic_addr,
  output logic                hz6_rd_reply_valid,
  output logic [1:0]          hz6_rd_reply,
  output logic                hz6_wr_reply_valid,
  output logic [1:0]          hz6_wr_reply,
  output logic                hz6_vic_reply_valid,
  output logic [1:0]          hz6_vic_reply,

  // channel 7 link
  output logic                ch7_rd_req_valid,
  input  logic                ch7_rd_req_ready,
  output logic [ADDR_W-1:0]   ch7_rd_req_addr,
  output logic [ENTRY_W-1:0]  ch7_rd_req_id,
  input  logic                ch7_rd_rsp_valid,
  output logic                ch7_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]  ch7_rd_rsp_id,
  input  logic [255:0]        ch7_rd_rsp_data,
  input  logic [63:0]         ch7_rd_rsp_mac,
  input  logic                ch7_rd_rsp_last,
  output logic                ch7_wr_valid,
  input  logic                ch7_wr_ready,
  output logic [ADDR_W-1:0]   ch7_wr_addr,
  output logic [255:0]        ch7_wr_data,
  output logic [63:0]         ch7_wr_mac,
  output logic                ch7_wr_last,

  // channel 7 hazard lookups
  output logic                hz7_ready,
  input  logic                hz7_rd_valid,
  input  logic [ADDR_W-1:0]   hz7_rd_addr,
  input  logic [KEY_W-1:0]    hz7_rd_key,
  input  logic [TAG_W-1:0]    hz7_rd_tag,
  input  logic                hz7_wr_valid,
  input  logic [ADDR_W-1:0]   hz7_wr_addr,
  input  logic                hz7_vic_valid,
  input  logic [ADDR_W-1:0]   hz7_vic_addr,
  output logic                hz7_rd_reply_valid,
  output logic [1:0]          hz7_rd_reply,
  output logic                hz7_wr_reply_valid,
  output logic [1:0]          hz7_wr_reply,
  output logic                hz7_vic_reply_valid,
  output logic [1:0]          hz7_vic_reply,

  // test access port
  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  input  logic                trst_n,
  output logic                tdo,

  // scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic                         top_rst_n;
  logic [7:0]                   slice_rst_n;

  // fabric port to the distributor
  logic                         fabric_req_valid;
  logic                         fabric_req_ready;
  logic [1:0]                   fabric_req_op;
  logic [TAG_W-1:0]             fabric_req_tag;
  logic [ADDR_W-1:0]            fabric_req_addr;
  logic [KEY_W-1:0]             fabric_req_key;
  logic [255:0]                 fabric_req_data;
  logic [31:0]                  fabric_req_be;

  // configuration hand-off
  logic                         keywrite_start;
  logic [TAG_W-1:0]             keywrite_tag;
  logic                         keywrite_busy;
  logic                         badop_valid;
  logic                         badop_ready;
  logic [TAG_W-1:0]             badop_tag;
  logic [7:0]                   key_done;
  logic                         top_done_valid;
  logic                         top_done_ready;
  logic [1:0]                   top_done_status;
  logic [TAG_W-1:0]             top_done_tag;

  // request buses along the spine
  logic [7:0]                   slice_req_valid;
  logic [7:0]                   slice_req_ready;
  logic [1:0]                   west_req_op;
  logic [TAG_W-1:0]             west_req_tag;
  logic [ADDR_W-1:0]            west_req_addr;
  logic [KEY_W-1:0]             west_req_key;
  logic [255:0]                 west_req_data;
  logic [31:0]                  west_req_be;
  logic [1:0]                   east_req_op;
  logic [TAG_W-1:0]             east_req_tag;
  logic [ADDR_W-1:0]            east_req_addr;
  logic [KEY_W-1:0]             east_req_key;
  logic [255:0]                 east_req_data;
  logic [31:0]                  east_req_be;

  // slice responses
  logic [7:0]                   slice_rsp_valid;
  logic [7:0]                   slice_rsp_ready;
  logic [7:0][1:0]              slice_rsp_kind;
  logic [7:0][1:0]              slice_rsp_status;
  logic [7:0][TAG_W-1:0]        slice_rsp_tag;
  logic [7:0][255:0]            slice_rsp_data;
  logic [7:0]                   slice_rsp_last;

  // return arbiter to the fabric port
  logic                         return_valid;
  logic                         return_ready;
  logic [1:0]                   return_kind;
  logic [1:0]                   return_status;
  logic [TAG_W-1:0]             return_tag;
  logic [2:0]                   return_chan;
  logic [255:0]                 return_data;
  logic                         return_last;

  // MBIST
  logic                         mbist_request;
  logic                         mbist_acknowledge;
  logic                         mbist_start;
  logic [7:0]                   mbist_done;
  logic [31:0]                  mbist_fail;
  logic [7:0]                   mbist_done_tck;
  logic [31:0]                  mbist_fail_tck;

  // scan between the slices of a pair
  logic [3:0][SLICE_CHAINS-1:0] lockup_d;
  logic [3:0][SLICE_CHAINS-1:0] lockup_q;

  // core reset
  mrg_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .top_rst_n   (top_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // fabric ports
  mrg_fabric_if u_fabric_if (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (fab_req_op),
    .fab_req_tag    (fab_req_tag),
    .fab_req_addr   (fab_req_addr),
    .fab_req_key    (fab_req_key),
    .fab_req_data   (fab_req_data),
    .fab_req_be     (fab_req_be),
    .req_valid      (fabric_req_valid),
    .req_ready      (fabric_req_ready),
    .req_op         (fabric_req_op),
    .req_tag        (fabric_req_tag),
    .req_addr       (fabric_req_addr),
    .req_key        (fabric_req_key),
    .req_data       (fabric_req_data),
    .req_be         (fabric_req_be),
    .rsp_valid      (return_valid),
    .rsp_ready      (return_ready),
    .rsp_kind       (return_kind),
    .rsp_status     (return_status),
    .rsp_tag        (return_tag),
    .rsp_chan       (return_chan),
    .rsp_data       (return_data),
    .rsp_last       (return_last),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_chan   (fab_rsp_chan),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last)
  );

  // request distribution
  mrg_distributor u_distributor (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .in_valid        (fabric_req_valid),
    .in_ready        (fabric_req_ready),
    .in_op           (fabric_req_op),
    .in_tag          (fabric_req_tag),
    .in_addr         (fabric_req_addr),
    .in_key          (fabric_req_key),
    .in_data         (fabric_req_data),
    .in_be           (fabric_req_be),
    .keywrite_start  (keywrite_start),
    .keywrite_tag    (keywrite_tag),
    .keywrite_busy   (keywrite_busy),
    .badop_valid     (badop_valid),
    .badop_ready     (badop_ready),
    .badop_tag       (badop_tag),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .west_req_op     (west_req_op),
    .west_req_tag    (west_req_tag),
    .west_req_addr   (west_req_addr),
    .west_req_key    (west_req_key),
    .west_req_data   (west_req_data),
    .west_req_be     (west_req_be),
    .east_req_op     (east_req_op),
    .east_req_tag    (east_req_tag),
    .east_req_addr   (east_req_addr),
    .east_req_key    (east_req_key),
    .east_req_data   (east_req_data),
    .east_req_be     (east_req_be)
  );

  // key write answers and bad ops
  mrg_config_decoder u_config_decoder (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .keywrite_start (keywrite_start),
    .keywrite_tag   (keywrite_tag),
    .keywrite_busy  (keywrite_busy),
    .badop_valid    (badop_valid),
    .badop_ready    (badop_ready),
    .badop_tag      (badop_tag),
    .key_done       (key_done),
    .done_valid     (top_done_valid),
    .done_ready     (top_done_ready),
    .done_status    (top_done_status),
    .done_tag       (top_done_tag)
  );

  // responses
  mrg_return_arbiter u_return_arbiter (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_ready  (slice_rsp_ready),
    .slice_rsp_kind   (slice_rsp_kind),
    .slice_rsp_status (slice_rsp_status),
    .slice_rsp_tag    (slice_rsp_tag),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_last   (slice_rsp_last),
    .top_valid        (top_done_valid),
    .top_ready        (top_done_ready),
    .top_status       (top_done_status),
    .top_tag          (top_done_tag),
    .out_valid        (return_valid),
    .out_ready        (return_ready),
    .out_kind         (return_kind),
    .out_status       (return_status),
    .out_tag          (return_tag),
    .out_chan         (return_chan),
    .out_data         (return_data),
    .out_last         (return_last)
  );

  // slice 0
  mrg_slice u_slice_0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .req_valid          (slice_req_valid[0]),
    .req_ready          (slice_req_ready[0]),
    .req_op             (west_req_op),
    .req_tag            (west_req_tag),
    .req_addr           (west_req_addr),
    .req_key            (west_req_key),
    .req_data           (west_req_data),
    .req_be             (west_req_be),
    .rsp_valid          (slice_rsp_valid[0]),
    .rsp_ready          (slice_rsp_ready[0]),
    .rsp_kind           (slice_rsp_kind[0]),
    .rsp_status         (slice_rsp_status[0]),
    .rsp_tag            (slice_rsp_tag[0]),
    .rsp_data           (slice_rsp_data[0]),
    .rsp_last           (slice_rsp_last[0]),
    .key_done           (key_done[0]),
    .link_rd_req_valid  (ch0_rd_req_valid),
    .link_rd_req_ready  (ch0_rd_req_ready),
    .link_rd_req_addr   (ch0_rd_req_addr),
    .link_rd_req_id     (ch0_rd_req_id),
    .link_rd_rsp_valid  (ch0_rd_rsp_valid),
    .link_rd_rsp_ready  (ch0_rd_rsp_ready),
    .link_rd_rsp_id     (ch0_rd_rsp_id),
    .link_rd_rsp_data   (ch0_rd_rsp_data),
    .link_rd_rsp_mac    (ch0_rd_rsp_mac),
    .link_rd_rsp_last   (ch0_rd_rsp_last),
    .link_wr_valid      (ch0_wr_valid),
    .link_wr_ready      (ch0_wr_ready),
    .link_wr_addr       (ch0_wr_addr),
    .link_wr_data       (ch0_wr_data),
    .link_wr_mac        (ch0_wr_mac),
    .link_wr_last       (ch0_wr_last),
    .hz_ready           (hz0_ready),
    .hz_rd_valid        (hz0_rd_valid),
    .hz_rd_addr         (hz0_rd_addr),
    .hz_rd_key          (hz0_rd_key),
    .hz_rd_tag          (hz0_rd_tag),
    .hz_wr_valid        (hz0_wr_valid),
    .hz_wr_addr         (hz0_wr_addr),
    .hz_vic_valid       (hz0_vic_valid),
    .hz_vic_addr        (hz0_vic_addr),
    .hz_rd_reply_valid  (hz0_rd_reply_valid),
    .hz_rd_reply        (hz0_rd_reply),
    .hz_wr_reply_valid  (hz0_wr_reply_valid),
    .hz_wr_reply        (hz0_wr_reply),
    .hz_vic_reply_valid (hz0_vic_reply_valid),
    .hz_vic_reply       (hz0_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[0]),
    .mbist_fail         (mbist_fail[3:0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (lockup_d[0])
  );

  // slice 1
  mrg_slice u_slice_1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .req_valid          (slice_req_valid[1]),
    .req_ready          (slice_req_ready[1]),
    .req_op             (west_req_op),
    .req_tag            (west_req_tag),
    .req_addr           (west_req_addr),
    .req_key            (west_req_key),
    .req_data           (west_req_data),
    .req_be             (west_req_be),
    .rsp_valid          (slice_rsp_valid[1]),
    .rsp_ready          (slice_rsp_ready[1]),
    .rsp_kind           (slice_rsp_kind[1]),
    .rsp_status         (slice_rsp_status[1]),
    .rsp_tag            (slice_rsp_tag[1]),
    .rsp_data           (slice_rsp_data[1]),
    .rsp_last           (slice_rsp_last[1]),
    .key_done           (key_done[1]),
    .link_rd_req_valid  (ch1_rd_req_valid),
    .link_rd_req_ready  (ch1_rd_req_ready),
    .link_rd_req_addr   (ch1_rd_req_addr),
    .link_rd_req_id     (ch1_rd_req_id),
    .link_rd_rsp_valid  (ch1_rd_rsp_valid),
    .link_rd_rsp_ready  (ch1_rd_rsp_ready),
    .link_rd_rsp_id     (ch1_rd_rsp_id),
    .link_rd_rsp_data   (ch1_rd_rsp_data),
    .link_rd_rsp_mac    (ch1_rd_rsp_mac),
    .link_rd_rsp_last   (ch1_rd_rsp_last),
    .link_wr_valid      (ch1_wr_valid),
    .link_wr_ready      (ch1_wr_ready),
    .link_wr_addr       (ch1_wr_addr),
    .link_wr_data       (ch1_wr_data),
    .link_wr_mac        (ch1_wr_mac),
    .link_wr_last       (ch1_wr_last),
    .hz_ready           (hz1_ready),
    .hz_rd_valid        (hz1_rd_valid),
    .hz_rd_addr         (hz1_rd_addr),
    .hz_rd_key          (hz1_rd_key),
    .hz_rd_tag          (hz1_rd_tag),
    .hz_wr_valid        (hz1_wr_valid),
    .hz_wr_addr         (hz1_wr_addr),
    .hz_vic_valid       (hz1_vic_valid),
    .hz_vic_addr        (hz1_vic_addr),
    .hz_rd_reply_valid  (hz1_rd_reply_valid),
    .hz_rd_reply        (hz1_rd_reply),
    .hz_wr_reply_valid  (hz1_wr_reply_valid),
    .hz_wr_reply        (hz1_wr_reply),
    .hz_vic_reply_valid (hz1_vic_reply_valid),
    .hz_vic_reply       (hz1_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[1]),
    .mbist_fail         (mbist_fail[7:4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (lockup_q[0]),
    .scan_out           (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 2
  mrg_slice u_slice_2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .req_valid          (slice_req_valid[2]),
    .req_ready          (slice_req_ready[2]),
    .req_op             (east_req_op),
    .req_tag            (east_req_tag),
    .req_addr           (east_req_addr),
    .req_key            (east_req_key),
    .req_data           (east_req_data),
    .req_be             (east_req_be),
    .rsp_valid          (slice_rsp_valid[2]),
    .rsp_ready          (slice_rsp_ready[2]),
    .rsp_kind           (slice_rsp_kind[2]),
    .rsp_status         (slice_rsp_status[2]),
    .rsp_tag            (slice_rsp_tag[2]),
    .rsp_data           (slice_rsp_data[2]),
    .rsp_last           (slice_rsp_last[2]),
    .key_done           (key_done[2]),
    .link_rd_req_valid  (ch2_rd_req_valid),
    .link_rd_req_ready  (ch2_rd_req_ready),
    .link_rd_req_addr   (ch2_rd_req_addr),
    .link_rd_req_id     (ch2_rd_req_id),
    .link_rd_rsp_valid  (ch2_rd_rsp_valid),
    .link_rd_rsp_ready  (ch2_rd_rsp_ready),
    .link_rd_rsp_id     (ch2_rd_rsp_id),
    .link_rd_rsp_data   (ch2_rd_rsp_data),
    .link_rd_rsp_mac    (ch2_rd_rsp_mac),
    .link_rd_rsp_last   (ch2_rd_rsp_last),
    .link_wr_valid      (ch2_wr_valid),
    .link_wr_ready      (ch2_wr_ready),
    .link_wr_addr       (ch2_wr_addr),
    .link_wr_data       (ch2_wr_data),
    .link_wr_mac        (ch2_wr_mac),
    .link_wr_last       (ch2_wr_last),
    .hz_ready           (hz2_ready),
    .hz_rd_valid        (hz2_rd_valid),
    .hz_rd_addr         (hz2_rd_addr),
    .hz_rd_key          (hz2_rd_key),
    .hz_rd_tag          (hz2_rd_tag),
    .hz_wr_valid        (hz2_wr_valid),
    .hz_wr_addr         (hz2_wr_addr),
    .hz_vic_valid       (hz2_vic_valid),
    .hz_vic_addr        (hz2_vic_addr),
    .hz_rd_reply_valid  (hz2_rd_reply_valid),
    .hz_rd_reply        (hz2_rd_reply),
    .hz_wr_reply_valid  (hz2_wr_reply_valid),
    .hz_wr_reply        (hz2_wr_reply),
    .hz_vic_reply_valid (hz2_vic_reply_valid),
    .hz_vic_reply       (hz2_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[2]),
    .mbist_fail         (mbist_fail[11:8]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (lockup_d[1])
  );

  // slice 3
  mrg_slice u_slice_3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .req_valid          (slice_req_valid[3]),
    .req_ready          (slice_req_ready[3]),
    .req_op             (east_req_op),
    .req_tag            (east_req_tag),
    .req_addr           (east_req_addr),
    .req_key            (east_req_key),
    .req_data           (east_req_data),
    .req_be             (east_req_be),
    .rsp_valid          (slice_rsp_valid[3]),
    .rsp_ready          (slice_rsp_ready[3]),
    .rsp_kind           (slice_rsp_kind[3]),
    .rsp_status         (slice_rsp_status[3]),
    .rsp_tag            (slice_rsp_tag[3]),
    .rsp_data           (slice_rsp_data[3]),
    .rsp_last           (slice_rsp_last[3]),
    .key_done           (key_done[3]),
    .link_rd_req_valid  (ch3_rd_req_valid),
    .link_rd_req_ready  (ch3_rd_req_ready),
    .link_rd_req_addr   (ch3_rd_req_addr),
    .link_rd_req_id     (ch3_rd_req_id),
    .link_rd_rsp_valid  (ch3_rd_rsp_valid),
    .link_rd_rsp_ready  (ch3_rd_rsp_ready),
    .link_rd_rsp_id     (ch3_rd_rsp_id),
    .link_rd_rsp_data   (ch3_rd_rsp_data),
    .link_rd_rsp_mac    (ch3_rd_rsp_mac),
    .link_rd_rsp_last   (ch3_rd_rsp_last),
    .link_wr_valid      (ch3_wr_valid),
    .link_wr_ready      (ch3_wr_ready),
    .link_wr_addr       (ch3_wr_addr),
    .link_wr_data       (ch3_wr_data),
    .link_wr_mac        (ch3_wr_mac),
    .link_wr_last       (ch3_wr_last),
    .hz_ready           (hz3_ready),
    .hz_rd_valid        (hz3_rd_valid),
    .hz_rd_addr         (hz3_rd_addr),
    .hz_rd_key          (hz3_rd_key),
    .hz_rd_tag          (hz3_rd_tag),
    .hz_wr_valid        (hz3_wr_valid),
    .hz_wr_addr         (hz3_wr_addr),
    .hz_vic_valid       (hz3_vic_valid),
    .hz_vic_addr        (hz3_vic_addr),
    .hz_rd_reply_valid  (hz3_rd_reply_valid),
    .hz_rd_reply        (hz3_rd_reply),
    .hz_wr_reply_valid  (hz3_wr_reply_valid),
    .hz_wr_reply        (hz3_wr_reply),
    .hz_vic_reply_valid (hz3_vic_reply_valid),
    .hz_vic_reply       (hz3_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[3]),
    .mbist_fail         (mbist_fail[15:12]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (lockup_q[1]),
    .scan_out           (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 4
  mrg_slice u_slice_4 (
    .clk                (clk),
    .rst_n              (slice_rst_n[4]),
    .req_valid          (slice_req_valid[4]),
    .req_ready          (slice_req_ready[4]),
    .req_op             (west_req_op),
    .req_tag            (west_req_tag),
    .req_addr           (west_req_addr),
    .req_key            (west_req_key),
    .req_data           (west_req_data),
    .req_be             (west_req_be),
    .rsp_valid          (slice_rsp_valid[4]),
    .rsp_ready          (slice_rsp_ready[4]),
    .rsp_kind           (slice_rsp_kind[4]),
    .rsp_status         (slice_rsp_status[4]),
    .rsp_tag            (slice_rsp_tag[4]),
    .rsp_data           (slice_rsp_data[4]),
    .rsp_last           (slice_rsp_last[4]),
    .key_done           (key_done[4]),
    .link_rd_req_valid  (ch4_rd_req_valid),
    .link_rd_req_ready  (ch4_rd_req_ready),
    .link_rd_req_addr   (ch4_rd_req_addr),
    .link_rd_req_id     (ch4_rd_req_id),
    .link_rd_rsp_valid  (ch4_rd_rsp_valid),
    .link_rd_rsp_ready  (ch4_rd_rsp_ready),
    .link_rd_rsp_id     (ch4_rd_rsp_id),
    .link_rd_rsp_data   (ch4_rd_rsp_data),
    .link_rd_rsp_mac    (ch4_rd_rsp_mac),
    .link_rd_rsp_last   (ch4_rd_rsp_last),
    .link_wr_valid      (ch4_wr_valid),
    .link_wr_ready      (ch4_wr_ready),
    .link_wr_addr       (ch4_wr_addr),
    .link_wr_data       (ch4_wr_data),
    .link_wr_mac        (ch4_wr_mac),
    .link_wr_last       (ch4_wr_last),
    .hz_ready           (hz4_ready),
    .hz_rd_valid        (hz4_rd_valid),
    .hz_rd_addr         (hz4_rd_addr),
    .hz_rd_key          (hz4_rd_key),
    .hz_rd_tag          (hz4_rd_tag),
    .hz_wr_valid        (hz4_wr_valid),
    .hz_wr_addr         (hz4_wr_addr),
    .hz_vic_valid       (hz4_vic_valid),
    .hz_vic_addr        (hz4_vic_addr),
    .hz_rd_reply_valid  (hz4_rd_reply_valid),
    .hz_rd_reply        (hz4_rd_reply),
    .hz_wr_reply_valid  (hz4_wr_reply_valid),
    .hz_wr_reply        (hz4_wr_reply),
    .hz_vic_reply_valid (hz4_vic_reply_valid),
    .hz_vic_reply       (hz4_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[4]),
    .mbist_fail         (mbist_fail[19:16]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (lockup_d[2])
  );

  // slice 5
  mrg_slice u_slice_5 (
    .clk                (clk),
    .rst_n              (slice_rst_n[5]),
    .req_valid          (slice_req_valid[5]),
    .req_ready          (slice_req_ready[5]),
    .req_op             (west_req_op),
    .req_tag            (west_req_tag),
    .req_addr           (west_req_addr),
    .req_key            (west_req_key),
    .req_data           (west_req_data),
    .req_be             (west_req_be),
    .rsp_valid          (slice_rsp_valid[5]),
    .rsp_ready          (slice_rsp_ready[5]),
    .rsp_kind           (slice_rsp_kind[5]),
    .rsp_status         (slice_rsp_status[5]),
    .rsp_tag            (slice_rsp_tag[5]),
    .rsp_data           (slice_rsp_data[5]),
    .rsp_last           (slice_rsp_last[5]),
    .key_done           (key_done[5]),
    .link_rd_req_valid  (ch5_rd_req_valid),
    .link_rd_req_ready  (ch5_rd_req_ready),
    .link_rd_req_addr   (ch5_rd_req_addr),
    .link_rd_req_id     (ch5_rd_req_id),
    .link_rd_rsp_valid  (ch5_rd_rsp_valid),
    .link_rd_rsp_ready  (ch5_rd_rsp_ready),
    .link_rd_rsp_id     (ch5_rd_rsp_id),
    .link_rd_rsp_data   (ch5_rd_rsp_data),
    .link_rd_rsp_mac    (ch5_rd_rsp_mac),
    .link_rd_rsp_last   (ch5_rd_rsp_last),
    .link_wr_valid      (ch5_wr_valid),
    .link_wr_ready      (ch5_wr_ready),
    .link_wr_addr       (ch5_wr_addr),
    .link_wr_data       (ch5_wr_data),
    .link_wr_mac        (ch5_wr_mac),
    .link_wr_last       (ch5_wr_last),
    .hz_ready           (hz5_ready),
    .hz_rd_valid        (hz5_rd_valid),
    .hz_rd_addr         (hz5_rd_addr),
    .hz_rd_key          (hz5_rd_key),
    .hz_rd_tag          (hz5_rd_tag),
    .hz_wr_valid        (hz5_wr_valid),
    .hz_wr_addr         (hz5_wr_addr),
    .hz_vic_valid       (hz5_vic_valid),
    .hz_vic_addr        (hz5_vic_addr),
    .hz_rd_reply_valid  (hz5_rd_reply_valid),
    .hz_rd_reply        (hz5_rd_reply),
    .hz_wr_reply_valid  (hz5_wr_reply_valid),
    .hz_wr_reply        (hz5_wr_reply),
    .hz_vic_reply_valid (hz5_vic_reply_valid),
    .hz_vic_reply       (hz5_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[5]),
    .mbist_fail         (mbist_fail[23:20]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (lockup_q[2]),
    .scan_out           (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // slice 6
  mrg_slice u_slice_6 (
    .clk                (clk),
    .rst_n              (slice_rst_n[6]),
    .req_valid          (slice_req_valid[6]),
    .req_ready          (slice_req_ready[6]),
    .req_op             (east_req_op),
    .req_tag            (east_req_tag),
    .req_addr           (east_req_addr),
    .req_key            (east_req_key),
    .req_data           (east_req_data),
    .req_be             (east_req_be),
    .rsp_valid          (slice_rsp_valid[6]),
    .rsp_ready          (slice_rsp_ready[6]),
    .rsp_kind           (slice_rsp_kind[6]),
    .rsp_status         (slice_rsp_status[6]),
    .rsp_tag            (slice_rsp_tag[6]),
    .rsp_data           (slice_rsp_data[6]),
    .rsp_last           (slice_rsp_last[6]),
    .key_done           (key_done[6]),
    .link_rd_req_valid  (ch6_rd_req_valid),
    .link_rd_req_ready  (ch6_rd_req_ready),
    .link_rd_req_addr   (ch6_rd_req_addr),
    .link_rd_req_id     (ch6_rd_req_id),
    .link_rd_rsp_valid  (ch6_rd_rsp_valid),
    .link_rd_rsp_ready  (ch6_rd_rsp_ready),
    .link_rd_rsp_id     (ch6_rd_rsp_id),
    .link_rd_rsp_data   (ch6_rd_rsp_data),
    .link_rd_rsp_mac    (ch6_rd_rsp_mac),
    .link_rd_rsp_last   (ch6_rd_rsp_last),
    .link_wr_valid      (ch6_wr_valid),
    .link_wr_ready      (ch6_wr_ready),
    .link_wr_addr       (ch6_wr_addr),
    .link_wr_data       (ch6_wr_data),
    .link_wr_mac        (ch6_wr_mac),
    .link_wr_last       (ch6_wr_last),
    .hz_ready           (hz6_ready),
    .hz_rd_valid        (hz6_rd_valid),
    .hz_rd_addr         (hz6_rd_addr),
    .hz_rd_key          (hz6_rd_key),
    .hz_rd_tag          (hz6_rd_tag),
    .hz_wr_valid        (hz6_wr_valid),
    .hz_wr_addr         (hz6_wr_addr),
    .hz_vic_valid       (hz6_vic_valid),
    .hz_vic_addr        (hz6_vic_addr),
    .hz_rd_reply_valid  (hz6_rd_reply_valid),
    .hz_rd_reply        (hz6_rd_reply),
    .hz_wr_reply_valid  (hz6_wr_reply_valid),
    .hz_wr_reply        (hz6_wr_reply),
    .hz_vic_reply_valid (hz6_vic_reply_valid),
    .hz_vic_reply       (hz6_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[6]),
    .mbist_fail         (mbist_fail[27:24]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (lockup_d[3])
  );

  // slice 7
  mrg_slice u_slice_7 (
    .clk                (clk),
    .rst_n              (slice_rst_n[7]),
    .req_valid          (slice_req_valid[7]),
    .req_ready          (slice_req_ready[7]),
    .req_op             (east_req_op),
    .req_tag            (east_req_tag),
    .req_addr           (east_req_addr),
    .req_key            (east_req_key),
    .req_data           (east_req_data),
    .req_be             (east_req_be),
    .rsp_valid          (slice_rsp_valid[7]),
    .rsp_ready          (slice_rsp_ready[7]),
    .rsp_kind           (slice_rsp_kind[7]),
    .rsp_status         (slice_rsp_status[7]),
    .rsp_tag            (slice_rsp_tag[7]),
    .rsp_data           (slice_rsp_data[7]),
    .rsp_last           (slice_rsp_last[7]),
    .key_done           (key_done[7]),
    .link_rd_req_valid  (ch7_rd_req_valid),
    .link_rd_req_ready  (ch7_rd_req_ready),
    .link_rd_req_addr   (ch7_rd_req_addr),
    .link_rd_req_id     (ch7_rd_req_id),
    .link_rd_rsp_valid  (ch7_rd_rsp_valid),
    .link_rd_rsp_ready  (ch7_rd_rsp_ready),
    .link_rd_rsp_id     (ch7_rd_rsp_id),
    .link_rd_rsp_data   (ch7_rd_rsp_data),
    .link_rd_rsp_mac    (ch7_rd_rsp_mac),
    .link_rd_rsp_last   (ch7_rd_rsp_last),
    .link_wr_valid      (ch7_wr_valid),
    .link_wr_ready      (ch7_wr_ready),
    .link_wr_addr       (ch7_wr_addr),
    .link_wr_data       (ch7_wr_data),
    .link_wr_mac        (ch7_wr_mac),
    .link_wr_last       (ch7_wr_last),
    .hz_ready           (hz7_ready),
    .hz_rd_valid        (hz7_rd_valid),
    .hz_rd_addr         (hz7_rd_addr),
    .hz_rd_key          (hz7_rd_key),
    .hz_rd_tag          (hz7_rd_tag),
    .hz_wr_valid        (hz7_wr_valid),
    .hz_wr_addr         (hz7_wr_addr),
    .hz_vic_valid       (hz7_vic_valid),
    .hz_vic_addr        (hz7_vic_addr),
    .hz_rd_reply_valid  (hz7_rd_reply_valid),
    .hz_rd_reply        (hz7_rd_reply),
    .hz_wr_reply_valid  (hz7_wr_reply_valid),
    .hz_wr_reply        (hz7_wr_reply),
    .hz_vic_reply_valid (hz7_vic_reply_valid),
    .hz_vic_reply       (hz7_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done[7]),
    .mbist_fail         (mbist_fail[31:28]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (lockup_q[3]),
    .scan_out           (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );
  // lockup latches between the slices of each pair
  mrg_lockup_latch u_lockup_0 [SLICE_CHAINS-1:0] (
    .clk (clk),
    .d   (lockup_d[0]),
    .q   (lockup_q[0])
  );

  mrg_lockup_latch u_lockup_1 [SLICE_CHAINS-1:0] (
    .clk (clk),
    .d   (lockup_d[1]),
    .q   (lockup_q[1])
  );

  mrg_lockup_latch u_lockup_2 [SLICE_CHAINS-1:0] (
    .clk (clk),
    .d   (lockup_d[2]),
    .q   (lockup_q[2])
  );

  mrg_lockup_latch u_lockup_3 [SLICE_CHAINS-1:0] (
    .clk (clk),
    .d   (lockup_d[3]),
    .q   (lockup_q[3])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1 -: TOP_OWN_CHAINS] = '0;

  // test access port
  mrg_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_done        (mbist_done_tck),
    .mbist_fail        (mbist_fail_tck)
  );

  // MBIST crossings
  mrg_mbist_sync u_mbist_sync (
    .tck         (tck),
    .request     (mbist_request),
    .acknowledge (mbist_acknowledge),
    .done_tck    (mbist_done_tck),
    .fail_tck    (mbist_fail_tck),
    .clk         (clk),
    .rst_n       (top_rst_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

endmodule
