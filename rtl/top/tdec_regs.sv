// Top registers and waveform table

module tdec_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_known,

  input  logic [3:0]  wave_index,
  output logic [53:0] wave_entry,

  output logic        input_hold,
  output logic        dispatch_hold,

  input  logic        burst_in_event,
  input  logic        burst_out_event,
  input  logic        crc_fail_event,
  input  logic        discard_event,
  input  logic [3:0]  half_state,
  input  logic [3:0]  engine_ready
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BURSTS_IN = 8'h04;
  localparam logic [7:0] ADDR_BURSTS_OUT = 8'h05;
  localparam logic [7:0] ADDR_CRC_FAILURES = 8'h06;
  localparam logic [7:0] ADDR_DISCARDED = 8'h07;
  localparam logic [7:0] ADDR_WAVE_SEL = 8'h08;
  localparam logic [7:0] ADDR_WAVE_LO = 8'h09;
  localparam logic [7:0] ADDR_WAVE_HI = 8'h0A;
  localparam logic [7:0] ADDR_COMMIT = 8'h0B;
  localparam logic [7:0] ADDR_LIVE_LO = 8'h0C;
  localparam logic [7:0] ADDR_LIVE_HI = 8'h0D;
  localparam logic [31:0] ID_VALUE = 32'h7DEC_0102;

  logic [31:0] bursts_in;
  logic [31:0] bursts_out;
  logic [31:0] crc_failures;
  logic [31:0] discarded;
  logic [3:0]  wave_sel;
  logic [25:0] wave_lo;
  logic [27:0] wave_hi;
  logic [53:0] table_entry [16];
  logic [53:0] live_entry;
  logic        write_strobe;
  logic        clear_on_read;
  logic        clear_crc_failures;
  logic        clear_discarded;

  assign write_strobe = reg_valid && reg_write;

  // Write control and shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_hold <= 1'b0;
      dispatch_hold <= 1'b0;
      clear_on_read <= 1'b0;
      wave_sel <= 4'd0;
      wave_lo <= 26'd0;
      wave_hi <= 28'd0;
    end else if (write_strobe) begin
      case (reg_addr)
        ADDR_CONTROL: begin
          input_hold <= reg_wdata[0];
          dispatch_hold <= reg_wdata[1];
          clear_on_read <= reg_wdata[2];
        end
        ADDR_WAVE_SEL: wave_sel <= reg_wdata[3:0];
        ADDR_WAVE_LO: wave_lo <= reg_wdata[25:0];
        ADDR_WAVE_HI: wave_hi <= reg_wdata[27:0];
        default: begin
        end
      endcase
    end
  end

  // Commit the shadow as one whole entry
  // A descriptor looked up in the same cycle still gets the old entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        table_entry[i] <= 54'd0;
      end
    end else if (write_strobe && reg_addr == ADDR_COMMIT) begin
      table_entry[wave_sel] <= {wave_hi, wave_lo};
    end
  end

  assign wave_entry = table_entry[wave_index];
  assign live_entry = table_entry[wave_sel];

  // Count events, a write clears
  // An event in the cycle of the clearing write is kept, so the counter then reads 1.
  // With clear_on_read set, a read of an error count clears it in the same way, after the answer has
  // taken the old value.
  // The error counts stop at their maximum; the burst counts wrap, since rates are read as differences.
  logic crc_failures_full;
  logic discarded_full;

  assign crc_failures_full = &crc_failures;
  assign discarded_full = &discarded;
  assign clear_crc_failures = reg_valid && reg_addr == ADDR_CRC_FAILURES && (reg_write || clear_on_read);
  assign clear_discarded = reg_valid && reg_addr == ADDR_DISCARDED && (reg_write || clear_on_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_in <= 32'd0;
      bursts_out <= 32'd0;
      crc_failures <= 32'd0;
      discarded <= 32'd0;
    end else begin
      if (write_strobe && reg_addr == ADDR_BURSTS_IN) begin
        bursts_in <= 32'(burst_in_event);
      end else if (burst_in_event) begin
        bursts_in <= bursts_in + 32'd1;
      end
      if (write_strobe && reg_addr == ADDR_BURSTS_OUT) begin
        bursts_out <= 32'(burst_out_event);
      end else if (burst_out_event) begin
        bursts_out <= bursts_out + 32'd1;
      end
      if (clear_crc_failures) begin
        crc_failures <= 32'(crc_fail_event);
      end else if (crc_fail_event && !crc_failures_full) begin
        crc_failures <= crc_failures + 32'd1;
      end
      if (clear_discarded) begin
        discarded <= 32'(discard_event);
      end else if (discard_event && !discarded_full) begin
        discarded <= discarded + 32'd1;
      end
    end
  end

  // Answer reads
  always_comb begin
    reg_known = 1'b1;
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_CONTROL: reg_rdata = {29'd0, clear_on_read, dispatch_hold, input_hold};
      ADDR_STATUS: reg_rdata = {24'd0, engine_ready, half_state};
      ADDR_BURSTS_IN: reg_rdata = bursts_in;
      ADDR_BURSTS_OUT: reg_rdata = bursts_out;
      ADDR_CRC_FAILURES: reg_rdata = crc_failures;
      ADDR_DISCARDED: reg_rdata = discarded;
      ADDR_WAVE_SEL: reg_rdata = {28'd0, wave_sel};
      ADDR_WAVE_LO: reg_rdata = {6'd0, wave_lo};
      ADDR_WAVE_HI: reg_rdata = {4'd0, wave_hi};
      ADDR_COMMIT: reg_rdata = 32'd0;
      ADDR_LIVE_LO: reg_rdata = {6'd0, live_entry[25:0]};
      ADDR_LIVE_HI: reg_rdata = {4'd0, live_entry[53:26]};
      default: reg_known = 1'b0;
    endcase
  end

endmodule
