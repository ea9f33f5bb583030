--- a/rtl/brp_host.sv
+++ b/rtl/brp_host.sv
@@ -66,7 +66,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_ERRORS = 8'h05;
 
-  localparam logic [31:0] ID_VALUE = 32'h4642_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4642_0003;
 
   typedef struct packed {
     logic        first;
@@ -313,13 +313,17 @@
   end
 
   // Error counters
-  // A write to ERRORS clears all three counters. A failed sequence or a
-  // dropped list in the cycle of the clearing write counts after the clear.
+  // A write to ERRORS clears all three counters, and so does a read of
+  // ERRORS in the cycle in which the reply register takes its value
+  // (read-to-clear). A read that waits for the reply register clears
+  // nothing until it is taken, and a bank read clears nothing. A failed
+  // sequence or a dropped list in the cycle of a clear counts after it.
   // No bad packet ends in that cycle, since the parser takes one command
-  // word a cycle and the write's last word is the one completing it.
+  // word a cycle and the clearing word is the one completing its packet.
   logic           errors_clear;
 
-  assign errors_clear = write_now & (write_addr == ADDR_ERRORS);
+  assign errors_clear = (write_now & (write_addr == ADDR_ERRORS))
+                      | (reply_load & (opcode == OP_READ) & (head.data[7:0] == ADDR_ERRORS));
 
   always_ff @(posedge clk) begin
     if (reset) begin
