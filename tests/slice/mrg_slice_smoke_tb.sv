// Slice smoke bench

`timescale 1ns/1ps

module mrg_slice_smoke_tb;

  import mrg_pkg::*;

  localparam int LINES = 64;
  localparam int WRITES = 256;
  localparam int KEYS = 4;
  localparam int RESET_CYCLES = 32;
  localparam int WARMUP = 8;
  localparam int INTERVAL_LIMIT = 100 * 16 / LANES;

  // ---------------------------------------------------------------
  // clock and design

  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                    req_valid;
  logic                    req_ready;
  logic [1:0]              req_op;
  logic [TAG_W-1:0]        req_tag;
  logic [ADDR_W-1:0]       req_addr;
  logic [KEY_W-1:0]        req_key;
  logic [255:0]            req_data;
  logic [31:0]             req_be;
  logic                    rsp_valid;
  logic                    rsp_ready;
  logic [1:0]              rsp_kind;
  logic [1:0]              rsp_status;
  logic [TAG_W-1:0]        rsp_tag;
  logic [255:0]            rsp_data;
  logic                    rsp_last;
  logic                    key_done;
  logic                    link_rd_req_valid;
  logic                    link_rd_req_ready;
  logic [ADDR_W-1:0]       link_rd_req_addr;
  logic [ENTRY_W-1:0]      link_rd_req_id;
  logic                    link_rd_rsp_valid;
  logic                    link_rd_rsp_ready;
  logic [ENTRY_W-1:0]      link_rd_rsp_id;
  logic [255:0]            link_rd_rsp_data;
  logic [63:0]             link_rd_rsp_mac;
  logic                    link_rd_rsp_last;
  logic                    link_wr_valid;
  logic                    link_wr_ready;
  logic [ADDR_W-1:0]       link_wr_addr;
  logic [255:0]            link_wr_data;
  logic [63:0]             link_wr_mac;
  logic                    link_wr_last;
  logic                    hz_ready;
  logic                    hz_rd_valid;
  logic [ADDR_W-1:0]       hz_rd_addr;
  logic [KEY_W-1:0]        hz_rd_key;
  logic [TAG_W-1:0]        hz_rd_tag;
  logic                    hz_wr_valid;
  logic [ADDR_W-1:0]       hz_wr_addr;
  logic                    hz_vic_valid;
  logic [ADDR_W-1:0]       hz_vic_addr;
  logic                    hz_rd_reply_valid;
  logic [1:0]              hz_rd_reply;
  logic                    hz_wr_reply_valid;
  logic [1:0]              hz_wr_reply;
  logic                    hz_vic_reply_valid;
  logic [1:0]              hz_vic_reply;
  logic                    mbist_start;
  logic                    mbist_done;
  logic [3:0]              mbist_fail;
  logic                    scan_en;
  logic                    test_mode;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  mrg_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_op             (req_op),
    .req_tag            (req_tag),
    .req_addr           (req_addr),
    .req_key            (req_key),
    .req_data           (req_data),
    .req_be             (req_be),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_kind           (rsp_kind),
    .rsp_status         (rsp_status),
    .rsp_tag            (rsp_tag),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .key_done           (key_done),
    .link_rd_req_valid  (link_rd_req_valid),
    .link_rd_req_ready  (link_rd_req_ready),
    .link_rd_req_addr   (link_rd_req_addr),
    .link_rd_req_id     (link_rd_req_id),
    .link_rd_rsp_valid  (link_rd_rsp_valid),
    .link_rd_rsp_ready  (link_rd_rsp_ready),
    .link_rd_rsp_id     (link_rd_rsp_id),
    .link_rd_rsp_data   (link_rd_rsp_data),
    .link_rd_rsp_mac    (link_rd_rsp_mac),
    .link_rd_rsp_last   (link_rd_rsp_last),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_addr       (link_wr_addr),
    .link_wr_data       (link_wr_data),
    .link_wr_mac        (link_wr_mac),
    .link_wr_last       (link_wr_last),
    .hz_ready           (hz_ready),
    .hz_rd_valid        (hz_rd_valid),
    .hz_rd_addr         (hz_rd_addr),
    .hz_rd_key          (hz_rd_key),
    .hz_rd_tag          (hz_rd_tag),
    .hz_wr_valid        (hz_wr_valid),
    .hz_wr_addr         (hz_wr_addr),
    .hz_vic_valid       (hz_vic_valid),
    .hz_vic_addr        (hz_vic_addr),
    .hz_rd_reply_valid  (hz_rd_reply_valid),
    .hz_rd_reply        (hz_rd_reply),
    .hz_wr_reply_valid  (hz_wr_reply_valid),
    .hz_wr_reply        (hz_wr_reply),
    .hz_vic_reply_valid (hz_vic_reply_valid),
    .hz_vic_reply       (hz_vic_reply),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------
  // results

  int passed;
  int failed;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------
  // vectors

  logic [KEY_W-1:0]  key_id      [KEYS];
  logic [127:0]      key_k1      [KEYS];
  logic [127:0]      key_k2      [KEYS];
  logic [63:0]       key_h       [KEYS];
  logic [63:0]       key_h_prime [KEYS];

  logic [ADDR_W-1:0] line_addr   [LINES];
  logic [511:0]      line_cipher [LINES];
  logic [63:0]       line_mac    [LINES];
  int                line_of     [logic [ADDR_W-1:0]];

  logic [ADDR_W-1:0] wr_addr     [WRITES];
  logic [KEY_W-1:0]  wr_key      [WRITES];
  logic [63:0]       wr_be       [WRITES];
  logic [511:0]      wr_data     [WRITES];
  logic [511:0]      wr_old      [WRITES];
  logic [63:0]       wr_old_mac  [WRITES];
  logic [1:0]        wr_status   [WRITES];
  logic [511:0]      wr_plain    [WRITES];
  logic [511:0]      wr_new      [WRITES];
  logic [63:0]       wr_new_mac  [WRITES];

  string vector_dir;

  function automatic int open_vectors(input string name);
    int fd;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s/%s", vector_dir, name);
      $finish;
    end
    return fd;
  endfunction

  task automatic load_vectors();
    int    fd;
    int    count;
    int    fields;
    string text;
    logic [7:0]        index;
    logic [ADDR_W-1:0] addr;
    logic [KEY_W-1:0]  key;
    logic [511:0]      plain;
    logic [127:0]      last;

    // keys: key_id k1 k2 h h_prime k1_last
    fd = open_vectors("line_keys.hex");
    count = 0;
    while (count < KEYS && $fgets(text, fd) != 0) begin
      if (text.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h", key_id[count], key_k1[count], key_k2[count], key_h[count], key_h_prime[count], last);
      check(fields == 6, "line_keys.hex record parses");
      count++;
    end
    $fclose(fd);
    check(count == KEYS, "line_keys.hex holds four keys");

    // line image: addr key_id plaintext ciphertext mac
    fd = open_vectors("line_image.hex");
    count = 0;
    while (count < LINES && $fgets(text, fd) != 0) begin
      if (text.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h", line_addr[count], key, plain, line_cipher[count], line_mac[count]);
      check(fields == 5, "line_image.hex record parses");
      line_of[line_addr[count]] = count;
      count++;
    end
    $fclose(fd);
    check(count == LINES, "line_image.hex holds 64 lines");

    // partial writes
    fd = open_vectors("partial_writes.hex");
    count = 0;
    while (count < WRITES && $fgets(text, fd) != 0) begin
      if (text.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h", index, wr_addr[count], wr_key[count], wr_be[count],
                       wr_data[count], wr_old[count], wr_old_mac[count], wr_status[count], wr_plain[count],
                       wr_new[count], wr_new_mac[count]);
      check(fields == 11 && index == 8'(count), "partial_writes.hex record parses in order");
      check(line_of.exists(wr_addr[count]), "partial write goes to a line of the image");
      count++;
    end
    $fclose(fd);
    check(count == WRITES, "partial_writes.hex holds 256 writes");
  endtask

  // ---------------------------------------------------------------
  // channel model: line memory, old-line reads, write-backs

  logic [511:0] memory_data [LINES];
  logic [63:0]  memory_mac  [LINES];
  int           read_latency;
  int           ready_percent;
  int           rsp_ready_percent;

  int           pending_id   [$];
  int           pending_line [$];
  int           pending_due  [$];
  logic [511:0] pending_data [$];
  logic [63:0]  pending_mac  [$];
  int           reads_of_line [LINES];

  // expected write-backs a line, in request order
  logic [575:0] expected_writes [LINES][$];
  logic [511:0] sent_plain [LINES][$];
  logic [ADDR_W-1:0] read_tag_addr [256];
  int           writebacks;
  int           last_writeback_cycle;
  logic [255:0] write_beat0;
  logic [63:0]  write_mac0;
  logic         write_have_beat0;

  // old-line reads leave no earlier than four cycles after an allocation of their line
  int           accept_cycles [LINES][$];
  logic         read_valid_seen;

  int           beat_phase;
  bit           link_writes_stalled;
  bit           stray_data;
  int           stray_packets;
  bit           stray_active;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      link_rd_req_ready <= 1'b0;
      link_rd_rsp_valid <= 1'b0;
      link_wr_ready <= 1'b0;
      beat_phase = 0;
      stray_active = 1'b0;
      write_have_beat0 = 1'b0;
      read_valid_seen = 1'b0;
      pending_id.delete();
      pending_line.delete();
      pending_due.delete();
      pending_data.delete();
      pending_mac.delete();
    end else begin
      link_rd_req_ready = chance(ready_percent);
      link_wr_ready = chance(ready_percent) && !link_writes_stalled;

      // a read request, checked against the allocations of its line when it first shows
      if (link_rd_req_valid && !read_valid_seen) begin
        int line;
        int found;
        line = line_of.exists(link_rd_req_addr) ? line_of[link_rd_req_addr] : -1;
        check(line >= 0, "old-line read goes to a line of the image");
        if (line >= 0) begin
          found = -1;
          for (int k = 0; k < accept_cycles[line].size(); k++) begin
            if (found < 0 && accept_cycles[line][k] <= cycle - 4) begin
              found = k;
            end
          end
          check(found >= 0, $sformatf("old-line read of line %0d leaves at least 4 cycles after an allocation", line));
          if (found >= 0) begin
            accept_cycles[line].delete(found);
          end
        end
      end
      read_valid_seen = link_rd_req_valid && !link_rd_req_ready;
      if (link_rd_req_valid && link_rd_req_ready) begin
        int line;
        line = line_of.exists(link_rd_req_addr) ? line_of[link_rd_req_addr] : 0;
        pending_id.push_back(link_rd_req_id);
        pending_line.push_back(line);
        pending_due.push_back(cycle + read_latency);
        pending_data.push_back(memory_data[line]);
        pending_mac.push_back(memory_mac[line]);
        reads_of_line[line]++;
      end

      // read data, two beats, mac with the last
      if (beat_phase == 0 && pending_id.size() != 0 && pending_due[0] <= cycle) begin
        beat_phase = 1;
      end

      // data that no entry waits for, a whole packet or a lone last beat, must be dropped
      if (beat_phase == 0 && stray_data && pending_id.size() == 0 && !link_rd_req_valid && chance(2)) begin
        pending_id.push_back($urandom % ENTRIES);
        pending_line.push_back(0);
        pending_due.push_back(cycle);
        pending_data.push_back({16{$urandom}});
        pending_mac.push_back({$urandom, $urandom});
        beat_phase = chance(50) ? 1 : 2;
        stray_packets++;
      end
      if (beat_phase != 0) begin
        link_rd_rsp_valid = 1'b1;
        link_rd_rsp_id = 4'(pending_id[0]);
        link_rd_rsp_last = (beat_phase == 2);
        link_rd_rsp_data = (beat_phase == 2) ? pending_data[0][511:256] : pending_data[0][255:0];
        link_rd_rsp_mac = (beat_phase == 2) ? pending_mac[0] : 64'hx;
        if (link_rd_rsp_ready) begin
          if (beat_phase == 2) begin
            beat_phase = 0;
            void'(pending_id.pop_front());
            void'(pending_line.pop_front());
            void'(pending_due.pop_front());
            void'(pending_data.pop_front());
            void'(pending_mac.pop_front());
          end else begin
            beat_phase = 2;
          end
        end
      end else begin
        link_rd_rsp_valid = 1'b0;
      end

      // write-backs
      if (link_wr_valid && link_wr_ready) begin
        if (!link_wr_last) begin
          check(!write_have_beat0, "write-back beat 0 follows a complete write-back");
          write_beat0 = link_wr_data;
          write_mac0 = link_wr_mac;
          write_have_beat0 = 1'b1;
        end else begin
          int line;
          logic [575:0] expected;
          check(write_have_beat0, "write-back beat 1 follows beat 0");
          check(write_mac0 == link_wr_mac, "write-back carries one MAC on both beats");
          line = line_of.exists(link_wr_addr) ? line_of[link_wr_addr] : -1;
          check(line >= 0, "write-back goes to a line of the image");
          if (line >= 0) begin
            check(expected_writes[line].size() != 0, $sformatf("write-back to line %0d was expected", line));
            if (expected_writes[line].size() != 0) begin
              expected = expected_writes[line].pop_front();
              check({link_wr_mac, link_wr_data, write_beat0} == expected,
                    $sformatf("write-back to line %0d has the reference ciphertext and MAC", line));
            end
            memory_data[line] = {link_wr_data, write_beat0};
            memory_mac[line] = link_wr_mac;
          end
          write_have_beat0 = 1'b0;
          writebacks++;
          last_writeback_cycle = cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // response monitor

  function automatic bit forward_is_written(input logic [ADDR_W-1:0] addr, input logic [511:0] plain);
    int line;
    if (!line_of.exists(addr)) begin
      return 1'b0;
    end
    line = line_of[addr];
    for (int k = 0; k < sent_plain[line].size(); k++) begin
      if (sent_plain[line][k] == plain) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [1:0]   expected_status [256];
  bit           status_open     [256];
  int           completions;
  int           completion_cycle [$];
  int           forwards;
  logic [255:0] forward_beat0;
  logic         forward_have_beat0;
  logic [7:0]   forward_tag_seen;
  logic [511:0] forward_line;
  int           key_done_count;

  always @(negedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
      forward_have_beat0 = 1'b0;
    end else begin
      rsp_ready = chance(rsp_ready_percent);
      if (key_done) begin
        key_done_count++;
      end
      if (rsp_valid && rsp_ready) begin
        if (rsp_kind == KIND_COMPLETION) begin
          check(rsp_last, "completion has last set");
          check(rsp_data == '0, "completion carries zero data");
          check(status_open[rsp_tag], $sformatf("completion for tag %0d was expected once", rsp_tag));
          check(rsp_status == expected_status[rsp_tag],
                $sformatf("tag %0d completes with status %0d (got %0d)", rsp_tag, expected_status[rsp_tag], rsp_status));
          status_open[rsp_tag] = 1'b0;
          completions++;
          completion_cycle.push_back(cycle);
        end else begin
          check(rsp_kind == KIND_FORWARD, "response kind is completion or forward");
          if (!rsp_last) begin
            check(!forward_have_beat0, "forward beat 0 follows a complete forward");
            forward_beat0 = rsp_data;
            forward_tag_seen = rsp_tag;
            forward_have_beat0 = 1'b1;
          end else begin
            check(forward_have_beat0 && forward_tag_seen == rsp_tag, "forward beat 1 follows beat 0 of its tag");
            forward_line = {rsp_data, forward_beat0};
            forward_have_beat0 = 1'b0;
            forwards++;
            check(forward_is_written(read_tag_addr[rsp_tag], forward_line), $sformatf("forward for tag %0d carries a merged line of its address", rsp_tag));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // lookups: every sampled lookup is answered exactly 4 cycles later

  int rd_reply_due [$];
  int wr_reply_due [$];
  int vic_reply_due [$];

  always @(negedge clk) begin
    if (rst_n) begin
      check(hz_rd_reply_valid == (rd_reply_due.size() != 0 && rd_reply_due[0] == cycle), "read reply exactly 4 cycles after its lookup");
      check(hz_wr_reply_valid == (wr_reply_due.size() != 0 && wr_reply_due[0] == cycle), "write reply exactly 4 cycles after its lookup");
      check(hz_vic_reply_valid == (vic_reply_due.size() != 0 && vic_reply_due[0] == cycle), "victim reply exactly 4 cycles after its lookup");
      if (rd_reply_due.size() != 0 && rd_reply_due[0] == cycle) begin
        void'(rd_reply_due.pop_front());
      end
      if (wr_reply_due.size() != 0 && wr_reply_due[0] == cycle) begin
        void'(wr_reply_due.pop_front());
      end
      if (vic_reply_due.size() != 0 && vic_reply_due[0] == cycle) begin
        void'(vic_reply_due.pop_front());
      end
      if (hz_wr_reply_valid) begin
        check(hz_wr_reply != REPLY_FORWARD, "write lookups never get FORWARD");
      end
      if (hz_vic_reply_valid) begin
        check(hz_vic_reply != REPLY_FORWARD, "victim lookups never get FORWARD");
      end
    end else begin
      rd_reply_due.delete();
      wr_reply_due.delete();
      vic_reply_due.delete();
    end
  end

  // called at a negedge once the lookup inputs are driven
  function automatic void note_lookups();
    if (hz_ready && hz_rd_valid) begin
      rd_reply_due.push_back(cycle + 4);
      read_tag_addr[hz_rd_tag] = hz_rd_addr;
    end
    if (hz_ready && hz_wr_valid) begin
      wr_reply_due.push_back(cycle + 4);
    end
    if (hz_ready && hz_vic_valid) begin
      vic_reply_due.push_back(cycle + 4);
    end
  endfunction

  // random lookups during the stream
  bit random_lookups;
  logic [7:0] random_tag;

  always @(negedge clk) begin
    if (rst_n && random_lookups) begin
      hz_rd_valid = chance(30);
      hz_rd_addr = line_addr[$urandom % LINES];
      hz_rd_key = key_id[$urandom % KEYS];
      random_tag++;
      hz_rd_tag = random_tag;
      hz_wr_valid = chance(30);
      hz_wr_addr = line_addr[$urandom % LINES];
      hz_vic_valid = chance(30);
      hz_vic_addr = line_addr[$urandom % LINES];
      note_lookups();
    end
  end

  // ---------------------------------------------------------------
  // request driver, called at a negedge; returns at the negedge after the last beat

  int last_accept_cycle;

  task automatic send_packet(input logic [1:0] op, input logic [7:0] tag, input logic [ADDR_W-1:0] addr,
                             input logic [KEY_W-1:0] key, input logic [511:0] data, input logic [63:0] be);
    for (int b = 0; b < 2; b++) begin
      req_valid = 1'b1;
      req_op = op;
      req_tag = tag;
      req_addr = addr;
      req_key = key;
      req_data = data[256*b +: 256];
      req_be = be[32*b +: 32];
      while (!req_ready) begin
        @(negedge clk);
      end
      if (b == 0) begin
        last_accept_cycle = cycle;
        if (op == OP_PWRITE && line_of.exists(addr)) begin
          accept_cycles[line_of[addr]].push_back(cycle);
        end
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
  endtask

  task automatic send_write(input int index, input logic [7:0] tag);
    int line;
    line = line_of[wr_addr[index]];
    expected_status[tag] = wr_status[index];
    status_open[tag] = 1'b1;
    if (wr_status[index] == STATUS_OK) begin
      expected_writes[line].push_back({wr_new_mac[index], wr_new[index]});
      sent_plain[line].push_back(wr_plain[index]);
    end
    send_packet(OP_PWRITE, tag, wr_addr[index], wr_key[index], wr_data[index], wr_be[index]);
  endtask

  task automatic load_key(input int k);
    int done_before;
    done_before = key_done_count;
    send_packet(OP_KEYWRITE, 8'(k), '0, key_id[k], {128'b0, key_h_prime[k], key_h[k], key_k2[k], key_k1[k]}, '0);
    while (key_done_count == done_before) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      if (completions_open() == 0 && pending_id.size() == 0) begin
        break;
      end
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  function automatic int completions_open();
    int count;
    count = 0;
    foreach (status_open[t]) begin
      if (status_open[t]) begin
        count++;
      end
    end
    return count;
  endfunction

  // the slice resets at the first edge that sees rst_n low
  task automatic reset_slice();
    int ready_seen;
    int valid_seen;
    rst_n = 1'b0;
    ready_seen = 0;
    valid_seen = 0;
    for (int c = 0; c < RESET_CYCLES; c++) begin
      @(negedge clk);
      if ((req_ready !== 1'b0 || hz_ready !== 1'b0 || link_rd_rsp_ready !== 1'b0)) begin
        ready_seen++;
      end
      if ((rsp_valid !== 1'b0 || link_rd_req_valid !== 1'b0 || link_wr_valid !== 1'b0 || key_done !== 1'b0 ||
                     hz_rd_reply_valid !== 1'b0 || hz_wr_reply_valid !== 1'b0 || hz_vic_reply_valid !== 1'b0)) begin
        valid_seen++;
      end
    end
    check(ready_seen == 0, "ready outputs low in reset");
    check(valid_seen == 0, "valid outputs low in reset");
    // the next edge is the first to see rst_n high, so this is the first cycle after the reset
    rst_n = 1'b1;
    check(!req_ready && !hz_ready && !link_rd_rsp_ready, "ready outputs low in the first cycle after reset");
    check(!$isunknown({req_ready, rsp_valid, key_done, link_rd_req_valid, link_rd_rsp_ready, link_wr_valid, hz_ready,
                       hz_rd_reply_valid, hz_wr_reply_valid, hz_vic_reply_valid, mbist_done, mbist_fail}),
          "no control output unknown after reset");
  endtask

  // reset in the middle of traffic, a request waiting in the first cycle after it, then a clean restart
  task automatic reset_in_traffic();
    int  chosen [$];
    bit  used [LINES];
    bit  abort;
    int  sent;
    int  release_cycle;
    foreach (used[l]) begin
      used[l] = 1'b0;
    end
    for (int i = WRITES - 1; i >= 0; i--) begin
      if (wr_status[i] == STATUS_OK && !used[line_of[wr_addr[i]]]) begin
        used[line_of[wr_addr[i]]] = 1'b1;
        chosen.push_back(i);
      end
    end
    $display("reset: rst_n for %0d cycles in the middle of traffic", RESET_CYCLES);
    foreach (chosen[k]) begin
      memory_data[line_of[wr_addr[chosen[k]]]] = wr_old[chosen[k]];
      memory_mac[line_of[wr_addr[chosen[k]]]] = wr_old_mac[chosen[k]];
    end
    ready_percent = 80;
    rsp_ready_percent = 80;
    read_latency = 40;
    random_lookups = 1'b1;
    abort = 1'b0;
    sent = 0;
    fork
      begin
        while (!abort && sent < 20) begin
          send_write(chosen[sent], 8'(100 + sent));
          sent++;
        end
      end
      begin
        repeat (600) @(negedge clk);
        abort = 1'b1;
      end
    join_any
    wait (abort);
    random_lookups = 1'b0;
    hz_rd_valid = 1'b0;
    hz_wr_valid = 1'b0;
    hz_vic_valid = 1'b0;
    req_valid = 1'b0;
    reset_slice();
    disable fork;

    // forget what was in flight; its lines are whatever the channel holds now
    foreach (status_open[t]) begin
      status_open[t] = 1'b0;
    end
    for (int l = 0; l < LINES; l++) begin
      expected_writes[l].delete();
      accept_cycles[l].delete();
      sent_plain[l].delete();
    end
    check(sent > 2, "writes were in flight at the reset");

    // offer a request and lookups in the first cycle after the reset; the keys are gone with the reset
    memory_data[line_of[wr_addr[chosen[sent]]]] = wr_old[chosen[sent]];
    memory_mac[line_of[wr_addr[chosen[sent]]]] = wr_old_mac[chosen[sent]];
    expected_status[8'd150] = STATUS_KEY_INVALID;
    status_open[8'd150] = 1'b1;
    release_cycle = cycle;
    fork
      begin
        hz_rd_valid = 1'b1;
        hz_wr_valid = 1'b1;
        hz_vic_valid = 1'b1;
        note_lookups();
        @(negedge clk);
        hz_rd_valid = 1'b0;
        hz_wr_valid = 1'b0;
        hz_vic_valid = 1'b0;
      end
      send_packet(OP_PWRITE, 8'd150, wr_addr[chosen[sent]], wr_key[chosen[sent]], wr_data[chosen[sent]], wr_be[chosen[sent]]);
    join
    check(last_accept_cycle > release_cycle, "a beat offered in the first cycle after reset transfers in the second at the earliest");
    wait_quiet(5000);
    check(completions_open() == 0, "a request held from the first cycle after reset completes with STATUS_KEY_INVALID");

    // keys again, then fresh writes complete
    for (int k = 0; k < KEYS; k++) begin
      load_key(k);
    end
    for (int k = sent + 1; k < sent + 9 && k < chosen.size(); k++) begin
      send_write(chosen[k], 8'(100 + k));
    end
    wait_quiet(20000);
    check(completions_open() == 0, "writes after the reset complete");
    for (int l = 0; l < LINES; l++) begin
      check(expected_writes[l].size() == 0, $sformatf("line %0d got its write-back after the reset", l));
    end
  endtask

  // ---------------------------------------------------------------
  // scenarios

  task automatic stream_all_writes();
    int start;
    $display("stream: %0d partial writes back to back, channel and response backpressure, random lookups", WRITES);
    for (int l = 0; l < LINES; l++) begin
      memory_data[l] = line_cipher[l];
      memory_mac[l] = line_mac[l];
    end
    ready_percent = 70;
    rsp_ready_percent = 70;
    read_latency = 30;
    random_lookups = 1'b1;
    stray_data = 1'b1;
    start = cycle;
    for (int i = 0; i < WRITES; i++) begin
      send_write(i, 8'(i));

      // a key write waits for every earlier write; the same key keeps the vectors valid
      if (i == WRITES / 2) begin
        load_key(1);
        check(completions_open() == 0, "a key write is applied only after every earlier write completed");
      end
    end
    wait_quiet(200000);
    random_lookups = 1'b0;
    stray_data = 1'b0;
    hz_rd_valid = 1'b0;
    hz_wr_valid = 1'b0;
    hz_vic_valid = 1'b0;
    check(completions_open() == 0, "every partial write of the stream completed");
    for (int l = 0; l < LINES; l++) begin
      check(expected_writes[l].size() == 0, $sformatf("line %0d got every expected write-back", l));
    end
    $display("stream: %0d completions, %0d write-backs, %0d forwards, %0d stray read packets in %0d cycles", completions,
             writebacks, forwards, stray_packets, cycle - start);
  endtask

  // two writes to one line with one key: the second merges onto the first and reads nothing
  task automatic chained_pair();
    int first;
    int second;
    int line;
    int reads_before;
    first = -1;
    second = -1;
    for (int i = 0; i < WRITES && second < 0; i++) begin
      if (wr_status[i] != STATUS_OK) begin
        continue;
      end
      for (int j = i + 1; j < WRITES; j++) begin
        if (wr_addr[j] == wr_addr[i]) begin
          if (wr_status[j] == STATUS_OK && wr_key[j] == wr_key[i] && wr_old[j] == wr_new[i]) begin
            first = i;
            second = j;
          end
          break;
        end
      end
    end
    check(second >= 0, "vectors hold a same-key pair on one line");
    if (second < 0) begin
      return;
    end
    $display("chained pair: writes %0d and %0d to line %h", first, second, wr_addr[first]);
    line = line_of[wr_addr[first]];
    memory_data[line] = wr_old[first];
    memory_mac[line] = wr_old_mac[first];
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 40;
    reads_before = reads_of_line[line];
    send_write(first, 8'd1);
    send_write(second, 8'd2);
    wait_quiet(5000);
    check(completions_open() == 0, "both writes of the pair completed");
    check(expected_writes[line].size() == 0, "both write-backs of the pair arrived in order");
    check(reads_of_line[line] - reads_before == 1, "the chained write read no old line");
    check(memory_data[line] == wr_new[second] && memory_mac[line] == wr_new_mac[second], "the line ends with the second write");
  endtask

  // a read of a pending line gets HOLD, then FORWARD and the merged line
  task automatic forward_read();
    int index;
    int line;
    int forwards_before;
    int holds;
    int clears_after;
    int lookup_cycle;
    bit forwarded;
    logic [7:0] read_tags [$];
    logic [7:0] reply_tag;
    index = -1;
    for (int i = 0; i < WRITES && index < 0; i++) begin
      if (wr_status[i] == STATUS_OK && wr_key[i] != key_id[0]) begin
        index = i;
      end
    end
    $display("forward: write %0d to line %h, lookups around it", index, wr_addr[index]);
    line = line_of[wr_addr[index]];
    memory_data[line] = wr_old[index];
    memory_mac[line] = wr_old_mac[index];
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 40;
    forwards_before = forwards;
    expected_status[8'd3] = wr_status[index];
    status_open[8'd3] = 1'b1;
    expected_writes[line].push_back({wr_new_mac[index], wr_new[index]});
    sent_plain[line].push_back(wr_plain[index]);
    last_accept_cycle = 1 << 30;
    last_writeback_cycle = 1 << 30;
    holds = 0;
    clears_after = 0;
    forwarded = 1'b0;

    // write and victim lookups every cycle; reads under another key every cycle but every 16th, which has the line's key
    fork
      begin
        repeat (3) @(negedge clk);
        send_packet(OP_PWRITE, 8'd3, wr_addr[index], wr_key[index], wr_data[index], wr_be[index]);
      end
      begin
        for (int c = 0; c < 3000 && clears_after < 8; c++) begin
          hz_rd_valid = !forwarded || (c % 16 != 8);
          hz_rd_addr = wr_addr[index];
          hz_rd_key = (c % 16 != 8) ? key_id[0] : wr_key[index];
          hz_rd_tag = (c % 16 != 8) ? 8'h40 : 8'h41;
          hz_wr_valid = 1'b1;
          hz_wr_addr = wr_addr[index];
          hz_vic_valid = 1'b1;
          hz_vic_addr = wr_addr[index];
          note_lookups();
          if (hz_ready && hz_rd_valid) begin
            read_tags.push_back(hz_rd_tag);
          end
          @(negedge clk);

          // replies seen now belong to lookups sampled 4 cycles ago
          lookup_cycle = cycle - 4;
          if (hz_wr_reply_valid) begin
            if (lookup_cycle < last_accept_cycle) begin
              check(hz_wr_reply == REPLY_CLEAR && hz_vic_reply == REPLY_CLEAR, "lookups before the allocation get CLEAR");
            end else if (lookup_cycle < last_writeback_cycle) begin
              check(hz_wr_reply == REPLY_HOLD && hz_vic_reply == REPLY_HOLD, "write and victim lookups from the allocation on get HOLD");
            end else begin
              check(hz_wr_reply == REPLY_CLEAR && hz_vic_reply == REPLY_CLEAR, "write and victim lookups from the write-back on get CLEAR");
              clears_after++;
            end
          end
          reply_tag = 8'h00;
          if (hz_rd_reply_valid && read_tags.size() != 0) begin
            reply_tag = read_tags.pop_front();
          end
          if (hz_rd_reply_valid && lookup_cycle >= last_accept_cycle && lookup_cycle < last_writeback_cycle) begin
            if (hz_rd_reply == REPLY_FORWARD) begin
              check(!forwarded, "one FORWARD for the line");
              check(reply_tag == 8'h41, "FORWARD only for the read with the line's key");
              forwarded = 1'b1;
            end else if (reply_tag == 8'h40) begin
              check(hz_rd_reply == REPLY_HOLD, "a read under another key gets HOLD while the line is pending");
            end else begin
              check(hz_rd_reply == REPLY_HOLD, "read lookups get HOLD until the line has merged");
              holds++;
            end
          end
        end
      end
    join
    hz_rd_valid = 1'b0;
    hz_wr_valid = 1'b0;
    hz_vic_valid = 1'b0;
    wait_quiet(5000);
    check(forwarded, "a read lookup got FORWARD");
    check(holds > 0, "read lookups got HOLD before the merge");
    check(forwards == forwards_before + 1, "one forwarded line on the response link");
    check(forward_tag_seen == 8'h41, "the forward carries the tag of the read with the line's key");
    check(forward_line == wr_plain[index], "the forward carries the merged plaintext");
    check(clears_after > 0, "lookups get CLEAR once the write-back was accepted");
    check(completions_open() == 0, "the forwarded write completed");
  endtask

  // pick a write that passes, other than the ones named
  function automatic int passing_write(input int after);
    for (int i = after; i < WRITES; i++) begin
      if (wr_status[i] == STATUS_OK) begin
        return i;
      end
    end
    return -1;
  endfunction

  // with the response link stalled, at most four forwards are promised
  task automatic forward_queue_full();
    int index;
    int line;
    int forward_replies;
    int forwards_before;
    index = passing_write(10);
    line = line_of[wr_addr[index]];
    $display("forward queue: response link stalled, read lookups every cycle");
    memory_data[line] = wr_old[index];
    memory_mac[line] = wr_old_mac[index];
    ready_percent = 100;
    rsp_ready_percent = 0;
    read_latency = 40;
    forwards_before = forwards;
    expected_status[8'd4] = STATUS_OK;
    status_open[8'd4] = 1'b1;
    expected_writes[line].push_back({wr_new_mac[index], wr_new[index]});
    sent_plain[line].push_back(wr_plain[index]);
    last_writeback_cycle = 1 << 30;
    forward_replies = 0;
    send_packet(OP_PWRITE, 8'd4, wr_addr[index], wr_key[index], wr_data[index], wr_be[index]);
    for (int c = 0; c < 3000 && last_writeback_cycle > cycle; c++) begin
      hz_rd_valid = 1'b1;
      hz_rd_addr = wr_addr[index];
      hz_rd_key = wr_key[index];
      hz_rd_tag = 8'h50;
      note_lookups();
      @(negedge clk);
      if (hz_rd_reply_valid && hz_rd_reply == REPLY_FORWARD) begin
        forward_replies++;
      end
    end
    hz_rd_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (hz_rd_reply_valid && hz_rd_reply == REPLY_FORWARD) begin
        forward_replies++;
      end
    end
    check(last_writeback_cycle <= cycle, "the write-back leaves while the response link is stalled");
    check(forward_replies == FWD_SLOTS, $sformatf("exactly four FORWARDs while the response link is stalled (got %0d)", forward_replies));
    check(forwards == forwards_before, "nothing leaves on a stalled response link");
    rsp_ready_percent = 100;
    wait_quiet(5000);
    for (int c = 0; c < 200 && forwards != forwards_before + FWD_SLOTS; c++) begin
      @(negedge clk);
    end
    check(forwards == forwards_before + FWD_SLOTS, "the four promised forwards leave once the link moves");
    check(forward_line == wr_plain[index], "the promised forwards carry the merged line");
    check(completions_open() == 0, "the write completes once the link moves");
  endtask

  // a failed entry answers CLEAR and takes no successor, even while its completion waits
  task automatic failed_then_write();
    int first;
    int second;
    int line;
    int reads_before;
    int clears;
    first = passing_write(20);
    second = -1;
    for (int j = first + 1; j < WRITES && second < 0; j++) begin
      if (wr_addr[j] == wr_addr[first]) begin
        second = j;
      end
    end
    check(second >= 0 && wr_status[second] == STATUS_OK && wr_key[second] == wr_key[first] && wr_old[second] == wr_new[first],
          "vectors hold a second passing write to the line under the same key");
    line = line_of[wr_addr[first]];
    $display("failure: write %0d fails on a bad stored MAC, write %0d to the line follows", first, second);

    // the first write reads a bad MAC; the channel holds the good line by the time the second reads
    memory_data[line] = wr_old[first];
    memory_mac[line] = ~wr_old_mac[first];
    ready_percent = 100;
    rsp_ready_percent = 0;
    read_latency = 40;
    reads_before = reads_of_line[line];
    expected_status[8'd5] = STATUS_MAC_FAIL;
    status_open[8'd5] = 1'b1;
    send_packet(OP_PWRITE, 8'd5, wr_addr[first], wr_key[first], wr_data[first], wr_be[first]);
    while (reads_of_line[line] == reads_before) begin
      @(negedge clk);
    end
    memory_data[line] = wr_new[first];
    memory_mac[line] = wr_new_mac[first];
    repeat (300) @(negedge clk);

    // the failed entry still waits to send its completion
    clears = 0;
    for (int c = 0; c < 8; c++) begin
      hz_wr_valid = 1'b1;
      hz_wr_addr = wr_addr[first];
      note_lookups();
      @(negedge clk);
      if (hz_wr_reply_valid) begin
        check(hz_wr_reply == REPLY_CLEAR, "a failed entry answers CLEAR");
        clears++;
      end
    end
    hz_wr_valid = 1'b0;
    check(clears > 0, "lookups reached the failed entry");
    send_write(second, 8'd6);
    wait_quiet(3000);
    rsp_ready_percent = 100;
    wait_quiet(5000);
    check(completions_open() == 0, "the failed write and its follower complete with their own status");
    check(reads_of_line[line] - reads_before == 2, "the follower read the line itself");
    check(memory_data[line] == wr_new[second], "the follower wrote the line");
  endtask

  // GF(2^64) product under x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] gf64_mul(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    product = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = {a[62:0], 1'b0} ^ (a[63] ? 64'h1B : 64'h0);
    end
    return product;
  endfunction

  // a stored line whose W_0 and W_1 differ by (d, d*H) keeps S, and only S' can catch it
  task automatic hash_collision();
    int index;
    int line;
    int key;
    int writes_before;
    logic [63:0]  difference;
    logic [511:0] tampered;
    logic [511:0] kept_data;
    logic [63:0]  kept_mac;
    index = passing_write(40);
    line = line_of[wr_addr[index]];
    kept_data = memory_data[line];
    kept_mac = memory_mac[line];
    key = -1;
    for (int k = 0; k < KEYS; k++) begin
      if (key_id[k] == wr_key[index]) begin
        key = k;
      end
    end
    check(key >= 0, "the collision write uses a loaded key");
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 30;

    for (int round = 0; round < 3; round++) begin
      difference = {$urandom, $urandom} | 64'd1;
      $display("hash collision: write %0d reads its line with W_0 ^ %h and W_1 ^ d*H under the old MAC", index, difference);

      // store the tampered line under the MAC of the true one
      tampered = wr_old[index];
      tampered[63:0] ^= difference;
      tampered[127:64] ^= gf64_mul(difference, key_h[key]);
      memory_data[line] = tampered;
      memory_mac[line] = wr_old_mac[index];
      writes_before = writebacks;
      expected_status[8'd7] = STATUS_MAC_FAIL;
      status_open[8'd7] = 1'b1;
      send_packet(OP_PWRITE, 8'd7, wr_addr[index], wr_key[index], wr_data[index], wr_be[index]);
      wait_quiet(3000);
      check(completions_open() == 0, "the tampered line completes with a MAC failure");
      check(writebacks == writes_before, "the tampered line is not written back");
      check(memory_data[line] == tampered, "the stored line is left as it was");
    end
    memory_data[line] = kept_data;
    memory_mac[line] = kept_mac;
  endtask

  // a chained write with the lower entry number still writes back after its predecessor
  task automatic writeback_order();
    int blocker;
    int quick;
    int first;
    int second;
    $display("write-back order: chained write on a lower entry, channel writes stalled");
    blocker = passing_write(30);
    quick = -1;
    for (int i = 0; i < WRITES && quick < 0; i++) begin
      if (wr_status[i] == STATUS_KEY_INVALID) begin
        quick = i;
      end
    end
    first = -1;
    second = -1;
    for (int i = 0; i < WRITES && second < 0; i++) begin
      if (wr_status[i] != STATUS_OK || wr_addr[i] == wr_addr[blocker]) begin
        continue;
      end
      for (int j = i + 1; j < WRITES; j++) begin
        if (wr_addr[j] == wr_addr[i]) begin
          if (wr_status[j] == STATUS_OK && wr_key[j] == wr_key[i] && wr_old[j] == wr_new[i]) begin
            first = i;
            second = j;
          end
          break;
        end
      end
    end
    check(quick >= 0 && second >= 0 && wr_addr[quick] != wr_addr[first], "vectors hold the writes for the order case");
    memory_data[line_of[wr_addr[blocker]]] = wr_old[blocker];
    memory_mac[line_of[wr_addr[blocker]]] = wr_old_mac[blocker];
    memory_data[line_of[wr_addr[quick]]] = wr_old[quick];
    memory_mac[line_of[wr_addr[quick]]] = wr_old_mac[quick];
    memory_data[line_of[wr_addr[first]]] = wr_old[first];
    memory_mac[line_of[wr_addr[first]]] = wr_old_mac[first];
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 40;

    // entries 0, 1 and 2; the quick failure frees entry 1 for the chained write
    link_writes_stalled = 1'b1;
    send_write(blocker, 8'd10);
    send_write(quick, 8'd11);
    send_write(first, 8'd12);
    while (status_open[8'd11]) begin
      @(negedge clk);
    end

    // the entry is freed a few cycles after its completion leaves
    repeat (10) @(negedge clk);
    send_write(second, 8'd13);
    repeat (800) @(negedge clk);
    link_writes_stalled = 1'b0;
    wait_quiet(5000);
    check(completions_open() == 0, "every write of the order case completed");
    check(expected_writes[line_of[wr_addr[first]]].size() == 0, "the chained pair wrote back in allocation order");
  endtask

  // writes to distinct lines, no backpressure: steady-state cycles a write
  task automatic throughput();
    int  chosen [$];
    bit  used [LINES];
    int  first_completion;
    int  interval_x100;
    int  base;
    foreach (used[l]) begin
      used[l] = 1'b0;
    end
    for (int i = 0; i < WRITES; i++) begin
      if (wr_status[i] == STATUS_OK && !used[line_of[wr_addr[i]]]) begin
        used[line_of[wr_addr[i]]] = 1'b1;
        chosen.push_back(i);
      end
    end
    $display("throughput: %0d writes to distinct lines, read latency 40", chosen.size());
    foreach (chosen[k]) begin
      int line;
      line = line_of[wr_addr[chosen[k]]];
      memory_data[line] = wr_old[chosen[k]];
      memory_mac[line] = wr_old_mac[chosen[k]];
    end
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 40;
    base = completion_cycle.size();
    foreach (chosen[k]) begin
      send_write(chosen[k], 8'(k));
    end
    wait_quiet(100000);
    check(completions_open() == 0, "every write of the throughput run completed");
    check(completion_cycle.size() - base == chosen.size(), "one completion a write");
    if (completion_cycle.size() - base == chosen.size() && chosen.size() > 2 * WARMUP) begin
      first_completion = completion_cycle[base + WARMUP];
      interval_x100 = 100 * (completion_cycle[base + chosen.size() - 1] - first_completion) / (chosen.size() - 1 - WARMUP);
      $display("throughput: write interval %0d.%02d cycles at LANES=%0d (limit %0d)", interval_x100 / 100, interval_x100 % 100,
               LANES, INTERVAL_LIMIT);
      check(interval_x100 <= 100 * INTERVAL_LIMIT, "steady-state write interval within the limit");
    end
  endtask

  // run the self test; flip one word of merge-buffer macro 0 part way through when asked
  int fail_change_cycle;
  logic [3:0] fail_seen;

  always @(negedge clk) begin
    if (mbist_fail !== fail_seen) begin
      fail_change_cycle = cycle;
      fail_seen = mbist_fail;
    end
  end

  task automatic run_self_test(input bit inject, output int done_cycle);
    int start;
    start = cycle;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;

    // the start is registered at the pin, so done and fail clear in the second cycle after the pulse
    @(negedge clk);
    check(mbist_done === 1'b0 && mbist_fail === 4'b0000, "done and fail clear in the second cycle after a start");
    while (!mbist_done && cycle - start < 5000) begin
      @(negedge clk);
      if (inject && cycle - start == 300) begin
        dut.u_merge_buffer.g_macro[0].u_port.u_sram.u_macro.mem[37] = ~dut.u_merge_buffer.g_macro[0].u_port.u_sram.u_macro.mem[37];
      end
    end
    done_cycle = cycle;
  endtask

  // self test of the four macros, then the keys are gone
  task automatic memory_test();
    int done_cycle;
    int start;
    int index;
    bit ready_during;
    $display("mbist: March C- on the four macros");
    start = cycle;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;

    // the start is registered at the pin and req_ready is a register, so it falls from the second cycle
    @(negedge clk);
    ready_during = 1'b0;
    while (!mbist_done && cycle - start < 5000) begin
      @(negedge clk);
      if (req_ready) begin
        ready_during = 1'b1;
      end
    end
    check(mbist_done, "self test finishes");
    check(mbist_fail == 4'b0000, "no macro fails the self test");
    check(!ready_during, "request ready stays low while the self test runs");
    $display("mbist: done after %0d cycles", cycle - start);

    run_self_test(1'b1, done_cycle);
    check(mbist_done && mbist_fail == 4'b0001, $sformatf("a flipped word fails macro 0 alone (fail %b)", mbist_fail));
    check(done_cycle - fail_change_cycle >= 3, "done rises at least three cycles after the last fail change");
    run_self_test(1'b0, done_cycle);
    check(mbist_done && mbist_fail == 4'b0000, "a new start clears the fail bits and the macros pass again");

    // every key is invalid after the test
    index = -1;
    for (int i = 0; i < WRITES && index < 0; i++) begin
      if (wr_status[i] == STATUS_OK) begin
        index = i;
      end
    end
    memory_data[line_of[wr_addr[index]]] = wr_old[index];
    memory_mac[line_of[wr_addr[index]]] = wr_old_mac[index];
    expected_status[8'd7] = STATUS_KEY_INVALID;
    status_open[8'd7] = 1'b1;
    send_packet(OP_PWRITE, 8'd7, wr_addr[index], wr_key[index], wr_data[index], wr_be[index]);
    wait_quiet(5000);
    check(completions_open() == 0, "a write after the self test completes with STATUS_KEY_INVALID");
  endtask

  // ---------------------------------------------------------------
  // run

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/generated";
    end
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    hz_rd_valid = 1'b0;
    hz_wr_valid = 1'b0;
    hz_vic_valid = 1'b0;
    mbist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    random_lookups = 1'b0;
    random_tag = 8'h00;
    stray_data = 1'b0;
    stray_packets = 0;
    link_writes_stalled = 1'b0;
    ready_percent = 100;
    rsp_ready_percent = 100;
    read_latency = 30;
    foreach (status_open[t]) begin
      status_open[t] = 1'b0;
    end

    load_vectors();
    @(negedge clk);
    reset_slice();

    $display("keys: loading %0d keys", KEYS);
    for (int k = 0; k < KEYS; k++) begin
      load_key(k);
    end
    check(key_done_count == KEYS, "one key_done pulse a key write");
    check(completions == 0 && forwards == 0, "key writes send no response");

    stream_all_writes();
    chained_pair();
    forward_read();
    forward_queue_full();
    failed_then_write();
    hash_collision();
    writeback_order();
    throughput();
    reset_in_traffic();
    memory_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hang
  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
