// ============================================================================
// l2c_clock_gate.sv : glitch-free clock gate with test enable
// ============================================================================

module l2c_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_en,
  output logic clk_out
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (clk_out)
  );

endmodule
