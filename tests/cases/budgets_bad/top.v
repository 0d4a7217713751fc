// Small top with four engines on one data path and one scan chain

module tdec_top (core_clk, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input data_in;
  output data_out;
  input scan_in;
  output scan_out;
  wire clock_1;
  wire top_clock;
  wire high;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire scan_link1;
  wire scan_link2;
  wire scan_link3;

  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_buf_4 u_clock_0 (.A(core_clk), .X(clock_1));
  sg13g2_buf_4 u_clock_1 (.A(clock_1), .X(top_clock));
  sg13g2_dfrbpq_1 u_launch (.CLK(top_clock), .D(data_in), .RESET_B(high), .Q(link0));
  tdec_engine u_engine0 (.core_clk(core_clk), .disp_valid(link0), .res_valid(link1), .scan_in(scan_in), .scan_out(scan_link1));
  tdec_engine u_engine1 (.core_clk(core_clk), .disp_valid(link1), .res_valid(link2), .scan_in(scan_link1), .scan_out(scan_link2));
  tdec_engine u_engine2 (.core_clk(core_clk), .disp_valid(link2), .res_valid(link3), .scan_in(scan_link2), .scan_out(scan_link3));
  tdec_engine u_engine3 (.core_clk(core_clk), .disp_valid(link3), .res_valid(link4), .scan_in(scan_link3), .scan_out(scan_out));
  sg13g2_dfrbpq_1 u_capture (.CLK(top_clock), .D(link4), .RESET_B(high), .Q(data_out));
endmodule
