Release 1.1: testbench of the rotating picks' wait bound and completion order, the key table's shared ports and the late second beat

diff --git a/tb/mrg_tb_bench.sv b/tb/mrg_tb_bench.sv
index 6d433b9..6d690e1 100644
--- a/tb/mrg_tb_bench.sv
+++ b/tb/mrg_tb_bench.sv
@@ -34,6 +34,93 @@ package mrg_tb_bench;
   localparam int STALL_LIMIT = 16;
   localparam int OTHER_TAKE_BOUND = 1000;
 
+  // Wait of a partial write from allocation to completion, as the interface specification derives it for the rotating
+  // picks in its section Write latency.
+  // Slice figures at 8 lanes, in cycles. The check wait takes CHECK_SCALE_NUM / CHECK_SCALE_DEN cycles for each of
+  // its steps, and the intake's share of the merge buffer stretches a pass by INTAKE_NUM / INTAKE_DEN and the
+  // completion stage by COMPLETION_NUM / COMPLETION_DEN.
+  localparam int CHECK_BASE = 538;
+  localparam int CHECK_STEP = 117;
+  localparam int CHECK_SCALE_NUM = 110;
+  localparam int CHECK_SCALE_DEN = 21;
+  localparam int PASS_BASE = 1030;
+  localparam int PASS_STEP = 118;
+  localparam int PROCESSOR_STEP = 397;
+  localparam int INTAKE_BEATS = 43;
+  localparam int INTAKE_NUM = 55;
+  localparam int INTAKE_DEN = 54;
+  localparam int CHAIN_CYCLES = 3176;
+  localparam int COMPLETION_BASE = 3546;
+  localparam int COMPLETION_STEP = 561;
+  localparam int COMPLETION_NUM = 55;
+  localparam int COMPLETION_DEN = 47;
+  localparam int FAILURE_CYCLES = 3;
+
+  // A slice picks a completion no earlier than the cycle after its response beat RETURN_BEATS places ahead has left
+  // on fab_rsp. The slice's response register and the top's register for the slice hold one beat each, and the
+  // two-entry buffer at the response port holds two. An entry waits for the completion pick within
+  // WRITEBACK_ALLOWANCE cycles of its write-back acceptance.
+  localparam int RETURN_BEATS = 4;
+  localparam int WRITEBACK_ALLOWANCE = 8;
+
+  // The channel model sends the due response that fell due first, at most READ_SPACING cycles apart.
+  localparam int READ_SPACING = 3;
+
+  // Allowance from the fabric port to the slice's request link, for three registered stages of two beats each,
+  // while every slice has a free entry for every write before it.
+  localparam int DISTRIBUTOR_CYCLES = 16;
+
+  // One pass from allocation, or from the older entry's write-back, to the write-back acceptance, with the given
+  // number of competing entries, in units of 1 / CHECK_SCALE_DEN cycle.
+  function automatic longint pass_cycles(int competing, int channel_latency, int read_wait, int write_wait);
+    return longint'(CHECK_SCALE_DEN) * (PASS_BASE + PASS_STEP * (competing + 1) + PROCESSOR_STEP * ((competing + 2) / 2)
+                                        + channel_latency + (competing + 1) * (read_wait + 2 * write_wait))
+           + longint'(CHECK_SCALE_NUM) * (CHECK_STEP * competing + CHECK_BASE);
+  endfunction
+
+  // Allocation to completion, rounded up, for a write with the given number of older open entries of its line, the
+  // longest wait for ready on each link and the number of entries that fail while it is live.
+  function automatic int wait_limit(int older, int channel_latency, int request_gap, int read_wait, int write_wait,
+                                    int response_wait, int failures);
+    longint passes;
+    longint scaled;
+    longint unit;
+    passes = pass_cycles(ENTRY_COUNT - 1, channel_latency, read_wait, write_wait) + CHECK_SCALE_DEN * (INTAKE_BEATS + request_gap);
+    if (older > 0) begin
+      passes = passes + CHECK_SCALE_DEN * (older + CHAIN_CYCLES);
+      for (int competing = ENTRY_COUNT - older; competing < ENTRY_COUNT; competing++) begin
+        passes = passes + pass_cycles(competing, channel_latency, read_wait, write_wait);
+      end
+    end
+    unit = longint'(INTAKE_DEN) * CHECK_SCALE_DEN * COMPLETION_DEN;
+    scaled = INTAKE_NUM * passes * COMPLETION_DEN
+             + longint'(COMPLETION_NUM) * (COMPLETION_BASE + COMPLETION_STEP * response_wait) * INTAKE_DEN * CHECK_SCALE_DEN;
+    return int'((scaled + unit - 1) / unit) + FAILURE_CYCLES * failures;
+  endfunction
+
+  // B1 and B2 for old-line data within 60 cycles, no wait for ready on any link and no failures
+  localparam int QUIET_CHANNEL_LATENCY = 60 + ENTRY_COUNT * READ_SPACING;
+  localparam int WAIT_BOUND_TIER1 = wait_limit(0, QUIET_CHANNEL_LATENCY, 0, 0, 0, 0, 0);
+  localparam int WAIT_BOUND_TIER2 = wait_limit(ENTRY_COUNT - 1, QUIET_CHANNEL_LATENCY, 0, 0, 0, 0, 0);
+
+  // starve: each slice keeps one entry waiting while the entries below it are taken again and again
+  localparam int STARVE_PROCESSOR = 0;
+  localparam int STARVE_CHECK = 1;
+  localparam int STARVE_COMPLETION = 2;
+  localparam int STARVE_READ = 3;
+  localparam int STARVE_CYCLES = 60000;
+  localparam int STARVE_RESPONSE_EVERY = 16;
+  localparam int STARVE_READ_EVERY = 64;
+  localparam int STARVE_GROUP = 4;
+
+  // completion_order: extra latency of the old-line reads that come late
+  localparam int ORDER_READ_DELAY = 400;
+
+  // key_reads: range of the delay of the second write's old line. On the patched RTL the second MAC check meets the
+  // first write's decryption key read at a delay of 75 cycles, and the range leaves 30 cycles either side.
+  localparam int KEY_OFFSET_FIRST = 45;
+  localparam int KEY_OFFSET_LAST = 105;
+
   // entry_reuse: extra latency of the failing write's old-line read
   localparam int REUSE_READ_DELAY = 300;
 
