// Max-log-MAP SISO decoder

module tdec_siso #(
  parameter int ACS_LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              start,
  input  logic [9:0]        n_couples,
  input  logic              code2,
  input  logic              first_iter,
  output logic              busy,
  output logic              done,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic signed [5:0] in_lam_a,
  input  logic signed [5:0] in_lam_b,
  input  logic signed [5:0] in_lam_y,
  input  logic signed [5:0] in_lam_w,
  input  logic signed [7:0] in_la01,
  input  logic signed [7:0] in_la10,
  input  logic signed [7:0] in_la11,
  output logic              out_valid,
  output logic [8:0]        out_index,
  output logic signed [7:0] out_w01,
  output logic signed [7:0] out_w10,
  output logic signed [7:0] out_w11,
  output logic [1:0]        out_hard
);

  localparam int PHASES = 16 / ACS_LANES;
  localparam int SHIFT = $clog2(PHASES);
  localparam int CYCLE_BITS = 10 + SHIFT;

  // Clamp an 11-bit metric difference to eight bits
  function automatic logic [7:0] clamp8(input logic [10:0] value);
    if ($signed(value) > 11'sd127) begin
      return 8'h7f;
    end else if ($signed(value) < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  // Sequencer state
  logic busy_q;
  logic [CYCLE_BITS-1:0] cycle;
  logic [1:0] pending;
  logic code2_q;
  logic first_q;
  logic [3:0] last_window;
  logic [4:0] last_offset;

  logic start_accept;
  logic [9:0] step;
  logic [1:0] phase;
  logic last_phase;
  logic [4:0] slot;
  logic [4:0] column;
  logic move;
  logic advance;
  logic stall;

  // Step decode
  logic in_need;
  logic [4:0] forward_window;
  logic [4:0] forward_offset;
  logic forward_active;
  logic forward_from_input;
  logic forward_last;
  logic forward_load;
  logic [4:0] backward_window;
  logic [4:0] backward_offset;
  logic backward_active;
  logic backward_first;
  logic backward_circular;
  logic alpha_write;

  // Read decode
  logic [CYCLE_BITS-1:0] read_cycle;
  logic [9:0] read_step;
  logic [9:0] read_previous;
  logic read_phase_last;
  logic [4:0] read_slot;
  logic [4:0] read_column;
  logic [4:0] read_window;
  logic read_window_ok;
  logic [4:0] read_offset;
  logic read_abar;
  logic read_alpha;
  logic read_issue;
  logic read_pair;
  logic [5:0] read_addr;

  // Write decode
  logic write_any;
  logic write_pair;
  logic [5:0] write_addr;
  logic [127:0] write_data;
  logic [3:0] memory_write;
  logic [3:0] memory_read;
  logic [3:0][5:0] memory_addr;

  // Unit flags for the step after
  logic forward_acs_q;
  logic forward_pair_q;
  logic [4:0] forward_offset_q;
  logic forward_last_q;
  logic prologue_acs_q;
  logic prologue_last_q;
  logic prologue_first_q;
  logic backward_acs_q;
  logic llr_valid_q;
  logic llr_last_q;
  logic llr_bypass_q;
  logic llr_pair_q;
  logic [8:0] llr_index_q;

  // Datapath
  logic [47:0] in_entry;
  logic [1:0][47:0] buffer_data;
  logic [1:0][4:0] buffer_addr;
  logic [47:0] forward_entry;
  logic [47:0] backward_entry;
  logic [15:0][8:0] prologue_branch;
  logic [15:0][8:0] forward_branch;
  logic [15:0][8:0] backward_branch;
  logic [5:0] backward_systematic_a;
  logic [5:0] backward_systematic_b;
  logic [15:0][10:0] prologue_acs;
  logic [15:0][10:0] forward_metrics;
  logic [15:0][10:0] forward_init;
  logic [15:0][10:0] backward_metrics;
  logic [15:0][10:0] backward_start;
  logic [15:0][10:0] circular;
  logic [127:0] bypass;
  logic [127:0] abar_held;
  logic [175:0] alpha_flat;
  logic [1:0][127:0] pair_rdata;
  logic [127:0] alpha_rdata;
  logic [15:0][7:0] abar;
  logic bypass_clk;
  logic circular_clk;
  logic llr_last;

  // Accept a start only while idle
  assign start_accept = start & ~busy_q;

  // Split the cycle count into step and phase
  assign step = 10'(cycle >> SHIFT);
  assign phase = 2'(cycle & CYCLE_BITS'(PHASES - 1));
  assign last_phase = (phase == 2'(PHASES - 1));
  assign slot = step[9:5];
  assign column = step[4:0];

  // Take window s in slot s, last offset first.
  // A short last window is taken at the end of its slot, so that its writes stay behind the backward reads of the same buffer.
  assign in_need = busy_q & ((slot < {1'b0, last_window}) | ((slot == {1'b0, last_window}) & (column >= 5'd31 - last_offset)));

  // Advance only with the input couple
  assign in_ready = busy_q & (pending == 2'd0) & last_phase & in_need;
  assign move = busy_q & (pending == 2'd0) & (~last_phase | ~in_need | in_valid);
  assign advance = move & last_phase;
  assign stall = busy_q & (pending == 2'd0) & last_phase & in_need & ~in_valid;

  // Fetch forward couple 32w+c in step 32w+31+c.
  // Offset 0 comes straight from the input, because the buffer takes it in that same step.
  assign forward_from_input = (column == 5'd31);
  assign forward_offset = column + 5'd1;
  assign forward_window = forward_from_input ? slot : slot - 5'd1;
  assign forward_active = busy_q & (step >= 10'd31) & ((forward_window < {1'b0, last_window}) | ((forward_window == {1'b0, last_window}) & (forward_offset <= last_offset)));
  assign forward_last = (forward_offset == 5'd31) | ((forward_window == {1'b0, last_window}) & (forward_offset == last_offset));
  assign forward_load = (step == 10'd31);

  // Fetch backward window w in slot w+2, in reverse.
  // Each entry is read in the step in which the input overwrites it with window w+2.
  assign backward_window = slot - 5'd2;
  assign backward_circular = (backward_window == {1'b0, last_window});
  assign backward_active = busy_q & (slot >= 5'd2) & ((backward_window < {1'b0, last_window}) | (backward_circular & (column <= last_offset)));
  assign backward_offset = backward_circular ? last_offset - column : ~column;
  assign backward_first = (column == 5'd0);

  // Store alpha_N in spare words.
  // Each code's final forward metrics go to addresses 32 to 35 of the pair that no window uses in the last slot.
  assign alpha_write = (slot == 5'({1'b0, last_window} + 5'd2)) & (column[4:1] == 4'd0);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      cycle <= '0;
      pending <= 2'd0;
      code2_q <= 1'b0;
      first_q <= 1'b0;
      last_window <= 4'd0;
      last_offset <= 5'd0;
    end else if (start_accept) begin
      busy_q <= 1'b1;
      cycle <= '0;
      pending <= 2'd0;
      code2_q <= code2;
      first_q <= first_iter;
      last_window <= 4'((n_couples - 10'd1) >> 5);
      last_offset <= 5'(n_couples - 10'd1);
    end else begin
      if (llr_last) begin
        busy_q <= 1'b0;
      end
      if (move) begin
        cycle <= cycle + 1'b1;
      end
      // Replay the reads in flight after a stall, because the memories return data at a fixed latency
      if (stall && (step >= 10'd27)) begin
        pending <= 2'd3;
      end else if (pending != 2'd0) begin
        pending <= pending - 2'd1;
      end
    end
  end

  assign busy = busy_q;
  assign done = llr_last;

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Check the start rule
  start_while_idle: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && start |-> !busy_q);

  // Unit flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_acs_q <= 1'b0;
      prologue_acs_q <= 1'b0;
      prologue_last_q <= 1'b0;
      prologue_first_q <= 1'b0;
      backward_acs_q <= 1'b0;
      llr_valid_q <= 1'b0;
    end else if (start_accept) begin
      forward_acs_q <= 1'b0;
      prologue_acs_q <= 1'b0;
      prologue_last_q <= 1'b0;
      prologue_first_q <= 1'b0;
      backward_acs_q <= 1'b0;
      llr_valid_q <= 1'b0;
    end else if (advance) begin
      forward_acs_q <= forward_active;
      prologue_acs_q <= in_need;
      prologue_last_q <= in_need & (column == 5'd31);
      prologue_first_q <= in_need & (column == 5'd31) & (slot == 5'd0);
      backward_acs_q <= backward_active;
      llr_valid_q <= backward_active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      forward_pair_q <= forward_window[0];
      forward_offset_q <= forward_offset;
      forward_last_q <= forward_last;
      llr_last_q <= backward_circular & (backward_offset == 5'd0);
      llr_bypass_q <= backward_first;
      llr_pair_q <= slot[0];
      llr_index_q <= {backward_window[3:0], backward_offset};
    end
  end

  // Share two window buffers among three windows
  assign in_entry = {in_la11, in_la10, in_la01, in_lam_w, in_lam_y, in_lam_b, in_lam_a};

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_addr[b] = (slot[0] == 1'(b)) ? backward_offset : forward_offset;

    tdec_winbuf u_winbuf (
      .clk       (clk),
      .test_mode (test_mode),
      .wr_en     (advance & in_need & (slot[0] == 1'(b))),
      .wr_addr   (~column),
      .wr_data   (in_entry),
      .rd_addr   (buffer_addr[b]),
      .rd_data   (buffer_data[b])
    );
  end

  assign forward_entry = forward_from_input ? in_entry : buffer_data[forward_window[0]];
  assign backward_entry = buffer_data[slot[0]];

  // Branch metrics
  tdec_bmu #(
    .SYSTEMATIC (1'b0)
  ) u_prologue_bmu (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (advance & in_need),
    .lam_a     (in_entry[5:0]),
    .lam_b     (in_entry[11:6]),
    .lam_y     (in_entry[17:12]),
    .lam_w     (in_entry[23:18]),
    .la_01     (in_entry[31:24]),
    .la_10     (in_entry[39:32]),
    .la_11     (in_entry[47:40]),
    .branch    (prologue_branch),
    .systematic_a     (),
    .systematic_b     ()
  );

  tdec_bmu #(
    .SYSTEMATIC (1'b0)
  ) u_forward_bmu (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (advance & forward_active),
    .lam_a     (forward_entry[5:0]),
    .lam_b     (forward_entry[11:6]),
    .lam_y     (forward_entry[17:12]),
    .lam_w     (forward_entry[23:18]),
    .la_01     (forward_entry[31:24]),
    .la_10     (forward_entry[39:32]),
    .la_11     (forward_entry[47:40]),
    .branch    (forward_branch),
    .systematic_a     (),
    .systematic_b     ()
  );

  tdec_bmu #(
    .SYSTEMATIC (1'b1)
  ) u_backward_bmu (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (advance & backward_active),
    .lam_a     (backward_entry[5:0]),
    .lam_b     (backward_entry[11:6]),
    .lam_y     (backward_entry[17:12]),
    .lam_w     (backward_entry[23:18]),
    .la_01     (backward_entry[31:24]),
    .la_10     (backward_entry[39:32]),
    .la_11     (backward_entry[47:40]),
    .branch    (backward_branch),
    .systematic_a     (backward_systematic_a),
    .systematic_b     (backward_systematic_b)
  );

  // Run the prologue from zeros at each window end
  tdec_recursion #(
    .LANES     (ACS_LANES),
    .FORWARD   (1'b0),
    .NORMALIZE (1'b0)
  ) u_prologue (
    .clk          (clk),
    .test_mode    (test_mode),
    .phase        (phase),
    .phase_en     (move & ~last_phase & prologue_acs_q),
    .step_en      (start_accept | (advance & prologue_acs_q)),
    .clear        (start_accept | prologue_last_q),
    .load         (1'b0),
    .load_metrics ('0),
    .branch       (prologue_branch),
    .metrics      (),
    .acs_metrics  (prologue_acs)
  );

  // Keep the prologue result over window 0 for the backward start of the last window
  tdec_clock_gate u_circular_gate (
    .clk     (clk),
    .en      (advance & prologue_acs_q & prologue_first_q),
    .test_en (test_mode),
    .gclk    (circular_clk)
  );

  always_ff @(posedge circular_clk) begin
    circular <= prologue_acs;
  end

  // Start the forward recursion from zeros in the first iteration, else from the stored alpha_N.
  // The first word of alpha_N waits in the bypass register, the second is still at the memory output.
  assign forward_init = first_q ? '0 : {alpha_rdata[47:0], bypass};

  tdec_recursion #(
    .LANES     (ACS_LANES),
    .FORWARD   (1'b1),
    .NORMALIZE (1'b1)
  ) u_forward (
    .clk          (clk),
    .test_mode    (test_mode),
    .phase        (phase),
    .phase_en     (move & ~last_phase & forward_acs_q),
    .step_en      (advance & (forward_acs_q | forward_load)),
    .clear        (1'b0),
    .load         (forward_load),
    .load_metrics (forward_init),
    .branch       (forward_branch),
    .metrics      (forward_metrics),
    .acs_metrics  ()
  );

  // Start each backward window from the prologue result, the last one from window 0's
  assign backward_start = backward_circular ? circular : prologue_acs;

  tdec_recursion #(
    .LANES     (ACS_LANES),
    .FORWARD   (1'b0),
    .NORMALIZE (1'b1)
  ) u_backward (
    .clk          (clk),
    .test_mode    (test_mode),
    .phase        (phase),
    .phase_en     (move & ~last_phase & backward_acs_q),
    .step_en      (advance & (backward_acs_q | (backward_active & backward_first))),
    .clear        (1'b0),
    .load         (backward_active & backward_first),
    .load_metrics (backward_start),
    .branch       (backward_branch),
    .metrics      (backward_metrics),
    .acs_metrics  ()
  );

  // Clamp the forward metrics of couple k, which the register holds in step k+32, for storage
  for (genvar s = 0; s < 16; s++) begin : g_abar
    assign abar_held[8*s +: 8] = clamp8(forward_metrics[s]);
  end

  assign alpha_flat = forward_metrics;

  // Send the last couple of each window to the bypass register only
  assign write_any = (forward_acs_q & ~forward_last_q) | alpha_write;
  assign write_pair = alpha_write ? ~last_window[0] : forward_pair_q;
  assign write_addr = alpha_write ? {3'b100, 1'b0, code2_q, column[0]} : {1'b0, forward_offset_q};
  assign write_data = alpha_write ? (column[0] ? {80'd0, alpha_flat[175:128]} : alpha_flat[127:0]) : abar_held;

  // Issue the read for step y three cycles before y advances
  assign read_cycle = cycle + CYCLE_BITS'(3) - CYCLE_BITS'(pending);
  assign read_step = 10'(read_cycle >> SHIFT);
  assign read_phase_last = ((read_cycle & CYCLE_BITS'(PHASES - 1)) == CYCLE_BITS'(PHASES - 1));
  assign read_previous = read_step - 10'd1;
  assign read_slot = read_previous[9:5];
  assign read_column = read_previous[4:0];
  assign read_window = read_slot - 5'd2;
  assign read_window_ok = (read_window < {1'b0, last_window}) | ((read_window == {1'b0, last_window}) & (read_column <= last_offset));
  assign read_abar = (read_slot >= 5'd2) & read_window_ok & (read_column != 5'd0);
  assign read_alpha = ~first_q & ((read_step == 10'd30) | (read_step == 10'd31));
  assign read_offset = (read_window == {1'b0, last_window}) ? last_offset - read_column : ~read_column;
  assign read_pair = read_alpha ? ~last_window[0] : read_slot[0];
  assign read_addr = read_alpha ? {3'b100, 1'b0, code2_q, read_step[0]} : {1'b0, read_offset};

  assign read_issue = busy_q & (move | (pending != 2'd0)) & read_phase_last & (read_abar | read_alpha);

  // Forward-metric memories, one 128-bit pair per window parity
  for (genvar m = 0; m < 4; m++) begin : g_memory
    assign memory_write[m] = advance & write_any & (write_pair == 1'(m / 2));
    assign memory_read[m] = read_issue & (read_pair == 1'(m / 2));
    assign memory_addr[m] = memory_write[m] ? write_addr : read_addr;
  end

  tdec_sram_64x64 u_fwd_mem0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (memory_read[0]),
    .wr_en   (memory_write[0]),
    .addr    (memory_addr[0]),
    .wdata   (write_data[63:0]),
    .rdata   (pair_rdata[0][63:0])
  );

  tdec_sram_64x64 u_fwd_mem1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (memory_read[1]),
    .wr_en   (memory_write[1]),
    .addr    (memory_addr[1]),
    .wdata   (write_data[127:64]),
    .rdata   (pair_rdata[0][127:64])
  );

  tdec_sram_64x64 u_fwd_mem2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (memory_read[2]),
    .wr_en   (memory_write[2]),
    .addr    (memory_addr[2]),
    .wdata   (write_data[63:0]),
    .rdata   (pair_rdata[1][63:0])
  );

  tdec_sram_64x64 u_fwd_mem3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (memory_read[3]),
    .wr_en   (memory_write[3]),
    .addr    (memory_addr[3]),
    .wdata   (write_data[127:64]),
    .rdata   (pair_rdata[1][127:64])
  );

  assign alpha_rdata = pair_rdata[~last_window[0]];

  // Hold each window's last abar, which the memories cannot return in time, and stage the stored alpha_N
  tdec_clock_gate u_bypass_gate (
    .clk     (clk),
    .en      (advance & (((step == 10'd30) & ~first_q) | (forward_acs_q & forward_last_q))),
    .test_en (test_mode),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= (step == 10'd30) ? alpha_rdata : abar_held;
  end

  // Compute LLRs and extrinsic values
  assign abar = llr_bypass_q ? bypass : pair_rdata[llr_pair_q];

  tdec_llr u_llr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (advance & llr_valid_q),
    .in_last   (llr_last_q),
    .in_index  (llr_index_q),
    .abar      (abar),
    .bbar      (backward_metrics),
    .parity    ({backward_branch[3][6:0], backward_branch[2][6:0], backward_branch[1][6:0]}),
    .prior     ({backward_branch[12], backward_branch[8], backward_branch[4]}),
    .systematic_a     (backward_systematic_a),
    .systematic_b     (backward_systematic_b),
    .out_valid (out_valid),
    .out_last  (llr_last),
    .out_index (out_index),
    .out_w01   (out_w01),
    .out_w10   (out_w10),
    .out_w11   (out_w11),
    .out_hard  (out_hard)
  );

endmodule
