diff -ruN a/tb/tdec_top_preset.sv b/tb/tdec_top_preset.sv
--- a/tb/tdec_top_preset.sv
+++ b/tb/tdec_top_preset.sv
@@ -0,0 +1,66 @@
+// Counter presets of the top testbench
+
+// 2^32 events cannot be simulated, so the limit runs (counter_limit and counter_clear) preset the
+// counters of the register block near their maximum by a force of one core cycle. The file is built
+// for the limit runs alone, with TDEC_TOP_PRESET defined, because it reaches inside the design.
+module tdec_top_preset (
+  input logic core_clk
+);
+
+  // Counter addresses
+  localparam logic [7:0] BURSTS_IN = 8'h04;
+  localparam logic [7:0] BURSTS_OUT = 8'h05;
+  localparam logic [7:0] CRC_FAILURES = 8'h06;
+  localparam logic [7:0] DISCARDED = 8'h07;
+
+  logic [31:0] preset_value = '0;
+
+  // Force one counter for one core cycle
+  // A released register keeps the preset until its next event or write.
+  task automatic preset_counter(input logic [7:0] address, input logic [31:0] value, output bit known);
+    known = 1'b1;
+    @(negedge core_clk);
+    preset_value = value;
+    case (address)
+      BURSTS_IN: force tdec_top_tb.dut.u_regs.bursts_in = preset_value;
+      BURSTS_OUT: force tdec_top_tb.dut.u_regs.bursts_out = preset_value;
+      CRC_FAILURES: force tdec_top_tb.dut.u_regs.crc_failures = preset_value;
+      DISCARDED: force tdec_top_tb.dut.u_regs.discarded = preset_value;
+      default: known = 1'b0;
+    endcase
+    @(negedge core_clk);
+    case (address)
+      BURSTS_IN: release tdec_top_tb.dut.u_regs.bursts_in;
+      BURSTS_OUT: release tdec_top_tb.dut.u_regs.bursts_out;
+      CRC_FAILURES: release tdec_top_tb.dut.u_regs.crc_failures;
+      DISCARDED: release tdec_top_tb.dut.u_regs.discarded;
+      default: begin
+      end
+    endcase
+  endtask
+
+  // Count a CRC failure in the cycle of a write access
+  // The merge counts a failure when it takes a status beat from an engine, after a decode of thousands
+  // of cycles and behind its queue, so no port places that event on one chosen core cycle. The event
+  // input of the register block is forced high instead, for the cycle in which the write access is seen.
+  task automatic crc_failure_on_write(input logic [7:0] address, input int limit, output bit seen);
+    int waited = 0;
+    seen = 1'b0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+    end while (!(tdec_top_tb.dut.u_regs.reg_valid === 1'b1 && tdec_top_tb.dut.u_regs.reg_write === 1'b1
+                 && tdec_top_tb.dut.u_regs.reg_addr === address) && waited < limit);
+    if (waited < limit) begin
+      seen = 1'b1;
+      force tdec_top_tb.dut.u_regs.crc_fail_event = 1'b1;
+      @(negedge core_clk);
+
+      // Hold 0 over one more edge, because a released variable keeps the forced 1 until its next assignment
+      force tdec_top_tb.dut.u_regs.crc_fail_event = 1'b0;
+      @(negedge core_clk);
+      release tdec_top_tb.dut.u_regs.crc_fail_event;
+    end
+  endtask
+
+endmodule
diff -ruN a/tb/tdec_top_tb.sv b/tb/tdec_top_tb.sv
--- a/tb/tdec_top_tb.sv
+++ b/tb/tdec_top_tb.sv
@@ -61,6 +61,13 @@
     .scan_out       (scan_out)
   );
 