@@ -175,6 +262,8 @@ package mrg_tb_bench;
 
     // Print the verdict as the very last line and stop.
     function automatic void finish_run();
+      report_waits();
+      report_order();
       $display("[%0d] %s: %0d checks, %0d errors", cyc, test_name, checks, errors);
       if (errors == 0 && checks > 0) begin
         $display("BENCH PASS");
@@ -302,6 +391,12 @@ package mrg_tb_bench;
       bit done;
       int done_cycle;
       bit [1:0] status;
+      int older;
+      bit wait_judged;
+      int read_latency;
+      int read_wait;
+      int response_wait;
+      int failures_before;
     } request_t;
 
     request_t requests [$];
@@ -436,6 +531,12 @@ package mrg_tb_bench;
       req.done = 1'b0;
       req.done_cycle = NO_CYCLE;
       req.status = STATUS_OK;
+      req.older = 0;
+      req.wait_judged = 1'b1;
+      req.read_latency = 0;
+      req.read_wait = 0;
+      req.response_wait = 0;
+      req.failures_before = 0;
       requests.push_back(req);
       return requests.size() - 1;
     endfunction
@@ -797,6 +898,281 @@ package mrg_tb_bench;
       requests[r].status = status;
       tag_owner[requests[r].tag] = -1;
       remove_open(r);
