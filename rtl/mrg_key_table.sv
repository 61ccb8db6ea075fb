// Key table

module mrg_key_table
  import mrg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  mbist_active,
  input  logic                  mbist_ce,
  input  logic                  mbist_we,
  input  logic [5:0]            mbist_addr,
  input  logic [255:0]          mbist_wdata,
  input  logic                  mbist_clear,

  // readers: line processors, hash key, tag key
  input  logic [3:0]            client_req,
  input  logic [3:0]            client_table_b,
  input  logic [3:0][5:0]       client_addr,
  output logic [3:0]            client_grant,
  output logic [3:0]            client_rvalid,
  output logic [1:0][255:0]     rdata_q,

  output logic [63:0]           key_valid,

  // key write
  input  logic                  keywrite_ready,
  input  logic                  keywrite_alone,
  input  logic [ENTRY_W-1:0]    keywrite_entry,
  input  logic [KEY_W-1:0]      keywrite_key,
  output logic                  keywrite_done,

  output logic                  buffer_req,
  output logic                  buffer_macro,
  output logic [5:0]            buffer_addr,
  input  logic                  buffer_grant,
  input  logic                  buffer_rvalid,
  input  logic [1:0][255:0]     buffer_rdata,

  output logic                  last_key_req,
  input  logic                  last_key_grant,
  output logic                  last_key_start,
  output logic [127:0]          last_key_cipher_key,
  input  logic                  last_key_done,
  input  logic [127:0]          last_key
);

  localparam logic [1:0] FIELD_WDATA = 2'd0;

  typedef enum logic [2:0] {
    KW_IDLE,
    KW_RESERVE,
    KW_READ_KEYS,
    KW_WAIT_KEYS,
    KW_RUN,
    KW_READ_HASH,
    KW_WAIT_HASH
  } keywrite_state_t;

  keywrite_state_t    state_q;
  logic [KEY_W-1:0]   key_id_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [63:0]        key_valid_q;
  logic [1:0]         write_we;
  logic [1:0][255:0]  write_data;
  logic [1:0][3:0]    table_grant;
  logic [1:0][3:0]    table_rvalid;

  // apply a key write: K1 and K2, K1's last round key from the tag cipher, then H and H'
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= KW_IDLE;
    end else begin
      case (state_q)
        KW_IDLE: begin
          if (keywrite_ready && keywrite_alone) begin
            state_q <= KW_RESERVE;
          end
        end
        KW_RESERVE: begin
          if (last_key_grant) begin
            state_q <= KW_READ_KEYS;
          end
        end
        KW_READ_KEYS: begin
          if (buffer_grant) begin
            state_q <= KW_WAIT_KEYS;
          end
        end
        KW_WAIT_KEYS: begin
          if (buffer_rvalid) begin
            state_q <= KW_RUN;
          end
        end
        KW_RUN: begin
          if (last_key_done) begin
            state_q <= KW_READ_HASH;
          end
        end
        KW_READ_HASH: begin
          if (buffer_grant) begin
            state_q <= KW_WAIT_HASH;
          end
        end
        KW_WAIT_HASH: begin
          if (buffer_rvalid) begin
            state_q <= KW_IDLE;
          end
        end
        default: begin
          state_q <= KW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == KW_IDLE) begin
      key_id_q <= keywrite_key;
      entry_q <= keywrite_entry;
    end
  end

  assign last_key_req = (state_q == KW_RESERVE) | (state_q == KW_READ_KEYS) | (state_q == KW_WAIT_KEYS) | (state_q == KW_RUN);
  assign last_key_start = (state_q == KW_WAIT_KEYS) & buffer_rvalid;
  assign last_key_cipher_key = buffer_rdata[0][127:0];

  assign buffer_req = (state_q == KW_READ_KEYS) | (state_q == KW_READ_HASH);
  assign buffer_macro = (state_q == KW_READ_HASH);
  assign buffer_addr = {entry_q, FIELD_WDATA};

  // write table A row {K2, K1}, then table B row {H', H, K1 last round key}
  assign write_we[0] = (state_q == KW_WAIT_KEYS) & buffer_rvalid;
  assign write_data[0] = buffer_rdata[0];
  assign write_we[1] = (state_q == KW_WAIT_HASH) & buffer_rvalid;
  assign write_data[1] = {buffer_rdata[1][127:0], last_key};

  assign keywrite_done = write_we[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= '0;
    end else if (mbist_clear) begin
      key_valid_q <= '0;
    end else if (keywrite_done) begin
      key_valid_q[key_id_q] <= 1'b1;
    end
  end

  assign key_valid = key_valid_q;

  // table A, then table B
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic [3:0] table_req;

    assign table_req = client_req & ((t == 0) ? ~client_table_b : client_table_b);

    mrg_sram_port #(
      .CLIENTS (4),
      .INDEX_W (2)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .mbist_active   (mbist_active),
      .mbist_ce       (mbist_ce),
      .mbist_we       (mbist_we),
      .mbist_addr     (mbist_addr),
      .mbist_wdata    (mbist_wdata),
      .priority_we    (write_we[t]),
      .priority_addr  (key_id_q),
      .priority_wdata (write_data[t]),
      .client_req     (table_req),
      .client_we      (4'b0000),
      .client_addr    (client_addr),
      .client_wdata   ('0),
      .client_grant   (table_grant[t]),
      .client_rvalid  (table_rvalid[t]),
      .rdata_q        (rdata_q[t])
    );
  end

  assign client_grant = table_grant[0] | table_grant[1];
  assign client_rvalid = table_rvalid[0] | table_rvalid[1];

endmodule
