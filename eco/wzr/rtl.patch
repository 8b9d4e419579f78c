diff --git a/rtl/cfu.sv b/rtl/cfu.sv
--- a/rtl/cfu.sv
+++ b/rtl/cfu.sv
@@ -174,6 +174,7 @@ module cfu
 
   // configuration
   logic               fetch_stop;
+  logic               wz_reject;
   logic [23:0]        arb_weight;
   logic [1:0]         arb_burst;
   logic [6:0]         ecc_inject_a;
@@ -486,6 +487,7 @@ module cfu
     .rst              (core_rst),
     .scan_en          (scan_en),
     .core_ready       (core_ready),
+    .wz_reject        (wz_reject),
     .cmd_valid        (cmd_valid),
     .cmd              (cmd),
     .cmd_ready        (cmd_ready),
@@ -579,6 +581,7 @@ module cfu
     .core_ready       (core_ready),
     .irq              (core_irq),
     .fetch_stop       (fetch_stop),
+    .wz_reject        (wz_reject),
     .arb_weight       (arb_weight),
     .arb_burst        (arb_burst),
     .ecc_inject_a     (ecc_inject_a),
diff --git a/rtl/cfu_parse.sv b/rtl/cfu_parse.sv
--- a/rtl/cfu_parse.sv
+++ b/rtl/cfu_parse.sv
@@ -9,6 +9,7 @@ module cfu_parse
   input  logic         rst,
   input  logic         scan_en,
   input  logic         core_ready,
+  input  logic         wz_reject,     // CTRL.WZ_REJECT: Write Zeroes refused
 
   // command from staging
   input  logic         cmd_valid,
@@ -275,7 +276,8 @@ module cfu_parse
   assign flush       = stage_opcode == OPC_FLUSH;
   assign write_class = (stage_opcode == OPC_WRITE) | (stage_opcode == OPC_WRITE_ZEROES);
   assign opcode_bad  = ~(flush | (stage_opcode == OPC_WRITE) | (stage_opcode == OPC_READ)
-                       | (stage_opcode == OPC_WRITE_ZEROES));
+                       | (stage_opcode == OPC_WRITE_ZEROES))
+                     | (wz_reject & (stage_opcode == OPC_WRITE_ZEROES));
 
   // high half of the range compare, with the low half's result as carry
   assign range_over = (stage_end_high > {1'b0, stage_nsze_high})
diff --git a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -26,6 +26,7 @@ module cfu_regs
 
   // configuration
   output logic               fetch_stop,
+  output logic               wz_reject,
   output logic [23:0]        arb_weight,
   output logic [1:0]         arb_burst,
   output logic [6:0]         ecc_inject_a,
@@ -226,6 +227,7 @@ module cfu_regs
   always_ff @(posedge clk) begin
     if (rst) begin
       fetch_stop      <= 1'b0;
+      wz_reject       <= 1'b0;
       arb_weight      <= ARB_WEIGHT_RESET;
       arb_burst       <= ARB_BURST_RESET;
       irq_enable      <= '0;
@@ -245,6 +247,7 @@ module cfu_regs
     end else begin
       if (write_strobe & hit_ctrl) begin
         fetch_stop <= command_data[0];
+        wz_reject  <= command_data[1];
       end
       if (write_strobe & hit_arb_weight) begin
         arb_weight <= command_data[23:0];
@@ -452,7 +455,7 @@ module cfu_regs
     read_data = '0;
     unmapped  = 1'b0;
     case (command_addr)
-      ADDR_CTRL:                read_data[0]     = fetch_stop;
+      ADDR_CTRL:                read_data[1:0]   = {wz_reject, fetch_stop};
       ADDR_STATUS:              read_data[3:0]   = {delete_pending, fatal, idle, core_ready};
       ADDR_ARB_WEIGHT:          read_data[23:0]  = arb_weight;
       ADDR_ARB_BURST:           read_data[1:0]   = arb_burst;
