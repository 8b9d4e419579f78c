diff --git a/rtl/cfu_apb.sv b/rtl/cfu_apb.sv
index a26fd6b..c62fcc5 100644
--- a/rtl/cfu_apb.sv
+++ b/rtl/cfu_apb.sv
@@ -161,4 +161,21 @@ module cfu_apb (
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // The answer is taken here without a synchronizer, so it must hold still
+  // from the acknowledge until this side has seen the acknowledge fall.
+  logic        answer_window_q;
+  logic [32:0] answer_q;
+
+  always_ff @(posedge clk) begin
+    answer_window_q <= cross_ack | ack_sync;
+    answer_q        <= {cross_error, cross_rdata};
+  end
+
+  answer_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    !(answer_window_q && (cross_ack || ack_sync)) || {cross_error, cross_rdata} == answer_q);
+
 endmodule
