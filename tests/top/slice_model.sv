// Slice model for the top unit benches

module mrg_slice
  import mrg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [1:0]              req_op,
  input  logic [TAG_W-1:0]        req_tag,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [KEY_W-1:0]        req_key,
  input  logic [255:0]            req_data,
  input  logic [31:0]             req_be,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [1:0]              rsp_kind,
  output logic [1:0]              rsp_status,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [255:0]            rsp_data,
  output logic                    rsp_last,
  output logic                    key_done,
  output logic                    link_rd_req_valid,
  input  logic                    link_rd_req_ready,
  output logic [ADDR_W-1:0]       link_rd_req_addr,
  output logic [ENTRY_W-1:0]      link_rd_req_id,
  input  logic                    link_rd_rsp_valid,
  output logic                    link_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]      link_rd_rsp_id,
  input  logic [255:0]            link_rd_rsp_data,
  input  logic [63:0]             link_rd_rsp_mac,
  input  logic                    link_rd_rsp_last,
  output logic                    link_wr_valid,
  input  logic                    link_wr_ready,
  output logic [ADDR_W-1:0]       link_wr_addr,
  output logic [255:0]            link_wr_data,
  output logic [63:0]             link_wr_mac,
  output logic                    link_wr_last,
  output logic                    hz_ready,
  input  logic                    hz_rd_valid,
  input  logic [ADDR_W-1:0]       hz_rd_addr,
  input  logic [KEY_W-1:0]        hz_rd_key,
  input  logic [TAG_W-1:0]        hz_rd_tag,
  input  logic                    hz_wr_valid,
  input  logic [ADDR_W-1:0]       hz_wr_addr,
  input  logic                    hz_vic_valid,
  input  logic [ADDR_W-1:0]       hz_vic_addr,
  output logic                    hz_rd_reply_valid,
  output logic [1:0]              hz_rd_reply,
  output logic                    hz_wr_reply_valid,
  output logic [1:0]              hz_wr_reply,
  output logic                    hz_vic_reply_valid,
  output logic [1:0]              hz_vic_reply,
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic [3:0]              mbist_fail,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic              running_q;
  logic              second_q;
  logic [1:0]        op_q;
  logic [TAG_W-1:0]  tag_q;
  logic              rsp_pending_q;
  logic [7:0]        key_delay_q;
  logic              key_pending_q;
  logic              key_done_q;
  logic [8:0]        mbist_count_q;
  logic              mbist_running_q;
  logic              mbist_done_q;
  logic [3:0]        mbist_fail_q;
  logic [SLICE_CHAINS-1:0] chain_q;

  // observed by the bench
  int unsigned       start_count = 0;
  int unsigned       beat_count = 0;
  int unsigned       pwrite_count = 0;
  int unsigned       keywrite_count = 0;
  logic [ADDR_W-1:0] first_addr_q;
  logic [255:0]      first_data_q;
  logic [255:0]      second_data_q;

  wire accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      second_q <= 1'b0;
      rsp_pending_q <= 1'b0;
      key_pending_q <= 1'b0;
      key_done_q <= 1'b0;
      mbist_running_q <= 1'b0;
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 4'd0;
    end else begin
      running_q <= 1'b1;
      key_done_q <= 1'b0;
      if (accept) begin
        second_q <= ~second_q;
        beat_count <= beat_count + 1;
        if (!second_q) begin
          op_q <= req_op;
          tag_q <= req_tag;
          first_addr_q <= req_addr;
          first_data_q <= req_data;
        end else begin
          second_data_q <= req_data;
          if (op_q == OP_PWRITE) begin
            rsp_pending_q <= 1'b1;
            pwrite_count <= pwrite_count + 1;
          end else begin
            key_pending_q <= 1'b1;
            key_delay_q <= {3'd0, hz_vic_addr[4:0]};
            keywrite_count <= keywrite_count + 1;
          end
        end
      end
      if (rsp_valid && rsp_ready) begin
        rsp_pending_q <= 1'b0;
      end
      if (key_pending_q) begin
        if (key_delay_q == 0) begin
          key_pending_q <= 1'b0;
          key_done_q <= 1'b1;
        end else begin
          key_delay_q <= key_delay_q - 1;
        end
      end
      if (mbist_start) begin
        start_count <= start_count + 1;
        mbist_running_q <= 1'b1;
        mbist_done_q <= 1'b0;
        mbist_fail_q <= 4'd0;
        mbist_count_q <= 9'd400;
      end else if (mbist_running_q) begin
        mbist_count_q <= mbist_count_q - 1;
        if (mbist_count_q == 9'd10) begin
          mbist_fail_q <= hz_rd_tag[3:0];
        end
        if (mbist_count_q == 9'd0) begin
          mbist_running_q <= 1'b0;
          mbist_done_q <= 1'b1;
        end
      end
    end
  end

  // shift path for the scan wiring check
  always_ff @(posedge clk) begin
    if (scan_en) begin
      chain_q <= scan_in;
    end
  end

  assign req_ready = running_q & ~rsp_pending_q & ~key_pending_q & ~mbist_running_q;
  assign rsp_valid = rsp_pending_q;
  assign rsp_kind = KIND_COMPLETION;
  assign rsp_status = STATUS_OK;
  assign rsp_tag = tag_q;
  assign rsp_data = 256'd0;
  assign rsp_last = 1'b1;
  assign key_done = key_done_q;
  assign link_rd_req_valid = 1'b0;
  assign link_rd_req_addr = '0;
  assign link_rd_req_id = '0;
  assign link_rd_rsp_ready = 1'b0;
  assign link_wr_valid = 1'b0;
  assign link_wr_addr = '0;
  assign link_wr_data = '0;
  assign link_wr_mac = '0;
  assign link_wr_last = 1'b0;
  assign hz_ready = running_q;
  assign hz_rd_reply_valid = 1'b0;
  assign hz_rd_reply = 2'd0;
  assign hz_wr_reply_valid = 1'b0;
  assign hz_wr_reply = 2'd0;
  assign hz_vic_reply_valid = 1'b0;
  assign hz_vic_reply = 2'd0;
  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;
  assign scan_out = chain_q;

endmodule
