--- a/rtl/chitral_pkg.sv
+++ b/rtl/chitral_pkg.sv
@@ -96,6 +96,10 @@
   localparam logic [7:0] ADDRESS_LAST_SEQ      = 8'h22;
   localparam logic [7:0] ADDRESS_OVERFLOW      = 8'h23;
   localparam logic [7:0] ADDRESS_SLOTS         = 8'h24;
+  localparam logic [7:0] ADDRESS_REVISION      = 8'h25;
+
+  // Release 1.5: major release in bits 15:8, minor in 7:0
+  localparam logic [15:0] REVISION = 16'h0105;
 
   // Unity mapper gain, unsigned 2.10
   localparam logic [11:0] GAIN_RESET = 12'd1024;
--- a/rtl/configuration.sv
+++ b/rtl/configuration.sv
@@ -74,6 +74,9 @@
       ADDRESS_LAST_SEQ:      read_value = {5'd0, last_defined, last_seq};
       ADDRESS_OVERFLOW:      read_value = overflow;
       ADDRESS_SLOTS:         read_value = {8'd0, slots_busy};
+      // The layout takes each bit from a tie cell, so that a later
+      // revision is set by a change in the metal layers alone.
+      ADDRESS_REVISION:      read_value = REVISION;
       default:               read_value = 16'd0;
     endcase
   end
