// ============================================================================
// crossing_cells.v : flip-flop model with reset and capture spread
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Flip-flop with asynchronous active-low reset
// ----------------------------------------------------------------------------
// Every flop of the spread netlist has its own index. Its reset pin sees the
// reset net a clear delay later, and its D pin a capture delay later, both
// drawn from the bench's spread seed. A signal that changes less than the
// capture delay before an edge is taken as it was, as a flop with that setup
// time and wire delay would. Flops left at index -1 get neither delay.
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  parameter integer INDEX = -1;

  output reg Q;
  input      CLK;
  input      D;
  input      RESET_B;

  real       clear_ns   = 0.0;
  real       capture_ns = 0.0;
  reg [31:0] draw;
  wire       reset_pin;
  wire       d_pin;

  always @(reset_crossings_tb.spread_seed)
    if (INDEX >= 0) begin
      draw = reset_crossings_tb.spread_seed ^ (INDEX * 32'h9E37_79B1);
      draw = draw ^ (draw >> 16);
      draw = draw * 32'h7FEB_352D;
      draw = draw ^ (draw >> 15);
      draw = draw * 32'h846C_A68B;
      draw = draw ^ (draw >> 16);
      clear_ns   = draw[15:0] / 65536.0 * reset_crossings_tb.clear_window;
      capture_ns = draw[31:16] / 65536.0 * reset_crossings_tb.capture_window;
    end

  assign #(clear_ns) reset_pin = RESET_B;
  assign #(capture_ns) d_pin = D;

  // Clock and reset in processes of their own, so that every flop of a
  // domain waits on one shared clock event
  always @(posedge CLK)
    if (!reset_pin)
      Q <= 1'b0;
    else
      Q <= d_pin;

  always @(negedge reset_pin)
    if (!reset_pin)
      Q <= 1'b0;
    else
      Q <= d_pin;
endmodule
