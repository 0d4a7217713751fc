// Register ring node

module tdec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_known
);

  localparam logic [7:0] RESPONSE_PENDING = 8'h00;
  localparam logic [7:0] RESPONSE_DONE = 8'h01;
  localparam logic [7:0] RESPONSE_REFUSED = 8'h02;
  localparam logic [7:0] RESPONSE_UNKNOWN = 8'h03;

  typedef enum logic [1:0] {
    RECEIVE,
    DECIDE,
    REQUEST,
    FORWARD
  } node_state_t;

  // ring side
  node_state_t state;
  logic [7:0] in_data;
  logic in_valid;
  logic sampled;
  logic armed;
  logic [2:0] byte_count;
  logic take;
  logic frame_end;
  logic [7:0] frame_head;
  logic [7:0] frame_addr;
  logic [31:0] frame_data;
  logic [7:0] frame_response;
  logic pending;
  logic addressed;
  logic request;
  logic ack_ring;
  logic core_ready_ring;
  logic start_request;
  logic answer_taken;
  logic withdrawn;
  logic [1:0] request_age;
  logic [7:0] out_byte;

  // core side
  logic request_core;
  logic ring_up_core;
  logic ack;
  logic core_ready;
  logic serve;
  logic [31:0] answer_data;
  logic answer_known;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Mark the first cycle whose input copy was sampled after the reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      sampled <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      sampled <= 1'b1;
    end
  end

  // Arm on a sampled idle cycle, disarm at the end of each frame
  assign take = (state == RECEIVE) && armed && in_valid;
  assign frame_end = take && (byte_count == 3'd6);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (state == RECEIVE && sampled && !in_valid) begin
      armed <= 1'b1;
    end else if (frame_end) begin
      armed <= 1'b0;
    end
  end

  // Count bytes in and out
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 3'd0;
    end else if (state == RECEIVE) begin
      if (frame_end || !in_valid) begin
        byte_count <= 3'd0;
      end else if (take) begin
        byte_count <= byte_count + 3'd1;
      end
    end else if (state == FORWARD) begin
      if (byte_count == 3'd6) begin
        byte_count <= 3'd0;
      end else begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // Decode the stored frame
  assign pending = frame_response == RESPONSE_PENDING;
  assign addressed = pending && frame_head[3:0] == 4'd0;
  assign start_request = state == DECIDE && addressed && core_ready_ring && !ack_ring;
  assign answer_taken = state == REQUEST && ack_ring;
  assign withdrawn = state == REQUEST && request_age == 2'd3 && !ack_ring && !core_ready_ring;

  // Step the ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= RECEIVE;
    end else begin
      case (state)
        RECEIVE: begin
          if (frame_end) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!addressed || !core_ready_ring) begin
            state <= FORWARD;
          end else if (start_request) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (answer_taken || withdrawn) begin
            state <= FORWARD;
          end
        end
        default: begin
          if (byte_count == 3'd6) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Hold the request until the core answers or withdraws its ready
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (answer_taken || withdrawn) begin
      request <= 1'b0;
    end
  end

  // Age the request before trusting a low ready
  // Ready samples taken up to one cycle after the request rose can show a core reset that ended before
  // the core side saw the request, and that request is still served. The third sample is taken 80 ns
  // after the rise, well after the core side has seen it (four core cycles), so a low there is final.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_age <= 2'd0;
    end else if (state != REQUEST) begin
      request_age <= 2'd0;
    end else if (request_age != 2'd3) begin
      request_age <= request_age + 2'd1;
    end
  end

  // Store the frame, then update hops, data and response
  always_ff @(posedge ring_clk) begin
    if (take && byte_count == 3'd0) begin
      frame_head <= in_data;
    end else if (state == DECIDE && pending && frame_head[3:0] != 4'd0) begin
      frame_head[3:0] <= frame_head[3:0] - 4'd1;
    end

    if (take && byte_count == 3'd1) begin
      frame_addr <= in_data;
    end

    if (take && byte_count == 3'd2) begin
      frame_data[7:0] <= in_data;
    end else if (answer_taken && !frame_head[7] && answer_known) begin
      frame_data[7:0] <= answer_data[7:0];
    end

    if (take && byte_count == 3'd3) begin
      frame_data[15:8] <= in_data;
    end else if (answer_taken && !frame_head[7] && answer_known) begin
      frame_data[15:8] <= answer_data[15:8];
    end

    if (take && byte_count == 3'd4) begin
      frame_data[23:16] <= in_data;
    end else if (answer_taken && !frame_head[7] && answer_known) begin
      frame_data[23:16] <= answer_data[23:16];
    end

    if (take && byte_count == 3'd5) begin
      frame_data[31:24] <= in_data;
    end else if (answer_taken && !frame_head[7] && answer_known) begin
      frame_data[31:24] <= answer_data[31:24];
    end

    if (frame_end) begin
      frame_response <= in_data;
    end else if (state == DECIDE && addressed && !core_ready_ring) begin
      frame_response <= RESPONSE_REFUSED;
    end else if (withdrawn) begin
      frame_response <= RESPONSE_REFUSED;
    end else if (answer_taken) begin
      frame_response <= answer_known ? RESPONSE_DONE : RESPONSE_UNKNOWN;
    end
  end

  // Send the frame on
  always_comb begin
    case (byte_count)
      3'd0: out_byte = frame_head;
      3'd1: out_byte = frame_addr;
      3'd2: out_byte = frame_data[7:0];
      3'd3: out_byte = frame_data[15:8];
      3'd4: out_byte = frame_data[23:16];
      3'd5: out_byte = frame_data[31:24];
      default: out_byte = frame_response;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= state == FORWARD;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // Bring the core half into the ring domain
  // No request can start within two cycles of a ring reset, because a whole frame must arrive first, so the
  // reset value of the acknowledge copy is never used.
  tdec_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  tdec_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  // Bring the ring half and the ring reset into the core domain
  tdec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  tdec_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_up_core)
  );

  // Serve one access per request
  assign serve = request_core && !ack && !reg_valid && core_ready && ring_up_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_valid <= serve;
      ack <= reg_valid || (ack && request_core && ring_up_core);
    end
  end

  // Drop ready in either reset, rearm only on an idle handshake
  // A request still raised from before a core reset is never served; the ring side sees ready low and refuses it.
  // The ring reset copy resets low and fills as fast as the request copy, so a low request seen here was sampled
  // after the core reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ring_up_core && (core_ready || (!request_core && !ack && !reg_valid));
    end
  end

  // Capture the held frame and the answer
  always_ff @(posedge core_clk) begin
    if (serve) begin
      reg_write <= frame_head[7];
      reg_addr <= frame_addr;
      reg_wdata <= frame_data;
    end
    if (reg_valid) begin
      answer_data <= reg_rdata;
      answer_known <= reg_known;
    end
  end

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // Check the handshake
  single_access: assert property (@(posedge core_clk) disable iff (!core_rst_n) $past(core_rst_n) && reg_valid |=> !reg_valid);

endmodule
