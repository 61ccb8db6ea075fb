// Request distributor

module mrg_distributor
  import mrg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // request from the fabric port
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1:0]        in_op,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [ADDR_W-1:0] in_addr,
  input  logic [KEY_W-1:0]  in_key,
  input  logic [255:0]      in_data,
  input  logic [31:0]       in_be,

  // key write and bad op hand-off to the configuration decoder
  output logic              keywrite_start,
  output logic [TAG_W-1:0]  keywrite_tag,
  input  logic              keywrite_busy,
  output logic              badop_valid,
  input  logic              badop_ready,
  output logic [TAG_W-1:0]  badop_tag,

  // per-slice handshake
  output logic [7:0]        slice_req_valid,
  input  logic [7:0]        slice_req_ready,

  // west bus, slices 0, 1, 4 and 5
  output logic [1:0]        west_req_op,
  output logic [TAG_W-1:0]  west_req_tag,
  output logic [ADDR_W-1:0] west_req_addr,
  output logic [KEY_W-1:0]  west_req_key,
  output logic [255:0]      west_req_data,
  output logic [31:0]       west_req_be,

  // east bus, slices 2, 3, 6 and 7
  output logic [1:0]        east_req_op,
  output logic [TAG_W-1:0]  east_req_tag,
  output logic [ADDR_W-1:0] east_req_addr,
  output logic [KEY_W-1:0]  east_req_key,
  output logic [255:0]      east_req_data,
  output logic [31:0]       east_req_be
);

  localparam int PAYLOAD_W = 2 + TAG_W + ADDR_W + KEY_W + 256 + 32;
  localparam logic [7:0] WEST_SLICES = 8'b0011_0011;
  localparam logic [7:0] EAST_SLICES = 8'b1100_1100;

  logic                 second_beat_q;
  logic [7:0]           route_q;
  logic                 route_bad_q;
  logic [TAG_W-1:0]     route_tag_q;
  logic                 op_pwrite;
  logic                 op_keywrite;
  logic [7:0]           first_route;
  logic                 first_bad;
  logic [7:0]           route;
  logic                 bad;
  logic                 keywrite_blocked;
  logic                 accept;
  logic [PAYLOAD_W-1:0] in_payload;

  logic                 head_in_valid;
  logic                 head_in_ready;
  logic                 head_valid;
  logic                 head_ready;
  logic [PAYLOAD_W-1:0] head_payload;
  logic [7:0]           head_route;
  logic [7:0]           head_taken_q;
  logic [7:0]           head_wait;
  logic [7:0]           head_take;
  logic                 spine_taken_q;
  logic                 spine_wait;
  logic                 spine_take;

  logic                 middle_in_ready;
  logic                 middle_valid;
  logic                 middle_ready;
  logic [PAYLOAD_W-1:0] middle_payload;
  logic [3:0]           middle_route;
  logic [3:0]           middle_taken_q;
  logic [3:0]           middle_wait;
  logic [3:0]           middle_take;
  logic [3:0]           east_ready;

  // decode the first beat
  assign op_pwrite = in_op == OP_PWRITE;
  assign op_keywrite = in_op == OP_KEYWRITE;
  assign first_bad = ~op_pwrite & ~op_keywrite;
  assign first_route = op_keywrite ? 8'hff : ({7'd0, op_pwrite} << in_addr[2:0]);

  // the second beat follows the first
  assign route = second_beat_q ? route_q : first_route;
  assign bad = second_beat_q ? route_bad_q : first_bad;

  // hold a key write while the previous one is unanswered
  assign keywrite_blocked = ~second_beat_q & op_keywrite & keywrite_busy;

  // accept or drop the beat
  assign head_in_valid = in_valid & ~bad & ~keywrite_blocked;
  assign in_ready = bad ? (~second_beat_q | badop_ready) : (head_in_ready & ~keywrite_blocked);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
    end else if (accept) begin
      second_beat_q <= ~second_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !second_beat_q) begin
      route_q <= first_route;
      route_bad_q <= first_bad;
      route_tag_q <= in_tag;
    end
  end

  // configuration hand-off
  assign keywrite_start = accept & ~second_beat_q & op_keywrite;
  assign keywrite_tag = in_tag;
  assign badop_valid = in_valid & second_beat_q & route_bad_q;
  assign badop_tag = route_tag_q;

  // head stage at the west end of the spine
  assign in_payload = {in_op, in_tag, in_addr, in_key, in_data, in_be};

  mrg_skid_buffer #(
    .WIDTH     (PAYLOAD_W + 8),
    .CONTROL_W (8)
  ) u_head (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_in_valid),
    .in_ready  (head_in_ready),
    .in_data   ({in_payload, route}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_payload, head_route})
  );

  // west slices take from the head
  assign head_wait = {8{head_valid}} & head_route & WEST_SLICES & ~head_taken_q;
  assign head_take = head_wait & slice_req_ready;

  // the middle stage takes the beat for the east slices
  assign spine_wait = head_valid & (|(head_route & EAST_SLICES)) & ~spine_taken_q;
  assign spine_take = spine_wait & middle_in_ready;

  // retire the head beat once every destination has it
  assign head_ready = ((head_wait & ~head_take) == 8'd0) & ~(spine_wait & ~spine_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_taken_q <= 8'd0;
      spine_taken_q <= 1'b0;
    end else if (head_valid && head_ready) begin
      head_taken_q <= 8'd0;
      spine_taken_q <= 1'b0;
    end else begin
      head_taken_q <= head_taken_q | head_take;
      spine_taken_q <= spine_taken_q | spine_take;
    end
  end

  // middle stage of the spine
  mrg_skid_buffer #(
    .WIDTH     (PAYLOAD_W + 4),
    .CONTROL_W (4)
  ) u_middle (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (spine_wait),
    .in_ready  (middle_in_ready),
    .in_data   ({head_payload, head_route[7], head_route[6], head_route[3], head_route[2]}),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  ({middle_payload, middle_route})
  );

  // east slices take from the middle stage
  assign east_ready = {slice_req_ready[7], slice_req_ready[6], slice_req_ready[3], slice_req_ready[2]};
  assign middle_wait = {4{middle_valid}} & middle_route & ~middle_taken_q;
  assign middle_take = middle_wait & east_ready;
  assign middle_ready = (middle_wait & ~middle_take) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_taken_q <= 4'd0;
    end else if (middle_valid && middle_ready) begin
      middle_taken_q <= 4'd0;
    end else begin
      middle_taken_q <= middle_taken_q | middle_take;
    end
  end

  // per-slice valid
  assign slice_req_valid = {middle_wait[3], middle_wait[2], head_wait[5], head_wait[4], middle_wait[1], middle_wait[0], head_wait[1], head_wait[0]};

  // request buses
  assign {west_req_op, west_req_tag, west_req_addr, west_req_key, west_req_data, west_req_be} = head_payload;
  assign {east_req_op, east_req_tag, east_req_addr, east_req_key, east_req_data, east_req_be} = middle_payload;

endmodule
