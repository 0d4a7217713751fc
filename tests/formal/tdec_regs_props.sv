// Counter and ID properties of the top registers

module tdec_regs_props (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_valid,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [3:0]  wave_index,
  input logic        burst_in_event,
  input logic        burst_out_event,
  input logic        crc_fail_event,
  input logic        discard_event,
  input logic [3:0]  half_state,
  input logic [3:0]  engine_ready
);

  localparam logic [31:0] ID_VALUE = 32'h7DEC_0102;
  localparam logic [31:0] MAXIMUM = 32'hFFFF_FFFF;

  // Counters in address order: BURSTS_IN, BURSTS_OUT, CRC_FAILURES, DISCARDED
  localparam logic [7:0] ADDRESS [4] = '{8'h04, 8'h05, 8'h06, 8'h07};
  localparam logic SATURATES [4] = '{1'b0, 1'b0, 1'b1, 1'b1};

  logic [31:0] reg_rdata;
  logic        reg_known;
  logic [53:0] wave_entry;
  logic        input_hold;
  logic        dispatch_hold;

  tdec_regs regs (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_known(reg_known),
    .wave_index(wave_index),
    .wave_entry(wave_entry),
    .input_hold(input_hold),
    .dispatch_hold(dispatch_hold),
    .burst_in_event(burst_in_event),
    .burst_out_event(burst_out_event),
    .crc_fail_event(crc_fail_event),
    .discard_event(discard_event),
    .half_state(half_state),
    .engine_ready(engine_ready)
  );

  logic [31:0] value [4];
  logic [3:0]  event_in;
  logic        read;
  logic        clear_on_read;

  assign value[0] = regs.bursts_in;
  assign value[1] = regs.bursts_out;
  assign value[2] = regs.crc_failures;
  assign value[3] = regs.discarded;
  assign event_in = {discard_event, crc_fail_event, burst_out_event, burst_in_event};
  assign read = reg_valid && !reg_write;
  assign clear_on_read = regs.clear_on_read;

  // Hold the previous cycle for the checks
  // The checker flops have no reset, since a core reset is one of the inputs under check.
  logic        started;
  logic        previous_reset;
  logic [31:0] previous_value [4];
  logic [3:0]  previous_event;
  logic [3:0]  previous_clear;
  logic [3:0]  previous_read;
  logic        previous_clear_on_read;
  logic        previous_control_write;
  logic        previous_control_bit;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_reset <= !rst_n;
    previous_event <= event_in;
    previous_clear_on_read <= clear_on_read;
    previous_control_write <= reg_valid && reg_write && reg_addr == 8'h01;
    previous_control_bit <= reg_wdata[2];
    for (int i = 0; i < 4; i++) begin
      previous_value[i] <= value[i];
      previous_clear[i] <= reg_valid && reg_write && reg_addr == ADDRESS[i];
      previous_read[i] <= read && reg_addr == ADDRESS[i];
    end
  end

  // Check each counter against its table
  // A read clears only an error count, and only while CONTROL[2] is 1. Reads that do not clear fall under
  // the rows without a write.
  for (genvar i = 0; i < 4; i++) begin : counter
    logic counting;
    logic clearing_read;
    logic kept;
    logic [31:0] counted;

    assign counting = started && rst_n && !previous_reset;
    assign clearing_read = previous_read[i] && previous_clear_on_read && SATURATES[i];
    assign kept = previous_clear[i] || clearing_read;

    // Count of one event without a clear
    assign counted = previous_value[i] != MAXIMUM ? previous_value[i] + 32'd1
                   : (SATURATES[i] ? MAXIMUM : 32'd0);

    always_ff @(posedge clk) begin
      if (counting && previous_event[i] && !kept && previous_value[i] != MAXIMUM) begin
        event_below_maximum: assert (value[i] == previous_value[i] + 32'd1);
      end
      if (counting && previous_event[i] && !kept && previous_value[i] == MAXIMUM) begin
        event_at_maximum: assert (value[i] == (SATURATES[i] ? MAXIMUM : 32'd0));
      end
      if (counting && !previous_event[i] && previous_clear[i]) begin
        write_alone: assert (value[i] == 32'd0);
      end
      if (counting && previous_event[i] && previous_clear[i]) begin
        write_and_event: assert (value[i] == 32'd1);
      end
      if (counting && !previous_event[i] && !kept) begin
        neither: assert (value[i] == previous_value[i]);
      end
      if (!rst_n || (started && previous_reset)) begin
        core_reset: assert (value[i] == 32'd0);
      end
      if (read && reg_addr == ADDRESS[i]) begin
        read_value: assert (reg_known && reg_rdata == value[i]);
      end

      // Reads with CONTROL[2] at 1, where BURSTS_IN and BURSTS_OUT count as if unread
      if (counting && previous_read[i] && previous_clear_on_read && !previous_event[i]
          && previous_value[i] != MAXIMUM) begin
        clearing_read_below_maximum: assert (value[i] == (SATURATES[i] ? 32'd0 : previous_value[i]));
      end
      if (counting && previous_read[i] && previous_clear_on_read && !previous_event[i]
          && previous_value[i] == MAXIMUM) begin
        clearing_read_at_maximum: assert (value[i] == (SATURATES[i] ? 32'd0 : MAXIMUM));
      end
      if (counting && previous_read[i] && previous_clear_on_read && previous_event[i]
          && previous_value[i] != MAXIMUM) begin
        clearing_read_and_event_below_maximum: assert (value[i] == (SATURATES[i] ? 32'd1 : counted));
      end
      if (counting && previous_read[i] && previous_clear_on_read && previous_event[i]
          && previous_value[i] == MAXIMUM) begin
        clearing_read_and_event_at_maximum: assert (value[i] == (SATURATES[i] ? 32'd1 : 32'd0));
      end

      // Reads with CONTROL[2] at 0
      if (counting && previous_read[i] && !previous_clear_on_read) begin
        plain_read: assert (value[i] == (previous_event[i] ? counted : previous_value[i]));
      end
    end
  end

  // Check CONTROL[2]
  always_ff @(posedge clk) begin
    if (!rst_n || (started && previous_reset)) begin
      control_reset: assert (!clear_on_read);
    end
    if (started && rst_n && !previous_reset && previous_control_write) begin
      control_write: assert (clear_on_read == previous_control_bit);
    end
    if (started && rst_n && !previous_reset && !previous_control_write) begin
      control_hold: assert (clear_on_read == previous_clear_on_read);
    end
    if (read && reg_addr == 8'h01) begin
      control_read: assert (reg_known && reg_rdata[31:2] == {29'd0, clear_on_read});
    end
  end

  // Check the identifier
  always_ff @(posedge clk) begin
    if (read && reg_addr == 8'h00) begin
      id_value: assert (reg_known && reg_rdata == ID_VALUE);
    end
  end

endmodule
