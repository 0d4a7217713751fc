diff -ruN a/rtl/top/tdec_regs.sv b/rtl/top/tdec_regs.sv
--- a/rtl/top/tdec_regs.sv
+++ b/rtl/top/tdec_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] ADDR_COMMIT = 8'h0B;
   localparam logic [7:0] ADDR_LIVE_LO = 8'h0C;
   localparam logic [7:0] ADDR_LIVE_HI = 8'h0D;
-  localparam logic [31:0] ID_VALUE = 32'h7DEC_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7DEC_0101;
 
   logic [31:0] bursts_in;
   logic [31:0] bursts_out;
@@ -93,6 +93,13 @@
 
   // Count events, a write clears
   // An event in the cycle of the clearing write is kept, so the counter then reads 1.
+  // The error counts stop at their maximum; the burst counts wrap, since rates are read as differences.
+  logic crc_failures_full;
+  logic discarded_full;
+
+  assign crc_failures_full = &crc_failures;
+  assign discarded_full = &discarded;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bursts_in <= 32'd0;
@@ -112,12 +119,12 @@
       end
       if (write_strobe && reg_addr == ADDR_CRC_FAILURES) begin
         crc_failures <= 32'(crc_fail_event);
-      end else if (crc_fail_event) begin
+      end else if (crc_fail_event && !crc_failures_full) begin
         crc_failures <= crc_failures + 32'd1;
       end
       if (write_strobe && reg_addr == ADDR_DISCARDED) begin
         discarded <= 32'(discard_event);
-      end else if (discard_event) begin
+      end else if (discard_event && !discarded_full) begin
         discarded <= discarded + 32'd1;
       end
     end
