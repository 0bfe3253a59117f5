// ============================================================================
// l2c_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module l2c_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Asynchronous assertion, release through both stages
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_in_n),
    .Q       (stage1_q)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1_q),
    .RESET_B (rst_in_n),
    .Q       (stage2_q)
  );

  // The bypass is a kit cell so that synthesis cannot fold it into the
  // reset tree, and case analysis on test_mode selects one arc.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
