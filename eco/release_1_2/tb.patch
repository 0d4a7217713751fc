diff -ruN a/tb/tdec_top_preset.sv b/tb/tdec_top_preset.sv
--- a/tb/tdec_top_preset.sv
+++ b/tb/tdec_top_preset.sv
@@ -39,17 +39,18 @@
     endcase
   endtask
 
-  // Count a CRC failure in the cycle of a write access
+  // Count a CRC failure in the cycle of a read or write access
   // The merge counts a failure when it takes a status beat from an engine, after a decode of thousands
   // of cycles and behind its queue, so no port places that event on one chosen core cycle. The event
-  // input of the register block is forced high instead, for the cycle in which the write access is seen.
-  task automatic crc_failure_on_write(input logic [7:0] address, input int limit, output bit seen);
+  // input of the register block is forced high instead, for the cycle in which the access is seen.
+  task automatic crc_failure_on_access(input logic [7:0] address, input bit write, input int limit,
+                                       output bit seen);
     int waited = 0;
     seen = 1'b0;
     do begin
       @(negedge core_clk);
       waited++;
-    end while (!(tdec_top_tb.dut.u_regs.reg_valid === 1'b1 && tdec_top_tb.dut.u_regs.reg_write === 1'b1
+    end while (!(tdec_top_tb.dut.u_regs.reg_valid === 1'b1 && tdec_top_tb.dut.u_regs.reg_write === write
                  && tdec_top_tb.dut.u_regs.reg_addr === address) && waited < limit);
     if (waited < limit) begin
       seen = 1'b1;
diff -ruN a/tb/tdec_top_tb.sv b/tb/tdec_top_tb.sv
--- a/tb/tdec_top_tb.sv
+++ b/tb/tdec_top_tb.sv
@@ -85,7 +85,7 @@
   localparam logic [7:0] REG_WAVE_COMMIT = 8'h0B;
   localparam logic [7:0] REG_LIVE_LO = 8'h0C;
   localparam logic [7:0] REG_LIVE_HI = 8'h0D;
-  localparam logic [31:0] TOP_ID = 32'h7DEC0101;
+  localparam logic [31:0] TOP_ID = 32'h7DEC0102;
   localparam logic [7:0] REG_ENGINE_CONTROL = 8'h01;
   localparam logic [7:0] REG_ENGINE_STATUS = 8'h02;
   localparam logic [7:0] REG_ENGINE_BURSTS = 8'h03;
@@ -2177,27 +2177,6 @@
     end
   endtask
 
-  // Counters at and near their maximum
-  // 2^32 events cannot be simulated, so these runs preset the counters just below their maximum through
-  // tdec_top_preset. They are built only with TDEC_TOP_PRESET, and fail without it.
-`ifdef TDEC_TOP_PRESET
-  task automatic preset_counter(input logic [7:0] address, input logic [31:0] value);
-    bit known;
-    preset.preset_counter(address, value, known);
-    if (!known)
-      fail($sformatf("register 0x%02h is not a counter", address));
-  endtask
-
-  task automatic preset_errors(input logic [31:0] value);
-    preset_counter(REG_CRC_FAILURES, value);
-    preset_counter(REG_DISCARDED, value);
-  endtask
-
-  task automatic expect_errors(input logic [31:0] expected, input string what);
-    ring_expect(TOP_NODE, REG_CRC_FAILURES, expected, {"CRC_FAILURES ", what});
-    ring_expect(TOP_NODE, REG_DISCARDED, expected, {"DISCARDED ", what});
-  endtask
-
   // Offer symbol beats with no burst open, each dropped and counted in DISCARDED
   // With no burst open, sym_ready rises only in every other cycle, so each beat is held until it is taken.
   task automatic stray_beats(input int count);
@@ -2300,6 +2279,366 @@
       $error("%s: %0d mismatches in %0d checks", test_name, error_count, check_count);
   endtask
 
+  // Access timing from dropped beats
+  // Every frame below is sent at one core_clk phase, so the core cycle of its access lies the same number
+  // of core_clk edges after its first byte. The beats of an open burst that names an empty entry are
+  // dropped one a cycle. A stream of them from the first byte of a read of DISCARDED reads back the number
+  // dropped before the access, which gives the beat whose drop is counted in the cycle of a later write.
+  localparam realtime ACCESS_PHASE = 1.0;
+  localparam int STREAM_BEATS = 120;
+
+  task automatic find_access_beat(output int beat);
+    logic [31:0] value;
+    open_dropped_burst();
+    ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_read(TOP_NODE, REG_DISCARDED, value);
+      begin
+        @(posedge ring_in_valid);
+        dropped_beats(STREAM_BEATS);
+      end
+    join
+    beat = int'(value);
+    check_count++;
+    if (value == 0 || value >= STREAM_BEATS)
+      fail($sformatf("read of DISCARDED amid %0d dropped beats returned %0d", STREAM_BEATS, value));
+    ring_expect(TOP_NODE, REG_DISCARDED, STREAM_BEATS, "DISCARDED after the timing stream");
+    close_dropped_burst();
+  endtask
+
+  // Clearing read of DISCARDED with one beat placed against its access
+  // The caller opens a dropped burst and sets the count first. The beat given by find_access_beat is counted
+  // in the cycle of the access.
+  task automatic clearing_read_with_beat(input int beat, output logic [31:0] returned, output logic [31:0] next);
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_read(TOP_NODE, REG_DISCARDED, returned);
+      begin
+        @(posedge ring_in_valid);
+        repeat (beat) @(negedge core_clk);
+        dropped_beats(1);
+      end
+    join
+    ring_read(TOP_NODE, REG_DISCARDED, next);
+  endtask
+
+  // Check a clearing read against a count and one event placed before, in or after its access
+  function automatic void check_clearing_read(input string what, input logic [31:0] start, input int shift,
+                                              input logic [31:0] returned, input logic [31:0] next);
+    logic [31:0] want_returned = (shift < 0 && start != 32'hFFFF_FFFF) ? start + 32'd1 : start;
+    logic [31:0] want_next = shift < 0 ? 32'h0 : 32'h1;
+    check_count++;
+    if (returned !== want_returned || next !== want_next)
+      fail($sformatf("%s from 0x%08h, clearing read with the event %0d cycles from its access: read 0x%08h then 0x%08h, expected 0x%08h then 0x%08h",
+                     what, start, shift, returned, next, want_returned, want_next));
+  endfunction
+
+  // Clear on read below the maximum
+  localparam logic [31:0] CLEAR_ON_READ = 32'h4;
+  localparam int LOST_FIRST_OFFSET = 20;
+  localparam int LOST_LAST_OFFSET = 70;
+  localparam int LOST_STEP = 10;
+
+  task automatic test_clear_on_read();
+    int failing = find_crc_failure();
+    logic [31:0] value;
+    logic [31:0] next;
+    int beat;
+    int starts [2] = '{0, 3};
+
+    // Identify the top and an engine
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID");
+    ring_expect(engine_node(0), 8'h00, ENGINE_ID, "engine 0 ID");
+
+    // Write CONTROL[2] and read it back
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, 32'h0, "CONTROL after reset");
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ, "CONTROL with clear on read");
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ, "CONTROL read again");
+    ring_write(TOP_NODE, REG_TOP_CONTROL, 32'hFFFF_FFF8);
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, 32'h0, "CONTROL after a write of 0xFFFFFFF8");
+
+    // Count with clear on read off, where reads leave every counter
+    write_entry(1, burst_lo[failing], burst_hi[failing]);
+    ready_mode = READY_ON;
+    send_burst(failing, 1, allocate_tag());
+    wait_outstanding(40000);
+    stray_beats(5);
+    for (int i = 0; i < 2; i++) begin
+      ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h1, "CRC_FAILURES read with clear on read off");
+      ring_expect(TOP_NODE, REG_DISCARDED, 32'h5, "DISCARDED read with clear on read off");
+      ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h1, "BURSTS_IN read with clear on read off");
+      ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h1, "BURSTS_OUT read with clear on read off");
+    end
+
+    // Read each counter twice with clear on read on
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h1, "CRC_FAILURES at a clearing read");
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h0, "CRC_FAILURES after a clearing read");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h5, "DISCARDED at a clearing read");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h0, "DISCARDED after a clearing read");
+    for (int i = 0; i < 2; i++) begin
+      ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h1, "BURSTS_IN read with clear on read on");
+      ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h1, "BURSTS_OUT read with clear on read on");
+    end
+    note("clear on read: error counts cleared by their first read, burst counts kept");
+
+    // Count again from the clearing reads
+    send_burst(failing, 1, allocate_tag());
+    send_burst(failing, 1, allocate_tag());
+    wait_outstanding(60000);
+    stray_beats(3);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h2, "CRC_FAILURES after two failures");
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h0, "CRC_FAILURES read again");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h3, "DISCARDED after three beats");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h0, "DISCARDED read again");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h3, "BURSTS_IN after three bursts");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h3, "BURSTS_OUT after three bursts");
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h0, "CRC_FAILURES after the burst counts were read");
+
+    // Clear on read amid a stream of dropped beats
+    // A beat is counted in every cycle of the stream, the read's own included, so the two reads add up to
+    // the stream.
+    open_dropped_burst();
+    ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_read(TOP_NODE, REG_DISCARDED, value);
+      begin
+        @(posedge ring_in_valid);
+        dropped_beats(STREAM_BEATS);
+      end
+    join
+    ring_read(TOP_NODE, REG_DISCARDED, next);
+    check_count++;
+    if (value == 0 || value >= STREAM_BEATS || value + next !== STREAM_BEATS)
+      fail($sformatf("clearing reads of DISCARDED amid %0d dropped beats returned %0d and %0d", STREAM_BEATS,
+                     value, next));
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h0, "DISCARDED after the stream and two clearing reads");
+    close_dropped_burst();
+    note($sformatf("clearing reads amid %0d dropped beats returned %0d and %0d", STREAM_BEATS, value, next));
+
+    // Drop one beat a cycle before, in and after the access of a clearing read
+    ring_write(TOP_NODE, REG_TOP_CONTROL, 32'h0);
+    find_access_beat(beat);
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    foreach (starts[s]) begin
+      for (int shift = -1; shift <= 1; shift++) begin
+        open_dropped_burst();
+        ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
+        dropped_beats(starts[s]);
+        clearing_read_with_beat(beat + shift, value, next);
+        check_clearing_read("DISCARDED", starts[s], shift, value, next);
+        close_dropped_burst();
+      end
+    end
+    note($sformatf("clearing reads with a beat dropped at beat %0d after the first byte, one cycle early and late", beat));
+
+    // Make accesses that read no counter
+    ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
+    stray_beats(4);
+    ring_access(TOP_NODE, 1'b0, 8'h0E, 32'h0, RESPONSE_NO_REGISTER, value);
+    ring_access(engine_node(0), 1'b0, REG_DISCARDED, 32'h0, RESPONSE_NO_REGISTER, value);
+    ring_access(4'd5, 1'b0, REG_DISCARDED, 32'h0, RESPONSE_PENDING, value);
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ, "CONTROL read between the counts");
+    ring_expect(TOP_NODE, REG_TOP_STATUS, 32'hF0, "STATUS read between the counts");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h4, "DISCARDED after accesses elsewhere");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h0, "DISCARDED read again");
+
+    // Keep clear on read over a ring reset
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (5) @(negedge ring_clk);
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ, "CONTROL after a ring reset");
+    stray_beats(2);
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h2, "DISCARDED at a clearing read after a ring reset");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h0, "DISCARDED after a clearing read after a ring reset");
+
+    // Lose a clearing read to a ring reset
+    // The frame may or may not have made its access, so the next read returns the whole count or 0.
+    for (int offset = LOST_FIRST_OFFSET; offset <= LOST_LAST_OFFSET; offset += LOST_STEP) begin
+      logic [55:0] frame;
+      bit returned;
+      ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
+      stray_beats(4);
+      align_to_core(ACCESS_PHASE);
+      ring_rx_lenient = 1'b1;
+      fork
+        ring_send(TOP_NODE, 1'b0, REG_DISCARDED, 32'h0, frame, returned);
+        begin
+          @(posedge ring_in_valid);
+          repeat (offset) @(negedge core_clk);
+          ring_rst_n = 1'b0;
+          #(2.0 * ring_period_ns);
+          ring_rst_n = 1'b1;
+        end
+      join
+      ring_rx_lenient = 1'b0;
+      repeat (5) @(negedge ring_clk);
+      ring_read(TOP_NODE, REG_DISCARDED, value);
+      check_count++;
+      if (returned)
+        fail($sformatf("clearing read met by a ring reset %0d edges after its first byte came back as 0x%014h",
+                       offset, frame));
+      if (value !== 32'h4 && value !== 32'h0)
+        fail($sformatf("DISCARDED after a clearing read lost %0d edges after its first byte: 0x%08h, expected 4 or 0",
+                       offset, value));
+      note($sformatf("clearing read lost to a ring reset %0d edges after its first byte: DISCARDED then reads %0d",
+                     offset, value));
+    end
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ, "CONTROL after the lost reads");
+
+    // Clear it by a core reset, and refuse a read meanwhile
+    stray_beats(2);
+    assert_core_reset();
+    repeat (4) @(negedge ring_clk);
+    ring_access(TOP_NODE, 1'b0, REG_DISCARDED, 32'h1234_5678, RESPONSE_REFUSED, value);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_cycles(4);
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, 32'h0, "CONTROL after a core reset");
+    stray_beats(2);
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h2, "DISCARDED after a core reset");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'h2, "DISCARDED read again after a core reset");
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID at the end");
+    note("clear on read kept by a ring reset and cleared by a core reset");
+    end_on_mismatch();
+  endtask
+
+  // CRC failure swept across a clearing access
+  // No port places a CRC failure on a chosen cycle. A failing burst held in the merge by pay_tready at 0
+  // counts its failure a fixed number of cycles after pay_tready rises, so each step raises pay_tready one
+  // core_clk edge later after the first byte of a frame sent at ACCESS_PHASE.
+  localparam int SWEEP_FIRST_OFFSET = 31;
+  localparam int SWEEP_LAST_OFFSET = 37;
+
+  task automatic hold_failure(input int failing);
+    int waited = 0;
+    ready_mode = READY_OFF;
+    send_burst(failing, 1, allocate_tag());
+    while (pay_tvalid !== 1'b1 && waited < 40000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    check_count++;
+    if (pay_tvalid !== 1'b1)
+      fail("the held burst never reached the payload output");
+
+    // Let the merge fill up and stop
+    wait_cycles(200);
+  endtask
+
+  task automatic failure_across_access(input bit write, input int offset, output logic [31:0] returned);
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_access(TOP_NODE, write, REG_CRC_FAILURES, write ? 32'hFFFF_FFFF : 32'h0, RESPONSE_DONE, returned);
+      begin
+        @(posedge ring_in_valid);
+        repeat (offset) @(negedge core_clk);
+        #(core_period_ns / 4.0);
+        ready_mode = READY_ON;
+      end
+    join
+    wait_outstanding(2000);
+  endtask
+
+  task automatic test_clear_sweep();
+    int failing = find_crc_failure();
+    int steps = SWEEP_LAST_OFFSET - SWEEP_FIRST_OFFSET + 1;
+    int crc_before = crc_fail_seen;
+    int write_step = -1;
+    int read_step = -1;
+    logic [31:0] value;
+    logic [31:0] next;
+
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID");
+    write_entry(1, burst_lo[failing], burst_hi[failing]);
+
+    // Sweep a clearing write across the failure
+    // The read-back steps once from 0 to 1, at the first offset whose failure falls in the write's access.
+    for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++) begin
+      hold_failure(failing);
+      failure_across_access(1'b1, offset, value);
+      ring_read(TOP_NODE, REG_CRC_FAILURES, value);
+      check_count++;
+      if (value !== 32'h0 && value !== 32'h1)
+        fail($sformatf("CRC_FAILURES written with the failure released %0d edges after the first byte: 0x%08h",
+                       offset, value));
+      else if (value == 32'h1 && write_step < 0)
+        write_step = offset;
+      else if (value == 32'h0 && write_step >= 0)
+        fail($sformatf("CRC_FAILURES written with the failure released %0d edges after the first byte: 0, after 1 from %0d edges",
+                       offset, write_step));
+      note($sformatf("failure released %0d edges after the first byte of a clearing write: CRC_FAILURES reads %0d",
+                     offset, value));
+    end
+
+    // Sweep a clearing read across the failure
+    // Both reads add up to the one failure, and the step falls at the write's.
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h1, "CRC_FAILURES after the write sweep");
+    for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET; offset++) begin
+      hold_failure(failing);
+      failure_across_access(1'b0, offset, value);
+      ring_read(TOP_NODE, REG_CRC_FAILURES, next);
+      check_count++;
+      if (value + next !== 32'h1 || (value !== 32'h0 && value !== 32'h1))
+        fail($sformatf("CRC_FAILURES read with the failure released %0d edges after the first byte: 0x%08h then 0x%08h, expected 1 in all",
+                       offset, value, next));
+      else if (value == 32'h0 && read_step < 0)
+        read_step = offset;
+      else if (value == 32'h1 && read_step >= 0)
+        fail($sformatf("CRC_FAILURES read with the failure released %0d edges after the first byte: 1 then 0, after 0 then 1 from %0d edges",
+                       offset, read_step));
+      note($sformatf("failure released %0d edges after the first byte of a clearing read: reads %0d then %0d",
+                     offset, value, next));
+    end
+    ring_write(TOP_NODE, REG_TOP_CONTROL, 32'h0);
+
+    // Check that both sweeps crossed the access at one offset
+    check_count++;
+    if (write_step <= SWEEP_FIRST_OFFSET || read_step <= SWEEP_FIRST_OFFSET)
+      fail($sformatf("the sweep from %0d to %0d edges did not cross the access (write step %0d, read step %0d)",
+                     SWEEP_FIRST_OFFSET, SWEEP_LAST_OFFSET, write_step, read_step));
+    else if (write_step != read_step)
+      fail($sformatf("a clearing write keeps the failure from %0d edges and a clearing read from %0d edges",
+                     write_step, read_step));
+    else
+      note($sformatf("clearing write and read keep the failure from %0d edges after the first byte", write_step));
+    check_count++;
+    if (crc_fail_seen != crc_before + 2 * steps)
+      fail($sformatf("%0d of the %0d bursts sent as %s left with a failed CRC", crc_fail_seen - crc_before,
+                     2 * steps, burst_name[failing]));
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'h0, "CRC_FAILURES after the sweeps");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 2 * steps, "BURSTS_IN after the sweeps");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 2 * steps, "BURSTS_OUT after the sweeps");
+    end_on_mismatch();
+  endtask
+
+  // Counters at and near their maximum
+  // 2^32 events cannot be simulated, so these runs preset the counters just below their maximum through
+  // tdec_top_preset. They are built only with TDEC_TOP_PRESET, and fail without it.
+`ifdef TDEC_TOP_PRESET
+  task automatic preset_counter(input logic [7:0] address, input logic [31:0] value);
+    bit known;
+    preset.preset_counter(address, value, known);
+    if (!known)
+      fail($sformatf("register 0x%02h is not a counter", address));
+  endtask
+
+  task automatic preset_errors(input logic [31:0] value);
+    preset_counter(REG_CRC_FAILURES, value);
+    preset_counter(REG_DISCARDED, value);
+  endtask
+
+  task automatic expect_errors(input logic [31:0] expected, input string what);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, expected, {"CRC_FAILURES ", what});
+    ring_expect(TOP_NODE, REG_DISCARDED, expected, {"DISCARDED ", what});
+  endtask
+
   // Error counters stop at their maximum, burst counters wrap
   task automatic test_counter_limit();
     int failing = find_crc_failure();
@@ -2343,38 +2682,19 @@
                      burst_name[failing]));
     note($sformatf("two %s bursts decoded from CRC_FAILURES at 0xFFFFFFFE and the burst counters at 0xFFFFFFFF",
                    burst_name[failing]));
