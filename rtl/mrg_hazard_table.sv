// Hazard table

module mrg_hazard_table
  import mrg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lookups
  output logic                              hz_ready,
  input  logic                              hz_rd_valid,
  input  logic [ADDR_W-1:0]                 hz_rd_addr,
  input  logic [KEY_W-1:0]                  hz_rd_key,
  input  logic [TAG_W-1:0]                  hz_rd_tag,
  input  logic                              hz_wr_valid,
  input  logic [ADDR_W-1:0]                 hz_wr_addr,
  input  logic                              hz_vic_valid,
  input  logic [ADDR_W-1:0]                 hz_vic_addr,
  output logic                              hz_rd_reply_valid,
  output logic [1:0]                        hz_rd_reply,
  output logic                              hz_wr_reply_valid,
  output logic [1:0]                        hz_wr_reply,
  output logic                              hz_vic_reply_valid,
  output logic [1:0]                        hz_vic_reply,

  // allocation
  input  logic                              alloc_valid,
  input  logic                              alloc_keywrite,
  input  logic [ADDR_W-1:0]                 alloc_addr,
  input  logic [KEY_W-1:0]                  alloc_key,
  input  logic [TAG_W-1:0]                  alloc_tag,
  output logic [ENTRY_W-1:0]                alloc_id,
  output logic                              free_any,
  output logic                              free_two,

  // entry contents
  output logic [ENTRIES-1:0][ADDR_W-1:0]    entry_addr,
  output logic [ENTRIES-1:0][KEY_W-1:0]     entry_key,
  output logic [ENTRIES-1:0][TAG_W-1:0]     entry_tag,
  output logic [ENTRIES-1:0][1:0]           entry_status,
  output logic [ENTRIES-1:0][ENTRY_W-1:0]   entry_pred,
  output logic [ENTRIES-1:0]                entry_chained,

  // old-line reads
  output logic [ENTRIES-1:0]                read_vec,
  input  logic                              read_issue_valid,
  input  logic [ENTRY_W-1:0]                read_issue_id,
  output logic [ENTRIES-1:0]                data_wait_vec,
  input  logic                              data_done_valid,
  input  logic [ENTRY_W-1:0]                data_done_id,

  // MAC checks and new MACs
  output logic [ENTRIES-1:0]                check_vec,
  input  logic                              check_take_valid,
  input  logic [ENTRY_W-1:0]                check_take_id,
  input  logic                              check_done_valid,
  input  logic [ENTRY_W-1:0]                check_done_id,
  input  logic                              check_done_pass,
  input  logic [1:0]                        check_done_status,
  output logic [ENTRIES-1:0]                mac_vec,
  input  logic                              mac_take_valid,
  input  logic [ENTRY_W-1:0]                mac_take_id,
  input  logic                              mac_done_valid,
  input  logic [ENTRY_W-1:0]                mac_done_id,

  // second beats not yet stored
  input  logic                              beat1_pending,
  input  logic [ENTRY_W-1:0]                beat1_entry,

  // line processors
  input  logic [1:0]                        line_want,
  output logic [1:0]                        line_assign,
  output logic [ENTRY_W-1:0]                line_assign_id,
  input  logic [1:0]                        line_merged_valid,
  input  logic [1:0][ENTRY_W-1:0]           line_merged_id,
  input  logic [1:0]                        line_taken_valid,
  input  logic [1:0][ENTRY_W-1:0]           line_taken_id,
  input  logic [1:0]                        line_encrypted_valid,
  input  logic [1:0][ENTRY_W-1:0]           line_encrypted_id,

  // write-backs
  output logic [ENTRIES-1:0]                write_vec,
  input  logic                              write_start_valid,
  input  logic [ENTRY_W-1:0]                write_start_id,
  input  logic                              write_accept_valid,
  input  logic [ENTRY_W-1:0]                write_accept_id,

  // responses
  output logic [ENTRIES-1:0]                completion_vec,
  input  logic                              completion_sent_valid,
  input  logic [ENTRY_W-1:0]                completion_sent_id,
  input  logic                              forward_free,
  input  logic [ENTRIES-1:0]                forward_pending_vec,
  output logic                              forward_push,
  output logic [ENTRY_W-1:0]                forward_entry,
  output logic [TAG_W-1:0]                  forward_tag,

  // key writes
  output logic                              keywrite_alone,
  output logic [ENTRY_W-1:0]                keywrite_entry,
  input  logic                              keywrite_done,

  output logic                              table_empty
);

  typedef enum logic [3:0] {
    PH_FREE,
    PH_ORDER,
    PH_READ,
    PH_DATA,
    PH_CHECK,
    PH_CHECKING,
    PH_CHAIN,
    PH_READY,
    PH_PROC,
    PH_MAC,
    PH_MACING,
    PH_WB,
    PH_WRITE,
    PH_DONE,
    PH_KEY
  } phase_t;

  // entry state
  phase_t [ENTRIES-1:0]                phase_q;
  logic [ENTRIES-1:0]                  used_q;
  logic [ENTRIES-1:0]                  keywrite_q;
  logic [ENTRIES-1:0]                  youngest_q;
  logic [ENTRIES-1:0]                  pred_valid_q;
  logic [ENTRIES-1:0]                  chained_q;
  logic [ENTRIES-1:0]                  merged_q;
  logic [ENTRIES-1:0]                  failed_q;
  logic [ENTRIES-1:0]                  accepted_q;
  logic [ENTRIES-1:0]                  completed_q;
  logic [ENTRIES-1:0]                  taken_q;
  logic [ENTRIES-1:0][ADDR_W-1:0]      addr_q;
  logic [ENTRIES-1:0][KEY_W-1:0]       key_q;
  logic [ENTRIES-1:0][TAG_W-1:0]       tag_q;
  logic [ENTRIES-1:0][1:0]             status_q;
  logic [ENTRIES-1:0][ENTRY_W-1:0]     pred_q;

  // decode events to entry vectors
  logic [ENTRIES-1:0] alloc_vec;
  logic [ENTRIES-1:0] read_issue_vec;
  logic [ENTRIES-1:0] data_done_vec;
  logic [ENTRIES-1:0] check_take_vec;
  logic [ENTRIES-1:0] check_done_vec;
  logic [ENTRIES-1:0] mac_take_vec;
  logic [ENTRIES-1:0] mac_done_vec;
  logic [ENTRIES-1:0] assign_vec;
  logic [ENTRIES-1:0] merged_vec;
  logic [ENTRIES-1:0] taken_vec;
  logic [ENTRIES-1:0] encrypted_vec;
  logic [ENTRIES-1:0] write_start_vec;
  logic [ENTRIES-1:0] write_accept_vec;
  logic [ENTRIES-1:0] completion_sent_vec;

  logic [ENTRIES-1:0] lookup_vec;
  logic [ENTRIES-1:0] accepted_now;
  logic [ENTRIES-1:0] active;
  logic [ENTRIES-1:0] ready_vec;
  logic [ENTRIES-1:0] dependent;
  logic [ENTRIES-1:0] pinned;
  logic [ENTRIES-1:0] free_vec;
  logic [ENTRIES-1:0] free_rest;
  logic [ENTRIES-1:0] alloc_pick;

  // encode a one-hot entry vector
  function automatic logic [ENTRY_W-1:0] entry_number(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] number;
    number[0] = |(onehot & 16'hAAAA);
    number[1] = |(onehot & 16'hCCCC);
    number[2] = |(onehot & 16'hF0F0);
    number[3] = |(onehot & 16'hFF00);
    return number;
  endfunction

  function automatic logic [ENTRIES-1:0] entry_onehot(input logic valid, input logic [ENTRY_W-1:0] number);
    return valid ? (ENTRIES'(1) << number) : '0;
  endfunction

  assign read_issue_vec = entry_onehot(read_issue_valid, read_issue_id);
  assign data_done_vec = entry_onehot(data_done_valid, data_done_id);
  assign check_take_vec = entry_onehot(check_take_valid, check_take_id);
  assign check_done_vec = entry_onehot(check_done_valid, check_done_id);
  assign mac_take_vec = entry_onehot(mac_take_valid, mac_take_id);
  assign mac_done_vec = entry_onehot(mac_done_valid, mac_done_id);
  assign merged_vec = entry_onehot(line_merged_valid[0], line_merged_id[0]) | entry_onehot(line_merged_valid[1], line_merged_id[1]);
  assign taken_vec = entry_onehot(line_taken_valid[0], line_taken_id[0]) | entry_onehot(line_taken_valid[1], line_taken_id[1]);
  assign encrypted_vec = entry_onehot(line_encrypted_valid[0], line_encrypted_id[0]) | entry_onehot(line_encrypted_valid[1], line_encrypted_id[1]);
  assign write_start_vec = entry_onehot(write_start_valid, write_start_id);
  assign write_accept_vec = entry_onehot(write_accept_valid, write_accept_id);
  assign completion_sent_vec = entry_onehot(completion_sent_valid, completion_sent_id);

  // pick the lowest free entry
  assign free_vec = ~used_q;
  assign alloc_pick = free_vec & (~free_vec + 1'b1);
  assign alloc_id = entry_number(alloc_pick);
  assign free_rest = free_vec & ~alloc_pick;
  assign free_any = |free_vec;
  assign free_two = |free_rest;
  assign alloc_vec = alloc_valid ? alloc_pick : '0;
  assign table_empty = ~|used_q;

  // entries that lookups and new writes see
  assign lookup_vec = used_q & ~keywrite_q;
  assign accepted_now = accepted_q | write_accept_vec;
  assign active = lookup_vec & ~accepted_now & ~failed_q;

  // check a new partial write against the youngest entry of its line

  logic [ENTRIES-1:0] new_match;
  logic [ENTRIES-1:0] new_key_equal;
  logic [ENTRIES-1:0] new_previous;
  logic               previous_exists;
  logic               previous_done;
  logic               previous_key_equal;
  logic               new_chain;
  logic               new_wait;
  logic [ENTRY_W-1:0] previous_id;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_new_compare
    assign new_match[e] = lookup_vec[e] & (addr_q[e] == alloc_addr);
    assign new_key_equal[e] = (key_q[e] == alloc_key);
  end

  assign new_previous = new_match & youngest_q;
  assign previous_exists = |new_previous;
  assign previous_done = |(new_previous & (accepted_now | failed_q));
  assign previous_key_equal = |(new_previous & new_key_equal);
  assign previous_id = entry_number(new_previous);
  assign new_chain = previous_exists & ~previous_done & previous_key_equal;
  assign new_wait = previous_exists & ~previous_done & ~previous_key_equal;

  // lookup pipeline: input register, compare, reduce, output register

  logic                hz_ready_q;
  logic                rd_valid_q;
  logic [ADDR_W-1:0]   rd_addr_q;
  logic [KEY_W-1:0]    rd_key_q;
  logic [TAG_W-1:0]    rd_tag_q;
  logic                wr_valid_q;
  logic [ADDR_W-1:0]   wr_addr_q;
  logic                vic_valid_q;
  logic [ADDR_W-1:0]   vic_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hz_ready_q <= 1'b0;
      rd_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
      vic_valid_q <= 1'b0;
    end else begin
      hz_ready_q <= 1'b1;
      rd_valid_q <= hz_rd_valid & hz_ready_q;
      wr_valid_q <= hz_wr_valid & hz_ready_q;
      vic_valid_q <= hz_vic_valid & hz_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= hz_rd_addr;
    rd_key_q <= hz_rd_key;
    rd_tag_q <= hz_rd_tag;
    wr_addr_q <= hz_wr_addr;
    vic_addr_q <= hz_vic_addr;
  end

  assign hz_ready = hz_ready_q;

  // compare with every entry and with the partial write being allocated now
  logic [ENTRIES-1:0] rd_match;
  logic [ENTRIES-1:0] wr_match;
  logic [ENTRIES-1:0] vic_match;
  logic [ENTRIES-1:0] rd_key_equal;
  logic [ENTRIES-1:0] alloc_pending;
  logic [ENTRIES-1:0] rd_pending;
  logic [ENTRIES-1:0] wr_pending;
  logic [ENTRIES-1:0] vic_pending;
  logic [ENTRIES-1:0] rd_hold_vec;
  logic [ENTRIES-1:0] wr_hold_vec;
  logic [ENTRIES-1:0] vic_hold_vec;
  logic [ENTRIES-1:0] rd_forward_vec;
  logic [ENTRIES-1:0] pin_now;
  logic               rd_forward;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup_compare
    assign rd_match[e] = lookup_vec[e] & (addr_q[e] == rd_addr_q);
    assign wr_match[e] = lookup_vec[e] & (addr_q[e] == wr_addr_q);
    assign vic_match[e] = lookup_vec[e] & (addr_q[e] == vic_addr_q);
    assign rd_key_equal[e] = (key_q[e] == rd_key_q);
  end

  assign alloc_pending = (alloc_valid & ~alloc_keywrite) ? alloc_pick : '0;
  assign rd_pending = (alloc_addr == rd_addr_q) ? alloc_pending : '0;
  assign wr_pending = (alloc_addr == wr_addr_q) ? alloc_pending : '0;
  assign vic_pending = (alloc_addr == vic_addr_q) ? alloc_pending : '0;

  assign rd_hold_vec = (rd_match & active) | rd_pending;
  assign wr_hold_vec = (wr_match & active) | wr_pending;
  assign vic_hold_vec = (vic_match & active) | vic_pending;

  // forward a read from the youngest entry of its line once it has merged
  assign rd_forward_vec = rd_match & youngest_q & active & merged_q & rd_key_equal;
  assign rd_forward = rd_valid_q & (|rd_forward_vec) & ~(|rd_pending) & forward_free;

  assign forward_push = rd_forward;
  assign forward_entry = entry_number(rd_forward_vec);
  assign forward_tag = rd_tag_q;

  // A lookup holds only the entries it counts as open, so that a line
  // looked up every cycle cannot keep its written or failed entries.
  assign pin_now = ({ENTRIES{rd_valid_q}} & rd_hold_vec)
                 | ({ENTRIES{wr_valid_q}} & wr_hold_vec)
                 | ({ENTRIES{vic_valid_q}} & vic_hold_vec);

  logic                compare_rd_valid_q;
  logic                compare_wr_valid_q;
  logic                compare_vic_valid_q;
  logic [ENTRIES-1:0]  compare_rd_hold_q;
  logic [ENTRIES-1:0]  compare_wr_hold_q;
  logic [ENTRIES-1:0]  compare_vic_hold_q;
  logic                compare_rd_forward_q;
  logic [ENTRIES-1:0]  compare_pin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_rd_valid_q <= 1'b0;
      compare_wr_valid_q <= 1'b0;
      compare_vic_valid_q <= 1'b0;
      compare_pin_q <= '0;
    end else begin
      compare_rd_valid_q <= rd_valid_q;
      compare_wr_valid_q <= wr_valid_q;
      compare_vic_valid_q <= vic_valid_q;
      compare_pin_q <= pin_now;
    end
  end

  always_ff @(posedge clk) begin
    compare_rd_hold_q <= rd_hold_vec;
    compare_wr_hold_q <= wr_hold_vec;
    compare_vic_hold_q <= vic_hold_vec;
    compare_rd_forward_q <= rd_forward;
  end

  // reduce
  logic                reduce_rd_valid_q;
  logic                reduce_wr_valid_q;
  logic                reduce_vic_valid_q;
  logic [1:0]          reduce_rd_reply_q;
  logic [1:0]          reduce_wr_reply_q;
  logic [1:0]          reduce_vic_reply_q;
  logic [ENTRIES-1:0]  reduce_pin_q;
  logic [1:0]          rd_reply;
  logic [1:0]          wr_reply;
  logic [1:0]          vic_reply;

  always_comb begin
    rd_reply = REPLY_CLEAR;
    if (compare_rd_forward_q) begin
      rd_reply = REPLY_FORWARD;
    end else if (|compare_rd_hold_q) begin
      rd_reply = REPLY_HOLD;
    end
  end

  assign wr_reply = (|compare_wr_hold_q) ? REPLY_HOLD : REPLY_CLEAR;
  assign vic_reply = (|compare_vic_hold_q) ? REPLY_HOLD : REPLY_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_rd_valid_q <= 1'b0;
      reduce_wr_valid_q <= 1'b0;
      reduce_vic_valid_q <= 1'b0;
      reduce_pin_q <= '0;
    end else begin
      reduce_rd_valid_q <= compare_rd_valid_q;
      reduce_wr_valid_q <= compare_wr_valid_q;
      reduce_vic_valid_q <= compare_vic_valid_q;
      reduce_pin_q <= compare_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    reduce_rd_reply_q <= rd_reply;
    reduce_wr_reply_q <= wr_reply;
    reduce_vic_reply_q <= vic_reply;
  end

  // output register
  logic [ENTRIES-1:0]  output_pin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hz_rd_reply_valid <= 1'b0;
      hz_wr_reply_valid <= 1'b0;
      hz_vic_reply_valid <= 1'b0;
      output_pin_q <= '0;
    end else begin
      hz_rd_reply_valid <= reduce_rd_valid_q;
      hz_wr_reply_valid <= reduce_wr_valid_q;
      hz_vic_reply_valid <= reduce_vic_valid_q;
      output_pin_q <= reduce_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    hz_rd_reply <= reduce_rd_reply_q;
    hz_wr_reply <= reduce_wr_reply_q;
    hz_vic_reply <= reduce_vic_reply_q;
  end

  // keep an entry while a lookup that counted it as open is in flight
  assign pinned = compare_pin_q | reduce_pin_q | output_pin_q;

  // assign ready entries to the line processors

  logic               prefer_second_q;
  logic [ENTRY_W-1:0] assign_last_q;
  logic [ENTRIES-1:0] ready_pick;
  logic               assign_any;

  assign ready_pick = rotating_pick(ready_vec, assign_last_q);
  assign line_assign_id = entry_number(ready_pick);
  assign assign_any = |ready_vec;

  always_comb begin
    line_assign = 2'b00;
    if (assign_any) begin
      if (line_want[0] && (!line_want[1] || !prefer_second_q)) begin
        line_assign[0] = 1'b1;
      end else if (line_want[1]) begin
        line_assign[1] = 1'b1;
      end
    end
  end

  assign assign_vec = (|line_assign) ? ready_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_second_q <= 1'b0;
      assign_last_q <= ENTRY_W'(ENTRIES - 1);
    end else if (|line_assign) begin
      prefer_second_q <= line_assign[0];
      assign_last_q <= line_assign_id;
    end
  end

  // find entries that another entry still waits on

  logic [ENTRIES-1:0][ENTRIES-1:0] waits_on;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_dependent
    for (genvar n = 0; n < ENTRIES; n++) begin : g_waiter
      assign waits_on[e][n] = used_q[n] & pred_valid_q[n] & (pred_q[n] == e);
    end
    assign dependent[e] = |waits_on[e];
  end

  // entry state

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [ENTRY_W-1:0] pred;
    logic               pred_done;
    logic               pred_failed;
    logic               pred_merged;
    logic               pred_accepted;
    logic [1:0]         pred_status;
    logic               release_entry;

    assign pred = pred_q[e];
    assign pred_accepted = accepted_now[pred];
    assign pred_failed = failed_q[pred];
    assign pred_done = pred_accepted | pred_failed;
    assign pred_merged = merged_q[pred];
    assign pred_status = status_q[pred];

    assign release_entry = (phase_q[e] == PH_DONE) & completed_q[e] & ~forward_pending_vec[e] & ~dependent[e] & ~pinned[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used_q[e] <= 1'b0;
        phase_q[e] <= PH_FREE;
        youngest_q[e] <= 1'b0;
        pred_valid_q[e] <= 1'b0;
      end else if (alloc_vec[e]) begin
        used_q[e] <= 1'b1;
        keywrite_q[e] <= alloc_keywrite;
        youngest_q[e] <= ~alloc_keywrite;
        chained_q[e] <= new_chain;
        pred_valid_q[e] <= ~alloc_keywrite & (new_chain | new_wait);
        pred_q[e] <= previous_id;
        merged_q[e] <= 1'b0;
        failed_q[e] <= 1'b0;
        accepted_q[e] <= 1'b0;
        completed_q[e] <= 1'b0;
        taken_q[e] <= 1'b0;
        status_q[e] <= STATUS_OK;
        if (alloc_keywrite) begin
          phase_q[e] <= PH_KEY;
        end else if (new_chain) begin
          phase_q[e] <= PH_CHAIN;
        end else begin
          phase_q[e] <= PH_ORDER;
        end
      end else begin
        // hand youngest to a newer entry of the line
        if (alloc_valid && !alloc_keywrite && new_previous[e]) begin
          youngest_q[e] <= 1'b0;
        end

        if (merged_vec[e]) begin
          merged_q[e] <= 1'b1;
        end
        if (taken_vec[e]) begin
          taken_q[e] <= 1'b1;
        end

        // release the predecessor once done with it
        if (pred_valid_q[e]) begin
          if (!chained_q[e] && pred_done) begin
            pred_valid_q[e] <= 1'b0;
          end
          if (chained_q[e] && taken_q[e] && pred_accepted) begin
            pred_valid_q[e] <= 1'b0;
          end
        end

        case (phase_q[e])
          PH_ORDER: begin
            if (!pred_valid_q[e]) begin
              phase_q[e] <= PH_READ;
            end
          end
          PH_READ: begin
            if (read_issue_vec[e]) begin
              phase_q[e] <= PH_DATA;
            end
          end
          PH_DATA: begin
            if (data_done_vec[e]) begin
              phase_q[e] <= PH_CHECK;
            end
          end
          PH_CHECK: begin
            if (check_take_vec[e]) begin
              phase_q[e] <= PH_CHECKING;
            end
          end
          PH_CHECKING: begin
            if (check_done_vec[e]) begin
              if (check_done_pass) begin
                phase_q[e] <= PH_READY;
              end else begin
                phase_q[e] <= PH_DONE;
                failed_q[e] <= 1'b1;
                status_q[e] <= check_done_status;
              end
            end
          end
          PH_CHAIN: begin
            if (pred_failed) begin
              phase_q[e] <= PH_DONE;
              failed_q[e] <= 1'b1;
              status_q[e] <= pred_status;
              pred_valid_q[e] <= 1'b0;
            end else if (pred_merged) begin
              phase_q[e] <= PH_READY;
            end
          end
          PH_READY: begin
            if (assign_vec[e]) begin
              phase_q[e] <= PH_PROC;
            end
          end
          PH_PROC: begin
            if (encrypted_vec[e]) begin
              phase_q[e] <= PH_MAC;
            end
          end
          PH_MAC: begin
            if (mac_take_vec[e]) begin
              phase_q[e] <= PH_MACING;
            end
          end
          PH_MACING: begin
            if (mac_done_vec[e]) begin
              phase_q[e] <= PH_WB;
            end
          end
          PH_WB: begin
            if (write_start_vec[e]) begin
              phase_q[e] <= PH_WRITE;
            end
          end
          PH_WRITE: begin
            if (write_accept_vec[e]) begin
              phase_q[e] <= PH_DONE;
              accepted_q[e] <= 1'b1;
            end
          end
          PH_DONE: begin
            if (completion_sent_vec[e]) begin
              completed_q[e] <= 1'b1;
            end
            if (release_entry) begin
              used_q[e] <= 1'b0;
              phase_q[e] <= PH_FREE;
              youngest_q[e] <= 1'b0;
            end
          end
          PH_KEY: begin
            if (keywrite_done) begin
              used_q[e] <= 1'b0;
              phase_q[e] <= PH_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_vec[e]) begin
        addr_q[e] <= alloc_addr;
        key_q[e] <= alloc_key;
        tag_q[e] <= alloc_tag;
      end
    end

    assign read_vec[e] = (phase_q[e] == PH_READ);
    assign data_wait_vec[e] = (phase_q[e] == PH_DATA);
    assign check_vec[e] = (phase_q[e] == PH_CHECK);
    assign mac_vec[e] = (phase_q[e] == PH_MAC);
    assign ready_vec[e] = (phase_q[e] == PH_READY) & ~(beat1_pending & (beat1_entry == e));
    assign write_vec[e] = (phase_q[e] == PH_WB) & ~pred_valid_q[e];
    assign completion_vec[e] = (phase_q[e] == PH_DONE) & ~completed_q[e];
  end

  assign entry_addr = addr_q;
  assign entry_key = key_q;
  assign entry_tag = tag_q;
  assign entry_status = status_q;
  assign entry_pred = pred_q;
  assign entry_chained = chained_q;

  // key write pseudo-entry
  logic [ENTRIES-1:0] keywrite_vec;

  assign keywrite_vec = used_q & keywrite_q;
  assign keywrite_entry = entry_number(keywrite_vec);
  assign keywrite_alone = (|keywrite_vec) & ~(|lookup_vec);

  // check one youngest entry a line
  always_ff @(posedge clk) begin
    if (rst_n && alloc_valid && !alloc_keywrite) begin
      assert ($onehot0(new_previous));
    end
  end

endmodule
