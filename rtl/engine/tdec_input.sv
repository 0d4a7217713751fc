// Input stage

module tdec_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_code2,
  input  logic        start_first,
  input  logic        go,
  input  logic        release_couples,
  input  logic [9:0]  couples,
  input  logic [1:0]  modulation,
  input  logic [1:0]  rate,
  output logic        idle,
  output logic        perm_advance,
  input  logic [8:0]  perm_index,
  input  logic [8:0]  perm_address,
  output logic        sym_rd_en,
  output logic [8:0]  sym_addr,
  input  logic [63:0] sym_rdata,
  output logic        ext_rd_en,
  output logic [8:0]  ext_addr,
  input  logic [31:0] ext_rdata,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [5:0]  in_lam_a,
  output logic [5:0]  in_lam_b,
  output logic [5:0]  in_lam_y,
  output logic [5:0]  in_lam_w,
  output logic [7:0]  in_la01,
  output logic [7:0]  in_la10,
  output logic [7:0]  in_la11
);

  localparam logic [1:0] QPSK = 2'd0;
  localparam logic [1:0] PSK8 = 2'd1;
  localparam int DEPTH = 7;

  // Half-iteration settings
  logic code2;
  logic first;
  logic released;
  logic [2:0] stride_now;
  logic [2:0] offset_now;
  logic [2:0] stride;
  logic [2:0] offset;
  logic [1:0] span;
  logic [4:0] word_bits;
  logic [2:0] symbol_bits;
  logic [7:0] start_bit;
  logic [8:0] start_word;
  logic [3:0] start_offset;

  // Couple generator on the symbol side
  logic running;
  logic [9:0] emitted;
  logic [8:0] word;
  logic [3:0] word_offset;
  logic top;
  logic high_done;
  logic borrow;
  logic [4:0] span_end;
  logic need_high;
  logic high_read;
  logic emit;
  logic emit_before;
  logic at_bottom;
  logic final_couple;
  logic step_down;
  logic [1:0] slot;
  logic [1:0] position;

  // A-priori side, up to two couples behind
  logic [1:0] lead;
  logic issue;
  logic credit;
  logic [8:0] pending_addr [2];
  logic [8:0] new_addr;

  // Window top position
  logic divide_load;
  logic divide_prepare;
  logic [9:0] top_limit;
  logic [9:0] top_next;
  logic [9:0] top_couple;
  logic [11:0] top_bit;
  logic [3:0] divide_count;
  logic [11:0] divide_shift;
  logic [3:0] divide_remainder;
  logic [4:0] divide_trial;
  logic divide_fits;

  // Symbol read alignment
  logic [2:0] arrive_delay;
  logic [2:0] token_delay;
  logic [1:0] slot_delay [3];
  logic [1:0] position_delay [3];
  logic [2:0] even_delay;
  logic arrive;
  logic token;
  logic [63:0] low_word;
  logic [15:0] high_symbol;
  logic [63:0] next_low;
  logic [15:0] next_high;
  logic [1:0] token_slot;
  logic [15:0] following;

  // Two couples waiting for their a-priori
  logic held_valid;
  logic [15:0] held_symbol0;
  logic [15:0] held_symbol1;
  logic [1:0] held_position;
  logic held_even;
  logic ready_valid;
  logic [1:0] ready_position;
  logic ready_even;
  logic move;

  // Join with the a-priori word
  logic [2:0] join_delay;
  logic joining;
  logic feedback_on;
  logic [3:0] feedback_a;
  logic [3:0] feedback_b;
  logic [3:0][3:0] feedback0;
  logic [3:0][3:0] feedback1;
  logic [23:0] apriori;
  logic [3:0][5:0] llr0;
  logic [3:0][5:0] llr1;

  // Demapper pipeline companions
  logic [1:0] stage_valid;
  logic [1:0] stage_position [2];
  logic [1:0] stage_even;
  logic [23:0] stage_apriori [2];
  logic [3:0][5:0] bit_llr;
  logic [5:0] lam_a;
  logic [5:0] lam_b;
  logic [5:0] lam_y;
  logic [5:0] lam_w;

  // Couple buffer toward the SISO
  logic [47:0] buffer [DEPTH];
  logic [47:0] head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic [2:0] reserved;
  logic push;
  logic pop;

  // Decode the stream layout
  always_comb begin
    case (rate)
      2'd1: begin
        stride_now = 3'd4;
        offset_now = start_code2 ? 3'd3 : 3'd0;
      end
      2'd2: begin
        stride_now = 3'd3;
        offset_now = start_code2 ? 3'd2 : 3'd0;
      end
      default: begin
        stride_now = 3'd6;
        offset_now = start_code2 ? 3'd4 : 3'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      code2 <= start_code2;
      first <= start_first;
      stride <= stride_now;
      offset <= offset_now;
      span <= start_code2 ? ((rate == 2'd0) ? 2'd1 : 2'd0) : ((rate == 2'd0) ? 2'd3 : 2'd2);
      word_bits <= (modulation == QPSK) ? 5'd8 : (modulation == PSK8) ? 5'd12 : 5'd16;
      symbol_bits <= (modulation == QPSK) ? 3'd2 : (modulation == PSK8) ? 3'd3 : 3'd4;
    end
  end

  // Locate couple 31, the top of window 0
  assign start_bit = 8'(stride_now) * 8'd31 + 8'(offset_now);

  always_comb begin
    case (modulation)
      QPSK: begin
        start_word = {4'b0000, start_bit[7:3]};
        start_offset = {1'b0, start_bit[2:0]};
      end
      PSK8: begin
        case (start_bit)
          8'd186: begin
            start_word = 9'd15;
            start_offset = 4'd6;
          end
          8'd190: begin
            start_word = 9'd15;
            start_offset = 4'd10;
          end
          8'd124: begin
            start_word = 9'd10;
            start_offset = 4'd4;
          end
          8'd127: begin
            start_word = 9'd10;
            start_offset = 4'd7;
          end
          8'd93: begin
            start_word = 9'd7;
            start_offset = 4'd9;
          end
          default: begin
            start_word = 9'd7;
            start_offset = 4'd11;
          end
        endcase
      end
      default: begin
        start_word = {5'b00000, start_bit[7:4]};
        start_offset = start_bit[3:0];
      end
    endcase
  end

  // Hold a-priori reads until go
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (go) begin
      released <= 1'b1;
    end else if (start) begin
      released <= 1'b0;
    end
  end

  // Issue the a-priori read of the oldest couple two cycles after its symbols, so that
  // its channel metrics wait in the demapper and the a-priori latency stays six cycles.
  assign credit = (reserved < 3'(DEPTH));
  assign issue = released && credit && ((lead == 2'd2) || ((lead == 2'd1) && !emit_before));
  assign ext_rd_en = issue && !first;
  assign ext_addr = pending_addr[0];

  // Run the symbol side ahead
  assign span_end = {1'b0, word_offset} + {3'b000, span};
  assign need_high = top && (span_end >= word_bits) && !high_done;
  assign high_read = running && need_high;
  assign emit = running && !need_high && ((lead != 2'd2) || issue);
  assign at_bottom = (perm_index[4:0] == 5'd0);
  assign final_couple = (emitted == couples - 10'd1);
  assign step_down = ({1'b0, word_offset} < {2'b00, stride});

  assign sym_rd_en = high_read || (emit && (top || borrow));
  assign sym_addr = high_read ? (word + 9'd1) : word;
  assign perm_advance = emit;
  assign new_addr = code2 ? perm_address : perm_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
      emit_before <= 1'b0;
    end else begin
      lead <= lead + 2'(emit) - 2'(issue);
      emit_before <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_addr[0] <= pending_addr[1];
    end
    if (emit && ((lead == 2'd0) || ((lead == 2'd1) && issue))) begin
      pending_addr[0] <= new_addr;
    end
    if (emit && (((lead == 2'd1) && !issue) || (lead == 2'd2))) begin
      pending_addr[1] <= new_addr;
    end
  end

  // Step to the next couple
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      emitted <= '0;
      top <= 1'b0;
      high_done <= 1'b0;
      borrow <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      emitted <= '0;
      top <= 1'b1;
      high_done <= 1'b0;
      borrow <= 1'b0;
    end else if (high_read) begin
      high_done <= 1'b1;
    end else if (emit) begin
      emitted <= emitted + 10'd1;
      if (final_couple) begin
        running <= 1'b0;
      end else if (at_bottom) begin
        top <= 1'b1;
        high_done <= 1'b0;
        borrow <= 1'b0;
      end else begin
        top <= 1'b0;
        borrow <= step_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word <= start_word;
      word_offset <= start_offset;
    end else if (emit && !final_couple) begin
      if (at_bottom) begin
        word <= divide_shift[8:0];
        word_offset <= divide_remainder;
      end else if (step_down) begin
        word <= word - 9'd1;
        word_offset <= 4'({1'b0, word_offset} + word_bits - {2'b00, stride});
      end else begin
        word_offset <= word_offset - {1'b0, stride};
      end
    end
  end

  // Locate the first symbol and bit
  always_comb begin
    case (symbol_bits)
      3'd2: begin
        slot = word_offset[2:1];
        position = {1'b0, word_offset[0]};
      end
      3'd3: begin
        slot = 2'(word_offset / 4'd3);
        position = 2'(word_offset % 4'd3);
      end
      default: begin
        slot = word_offset[3:2];
        position = word_offset[1:0];
      end
    endcase
  end

  // Divide the next window top in the background
  assign divide_load = start || (emit && at_bottom && !final_couple);
  assign top_limit = couples - 10'd1;
  assign top_next = {1'b0, perm_index} + 10'd95;

  always_ff @(posedge clk) begin
    if (start) begin
      top_couple <= (top_limit < 10'd63) ? top_limit : 10'd63;
    end else if (divide_load) begin
      top_couple <= (top_next < couples) ? top_next : top_limit;
    end
  end

  assign top_bit = 12'(top_couple) * 12'(stride) + 12'(offset);
  assign divide_trial = {divide_remainder, divide_shift[11]};
  assign divide_fits = (divide_trial >= word_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_prepare <= 1'b0;
      divide_count <= '0;
    end else begin
      divide_prepare <= divide_load;
      if (divide_load) begin
        divide_count <= 4'd13;
      end else if (divide_count != 4'd0) begin
        divide_count <= divide_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_prepare) begin
      divide_shift <= top_bit;
      divide_remainder <= '0;
    end else if (divide_count != 4'd0) begin
      divide_shift <= {divide_shift[10:0], divide_fits};
      divide_remainder <= divide_fits ? 4'(divide_trial - word_bits) : divide_trial[3:0];
    end
  end

  // Align tokens with read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_delay <= '0;
      token_delay <= '0;
      join_delay <= '0;
    end else begin
      arrive_delay <= {arrive_delay[1:0], sym_rd_en};
      token_delay <= {token_delay[1:0], emit};
      join_delay <= {join_delay[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= slot;
    slot_delay[1] <= slot_delay[0];
    slot_delay[2] <= slot_delay[1];
    position_delay[0] <= position;
    position_delay[1] <= position_delay[0];
    position_delay[2] <= position_delay[1];
    even_delay <= {even_delay[1:0], !perm_index[0]};
  end

  assign arrive = arrive_delay[2];
  assign token = token_delay[2];
  assign token_slot = slot_delay[2];
  assign joining = join_delay[2];

  // Keep the last word and one symbol above
  assign next_low = arrive ? sym_rdata : low_word;
  assign next_high = arrive ? low_word[15:0] : high_symbol;

  always_ff @(posedge clk) begin
    low_word <= next_low;
    high_symbol <= next_high;
  end

  // Select the second symbol
  always_comb begin
    case (token_slot)
      2'd0: following = next_low[31:16];
      2'd1: following = next_low[47:32];
      2'd2: following = next_low[63:48];
      default: following = next_high;
    endcase
  end

  // Hold two couples for their a-priori
  assign move = held_valid && (!ready_valid || joining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      held_valid <= token || (held_valid && !move);
      ready_valid <= move || (ready_valid && !joining);
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      held_symbol0 <= next_low[16 * token_slot +: 16];
      held_symbol1 <= following;
      held_position <= position_delay[2];
      held_even <= even_delay[2];
    end
    if (move) begin
      ready_position <= held_position;
      ready_even <= held_even;
    end
  end

  // Place the feedback of A and B
  assign feedback_on = !code2 && !first && (symbol_bits != 3'd2);
  assign feedback_a = feedback_on ? ext_rdata[27:24] : 4'd0;
  assign feedback_b = feedback_on ? ext_rdata[31:28] : 4'd0;

  always_comb begin
    feedback0 = '0;
    feedback1 = '0;
    feedback0[ready_position] = feedback_a;
    if (3'(ready_position) + 3'd1 < symbol_bits) begin
      feedback0[ready_position + 2'd1] = feedback_b;
    end else begin
      feedback1[0] = feedback_b;
    end
  end

  // Swap the a-priori at even code 2 steps
  always_comb begin
    if (first) begin
      apriori = '0;
    end else if (code2 && ready_even) begin
      apriori = {ext_rdata[23:16], ext_rdata[7:0], ext_rdata[15:8]};
    end else begin
      apriori = ext_rdata[23:0];
    end
  end

  tdec_demap u_demap0 (
    .clk        (clk),
    .modulation (modulation),
    .load       (move),
    .sym_i      (held_symbol0[7:0]),
    .sym_q      (held_symbol0[15:8]),
    .feedback   (feedback0),
    .llr        (llr0)
  );

  tdec_demap u_demap1 (
    .clk        (clk),
    .modulation (modulation),
    .load       (move),
    .sym_i      (held_symbol1[7:0]),
    .sym_q      (held_symbol1[15:8]),
    .feedback   (feedback1),
    .llr        (llr1)
  );

  // Carry the couple fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], joining};
    end
  end

  always_ff @(posedge clk) begin
    stage_position[0] <= ready_position;
    stage_position[1] <= stage_position[0];
    stage_even <= {stage_even[0], ready_even};
    stage_apriori[0] <= apriori;
    stage_apriori[1] <= stage_apriori[0];
  end

  // Pick each bit from either symbol
  for (genvar index = 0; index < 4; index++) begin : g_bit
    logic [2:0] place;
    logic [1:0] spill;

    assign place = 3'(stage_position[1]) + 3'(index);
    assign spill = 2'(place - symbol_bits);
    assign bit_llr[index] = (place < symbol_bits) ? llr0[place[1:0]] : llr1[spill];
  end

  // Assign fields, punctured parity at zero
  always_comb begin
    if (code2) begin
      lam_a = '0;
      lam_b = '0;
      lam_y = (rate == 2'd2 && stage_even[1]) ? 6'd0 : bit_llr[0];
      lam_w = (rate == 2'd0) ? bit_llr[1] : 6'd0;
    end else begin
      lam_a = bit_llr[0];
      lam_b = bit_llr[1];
      lam_y = (rate == 2'd2 && !stage_even[1]) ? 6'd0 : bit_llr[2];
      lam_w = (rate == 2'd0) ? bit_llr[3] : 6'd0;
    end
  end

  // Buffer couples toward the SISO
  assign push = stage_valid[1];
  assign in_valid = (count != 3'd0) && release_couples;
  assign pop = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= {lam_a, lam_b, lam_y, lam_w, stage_apriori[1]};
    end
  end

  // Read the oldest couple
  assign head = (read_pointer < 3'(DEPTH)) ? buffer[read_pointer] : buffer[0];
  assign in_lam_a = head[47:42];
  assign in_lam_b = head[41:36];
  assign in_lam_y = head[35:30];
  assign in_lam_w = head[29:24];
  assign in_la11 = head[23:16];
  assign in_la10 = head[15:8];
  assign in_la01 = head[7:0];

  // Report a drained stage
  assign idle = !running && (lead == 2'd0) && (reserved == count);

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Prepare a half-iteration only with the last one drained
  start_idle: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && start |-> idle);

  // Reach each window top with its position already divided
  divide_ready: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && (emit && at_bottom && !final_couple) |-> divide_count == 4'd0);

  // Find a free place for every couple that waits for its a-priori
  held_room: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && token |-> !held_valid || move);

  // Join every a-priori word with the symbols of its couple
  join_ready: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && joining |-> ready_valid);

  // Never overfill the couple buffer
  buffer_room: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && push |-> (count < 3'(DEPTH)) || pop);

endmodule
