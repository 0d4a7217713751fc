// Small engine with one dispatch, one result and one scan port

module tdec_engine (core_clk, disp_valid, res_valid, scan_in, scan_out);
  input core_clk;
  input disp_valid;
  output res_valid;
  input scan_in;
  output scan_out;
  wire clock_1;
  wire engine_clock;
  wire stage;
  wire high;

  sg13g2_tiehi u_tie (.L_HI(high));
  sg13g2_buf_4 u_clock_0 (.A(core_clk), .X(clock_1));
  sg13g2_buf_4 u_clock_1 (.A(clock_1), .X(engine_clock));
  sg13g2_dfrbpq_1 u_first (.CLK(engine_clock), .D(disp_valid), .RESET_B(high), .Q(stage));
  sg13g2_dfrbpq_1 u_second (.CLK(engine_clock), .D(stage), .RESET_B(high), .Q(res_valid));
  sg13g2_dfrbpq_1 u_scan (.CLK(engine_clock), .D(scan_in), .RESET_B(high), .Q(scan_out));
endmodule