+  // Counter presets, for the limit runs alone
+`ifdef TDEC_TOP_PRESET
+  tdec_top_preset preset (
+    .core_clk (core_clk)
+  );
+`endif
+
   `include "tdec_tb_common.svh"
 
   // Ring nodes and registers
@@ -78,7 +85,7 @@
   localparam logic [7:0] REG_WAVE_COMMIT = 8'h0B;
   localparam logic [7:0] REG_LIVE_LO = 8'h0C;
   localparam logic [7:0] REG_LIVE_HI = 8'h0D;
-  localparam logic [31:0] TOP_ID = 32'h7DEC0100;
+  localparam logic [31:0] TOP_ID = 32'h7DEC0101;
   localparam logic [7:0] REG_ENGINE_CONTROL = 8'h01;
   localparam logic [7:0] REG_ENGINE_STATUS = 8'h02;
   localparam logic [7:0] REG_ENGINE_BURSTS = 8'h03;
@@ -2170,6 +2177,321 @@
     end
   endtask
 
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
+  // Offer symbol beats with no burst open, each dropped and counted in DISCARDED
+  // With no burst open, sym_ready rises only in every other cycle, so each beat is held until it is taken.
+  task automatic stray_beats(input int count);
+    int taken = 0;
+    int waited = 0;
+    while (taken < count && waited < 100 * count) begin
+      @(negedge core_clk);
+      waited++;
+      sym_valid <= 1'b1;
+      sym_last <= 1'b0;
+      desc_valid <= 1'b0;
+      if (sym_ready === 1'b1) begin
+        taken++;
+        sym_data <= random_word();
+      end
+    end
+    @(negedge core_clk);
+    sym_valid <= 1'b0;
+    check_count++;
+    if (taken < count)
+      fail($sformatf("only %0d of %0d stray beats were taken", taken, count));
+  endtask
+
+  // Open a burst that names an empty entry, whose beats are then dropped one a cycle
+  // Its descriptor beat is dropped and counted as well. The burst stays open until close_dropped_burst.
+  localparam int EMPTY_ENTRY = 15;
+
+  task automatic open_dropped_burst();
+    logic [31:0] descriptor = burst_desc[0];
+    bit taken = 1'b0;
+    int waited = 0;
+    descriptor[3:0] = 4'(EMPTY_ENTRY);
+    while (!taken && waited < 100) begin
+      @(negedge core_clk);
+      waited++;
+      sym_valid <= 1'b1;
+      sym_last <= 1'b0;
+      sym_data <= random_word();
+      desc_valid <= 1'b1;
+      desc_data <= descriptor;
+      taken = sym_ready === 1'b1 && desc_ready === 1'b1;
+    end
+    @(negedge core_clk);
+    sym_valid <= 1'b0;
+    desc_valid <= 1'b0;
+    check_count++;
+    if (!taken)
+      fail("the descriptor naming an empty entry was not taken");
+    wait_cycles(4);
+  endtask
+
+  // Offer beats of the open burst one a cycle, each taken at once
+  task automatic dropped_beats(input int count);
+    for (int i = 0; i < count; i++) begin
+      @(negedge core_clk);
+      check_count++;
+      if (sym_ready !== 1'b1)
+        fail("sym_ready is not 1 in an open burst, so a beat was not taken in its cycle");
+      sym_valid <= 1'b1;
+      sym_last <= 1'b0;
+      desc_valid <= 1'b0;
+      sym_data <= random_word();
+    end
+    @(negedge core_clk);
+    sym_valid <= 1'b0;
+  endtask
+
+  task automatic close_dropped_burst();
+    @(negedge core_clk);
+    check_count++;
+    if (sym_ready !== 1'b1)
+      fail("sym_ready is not 1 in an open burst");
+    sym_valid <= 1'b1;
+    sym_last <= 1'b1;
+    desc_valid <= 1'b0;
+    @(negedge core_clk);
+    sym_valid <= 1'b0;
+    sym_last <= 1'b0;
+    wait_cycles(4);
+  endtask
+
+  // Shortest burst of the pool whose status beat fails its CRC
+  function automatic int find_crc_failure();
+    int best = -1;
+    for (int id = 0; id < pool_size; id++) begin
+      logic [31:0] status = out_words[burst_out_base[id] + burst_out_count[id] - 1];
+      if (status[24] == 1'b0 && status[23:22] != 2'd0
+          && (best < 0 || burst_sym_count[id] < burst_sym_count[best]))
+        best = id;
+    end
+    if (best < 0) begin
+      fail("no burst in the pool fails its CRC");
+      best = 0;
+    end
+    return best;
+  endfunction
+
+  task automatic end_on_mismatch();
+    if (error_count != 0)
+      $error("%s: %0d mismatches in %0d checks", test_name, error_count, check_count);
+  endtask
+
+  // Error counters stop at their maximum, burst counters wrap
+  task automatic test_counter_limit();
+    int failing = find_crc_failure();
+    int crc_before;
+
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID");
+    preset_errors(32'hFFFF_FFFE);
+    preset_counter(REG_BURSTS_IN, 32'hFFFF_FFFF);
+    preset_counter(REG_BURSTS_OUT, 32'hFFFF_FFFF);
+    expect_errors(32'hFFFF_FFFE, "as preset");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'hFFFF_FFFF, "BURSTS_IN as preset");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'hFFFF_FFFF, "BURSTS_OUT as preset");
+
+    // Drop stray beats up to the maximum and past it
+    stray_beats(1);
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after one beat from 0xFFFFFFFE");
+    stray_beats(1);
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after a beat at the maximum");
+    stray_beats(16);
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after 16 more beats at the maximum");
+    note("beats dropped from 0xFFFFFFFE up to the maximum and past it");
+
+    // Decode a burst that fails its CRC, then another at the maximum
+    write_entry(1, burst_lo[failing], burst_hi[failing]);
+    ready_mode = READY_ON;
+    crc_before = crc_fail_seen;
+    send_burst(failing, 1, allocate_tag());
+    wait_outstanding(40000);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'hFFFF_FFFF, "CRC_FAILURES after one failure from 0xFFFFFFFE");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h0, "BURSTS_IN after one burst from 0xFFFFFFFF");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h0, "BURSTS_OUT after one burst from 0xFFFFFFFF");
+    send_burst(failing, 1, allocate_tag());
+    wait_outstanding(40000);
+    ring_expect(TOP_NODE, REG_CRC_FAILURES, 32'hFFFF_FFFF, "CRC_FAILURES after a failure at the maximum");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h1, "BURSTS_IN after the wrap and one more burst");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h1, "BURSTS_OUT after the wrap and one more burst");
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after two bursts");
+    check_count++;
+    if (crc_fail_seen != crc_before + 2)
+      fail($sformatf("%0d of the two bursts sent as %s left with a failed CRC", crc_fail_seen - crc_before,
+                     burst_name[failing]));
+    note($sformatf("two %s bursts decoded from CRC_FAILURES at 0xFFFFFFFE and the burst counters at 0xFFFFFFFF",
+                   burst_name[failing]));
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID at the end");
+    end_on_mismatch();
+  endtask
+
+  // Clears, resets and accesses against the counters at their maximum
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
+  task automatic clear_with_beat(input int beat, input logic [31:0] start_value, output logic [31:0] result);
+    open_dropped_burst();
+    preset_counter(REG_DISCARDED, start_value);
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_write(TOP_NODE, REG_DISCARDED, 32'h5A5A_A5A5);
+      begin
+        @(posedge ring_in_valid);
+        repeat (beat) @(negedge core_clk);
+        dropped_beats(1);
+      end
+    join
+    ring_read(TOP_NODE, REG_DISCARDED, result);
+    close_dropped_burst();
+  endtask
+
+  // Count a CRC failure in the cycle of a clearing write
+  // No port places that event on one chosen core cycle, so tdec_top_preset forces it.
+  task automatic clear_crc_with_event(input logic [31:0] start_value, output logic [31:0] result);
+    bit seen;
+    preset_counter(REG_CRC_FAILURES, start_value);
+    fork
+      ring_write(TOP_NODE, REG_CRC_FAILURES, 32'hFFFF_FFFF);
+      preset.crc_failure_on_write(REG_CRC_FAILURES, 2000, seen);
+    join
+    check_count++;
+    if (!seen)
+      fail("no core access of the write to CRC_FAILURES was seen");
+    ring_read(TOP_NODE, REG_CRC_FAILURES, result);
+  endtask
+
+  task automatic test_counter_clear();
+    logic [31:0] value;
+    int beat;
+    logic [31:0] starts [2] = '{32'hFFFF_FFFF, 32'h0000_1234};
+
+    // Clear alone at the maximum
+    preset_errors(32'hFFFF_FFFF);
+    expect_errors(32'hFFFF_FFFF, "as preset");
+    ring_write(TOP_NODE, REG_CRC_FAILURES, 32'hFFFF_FFFF);
+    ring_write(TOP_NODE, REG_DISCARDED, 32'h1234_5678);
+    expect_errors(32'h0, "after a clear at the maximum");
+
+    // Clear and one dropped beat in one cycle, with the beat a cycle early and late as controls
+    find_access_beat(beat);
+    note($sformatf("a write's access is counted with the drop of beat %0d after its first byte", beat));
+    foreach (starts[s]) begin
+      for (int shift = -1; shift <= 1; shift++) begin
+        logic [31:0] expected = shift < 0 ? 32'h0 : 32'h1;
+        clear_with_beat(beat + shift, starts[s], value);
+        check_count++;
+        if (value !== expected)
+          fail($sformatf("DISCARDED from 0x%08h, cleared with a beat dropped %0d cycles from the write: 0x%08h, expected 0x%08h",
+                         starts[s], shift, value, expected));
+      end
+    end
+
+    // Clear and one CRC failure in one cycle
+    foreach (starts[s]) begin
+      clear_crc_with_event(starts[s], value);
+      check_count++;
+      if (value !== 32'h1)
+        fail($sformatf("CRC_FAILURES from 0x%08h, cleared in the cycle of a failure: 0x%08h, expected 0x00000001",
+                       starts[s], value));
+    end
+    note("clears made in the cycle of an event, at the maximum and below it");
+
+    // Core reset at the maximum
+    preset_errors(32'hFFFF_FFFF);
+    preset_counter(REG_BURSTS_IN, 32'hFFFF_FFFF);
+    preset_counter(REG_BURSTS_OUT, 32'hFFFF_FFFF);
+    assert_core_reset();
+    wait_cycles(6);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_cycles(4);
+    expect_errors(32'h0, "after a core reset at the maximum");
+    ring_expect(TOP_NODE, REG_BURSTS_IN, 32'h0, "BURSTS_IN after a core reset");
+    ring_expect(TOP_NODE, REG_BURSTS_OUT, 32'h0, "BURSTS_OUT after a core reset");
+
+    // Ring reset at the maximum, with beats dropped while it lasts
+    preset_errors(32'hFFFF_FFFF);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    stray_beats(8);
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (5) @(negedge ring_clk);
+    expect_errors(32'hFFFF_FFFF, "after a ring reset at the maximum");
+
+    // Accesses at the maximum
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED read again at the maximum");
+    ring_expect(TOP_NODE, REG_TOP_CONTROL, 32'h0, "CONTROL read with the counters at the maximum");
+    ring_write(TOP_NODE, REG_WAVE_SEL, 32'h3);
+    ring_expect(TOP_NODE, REG_WAVE_SEL, 32'h3, "WAVE_SEL written with the counters at the maximum");
+    ring_access(TOP_NODE, 1'b1, REG_TOP_ID, 32'h0BAD_F00D, RESPONSE_DONE, value);
+    ring_expect(TOP_NODE, REG_TOP_ID, TOP_ID, "top ID after a write");
+    expect_errors(32'hFFFF_FFFF, "after accesses to other registers at the maximum");
+
+    // Read at the maximum amid dropped beats
+    align_to_core(ACCESS_PHASE);
+    fork
+      ring_read(TOP_NODE, REG_DISCARDED, value);
+      begin
+        @(posedge ring_in_valid);
+        stray_beats(STREAM_BEATS);
+      end
+    join
+    check_count++;
+    if (value !== 32'hFFFF_FFFF)
+      fail($sformatf("read of DISCARDED at the maximum amid stray beats returned 0x%08h", value));
+    ring_expect(TOP_NODE, REG_DISCARDED, 32'hFFFF_FFFF, "DISCARDED after a read amid stray beats");
+    note("core reset, ring reset and accesses made at the maximum");
+    end_on_mismatch();
+  endtask
+`endif
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2249,6 +2571,21 @@
         watchdog_cycles = 200000;
         test_ring_long();
       end
