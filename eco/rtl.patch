Release 1.1: rotating priority at every pick of an entry number in the slice, and
no line processor for an entry before its packet's second beat is stored

diff --git a/rtl/mrg_hazard_table.sv b/rtl/mrg_hazard_table.sv
index 638660f..0681cab 100644
--- a/rtl/mrg_hazard_table.sv
+++ b/rtl/mrg_hazard_table.sv
@@ -63,6 +63,10 @@ module mrg_hazard_table
   input  logic                              mac_done_valid,
   input  logic [ENTRY_W-1:0]                mac_done_id,
 
+  // second beats not yet stored
+  input  logic                              beat1_pending,
+  input  logic [ENTRY_W-1:0]                beat1_entry,
+
   // line processors
   input  logic [1:0]                        line_want,
   output logic [1:0]                        line_assign,
@@ -413,10 +417,11 @@ module mrg_hazard_table
   // assign ready entries to the line processors
 
   logic               prefer_second_q;
+  logic [ENTRY_W-1:0] assign_last_q;
   logic [ENTRIES-1:0] ready_pick;
   logic               assign_any;
 
-  assign ready_pick = ready_vec & (~ready_vec + 1'b1);
+  assign ready_pick = rotating_pick(ready_vec, assign_last_q);
   assign line_assign_id = entry_number(ready_pick);
   assign assign_any = |ready_vec;
 
@@ -436,8 +441,10 @@ module mrg_hazard_table
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       prefer_second_q <= 1'b0;
+      assign_last_q <= ENTRY_W'(ENTRIES - 1);
     end else if (|line_assign) begin
       prefer_second_q <= line_assign[0];
+      assign_last_q <= line_assign_id;
     end
   end
 
@@ -628,7 +635,7 @@ module mrg_hazard_table
     assign data_wait_vec[e] = (phase_q[e] == PH_DATA);
     assign check_vec[e] = (phase_q[e] == PH_CHECK);
     assign mac_vec[e] = (phase_q[e] == PH_MAC);
-    assign ready_vec[e] = (phase_q[e] == PH_READY);
+    assign ready_vec[e] = (phase_q[e] == PH_READY) & ~(beat1_pending & (beat1_entry == e));
     assign write_vec[e] = (phase_q[e] == PH_WB) & ~pred_valid_q[e];
     assign completion_vec[e] = (phase_q[e] == PH_DONE) & ~completed_q[e];
   end
diff --git a/rtl/mrg_intake.sv b/rtl/mrg_intake.sv
index 0a3ce6b..0da8fe0 100644
--- a/rtl/mrg_intake.sv
+++ b/rtl/mrg_intake.sv
@@ -31,7 +31,9 @@ module mrg_intake
   output logic                keywrite_ready,
   input  logic                keywrite_done,
   input  logic                mbist_hold,
-  output logic                intake_idle
+  output logic                intake_idle,
+  output logic                beat1_pending,
+  output logic [ENTRY_W-1:0]  beat1_entry
 );
 
   localparam logic [1:0] FIELD_WDATA = 2'd0;
@@ -163,6 +165,11 @@ module mrg_intake
 
   assign intake_idle = ~in_valid_q & ~expect_beat1_q & ~keywrite_open_q;
 
+  // The entry of a packet whose second beat is not yet in the buffer must
+  // not reach a line processor, which would merge the buffer's old bytes.
+  assign beat1_pending = expect_beat1_q | (in_valid_q & in_beat1_q);
+  assign beat1_entry = packet_entry_q;
+
   // check that a first beat finds a free entry
   always_ff @(posedge clk) begin
     if (rst_n && alloc_valid) begin
diff --git a/rtl/mrg_link_read.sv b/rtl/mrg_link_read.sv
index 06256f1..78096a2 100644
--- a/rtl/mrg_link_read.sv
+++ b/rtl/mrg_link_read.sv
@@ -49,9 +49,10 @@ module mrg_link_read
 
   logic                request_valid_q;
   logic [ENTRIES-1:0]  read_pick;
+  logic [ENTRY_W-1:0]  read_last_q;
   logic                request_load;
 
