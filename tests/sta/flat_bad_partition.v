// ============================================================================
// flat_bad_partition.v : partition of the flat timing bad case
// ============================================================================

module flat_bad_bank (clk, rst_n, d, q);
  input  clk;
  input  rst_n;
  input  d;
  output q;

  wire clk_1, clk_2, clk_3, clk_4, clk_5, clk_late;
  wire rst_1, rst_2, rst_3, rst_late;
  wire q_in, data_1, data_2, data_3, data_4, data_5, data_6;

  // Clock reaches the flops through six buffers, far behind the top's flops
  sg13g2_buf_1 clock_1 (.A(clk),   .X(clk_1));
  sg13g2_buf_1 clock_2 (.A(clk_1), .X(clk_2));
  sg13g2_buf_1 clock_3 (.A(clk_2), .X(clk_3));
  sg13g2_buf_1 clock_4 (.A(clk_3), .X(clk_4));
  sg13g2_buf_1 clock_5 (.A(clk_4), .X(clk_5));
  sg13g2_buf_1 clock_6 (.A(clk_5), .X(clk_late));

  // Reset released through four delay cells, later than one period
  sg13g2_dlygate4sd3_1 reset_1 (.A(rst_n), .X(rst_1));
  sg13g2_dlygate4sd3_1 reset_2 (.A(rst_1), .X(rst_2));
  sg13g2_dlygate4sd3_1 reset_3 (.A(rst_2), .X(rst_3));
  sg13g2_dlygate4sd3_1 reset_4 (.A(rst_3), .X(rst_late));

  // Register to register path of six delay cells
  sg13g2_dfrbp_1 f_in (.D(d), .CLK(clk_late), .RESET_B(rst_late), .Q(q_in), .Q_N());
  sg13g2_dlygate4sd3_1 delay_1 (.A(q_in),   .X(data_1));
  sg13g2_dlygate4sd3_1 delay_2 (.A(data_1), .X(data_2));
  sg13g2_dlygate4sd3_1 delay_3 (.A(data_2), .X(data_3));
  sg13g2_dlygate4sd3_1 delay_4 (.A(data_3), .X(data_4));
  sg13g2_dlygate4sd3_1 delay_5 (.A(data_4), .X(data_5));
  sg13g2_dlygate4sd3_1 delay_6 (.A(data_5), .X(data_6));
  sg13g2_dfrbp_1 f_out (.D(data_6), .CLK(clk_late), .RESET_B(rst_late), .Q(q), .Q_N());
endmodule
