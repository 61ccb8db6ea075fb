// Write-back link

module mrg_link_write
  import mrg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  output logic                            link_wr_valid,
  input  logic                            link_wr_ready,
  output logic [ADDR_W-1:0]               link_wr_addr,
  output logic [255:0]                    link_wr_data,
  output logic [63:0]                     link_wr_mac,
  output logic                            link_wr_last,

  input  logic [ENTRIES-1:0]              write_vec,
  input  logic [ENTRIES-1:0][ADDR_W-1:0]  entry_addr,
  output logic                            write_start_valid,
  output logic [ENTRY_W-1:0]              write_start_id,
  output logic                            write_accept_valid,
  output logic [ENTRY_W-1:0]              write_accept_id,

  output logic                            buffer_req,
  output logic                            buffer_macro,
  output logic [5:0]                      buffer_addr,
  input  logic                            buffer_grant,
  input  logic                            buffer_rvalid,
  input  logic [1:0][255:0]               buffer_rdata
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

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_READ_MAC,
    WRITE_READ_BEAT0,
    WRITE_SEND_BEAT0,
    WRITE_READ_BEAT1,
    WRITE_SEND_BEAT1
  } write_state_t;

  write_state_t        state_q;
  logic                wait_q;
  logic [ENTRY_W-1:0]  entry_q;
  logic                out_valid_q;
  logic                accept_q;
  logic [ENTRY_W-1:0]  accept_id_q;
  logic [ENTRIES-1:0]  write_pick;
  logic [ENTRY_W-1:0]  write_last_q;
  logic                read_state;
  logic                read_back;
  logic                sent;

  assign write_pick = rotating_pick(write_vec, write_last_q);
  assign write_start_valid = (state_q == WRITE_IDLE) & (|write_vec);
  assign write_start_id = entry_number(write_pick);

  // read the MAC from field 1 of macro 1, then the two ciphertext beats from field 2
  assign read_state = (state_q == WRITE_READ_MAC) | (state_q == WRITE_READ_BEAT0) | (state_q == WRITE_READ_BEAT1);
  assign buffer_req = read_state & ~wait_q;
  assign buffer_macro = (state_q != WRITE_READ_BEAT0);
  assign buffer_addr = {entry_q, ((state_q == WRITE_READ_MAC) ? FIELD_AUX : FIELD_CIPHER)};
  assign read_back = wait_q & buffer_rvalid;

  assign sent = out_valid_q & link_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WRITE_IDLE;
      wait_q <= 1'b0;
      out_valid_q <= 1'b0;
      accept_q <= 1'b0;
      write_last_q <= ENTRY_W'(ENTRIES - 1);
    end else begin
      accept_q <= sent & link_wr_last;
      if (write_start_valid) begin
        write_last_q <= write_start_id;
      end
      out_valid_q <= out_valid_q & ~link_wr_ready;
      if (buffer_req && buffer_grant) begin
        wait_q <= 1'b1;
      end
      if (read_back) begin
        wait_q <= 1'b0;
      end
      case (state_q)
        WRITE_IDLE: begin
          if (write_start_valid) begin
            state_q <= WRITE_READ_MAC;
          end
        end
        WRITE_READ_MAC: begin
          if (read_back) begin
            state_q <= WRITE_READ_BEAT0;
          end
        end
        WRITE_READ_BEAT0: begin
          if (read_back) begin
            out_valid_q <= 1'b1;
            state_q <= WRITE_SEND_BEAT0;
          end
        end
        WRITE_SEND_BEAT0: begin
          if (sent) begin
            state_q <= WRITE_READ_BEAT1;
          end
        end
        WRITE_READ_BEAT1: begin
          if (read_back) begin
            out_valid_q <= 1'b1;
            state_q <= WRITE_SEND_BEAT1;
          end
        end
        WRITE_SEND_BEAT1: begin
          if (sent) begin
            state_q <= WRITE_IDLE;
          end
        end
        default: begin
          state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_start_valid) begin
      entry_q <= write_start_id;
      link_wr_addr <= entry_addr[write_start_id];
    end
    if (read_back && (state_q == WRITE_READ_MAC)) begin
      link_wr_mac <= buffer_rdata[1][63:0];
    end
    if (read_back && (state_q == WRITE_READ_BEAT0)) begin
      link_wr_data <= buffer_rdata[0];
      link_wr_last <= 1'b0;
    end
    if (read_back && (state_q == WRITE_READ_BEAT1)) begin
      link_wr_data <= buffer_rdata[1];
      link_wr_last <= 1'b1;
    end
    if (sent && link_wr_last) begin
      accept_id_q <= entry_q;
    end
  end

  assign link_wr_valid = out_valid_q;
  assign write_accept_valid = accept_q;
  assign write_accept_id = accept_id_q;

endmodule
