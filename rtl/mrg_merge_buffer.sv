// Merge buffer

module mrg_merge_buffer #(
  parameter int CLIENTS = 8,
  parameter int INDEX_W = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      mbist_active,
  input  logic                      mbist_ce,
  input  logic                      mbist_we,
  input  logic [5:0]                mbist_addr,
  input  logic [255:0]              mbist_wdata,

  input  logic [1:0]                intake_we,
  input  logic [1:0][5:0]           intake_addr,
  input  logic [1:0][255:0]         intake_wdata,

  input  logic [CLIENTS-1:0]        client_req,
  input  logic [CLIENTS-1:0]        client_macro,
  input  logic [CLIENTS-1:0]        client_we,
  input  logic [CLIENTS-1:0][5:0]   client_addr,
  input  logic [CLIENTS-1:0][255:0] client_wdata,
  output logic [CLIENTS-1:0]        client_grant,
  output logic [CLIENTS-1:0]        client_rvalid,

  output logic [1:0][255:0]         rdata_q
);

  logic [1:0][CLIENTS-1:0] port_grant;
  logic [1:0][CLIENTS-1:0] port_rvalid;

  // macro 0 holds line bytes 0 to 31, macro 1 bytes 32 to 63
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [CLIENTS-1:0] port_req;

    assign port_req = client_req & ((m == 0) ? ~client_macro : client_macro);

    mrg_sram_port #(
      .CLIENTS (CLIENTS),
      .INDEX_W (INDEX_W)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .mbist_active   (mbist_active),
      .mbist_ce       (mbist_ce),
      .mbist_we       (mbist_we),
      .mbist_addr     (mbist_addr),
      .mbist_wdata    (mbist_wdata),
      .priority_we    (intake_we[m]),
      .priority_addr  (intake_addr[m]),
      .priority_wdata (intake_wdata[m]),
      .client_req     (port_req),
      .client_we      (client_we),
      .client_addr    (client_addr),
      .client_wdata   (client_wdata),
      .client_grant   (port_grant[m]),
      .client_rvalid  (port_rvalid[m]),
      .rdata_q        (rdata_q[m])
    );
  end

  assign client_grant = port_grant[0] | port_grant[1];
  assign client_rvalid = port_rvalid[0] | port_rvalid[1];

endmodule