-  assign read_pick = read_vec & (~read_vec + 1'b1);
+  assign read_pick = rotating_pick(read_vec, read_last_q);
   assign request_load = ~request_valid_q & (|read_vec);
   assign read_issue_valid = request_load;
   assign read_issue_id = entry_number(read_pick);
@@ -59,8 +60,12 @@ module mrg_link_read
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_valid_q <= 1'b0;
+      read_last_q <= ENTRY_W'(ENTRIES - 1);
     end else begin
       request_valid_q <= request_load | (request_valid_q & ~link_rd_req_ready);
+      if (request_load) begin
+        read_last_q <= read_issue_id;
+      end
     end
   end
 
diff --git a/rtl/mrg_link_write.sv b/rtl/mrg_link_write.sv
index abbef6d..f1424fd 100644
--- a/rtl/mrg_link_write.sv
+++ b/rtl/mrg_link_write.sv
@@ -56,11 +56,12 @@ module mrg_link_write
   logic                accept_q;
   logic [ENTRY_W-1:0]  accept_id_q;
   logic [ENTRIES-1:0]  write_pick;
+  logic [ENTRY_W-1:0]  write_last_q;
   logic                read_state;
   logic                read_back;
   logic                sent;
 
-  assign write_pick = write_vec & (~write_vec + 1'b1);
+  assign write_pick = rotating_pick(write_vec, write_last_q);
   assign write_start_valid = (state_q == WRITE_IDLE) & (|write_vec);
   assign write_start_id = entry_number(write_pick);
 
@@ -79,8 +80,12 @@ module mrg_link_write
       wait_q <= 1'b0;
       out_valid_q <= 1'b0;
       accept_q <= 1'b0;
+      write_last_q <= ENTRY_W'(ENTRIES - 1);
     end else begin
       accept_q <= sent & link_wr_last;
+      if (write_start_valid) begin
+        write_last_q <= write_start_id;
+      end
       out_valid_q <= out_valid_q & ~link_wr_ready;
       if (buffer_req && buffer_grant) begin
         wait_q <= 1'b1;
diff --git a/rtl/mrg_mac_ctrl.sv b/rtl/mrg_mac_ctrl.sv
index 0f4afb0..5c54fb5 100644
--- a/rtl/mrg_mac_ctrl.sv
+++ b/rtl/mrg_mac_ctrl.sv
@@ -132,8 +132,11 @@ module mrg_mac_ctrl
   logic               take_check;
   logic               handoff;
 
-  assign mac_pick = mac_vec & (~mac_vec + 1'b1);
-  assign check_pick = check_vec & (~check_vec + 1'b1);
+  logic [ENTRY_W-1:0] mac_last_q;
+  logic [ENTRY_W-1:0] check_last_q;
+
+  assign mac_pick = rotating_pick(mac_vec, mac_last_q);
+  assign check_pick = rotating_pick(check_vec, check_last_q);
   assign take_mac = (hash_state_q == HASH_IDLE) & (|mac_vec);
   assign take_check = (hash_state_q == HASH_IDLE) & ~(|mac_vec) & (|check_vec);
 
@@ -142,6 +145,20 @@ module mrg_mac_ctrl
   assign check_take_valid = take_check;
   assign check_take_id = entry_number(check_pick);
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mac_last_q <= ENTRY_W'(ENTRIES - 1);
+      check_last_q <= ENTRY_W'(ENTRIES - 1);
+    end else begin
+      if (take_mac) begin
+        mac_last_q <= mac_take_id;
+      end
+      if (take_check) begin
+        check_last_q <= check_take_id;
+      end
+    end
+  end
+
   // read H and H' from table B, bits 191:128 and 255:192
   assign hkey_req = (hash_state_q == HASH_KEY) & ~key_wait_q;
   assign hkey_addr = hash_key_id_q;
diff --git a/rtl/mrg_pkg.sv b/rtl/mrg_pkg.sv
index c5603ed..e25780d 100644
--- a/rtl/mrg_pkg.sv
+++ b/rtl/mrg_pkg.sv
@@ -19,6 +19,21 @@ package mrg_pkg;
   localparam int TOP_OWN_CHAINS = 6;
   localparam int TOP_CHAINS = 4 * SLICE_CHAINS + TOP_OWN_CHAINS;
 
+  // rotating pick
+  // The lowest requester above the one served last wins, else the lowest of
+  // all, so that every requester is served after at most ENTRIES - 1 others.
+  function automatic logic [ENTRIES-1:0] rotating_pick(input logic [ENTRIES-1:0] request,
+                                                       input logic [ENTRY_W-1:0] last);
+    logic [ENTRIES-1:0] above;
+    logic [ENTRIES-1:0] upper;
+    above = ~((ENTRIES'(2) << last) - 1'b1);
+    upper = request & above;
+    if (|upper) begin
+      return upper & (~upper + 1'b1);
+    end
+    return request & (~request + 1'b1);
+  endfunction
+
   // hazard replies
   localparam logic [1:0] REPLY_CLEAR = 2'd0;
   localparam logic [1:0] REPLY_HOLD = 2'd1;
diff --git a/rtl/mrg_return_link.sv b/rtl/mrg_return_link.sv
index 00bae19..19c4d2a 100644
--- a/rtl/mrg_return_link.sv
+++ b/rtl/mrg_return_link.sv
@@ -110,6 +110,7 @@ module mrg_return_link
   logic [ENTRY_W-1:0]  sent_id_q;
   logic [ENTRIES-1:0]  completion_open;
   logic [ENTRIES-1:0]  completion_pick;
+  logic [ENTRY_W-1:0]  completion_last_q;
   logic [ENTRY_W-1:0]  completion_id;
   logic                forward_waiting;
   logic                completion_waiting;
@@ -122,7 +123,7 @@ module mrg_return_link
 
   // skip a sent completion, which the table sees one cycle late
   assign completion_open = completion_vec & ~((sent_completion_q ? (ENTRIES'(1) << sent_id_q) : '0));
-  assign completion_pick = completion_open & (~completion_open + 1'b1);
+  assign completion_pick = rotating_pick(completion_open, completion_last_q);
   assign completion_id = entry_number(completion_pick);
   assign completion_waiting = |completion_open;
   assign forward_waiting = slot_valid_q[pop_index_q];
@@ -148,6 +149,7 @@ module mrg_return_link
       prefer_forward_q <= 1'b0;
       out_valid_q <= 1'b0;
       sent_completion_q <= 1'b0;
+      completion_last_q <= ENTRY_W'(ENTRIES - 1);
     end else begin
       out_valid_q <= out_valid_q & ~rsp_ready;
       sent_completion_q <= sent & (state_q == RETURN_COMPLETION);
@@ -160,6 +162,9 @@ module mrg_return_link
       if (start_forward || start_completion) begin
         prefer_forward_q <= start_completion;
       end
+      if (start_completion) begin
+        completion_last_q <= completion_id;
+      end
       case (state_q)
         RETURN_IDLE: begin
           if (start_forward) begin
diff --git a/rtl/mrg_slice.sv b/rtl/mrg_slice.sv
index b2489eb..53e012e 100644
--- a/rtl/mrg_slice.sv
+++ b/rtl/mrg_slice.sv
@@ -167,6 +167,8 @@ module mrg_slice
   logic                             keywrite_ready;
   logic                             table_empty;
   logic                             intake_idle;
+  logic                             beat1_pending;
+  logic [ENTRY_W-1:0]               beat1_entry;
 
   // merge buffer
   logic [1:0]                               intake_we;
@@ -259,7 +261,9 @@ module mrg_slice
     .keywrite_ready (keywrite_ready),
     .keywrite_done  (keywrite_done),
     .mbist_hold     (mbist_hold),
-    .intake_idle    (intake_idle)
+    .intake_idle    (intake_idle),
+    .beat1_pending  (beat1_pending),
+    .beat1_entry    (beat1_entry)
   );
 
   // hazard table
@@ -314,6 +318,8 @@ module mrg_slice
     .mac_take_id           (mac_take_id),
     .mac_done_valid        (mac_done_valid),
     .mac_done_id           (mac_done_id),
+    .beat1_pending         (beat1_pending),
+    .beat1_entry           (beat1_entry),
     .line_want             (line_want),
     .line_assign           (line_assign),
     .line_assign_id        (line_assign_id),
