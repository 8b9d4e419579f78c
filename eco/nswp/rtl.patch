diff --git a/rtl/cfu_parse.sv b/rtl/cfu_parse.sv
--- a/rtl/cfu_parse.sv
+++ b/rtl/cfu_parse.sv
@@ -220,6 +220,7 @@ module cfu_parse
   logic               stage_format_4k;
   logic               stage_field_bad;
   logic               stage_ns_bad;
+  logic               stage_write_protect;
   logic               stage_low_over;
   logic [32:0]        stage_end_high;
   logic [31:0]        stage_nsze_high;
@@ -249,6 +250,8 @@ module cfu_parse
     stage_low_over  <= low_over;
     stage_end_high  <= range_end[64:32];
     stage_nsze_high <= ns_entry.nsze[63:32];
+
+    stage_write_protect <= ns_entry.write_protect;
   end
 
   always_ff @(posedge clk) begin
@@ -265,12 +268,14 @@ module cfu_parse
 
   logic       opcode_bad;
   logic       flush;
+  logic       write_class;
   logic       range_over;
   logic [7:0] status;
 
-  assign flush      = stage_opcode == OPC_FLUSH;
-  assign opcode_bad = ~(flush | (stage_opcode == OPC_WRITE) | (stage_opcode == OPC_READ)
-                      | (stage_opcode == OPC_WRITE_ZEROES));
+  assign flush       = stage_opcode == OPC_FLUSH;
+  assign write_class = (stage_opcode == OPC_WRITE) | (stage_opcode == OPC_WRITE_ZEROES);
+  assign opcode_bad  = ~(flush | (stage_opcode == OPC_WRITE) | (stage_opcode == OPC_READ)
+                       | (stage_opcode == OPC_WRITE_ZEROES));
 
   // high half of the range compare, with the low half's result as carry
   assign range_over = (stage_end_high > {1'b0, stage_nsze_high})
@@ -283,6 +288,8 @@ module cfu_parse
       status = SC_INVALID_FIELD;
     end else if (stage_ns_bad) begin
       status = SC_INVALID_NS;
+    end else if (stage_write_protect & write_class) begin
+      status = SC_NS_PROTECTED;
     end else if (range_over & ~flush) begin
       status = SC_LBA_RANGE;
     end else begin
diff --git a/rtl/cfu_pkg.sv b/rtl/cfu_pkg.sv
--- a/rtl/cfu_pkg.sv
+++ b/rtl/cfu_pkg.sv
@@ -56,7 +56,8 @@ package cfu_pkg;
   // ==========================================================================
 
   typedef struct packed {
-    logic [29:0] reserved;      // 127:98
+    logic [28:0] reserved;      // 127:99
+    logic        write_protect; // 98
     logic        valid;         // 97
     logic [31:0] functions;     // 96:65, attached functions
     logic        format_4k;     // 64, 0: 512-byte LBA, 1: 4 KiB LBA
@@ -138,6 +139,7 @@ package cfu_pkg;
   localparam logic [7:0] SC_INVALID_OPCODE = 8'h01;
   localparam logic [7:0] SC_INVALID_FIELD  = 8'h02;
   localparam logic [7:0] SC_INVALID_NS     = 8'h0B;
+  localparam logic [7:0] SC_NS_PROTECTED   = 8'h20;
   localparam logic [7:0] SC_LBA_RANGE      = 8'h80;
 
   // ==========================================================================
diff --git a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -358,11 +358,12 @@ module cfu_regs
 
   assign ns_wr_valid          = state == NS_WRITE;
   assign ns_wr_index          = command_data[7:0];
-  assign ns_wr_word.reserved  = '0;
-  assign ns_wr_word.valid     = command_data[9];
-  assign ns_wr_word.functions = ns_functions;
-  assign ns_wr_word.format_4k = command_data[8];
-  assign ns_wr_word.nsze      = {ns_size_hi, ns_size_lo};
+  assign ns_wr_word.reserved      = '0;
+  assign ns_wr_word.write_protect = command_data[10];
+  assign ns_wr_word.valid         = command_data[9];
+  assign ns_wr_word.functions     = ns_functions;
+  assign ns_wr_word.format_4k     = command_data[8];
+  assign ns_wr_word.nsze          = {ns_size_hi, ns_size_lo};
 
   // ==========================================================================
   // Events, logs and interrupt
