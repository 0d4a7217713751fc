// Small stitched netlist for the scan shift tests

module scan_chip (core_clk, ring_clk, core_rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire low;
  wire gated_clock;
  wire core_0;
  wire core_1;
  wire core_2;
  wire sum;
  wire ring_0;
  wire ring_1;
  wire high;
  wire spare_0;

  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(low), .SCE(test_mode), .GCLK(gated_clock));
  sg13g2_sdfrbpq_1 u_core_0 (.CLK(core_clk), .D(data_in), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(core_0));
  sg13g2_xor2_1 u_sum (.A(core_0), .B(data_in), .X(sum));
  sg13g2_sdfrbpq_1 u_core_1 (.CLK(gated_clock), .D(sum), .SCD(core_0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(core_1));
  sg13g2_sdfrbpq_1 u_core_2 (.CLK(gated_clock), .D(core_1), .SCD(core_1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(core_2));
  sg13g2_tiehi spare_c00_tie1 (.L_HI(high));
  sg13g2_sdfrbpq_1 spare_c00_dff0 (.CLK(core_clk), .D(low), .SCD(core_2), .SCE(scan_en), .RESET_B(high), .Q(spare_0));
  sg13g2_buf_1 u_scan_out_0 (.A(spare_0), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 u_ring_0 (.CLK(ring_clk), .D(core_2), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(ring_0));
  sg13g2_sdfrbpq_1 u_ring_1 (.CLK(ring_clk), .D(ring_0), .SCD(ring_0), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(ring_1));
  assign scan_out[1] = ring_1;
  assign data_out = ring_1;
endmodule
