// Response link

module mrg_return_link
  import mrg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  output logic                            rsp_valid,
  input  logic                            rsp_ready,
  output logic [1:0]                      rsp_kind,
  output logic [1:0]                      rsp_status,
  output logic [TAG_W-1:0]                rsp_tag,
  output logic [255:0]                    rsp_data,
  output logic                            rsp_last,

  // completions
  input  logic [ENTRIES-1:0]              completion_vec,
  input  logic [ENTRIES-1:0][TAG_W-1:0]   entry_tag,
  input  logic [ENTRIES-1:0][1:0]         entry_status,
  output logic                            completion_sent_valid,
  output logic [ENTRY_W-1:0]              completion_sent_id,

  // forward queue
  input  logic                            forward_push,
  input  logic [ENTRY_W-1:0]              forward_entry,
  input  logic [TAG_W-1:0]                forward_tag,
  output logic                            forward_free,
  output logic [ENTRIES-1:0]              forward_pending_vec,

  output logic                            buffer_req,
  output logic                            buffer_macro,
  output logic [5:0]                      buffer_addr,
  input  logic                            buffer_grant,
  input  logic                            buffer_rvalid,
  input  logic [1:0][255:0]               buffer_rdata
);

  localparam logic [1:0] FIELD_PLAIN = 2'd3;

  function automatic logic [ENTRY_W-1:0] entry_number(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] number;
    number[0] = |(onehot & 16'hAAAA);
    number[1] = |(onehot & 16'hCCCC);
    number[2] = |(onehot & 16'hF0F0);
    number[3] = |(onehot & 16'hFF00);
    return number;
  endfunction

  typedef enum logic [2:0] {
    RETURN_IDLE,
    RETURN_COMPLETION,
    RETURN_READ_BEAT0,
    RETURN_SEND_BEAT0,
    RETURN_READ_BEAT1,
    RETURN_SEND_BEAT1
  } return_state_t;

  // forward queue

  logic [FWD_SLOTS-1:0]              slot_valid_q;
  logic [FWD_SLOTS-1:0][ENTRY_W-1:0] slot_entry_q;
  logic [FWD_SLOTS-1:0][TAG_W-1:0]   slot_tag_q;
  logic [1:0]                        push_index_q;
  logic [1:0]                        pop_index_q;
  logic                              pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      push_index_q <= 2'd0;
      pop_index_q <= 2'd0;
    end else begin
      if (forward_push) begin
        slot_valid_q[push_index_q] <= 1'b1;
        push_index_q <= push_index_q + 2'd1;
      end
      if (pop) begin
        slot_valid_q[pop_index_q] <= 1'b0;
        pop_index_q <= pop_index_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_push) begin
      slot_entry_q[push_index_q] <= forward_entry;
      slot_tag_q[push_index_q] <= forward_tag;
    end
  end

  assign forward_free = ~(&slot_valid_q);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pending
    logic [FWD_SLOTS-1:0] slot_holds;
    for (genvar s = 0; s < FWD_SLOTS; s++) begin : g_slot
      assign slot_holds[s] = slot_valid_q[s] & (slot_entry_q[s] == e);
    end
    assign forward_pending_vec[e] = |slot_holds;
  end

  // alternate between forwards and completions

  return_state_t       state_q;
  logic                wait_q;
  logic                prefer_forward_q;
  logic                out_valid_q;
  logic                sent;
  logic                sent_completion_q;
  logic [ENTRY_W-1:0]  sent_id_q;
  logic [ENTRIES-1:0]  completion_open;
  logic [ENTRIES-1:0]  completion_pick;
  logic [ENTRY_W-1:0]  completion_last_q;
  logic [ENTRY_W-1:0]  completion_id;
  logic                forward_waiting;
  logic                completion_waiting;
  logic                start_forward;
  logic                start_completion;
  logic                read_state;
  logic                read_back;
  logic [ENTRY_W-1:0]  head_entry;
  logic [TAG_W-1:0]    head_tag;

  // skip a sent completion, which the table sees one cycle late
  assign completion_open = completion_vec & ~((sent_completion_q ? (ENTRIES'(1) << sent_id_q) : '0));
  assign completion_pick = rotating_pick(completion_open, completion_last_q);
  assign completion_id = entry_number(completion_pick);
  assign completion_waiting = |completion_open;
  assign forward_waiting = slot_valid_q[pop_index_q];
  assign head_entry = slot_entry_q[pop_index_q];
  assign head_tag = slot_tag_q[pop_index_q];

  assign start_forward = (state_q == RETURN_IDLE) & forward_waiting & (prefer_forward_q | ~completion_waiting);
  assign start_completion = (state_q == RETURN_IDLE) & completion_waiting & ~start_forward;

  assign read_state = (state_q == RETURN_READ_BEAT0) | (state_q == RETURN_READ_BEAT1);
  assign buffer_req = read_state & ~wait_q;
  assign buffer_macro = (state_q == RETURN_READ_BEAT1);
  assign buffer_addr = {head_entry, FIELD_PLAIN};
  assign read_back = wait_q & buffer_rvalid;

  assign sent = out_valid_q & rsp_ready;
  assign pop = sent & (state_q == RETURN_SEND_BEAT1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RETURN_IDLE;
      wait_q <= 1'b0;
      prefer_forward_q <= 1'b0;
      out_valid_q <= 1'b0;
      sent_completion_q <= 1'b0;
      completion_last_q <= ENTRY_W'(ENTRIES - 1);
    end else begin
      out_valid_q <= out_valid_q & ~rsp_ready;
      sent_completion_q <= sent & (state_q == RETURN_COMPLETION);
      if (buffer_req && buffer_grant) begin
        wait_q <= 1'b1;
      end
      if (read_back) begin
        wait_q <= 1'b0;
      end
      if (start_forward || start_completion) begin
        prefer_forward_q <= start_completion;
      end
      if (start_completion) begin
        completion_last_q <= completion_id;
      end
      case (state_q)
        RETURN_IDLE: begin
          if (start_forward) begin
            state_q <= RETURN_READ_BEAT0;
          end else if (start_completion) begin
            out_valid_q <= 1'b1;
            state_q <= RETURN_COMPLETION;
          end
        end
        RETURN_COMPLETION: begin
          if (sent) begin
            state_q <= RETURN_IDLE;
          end
        end
        RETURN_READ_BEAT0: begin
          if (read_back) begin
            out_valid_q <= 1'b1;
            state_q <= RETURN_SEND_BEAT0;
          end
        end
        RETURN_SEND_BEAT0: begin
          if (sent) begin
            state_q <= RETURN_READ_BEAT1;
          end
        end
        RETURN_READ_BEAT1: begin
          if (read_back) begin
            out_valid_q <= 1'b1;
            state_q <= RETURN_SEND_BEAT1;
          end
        end
        RETURN_SEND_BEAT1: begin
          if (sent) begin
            state_q <= RETURN_IDLE;
          end
        end
        default: begin
          state_q <= RETURN_IDLE;
        end
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (start_completion) begin
      rsp_kind <= KIND_COMPLETION;
      rsp_status <= entry_status[completion_id];
      rsp_tag <= entry_tag[completion_id];
      rsp_data <= '0;
      rsp_last <= 1'b1;
      sent_id_q <= completion_id;
    end
    if (read_back) begin
      rsp_kind <= KIND_FORWARD;
      rsp_status <= STATUS_OK;
      rsp_tag <= head_tag;
      rsp_data <= buffer_rdata[buffer_macro];
      rsp_last <= (state_q == RETURN_READ_BEAT1);
    end
  end

  assign rsp_valid = out_valid_q;
  assign completion_sent_valid = sent_completion_q;
  assign completion_sent_id = sent_id_q;

endmodule
