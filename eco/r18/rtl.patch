--- a/rtl/cfu_arb.sv
+++ b/rtl/cfu_arb.sv
@@ -299,21 +299,41 @@
   // Edit table
   // ==========================================================================
 
-  logic [2:0] edit_kept;
-  logic       edit_load;
-  logic       edit_clk;
+  logic [2:0]       edit_kept;
+  logic             edit_load;
+  logic             edit_clk;
+  logic [EDITS-1:0] merge_hit;
+  logic             merge;
+  logic [2:0]       merge_slot;
 
   assign link_request = edit_issued < edit_count;
   assign link_qid     = edit_target[edit_issued[1:0]];
   assign link_value   = edit_link[edit_issued[1:0]];
   assign edit_kept    = edit_count - 3'(link_done);
 
+  // An edit whose target already waits in the table, not yet started, takes
+  // over that entry's link instead of an entry and a write of its own. A
+  // write that starts in this cycle has taken its link already, so its entry
+  // is passed over.
+  always_comb begin
+    merge_hit  = '0;
+    merge_slot = '0;
+    for (int e = 0; e < EDITS; e++) begin
+      if (3'(e) >= edit_issued + 3'(link_start) && 3'(e) < edit_count
+          && edit_target[e] == push_target) begin
+        merge_hit[e] = 1'b1;
+        merge_slot   = 3'(e) - 3'(link_done);
+      end
+    end
+    merge = push_valid && |merge_hit;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       edit_count  <= '0;
       edit_issued <= '0;
     end else begin
-      edit_count  <= edit_kept + 3'(push_valid);
+      edit_count  <= edit_kept + 3'(push_valid && !merge);
       edit_issued <= edit_issued + 3'(link_start) - 3'(link_done);
     end
   end
@@ -337,10 +357,13 @@
       end
     end
     for (int e = 0; e < EDITS; e++) begin
-      if (push_valid && 3'(e) == edit_kept) begin
+      if (push_valid && !merge && 3'(e) == edit_kept) begin
         edit_target[e] <= push_target;
         edit_link[e]   <= push_link;
       end
+      if (merge && 3'(e) == merge_slot) begin
+        edit_link[e] <= push_link;
+      end
     end
   end
 
@@ -440,4 +463,7 @@
   one_edit_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     2'(pick_push) + 2'(insert_push) + 2'(walk_push) <= 2'd1);
 
+  one_waiting_edit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    3'(merge_hit[0]) + 3'(merge_hit[1]) + 3'(merge_hit[2]) + 3'(merge_hit[3]) <= 3'd1);
+
 endmodule
--- a/rtl/cfu_qstate.sv
+++ b/rtl/cfu_qstate.sv
@@ -261,9 +261,12 @@
   assign bursts_ahead = 3'(pick_s1) + 3'(pick_s2) + 3'(burst_valid);
   assign space_room   = {1'b0, burst_space} > bursts_ahead;
 
+  // A link write yields to a pick that starts now or is in cycle 1 on its
+  // bank, so that its write never lands where the next pick could start.
   assign link_go = link_request && port_free[link_qid[1:0]]
                 && !locked(link_qid, s1_valid, s1_row, s2_valid, s2_row)
-                && !slow_block[link_qid[1:0]];
+                && !slow_block[link_qid[1:0]]
+                && !pick_go && !(pick_s1 && pick_bank_s1 == link_qid[1:0]);
 
   // A walk read starts only when no pick or doorbell is in cycle 1, so that
   // at most one ring edit is decided in any cycle. Its unlink edit is already
@@ -278,7 +281,6 @@
   assign pick_go = pick_request && !fetch_stop && !fatal && port_free[pick_qid[1:0]]
                 && !locked(pick_qid, s1_valid, s1_row, s2_valid, s2_row)
                 && !slow_block[pick_qid[1:0]]
-                && !(link_go && link_qid[1:0] == pick_qid[1:0])
                 && !walk_request && !pick_s1 && !delete_busy
                 && edit_room && space_room
                 && !(dbq_valid && db_aged);