+
+    // Read the counted maximum with clear on read
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    expect_errors(32'hFFFF_FFFF, "at a clearing read after counting to the maximum");
+    expect_errors(32'h0, "after a clearing read at the maximum");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h1, "BURSTS_IN read with clear on read");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h1, "BURSTS_OUT read with clear on read");
+    ring_write(TOP_NODE, REG_TOP_CONTROL, 32'h0);
     ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID at the end");
     end_on_mismatch();
   endtask
 
   // Clears, resets and accesses against the counters at their maximum
-  // Every frame below is sent at one core_clk phase, so the core cycle of its access lies the same number
-  // of core_clk edges after its first byte. The beats of an open burst that names an empty entry are
-  // dropped one a cycle. A stream of them from the first byte of a read of DISCARDED reads back the number
-  // dropped before the access, which gives the beat whose drop is counted in the cycle of a later write.
-  localparam realtime ACCESS_PHASE = 1.0;
-  localparam int STREAM_BEATS = 120;
-
-  task automatic find_access_beat(output int beat);
-    logic [31:0] value;
-    open_dropped_burst();
-    ring_write(TOP_NODE, REG_DISCARDED, 32'h0);
-    align_to_core(ACCESS_PHASE);
-    fork
-      ring_read(TOP_NODE, REG_DISCARDED, value);
-      begin
-        @(posedge ring_in_valid);
-        dropped_beats(STREAM_BEATS);
-      end
-    join
-    beat = int'(value);
-    check_count++;
-    if (value == 0 || value >= STREAM_BEATS)
-      fail($sformatf("read of DISCARDED amid %0d dropped beats returned %0d", STREAM_BEATS, value));
-    ring_expect(TOP_NODE, REG_DISCARDED, STREAM_BEATS, "DISCARDED after the timing stream");
-    close_dropped_burst();
-  endtask
-
   task automatic clear_with_beat(input int beat, input logic [31:0] start_value, output logic [31:0] result);
     open_dropped_burst();
     preset_counter(REG_DISCARDED, start_value);
@@ -2398,7 +2718,7 @@
     preset_counter(REG_CRC_FAILURES, start_value);
     fork
       ring_write(TOP_NODE, REG_CRC_FAILURES, 32'hFFFF_FFFF);
-      preset.crc_failure_on_write(REG_CRC_FAILURES, 2000, seen);
+      preset.crc_failure_on_access(REG_CRC_FAILURES, 1'b1, 2000, seen);
     join
     check_count++;
     if (!seen)
@@ -2488,6 +2808,42 @@
       fail($sformatf("read of DISCARDED at the maximum amid stray beats returned 0x%08h", value));
     ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after a read amid stray beats");
     note("core reset, ring reset and accesses made at the maximum");
+
+    // Clearing reads at the maximum
+    ring_write(TOP_NODE, REG_TOP_CONTROL, CLEAR_ON_READ);
+    preset_errors(32'hFFFF_FFFF);
+    expect_errors(32'hFFFF_FFFF, "at a clearing read at the maximum");
+    expect_errors(32'h0, "after a clearing read at the maximum");
+
+    // Clearing read and one dropped beat, with the beat a cycle early and late as controls
+    foreach (starts[s]) begin
+      for (int shift = -1; shift <= 1; shift++) begin
+        logic [31:0] next;
+        open_dropped_burst();
+        preset_counter(REG_DISCARDED, starts[s]);
+        clearing_read_with_beat(beat + shift, value, next);
+        check_clearing_read("DISCARDED", starts[s], shift, value, next);
+        close_dropped_burst();
+      end
+    end
+
+    // Clearing read and one CRC failure in one cycle
+    foreach (starts[s]) begin
+      logic [31:0] next;
+      bit seen;
+      preset_counter(REG_CRC_FAILURES, starts[s]);
+      fork
+        ring_read(TOP_NODE, REG_CRC_FAILURES, value);
+        preset.crc_failure_on_access(REG_CRC_FAILURES, 1'b0, 2000, seen);
+      join
+      check_count++;
+      if (!seen)
+        fail("no core access of the read of CRC_FAILURES was seen");
+      ring_read(TOP_NODE, REG_CRC_FAILURES, next);
+      check_clearing_read("CRC_FAILURES", starts[s], 0, value, next);
+    end
+    ring_write(TOP_NODE, REG_TOP_CONTROL, 32'h0);
+    note("clearing reads made at the maximum and below it, alone and in the cycle of an event");
     end_on_mismatch();
   endtask
 `endif
@@ -2571,6 +2927,14 @@
         watchdog_cycles = 200000;
         test_ring_long();
       end
+      "clear_on_read": begin
+        watchdog_cycles = 150000;
+        test_clear_on_read();
+      end
+      "clear_sweep": begin
+        watchdog_cycles = 150000;
+        test_clear_sweep();
+      end
 `ifdef TDEC_TOP_PRESET
       "counter_limit": begin
         watchdog_cycles = 120000;
diff -ruN a/tests/formal/tdec_regs_props.sv b/tests/formal/tdec_regs_props.sv
--- a/tests/formal/tdec_regs_props.sv
+++ b/tests/formal/tdec_regs_props.sv
@@ -16,7 +16,7 @@
   input logic [3:0]  engine_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7DEC_0101;
+  localparam logic [31:0] ID_VALUE = 32'h7DEC_0102;
   localparam logic [31:0] MAXIMUM = 32'hFFFF_FFFF;
 
   // Counters in address order: BURSTS_IN, BURSTS_OUT, CRC_FAILURES, DISCARDED
@@ -53,6 +53,7 @@
   logic [31:0] value [4];
   logic [3:0]  event_in;
   logic        read;
+  logic        clear_on_read;
 
   assign value[0] = regs.bursts_in;
   assign value[1] = regs.bursts_out;
@@ -60,6 +61,7 @@
   assign value[3] = regs.discarded;
   assign event_in = {discard_event, crc_fail_event, burst_out_event, burst_in_event};
   assign read = reg_valid && !reg_write;
+  assign clear_on_read = regs.clear_on_read;
 
   // Hold the previous cycle for the checks
   // The checker flops have no reset, since a core reset is one of the inputs under check.
@@ -68,28 +70,47 @@
   logic [31:0] previous_value [4];
   logic [3:0]  previous_event;
   logic [3:0]  previous_clear;
+  logic [3:0]  previous_read;
+  logic        previous_clear_on_read;
+  logic        previous_control_write;
+  logic        previous_control_bit;
 
   always_ff @(posedge clk) begin
     started <= 1'b1;
     previous_reset <= !rst_n;
     previous_event <= event_in;
+    previous_clear_on_read <= clear_on_read;
+    previous_control_write <= reg_valid && reg_write && reg_addr == 8'h01;
+    previous_control_bit <= reg_wdata[2];
     for (int i = 0; i < 4; i++) begin
       previous_value[i] <= value[i];
       previous_clear[i] <= reg_valid && reg_write && reg_addr == ADDRESS[i];
+      previous_read[i] <= read && reg_addr == ADDRESS[i];
     end
   end
 
   // Check each counter against its table
+  // A read clears only an error count, and only while CONTROL[2] is 1. Reads that do not clear fall under
+  // the rows without a write.
   for (genvar i = 0; i < 4; i++) begin : counter
     logic counting;
+    logic clearing_read;
+    logic kept;
+    logic [31:0] counted;
 
     assign counting = started && rst_n && !previous_reset;
+    assign clearing_read = previous_read[i] && previous_clear_on_read && SATURATES[i];
+    assign kept = previous_clear[i] || clearing_read;
+
+    // Count of one event without a clear
+    assign counted = previous_value[i] != MAXIMUM ? previous_value[i] + 32'd1
+                   : (SATURATES[i] ? MAXIMUM : 32'd0);
 
     always_ff @(posedge clk) begin
-      if (counting && previous_event[i] && !previous_clear[i] && previous_value[i] != MAXIMUM) begin
+      if (counting && previous_event[i] && !kept && previous_value[i] != MAXIMUM) begin
         event_below_maximum: assert (value[i] == previous_value[i] + 32'd1);
       end
-      if (counting && previous_event[i] && !previous_clear[i] && previous_value[i] == MAXIMUM) begin
+      if (counting && previous_event[i] && !kept && previous_value[i] == MAXIMUM) begin
         event_at_maximum: assert (value[i] == (SATURATES[i] ? MAXIMUM : 32'd0));
       end
       if (counting && !previous_event[i] && previous_clear[i]) begin
@@ -98,7 +119,7 @@
       if (counting && previous_event[i] && previous_clear[i]) begin
         write_and_event: assert (value[i] == 32'd1);
       end
-      if (counting && !previous_event[i] && !previous_clear[i]) begin
+      if (counting && !previous_event[i] && !kept) begin
         neither: assert (value[i] == previous_value[i]);
       end
       if (!rst_n || (started && previous_reset)) begin
@@ -107,6 +128,45 @@
       if (read && reg_addr == ADDRESS[i]) begin
         read_value: assert (reg_known && reg_rdata == value[i]);
       end
+
+      // Reads with CONTROL[2] at 1, where BURSTS_IN and BURSTS_OUT count as if unread
+      if (counting && previous_read[i] && previous_clear_on_read && !previous_event[i]
+          && previous_value[i] != MAXIMUM) begin
+        clearing_read_below_maximum: assert (value[i] == (SATURATES[i] ? 32'd0 : previous_value[i]));
+      end
+      if (counting && previous_read[i] && previous_clear_on_read && !previous_event[i]
+          && previous_value[i] == MAXIMUM) begin
+        clearing_read_at_maximum: assert (value[i] == (SATURATES[i] ? 32'd0 : MAXIMUM));
+      end
+      if (counting && previous_read[i] && previous_clear_on_read && previous_event[i]
+          && previous_value[i] != MAXIMUM) begin
+        clearing_read_and_event_below_maximum: assert (value[i] == (SATURATES[i] ? 32'd1 : counted));
+      end
+      if (counting && previous_read[i] && previous_clear_on_read && previous_event[i]
+          && previous_value[i] == MAXIMUM) begin
+        clearing_read_and_event_at_maximum: assert (value[i] == (SATURATES[i] ? 32'd1 : 32'd0));
+      end
+
+      // Reads with CONTROL[2] at 0
+      if (counting && previous_read[i] && !previous_clear_on_read) begin
+        plain_read: assert (value[i] == (previous_event[i] ? counted : previous_value[i]));
+      end
+    end
+  end
+
+  // Check CONTROL[2]
+  always_ff @(posedge clk) begin
+    if (!rst_n || (started && previous_reset)) begin
+      control_reset: assert (!clear_on_read);
+    end
+    if (started && rst_n && !previous_reset && previous_control_write) begin
+      control_write: assert (clear_on_read == previous_control_bit);
+    end
+    if (started && rst_n && !previous_reset && !previous_control_write) begin
+      control_hold: assert (clear_on_read == previous_clear_on_read);
+    end
+    if (read && reg_addr == 8'h01) begin
+      control_read: assert (reg_known && reg_rdata[31:2] == {29'd0, clear_on_read});
     end
   end
 