+      if (requests[r].op == OP_PWRITE) begin
+        failure_count = failure_count + (status != STATUS_OK);
+        judge_wait(r);
+        check_completion_order(r, chan);
+      end
+    endfunction
+
+    // Waits from acceptance to completion
+
+    int wait_worst [3];
+    int wait_worst_held [3];
+    int wait_measured;
+    int wait_held;
+    int wait_misses;
+    int failure_count;
+    int late_data_until [CHANNELS];
+    int response_every;
+    int read_ready_every;
+    int slice_writes [int][$];
+    int line_promises [bit [33:0]];
+    int line_forwarded [bit [33:0]];
+
+    // The links of the slice are slower than the wait bound allows for: stalls at random, held ports, late old-line data
+    // or stale responses from before a reset.
+    function automatic bit links_beyond_bound(int chan);
+      bit stale;
+      stale = read_active[chan] && read_current[chan].stale;
+      foreach (read_wait[chan][i]) begin
+        stale = stale || read_wait[chan][i].stale;
+      end
+      return rsp_hold || rsp_stall_percent > 0 || read_stall_percent > 0 || write_stall_percent > 0 || data_gap_percent > 0
+             || fab_gap_percent > 0 || fab_hold_beat1 || write_block[chan] != 0 || cyc <= late_data_until[chan] || stale;
+    endfunction
+
+    function automatic bit keywrite_open();
+      foreach (open_list[i]) begin
+        if (requests[open_list[i]].op == OP_KEYWRITE && !requests[open_list[i]].dropped) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Cycle by which the entry of a completed partial write is free at the latest: FREE_BOUND after its completion,
+    // its chained successor's write-back or completion and the last forward of its line. NO_CYCLE while one of these
+    // is still to come or a forward of the line is owed.
+    function automatic int entry_free_by(int r);
+      int last;
+      bit [33:0] addr;
+      if (!requests[r].done) begin
+        return NO_CYCLE;
+      end
+      addr = requests[r].addr;
+      last = requests[r].done_cycle;
+      foreach (line_reqs[addr][i]) begin
+        int q;
+        q = line_reqs[addr][i];
+        if (requests[q].pred != r || !chain_possible(r, q)) begin
+          continue;
+        end
+        if (requests[q].wb_seen) begin
+          last = requests[q].wb_cycle > last ? requests[q].wb_cycle : last;
+        end else if (requests[q].done) begin
+          last = requests[q].done_cycle > last ? requests[q].done_cycle : last;
+        end else begin
+          return NO_CYCLE;
+        end
+      end
+      if (line_promises.exists(addr) && line_promises[addr] > 0) begin
+        return NO_CYCLE;
+      end
+      if (line_forwarded.exists(addr) && line_forwarded[addr] > last) begin
+        last = line_forwarded[addr];
+      end
+      return last + FREE_BOUND;
+    endfunction
+
+    // Every slice has an entry for each partial write accepted so far, so none waits in the distributor.
+    function automatic bit slices_have_room();
+      bit room;
+      room = 1'b1;
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        for (int i = slice_writes[chan].size() - 1; i >= 0; i--) begin
+          int q;
+          q = slice_writes[chan][i];
+          if (requests[q].dropped || (requests[q].done && entry_free_by(q) < cyc)) begin
+            slice_writes[chan].delete(i);
+          end
+        end
+        room = room && slice_writes[chan].size() <= ENTRY_COUNT;
+      end
+      return room;
+    endfunction
+
+    // Note, for every open partial write, the links it has met so far.
+    function automatic void track_waits();
+      bit beyond [CHANNELS];
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        beyond[chan] = links_beyond_bound(chan);
+      end
+      foreach (open_list[i]) begin
+        int r;
+        r = open_list[i];
+        if (requests[r].op != OP_PWRITE || requests[r].dropped) begin
+          continue;
+        end
+        if (beyond[requests[r].addr[2:0]]) begin
+          requests[r].wait_judged = 1'b0;
+        end
+        if (latency_max > requests[r].read_latency) begin
+          requests[r].read_latency = latency_max;
+        end
+        if (response_every - 1 > requests[r].response_wait) begin
+          requests[r].response_wait = response_every - 1;
+        end
+        if (read_ready_every - 1 > requests[r].read_wait) begin
+          requests[r].read_wait = read_ready_every - 1;
+        end
+      end
+    endfunction
+
+    // Bound on the wait from acceptance to completion for the links that the write met. Tier 2 uses the number of
+    // older writes of the line that were not yet answered, which is at least the number of older open entries at
+    // allocation. Failures count those answered since the write's acceptance and every write still open, any of
+    // which may have failed already.
+    function automatic int wait_bound(int r);
+      int older;
+      int failures;
+      older = requests[r].older < ENTRY_COUNT - 1 ? requests[r].older : ENTRY_COUNT - 1;
+      failures = failure_count - requests[r].failures_before;
+      foreach (open_list[i]) begin
+        failures = failures + (requests[open_list[i]].op == OP_PWRITE && !requests[open_list[i]].dropped);
+      end
+      return DISTRIBUTOR_CYCLES + wait_limit(older, requests[r].read_latency + ENTRY_COUNT * READ_SPACING, 0,
+                                             requests[r].read_wait, 0, requests[r].response_wait, failures);
+    endfunction
+
+    function automatic void judge_wait(int r);
+      int cycles;
+      int bound;
+      int tier;
+      cycles = requests[r].done_cycle - requests[r].accept_cycle;
+      tier = requests[r].older > 0 ? 2 : 1;
+      wait_measured = wait_measured + 1;
+      wait_worst[tier] = cycles > wait_worst[tier] ? cycles : wait_worst[tier];
+      if (!requests[r].wait_judged) begin
+        return;
+      end
+      wait_held = wait_held + 1;
+      wait_worst_held[tier] = cycles > wait_worst_held[tier] ? cycles : wait_worst_held[tier];
+      bound = wait_bound(r);
+      assert (cycles <= bound)
+      else begin
+        $error("slice %0d: partial write tag %h line %h waited %0d cycles from acceptance to completion, tier %0d bound %0d",
+               requests[r].addr[2:0], requests[r].tag, requests[r].addr, cycles, tier, bound);
+        wait_misses = wait_misses + 1;
+      end
+      pass();
+    endfunction
+
+    // Print the worst waits of the run.
+    function automatic void report_waits();
+      note($sformatf("%0d partial writes answered, worst wait %0d cycles in tier 1 and %0d in tier 2; %0d held to the bound (B1 %0d, B2 %0d), worst %0d and %0d, %0d over",
+                     wait_measured, wait_worst[1], wait_worst[2], wait_held, WAIT_BOUND_TIER1, WAIT_BOUND_TIER2,
+                     wait_worst_held[1], wait_worst_held[2], wait_misses));
+      if (wait_worst[1] >= 0) begin
+        $display("FIGURE wait_cycles %0d", wait_worst[1]);
+      end
+      if (wait_worst[2] >= 0) begin
+        $display("FIGURE chain_wait_cycles %0d", wait_worst[2]);
+      end
+      if (wait_misses > 0) begin
+        fail($sformatf("%0d partial writes waited longer than their bound", wait_misses));
+      end
+      if (wait_held > 0 && mrg_pkg::LANES != 8) begin
+        fail($sformatf("the wait bound holds slice figures for 8 lanes, but LANES is %0d", mrg_pkg::LANES));
+      end
+    endfunction
+
+    // Order of the completions of a slice
+
+    int completion_last [CHANNELS] = '{default: ENTRY_COUNT - 1};
+    int completion_wb_latest [CHANNELS] = '{default: -1};
+    int slice_beats [CHANNELS][$];
+    int read_entries [int];
+    int order_judged;
+    int order_contested;
+
+    // Note the entry number of the write that issued an old-line read, where no other write of the line could have
+    // issued it.
+    function automatic void note_read_entry(int r, bit [33:0] addr, bit [3:0] id);
+      foreach (line_reqs[addr][i]) begin
+        int q;
+        q = line_reqs[addr][i];
+        if (q != r && !requests[q].dropped && !requests[q].done && !requests[q].wb_seen && !requests[q].read_seen) begin
+          return;
+        end
+      end
+      read_entries[r] = id;
+    endfunction
+
+    // Entry number of a partial write, or -1 where no old-line read tells it.
+    function automatic int entry_of(int r);
+      return read_entries.exists(r) ? read_entries[r] : -1;
+    endfunction
+
+    // Note a response beat of the slice on fab_rsp.
+    function automatic void note_slice_beat(bit [2:0] chan);
+      slice_beats[chan].push_back(cyc);
+      if (slice_beats[chan].size() > RETURN_BEATS) begin
+        void'(slice_beats[chan].pop_front());
+      end
+    endfunction
+
+    // The completion pick serves the lowest waiting entry number above the one it served last, or the lowest one.
+    // A write was waiting when this completion was picked if its write-back was accepted before that of a write
+    // answered earlier on the slice, or WRITEBACK_ALLOWANCE cycles before the slice's beat RETURN_BEATS places ahead
+    // of this one left on fab_rsp. Its number must then not lie between the last number and this one. The check
+    // follows the slice from its reset and skips a write whose number is unknown.
+    function automatic void check_completion_order(int r, bit [2:0] chan);
+      int entry;
+      int last;
+      int span;
+      int since;
+      bit contested;
+      entry = entry_of(r);
+      last = completion_last[chan];
+      completion_last[chan] = entry;
+      if (requests[r].wb_seen && requests[r].wb_cycle > completion_wb_latest[chan]) begin
+        completion_wb_latest[chan] = requests[r].wb_cycle;
+      end
+      since = completion_wb_latest[chan];
+      if (slice_beats[chan].size() == RETURN_BEATS && slice_beats[chan][0] - WRITEBACK_ALLOWANCE > since) begin
+        since = slice_beats[chan][0] - WRITEBACK_ALLOWANCE;
+      end
+      note_slice_beat(chan);
+      if (entry < 0 || last < 0) begin
+        return;
+      end
+      span = (entry - last + ENTRY_COUNT - 1) % ENTRY_COUNT + 1;
+      contested = 1'b0;
+      foreach (open_list[i]) begin
+        int q;
+        int other;
+        int ahead;
+        q = open_list[i];
+        if (q == r || requests[q].op != OP_PWRITE || requests[q].dropped || requests[q].addr[2:0] != chan
+            || !requests[q].wb_seen || requests[q].wb_cycle >= since || entry_of(q) < 0) begin
+          continue;
+        end
+        other = entry_of(q);
+        contested = 1'b1;
+        ahead = (other - last + ENTRY_COUNT) % ENTRY_COUNT;
+        if (ahead > 0 && ahead < span) begin
+          fail($sformatf("slice %0d: completion of entry %0d (tag %h) left after entry %0d while entry %0d (tag %h) waited, written back in cycle %0d",
+                         chan, entry, requests[r].tag, last, other, requests[q].tag, requests[q].wb_cycle));
+          break;
+        end
+      end
+      order_judged = order_judged + 1;
+      order_contested = order_contested + contested;
+      pass();
+    endfunction
+
+    function automatic void restart_completion_order();
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        completion_last[chan] = ENTRY_COUNT - 1;
+        completion_wb_latest[chan] = -1;
+        slice_beats[chan].delete();
+      end
+    endfunction
+
+    function automatic void report_order();
+      note($sformatf("%0d completions checked for the rotating order, %0d of them picked among several waiting entries",
+                     order_judged, order_contested));
     endfunction
 
     // Fabric driver and response monitor
