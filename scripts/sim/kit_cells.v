// ============================================================================
// kit_cells.v : simulation models of the kit cells in the wrappers
// ============================================================================

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous active-low reset
// ----------------------------------------------------------------------------
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input      CLK;
  input      D;
  input      RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Two-input multiplexer
// ----------------------------------------------------------------------------
module sg13g2_mux2_1 (X, A0, A1, S);
  output X;
  input  A0;
  input  A1;
  input  S;

  assign X = S ? A1 : A0;
endmodule

// ----------------------------------------------------------------------------
// Buffer
// ----------------------------------------------------------------------------
module sg13g2_buf_8 (X, A);
  output X;
  input  A;

  assign X = A;
endmodule

// ----------------------------------------------------------------------------
// Latch-based clock gate, test enable ORed into the enable
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // Transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;
endmodule
