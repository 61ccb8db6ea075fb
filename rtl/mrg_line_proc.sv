// Line processor

module mrg_line_proc
  import mrg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // entry assignment
  output logic                want,
  input  logic                assign_valid,
  input  logic [ENTRY_W-1:0]  assign_id,
  output logic [ENTRY_W-1:0]  entry,
  input  logic [ADDR_W-1:0]   entry_addr,
  input  logic [KEY_W-1:0]    entry_key,
  input  logic                entry_chained,
  input  logic [ENTRY_W-1:0]  entry_pred,

  // round unit slot
  output logic                cipher_start,
  output logic                cipher_decrypt,
  output logic [127:0]        cipher_key,
  output logic [127:0]        cipher_block,
  input  logic                cipher_idle,
  input  logic                cipher_done,
  input  logic [127:0]        cipher_result,

  // merge buffer
  output logic                buffer_req,
  output logic                buffer_macro,
  output logic                buffer_we,
  output logic [5:0]          buffer_addr,
  output logic [255:0]        buffer_wdata,
  input  logic                buffer_grant,
  input  logic                buffer_rvalid,
  input  logic [1:0][255:0]   buffer_rdata,

  // key table
  output logic                key_req,
  output logic                key_table_b,
  output logic [5:0]          key_addr,
  input  logic                key_grant,
  input  logic                key_rvalid,
  input  logic [1:0][255:0]   key_rdata,

  // progress
  output logic                merged_valid,
  output logic [ENTRY_W-1:0]  merged_id,
  output logic                taken_valid,
  output logic [ENTRY_W-1:0]  taken_id,
  output logic                encrypted_valid,
  output logic [ENTRY_W-1:0]  encrypted_id
);

  localparam logic [1:0] FIELD_WDATA = 2'd0;
  localparam logic [1:0] FIELD_AUX = 2'd1;
  localparam logic [1:0] FIELD_CIPHER = 2'd2;
  localparam logic [1:0] FIELD_PLAIN = 2'd3;

  // operations on the slot: tweak, four decryptions, four encryptions
  localparam logic [3:0] OP_TWEAK = 4'd0;
  localparam logic [3:0] OP_DECRYPT0 = 4'd1;
  localparam logic [3:0] OP_DECRYPT3 = 4'd4;
  localparam logic [3:0] OP_ENCRYPT0 = 4'd5;
  localparam logic [3:0] OP_ENCRYPT3 = 4'd8;

  // key kinds
  localparam logic [1:0] KEY_TWEAK = 2'd0;
  localparam logic [1:0] KEY_DECRYPT = 2'd1;
  localparam logic [1:0] KEY_ENCRYPT = 2'd2;

  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_FILL,
    PAIR_LOAD,
    PAIR_MERGE,
    PAIR_WRITE_PLAIN,
    PAIR_WRITE_CIPHER
  } pair_state_t;

  typedef enum logic [2:0] {
    MEM_NONE,
    MEM_WRITE_PAIR,
    MEM_READ_ENABLES,
    MEM_READ_BLOCK,
    MEM_READ_MERGE,
    MEM_READ_CHAIN
  } mem_op_t;

  // line context, loaded from the table the cycle after the assignment
  logic                ctx_valid_q;
  logic                ctx_fresh_q;
  logic                ctx_ready;
  logic [ENTRY_W-1:0]  ctx_entry_q;
  logic [ADDR_W-1:0]   ctx_addr_q;
  logic [KEY_W-1:0]    ctx_key_q;
  logic                ctx_chained_q;
  logic [ENTRY_W-1:0]  ctx_pred_q;
  logic                issued_all_q;
  logic [3:0]          issue_op_q;

  // staging for the next start
  logic [127:0]        block_q;
  logic                block_ok_q;
  logic [127:0]        key_q;
  logic                key_ok_q;
  logic [1:0]          key_kind_q;
  logic                key_wait_q;
  logic [1:0]          key_kind_wait_q;
  logic [63:0]         enables_q;
  logic                enables_ok_q;

  // operation in the slot
  logic                run_valid_q;
  logic [3:0]          run_op_q;
  logic [ENTRY_W-1:0]  run_entry_q;
  logic [127:0]        tweak_q;

  // block pair
  pair_state_t         pair_state_q;
  logic [255:0]        pair_q;
  logic                pair_index_q;
  logic [ENTRY_W-1:0]  pair_entry_q;
  logic [1:0]          plain_done_q;
  logic [1:0]          chain_loaded_q;

  // memory sequencing
  logic                mem_wait_q;
  mem_op_t             mem_op_q;
  logic                mem_index_q;
  mem_op_t             mem_op;

  // decode the operations

  logic                issue_tweak;
  logic                issue_decrypt;
  logic [1:0]          issue_block;
  logic [1:0]          issue_key_kind;
  logic [3:0]          issue_minus_one;
  logic                run_tweak;
  logic                run_decrypt;
  logic [1:0]          run_block;
  logic [3:0]          run_minus_one;
  logic [127:0]        issue_tweak_value;
  logic [127:0]        run_tweak_value;

  assign issue_tweak = (issue_op_q == OP_TWEAK);
  assign issue_decrypt = (issue_op_q >= OP_DECRYPT0) & (issue_op_q <= OP_DECRYPT3);
  assign issue_minus_one = issue_op_q - 4'd1;
  assign issue_block = issue_minus_one[1:0];
  assign run_tweak = (run_op_q == OP_TWEAK);
  assign run_decrypt = (run_op_q >= OP_DECRYPT0) & (run_op_q <= OP_DECRYPT3);
  assign run_minus_one = run_op_q - 4'd1;
  assign run_block = run_minus_one[1:0];

  always_comb begin
    issue_key_kind = KEY_ENCRYPT;
    if (issue_tweak) begin
      issue_key_kind = KEY_TWEAK;
    end else if (issue_decrypt) begin
      issue_key_kind = KEY_DECRYPT;
    end
  end

  mrg_tweak_alpha u_issue_tweak (
    .t0 (tweak_q),
    .j  (issue_block),
    .tj (issue_tweak_value)
  );

  mrg_tweak_alpha u_run_tweak (
    .t0 (tweak_q),
    .j  (run_block),
    .tj (run_tweak_value)
  );

  // start the next operation

  logic pending_op;
  logic key_match;

  assign ctx_ready = ctx_valid_q & ~ctx_fresh_q;
  assign pending_op = ctx_ready & ~issued_all_q;
  assign key_match = key_ok_q & (key_kind_q == issue_key_kind);
  assign cipher_start = pending_op & cipher_idle & ~run_valid_q & block_ok_q & key_match;
  assign cipher_decrypt = issue_decrypt;
  assign cipher_key = key_q;
  assign cipher_block = issue_tweak ? block_q : (block_q ^ issue_tweak_value);

  assign want = (~ctx_valid_q | issued_all_q) & ~key_wait_q;
  assign entry = ctx_entry_q;

  // take the slot result

  logic         result_ready;
  logic         capture;
  logic         out_pending_q;
  logic [127:0] result_value;
  logic         capture_allowed;

  assign result_ready = run_valid_q & (cipher_done | out_pending_q);
  assign result_value = cipher_result ^ run_tweak_value;

  always_comb begin
    capture_allowed = 1'b1;
    if (!run_tweak) begin
      if (run_block[0]) begin
        capture_allowed = (pair_state_q == PAIR_FILL);
      end else begin
        capture_allowed = (pair_state_q == PAIR_IDLE);
      end
    end
  end

  assign capture = result_ready & capture_allowed;

  // choose a buffer access

  logic         read_block_needed;
  logic         chain_needed;
  logic         chain_index;
  logic         enables_needed;

  assign read_block_needed = pending_op & ~block_ok_q & ~issue_tweak & (issue_decrypt | plain_done_q[issue_block[1]]);
  assign chain_index = chain_loaded_q[0];
  assign chain_needed = ctx_ready & ctx_chained_q & (pair_state_q == PAIR_IDLE) & ~result_ready & ~(&chain_loaded_q) & ~(chain_index & ~plain_done_q[0]);
  assign enables_needed = ctx_ready & ~enables_ok_q;

  always_comb begin
    mem_op = MEM_NONE;
    if (!mem_wait_q) begin
      if ((pair_state_q == PAIR_WRITE_PLAIN) || (pair_state_q == PAIR_WRITE_CIPHER)) begin
        mem_op = MEM_WRITE_PAIR;
      end else if (enables_needed) begin
        mem_op = MEM_READ_ENABLES;
      end else if (read_block_needed) begin
        mem_op = MEM_READ_BLOCK;
      end else if ((pair_state_q == PAIR_MERGE) && enables_ok_q) begin
        mem_op = MEM_READ_MERGE;
      end else if (chain_needed) begin
        mem_op = MEM_READ_CHAIN;
      end
    end
  end

  always_comb begin
    buffer_req = (mem_op != MEM_NONE);
    buffer_we = 1'b0;
    buffer_macro = 1'b0;
    buffer_addr = {ctx_entry_q, FIELD_AUX};
    buffer_wdata = pair_q;
    case (mem_op)
      MEM_WRITE_PAIR: begin
        buffer_we = 1'b1;
        buffer_macro = pair_index_q;
        if (pair_state_q == PAIR_WRITE_PLAIN) begin
          buffer_addr = {pair_entry_q, FIELD_PLAIN};
        end else begin
          buffer_addr = {pair_entry_q, FIELD_CIPHER};
        end
      end
      MEM_READ_BLOCK: begin
        buffer_macro = issue_block[1];
        if (issue_decrypt) begin
          buffer_addr = {ctx_entry_q, FIELD_CIPHER};
        end else begin
          buffer_addr = {ctx_entry_q, FIELD_PLAIN};
        end
      end
      MEM_READ_MERGE: begin
        buffer_macro = pair_index_q;
        buffer_addr = {pair_entry_q, FIELD_WDATA};
      end
      MEM_READ_CHAIN: begin
        buffer_macro = chain_index;
        buffer_addr = {ctx_pred_q, FIELD_PLAIN};
      end
      default: begin
      end
    endcase
  end

  // merge the new bytes over the old plaintext
  logic [255:0] merged_pair;
  logic [31:0]  pair_enables;

  assign pair_enables = pair_index_q ? enables_q[63:32] : enables_q[31:0];

  for (genvar i = 0; i < 32; i++) begin : g_merge
    assign merged_pair[8*i +: 8] = pair_enables[i] ? buffer_rdata[pair_index_q][8*i +: 8] : pair_q[8*i +: 8];
  end

  // report progress

  logic write_granted;
  logic read_back;

  assign write_granted = (mem_op == MEM_WRITE_PAIR) & buffer_grant;
  assign read_back = mem_wait_q & buffer_rvalid;

  assign merged_valid = write_granted & (pair_state_q == PAIR_WRITE_PLAIN) & pair_index_q;
  assign merged_id = pair_entry_q;
  assign encrypted_valid = write_granted & (pair_state_q == PAIR_WRITE_CIPHER) & pair_index_q;
  assign encrypted_id = pair_entry_q;
  assign taken_valid = read_back & (mem_op_q == MEM_READ_CHAIN) & mem_index_q;
  assign taken_id = ctx_entry_q;

  // request keys

  assign key_req = pending_op & ~key_match & ~key_wait_q;
  assign key_table_b = (issue_key_kind == KEY_DECRYPT);
  assign key_addr = ctx_key_q;

  // control state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q <= 1'b0;
      ctx_fresh_q <= 1'b0;
      issued_all_q <= 1'b0;
      block_ok_q <= 1'b0;
      key_ok_q <= 1'b0;
      key_wait_q <= 1'b0;
      enables_ok_q <= 1'b0;
      run_valid_q <= 1'b0;
      out_pending_q <= 1'b0;
      pair_state_q <= PAIR_IDLE;
      plain_done_q <= 2'b00;
      chain_loaded_q <= 2'b00;
      mem_wait_q <= 1'b0;
    end else begin
      // new line
      ctx_fresh_q <= assign_valid;
      if (assign_valid) begin
        ctx_valid_q <= 1'b1;
        issued_all_q <= 1'b0;
        issue_op_q <= OP_TWEAK;
        block_ok_q <= 1'b0;
        key_ok_q <= 1'b0;
        enables_ok_q <= 1'b0;
        plain_done_q <= 2'b00;
        chain_loaded_q <= 2'b00;
      end

      // stage the line address for the tweak
      if (pending_op && issue_tweak && !block_ok_q) begin
        block_ok_q <= 1'b1;
      end

      // start
      if (cipher_start) begin
        block_ok_q <= 1'b0;
        run_valid_q <= 1'b1;
        run_op_q <= issue_op_q;
        run_entry_q <= ctx_entry_q;
        if (issue_op_q == OP_ENCRYPT3) begin
          issued_all_q <= 1'b1;
        end else if (issue_tweak && ctx_chained_q) begin
          issue_op_q <= OP_ENCRYPT0;
        end else begin
          issue_op_q <= issue_op_q + 4'd1;
        end
      end

      // read keys
      if (key_req && key_grant) begin
        key_wait_q <= 1'b1;
        key_kind_wait_q <= issue_key_kind;
        key_ok_q <= 1'b0;
      end
      if (key_wait_q && key_rvalid) begin
        key_wait_q <= 1'b0;
        key_ok_q <= 1'b1;
        key_kind_q <= key_kind_wait_q;
      end

      // take the slot result
      if (cipher_done && !capture) begin
        out_pending_q <= 1'b1;
      end
      if (capture) begin
        out_pending_q <= 1'b0;
        run_valid_q <= 1'b0;
        if (!run_tweak) begin
          pair_index_q <= run_block[1];
          if (!run_block[0]) begin
            pair_state_q <= PAIR_FILL;
            pair_entry_q <= run_entry_q;
          end else if (run_decrypt) begin
            pair_state_q <= PAIR_MERGE;
          end else begin
            pair_state_q <= PAIR_WRITE_CIPHER;
          end
        end
      end

      // finish buffer accesses
      if (buffer_grant && !buffer_we) begin
        mem_wait_q <= 1'b1;
        mem_op_q <= mem_op;
        mem_index_q <= buffer_macro;
        if (mem_op == MEM_READ_CHAIN) begin
          pair_state_q <= PAIR_LOAD;
          pair_index_q <= chain_index;
          pair_entry_q <= ctx_entry_q;
        end
      end
      if (write_granted) begin
        pair_state_q <= PAIR_IDLE;
        if (pair_state_q == PAIR_WRITE_PLAIN) begin
          plain_done_q[pair_index_q] <= 1'b1;
        end
      end
      if (read_back) begin
        mem_wait_q <= 1'b0;
        case (mem_op_q)
          MEM_READ_ENABLES: begin
            enables_ok_q <= 1'b1;
          end
          MEM_READ_BLOCK: begin
            block_ok_q <= 1'b1;
          end
          MEM_READ_MERGE: begin
            pair_state_q <= PAIR_WRITE_PLAIN;
          end
          MEM_READ_CHAIN: begin
            pair_state_q <= PAIR_MERGE;
            chain_loaded_q[mem_index_q] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // data registers

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      ctx_entry_q <= assign_id;
    end
    if (ctx_fresh_q) begin
      ctx_addr_q <= entry_addr;
      ctx_key_q <= entry_key;
      ctx_chained_q <= entry_chained;
      ctx_pred_q <= entry_pred;
    end

    if (pending_op && issue_tweak && !block_ok_q) begin
      block_q <= {{(128 - ADDR_W){1'b0}}, ctx_addr_q};
    end
    if (read_back && (mem_op_q == MEM_READ_BLOCK)) begin
      if (issue_block[0]) begin
        block_q <= buffer_rdata[mem_index_q][255:128];
      end else begin
        block_q <= buffer_rdata[mem_index_q][127:0];
      end
    end

    if (key_wait_q && key_rvalid) begin
      case (key_kind_wait_q)
        KEY_TWEAK: begin
          key_q <= key_rdata[0][255:128];
        end
        KEY_DECRYPT: begin
          key_q <= key_rdata[1][127:0];
        end
        default: begin
          key_q <= key_rdata[0][127:0];
        end
      endcase
    end

    if (read_back && (mem_op_q == MEM_READ_ENABLES)) begin
      enables_q <= buffer_rdata[0][63:0];
    end

    if (capture && run_tweak) begin
      tweak_q <= cipher_result;
    end
    if (capture && !run_tweak) begin
      if (run_block[0]) begin
        pair_q[255:128] <= result_value;
      end else begin
        pair_q[127:0] <= result_value;
      end
    end
    if (read_back && (mem_op_q == MEM_READ_MERGE)) begin
      pair_q <= merged_pair;
    end
    if (read_back && (mem_op_q == MEM_READ_CHAIN)) begin
      pair_q <= buffer_rdata[mem_index_q];
    end
  end

endmodule