@@ -824,9 +1200,15 @@ package mrg_tb_bench;
               if (!requests[q].dropped) begin
                 p = q;
               end
+              if (!requests[q].dropped && !requests[q].done) begin
+                requests[r].older = requests[r].older + 1;
+              end
             end
           end
           requests[r].pred = p;
+          slice_writes[requests[r].addr[2:0]].push_back(r);
+          requests[r].failures_before = failure_count;
+          requests[r].wait_judged = !key_uncertain && !keywrite_open() && slices_have_room();
           line_reqs[requests[r].addr].push_back(r);
         end
         OP_KEYWRITE: begin
@@ -901,6 +1283,8 @@ package mrg_tb_bench;
       lookups[id].forward_data = data;
       promise[chan][tag] = -1;
       promise_count[chan] = promise_count[chan] - 1;
+      line_promises[lookups[id].addr] = line_promises[lookups[id].addr] - 1;
+      line_forwarded[lookups[id].addr] = cyc;
       tag_busy[chan][tag] = 1'b0;
       pass();
     endfunction
@@ -918,6 +1302,9 @@ package mrg_tb_bench;
         rsp_in_forward = 1'b0;
         return;
       end
+      if (rsp_in_forward || ports.fab_rsp_kind === KIND_FORWARD) begin
+        note_slice_beat(rsp_in_forward ? rsp_forward_chan : ports.fab_rsp_chan);
+      end
       if (rsp_in_forward) begin
         rsp_in_forward = 1'b0;
         if (ports.fab_rsp_kind !== KIND_FORWARD || ports.fab_rsp_chan !== rsp_forward_chan || ports.fab_rsp_tag !== rsp_forward_tag
@@ -999,6 +1386,7 @@ package mrg_tb_bench;
         item.request = attribute_read(chan, item.addr);
         if (item.request >= 0) begin
           requests[item.request].read_id = item.id;
+          note_read_entry(item.request, item.addr, item.id);
         end
       end
       if (reads_of_line.exists(item.addr)) begin
@@ -1010,6 +1398,7 @@ package mrg_tb_bench;
       if (read_delay.exists(item.addr)) begin
         item.due = item.due + read_delay[item.addr];
         read_delay.delete(item.addr);
+        late_data_until[chan] = item.due + 2;
       end
       item.stale = 1'b0;
       line_read_id[item.addr] = item.id;
@@ -1076,7 +1465,7 @@ package mrg_tb_bench;
         drive_ch_rd_rsp_valid[chan] = 1'b0;
         return;
       end
-      drive_ch_rd_req_ready[chan] = !chance(RNG_CHANNEL + chan, read_stall_percent);
+      drive_ch_rd_req_ready[chan] = !chance(RNG_CHANNEL + chan, read_stall_percent) && (read_ready_every <= 1 || cyc % read_ready_every == 0);
       case (write_block[chan])
         1: drive_ch_wr_ready[chan] = 1'b0;
         2: drive_ch_wr_ready[chan] = !write_open[chan];
@@ -1195,6 +1584,7 @@ package mrg_tb_bench;
           end
           promise[chan][lookups[id].tag] = id;
           promise_count[chan] = promise_count[chan] + 1;
+          line_promises[lookups[id].addr] = line_promises.exists(lookups[id].addr) ? line_promises[lookups[id].addr] + 1 : 1;
           if (promise_count[chan] > promise_peak[chan]) begin
             promise_peak[chan] = promise_count[chan];
           end
@@ -1352,6 +1742,8 @@ package mrg_tb_bench;
       end
       fab_showing = 1'b0;
       rsp_in_forward = 1'b0;
+      line_promises.delete();
+      restart_completion_order();
       for (int k = 0; k < 64; k++) begin
         key_current[k] = -1;
       end
@@ -1365,6 +1757,7 @@ package mrg_tb_bench;
           tag_busy[chan][t] = 1'b0;
         end
         promise_count[chan] = 0;
+        slice_writes[chan].delete();
         for (int source = 0; source < 3; source++) begin
           for (int i = 0; i < hz_flight[3 * chan + source].size(); i++) begin
             lookups[hz_flight[3 * chan + source][i]].affected = 1'b1;
@@ -1468,12 +1861,15 @@ package mrg_tb_bench;
           monitor_hazard(chan);
         end
       end
+      if (checking) begin
+        track_waits();
+      end
       if (checking && !reset_active) begin
         generate_traffic();
         generate_lookups();
       end
       drive_request();
-      drive_fab_rsp_ready = !rsp_hold && !chance(RNG_RESPONSE, rsp_stall_percent);
+      drive_fab_rsp_ready = !rsp_hold && !chance(RNG_RESPONSE, rsp_stall_percent) && (response_every <= 1 || cyc % response_every == 0);
       for (int chan = 0; chan < CHANNELS; chan++) begin
         drive_channel(chan);
         drive_hazard(chan);
@@ -2206,6 +2602,7 @@ package mrg_tb_bench;
       for (int chan = 0; chan < CHANNELS; chan++) begin
         channel_lines[chan] = {};
         completion_cycles[chan] = {};
+        slice_writes[chan] = {};
         read_wait[chan] = {};
         for (int source = 0; source < 3; source++) begin
           hz_pending[3 * chan + source] = {};
@@ -2265,6 +2662,15 @@ package mrg_tb_bench;
       reset_rise = 0;
       ready_rise_fab = NO_CYCLE;
       stale_sent = 0;
+      wait_worst = '{-1, -1, -1};
+      wait_worst_held = '{-1, -1, -1};
+      wait_measured = 0;
+      wait_held = 0;
+      wait_misses = 0;
+      failure_count = 0;
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        late_data_until[chan] = -1;
+      end
       traffic_remaining = 0;
       traffic_channel = 0;
       status_expect = '0;
@@ -2287,6 +2693,8 @@ package mrg_tb_bench;
       hz_other_key_percent = 10;
       fab_hold_beat1 = 1'b0;
       rsp_hold = 1'b0;
+      response_every = 1;
+      read_ready_every = 1;
       for (int chan = 0; chan < CHANNELS; chan++) begin
         write_block[chan] = 0;
       end
@@ -2334,7 +2742,11 @@ package mrg_tb_bench;
           "hazard": test_hazard();
           "chain": test_chain();
           "poll_chain": test_poll_chain();
+          "starve": test_starve();
+          "late_beat": test_late_beat();
           "forward_stall": test_forward_stall();
+          "completion_order": test_completion_order();
+          "key_reads": test_key_reads();
           "mac_fail": test_mac_fail();
           "entry_reuse": test_entry_reuse();
           "hash_collision": test_hash_collision();
@@ -3293,6 +3705,167 @@ package mrg_tb_bench;
                        taken, answered, entries_allowed(), stall, state);
     endfunction
 
