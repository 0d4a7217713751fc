// Result merge and payload stream

module tdec_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_last,
  input  logic [3:0]   res_status,
  input  logic [127:0] res_data,
  output logic [3:0]   res_ready,

  output logic         pay_tvalid,
  output logic [31:0]  pay_tdata,
  output logic [3:0]   pay_tkeep,
  output logic         pay_tlast,
  output logic         pay_tuser,
  input  logic         pay_tready,

  output logic         burst_out_event,
  output logic         crc_fail_event
);

  localparam int DEPTH = 8;

  // engine inputs
  logic [3:0]   in_valid;
  logic [3:0]   in_last;
  logic [3:0]   in_status;
  logic [127:0] in_data;
  logic [3:0]   ready_d1;
  logic [3:0]   ready_d2;
  logic [3:0]   ready_d3;
  logic [3:0]   word;
  logic [3:0]   riser;

  // finishing order
  logic [1:0]   queue [4];
  logic [1:0]   queue_next [4];
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [3:0]   queued;
  logic [3:0]   queued_next;
  logic         pop;
  logic [3:0]   total;
  logic         space;

  // selected word, then the word being checked
  logic         sel_valid;
  logic         sel_status;
  logic         sel_last;
  logic [31:0]  sel_data;
  logic [1:0]   sel_engine;
  logic         check_valid;
  logic         check_status;
  logic         check_last;
  logic [31:0]  check_data;
  logic [1:0]   check_engine;
  logic         zero16;
  logic         zero32;
  logic         pass;
  logic [31:0]  status_beat;
  logic [2:0]   last_keep;

  // held word
  logic         hold_valid;
  logic         hold_status;
  logic [31:0]  hold_data;
  logic         push;
  logic [35:0]  push_entry;

  // buffer and output
  logic [35:0]  fifo [DEPTH];
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   fifo_count;
  logic         fifo_pop;
  logic [35:0]  head;
  logic         skid_valid;
  logic [35:0]  skid;
  logic         load;

  // Register the engine outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= res_last;
    in_status <= res_status;
    in_data <= res_data;
  end

  // Keep each ready for the ready latency plus the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_d1 <= 4'b0000;
      ready_d2 <= 4'b0000;
      ready_d3 <= 4'b0000;
    end else begin
      ready_d1 <= res_ready;
      ready_d2 <= ready_d1;
      ready_d3 <= ready_d2;
    end
  end

  assign word = in_valid & ready_d3;
  assign riser = in_valid & ~queued;

  // Queue finished engines, lower index first within a cycle
  assign pop = check_valid && check_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_next[i] = queue[i];
    end
    queue_count_next = queue_count;
    queued_next = queued;
    if (pop) begin
      queued_next[queue[0]] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        queue_next[i] = queue[i+1];
      end
      queue_next[3] = 2'd0;
      queue_count_next = queue_count - 3'd1;
    end
    for (int e = 0; e < 4; e++) begin
      if (riser[e]) begin
        queue_next[queue_count_next[1:0]] = 2'(e);
        queue_count_next = queue_count_next + 3'd1;
        queued_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= 2'd0;
      end
      queue_count <= 3'd0;
      queued <= 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= queue_next[i];
      end
      queue_count <= queue_count_next;
      queued <= queued_next;
    end
  end

  // Grant the oldest engine while every word in flight still has room
  // A word reaches the input register up to four cycles after its ready, so the last three readies count as
  // words on the way. The held word needs no buffer entry of its own, which allows a total equal to DEPTH.
  assign total = fifo_count
               + 4'(hold_valid)
               + 4'(check_valid)
               + 4'(sel_valid)
               + 4'(word != 4'b0000)
               + 4'(res_ready != 4'b0000)
               + 4'(ready_d1 != 4'b0000)
               + 4'(ready_d2 != 4'b0000);
  assign space = total <= 4'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++) begin
        res_ready[e] <= space && queue_count_next != 3'd0 && queue_next[0] == 2'(e);
      end
    end
  end

  // Select the granted engine's word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= word != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    sel_status <= |(word & in_status);
    sel_last <= |(word & in_last);
    sel_engine <= queue[0];
    for (int e = 0; e < 4; e++) begin
      if (word[e]) begin
        sel_data <= in_data[32*e +: 32];
      end
    end
  end

  // Check the payload CRC one stage later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_status <= sel_status;
    check_last <= sel_last;
    check_data <= sel_data;
    check_engine <= sel_engine;
  end

  tdec_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (pop),
    .valid  (sel_valid && !sel_status),
    .data   (sel_data),
    .zero16 (zero16),
    .zero32 (zero32)
  );

  always_comb begin
    case (check_data[23:22])
      2'd0: pass = 1'b1;
      2'd1: pass = zero16;
      2'd2: pass = zero32;
      default: pass = 1'b0;
    endcase
  end

  assign status_beat = {4'd0, 1'b0, check_engine, pass, check_data[23:0]};

  // Mark bytes 1 to 3 of the last payload word from N
  always_comb begin
    case (check_data[3:2])
      2'd0: last_keep = 3'b111;
      2'd1: last_keep = 3'b000;
      2'd2: last_keep = 3'b001;
      default: last_keep = 3'b011;
    endcase
  end

  // Hold one word back until the next shows whether it was the last payload word
  // Entries keep pay_tkeep[3:1] only, because byte 0 of a beat is always valid.
  assign push = hold_valid && (check_valid || (hold_status && fifo_count != 4'(DEPTH)));

  always_comb begin
    if (hold_status) begin
      push_entry = {1'b1, 3'b111, hold_data};
    end else if (check_valid && check_status) begin
      push_entry = {1'b0, last_keep, hold_data};
    end else begin
      push_entry = {1'b0, 3'b111, hold_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_status <= 1'b0;
    end else if (check_valid) begin
      hold_valid <= 1'b1;
      hold_status <= check_status;
    end else if (push) begin
      hold_valid <= 1'b0;
      hold_status <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      hold_data <= check_status ? status_beat : check_data;
    end
  end

  // Count merged bursts and failed checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_out_event <= 1'b0;
      crc_fail_event <= 1'b0;
    end else begin
      burst_out_event <= pop;
      crc_fail_event <= pop && !pass;
    end
  end

  // Buffer the stream
  assign fifo_pop = !skid_valid && fifo_count != 4'd0;
  assign head = fifo[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= push_entry;
    end
  end

  // Drive the stream, with a skid entry behind the output register
  // pay_tready loads the output register in the same cycle, as the stream protocol needs.
  assign load = !pay_tvalid || pay_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_tvalid <= 1'b0;
      pay_tkeep <= 4'b0000;
      pay_tlast <= 1'b0;
      pay_tuser <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        pay_tvalid <= 1'b1;
        pay_tkeep <= {skid[34:32], 1'b1};
        pay_tlast <= skid[35];
        pay_tuser <= skid[35];
      end else if (fifo_pop) begin
        pay_tvalid <= 1'b1;
        pay_tkeep <= {head[34:32], 1'b1};
        pay_tlast <= head[35];
        pay_tuser <= head[35];
      end else begin
        pay_tvalid <= 1'b0;
      end
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (skid_valid || fifo_pop)) begin
      pay_tdata <= skid_valid ? skid[31:0] : head[31:0];
    end else if (!load && fifo_pop) begin
      skid <= head;
    end
  end

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Check the buffer never overflows
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && push |-> (fifo_count != 4'(DEPTH) || fifo_pop));
  status_last: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> (word & in_status) == (word & in_last));
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> $onehot0(res_ready));

endmodule
