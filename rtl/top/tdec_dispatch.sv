// Burst dispatch to the engines

module tdec_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dispatch_hold,

  input  logic [1:0]  store_full,
  input  logic        store_next,
  input  logic [61:0] store_header0,
  input  logic [61:0] store_header1,
  input  logic [9:0]  store_words0,
  input  logic [9:0]  store_words1,
  output logic        store_take,
  output logic        store_release,
  output logic        store_release_half,
  output logic [1:0]  store_rd_en,
  output logic [8:0]  store_rd_addr,
  input  logic [63:0] store_rdata0,
  input  logic [63:0] store_rdata1,

  input  logic [3:0]  disp_ready,
  output logic [3:0]  disp_valid,
  output logic        disp_last,
  output logic [63:0] disp_data,
  output logic [3:0]  engine_ready
);

  localparam int READ_LATENCY = 3;

  logic [3:0] sent;
  logic [3:0] eligible;
  logic [1:0] pick;
  logic       issuing;
  logic       issue_half;
  logic [1:0] issue_engine;
  logic [9:0] issue_item;
  logic [9:0] issue_words;
  logic       issue_last;
  logic       tag_valid [READ_LATENCY];
  logic       tag_header [READ_LATENCY];
  logic       tag_last [READ_LATENCY];
  logic       tag_half [READ_LATENCY];
  logic [1:0] tag_engine [READ_LATENCY];
  logic       out_valid;
  logic       out_half;

  // Register the engine readies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_ready <= 4'b0000;
    end else begin
      engine_ready <= disp_ready;
    end
  end

  // Pick the idle engine with the lowest index
  assign eligible = engine_ready & ~sent;

  always_comb begin
    pick = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (eligible[e]) begin
        pick = 2'(e);
      end
    end
  end

  assign store_take = !issuing && !dispatch_hold && store_full[store_next] && eligible != 4'b0000;

  // Send nothing more to an engine until it has dropped its ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (store_take && pick == 2'(e)) begin
          sent[e] <= 1'b1;
        end else if (!engine_ready[e]) begin
          sent[e] <= 1'b0;
        end
      end
    end
  end

  // Issue the header, then one store read a word
  assign issue_last = issue_item == issue_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_half <= 1'b0;
      issue_engine <= 2'd0;
      issue_item <= 10'd0;
      issue_words <= 10'd0;
    end else if (store_take) begin
      issuing <= 1'b1;
      issue_half <= store_next;
      issue_engine <= pick;
      issue_item <= 10'd0;
      issue_words <= store_next ? store_words1 : store_words0;
    end else if (issuing) begin
      issue_item <= issue_item + 10'd1;
      if (issue_last) begin
        issuing <= 1'b0;
      end
    end
  end

  assign store_rd_en[0] = issuing && issue_item != 10'd0 && !issue_half;
  assign store_rd_en[1] = issuing && issue_item != 10'd0 && issue_half;
  assign store_rd_addr = 9'(issue_item - 10'd1);

  // Follow each word through the store read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < READ_LATENCY; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issuing;
      for (int s = 1; s < READ_LATENCY; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_header[0] <= issue_item == 10'd0;
    tag_last[0] <= issue_last;
    tag_half[0] <= issue_half;
    tag_engine[0] <= issue_engine;
    for (int s = 1; s < READ_LATENCY; s++) begin
      tag_header[s] <= tag_header[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_half[s] <= tag_half[s-1];
      tag_engine[s] <= tag_engine[s-1];
    end
  end

  assign out_valid = tag_valid[READ_LATENCY-1];
  assign out_half = tag_half[READ_LATENCY-1];

  // Free the half once its last word has been read
  assign store_release = out_valid && tag_last[READ_LATENCY-1];
  assign store_release_half = out_half;

  // Drive the shared engine bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 4'b0000;
      disp_last <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        disp_valid[e] <= out_valid && tag_engine[READ_LATENCY-1] == 2'(e);
      end
      disp_last <= out_valid && tag_last[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_header[READ_LATENCY-1]) begin
      disp_data <= {2'b00, out_half ? store_header1 : store_header0};
    end else begin
      disp_data <= out_half ? store_rdata1 : store_rdata0;
    end
  end

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Check that no engine gets a second burst before dropping its ready
  one_burst: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && store_take |-> !sent[pick]);

endmodule