+    // starve: an entry kept waiting at a pick of entry numbers
+
+    // One write of the flood on a slice. The line processors get passing writes under the slice's two keys, every third
+    // one to the polled line so that it chains. The MAC checks get failing writes, on a corrupted MAC or on a key ID
+    // without a key. The completions get a corrupted line and writes chained behind it that take its failure, and the
+    // old-line reads get corrupted lines.
+    function automatic int starve_write(int kind, int chan, int count, bit [33:0] polled, bit [5:0] no_key, inout bit [33:0] head);
+      bit [33:0] addr;
+      bit [5:0] key;
+      key = standard_keys[chan];
+      if (kind == STARVE_PROCESSOR && count % 3 == 2) begin
+        return make_pwrite(polled, key);
+      end
+      if (kind == STARVE_COMPLETION && count % STARVE_GROUP != 0) begin
+        return make_pwrite(head, key);
+      end
+      addr = fresh_line(chan);
+      if (kind == STARVE_PROCESSOR) begin
+        key = traffic_keys[chan][count % 2];
+      end
+      if (kind == STARVE_CHECK && count % 2 == 1) begin
+        key = no_key;
+      end
+      init_line(addr, key);
+      if (kind != STARVE_PROCESSOR) begin
+        mem_mac[addr] = mem_mac[addr] ^ (64'h1 << urand(RNG_TEST, 64));
+      end
+      head = addr;
+      return make_pwrite(addr, key);
+    endfunction
+
+    // On every slice, fifteen writes of the flood take entries 0 to 14 and the victim, a passing write to a fresh line,
+    // takes entry 15. The slices get these sixteen writes one slice after the other, so that every victim is accepted
+    // while all slices have room. The floods then go on with two writes of each slice always waiting at the fabric, so
+    // that every entry freed below a victim is taken again at once. The flood of a slice stops once its victim is
+    // answered or has waited longer than its bound, which lowest-first picks make it do.
+    task automatic starve_round(int kind);
+      int flood [int][$];
+      int victim [CHANNELS];
+      int sent [CHANNELS];
+      bit [33:0] polled [CHANNELS];
+      bit [33:0] head [CHANNELS];
+      int start;
+      int worst;
+      int slowest;
+      bit flooding;
+      bit [33:0] addr;
+      bit [5:0] no_key;
+      string what;
+      wait_idle(6000);
+      wait_cycles(FREE_BOUND + 20);
+      no_key = 6'd0;
+      while (key_current[no_key] >= 0) begin
+        no_key = no_key + 6'd1;
+      end
+      case (kind)
+        STARVE_PROCESSOR: what = "line processors, reads of a chained line in every cycle";
+        STARVE_CHECK: what = "MAC checks, every write of the flood failing";
+        STARVE_COMPLETION: what = $sformatf("completions, response ready one cycle in %0d", STARVE_RESPONSE_EVERY);
+        default: what = $sformatf("old-line reads, read request ready one cycle in %0d", STARVE_READ_EVERY);
+      endcase
+      note($sformatf("every slice: victim in entry %0d, a flood of writes around it at the %s", ENTRY_COUNT - 1, what));
+      response_every = kind == STARVE_COMPLETION ? STARVE_RESPONSE_EVERY : 1;
+      read_ready_every = kind == STARVE_READ ? STARVE_READ_EVERY : 1;
+
+      // entries 0 to 15 of each slice in turn
+      start = cyc;
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        flood[chan] = {};
+        polled[chan] = fresh_line(chan);
+        init_line(polled[chan], standard_keys[chan]);
+        head[chan] = polled[chan];
+        for (int count = 0; count < ENTRY_COUNT - 1; count++) begin
+          flood[chan].push_back(starve_write(kind, chan, count, polled[chan], no_key, head[chan]));
+          send(flood[chan][count]);
+        end
+        sent[chan] = ENTRY_COUNT - 1;
+        addr = fresh_line(chan);
+        init_line(addr, standard_keys[chan]);
+        victim[chan] = make_pwrite(addr, standard_keys[chan]);
+        send(victim[chan]);
+      end
+
+      // keep two writes of each slice waiting while its victim waits
+      flooding = 1'b1;
+      while (flooding) begin
+        flooding = 1'b0;
+        for (int chan = 0; chan < CHANNELS; chan++) begin
+          int waiting;
+          if (requests[victim[chan]].done || cyc - requests[victim[chan]].accept_cycle > wait_bound(victim[chan])) begin
+            continue;
+          end
+          flooding = 1'b1;
+          if (kind == STARVE_PROCESSOR) begin
+            void'(add_lookup(chan, SOURCE_READ, polled[chan], standard_keys[chan], cyc + 1, 1'b0, 4'b0000));
+          end
+          waiting = !requests[victim[chan]].accepted;
+          foreach (flood[chan][i]) begin
+            waiting = waiting + (!requests[flood[chan][i]].accepted);
+          end
+          if (waiting < 2) begin
+            flood[chan].push_back(starve_write(kind, chan, sent[chan], polled[chan], no_key, head[chan]));
+            send(flood[chan][sent[chan]]);
+            sent[chan] = sent[chan] + 1;
+          end
+        end
+        @(negedge ports.clk);
+        if (cyc - start > STARVE_CYCLES) begin
+          fail($sformatf("floods still running after %0d cycles", STARVE_CYCLES));
+          break;
+        end
+        if ((cyc - start) % 2000 == 0) begin
+          string text;
+          text = "";
+          for (int chan = 0; chan < CHANNELS; chan++) begin
+            text = {text, $sformatf(" %0d%s", sent[chan], requests[victim[chan]].done ? "" : "*")};
+          end
+          note($sformatf("writes of the flood sent on each slice, * while its victim waits:%s", text));
+        end
+      end
+      wait_idle(20000);
+      response_every = 1;
+      read_ready_every = 1;
+
+      // check each victim's entry and status, its wait is judged at its completion
+      worst = 0;
+      slowest = 0;
+      for (int chan = 0; chan < CHANNELS; chan++) begin
+        int r;
+        r = victim[chan];
+        if (!requests[r].read_seen || requests[r].read_id != 4'(ENTRY_COUNT - 1)) begin
+          fail($sformatf("the victim of slice %0d (line %h) read from entry %0d, planned %0d", chan, requests[r].addr,
+                         requests[r].read_id, ENTRY_COUNT - 1));
+        end else begin
+          pass();
+        end
+        expect_status(r, STATUS_OK);
+        if (requests[r].done && requests[r].done_cycle - requests[r].accept_cycle > requests[victim[slowest]].done_cycle - requests[victim[slowest]].accept_cycle) begin
+          slowest = chan;
+        end
+        foreach (flood[chan][i]) begin
+          if (requests[flood[chan][i]].done && requests[flood[chan][i]].done_cycle - requests[flood[chan][i]].accept_cycle > worst) begin
+            worst = requests[flood[chan][i]].done_cycle - requests[flood[chan][i]].accept_cycle;
+          end
+        end
+      end
+      note($sformatf("slowest victim on slice %0d, answered %0d cycles after acceptance; round over after %0d cycles, worst wait in the floods %0d",
+                     slowest, requests[victim[slowest]].done_cycle - requests[victim[slowest]].accept_cycle, cyc - start, worst));
+    endtask
+
+    task automatic test_starve();
+      watchdog_cycles = 200000;
+      start_run();
+      latency_min = 10;
+      latency_max = 60;
+      starve_round(STARVE_PROCESSOR);
+      starve_round(STARVE_CHECK);
+      starve_round(STARVE_COMPLETION);
+      starve_round(STARVE_READ);
+    endtask
+
     // forward_stall: DR4 and DR2
 
     // Reads in the four cycles around a write-back acceptance, return path stalled.
@@ -3351,6 +3924,208 @@ package mrg_tb_bench;
       end
     endtask
 
+    // late_beat: the second beat of a partial write held back, on a fresh line and on a chained entry
+
+    task automatic await_beat1(int r, int limit, output int taken);
+      int start;
+      start = cyc;
+      taken = NO_CYCLE;
+      while (fab_current == r) begin
+        if (cyc - start > limit) begin
+          fail($sformatf("beat 1 of tag %h not taken within %0d cycles of its release", requests[r].tag, limit));
+          return;
+        end
+        @(negedge ports.clk);
+      end
+      taken = cyc;
+    endtask
+
+    task automatic hold_beat1(int r, int gap, output int taken);
+      int start;
+      while (!(fab_current == r && fab_beat == 1)) begin
+        @(negedge ports.clk);
+      end
+      start = cyc;
+      while (cyc - start < gap) begin
+        if (requests[r].wb_seen || requests[r].done) begin
+          fail($sformatf("tag %h %s while its beat 1 was held", requests[r].tag,
+                         requests[r].wb_seen ? "written back" : "completed"));
+          break;
+        end
+        @(negedge ports.clk);
+      end
+      fab_hold_beat1 = 1'b0;
+      await_beat1(r, 200, taken);
+      if (requests[r].wb_seen && requests[r].wb_cycle <= taken) begin
+        fail($sformatf("tag %h written back in cycle %0d, before its beat 1 was taken in cycle %0d", requests[r].tag,
+                       requests[r].wb_cycle, taken));
+      end else if (requests[r].done && requests[r].done_cycle <= taken) begin
+        fail($sformatf("tag %h completed in cycle %0d, before its beat 1 was taken in cycle %0d", requests[r].tag,
+                       requests[r].done_cycle, taken));
+      end else begin
+        pass();
+      end
+    endtask
+
+    task automatic test_late_beat();
+      int r;
+      int first;
+      int second;
+      int taken;
+      int gaps [$];
+      bit [33:0] addr;
+      bit [5:0] key;
+      watchdog_cycles = 30000;
+      start_run();
+      latency_min = 10;
+      latency_max = 60;
+
+      // hold beat 1 of a lone write far beyond the old-line read
+      note("beat 1 of an unchained write held 1500 cycles");
+      key = standard_keys[0];
+      addr = fresh_line(0);
+      init_line(addr, key);
+      fab_hold_beat1 = 1'b1;
+      send_pwrite(addr, key, r);
+      hold_beat1(r, 1500, taken);
+      wait_done(r, 4000);
+      expect_status(r, STATUS_OK);
+      wait_idle(4000);
+
+      // hold beat 1 of a write chained behind a merged write whose write-back is held
+      gaps = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 20, 50, 300};
+      foreach (gaps[g]) begin
+        key = standard_keys[1];
+        addr = fresh_line(1);
+        init_line(addr, key);
+        write_block[1] = 1;
+        write_seen[1] = 1'b0;
+        send_pwrite(addr, key, first);
+        wait_until_written(1, addr, 4000);
+        fab_hold_beat1 = 1'b1;
+        send_pwrite(addr, key, second);
+        hold_beat1(second, gaps[g], taken);
+        note($sformatf("chained write, beat 1 held %0d cycles, taken in cycle %0d", gaps[g], taken));
+        wait_cycles(40);
+        write_block[1] = 0;
+        wait_done(second, 4000);
+        expect_status(first, STATUS_OK);
+        expect_status(second, STATUS_OK);
+        expect_reads(addr, 1, "the chained write reads no old line");
+        wait_idle(4000);
+      end
+    endtask
+
+    // completion_order: completions queued behind a held response port
+
+    // Each round starts with every entry free, so a slice's writes take entries 0 and up. The response port is held
+    // until every write of the round has been written back, and the completions then leave in the order of the
+    // completion pick. In every second round the old lines of entries 0 to 2 come late, so that these entries wait
+    // below the pick's last number and the pick wraps round to them.
+    task automatic test_completion_order();
+      int writes [$];
+      int rounds [$];
+      int r;
+      int start;
+      int contested;
+      bit [33:0] addr;
+      bit written;
+      watchdog_cycles = 40000;
+      start_run();
+      latency_min = 10;
+      latency_max = 60;
+      rounds = '{10, 6, 16, 8, 13};
+      foreach (rounds[n]) begin
+        wait_idle(6000);
+        wait_cycles(FREE_BOUND + 20);
+        if (n % 2 == 0) begin
+          note($sformatf("response port held while %0d writes a slice are written back, the first three read late", rounds[n]));
+        end else begin
+          note($sformatf("response port held while %0d writes a slice are written back", rounds[n]));
+        end
+        rsp_hold = 1'b1;
+        writes.delete();
+        for (int i = 0; i < rounds[n]; i++) begin
+          for (int chan = 0; chan < CHANNELS; chan++) begin
+            addr = fresh_line(chan);
+            init_line(addr, standard_keys[chan]);
+            if (n % 2 == 0 && i < 3) begin
+              read_delay[addr] = ORDER_READ_DELAY;
+            end
+            send_pwrite(addr, standard_keys[chan], r);
+            writes.push_back(r);
+          end
+        end
+
+        // release the port once the last write-back is in
+        start = cyc;
+        written = 1'b0;
+        while (!written && cyc - start < 8000) begin
+          @(negedge ports.clk);
+          written = 1'b1;
+          foreach (writes[i]) begin
+            written = written && requests[writes[i]].wb_seen;
+          end
+        end
+        if (!written) begin
+          fail("writes of the round not written back within 8000 cycles of a held response port");
+        end
+        wait_cycles(20);
+        contested = order_contested;
+        rsp_hold = 1'b0;
+        foreach (writes[i]) begin
+          wait_done(writes[i], 4000);
+          expect_status(writes[i], STATUS_OK);
+        end
+        if (order_contested - contested < CHANNELS) begin
+          fail($sformatf("only %0d completions of the round were picked among several waiting entries",
+                         order_contested - contested));
+        end else begin
+          pass();
+        end
+      end
+      wait_idle(4000);
+    endtask
+
+    // key_reads: MAC checks and line processors of writes under two key IDs
+
+    // Each trial sends two writes a slice under different key IDs. The second write's old line comes back a set
+    // number of cycles after the first's, one more in each trial, so that its MAC check meets every step of the
+    // first write's line processing and new MAC in turn.
+    task automatic test_key_reads();
+      int writes [$];
+      int r;
+      bit [33:0] addr;
+      bit [5:0] key;
+      watchdog_cycles = 400000;
+      start_run();
+      latency_min = 10;
+      latency_max = 10;
+      note($sformatf("two writes a slice under two key IDs, the second old line %0d to %0d cycles after the first",
+                     KEY_OFFSET_FIRST, KEY_OFFSET_LAST));
+      for (int offset = KEY_OFFSET_FIRST; offset <= KEY_OFFSET_LAST; offset++) begin
+        wait_idle(4000);
+        writes.delete();
+        for (int chan = 0; chan < CHANNELS; chan++) begin
+          for (int second = 0; second < 2; second++) begin
+            key = standard_keys[(chan + 3 * second) % CHANNELS];
+            addr = fresh_line(chan);
+            init_line(addr, key);
+            if (second == 1) begin
+              read_delay[addr] = offset;
+            end
+            send_pwrite(addr, key, r);
+            writes.push_back(r);
+          end
+        end
+        foreach (writes[i]) begin
+          wait_done(writes[i], 4000);
+          expect_status(writes[i], STATUS_OK);
+        end
+      end
+      wait_idle(4000);
+    endtask
+
     task automatic test_forward_stall();
       int chan;
       int r;
