// 64x64 single-port SRAM wrapper

module tdec_sram_64x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rd_en,
  input  logic wr_en,
  input  logic [5:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic men_q;
  logic wen_q;
  logic [5:0] addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;
  logic macro_men;

  // Register every macro input at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      men_q <= rd_en | wr_en;
      wen_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // Hold the macro off while scan shifts through the input registers
  assign macro_men = men_q & ~scan_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen_q),
    .A_REN       (~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture read data at the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // Each check needs the reset released on the edge before, so that none judges
  // the random start that the registers keep until the reset's first clock edge

  // One access a cycle on the single port
  single_access: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> !(rd_en && wr_en));

endmodule
