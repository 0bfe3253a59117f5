// ============================================================================
// l2c_reset_catch.sv : clocked reset copy that catches unclocked pulses
// ============================================================================

module l2c_reset_catch (
  input  logic clk,
  input  logic rst_in_n,
  input  logic seen,
  input  logic test_mode,
  output logic rst_out_n
);

  logic seen_stage1_q;
  logic seen_stage2_q;
  logic catch_q;
  logic stage1_q;
  logic stage2_q;

  // Acknowledge from the other domain
  sg13g2_dfrbpq_1 u_seen_stage1 (
    .CLK     (clk),
    .D       (seen),
    .RESET_B (rst_in_n),
    .Q       (seen_stage1_q)
  );

  sg13g2_dfrbpq_1 u_seen_stage2 (
    .CLK     (clk),
    .D       (seen_stage1_q),
    .RESET_B (rst_in_n),
    .Q       (seen_stage2_q)
  );

  // The catch flop clears at once, also while clk is stopped, and sets
  // again only once the other domain has seen the output low. The output
  // itself falls and rises just after an edge of clk, as in
  // l2c_reset_sync_clocked, so a pulse that comes and goes between two edges
  // still reaches it on the next edges.
  sg13g2_dfrbpq_1 u_catch (
    .CLK     (clk),
    .D       (seen_stage2_q),
    .RESET_B (rst_in_n),
    .Q       (catch_q)
  );

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (catch_q),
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
