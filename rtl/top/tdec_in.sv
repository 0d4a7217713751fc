// Symbol input and burst store

module tdec_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic        sym_last,
  input  logic [31:0] sym_data,
  output logic        sym_ready,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,

  input  logic        input_hold,
  output logic [3:0]  wave_index,
  input  logic [53:0] wave_entry,

  output logic [1:0]  store_full,
  output logic        store_next,
  output logic [61:0] store_header0,
  output logic [61:0] store_header1,
  output logic [9:0]  store_words0,
  output logic [9:0]  store_words1,
  input  logic        store_take,
  input  logic        store_release,
  input  logic        store_release_half,
  input  logic [1:0]  store_rd_en,
  input  logic [8:0]  store_rd_addr,
  output logic [63:0] store_rdata0,
  output logic [63:0] store_rdata1,

  output logic [3:0]  half_state,
  output logic        burst_in_event,
  output logic        discard_event
);

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FULL = 2'd2;
  localparam logic [1:0] HALF_SENDING = 2'd3;
  localparam logic [10:0] MAX_BEATS = 11'd1024;

  // port registers
  logic        port_valid;
  logic        port_last;
  logic        port_desc;
  logic [31:0] port_data;
  logic [27:0] port_desc_data;
  logic        sym_ready_seen;
  logic        desc_ready_seen;

  // acceptance
  logic        beat;
  logic        start;
  logic        allocate;
  logic        kept;
  logic        open;
  logic        open_next;
  logic        burst_kept;
  logic        burst_half;
  logic [10:0] beat_count;
  logic [7:0]  burst_cr;
  logic [7:0]  burst_ci;
  logic        fill_half;
  logic [1:0]  state [2];
  logic [1:0]  state_next [2];
  logic        free_next;
  logic        desc_ready_next;

  // normalization
  logic        norm_in_valid;
  logic [31:0] norm_in_symbols;
  logic [7:0]  norm_in_cr;
  logic [7:0]  norm_in_ci;
  logic [3:0]  norm_in_side;
  logic        norm_out_valid;
  logic [31:0] norm_out_symbols;
  logic [3:0]  norm_out_side;
  logic        item_start;
  logic        item_last;
  logic        item_half;
  logic        item_drop;

  // store writer
  logic        low_valid;
  logic [31:0] low_symbols;
  logic [9:0]  word_addr;
  logic [1:0]  write_en;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        done;
  logic        done_half;
  logic [9:0]  done_words;
  logic [9:0]  words [2];
  logic [61:0] header [2];

  // Register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_desc <= 1'b0;
      sym_ready_seen <= 1'b0;
      desc_ready_seen <= 1'b0;
    end else begin
      port_valid <= sym_valid;
      port_desc <= desc_valid;
      sym_ready_seen <= sym_ready;
      desc_ready_seen <= desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= sym_last;
    port_data <= sym_data;
    port_desc_data <= desc_data[27:0];
  end

  // Decode the beat taken at the port
  // A beat offered with a descriptor transfers only together with it.
  assign beat = port_valid && sym_ready_seen && (!port_desc || desc_ready_seen);
  assign start = beat && port_desc;
  assign wave_index = port_desc_data[3:0];
  assign allocate = start && wave_entry[9:0] != 10'd0;
  assign kept = start ? allocate : (beat && open && burst_kept && beat_count < MAX_BEATS);
  assign open_next = start ? !port_last : (open && !(beat && port_last));

  // Track the open burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      burst_kept <= 1'b0;
      burst_half <= 1'b0;
      beat_count <= 11'd0;
      fill_half <= 1'b0;
    end else begin
      open <= open_next;
      if (start) begin
        burst_kept <= allocate;
        burst_half <= fill_half;
        beat_count <= 11'd1;
      end else if (beat && open && beat_count != MAX_BEATS) begin
        beat_count <= beat_count + 11'd1;
      end
      if (allocate) begin
        fill_half <= !fill_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      burst_cr <= port_desc_data[19:12];
      burst_ci <= port_desc_data[27:20];
    end
  end

  // Copy the whole waveform entry into the half
  always_ff @(posedge clk) begin
    if (allocate) begin
      header[fill_half] <= {
        wave_entry[15:14],
        port_desc_data[11:4],
        wave_entry[53:26],
        wave_entry[25:16],
        wave_entry[13:0]
      };
    end
  end

  // Step the store halves
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h] = state[h];
      if (allocate && fill_half == 1'(h)) begin
        state_next[h] = HALF_FILLING;
      end
      if (done && done_half == 1'(h)) begin
        state_next[h] = HALF_FULL;
      end
      if (store_take && store_next == 1'(h)) begin
        state_next[h] = HALF_SENDING;
      end
      if (store_release && store_release_half == 1'(h)) begin
        state_next[h] = HALF_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= HALF_FREE;
      state[1] <= HALF_FREE;
      store_next <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (store_take) begin
        store_next <= !store_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      words[done_half] <= done_words;
    end
  end

  assign store_full[0] = state[0] == HALF_FULL;
  assign store_full[1] = state[1] == HALF_FULL;
  assign store_header0 = header[0];
  assign store_header1 = header[1];
  assign store_words0 = words[0];
  assign store_words1 = words[1];
  assign half_state = {state[1], state[0]};

  // Compute the readies for the next cycle
  // A descriptor may be in flight whenever desc_ready was high, so it drops for one cycle after every high cycle.
  assign free_next = state_next[0] == HALF_FREE || state_next[1] == HALF_FREE;
  assign desc_ready_next = !input_hold && !open_next && !desc_ready && free_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      desc_ready <= desc_ready_next;
      sym_ready <= open_next || desc_ready_next;
    end
  end

  // Count bursts in and discarded beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_in_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      burst_in_event <= allocate;
      discard_event <= beat && !kept;
    end
  end

  // Hand kept beats to normalization
  // The last beat of an overflowing burst still goes on, marked as dropped, to close the half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_in_valid <= 1'b0;
    end else begin
      norm_in_valid <= kept || (beat && open && burst_kept && port_last);
    end
  end

  always_ff @(posedge clk) begin
    norm_in_symbols <= port_data;
    norm_in_cr <= start ? port_desc_data[19:12] : burst_cr;
    norm_in_ci <= start ? port_desc_data[27:20] : burst_ci;
    norm_in_side <= {!kept, start ? fill_half : burst_half, port_last, start};
  end

  tdec_norm #(
    .SIDE_WIDTH (4)
  ) u_norm (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (norm_in_valid),
    .in_symbols  (norm_in_symbols),
    .in_cr       (norm_in_cr),
    .in_ci       (norm_in_ci),
    .in_side     (norm_in_side),
    .out_valid   (norm_out_valid),
    .out_symbols (norm_out_symbols),
    .out_side    (norm_out_side)
  );

  assign item_start = norm_out_side[0];
  assign item_last = norm_out_side[1];
  assign item_half = norm_out_side[2];
  assign item_drop = norm_out_side[3];

  // Pack two beats a word and write the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      word_addr <= 10'd0;
      write_en <= 2'b00;
      done <= 1'b0;
    end else begin
      write_en <= 2'b00;
      done <= 1'b0;
      if (norm_out_valid) begin
        if (item_start) begin
          word_addr <= 10'd0;
          low_valid <= !item_last;
          if (item_last) begin
            write_en[item_half] <= 1'b1;
            done <= 1'b1;
          end
        end else if (item_drop) begin
          low_valid <= 1'b0;
          done <= 1'b1;
          if (low_valid) begin
            write_en[item_half] <= 1'b1;
          end
        end else if (low_valid) begin
          word_addr <= word_addr + 10'd1;
          low_valid <= 1'b0;
          write_en[item_half] <= 1'b1;
          done <= item_last;
        end else begin
          low_valid <= !item_last;
          if (item_last) begin
            write_en[item_half] <= 1'b1;
            done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (norm_out_valid) begin
      done_half <= item_half;
      write_addr <= item_start ? 9'd0 : word_addr[8:0];
      if (item_start || !low_valid) begin
        low_symbols <= norm_out_symbols;
      end
      if (item_drop) begin
        write_data <= {32'd0, low_symbols};
        done_words <= low_valid ? word_addr + 10'd1 : word_addr;
      end else if (item_start || !low_valid) begin
        write_data <= {32'd0, norm_out_symbols};
        done_words <= item_start ? 10'd1 : word_addr + 10'd1;
      end else begin
        write_data <= {norm_out_symbols, low_symbols};
        done_words <= word_addr + 10'd1;
      end
    end
  end

  // Burst store halves
  tdec_sram_512x64 u_store0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (store_rd_en[0]),
    .wr_en   (write_en[0]),
    .addr    (write_en[0] ? write_addr : store_rd_addr),
    .wdata   (write_data),
    .rdata   (store_rdata0)
  );

  tdec_sram_512x64 u_store1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (store_rd_en[1]),
    .wr_en   (write_en[1]),
    .addr    (write_en[1] ? write_addr : store_rd_addr),
    .wdata   (write_data),
    .rdata   (store_rdata1)
  );

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Check the port rules
  start_while_open: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && start |-> !open);
  read_while_filling: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> !(store_rd_en[0] && state[0] == HALF_FILLING));

endmodule
