diff -ruN a/rtl/top/tdec_regs.sv b/rtl/top/tdec_regs.sv
--- a/rtl/top/tdec_regs.sv
+++ b/rtl/top/tdec_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] ADDR_COMMIT = 8'h0B;
   localparam logic [7:0] ADDR_LIVE_LO = 8'h0C;
   localparam logic [7:0] ADDR_LIVE_HI = 8'h0D;
-  localparam logic [31:0] ID_VALUE = 32'h7DEC_0101;
+  localparam logic [31:0] ID_VALUE = 32'h7DEC_0102;
 
   logic [31:0] bursts_in;
   logic [31:0] bursts_out;
@@ -50,6 +50,9 @@
   logic [53:0] table_entry [16];
   logic [53:0] live_entry;
   logic        write_strobe;
+  logic        clear_on_read;
+  logic        clear_crc_failures;
+  logic        clear_discarded;
 
   assign write_strobe = reg_valid && reg_write;
 
@@ -58,6 +61,7 @@
     if (!rst_n) begin
       input_hold <= 1'b0;
       dispatch_hold <= 1'b0;
+      clear_on_read <= 1'b0;
       wave_sel <= 4'd0;
       wave_lo <= 26'd0;
       wave_hi <= 28'd0;
@@ -66,6 +70,7 @@
         ADDR_CONTROL: begin
           input_hold <= reg_wdata[0];
           dispatch_hold <= reg_wdata[1];
+          clear_on_read <= reg_wdata[2];
         end
         ADDR_WAVE_SEL: wave_sel <= reg_wdata[3:0];
         ADDR_WAVE_LO: wave_lo <= reg_wdata[25:0];
@@ -93,12 +98,16 @@
 
   // Count events, a write clears
   // An event in the cycle of the clearing write is kept, so the counter then reads 1.
+  // With clear_on_read set, a read of an error count clears it in the same way, after the answer has
+  // taken the old value.
   // The error counts stop at their maximum; the burst counts wrap, since rates are read as differences.
   logic crc_failures_full;
   logic discarded_full;
 
   assign crc_failures_full = &crc_failures;
   assign discarded_full = &discarded;
+  assign clear_crc_failures = reg_valid && reg_addr == ADDR_CRC_FAILURES && (reg_write || clear_on_read);
+  assign clear_discarded = reg_valid && reg_addr == ADDR_DISCARDED && (reg_write || clear_on_read);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -117,12 +126,12 @@
       end else if (burst_out_event) begin
         bursts_out <= bursts_out + 32'd1;
       end
-      if (write_strobe && reg_addr == ADDR_CRC_FAILURES) begin
+      if (clear_crc_failures) begin
         crc_failures <= 32'(crc_fail_event);
       end else if (crc_fail_event && !crc_failures_full) begin
         crc_failures <= crc_failures + 32'd1;
       end
-      if (write_strobe && reg_addr == ADDR_DISCARDED) begin
+      if (clear_discarded) begin
         discarded <= 32'(discard_event);
       end else if (discard_event && !discarded_full) begin
         discarded <= discarded + 32'd1;
@@ -136,7 +145,7 @@
     reg_rdata = 32'd0;
     case (reg_addr)
       ADDR_ID: reg_rdata = ID_VALUE;
-      ADDR_CONTROL: reg_rdata = {30'd0, dispatch_hold, input_hold};
+      ADDR_CONTROL: reg_rdata = {29'd0, clear_on_read, dispatch_hold, input_hold};
       ADDR_STATUS: reg_rdata = {24'd0, engine_ready, half_state};
       ADDR_BURSTS_IN: reg_rdata = bursts_in;
       ADDR_BURSTS_OUT: reg_rdata = bursts_out;
