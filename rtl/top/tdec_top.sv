// Turbo decoder top level

module tdec_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        sym_valid,
  input  logic        sym_last,
  input  logic [31:0] sym_data,
  output logic        sym_ready,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,

  output logic        pay_tvalid,
  output logic        pay_tlast,
  output logic        pay_tuser,
  output logic [31:0] pay_tdata,
  output logic [3:0]  pay_tkeep,
  input  logic        pay_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  logic         core_rst_sync_n;
  logic         ring_rst_sync_n;

  // registers
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_known;
  logic [3:0]   wave_index;
  logic [53:0]  wave_entry;
  logic         input_hold;
  logic         dispatch_hold;
  logic         burst_in_event;
  logic         burst_out_event;
  logic         crc_fail_event;
  logic         discard_event;
  logic [3:0]   half_state;
  logic [3:0]   engine_ready;

  // burst store
  logic [1:0]   store_full;
  logic         store_next;
  logic [61:0]  store_header0;
  logic [61:0]  store_header1;
  logic [9:0]   store_words0;
  logic [9:0]   store_words1;
  logic         store_take;
  logic         store_release;
  logic         store_release_half;
  logic [1:0]   store_rd_en;
  logic [8:0]   store_rd_addr;
  logic [63:0]  store_rdata0;
  logic [63:0]  store_rdata1;

  // engines
  logic [3:0]   disp_valid;
  logic         disp_last;
  logic [63:0]  disp_data;
  logic [3:0]   disp_ready;
  logic [3:0]   res_valid;
  logic [3:0]   res_last;
  logic [3:0]   res_status;
  logic [127:0] res_data;
  logic [3:0]   res_ready;
  logic [7:0]   ring_data [5];
  logic         ring_valid [5];

  // scan pin stages
  logic [15:0]  scan_head;
  logic [15:0]  scan_tail;
  logic [19:0]  engine_scan_out;

  // Synchronize the reset releases
  tdec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tdec_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Input, normalization and burst store
  tdec_in u_in (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sym_valid          (sym_valid),
    .sym_last           (sym_last),
    .sym_data           (sym_data),
    .sym_ready          (sym_ready),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .input_hold         (input_hold),
    .wave_index         (wave_index),
    .wave_entry         (wave_entry),
    .store_full         (store_full),
    .store_next         (store_next),
    .store_header0      (store_header0),
    .store_header1      (store_header1),
    .store_words0       (store_words0),
    .store_words1       (store_words1),
    .store_take         (store_take),
    .store_release      (store_release),
    .store_release_half (store_release_half),
    .store_rd_en        (store_rd_en),
    .store_rd_addr      (store_rd_addr),
    .store_rdata0       (store_rdata0),
    .store_rdata1       (store_rdata1),
    .half_state         (half_state),
    .burst_in_event     (burst_in_event),
    .discard_event      (discard_event)
  );

  // Dispatch
  tdec_dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .dispatch_hold      (dispatch_hold),
    .store_full         (store_full),
    .store_next         (store_next),
    .store_header0      (store_header0),
    .store_header1      (store_header1),
    .store_words0       (store_words0),
    .store_words1       (store_words1),
    .store_take         (store_take),
    .store_release      (store_release),
    .store_release_half (store_release_half),
    .store_rd_en        (store_rd_en),
    .store_rd_addr      (store_rd_addr),
    .store_rdata0       (store_rdata0),
    .store_rdata1       (store_rdata1),
    .disp_ready         (disp_ready),
    .disp_valid         (disp_valid),
    .disp_last          (disp_last),
    .disp_data          (disp_data),
    .engine_ready       (engine_ready)
  );

  // Merge and payload stream
  tdec_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_status      (res_status),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .pay_tvalid      (pay_tvalid),
    .pay_tdata       (pay_tdata),
    .pay_tkeep       (pay_tkeep),
    .pay_tlast       (pay_tlast),
    .pay_tuser       (pay_tuser),
    .pay_tready      (pay_tready),
    .burst_out_event (burst_out_event),
    .crc_fail_event  (crc_fail_event)
  );

  // Registers on the ring
  tdec_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_known      (reg_known)
  );

  tdec_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_known       (reg_known),
    .wave_index      (wave_index),
    .wave_entry      (wave_entry),
    .input_hold      (input_hold),
    .dispatch_hold   (dispatch_hold),
    .burst_in_event  (burst_in_event),
    .burst_out_event (burst_out_event),
    .crc_fail_event  (crc_fail_event),
    .discard_event   (discard_event),
    .half_state      (half_state),
    .engine_ready    (engine_ready)
  );

  // Engines
  tdec_engine u_engine0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .disp_valid     (disp_valid[0]),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready[0]),
    .res_valid      (res_valid[0]),
    .res_last       (res_last[0]),
    .res_status     (res_status[0]),
    .res_data       (res_data[31:0]),
    .res_ready      (res_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[4], scan_head[3:0]}),
    .scan_out       (engine_scan_out[4:0])
  );

  tdec_engine u_engine1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .disp_valid     (disp_valid[1]),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready[1]),
    .res_valid      (res_valid[1]),
    .res_last       (res_last[1]),
    .res_status     (res_status[1]),
    .res_data       (res_data[63:32]),
    .res_ready      (res_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[9], scan_head[7:4]}),
    .scan_out       (engine_scan_out[9:5])
  );

  tdec_engine u_engine2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .disp_valid     (disp_valid[2]),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready[2]),
    .res_valid      (res_valid[2]),
    .res_last       (res_last[2]),
    .res_status     (res_status[2]),
    .res_data       (res_data[95:64]),
    .res_ready      (res_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[14], scan_head[11:8]}),
    .scan_out       (engine_scan_out[14:10])
  );

  tdec_engine u_engine3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .disp_valid     (disp_valid[3]),
    .disp_last      (disp_last),
    .disp_data      (disp_data),
    .disp_ready     (disp_ready[3]),
    .res_valid      (res_valid[3]),
    .res_last       (res_last[3]),
    .res_status     (res_status[3]),
    .res_data       (res_data[127:96]),
    .res_ready      (res_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[19], scan_head[15:12]}),
    .scan_out       (engine_scan_out[19:15])
  );

  // Register the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[4];
  end

  // Stage the core_clk chains through the engines at the notch pins
  // Each of these chains takes one flop after its scan_in pin and one before its scan_out pin, so
  // that the pin paths stay short in func at 7.143 ns. The ring_clk chains pass through unstaged.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      scan_head <= '0;
      scan_tail <= '0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        scan_head[4 * engine +: 4] <= scan_in[5 * engine +: 4];
        scan_tail[4 * engine +: 4] <= engine_scan_out[5 * engine +: 4];
      end
    end
  end

  assign scan_out[19:0] = {
    engine_scan_out[19], scan_tail[15:12],
    engine_scan_out[14], scan_tail[11:8],
    engine_scan_out[9],  scan_tail[7:4],
    engine_scan_out[4],  scan_tail[3:0]
  };

  // Leave the top chains to the layout flow
  assign scan_out[22:20] = 3'b000;

endmodule