+`ifdef TDEC_TOP_PRESET
+      "counter_limit": begin
+        watchdog_cycles = 120000;
+        test_counter_limit();
+      end
+      "counter_clear": begin
+        watchdog_cycles = 120000;
+        test_counter_clear();
+      end
+`else
+      "counter_limit", "counter_clear": begin
+        fail($sformatf("%s needs the build with the counter presets (TDEC_TOP_PRESET)", test_name));
+        finish_run();
+      end
+`endif
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tests/formal/tdec_regs_props.sv b/tests/formal/tdec_regs_props.sv
--- a/tests/formal/tdec_regs_props.sv
+++ b/tests/formal/tdec_regs_props.sv
@@ -0,0 +1,120 @@
+// Counter and ID properties of the top registers
+
+module tdec_regs_props (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        reg_valid,
+  input logic        reg_write,
+  input logic [7:0]  reg_addr,
+  input logic [31:0] reg_wdata,
+  input logic [3:0]  wave_index,
+  input logic        burst_in_event,
+  input logic        burst_out_event,
+  input logic        crc_fail_event,
+  input logic        discard_event,
+  input logic [3:0]  half_state,
+  input logic [3:0]  engine_ready
+);
+
+  localparam logic [31:0] ID_VALUE = 32'h7DEC_0101;
+  localparam logic [31:0] MAXIMUM = 32'hFFFF_FFFF;
+
+  // Counters in address order: BURSTS_IN, BURSTS_OUT, CRC_FAILURES, DISCARDED
+  localparam logic [7:0] ADDRESS [4] = '{8'h04, 8'h05, 8'h06, 8'h07};
+  localparam logic SATURATES [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
+
+  logic [31:0] reg_rdata;
+  logic        reg_known;
+  logic [53:0] wave_entry;
+  logic        input_hold;
+  logic        dispatch_hold;
+
+  tdec_regs regs (
+    .clk(clk),
+    .rst_n(rst_n),
+    .reg_valid(reg_valid),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_rdata(reg_rdata),
+    .reg_known(reg_known),
+    .wave_index(wave_index),
+    .wave_entry(wave_entry),
+    .input_hold(input_hold),
+    .dispatch_hold(dispatch_hold),
+    .burst_in_event(burst_in_event),
+    .burst_out_event(burst_out_event),
+    .crc_fail_event(crc_fail_event),
+    .discard_event(discard_event),
+    .half_state(half_state),
+    .engine_ready(engine_ready)
+  );
+
+  logic [31:0] value [4];
+  logic [3:0]  event_in;
+  logic        read;
+
+  assign value[0] = regs.bursts_in;
+  assign value[1] = regs.bursts_out;
+  assign value[2] = regs.crc_failures;
+  assign value[3] = regs.discarded;
+  assign event_in = {discard_event, crc_fail_event, burst_out_event, burst_in_event};
+  assign read = reg_valid && !reg_write;
+
+  // Hold the previous cycle for the checks
+  // The checker flops have no reset, since a core reset is one of the inputs under check.
+  logic        started;
+  logic        previous_reset;
+  logic [31:0] previous_value [4];
+  logic [3:0]  previous_event;
+  logic [3:0]  previous_clear;
+
+  always_ff @(posedge clk) begin
+    started <= 1'b1;
+    previous_reset <= !rst_n;
+    previous_event <= event_in;
+    for (int i = 0; i < 4; i++) begin
+      previous_value[i] <= value[i];
+      previous_clear[i] <= reg_valid && reg_write && reg_addr == ADDRESS[i];
+    end
+  end
+
+  // Check each counter against its table
+  for (genvar i = 0; i < 4; i++) begin : counter
+    logic counting;
+
+    assign counting = started && rst_n && !previous_reset;
+
+    always_ff @(posedge clk) begin
+      if (counting && previous_event[i] && !previous_clear[i] && previous_value[i] != MAXIMUM) begin
+        event_below_maximum: assert (value[i] == previous_value[i] + 32'd1);
+      end
+      if (counting && previous_event[i] && !previous_clear[i] && previous_value[i] == MAXIMUM) begin
+        event_at_maximum: assert (value[i] == (SATURATES[i] ? MAXIMUM : 32'd0));
+      end
+      if (counting && !previous_event[i] && previous_clear[i]) begin
+        write_alone: assert (value[i] == 32'd0);
+      end
+      if (counting && previous_event[i] && previous_clear[i]) begin
+        write_and_event: assert (value[i] == 32'd1);
+      end
+      if (counting && !previous_event[i] && !previous_clear[i]) begin
+        neither: assert (value[i] == previous_value[i]);
+      end
+      if (!rst_n || (started && previous_reset)) begin
+        core_reset: assert (value[i] == 32'd0);
+      end
+      if (read && reg_addr == ADDRESS[i]) begin
+        read_value: assert (reg_known && reg_rdata == value[i]);
+      end
+    end
+  end
+
+  // Check the identifier
+  always_ff @(posedge clk) begin
+    if (read && reg_addr == 8'h00) begin
+      id_value: assert (reg_known && reg_rdata == ID_VALUE);
+    end
+  end
+
+endmodule
