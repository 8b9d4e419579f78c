diff --git a/rtl/cfu_fetch.sv b/rtl/cfu_fetch.sv
index 262532e..34b5356 100644
--- a/rtl/cfu_fetch.sv
+++ b/rtl/cfu_fetch.sv
@@ -85,7 +85,6 @@ module cfu_fetch
   tracker_entry_t           alloc_payload_q;
   logic                     alloc_discard_q;
 
-  logic [1:0]               burst_space_q;
   logic                     fetch_busy_q;
   logic                     fetch_idle_q;
 
@@ -240,16 +239,18 @@ module cfu_fetch
   // Credits, drain and idle
   // ==========================================================================
 
+  // Free slots come straight from the slot flags, so a burst that went from
+  // the pick to AR without a slot takes no credit.
+  assign burst_space = 2'd2 - {1'b0, slot_used_q[0]} - {1'b0, slot_used_q[1]};
+
   // Each status flag also covers a burst on its way in or out, so that a
   // burst moving between the queue, the issue register and the tracker is
   // seen in every cycle.
   always_ff @(posedge clk) begin
     if (rst) begin
-      burst_space_q <= 2'd2;
       fetch_busy_q  <= 1'b0;
       fetch_idle_q  <= 1'b1;
     end else begin
-      burst_space_q <= 2'd2 - {1'b0, slot_used_q[0]} - {1'b0, slot_used_q[1]};
       fetch_busy_q  <= (burst_valid && burst.qid == drain_qid)
                     || (slot_used_q[0] && slot_q[0].qid == drain_qid)
                     || (slot_used_q[1] && slot_q[1].qid == drain_qid)
@@ -258,7 +259,6 @@ module cfu_fetch
     end
   end
 
-  assign burst_space = burst_space_q;
   assign drain_busy  = fetch_busy_q || tracker_drain_busy;
   assign data_idle   = fetch_idle_q && stage_idle;
 
diff --git a/rtl/cfu_qstate.sv b/rtl/cfu_qstate.sv
index 25cfee3..cb76171 100644
--- a/rtl/cfu_qstate.sv
+++ b/rtl/cfu_qstate.sv
@@ -146,7 +146,6 @@ module cfu_qstate
   logic [15:0]             db_value_s2;
   logic [QID_W-1:0]        link_value_s1;
   logic [QID_W-1:0]        link_value_s2;
-  logic                    burst_valid_prev;
 
   // ==========================================================================
   // Slow operations: APB queue access or read error
@@ -259,7 +258,7 @@ module cfu_qstate
   assign delete_busy  = slow_valid && slow_started && slow_kind == OP_DELETE;
   assign edits_ahead  = edit_used + 3'(pick_s1) + 3'(pick_s2) + 3'(db_s1) + 3'(db_s2);
   assign edit_room    = edits_ahead < 3'(EDITS);
-  assign bursts_ahead = 3'(pick_s1) + 3'(pick_s2) + 3'(burst_valid) + 3'(burst_valid_prev);
+  assign bursts_ahead = 3'(pick_s1) + 3'(pick_s2) + 3'(burst_valid);
   assign space_room   = {1'b0, burst_space} > bursts_ahead;
 
   assign link_go = link_request && port_free[link_qid[1:0]]
@@ -463,13 +462,11 @@ module cfu_qstate
       pick_s2          <= 1'b0;
       db_s1            <= 1'b0;
       db_s2            <= 1'b0;
-      burst_valid_prev <= 1'b0;
     end else begin
       pick_s1          <= pick_go;
       pick_s2          <= pick_s1;
       db_s1            <= db_go;
       db_s2            <= db_s1;
-      burst_valid_prev <= burst_valid;
     end
   end
 
diff --git a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
index 2d47d7d..77ffe72 100644
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -498,15 +498,14 @@ module cfu_regs
 
   assign lost_now = request_lost | !req_sync;
 
-  // The answer resets to an error, so that an acknowledge cut short by a
-  // core reset still ends its access with an error.
+  // The answer has no reset. The APB side may be taking it on an acknowledge
+  // it has already synchronized, so a core reset drops only the acknowledge
+  // and leaves the answer as it was.
   always_ff @(posedge clk) begin
     if (rst) begin
       state        <= IDLE;
       request_lost <= 1'b0;
       cross_ack    <= 1'b0;
-      cross_rdata  <= '0;
-      cross_error  <= 1'b1;
     end else begin
       case (state)
         IDLE: begin
diff --git a/rtl/cfu_stage.sv b/rtl/cfu_stage.sv
index da521e1..7d37355 100644
--- a/rtl/cfu_stage.sv
+++ b/rtl/cfu_stage.sv
@@ -53,6 +53,38 @@ module cfu_stage
 
   typedef logic [TRACKER_DEPTH-1:0] entry_set_t;
 
+  // ==========================================================================
+  // Rotating choice
+  // ==========================================================================
+
+  // Every choice among entries takes the lowest one above the entry chosen
+  // last, and wraps to the lowest one when there is none above. A fixed
+  // order would let refilled low entries hold a high entry off for as long
+  // as the load lasts, because fetch allocates the lowest free entry.
+  function automatic entry_set_t lowest(input entry_set_t set);
+    entry_set_t below;
+    below = set << 1;
+    for (int step = 1; step < TRACKER_DEPTH; step = step * 2) begin
+      below = below | (below << step);
+    end
+    return set & ~below;
+  endfunction
+
+  function automatic entry_set_t rotate(input entry_set_t set, input logic [ENTRY_W-1:0] last);
+    entry_set_t above;
+    above = (~entry_set_t'(0) << last) << 1;
+    return (set & above) != '0 ? lowest(set & above) : lowest(set);
+  endfunction
+
+  function automatic logic [ENTRY_W-1:0] index(input entry_set_t onehot);
+    logic [ENTRY_W-1:0] number;
+    number = '0;
+    for (int e = 0; e < TRACKER_DEPTH; e++) begin
+      number = number | (onehot[e] ? ENTRY_W'(e) : '0);
+    end
+    return number;
+  endfunction
+
   // ==========================================================================
   // Declarations
   // ==========================================================================
@@ -101,7 +133,7 @@ module cfu_stage
   logic                  decide;
   logic [ENTRY_W-1:0]    pick;
   entry_set_t            pick_onehot;
-  entry_set_t            candidate_below;
+  logic [ENTRY_W-1:0]    pick_last_q;
   logic                  read0_valid_q;
   logic                  read1_valid_q;
   logic                  read2_valid_q;
@@ -153,6 +185,7 @@ module cfu_stage
   logic                  release_valid_q;
   logic [ARID_W-1:0]     release_entry_q;
   entry_set_t            release_next;
+  logic [ENTRY_W-1:0]    release_last_q;
   logic [ARID_W-1:0]     release_index;
 
   // read errors
@@ -289,25 +322,21 @@ module cfu_stage
     end
   end
 
-  always_comb begin
-    pick = '0;
-    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
-      if (candidate[e]) begin
-        pick = ENTRY_W'(e);
-      end
-    end
-  end
+  assign pick_onehot = rotate(candidate, pick_last_q);
+  assign pick        = index(pick_onehot);
 
-  // lowest candidate, with a prefix OR of log depth
-  always_comb begin
-    candidate_below = candidate << 1;
-    for (int step = 1; step < TRACKER_DEPTH; step = step * 2) begin
-      candidate_below = candidate_below | (candidate_below << step);
+  // A read dropped on a stalled parse goes first again, so that its
+  // command keeps its place in the rotation.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pick_last_q <= '0;
+    end else if (staged_abort) begin
+      pick_last_q <= read2_entry_q - ENTRY_W'(1);
+    end else if (decide) begin
+      pick_last_q <= pick;
     end
   end
 
-  assign pick_onehot = candidate & ~candidate_below;
-
   // ==========================================================================
   // Staged reads
   // ==========================================================================
@@ -559,26 +588,22 @@ module cfu_stage
 
   // The entry is freed once its last command is in the command register. The
   // register holds every field parse needs, so the slots can be refilled.
-  always_comb begin
-    release_next  = '0;
-    release_index = '0;
-    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
-      if (done[e]) begin
-        release_next  = entry_set_t'(1) << e;
-        release_index = ARID_W'(e);
-      end
-    end
-  end
+  assign release_next  = rotate(done, release_last_q);
+  assign release_index = ARID_W'(index(release_next));
 
   always_ff @(posedge clk) begin
     if (rst) begin
       release_onehot_q <= '0;
+      release_last_q   <= '0;
       release_valid_q  <= 1'b0;
       release_entry_q  <= '0;
     end else begin
       release_onehot_q <= release_next;
       release_valid_q  <= done != '0;
       release_entry_q  <= release_index;
+      if (done != '0) begin
+        release_last_q <= release_index[ENTRY_W-1:0];
+      end
     end
   end
 
@@ -591,14 +616,7 @@ module cfu_stage
 
   // One failure is reported at a time. Its entry stays allocated until
   // fail_done, so that bursts of the queue allocated meanwhile are discarded.
-  always_comb begin
-    fail_pick = '0;
-    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
-      if (fail_request_q[e]) begin
-        fail_pick = ENTRY_W'(e);
-      end
-    end
-  end
+  assign fail_pick = index(rotate(fail_request_q, fail_entry_q));
 
   assign fail_start = !fail_valid_q && !fail_wait_q && fail_request_q != '0;
 
