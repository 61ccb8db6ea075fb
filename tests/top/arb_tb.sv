// Return arbiter unit bench

`timescale 1ns / 1ps

module arb_tb;
  import mrg_pkg::*;

  typedef struct packed {
    logic [1:0]       kind;
    logic [1:0]       status;
    logic [TAG_W-1:0] tag;
    logic [255:0]     data;
    logic             last;
  } beat_t;

  localparam int SOURCES = 9;
  localparam int TOP = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // sources
  logic [7:0]            slice_rsp_valid = 8'd0;
  logic [7:0]            slice_rsp_ready;
  beat_t                 slice_beat[8];
  logic [7:0][1:0]       slice_rsp_kind;
  logic [7:0][1:0]       slice_rsp_status;
  logic [7:0][TAG_W-1:0] slice_rsp_tag;
  logic [7:0][255:0]     slice_rsp_data;
  logic [7:0]            slice_rsp_last;
  logic                  top_valid = 1'b0;
  logic                  top_ready;
  beat_t                 top_beat;

  // arbiter to port
  logic                  return_valid;
  logic                  return_ready;
  logic [1:0]            return_kind;
  logic [1:0]            return_status;
  logic [TAG_W-1:0]      return_tag;
  logic [2:0]            return_chan;
  logic [255:0]          return_data;
  logic                  return_last;

  // port
  logic                  fab_rsp_valid;
  logic                  fab_rsp_ready = 1'b0;
  logic [1:0]            fab_rsp_kind;
  logic [1:0]            fab_rsp_status;
  logic [TAG_W-1:0]      fab_rsp_tag;
  logic [2:0]            fab_rsp_chan;
  logic [255:0]          fab_rsp_data;
  logic                  fab_rsp_last;
  logic                  fab_req_ready;
  logic                  req_valid;

  // bench state
  beat_t                 beat_list[SOURCES][0:2047];
  int                    list_tail[SOURCES];
  int                    send_head[SOURCES];
  int                    expect_head[SOURCES];
  int                    packets_left[SOURCES];
  logic [SOURCES-1:0]    fire;
  logic                  port_fire = 1'b0;
  int                    valid_percent = 100;
  int                    port_ready_percent = 100;
  int                    passed = 0;
  int                    failed = 0;
  int                    mismatches = 0;
  int                    interleaved = 0;
  int                    protocol_errors = 0;
  int                    out_of_turn = 0;
  int                    rotation_checks = 0;
  int                    longest_wait = 0;
  int                    waited[SOURCES];
  int                    open_source = -1;
  int                    previous_start = -1;
  bit                    rotation_on = 1'b0;
  logic                  port_stalled_q = 1'b0;
  logic [272:0]          port_held_q;

  always #0.5 clk = ~clk;

  // unpack the slice beats
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_rsp_kind[s] = slice_beat[s].kind;
      slice_rsp_status[s] = slice_beat[s].status;
      slice_rsp_tag[s] = slice_beat[s].tag;
      slice_rsp_data[s] = slice_beat[s].data;
      slice_rsp_last[s] = slice_beat[s].last;
    end
  end

  mrg_return_arbiter u_return_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_ready  (slice_rsp_ready),
    .slice_rsp_kind   (slice_rsp_kind),
    .slice_rsp_status (slice_rsp_status),
    .slice_rsp_tag    (slice_rsp_tag),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_last   (slice_rsp_last),
    .top_valid        (top_valid),
    .top_ready        (top_ready),
    .top_status       (top_beat.status),
    .top_tag          (top_beat.tag),
    .out_valid        (return_valid),
    .out_ready        (return_ready),
    .out_kind         (return_kind),
    .out_status       (return_status),
    .out_tag          (return_tag),
    .out_chan         (return_chan),
    .out_data         (return_data),
    .out_last         (return_last)
  );

  mrg_fabric_if u_fabric_if (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (1'b0),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (2'd0),
    .fab_req_tag    (8'd0),
    .fab_req_addr   ('0),
    .fab_req_key    ('0),
    .fab_req_data   ('0),
    .fab_req_be     ('0),
    .req_valid      (req_valid),
    .req_ready      (1'b0),
    .req_op         (),
    .req_tag        (),
    .req_addr       (),
    .req_key        (),
    .req_data       (),
    .req_be         (),
    .rsp_valid      (return_valid),
    .rsp_ready      (return_ready),
    .rsp_kind       (return_kind),
    .rsp_status     (return_status),
    .rsp_tag        (return_tag),
    .rsp_chan       (return_chan),
    .rsp_data       (return_data),
    .rsp_last       (return_last),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_chan   (fab_rsp_chan),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last)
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

  // Slices tag below 0x80 and carry their number in data byte 0; the top
  // tags from 0x80 and sends zero data.
  task automatic queue_packet(input int source, input int beats);
    beat_t beat;
    logic [TAG_W-1:0] tag;
    tag = (source == TOP) ? (8'h80 | 8'($urandom_range(127))) : 8'($urandom_range(127));
    for (int b = 0; b < beats; b++) begin
      beat.kind = (beats == 2) ? KIND_FORWARD : KIND_COMPLETION;
      beat.status = (source == TOP) ? STATUS_BAD_OP : 2'($urandom_range(2));
      beat.tag = tag;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 24'($urandom), 8'(source)};
      beat.last = b == beats - 1;
      if (source == TOP) begin
        beat.kind = KIND_COMPLETION;
        beat.data = '0;
      end
      beat_list[source][list_tail[source]] = beat;
      list_tail[source]++;
    end
    packets_left[source]++;
  endtask

  function automatic int port_source();
    if (fab_rsp_tag[7]) begin
      return TOP;
    end
    return int'(fab_rsp_chan);
  endfunction

  // drive at the falling edge, sample what the next rising edge takes
  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (fire[s]) begin
        send_head[s]++;
        slice_rsp_valid[s] = 1'b0;
      end
    end
    if (fire[TOP]) begin
      send_head[TOP]++;
      top_valid = 1'b0;
    end
    fire = '0;
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (!slice_rsp_valid[s] && send_head[s] < list_tail[s] && $urandom_range(99) < valid_percent) begin
          slice_beat[s] = beat_list[s][send_head[s]];
          slice_rsp_valid[s] = 1'b1;
        end
      end
      if (!top_valid && send_head[TOP] < list_tail[TOP] && $urandom_range(99) < valid_percent) begin
        top_beat = beat_list[TOP][send_head[TOP]];
        top_valid = 1'b1;
      end
      fab_rsp_ready = $urandom_range(99) < port_ready_percent;
    end
    #0.25;
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        fire[s] = slice_rsp_valid[s] & slice_rsp_ready[s];
      end
      fire[TOP] = top_valid & top_ready;

      // a waiting port beat stays valid and unchanged
      if (port_stalled_q && (!fab_rsp_valid || port_held_q != {fab_rsp_kind, fab_rsp_status, fab_rsp_tag, fab_rsp_chan, fab_rsp_data, fab_rsp_last})) begin
        protocol_errors++;
      end
      port_stalled_q = fab_rsp_valid & ~fab_rsp_ready;
      port_held_q = {fab_rsp_kind, fab_rsp_status, fab_rsp_tag, fab_rsp_chan, fab_rsp_data, fab_rsp_last};

      // waiting time of every requester, in packets sent by others
      if (return_valid && return_ready && return_last) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (u_return_arbiter.request[s] && !u_return_arbiter.grant[s]) begin
            waited[s]++;
            if (waited[s] > longest_wait) begin
              longest_wait = waited[s];
            end
          end else begin
            waited[s] = 0;
          end
        end
      end

      if (fab_rsp_valid && fab_rsp_ready) begin
        int source;
        source = port_source();
        if (open_source >= 0 && source != open_source) begin
          interleaved++;
          $display("beat from source %0d inside a packet of source %0d", source, open_source);
        end
        if (open_source < 0) begin
          if (rotation_on) begin
            rotation_checks++;
            if (previous_start >= 0 && source != (previous_start + 1) % SOURCES) begin
              out_of_turn++;
              $display("packet from source %0d after source %0d", source, previous_start);
            end
          end
          previous_start = source;
        end
        open_source = fab_rsp_last ? -1 : source;
        if (expect_head[source] >= list_tail[source]) begin
          mismatches++;
          $display("unexpected beat from source %0d", source);
        end else begin
          beat_t want;
          want = beat_list[source][expect_head[source]];
          if (fab_rsp_kind != want.kind || fab_rsp_status != want.status || fab_rsp_tag != want.tag || fab_rsp_data != want.data || fab_rsp_last != want.last || fab_rsp_chan != ((source == TOP) ? 3'd0 : 3'(source))) begin
            mismatches++;
            $display("source %0d: beat tag %h chan %0d differs from tag %h", source, fab_rsp_tag, fab_rsp_chan, want.tag);
          end
          expect_head[source]++;
          if (fab_rsp_last) begin
            packets_left[source]--;
          end
        end
      end
    end
  end

  // wait until every source has drained
  task automatic drain(input int limit);
    int waited_cycles;
    int pending;
    waited_cycles = 0;
    pending = 1;
    while (pending != 0 && waited_cycles < limit) begin
      @(posedge clk);
      waited_cycles++;
      pending = 0;
      for (int s = 0; s < SOURCES; s++) begin
        pending += list_tail[s] - expect_head[s];
      end
    end
    repeat (5) @(posedge clk);
    check(pending == 0, "every beat delivered");
  endtask

  task automatic start_scenario(input string name);
    $display("-- %s", name);
    mismatches = 0;
    interleaved = 0;
    protocol_errors = 0;
    out_of_turn = 0;
    rotation_checks = 0;
    longest_wait = 0;
    waited = '{default: 0};
  endtask

  task automatic end_scenario(input string name);
    check(mismatches == 0, {name, ": beats, tags and channels match"});
    check(interleaved == 0, {name, ": packets not interleaved"});
    check(protocol_errors == 0, {name, ": waiting port beats held"});
  endtask

  // stop a run that hangs
  initial begin
    #200000;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "arb_tb timed out");
  end

  initial begin
    int seed;
    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fire = '0;
    packets_left = '{default: 0};
    list_tail = '{default: 0};
    send_head = '{default: 0};
    expect_head = '{default: 0};
    for (int s = 0; s < 8; s++) begin
      slice_beat[s] = '0;
    end
    top_beat = '0;

    // reset
    $display("-- reset");
    repeat (4) @(posedge clk);
    #0.25;
    check(fab_rsp_valid == 1'b0 && slice_rsp_ready == 8'd0, "no response valid or slice ready in reset");
    @(negedge clk);
    rst_n = 1'b1;
    #0.25;
    check(slice_rsp_ready == 8'd0, "slice ready low in the first cycle after reset");

    // random traffic with stalls on both sides
    start_scenario("random");
    valid_percent = 60;
    port_ready_percent = 60;
    for (int i = 0; i < 200; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_packet(s, (s == TOP) ? 1 : $urandom_range(2, 1));
      end
    end
    drain(50000);
    end_scenario("random");
    check(longest_wait <= SOURCES - 1, $sformatf("random: no source waited more than eight packets (longest %0d)", longest_wait));

    // every source busy: grants rotate strictly, forwards included
    start_scenario("fairness");
    valid_percent = 100;
    port_ready_percent = 100;
    for (int i = 0; i < 60; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_packet(s, (s == TOP) ? 1 : $urandom_range(2, 1));
      end
    end
    repeat (40) @(posedge clk);
    previous_start = -1;
    rotation_on = 1'b1;
    repeat (600) @(posedge clk);
    rotation_on = 1'b0;
    drain(50000);
    end_scenario("fairness");
    check(rotation_checks > 200 && out_of_turn == 0, $sformatf("fairness: %0d packets, %0d out of turn", rotation_checks, out_of_turn));

    // the same with the port stalling at random
    start_scenario("fairness under port stalls");
    port_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_packet(s, (s == TOP) ? 1 : $urandom_range(2, 1));
      end
    end
    repeat (40) @(posedge clk);
    previous_start = -1;
    rotation_on = 1'b1;
    repeat (1000) @(posedge clk);
    rotation_on = 1'b0;
    drain(50000);
    end_scenario("fairness under port stalls");
    check(rotation_checks > 200 && out_of_turn == 0, $sformatf("fairness under port stalls: %0d packets, %0d out of turn", rotation_checks, out_of_turn));

    // one slice sending forwards alone keeps its beats together
    start_scenario("two-beat packets");
    port_ready_percent = 70;
    for (int i = 0; i < 50; i++) begin
      queue_packet(3, 2);
      queue_packet(TOP, 1);
      queue_packet(6, 2);
    end
    drain(50000);
    end_scenario("two-beat packets");

    $display("finished at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "arb_tb failed");
    end
    $finish;
  end

endmodule
