// Response return arbiter

module mrg_return_arbiter
  import mrg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slice response links
  input  logic [7:0]            slice_rsp_valid,
  output logic [7:0]            slice_rsp_ready,
  input  logic [7:0][1:0]       slice_rsp_kind,
  input  logic [7:0][1:0]       slice_rsp_status,
  input  logic [7:0][TAG_W-1:0] slice_rsp_tag,
  input  logic [7:0][255:0]     slice_rsp_data,
  input  logic [7:0]            slice_rsp_last,

  // completions made by the top
  input  logic                  top_valid,
  output logic                  top_ready,
  input  logic [1:0]            top_status,
  input  logic [TAG_W-1:0]      top_tag,

  // to the response port
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [1:0]            out_kind,
  output logic [1:0]            out_status,
  output logic [TAG_W-1:0]      out_tag,
  output logic [2:0]            out_chan,
  output logic [255:0]          out_data,
  output logic                  out_last
);

  localparam int BEAT_W = 2 + 2 + TAG_W + 256 + 1;

  logic [7:0][BEAT_W-1:0] slice_beat;
  logic [7:0][BEAT_W-1:0] held_beat_q;
  logic [7:0]             held_q;
  logic [7:0]             ready_q;
  logic [7:0]             take;
  logic [7:0]             held_next;
  logic [BEAT_W-1:0]      top_beat;
  logic [BEAT_W-1:0]      out_beat;

  logic [8:0]             request;
  logic [8:0]             request_above;
  logic [8:0]             pick;
  logic [8:0]             grant;
  logic [8:0]             above_grant_q;
  logic [8:0]             locked_grant_q;
  logic                   locked_q;
  logic [8:0]             last_beat;
  logic                   send;
  logic                   send_last;
  logic [8:0]             grant_span;

  // pack the incoming beats
  assign slice_beat[0] = {slice_rsp_kind[0], slice_rsp_status[0], slice_rsp_tag[0], slice_rsp_data[0], slice_rsp_last[0]};
  assign slice_beat[1] = {slice_rsp_kind[1], slice_rsp_status[1], slice_rsp_tag[1], slice_rsp_data[1], slice_rsp_last[1]};
  assign slice_beat[2] = {slice_rsp_kind[2], slice_rsp_status[2], slice_rsp_tag[2], slice_rsp_data[2], slice_rsp_last[2]};
  assign slice_beat[3] = {slice_rsp_kind[3], slice_rsp_status[3], slice_rsp_tag[3], slice_rsp_data[3], slice_rsp_last[3]};
  assign slice_beat[4] = {slice_rsp_kind[4], slice_rsp_status[4], slice_rsp_tag[4], slice_rsp_data[4], slice_rsp_last[4]};
  assign slice_beat[5] = {slice_rsp_kind[5], slice_rsp_status[5], slice_rsp_tag[5], slice_rsp_data[5], slice_rsp_last[5]};
  assign slice_beat[6] = {slice_rsp_kind[6], slice_rsp_status[6], slice_rsp_tag[6], slice_rsp_data[6], slice_rsp_last[6]};
  assign slice_beat[7] = {slice_rsp_kind[7], slice_rsp_status[7], slice_rsp_tag[7], slice_rsp_data[7], slice_rsp_last[7]};
  assign top_beat = {KIND_COMPLETION, top_status, top_tag, 256'd0, 1'b1};

  // Hold one beat per slice at the west end. The ready is registered, so a
  // slice link carries at most one beat every second cycle.
  assign take = slice_rsp_valid & ready_q;
  assign held_next = (held_q & ~({8{send}} & grant[7:0])) | take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 8'd0;
      ready_q <= 8'd0;
    end else begin
      held_q <= held_next;
      ready_q <= ~held_next;
    end
  end

  // An empty register loads on every cycle, which keeps the slice's valid
  // off the enables.
  always_ff @(posedge clk) begin
    if (ready_q[0]) held_beat_q[0] <= slice_beat[0];
    if (ready_q[1]) held_beat_q[1] <= slice_beat[1];
    if (ready_q[2]) held_beat_q[2] <= slice_beat[2];
    if (ready_q[3]) held_beat_q[3] <= slice_beat[3];
    if (ready_q[4]) held_beat_q[4] <= slice_beat[4];
    if (ready_q[5]) held_beat_q[5] <= slice_beat[5];
    if (ready_q[6]) held_beat_q[6] <= slice_beat[6];
    if (ready_q[7]) held_beat_q[7] <= slice_beat[7];
  end

  // bits at or below each set bit
  function automatic logic [8:0] at_or_below(input logic [8:0] value);
    logic [8:0] span1;
    logic [8:0] span2;
    logic [8:0] span4;
    span1 = value | {value[7:0], 1'b0};
    span2 = span1 | {span1[6:0], 2'b0};
    span4 = span2 | {span2[4:0], 4'b0};
    return span4 | {span4[0], 8'b0};
  endfunction

  // lowest set bit
  function automatic logic [8:0] lowest(input logic [8:0] value);
    logic [8:0] span;
    span = at_or_below(value);
    return value & ~{span[7:0], 1'b0};
  endfunction

  // Round robin from the source after the last grant. A register holds the
  // sources above the last grant as a mask, so no pointer is decoded on the
  // grant path.
  assign request = {top_valid, held_q};
  assign request_above = request & above_grant_q;
  assign pick = (|request_above) ? lowest(request_above) : lowest(request);

  // keep the grant until the last beat of a packet
  assign grant = locked_q ? locked_grant_q : pick;
  assign out_valid = locked_q ? (|(locked_grant_q & request)) : (|request);
  assign send = out_valid & out_ready;
  assign last_beat = {1'b1, held_beat_q[7][0], held_beat_q[6][0], held_beat_q[5][0], held_beat_q[4][0], held_beat_q[3][0], held_beat_q[2][0], held_beat_q[1][0], held_beat_q[0][0]};
  assign send_last = |(grant & last_beat);
  assign grant_span = at_or_below(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_grant_q <= 9'd0;
      locked_q <= 1'b0;
    end else if (send) begin
      above_grant_q <= {grant_span[7:0], 1'b0};
      locked_q <= ~send_last;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      locked_grant_q <= grant;
    end
  end

  // select the granted beat
  assign out_beat = ({BEAT_W{grant[0]}} & held_beat_q[0])
                  | ({BEAT_W{grant[1]}} & held_beat_q[1])
                  | ({BEAT_W{grant[2]}} & held_beat_q[2])
                  | ({BEAT_W{grant[3]}} & held_beat_q[3])
                  | ({BEAT_W{grant[4]}} & held_beat_q[4])
                  | ({BEAT_W{grant[5]}} & held_beat_q[5])
                  | ({BEAT_W{grant[6]}} & held_beat_q[6])
                  | ({BEAT_W{grant[7]}} & held_beat_q[7])
                  | ({BEAT_W{grant[8]}} & top_beat);

  assign {out_kind, out_status, out_tag, out_data, out_last} = out_beat;

  // slice number of the grant, zero for the top
  assign out_chan[0] = grant[1] | grant[3] | grant[5] | grant[7];
  assign out_chan[1] = grant[2] | grant[3] | grant[6] | grant[7];
  assign out_chan[2] = grant[4] | grant[5] | grant[6] | grant[7];

  assign slice_rsp_ready = ready_q;
  assign top_ready = grant[8] & out_ready;

  // check the grant
  grant_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  top_single_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) locked_q |-> !locked_grant_q[8]);

endmodule
