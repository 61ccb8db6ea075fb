// Merge block parameters

package mrg_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int ENTRIES = 16;
  localparam int ENTRY_W = 4;
  localparam int KEY_W = 6;
  localparam int TAG_W = 8;
  localparam int ADDR_W = 34;
  localparam int FWD_SLOTS = 4;

  // scan chains
  // A top chain threads one chain of each of two slices, so a slice chain
  // holds at most 500 flops. The slice has 7,634 scan flops, and 15 chains
  // of 509 made top chains of 1,018.
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_OWN_CHAINS = 6;
  localparam int TOP_CHAINS = 4 * SLICE_CHAINS + TOP_OWN_CHAINS;

  // rotating pick
  // The lowest requester above the one served last wins, else the lowest of
  // all, so that every requester is served after at most ENTRIES - 1 others.
  function automatic logic [ENTRIES-1:0] rotating_pick(input logic [ENTRIES-1:0] request,
                                                       input logic [ENTRY_W-1:0] last);
    logic [ENTRIES-1:0] above;
    logic [ENTRIES-1:0] upper;
    above = ~((ENTRIES'(2) << last) - 1'b1);
    upper = request & above;
    if (|upper) begin
      return upper & (~upper + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // hazard replies
  localparam logic [1:0] REPLY_CLEAR = 2'd0;
  localparam logic [1:0] REPLY_HOLD = 2'd1;
  localparam logic [1:0] REPLY_FORWARD = 2'd2;

  // request operations
  localparam logic [1:0] OP_PWRITE = 2'd1;
  localparam logic [1:0] OP_KEYWRITE = 2'd2;

  // response kinds
  localparam logic [1:0] KIND_COMPLETION = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MAC_FAIL = 2'd1;
  localparam logic [1:0] STATUS_KEY_INVALID = 2'd2;
  localparam logic [1:0] STATUS_BAD_OP = 2'd3;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  // version 4 (bits 31:28) for release 1.4, whose TAP takes the MBIST start
  // on the falling edge of tck in Update-DR, so that the TAP tells it from
  // releases 1.3 (version 3), 1.1 and 1.2 (version 2) and 1.0 (version 1)
  localparam logic [31:0] IDCODE = 32'h4D5A0001;

endpackage
