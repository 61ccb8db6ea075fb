// Fabric request and response ports

module mrg_fabric_if
  import mrg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // fabric request port
  input  logic              fab_req_valid,
  output logic              fab_req_ready,
  input  logic [1:0]        fab_req_op,
  input  logic [TAG_W-1:0]  fab_req_tag,
  input  logic [ADDR_W-1:0] fab_req_addr,
  input  logic [KEY_W-1:0]  fab_req_key,
  input  logic [255:0]      fab_req_data,
  input  logic [31:0]       fab_req_be,

  // request to the distributor
  output logic              req_valid,
  input  logic              req_ready,
  output logic [1:0]        req_op,
  output logic [TAG_W-1:0]  req_tag,
  output logic [ADDR_W-1:0] req_addr,
  output logic [KEY_W-1:0]  req_key,
  output logic [255:0]      req_data,
  output logic [31:0]       req_be,

  // response from the return arbiter
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [1:0]        rsp_kind,
  input  logic [1:0]        rsp_status,
  input  logic [TAG_W-1:0]  rsp_tag,
  input  logic [2:0]        rsp_chan,
  input  logic [255:0]      rsp_data,
  input  logic              rsp_last,

  // fabric response port
  output logic              fab_rsp_valid,
  input  logic              fab_rsp_ready,
  output logic [1:0]        fab_rsp_kind,
  output logic [1:0]        fab_rsp_status,
  output logic [TAG_W-1:0]  fab_rsp_tag,
  output logic [2:0]        fab_rsp_chan,
  output logic [255:0]      fab_rsp_data,
  output logic              fab_rsp_last
);

  localparam int REQ_W = 2 + TAG_W + ADDR_W + KEY_W + 256 + 32;
  localparam int RSP_W = 2 + 2 + TAG_W + 3 + 256 + 1;

  logic [REQ_W-1:0] fab_req_beat;
  logic [REQ_W-1:0] req_beat;
  logic [RSP_W-1:0] rsp_beat;
  logic [RSP_W-1:0] fab_rsp_beat;

  // request port register, with the op and the slice select as control bits
  assign fab_req_beat = {fab_req_tag, fab_req_key, fab_req_data, fab_req_be, fab_req_addr, fab_req_op};

  mrg_skid_buffer #(
    .WIDTH     (REQ_W),
    .CONTROL_W (5)
  ) u_req_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fab_req_valid),
    .in_ready  (fab_req_ready),
    .in_data   (fab_req_beat),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_beat)
  );

  assign {req_tag, req_key, req_data, req_be, req_addr, req_op} = req_beat;

  // response port register
  assign rsp_beat = {rsp_kind, rsp_status, rsp_tag, rsp_chan, rsp_data, rsp_last};

  mrg_skid_buffer #(
    .WIDTH (RSP_W)
  ) u_rsp_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   (rsp_beat),
    .out_valid (fab_rsp_valid),
    .out_ready (fab_rsp_ready),
    .out_data  (fab_rsp_beat)
  );

  assign {fab_rsp_kind, fab_rsp_status, fab_rsp_tag, fab_rsp_chan, fab_rsp_data, fab_rsp_last} = fab_rsp_beat;

endmodule
