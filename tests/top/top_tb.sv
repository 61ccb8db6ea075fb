// Top unit bench: TAP, MBIST crossings, fabric path and scan wiring

`timescale 1ns / 1ps

module top_tb;
  import mrg_pkg::*;

  typedef struct packed {
    logic [1:0]       kind;
    logic [1:0]       status;
    logic [TAG_W-1:0] tag;
    logic [2:0]       chan;
    logic             last;
  } response_t;

  // core, fabric and test ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  fab_req_valid = 1'b0;
  logic                  fab_req_ready;
  logic [1:0]            fab_req_op = '0;
  logic [TAG_W-1:0]      fab_req_tag = '0;
  logic [ADDR_W-1:0]     fab_req_addr = '0;
  logic [KEY_W-1:0]      fab_req_key = '0;
  logic [255:0]          fab_req_data = '0;
  logic [31:0]           fab_req_be = '0;
  logic                  fab_rsp_valid;
  logic                  fab_rsp_ready = 1'b0;
  logic [1:0]            fab_rsp_kind;
  logic [1:0]            fab_rsp_status;
  logic [TAG_W-1:0]      fab_rsp_tag;
  logic [2:0]            fab_rsp_chan;
  logic [255:0]          fab_rsp_data;
  logic                  fab_rsp_last;
  logic                  tck = 1'b0;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  tdo;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  // channel 0 link
  logic                ch0_rd_req_valid;
  logic                ch0_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch0_rd_req_addr;
  logic [ENTRY_W-1:0]  ch0_rd_req_id;
  logic                ch0_rd_rsp_valid = '0;
  logic                ch0_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch0_rd_rsp_id = '0;
  logic [255:0]        ch0_rd_rsp_data = '0;
  logic [63:0]         ch0_rd_rsp_mac = '0;
  logic                ch0_rd_rsp_last = '0;
  logic                ch0_wr_valid;
  logic                ch0_wr_ready = '0;
  logic [ADDR_W-1:0]   ch0_wr_addr;
  logic [255:0]        ch0_wr_data;
  logic [63:0]         ch0_wr_mac;
  logic                ch0_wr_last;

  // channel 0 hazard lookups
  logic                hz0_ready;
  logic                hz0_rd_valid = '0;
  logic [ADDR_W-1:0]   hz0_rd_addr = '0;
  logic [KEY_W-1:0]    hz0_rd_key = '0;
  logic [TAG_W-1:0]    hz0_rd_tag = '0;
  logic                hz0_wr_valid = '0;
  logic [ADDR_W-1:0]   hz0_wr_addr = '0;
  logic                hz0_vic_valid = '0;
  logic [ADDR_W-1:0]   hz0_vic_addr = '0;
  logic                hz0_rd_reply_valid;
  logic [1:0]          hz0_rd_reply;
  logic                hz0_wr_reply_valid;
  logic [1:0]          hz0_wr_reply;
  logic                hz0_vic_reply_valid;
  logic [1:0]          hz0_vic_reply;

  // channel 1 link
  logic                ch1_rd_req_valid;
  logic                ch1_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch1_rd_req_addr;
  logic [ENTRY_W-1:0]  ch1_rd_req_id;
  logic                ch1_rd_rsp_valid = '0;
  logic                ch1_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch1_rd_rsp_id = '0;
  logic [255:0]        ch1_rd_rsp_data = '0;
  logic [63:0]         ch1_rd_rsp_mac = '0;
  logic                ch1_rd_rsp_last = '0;
  logic                ch1_wr_valid;
  logic                ch1_wr_ready = '0;
  logic [ADDR_W-1:0]   ch1_wr_addr;
  logic [255:0]        ch1_wr_data;
  logic [63:0]         ch1_wr_mac;
  logic                ch1_wr_last;

  // channel 1 hazard lookups
  logic                hz1_ready;
  logic                hz1_rd_valid = '0;
  logic [ADDR_W-1:0]   hz1_rd_addr = '0;
  logic [KEY_W-1:0]    hz1_rd_key = '0;
  logic [TAG_W-1:0]    hz1_rd_tag = '0;
  logic                hz1_wr_valid = '0;
  logic [ADDR_W-1:0]   hz1_wr_addr = '0;
  logic                hz1_vic_valid = '0;
  logic [ADDR_W-1:0]   hz1_vic_addr = '0;
  logic                hz1_rd_reply_valid;
  logic [1:0]          hz1_rd_reply;
  logic                hz1_wr_reply_valid;
  logic [1:0]          hz1_wr_reply;
  logic                hz1_vic_reply_valid;
  logic [1:0]          hz1_vic_reply;

  // channel 2 link
  logic                ch2_rd_req_valid;
  logic                ch2_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch2_rd_req_addr;
  logic [ENTRY_W-1:0]  ch2_rd_req_id;
  logic                ch2_rd_rsp_valid = '0;
  logic                ch2_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch2_rd_rsp_id = '0;
  logic [255:0]        ch2_rd_rsp_data = '0;
  logic [63:0]         ch2_rd_rsp_mac = '0;
  logic                ch2_rd_rsp_last = '0;
  logic                ch2_wr_valid;
  logic                ch2_wr_ready = '0;
  logic [ADDR_W-1:0]   ch2_wr_addr;
  logic [255:0]        ch2_wr_data;
  logic [63:0]         ch2_wr_mac;
  logic                ch2_wr_last;

  // channel 2 hazard lookups
  logic                hz2_ready;
  logic                hz2_rd_valid = '0;
  logic [ADDR_W-1:0]   hz2_rd_addr = '0;
  logic [KEY_W-1:0]    hz2_rd_key = '0;
  logic [TAG_W-1:0]    hz2_rd_tag = '0;
  logic                hz2_wr_valid = '0;
  logic [ADDR_W-1:0]   hz2_wr_addr = '0;
  logic                hz2_vic_valid = '0;
  logic [ADDR_W-1:0]   hz2_vic_addr = '0;
  logic                hz2_rd_reply_valid;
  logic [1:0]          hz2_rd_reply;
  logic                hz2_wr_reply_valid;
  logic [1:0]          hz2_wr_reply;
  logic                hz2_vic_reply_valid;
  logic [1:0]          hz2_vic_reply;

  // channel 3 link
  logic                ch3_rd_req_valid;
  logic                ch3_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch3_rd_req_addr;
  logic [ENTRY_W-1:0]  ch3_rd_req_id;
  logic                ch3_rd_rsp_valid = '0;
  logic                ch3_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch3_rd_rsp_id = '0;
  logic [255:0]        ch3_rd_rsp_data = '0;
  logic [63:0]         ch3_rd_rsp_mac = '0;
  logic                ch3_rd_rsp_last = '0;
  logic                ch3_wr_valid;
  logic                ch3_wr_ready = '0;
  logic [ADDR_W-1:0]   ch3_wr_addr;
  logic [255:0]        ch3_wr_data;
  logic [63:0]         ch3_wr_mac;
  logic                ch3_wr_last;

  // channel 3 hazard lookups
  logic                hz3_ready;
  logic                hz3_rd_valid = '0;
  logic [ADDR_W-1:0]   hz3_rd_addr = '0;
  logic [KEY_W-1:0]    hz3_rd_key = '0;
  logic [TAG_W-1:0]    hz3_rd_tag = '0;
  logic                hz3_wr_valid = '0;
  logic [ADDR_W-1:0]   hz3_wr_addr = '0;
  logic                hz3_vic_valid = '0;
  logic [ADDR_W-1:0]   hz3_vic_addr = '0;
  logic                hz3_rd_reply_valid;
  logic [1:0]          hz3_rd_reply;
  logic                hz3_wr_reply_valid;
  logic [1:0]          hz3_wr_reply;
  logic                hz3_vic_reply_valid;
  logic [1:0]          hz3_vic_reply;

  // channel 4 link
  logic                ch4_rd_req_valid;
  logic                ch4_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch4_rd_req_addr;
  logic [ENTRY_W-1:0]  ch4_rd_req_id;
  logic                ch4_rd_rsp_valid = '0;
  logic                ch4_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch4_rd_rsp_id = '0;
  logic [255:0]        ch4_rd_rsp_data = '0;
  logic [63:0]         ch4_rd_rsp_mac = '0;
  logic                ch4_rd_rsp_last = '0;
  logic                ch4_wr_valid;
  logic                ch4_wr_ready = '0;
  logic [ADDR_W-1:0]   ch4_wr_addr;
  logic [255:0]        ch4_wr_data;
  logic [63:0]         ch4_wr_mac;
  logic                ch4_wr_last;

  // channel 4 hazard lookups
  logic                hz4_ready;
  logic                hz4_rd_valid = '0;
  logic [ADDR_W-1:0]   hz4_rd_addr = '0;
  logic [KEY_W-1:0]    hz4_rd_key = '0;
  logic [TAG_W-1:0]    hz4_rd_tag = '0;
  logic                hz4_wr_valid = '0;
  logic [ADDR_W-1:0]   hz4_wr_addr = '0;
  logic                hz4_vic_valid = '0;
  logic [ADDR_W-1:0]   hz4_vic_addr = '0;
  logic                hz4_rd_reply_valid;
  logic [1:0]          hz4_rd_reply;
  logic                hz4_wr_reply_valid;
  logic [1:0]          hz4_wr_reply;
  logic                hz4_vic_reply_valid;
  logic [1:0]          hz4_vic_reply;

  // channel 5 link
  logic                ch5_rd_req_valid;
  logic                ch5_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch5_rd_req_addr;
  logic [ENTRY_W-1:0]  ch5_rd_req_id;
  logic                ch5_rd_rsp_valid = '0;
  logic                ch5_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch5_rd_rsp_id = '0;
  logic [255:0]        ch5_rd_rsp_data = '0;
  logic [63:0]         ch5_rd_rsp_mac = '0;
  logic                ch5_rd_rsp_last = '0;
  logic                ch5_wr_valid;
  logic                ch5_wr_ready = '0;
  logic [ADDR_W-1:0]   ch5_wr_addr;
  logic [255:0]        ch5_wr_data;
  logic [63:0]         ch5_wr_mac;
  logic                ch5_wr_last;

  // channel 5 hazard lookups
  logic                hz5_ready;
  logic                hz5_rd_valid = '0;
  logic [ADDR_W-1:0]   hz5_rd_addr = '0;
  logic [KEY_W-1:0]    hz5_rd_key = '0;
  logic [TAG_W-1:0]    hz5_rd_tag = '0;
  logic                hz5_wr_valid = '0;
  logic [ADDR_W-1:0]   hz5_wr_addr = '0;
  logic                hz5_vic_valid = '0;
  logic [ADDR_W-1:0]   hz5_vic_addr = '0;
  logic                hz5_rd_reply_valid;
  logic [1:0]          hz5_rd_reply;
  logic                hz5_wr_reply_valid;
  logic [1:0]          hz5_wr_reply;
  logic                hz5_vic_reply_valid;
  logic [1:0]          hz5_vic_reply;

  // channel 6 link
  logic                ch6_rd_req_valid;
  logic                ch6_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch6_rd_req_addr;
  logic [ENTRY_W-1:0]  ch6_rd_req_id;
  logic                ch6_rd_rsp_valid = '0;
  logic                ch6_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch6_rd_rsp_id = '0;
  logic [255:0]        ch6_rd_rsp_data = '0;
  logic [63:0]         ch6_rd_rsp_mac = '0;
  logic                ch6_rd_rsp_last = '0;
  logic                ch6_wr_valid;
  logic                ch6_wr_ready = '0;
  logic [ADDR_W-1:0]   ch6_wr_addr;
  logic [255:0]        ch6_wr_data;
  logic [63:0]         ch6_wr_mac;
  logic                ch6_wr_last;

  // channel 6 hazard lookups
  logic                hz6_ready;
  logic                hz6_rd_valid = '0;
  logic [ADDR_W-1:0]   hz6_rd_addr = '0;
  logic [KEY_W-1:0]    hz6_rd_key = '0;
  logic [TAG_W-1:0]    hz6_rd_tag = '0;
  logic                hz6_wr_valid = '0;
  logic [ADDR_W-1:0]   hz6_wr_addr = '0;
  logic                hz6_vic_valid = '0;
  logic [ADDR_W-1:0]   hz6_vic_addr = '0;
  logic                hz6_rd_reply_valid;
  logic [1:0]          hz6_rd_reply;
  logic                hz6_wr_reply_valid;
  logic [1:0]          hz6_wr_reply;
  logic                hz6_vic_reply_valid;
  logic [1:0]          hz6_vic_reply;

  // channel 7 link
  logic                ch7_rd_req_valid;
  logic                ch7_rd_req_ready = '0;
  logic [ADDR_W-1:0]   ch7_rd_req_addr;
  logic [ENTRY_W-1:0]  ch7_rd_req_id;
  logic                ch7_rd_rsp_valid = '0;
  logic                ch7_rd_rsp_ready;
  logic [ENTRY_W-1:0]  ch7_rd_rsp_id = '0;
  logic [255:0]        ch7_rd_rsp_data = '0;
  logic [63:0]         ch7_rd_rsp_mac = '0;
  logic                ch7_rd_rsp_last = '0;
  logic                ch7_wr_valid;
  logic                ch7_wr_ready = '0;
  logic [ADDR_W-1:0]   ch7_wr_addr;
  logic [255:0]        ch7_wr_data;
  logic [63:0]         ch7_wr_mac;
  logic                ch7_wr_last;

  // channel 7 hazard lookups
  logic                hz7_ready;
  logic                hz7_rd_valid = '0;
  logic [ADDR_W-1:0]   hz7_rd_addr = '0;
  logic [KEY_W-1:0]    hz7_rd_key = '0;
  logic [TAG_W-1:0]    hz7_rd_tag = '0;
  logic                hz7_wr_valid = '0;
  logic [ADDR_W-1:0]   hz7_wr_addr = '0;
  logic                hz7_vic_valid = '0;
  logic [ADDR_W-1:0]   hz7_vic_addr = '0;
  logic                hz7_rd_reply_valid;
  logic [1:0]          hz7_rd_reply;
  logic                hz7_wr_reply_valid;
  logic [1:0]          hz7_wr_reply;
  logic                hz7_vic_reply_valid;
  logic [1:0]          hz7_vic_reply;


  // bench state
  response_t             responses[$];
  int                    passed = 0;
  int                    failed = 0;
  bit                    tck_running = 1'b0;

  always #0.5 clk = ~clk;

  // tck at 20 ns, out of phase with clk
  initial begin
    #3.7;
    tck_running = 1'b1;
    forever begin
      #10 tck = ~tck;
    end
  end

  mrg_top dut (.*);

  // count a check
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic int unsigned stub_starts(input int slice);
    case (slice)
      0: return dut.u_slice_0.start_count;
      1: return dut.u_slice_1.start_count;
      2: return dut.u_slice_2.start_count;
      3: return dut.u_slice_3.start_count;
      4: return dut.u_slice_4.start_count;
      5: return dut.u_slice_5.start_count;
      6: return dut.u_slice_6.start_count;
      default: return dut.u_slice_7.start_count;
    endcase
  endfunction

  function automatic int unsigned stub_keywrites(input int slice);
    case (slice)
      0: return dut.u_slice_0.keywrite_count;
      1: return dut.u_slice_1.keywrite_count;
      2: return dut.u_slice_2.keywrite_count;
      3: return dut.u_slice_3.keywrite_count;
      4: return dut.u_slice_4.keywrite_count;
      5: return dut.u_slice_5.keywrite_count;
      6: return dut.u_slice_6.keywrite_count;
      default: return dut.u_slice_7.keywrite_count;
    endcase
  endfunction

  function automatic logic [ADDR_W-1:0] stub_first_addr(input int slice);
    case (slice)
      0: return dut.u_slice_0.first_addr_q;
      1: return dut.u_slice_1.first_addr_q;
      2: return dut.u_slice_2.first_addr_q;
      3: return dut.u_slice_3.first_addr_q;
      4: return dut.u_slice_4.first_addr_q;
      5: return dut.u_slice_5.first_addr_q;
      6: return dut.u_slice_6.first_addr_q;
      default: return dut.u_slice_7.first_addr_q;
    endcase
  endfunction

  function automatic logic [255:0] stub_second_data(input int slice);
    case (slice)
      0: return dut.u_slice_0.second_data_q;
      1: return dut.u_slice_1.second_data_q;
      2: return dut.u_slice_2.second_data_q;
      3: return dut.u_slice_3.second_data_q;
      4: return dut.u_slice_4.second_data_q;
      5: return dut.u_slice_5.second_data_q;
      6: return dut.u_slice_6.second_data_q;
      default: return dut.u_slice_7.second_data_q;
    endcase
  endfunction


  // tdo may change only after a falling edge of tck
  int tdo_changes_high = 0;

  always @(tdo) begin
    if (tck_running && tck && trst_n) begin
      tdo_changes_high++;
    end
  end

  // the second slice of a pair sees scan data change only while clk is low
  int lockup_changes_high = 0;

  always @(dut.u_slice_1.scan_in or dut.u_slice_3.scan_in or dut.u_slice_5.scan_in or dut.u_slice_7.scan_in) begin
    if (scan_en && clk) begin
      lockup_changes_high++;
    end
  end

  // collect responses at the port
  always @(negedge clk) begin
    fab_rsp_ready = $urandom_range(99) < 80;
    #0.25;
    if (fab_rsp_valid && fab_rsp_ready) begin
      responses.push_back('{kind: fab_rsp_kind, status: fab_rsp_status, tag: fab_rsp_tag, chan: fab_rsp_chan, last: fab_rsp_last});
    end
  end

  function automatic int count_responses(input logic [TAG_W-1:0] tag, input logic [1:0] status, input logic [2:0] chan);
    int found;
    found = 0;
    foreach (responses[i]) begin
      if (responses[i].tag == tag && responses[i].status == status && responses[i].chan == chan && responses[i].kind == KIND_COMPLETION && responses[i].last) begin
        found++;
      end
    end
    return found;
  endfunction

  // send one two-beat request and wait until the port has taken it
  task automatic send_beat(input logic [1:0] op, input logic [TAG_W-1:0] tag, input logic [ADDR_W-1:0] addr, input logic [255:0] data);
    @(negedge clk);
    fab_req_valid = 1'b1;
    fab_req_op = op;
    fab_req_tag = tag;
    fab_req_addr = addr;
    fab_req_key = KEY_W'(tag);
    fab_req_data = data;
    fab_req_be = $urandom;
    #0.25;
    while (!fab_req_ready) begin
      @(negedge clk);
      #0.25;
    end
    @(posedge clk);
  endtask

  task automatic send_request(input logic [1:0] op, input logic [TAG_W-1:0] tag, input logic [ADDR_W-1:0] addr, input logic [255:0] second_data);
    send_beat(op, tag, addr, {8{$urandom}});
    send_beat(op, tag, addr, second_data);
    @(negedge clk);
    fab_req_valid = 1'b0;
  endtask

  // TAP steps: drive on the falling edge, sample tdo on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_ir(input logic [3:0] value);
    logic [3:0] unused;
    shift_ir(value, unused);
  endtask

  // one MBIST start command through MBIST_CTRL
  task automatic mbist_command(output logic busy);
    logic [63:0] captured;
    load_ir(IR_MBIST_CTRL);
    shift_dr(1, 64'd1, captured);
    busy = captured[0];
  endtask

  function automatic bit every_slice_started(input int unsigned baseline[8], input int unsigned count);
    bit all_equal;
    all_equal = 1'b1;
    for (int s = 0; s < 8; s++) begin
      if (stub_starts(s) != baseline[s] + count) begin
        all_equal = 1'b0;
      end
    end
    return all_equal;
  endfunction

  task automatic record_starts(output int unsigned starts[8]);
    for (int s = 0; s < 8; s++) begin
      starts[s] = stub_starts(s);
    end
  endtask

  task automatic set_fail_patterns(input logic [31:0] pattern);
    hz0_rd_tag = {4'd0, pattern[3:0]};
    hz1_rd_tag = {4'd0, pattern[7:4]};
    hz2_rd_tag = {4'd0, pattern[11:8]};
    hz3_rd_tag = {4'd0, pattern[15:12]};
    hz4_rd_tag = {4'd0, pattern[19:16]};
    hz5_rd_tag = {4'd0, pattern[23:20]};
    hz6_rd_tag = {4'd0, pattern[27:24]};
    hz7_rd_tag = {4'd0, pattern[31:28]};
  endtask

  // step the core reset pin at a falling edge and count edges until the fabric port follows
  task automatic reset_edge_count(input logic level, output int edges);
    @(negedge clk);
    rst_n = level;
    edges = 0;
    #0.25;
    while (fab_req_ready == level && edges < 10) begin
      @(posedge clk);
      edges++;
      #0.25;
    end
    while (fab_req_ready != level && edges < 10) begin
      @(posedge clk);
      edges++;
      #0.25;
    end
  endtask

  // stop a run that hangs
  initial begin
    #500000;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top_tb timed out");
  end

  initial begin
    int seed;
    int edges;
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic busy;
    int unsigned starts[8];
    int unsigned released[8];
    int unsigned keywrites[8];
    logic [31:0] fail_pattern;
    logic [ADDR_W-1:0] addr;
    logic [255:0] data;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // both resets from power-up
    $display("-- reset");
    repeat (40) @(posedge clk);
    #0.25;
    check(fab_req_ready == 1'b0 && fab_rsp_valid == 1'b0, "fabric port idle in reset");
    @(negedge tck);
    trst_n = 1'b1;
    reset_edge_count(1'b1, edges);
    check(edges == 4, $sformatf("fab_req_ready rises on the fourth clk edge after rst_n rises (%0d)", edges));
    check(!$isunknown({fab_req_ready, fab_rsp_valid, tdo}), "fabric handshakes and tdo known after reset");

    // TAP registers, starting from Run-Test/Idle
    $display("-- IDCODE after trst_n");
    tap_step(1'b0, 1'b0, busy);
    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE after trst_n reads %h", captured[31:0]));

    $display("-- IR capture");
    shift_ir(IR_BYPASS, captured_ir);
    check(captured_ir == 4'b0001, $sformatf("Capture-IR shifts out 0001 (%b)", captured_ir));

    $display("-- BYPASS");
    shift_dr(16, 64'h0000_0000_0000_b5a3, captured);
    check(captured[15:0] == 16'h6b46, $sformatf("BYPASS delays by one bit after a captured 0 (%h)", captured[15:0]));
    load_ir(4'b0110);
    shift_dr(16, 64'h0000_0000_0000_3c5e, captured);
    check(captured[15:0] == 16'h78bc, $sformatf("unused code 0110 selects BYPASS (%h)", captured[15:0]));
    load_ir(4'b0000);
    shift_dr(8, 64'h0000_0000_0000_00ff, captured);
    check(captured[7:0] == 8'hfe, $sformatf("unused code 0000 selects BYPASS (%h)", captured[7:0]));

    $display("-- IDCODE after Test-Logic-Reset by TMS");
    load_ir(IR_BYPASS);
    tap_reset_by_tms();
    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE after five TMS=1 reads %h", captured[31:0]));

    $display("-- MBIST_STATUS before any run");
    load_ir(IR_MBIST_STATUS);
    shift_dr(40, 64'd0, captured);
    check(captured[39:0] == 40'd0, $sformatf("MBIST_STATUS reads zero after reset (%h)", captured[39:0]));

    // MBIST start and status map
    $display("-- MBIST_CTRL start");
    fail_pattern = 32'h93c6_8421;
    set_fail_patterns(fail_pattern);
    record_starts(starts);
    load_ir(IR_MBIST_CTRL);
    shift_dr(1, 64'd0, captured);
    repeat (200) @(posedge clk);
    check(every_slice_started(starts, 0), "MBIST_CTRL written with 0 starts nothing");
    mbist_command(busy);
    check(busy == 1'b0, "MBIST_CTRL captures 0 when no command is crossing");
    repeat (100) @(posedge clk);
    check(every_slice_started(starts, 1), "one command starts every slice once");
    load_ir(IR_MBIST_STATUS);
    shift_dr(40, 64'd0, captured);
    check(captured[7:0] == 8'h00, $sformatf("done reads low while MBIST runs (%h)", captured[7:0]));
    repeat (600) @(posedge clk);
    shift_dr(40, 64'd0, captured);
    check(captured[7:0] == 8'hff, $sformatf("done of every slice after the run (%h)", captured[7:0]));
    check(captured[39:8] == fail_pattern, $sformatf("fail of slice s macro m at bit 8+4s+m (%h)", captured[39:8]));
    repeat (2000) @(posedge clk);
    check(every_slice_started(starts, 1), "no further start after the command");

    // The crossing takes about five tck cycles and the next Update-DR
    // comes six cycles later at the soonest, so both commands start.
    $display("-- command right after another");
    record_starts(starts);
    mbist_command(busy);
    shift_dr(1, 64'd1, captured);
    check(captured[0] == 1'b1, "MBIST_CTRL captures 1 while a command is crossing");
    repeat (1200) @(posedge clk);
    check(every_slice_started(starts, 2), "two commands in a row start every slice twice");

    // core reset drops a pending command
    $display("-- core reset with a command pending");
    repeat (600) @(posedge clk);
    record_starts(starts);
    reset_edge_count(1'b0, edges);
    check(edges == 4, $sformatf("fab_req_ready falls on the fourth clk edge after rst_n falls (%0d)", edges));
    mbist_command(busy);
    repeat (200) @(posedge clk);
    reset_edge_count(1'b1, edges);
    repeat (2000) @(posedge clk);
    check(every_slice_started(starts, 0), "a command given in core reset never starts MBIST");
    mbist_command(busy);
    repeat (200) @(posedge clk);
    check(every_slice_started(starts, 1), "the next command after the reset starts once");
    repeat (600) @(posedge clk);

    // a command in flight when the core reset starts
    for (int offset = 0; offset < 6; offset++) begin
      record_starts(starts);
      load_ir(IR_MBIST_CTRL);
      fork
        shift_dr(1, 64'd1, captured);
        begin
          // wait for the request to rise, then hit the core reset a few clk cycles later
          wait (dut.mbist_request == 1'b1);
          repeat (offset) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b0;
        end
      join
      repeat (100) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(posedge clk);
      record_starts(released);
      repeat (2000) @(posedge clk);
      check(every_slice_started(released, 0), $sformatf("no start after a core reset %0d cycles into the crossing", offset));
      check(dut.u_slice_0.mbist_running_q == 1'b0, $sformatf("slice idle after a core reset %0d cycles into the crossing", offset));
    end

    // fabric path through the top
    $display("-- partial writes reach their slice and answer on its channel");
    for (int s = 0; s < 8; s++) begin
      addr = {ADDR_W'($urandom) >> 3, 3'(s)};
      data = {8{$urandom}};
      send_request(OP_PWRITE, 8'(8'h10 + s), addr, data);
      repeat (20) @(posedge clk);
      check(stub_first_addr(s) == addr && stub_second_data(s) == data, $sformatf("slice %0d received the write", s));
      check(count_responses(8'(8'h10 + s), STATUS_OK, 3'(s)) == 1, $sformatf("completion of slice %0d on channel %0d", s, s));
    end

    $display("-- key write answered once after every slice");
    hz0_vic_addr = 34'd1;
    hz1_vic_addr = 34'd7;
    hz2_vic_addr = 34'd13;
    hz3_vic_addr = 34'd30;
    hz4_vic_addr = 34'd4;
    hz5_vic_addr = 34'd22;
    hz6_vic_addr = 34'd9;
    hz7_vic_addr = 34'd16;
    for (int s = 0; s < 8; s++) begin
      keywrites[s] = stub_keywrites(s);
    end
    fork
      send_request(OP_KEYWRITE, 8'h55, '0, '0);
      begin
        wait (dut.key_done[3] == 1'b1);
        #0.1;
        check(count_responses(8'h55, STATUS_OK, 3'd0) == 0, "no key write answer before the last slice applied it");
      end
    join
    repeat (100) @(posedge clk);
    check(count_responses(8'h55, STATUS_OK, 3'd0) == 1, "one key write answer on channel 0");
    check(stub_keywrites(0) == keywrites[0] + 1 && stub_keywrites(7) == keywrites[7] + 1, "key write reached slices 0 and 7");

    $display("-- bad op");
    send_request(2'd3, 8'h66, '0, '0);
    send_request(2'd0, 8'h67, '0, '0);
    repeat (20) @(posedge clk);
    check(count_responses(8'h66, STATUS_BAD_OP, 3'd0) == 1 && count_responses(8'h67, STATUS_BAD_OP, 3'd0) == 1, "bad ops answered by the top");

    // trst_n alone leaves traffic and MBIST running
    $display("-- trst_n alone");
    record_starts(starts);
    mbist_command(busy);
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          send_request(OP_PWRITE, 8'(8'h20 + i), {ADDR_W'($urandom) >> 3, 3'(i % 8)}, '0);
        end
      end
      begin
        repeat (150) @(posedge clk);
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    repeat (1000) @(posedge clk);
    check(every_slice_started(starts, 1), "MBIST started before trst_n runs once");
    check(dut.mbist_done == 8'hff, "MBIST finished across trst_n");
    edges = 0;
    for (int i = 0; i < 16; i++) begin
      edges += count_responses(8'(8'h20 + i), STATUS_OK, 3'(i % 8));
    end
    check(edges == 16, $sformatf("writes across trst_n all answered (%0d of 16)", edges));
    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, "IDCODE selected after trst_n");

    $display("-- trst_n during a start crossing");
    for (int offset = 0; offset < 4; offset++) begin
      repeat (600) @(posedge clk);
      record_starts(starts);
      load_ir(IR_MBIST_CTRL);
      fork
        shift_dr(1, 64'd1, captured);
        begin
          wait (dut.mbist_request == 1'b1);
          repeat (offset) @(posedge clk);
          #0.3;
          trst_n = 1'b0;
        end
      join
      repeat (60) @(posedge clk);
      trst_n = 1'b1;
      repeat (1200) @(posedge clk);
      check(every_slice_started(starts, 0) || every_slice_started(starts, 1), $sformatf("trst_n %0d clk cycles into a crossing starts MBIST at most once", offset));
    end

    check(tdo_changes_high == 0, $sformatf("tdo changes only while tck is low (%0d changes seen high)", tdo_changes_high));

    // scan path through the slice pairs
    $display("-- scan wiring");
    scan_en = 1'b1;
    test_mode = 1'b1;
    begin
      logic [TOP_CHAINS-1:0] history[$];
      int wrong;
      wrong = 0;
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(negedge clk);
        scan_in = {$urandom, $urandom};
        history.push_back(scan_in);
        #0.25;
        if (cycle >= 3) begin
          if (scan_out[4 * SLICE_CHAINS - 1:0] != history[cycle - 2][4 * SLICE_CHAINS - 1:0]) begin
            wrong++;
          end
          if (scan_out[TOP_CHAINS - 1 -: TOP_OWN_CHAINS] != '0) begin
            wrong++;
          end
        end
      end
      check(wrong == 0, "each top chain passes two slices in order");
      check(lockup_changes_high == 0, $sformatf("scan data into the second slice of a pair changes only while clk is low (%0d changes seen high)", lockup_changes_high));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;

    $display("finished at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top_tb failed");
    end
    $finish;
  end

endmodule
