// Old-line read link

module mrg_link_read
  import mrg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  output logic                            link_rd_req_valid,
  input  logic                            link_rd_req_ready,
  output logic [ADDR_W-1:0]               link_rd_req_addr,
  output logic [ENTRY_W-1:0]              link_rd_req_id,

  input  logic                            link_rd_rsp_valid,
  output logic                            link_rd_rsp_ready,
  input  logic [ENTRY_W-1:0]              link_rd_rsp_id,
  input  logic [255:0]                    link_rd_rsp_data,
  input  logic [63:0]                     link_rd_rsp_mac,
  input  logic                            link_rd_rsp_last,

  input  logic [ENTRIES-1:0]              read_vec,
  input  logic [ENTRIES-1:0][ADDR_W-1:0]  entry_addr,
  output logic                            read_issue_valid,
  output logic [ENTRY_W-1:0]              read_issue_id,
  input  logic [ENTRIES-1:0]              data_wait_vec,
  output logic                            data_done_valid,
  output logic [ENTRY_W-1:0]              data_done_id,

  output logic                            buffer_req,
  output logic                            buffer_macro,
  output logic [5:0]                      buffer_addr,
  output logic [255:0]                    buffer_wdata,
  input  logic                            buffer_grant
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

  // load read requests only into an empty output register

  logic                request_valid_q;
  logic [ENTRIES-1:0]  read_pick;
  logic [ENTRY_W-1:0]  read_last_q;
  logic                request_load;

  assign read_pick = rotating_pick(read_vec, read_last_q);
  assign request_load = ~request_valid_q & (|read_vec);
  assign read_issue_valid = request_load;
  assign read_issue_id = entry_number(read_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      read_last_q <= ENTRY_W'(ENTRIES - 1);
    end else begin
      request_valid_q <= request_load | (request_valid_q & ~link_rd_req_ready);
      if (request_load) begin
        read_last_q <= read_issue_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      link_rd_req_addr <= entry_addr[read_issue_id];
      link_rd_req_id <= read_issue_id;
    end
  end

  assign link_rd_req_valid = request_valid_q;

  // hold one beat of read data at a time

  logic                beat_valid_q;
  logic [ENTRY_W-1:0]  beat_id_q;
  logic [255:0]        beat_data_q;
  logic [63:0]         beat_mac_q;
  logic                beat_last_q;
  logic                response_ready_q;
  logic                packet_open_q;
  logic                packet_take_q;
  logic [ENTRY_W-1:0]  packet_id_q;
  logic                mac_phase_q;
  logic                take_first;
  logic                take_last;
  logic                beat_done;
  logic                beat_valid_next;

  assign take_first = ~beat_last_q & data_wait_vec[beat_id_q];
  assign take_last = beat_last_q & packet_open_q & packet_take_q & (packet_id_q == beat_id_q) & data_wait_vec[beat_id_q];

  // write beat 0 to field 2 of macro 0, beat 1 to field 2 of macro 1, then the MAC to field 1 of macro 1
  assign buffer_req = beat_valid_q & (take_first | take_last);
  assign buffer_macro = beat_last_q;
  assign buffer_addr = {beat_id_q, (mac_phase_q ? FIELD_AUX : FIELD_CIPHER)};
  assign buffer_wdata = mac_phase_q ? {192'b0, beat_mac_q} : beat_data_q;

  assign beat_done = beat_valid_q & (~(take_first | take_last) | (buffer_grant & (~beat_last_q | mac_phase_q)));
  assign data_done_valid = beat_valid_q & take_last & buffer_grant & mac_phase_q;
  assign data_done_id = beat_id_q;

  assign beat_valid_next = response_ready_q ? link_rd_rsp_valid : (beat_valid_q & ~beat_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      response_ready_q <= 1'b0;
      packet_open_q <= 1'b0;
      mac_phase_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid_next;
      response_ready_q <= ~beat_valid_next;
      if (beat_valid_q && take_last && buffer_grant) begin
        mac_phase_q <= ~mac_phase_q;
      end
      if (beat_done) begin
        packet_open_q <= ~beat_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_ready_q) begin
      beat_id_q <= link_rd_rsp_id;
      beat_data_q <= link_rd_rsp_data;
      beat_mac_q <= link_rd_rsp_mac;
      beat_last_q <= link_rd_rsp_last;
    end
    if (beat_done && !beat_last_q) begin
      packet_take_q <= take_first;
      packet_id_q <= beat_id_q;
    end
  end

  assign link_rd_rsp_ready = response_ready_q;

endmodule
