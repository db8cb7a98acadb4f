--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -20,6 +20,8 @@
   input  logic             sts_ready
 );
 
+  import chitral_pkg::*;
+
   localparam int SOURCES = 4;
   localparam int DEPTH   = 4;
 
@@ -33,6 +35,9 @@
   logic                     pop;
   logic                     drop;
   logic [16:0]              dropped_total;
+  logic                     overflow_read;
+  logic                     parser_lost;
+  logic                     overflow_clear;
   logic                     status_ready;
   logic                     mac_reset_seen;
   logic                     link_held;
@@ -118,7 +123,17 @@
   // find the queue full while the link is held.
   assign drop = pop && !status_ready;
 
-  assign dropped_total = {1'b0, overflow} + 17'(drop) + 17'(lost);
+  // A read of OVERFLOW clears the count in the cycle that its read-back word,
+  // which holds the count, enters the merge queue. A read-back word that
+  // finds the queue full is lost and counted, and clears nothing. Drops of
+  // the clearing cycle count toward the next read, and a read-back word that
+  // is dropped later at the link is counted like any other word.
+  assign overflow_read  = parser_valid && parser_word[31:28] == STATUS_READBACK &&
+                          parser_word[23:16] == ADDRESS_OVERFLOW;
+  assign parser_lost    = count - 3'(pop) == 3'(DEPTH);
+  assign overflow_clear = overflow_read && !parser_lost;
+
+  assign dropped_total = {1'b0, overflow_clear ? 16'd0 : overflow} + 17'(drop) + 17'(lost);
 
   always_ff @(posedge clk_qtr) begin
     if (!reset_qtr_n) begin
