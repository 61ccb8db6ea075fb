// SRAM port arbiter

module mrg_sram_port #(
  parameter int CLIENTS = 4,
  parameter int INDEX_W = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      mbist_active,
  input  logic                      mbist_ce,
  input  logic                      mbist_we,
  input  logic [5:0]                mbist_addr,
  input  logic [255:0]              mbist_wdata,

  input  logic                      priority_we,
  input  logic [5:0]                priority_addr,
  input  logic [255:0]              priority_wdata,

  input  logic [CLIENTS-1:0]        client_req,
  input  logic [CLIENTS-1:0]        client_we,
  input  logic [CLIENTS-1:0][5:0]   client_addr,
  input  logic [CLIENTS-1:0][255:0] client_wdata,
  output logic [CLIENTS-1:0]        client_grant,
  output logic [CLIENTS-1:0]        client_rvalid,

  output logic [255:0]              rdata_q
);

  logic [CLIENTS-1:0] last_grant_q;
  logic [CLIENTS-1:0] after_last;
  logic [CLIENTS-1:0] request_after;
  logic [CLIENTS-1:0] pick_after;
  logic [CLIENTS-1:0] pick_any;
  logic [CLIENTS-1:0] pick;
  logic               blocked;
  logic [INDEX_W-1:0] grant_index;
  logic               client_access;
  logic [CLIENTS-1:0] read_grant_q1;
  logic [CLIENTS-1:0] read_grant_q2;
  logic               macro_ce;
  logic               macro_we;
  logic [5:0]         macro_addr;
  logic [255:0]       macro_wdata;
  logic [255:0]       macro_rdata;

  // pick round robin after the last grant
  assign after_last = ~(last_grant_q | (last_grant_q - 1'b1));
  assign request_after = client_req & after_last;
  assign pick_after = request_after & (~request_after + 1'b1);
  assign pick_any = client_req & (~client_req + 1'b1);
  assign pick = (request_after != '0) ? pick_after : pick_any;

  // the priority writer and the self test never wait
  assign blocked = mbist_active | priority_we;
  assign client_grant = blocked ? '0 : pick;
  assign client_access = |client_grant;

  // encode the grant
  for (genvar b = 0; b < INDEX_W; b++) begin : g_index
    logic [CLIENTS-1:0] bit_set;
    for (genvar c = 0; c < CLIENTS; c++) begin : g_client
      assign bit_set[c] = client_grant[c] & (((c >> b) & 1) == 1);
    end
    assign grant_index[b] = |bit_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= '0;
    end else if (client_access) begin
      last_grant_q <= client_grant;
    end
  end

  // drive the macro
  always_comb begin
    macro_ce = 1'b0;
    macro_we = 1'b0;
    macro_addr = client_addr[grant_index];
    macro_wdata = client_wdata[grant_index];
    if (mbist_active) begin
      macro_ce = mbist_ce;
      macro_we = mbist_we;
      macro_addr = mbist_addr;
      macro_wdata = mbist_wdata;
    end else if (priority_we) begin
      macro_ce = 1'b1;
      macro_we = 1'b1;
      macro_addr = priority_addr;
      macro_wdata = priority_wdata;
    end else if (client_access) begin
      macro_ce = 1'b1;
      macro_we = client_we[grant_index];
    end
  end

  mrg_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // register the read data at the macro
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  // flag read data, in rdata_q two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant_q1 <= '0;
      read_grant_q2 <= '0;
    end else begin
      read_grant_q1 <= client_grant & ~client_we;
      read_grant_q2 <= read_grant_q1;
    end
  end

  assign client_rvalid = read_grant_q2;

endmodule
