// Request path unit bench

`timescale 1ns / 1ps

module dist_tb;
  import mrg_pkg::*;

  typedef struct packed {
    logic [1:0]        op;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    logic [KEY_W-1:0]  key;
    logic [255:0]      data;
    logic [31:0]       be;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // fabric side
  logic              fab_req_valid = 1'b0;
  logic              fab_req_ready;
  beat_t             fab_beat;
  logic              req_valid;
  logic              req_ready;
  beat_t             req_beat;
  logic              rsp_ready;
  logic              fab_rsp_valid;
  logic [1:0]        fab_rsp_kind;
  logic [1:0]        fab_rsp_status;
  logic [TAG_W-1:0]  fab_rsp_tag;
  logic [2:0]        fab_rsp_chan;
  logic [255:0]      fab_rsp_data;
  logic              fab_rsp_last;

  // configuration side
  logic              keywrite_start;
  logic [TAG_W-1:0]  keywrite_tag;
  logic              keywrite_busy;
  logic              badop_valid;
  logic              badop_ready;
  logic [TAG_W-1:0]  badop_tag;
  logic [7:0]        key_done = 8'd0;
  logic              done_valid;
  logic              done_ready = 1'b0;
  logic [1:0]        done_status;
  logic [TAG_W-1:0]  done_tag;

  // slice side
  logic [7:0]        slice_req_valid;
  logic [7:0]        slice_req_ready = 8'd0;
  beat_t             west_beat;
  beat_t             east_beat;

  // bench state
  beat_t             send_queue[$];
  beat_t             expected[8][0:4095];
  int                expected_head[8];
  int                expected_tail[8];
  logic [TAG_W-1:0]  expected_done_tag[$];
  logic [1:0]        expected_done_status[$];
  int                key_delay[8];
  int                keywrite_beats[8];
  logic [7:0]        key_done_given = 8'd0;
  int                ready_percent[8];
  int                valid_percent = 100;
  int                done_ready_percent = 100;
  logic              stalled_valid_q[8];
  beat_t             stalled_beat_q[8];
  int                passed = 0;
  int                failed = 0;
  int                mismatches = 0;
  int                protocol_errors = 0;
  int                early_answers = 0;
  int                beats_seen = 0;

  always #0.5 clk = ~clk;

  mrg_fabric_if u_fabric_if (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (fab_beat.op),
    .fab_req_tag    (fab_beat.tag),
    .fab_req_addr   (fab_beat.addr),
    .fab_req_key    (fab_beat.key),
    .fab_req_data   (fab_beat.data),
    .fab_req_be     (fab_beat.be),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_beat.op),
    .req_tag        (req_beat.tag),
    .req_addr       (req_beat.addr),
    .req_key        (req_beat.key),
    .req_data       (req_beat.data),
    .req_be         (req_beat.be),
    .rsp_valid      (1'b0),
    .rsp_ready      (rsp_ready),
    .rsp_kind       (2'd0),
    .rsp_status     (2'd0),
    .rsp_tag        (8'd0),
    .rsp_chan       (3'd0),
    .rsp_data       (256'd0),
    .rsp_last       (1'b0),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (1'b1),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_chan   (fab_rsp_chan),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last)
  );

  mrg_distributor u_distributor (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (req_valid),
    .in_ready        (req_ready),
    .in_op           (req_beat.op),
    .in_tag          (req_beat.tag),
    .in_addr         (req_beat.addr),
    .in_key          (req_beat.key),
    .in_data         (req_beat.data),
    .in_be           (req_beat.be),
    .keywrite_start  (keywrite_start),
    .keywrite_tag    (keywrite_tag),
    .keywrite_busy   (keywrite_busy),
    .badop_valid     (badop_valid),
    .badop_ready     (badop_ready),
    .badop_tag       (badop_tag),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .west_req_op     (west_beat.op),
    .west_req_tag    (west_beat.tag),
    .west_req_addr   (west_beat.addr),
    .west_req_key    (west_beat.key),
    .west_req_data   (west_beat.data),
    .west_req_be     (west_beat.be),
    .east_req_op     (east_beat.op),
    .east_req_tag    (east_beat.tag),
    .east_req_addr   (east_beat.addr),
    .east_req_key    (east_beat.key),
    .east_req_data   (east_beat.data),
    .east_req_be     (east_beat.be)
  );

  mrg_config_decoder u_config_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .keywrite_start (keywrite_start),
    .keywrite_tag   (keywrite_tag),
    .keywrite_busy  (keywrite_busy),
    .badop_valid    (badop_valid),
    .badop_ready    (badop_ready),
    .badop_tag      (badop_tag),
    .key_done       (key_done),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_status    (done_status),
    .done_tag       (done_tag)
  );

  // count a check
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic beat_t slice_bus(input int slice);
    if (slice == 0 || slice == 1 || slice == 4 || slice == 5) begin
      return west_beat;
    end
    return east_beat;
  endfunction

  task automatic expect_beat(input int slice, input beat_t beat);
    expected[slice][expected_tail[slice]] = beat;
    expected_tail[slice]++;
  endtask

  // queue one request of two beats and its expected deliveries
  task automatic send_request(input logic [1:0] op, input logic [TAG_W-1:0] tag, input logic [ADDR_W-1:0] addr);
    beat_t first;
    beat_t second;
    first.op = op;
    first.tag = tag;
    first.addr = addr;
    first.key = KEY_W'($urandom);
    first.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    first.be = $urandom;
    second = first;
    second.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    second.be = $urandom;
    send_queue.push_back(first);
    send_queue.push_back(second);
    if (op == OP_PWRITE) begin
      expect_beat(int'(addr[2:0]), first);
      expect_beat(int'(addr[2:0]), second);
    end else if (op == OP_KEYWRITE) begin
      for (int s = 0; s < 8; s++) begin
        expect_beat(s, first);
        expect_beat(s, second);
      end
      expected_done_tag.push_back(tag);
      expected_done_status.push_back(STATUS_OK);
    end else begin
      expected_done_tag.push_back(tag);
      expected_done_status.push_back(STATUS_BAD_OP);
    end
  endtask

  // One process drives at the falling edge and samples the handshakes that
  // the next rising edge will take.
  logic fab_fire = 1'b0;

  always @(negedge clk) begin
    key_done <= 8'd0;
    if (fab_fire) begin
      void'(send_queue.pop_front());
      fab_req_valid = 1'b0;
      fab_fire = 1'b0;
    end
    if (rst_n) begin
      if (!fab_req_valid && send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        fab_beat = send_queue[0];
        fab_req_valid = 1'b1;
      end
      for (int s = 0; s < 8; s++) begin
        slice_req_ready[s] = $urandom_range(99) < ready_percent[s];
      end
      done_ready = $urandom_range(99) < done_ready_percent;
      for (int s = 0; s < 8; s++) begin
        if (key_delay[s] > 0) begin
          key_delay[s]--;
          if (key_delay[s] == 0) begin
            key_done[s] <= 1'b1;
            key_done_given[s] = 1'b1;
          end
        end
      end
    end
    #0.25;
    if (rst_n) begin
      fab_fire = fab_req_valid & fab_req_ready;
      for (int s = 0; s < 8; s++) begin
        // a waiting beat must stay valid and unchanged
        if (stalled_valid_q[s] && (!slice_req_valid[s] || slice_bus(s) != stalled_beat_q[s])) begin
          protocol_errors++;
        end
        stalled_valid_q[s] = slice_req_valid[s] & ~slice_req_ready[s];
        stalled_beat_q[s] = slice_bus(s);
        if (slice_req_valid[s] && slice_req_ready[s]) begin
          beats_seen++;
          if (expected_head[s] >= expected_tail[s]) begin
            mismatches++;
            $display("slice %0d: unexpected beat tag %h", s, slice_bus(s).tag);
          end else begin
            if (slice_bus(s) != expected[s][expected_head[s]]) begin
              mismatches++;
              $display("slice %0d: beat tag %h, expected tag %h", s, slice_bus(s).tag, expected[s][expected_head[s]].tag);
            end
            expected_head[s]++;
          end
          if (slice_bus(s).op == OP_KEYWRITE) begin
            keywrite_beats[s]++;
            if (keywrite_beats[s] % 2 == 0) begin
              key_delay[s] = $urandom_range(40, 1);
            end
          end
        end
      end
      if (done_valid && done_ready) begin
        if (done_status == STATUS_OK && key_done_given != 8'hff) begin
          early_answers++;
        end
        if (done_status == STATUS_OK) begin
          key_done_given = 8'd0;
        end
        if (expected_done_tag.size() == 0) begin
          mismatches++;
          $display("unexpected completion tag %h", done_tag);
        end else begin
          if (done_tag != expected_done_tag[0] || done_status != expected_done_status[0]) begin
            mismatches++;
            $display("completion tag %h status %0d, expected tag %h status %0d", done_tag, done_status, expected_done_tag[0], expected_done_status[0]);
          end
          void'(expected_done_tag.pop_front());
          void'(expected_done_status.pop_front());
        end
      end
    end else begin
      stalled_valid_q = '{default: 1'b0};
    end
  end

  // wait until every queue has drained
  task automatic drain(input int limit);
    int waited;
    int pending;
    waited = 0;
    pending = 1;
    while (pending != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      pending = send_queue.size() + expected_done_tag.size();
      for (int s = 0; s < 8; s++) begin
        pending += expected_tail[s] - expected_head[s];
      end
    end
    repeat (5) @(posedge clk);
    check(pending == 0, "every request delivered");
  endtask

  task automatic all_ready(input int percent);
    for (int s = 0; s < 8; s++) begin
      ready_percent[s] = percent;
    end
  endtask

  task automatic start_scenario(input string name);
    $display("-- %s", name);
    mismatches = 0;
    protocol_errors = 0;
    early_answers = 0;
  endtask

  task automatic end_scenario(input string name);
    check(mismatches == 0, {name, ": beats and answers match"});
    check(protocol_errors == 0, {name, ": waiting beats held"});
    check(early_answers == 0, {name, ": key writes answered after every slice"});
  endtask

  logic [7:0] tag_counter = 8'd0;

  function automatic logic [ADDR_W-1:0] random_addr(input int slice);
    return {ADDR_W'($urandom) >> 3, 3'(slice)};
  endfunction

  // stop a run that hangs
  initial begin
    #200000;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dist_tb timed out");
  end

  initial begin
    int seed;
    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    all_ready(0);
    fab_beat = '0;
    key_delay = '{default: 0};
    expected_head = '{default: 0};
    expected_tail = '{default: 0};
    keywrite_beats = '{default: 0};
    stalled_valid_q = '{default: 1'b0};

    // reset: the port stays not ready in reset and the cycle after
    $display("-- reset");
    repeat (4) @(posedge clk);
    check(fab_req_ready == 1'b0, "fab_req_ready low in reset");
    @(negedge clk);
    rst_n = 1'b1;
    #0.25;
    check(fab_req_ready == 1'b0, "fab_req_ready low in the first cycle after reset");
    @(posedge clk);
    #0.25;
    check(fab_req_ready == 1'b1, "fab_req_ready high in the second cycle after reset");

    // random writes keep their order per slice
    start_scenario("order");
    all_ready(70);
    valid_percent = 80;
    for (int i = 0; i < 300; i++) begin
      send_request(OP_PWRITE, tag_counter, random_addr($urandom_range(7)));
      tag_counter++;
    end
    drain(20000);
    end_scenario("order");

    // key writes reach all eight slices and are answered once
    start_scenario("broadcast");
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 2) begin
        send_request(OP_KEYWRITE, tag_counter, random_addr($urandom_range(7)));
      end else begin
        send_request(OP_PWRITE, tag_counter, random_addr($urandom_range(7)));
      end
      tag_counter++;
    end
    drain(20000);
    end_scenario("broadcast");
    check(keywrite_beats[0] == 16 && keywrite_beats[3] == 16 && keywrite_beats[7] == 16, "broadcast: eight key writes seen by slices 0, 3 and 7");

    // back-to-back key writes wait for the previous answer
    start_scenario("key write queue");
    for (int i = 0; i < 4; i++) begin
      send_request(OP_KEYWRITE, tag_counter, '0);
      tag_counter++;
    end
    drain(20000);
    end_scenario("key write queue");

    // illegal ops are answered by the top and reach no slice
    start_scenario("bad op");
    done_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      case (i % 4)
        0: send_request(2'd0, tag_counter, random_addr($urandom_range(7)));
        1: send_request(2'd3, tag_counter, random_addr($urandom_range(7)));
        default: send_request(OP_PWRITE, tag_counter, random_addr($urandom_range(7)));
      endcase
      tag_counter++;
    end
    drain(20000);
    end_scenario("bad op");
    done_ready_percent = 100;

    // hold each slice not ready in turn
    valid_percent = 100;
    for (int stalled = 0; stalled < 8; stalled++) begin
      start_scenario($sformatf("backpressure on slice %0d", stalled));
      all_ready(100);
      ready_percent[stalled] = 0;
      for (int i = 0; i < 40; i++) begin
        send_request(OP_PWRITE, tag_counter, random_addr(i % 8));
        tag_counter++;
      end
      repeat (300) @(posedge clk);
      check(expected_tail[stalled] - expected_head[stalled] == 10, $sformatf("backpressure: slice %0d took nothing while not ready", stalled));
      ready_percent[stalled] = 30;
      drain(20000);
      end_scenario($sformatf("backpressure on slice %0d", stalled));
    end

    $display("finished at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dist_tb failed");
    end
    $finish;
  end

endmodule
