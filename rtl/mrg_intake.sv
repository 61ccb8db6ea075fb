// Request intake

module mrg_intake
  import mrg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [1:0]          req_op,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [KEY_W-1:0]    req_key,
  input  logic [255:0]        req_data,
  input  logic [31:0]         req_be,

  input  logic                free_any,
  input  logic                free_two,
  input  logic [ENTRY_W-1:0]  alloc_id,
  output logic                alloc_valid,
  output logic                alloc_keywrite,
  output logic [ADDR_W-1:0]   alloc_addr,
  output logic [KEY_W-1:0]    alloc_key,
  output logic [TAG_W-1:0]    alloc_tag,

  output logic [1:0]          buffer_we,
  output logic [1:0][5:0]     buffer_addr,
  output logic [1:0][255:0]   buffer_wdata,

  output logic                keywrite_ready,
  input  logic                keywrite_done,
  input  logic                mbist_hold,
  output logic                intake_idle,
  output logic                beat1_pending,
  output logic [ENTRY_W-1:0]  beat1_entry
);

  localparam logic [1:0] FIELD_WDATA = 2'd0;
  localparam logic [1:0] FIELD_AUX = 2'd1;

  logic               req_ready_q;
  logic               transfer;
  logic               expect_beat1_q;
  logic               in_valid_q;
  logic               in_beat1_q;
  logic [1:0]         in_op_q;
  logic [TAG_W-1:0]   in_tag_q;
  logic [ADDR_W-1:0]  in_addr_q;
  logic [KEY_W-1:0]   in_key_q;
  logic [255:0]       in_data_q;
  logic [31:0]        in_be_q;
  logic               in_keywrite;
  logic [ENTRY_W-1:0] packet_entry_q;
  logic               packet_keywrite_q;
  logic [31:0]        be_low_q;
  logic               keywrite_open_q;
  logic               keywrite_full_q;
  logic               keywrite_open_next;
  logic               next_beat1;
  logic               entry_for_next;
  logic               ready_next;

  assign transfer = req_valid & req_ready_q;
  assign req_ready = req_ready_q;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_beat1_q <= 1'b0;
      expect_beat1_q <= 1'b0;
    end else begin
      in_valid_q <= transfer;
      in_beat1_q <= expect_beat1_q;
      expect_beat1_q <= expect_beat1_q ^ transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_op_q <= req_op;
    in_tag_q <= req_tag;
    in_addr_q <= req_addr;
    in_key_q <= req_key;
    in_data_q <= req_data;
    in_be_q <= req_be;
  end

  // allocate on the first beat
  assign in_keywrite = (in_op_q == OP_KEYWRITE);
  assign alloc_valid = in_valid_q & ~in_beat1_q;
  assign alloc_keywrite = in_keywrite;
  assign alloc_addr = in_addr_q;
  assign alloc_key = in_key_q;
  assign alloc_tag = in_tag_q;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      packet_entry_q <= alloc_id;
      packet_keywrite_q <= in_keywrite;
      be_low_q <= in_be_q;
    end
  end

  // write beat 0 to macro 0, then beat 1 to macro 1 and the byte enables to macro 0
  always_comb begin
    buffer_we = 2'b00;
    buffer_addr[0] = {alloc_id, FIELD_WDATA};
    buffer_addr[1] = {packet_entry_q, FIELD_WDATA};
    buffer_wdata[0] = in_data_q;
    buffer_wdata[1] = in_data_q;
    if (alloc_valid) begin
      buffer_we[0] = 1'b1;
    end
    if (in_valid_q && in_beat1_q) begin
      buffer_we[1] = 1'b1;
      if (!packet_keywrite_q) begin
        buffer_we[0] = 1'b1;
        buffer_addr[0] = {packet_entry_q, FIELD_AUX};
        buffer_wdata[0] = {192'b0, in_be_q, be_low_q};
      end
    end
  end

  // hold a key write from its first beat until it is applied
  always_comb begin
    keywrite_open_next = keywrite_open_q;
    if (alloc_valid && in_keywrite) begin
      keywrite_open_next = 1'b1;
    end
    if (keywrite_done) begin
      keywrite_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keywrite_open_q <= 1'b0;
      keywrite_full_q <= 1'b0;
    end else begin
      keywrite_open_q <= keywrite_open_next;
      if (in_valid_q && in_beat1_q && packet_keywrite_q) begin
        keywrite_full_q <= 1'b1;
      end
      if (keywrite_done) begin
        keywrite_full_q <= 1'b0;
      end
    end
  end

  assign keywrite_ready = keywrite_full_q;

  // take a second beat always, a first beat only with an entry left after this cycle's allocation
  assign next_beat1 = expect_beat1_q ^ transfer;
  assign entry_for_next = free_two | (free_any & ~alloc_valid);
  assign ready_next = next_beat1 | (entry_for_next & ~keywrite_open_next & ~mbist_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= ready_next;
    end
  end

  assign intake_idle = ~in_valid_q & ~expect_beat1_q & ~keywrite_open_q;

  // The entry of a packet whose second beat is not yet in the buffer must
  // not reach a line processor, which would merge the buffer's old bytes.
  assign beat1_pending = expect_beat1_q | (in_valid_q & in_beat1_q);
  assign beat1_entry = packet_entry_q;

  // check that a first beat finds a free entry
  always_ff @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      assert (free_any);
    end
  end

endmodule
