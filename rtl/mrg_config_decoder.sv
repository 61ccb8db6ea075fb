// Key write tracking and top completions

module mrg_config_decoder
  import mrg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // from the distributor
  input  logic             keywrite_start,
  input  logic [TAG_W-1:0] keywrite_tag,
  output logic             keywrite_busy,
  input  logic             badop_valid,
  output logic             badop_ready,
  input  logic [TAG_W-1:0] badop_tag,

  // one pulse from each slice per key write
  input  logic [7:0]       key_done,

  // completion to the return arbiter
  output logic             done_valid,
  input  logic             done_ready,
  output logic [1:0]       done_status,
  output logic [TAG_W-1:0] done_tag
);

  logic             keywrite_busy_q;
  logic [TAG_W-1:0] keywrite_tag_q;
  logic [7:0]       key_done_seen_q;
  logic             keywrite_complete;
  logic             keywrite_sent;
  logic             badop_full_q;
  logic [TAG_W-1:0] badop_tag_q;
  logic             badop_sent;

  // key write in flight
  assign keywrite_complete = keywrite_busy_q & (&key_done_seen_q);
  assign keywrite_sent = keywrite_complete & done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keywrite_busy_q <= 1'b0;
      key_done_seen_q <= 8'd0;
    end else if (keywrite_sent) begin
      keywrite_busy_q <= 1'b0;
      key_done_seen_q <= 8'd0;
    end else begin
      keywrite_busy_q <= keywrite_busy_q | keywrite_start;
      key_done_seen_q <= key_done_seen_q | key_done;
    end
  end

  always_ff @(posedge clk) begin
    if (keywrite_start) begin
      keywrite_tag_q <= keywrite_tag;
    end
  end

  // bad op answer slot
  assign badop_sent = ~keywrite_complete & badop_full_q & done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      badop_full_q <= 1'b0;
    end else if (badop_valid && !badop_full_q) begin
      badop_full_q <= 1'b1;
    end else if (badop_sent) begin
      badop_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (badop_valid && !badop_full_q) begin
      badop_tag_q <= badop_tag;
    end
  end

  // key write answers go first because at most one is in flight
  assign done_valid = keywrite_complete | badop_full_q;
  assign done_status = keywrite_complete ? STATUS_OK : STATUS_BAD_OP;
  assign done_tag = keywrite_complete ? keywrite_tag_q : badop_tag_q;

  assign keywrite_busy = keywrite_busy_q;
  assign badop_ready = ~badop_full_q;

  // check hand-off rules
  single_keywrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) keywrite_start |-> !keywrite_busy_q);
  no_early_key_done: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|key_done) |-> keywrite_busy_q);

endmodule
