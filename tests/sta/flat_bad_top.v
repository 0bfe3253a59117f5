// ============================================================================
// flat_bad_top.v : top of the flat timing bad case
// ============================================================================

module flat_bad_top (core_clk, rst_n, din, dout);
  input  core_clk;
  input  rst_n;
  input  din;
  output dout;

  wire t_in_q, q0, q1, joined;

  sg13g2_dfrbp_1 t_in (.D(din), .CLK(core_clk), .RESET_B(rst_n), .Q(t_in_q), .Q_N());

  flat_bad_bank u_bank0 (.clk(core_clk), .rst_n(rst_n), .d(t_in_q), .q(q0));
  flat_bad_bank u_bank1 (.clk(core_clk), .rst_n(rst_n), .d(t_in_q), .q(q1));

  sg13g2_and2_1 join_banks (.A(q0), .B(q1), .X(joined));
  sg13g2_dfrbp_1 t_out (.D(joined), .CLK(core_clk), .RESET_B(rst_n), .Q(dout), .Q_N());
endmodule
