--- a/rtl/chitral_ulsw.sv
+++ b/rtl/chitral_ulsw.sv
@@ -96,6 +96,7 @@
   // Status words
   logic                 parser_valid;
   logic [31:0]          parser_word;
+  logic                 overflow_read;
   logic [2:0]           event_valid;
   logic [2:0][31:0]     event_word;
 
@@ -179,7 +180,8 @@
     .arm_accepted        (arm_accepted),
     .arm_chain           (arm_chain),
     .status_valid        (parser_valid),
-    .status_word         (parser_word)
+    .status_word         (parser_word),
+    .overflow_read       (overflow_read)
   );
 
   configuration u_config (
@@ -213,6 +215,7 @@
     .converter_reset_mac (converter_reset_mac),
     .parser_valid        (parser_valid),
     .parser_word         (parser_word),
+    .overflow_read       (overflow_read),
     .event_valid         (event_valid),
     .event_word          (event_word),
     .overflow            (overflow),
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -41,7 +41,8 @@
   input  logic                     arm_chain,
 
   output logic                     status_valid,
-  output logic [31:0]              status_word
+  output logic [31:0]              status_word,
+  output logic                     overflow_read
 );
 
   logic [63:0] word;
@@ -95,7 +96,8 @@
     .arm_accepted     (arm_accepted),
     .arm_chain        (arm_chain),
     .status_valid     (status_valid),
-    .status_word      (status_word)
+    .status_word      (status_word),
+    .overflow_read    (overflow_read)
   );
 
 endmodule
--- a/rtl/ingest_parser.sv
+++ b/rtl/ingest_parser.sv
@@ -40,7 +40,8 @@
   input  logic                     arm_chain,
 
   output logic                     status_valid,
-  output logic [31:0]              status_word
+  output logic [31:0]              status_word,
+  output logic                     overflow_read
 );
 
   import chitral_pkg::*;
@@ -218,6 +219,10 @@
   assign register_address = write_data[55:48];
   assign register_data    = write_data[31:0];
 
+  // A read of OVERFLOW, in the cycle that its read-back word arises
+  assign overflow_read = is_read && !packet_abort && !(frame_end && frame_late) &&
+                         register_address == ADDRESS_OVERFLOW;
+
   // ---------------------------------------------------------------------------
   // Status words
   // ---------------------------------------------------------------------------
--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -11,6 +11,7 @@
 
   input  logic             parser_valid,
   input  logic [31:0]      parser_word,
+  input  logic             overflow_read,
   input  logic [2:0]       event_valid,
   input  logic [2:0][31:0] event_word,
   output logic [15:0]      overflow,
@@ -33,6 +34,7 @@
   logic                     pop;
   logic                     drop;
   logic [16:0]              dropped_total;
+  logic                     overflow_clear;
   logic                     status_ready;
   logic                     mac_reset_seen;
   logic                     link_held;
@@ -118,7 +120,14 @@
   // find the queue full while the link is held.
   assign drop = pop && !status_ready;
 
-  assign dropped_total = {1'b0, overflow} + 17'(drop) + 17'(lost);
+  // A read of OVERFLOW clears the count in the cycle that its read-back word,
+  // which holds the count, enters the merge queue. The parser's word comes
+  // first, so it is lost only if the queue stays full after this cycle's
+  // departure; it then clears nothing and is counted. Drops of the clearing
+  // cycle count toward the next read.
+  assign overflow_clear = overflow_read && !(count == 3'(DEPTH) && !pop);
+
+  assign dropped_total = {1'b0, overflow_clear ? 16'd0 : overflow} + 17'(drop) + 17'(lost);
 
   always_ff @(posedge clk_qtr) begin
     if (!reset_qtr_n) begin
