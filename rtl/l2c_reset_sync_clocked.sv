// ============================================================================
// l2c_reset_sync_clocked.sv : reset synchronizer asserting on its clock
// ============================================================================

module l2c_reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // The reset input is sampled like data, so the output falls as well as
  // rises just after an edge of clk, and the flops it clears never change
  // between two edges of the logic that reads them.
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (rst_in_n),
    .RESET_B (1'b1),
    .Q       (stage1_q)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1_q),
    .RESET_B (1'b1),
    .Q       (stage2_q)
  );

  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
