// ============================================================================
// l2c_cru.sv : clock and reset unit
// ============================================================================

module l2c_cru
  import l2c_pkg::*;
#(
  parameter int unsigned FALL_COPIES = 1
)
(
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 dma_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  input  logic                 dma_rst_n,
  input  logic                 test_mode,

  input  logic [NUM_BANKS-1:0] bank_wake,
  input  logic [NUM_BANKS-1:0] bank_idle,

  output logic                 core_clk_int,
  output logic                 cfg_clk_int,
  output logic                 dma_clk_int,
  output logic [NUM_BANKS-1:0] bank_clk,

  output logic                 core_rst_sync_n,
  output logic                 core_rst_edge_n,
  output logic                 cfg_rst_sync_n,
  output logic                 cfg_port_rst_n,
  output logic                 cfg_core_rst_sync_n,
  output logic                 dma_rst_sync_n,
  output logic                 dma_core_rst_sync_n,
  output logic                 dma_core_rst_seen,
  output logic                 dma_rst_core_sync_n,
  output logic                 core_link_rst_sync_n,
  output logic                 dma_link_rst_sync_n,

  output logic [FALL_COPIES-1:0] bank_fall,
  output logic [NUM_BANKS-1:0]   bank_running
);

  localparam int unsigned IDLE_COUNT_BITS = $clog2(IDLE_STOP_CYCLES);
  localparam logic [IDLE_COUNT_BITS-1:0] IDLE_COUNT_LAST = IDLE_COUNT_BITS'(IDLE_STOP_CYCLES - 1);

  logic                 divider_clk;
  logic                 bank_div_q;
  logic                 bank_clk_div;
  logic [NUM_BANKS-1:0] bank_clk_muxed;

  // --------------------------------------------------------------------------
  // Scan clock multiplexers
  // --------------------------------------------------------------------------
  l2c_clock_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk_int)
  );

  l2c_clock_mux u_cfg_clk_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk_int)
  );

  l2c_clock_mux u_dma_clk_mux (
    .clk0    (dma_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (dma_clk_int)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  // Each domain's own reset asserts at once and releases on its clock. A
  // reset that clears flops read by logic that it leaves running asserts on
  // the reader's clock instead, so that those flops change only between the
  // reader's edges. cfg_clk rises with core_clk, so an edge of either is an
  // edge of the configuration handshake.
  l2c_reset_sync u_core_rst_sync (
    .clk       (core_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  l2c_reset_sync_clocked u_core_edge_rst_sync (
    .clk       (core_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_edge_n)
  );

  l2c_reset_sync_clocked u_cfg_rst_sync (
    .clk       (cfg_clk_int),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // The AXI4-Lite outputs fall at once on cfg_rst_n, since no reader of
  // theirs inside the design runs on another clock
  l2c_reset_sync u_cfg_port_rst_sync (
    .clk       (cfg_clk_int),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_port_rst_n)
  );

  l2c_reset_sync_clocked u_cfg_core_rst_sync (
    .clk       (cfg_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_core_rst_sync_n)
  );

  // dma_clk may stop while dma_rst_n is low, so the DMA domain's own reset
  // must assert without it
  l2c_reset_sync u_dma_rst_sync (
    .clk       (dma_clk_int),
    .rst_in_n  (dma_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dma_rst_sync_n)
  );

  // dma_clk may also stop while core_rst_n pulses. The DMA domain's copy
  // then falls on the first edges once dma_clk runs again, and stays low
  // until the core domain has seen it, so that the core side of the port
  // links again only after the link reset that this copy gives.
  logic dma_core_rst_at_core;
  logic dma_core_rst_seen_q;

  l2c_reset_catch u_dma_core_rst_sync (
    .clk       (dma_clk_int),
    .rst_in_n  (core_rst_n),
    .seen      (dma_core_rst_seen_q),
    .test_mode (test_mode),
    .rst_out_n (dma_core_rst_sync_n)
  );

  l2c_bit_sync u_dma_core_rst_at_core (
    .clk   (core_clk_int),
    .rst_n (1'b1),
    .d     (dma_core_rst_sync_n),
    .q     (dma_core_rst_at_core)
  );

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      dma_core_rst_seen_q <= 1'b0;
    else if (!dma_core_rst_at_core)
      dma_core_rst_seen_q <= 1'b1;

  // In test mode the copy follows the pin through its bypass
  assign dma_core_rst_seen = dma_core_rst_seen_q | test_mode;

  l2c_reset_sync_clocked u_dma_rst_core_sync (
    .clk       (core_clk_int),
    .rst_in_n  (dma_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dma_rst_core_sync_n)
  );

  // DMA link reset
  // Both halves of the DMA FIFOs reset together once either side's copy has
  // asserted on its edge: on a core_clk edge for dma_rst_n, on a dma_clk edge
  // for core_rst_n. A Gray pointer thus never jumps to zero while the other
  // half's synchronizer can still take it in, and each half releases on its
  // own clock.
  logic link_rst_n;

  assign link_rst_n = dma_rst_core_sync_n & dma_core_rst_sync_n;

  l2c_reset_sync u_core_link_rst_sync (
    .clk       (core_clk_int),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_sync_n)
  );

  l2c_reset_sync u_dma_link_rst_sync (
    .clk       (dma_clk_int),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dma_link_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Bank clock divider
  // --------------------------------------------------------------------------
  // The divider has a clock multiplexer of its own. In functional mode it
  // takes core_clk ahead of the core tree, since it is the root of the bank
  // trees. In test mode it takes core_clk_int, which then carries scan_clk,
  // and the layout joins that input to a leaf of the core tree, so that in
  // scan shift the divider is clocked with the other scan flops.
  l2c_clock_mux u_divider_clk_mux (
    .clk0    (core_clk),
    .clk1    (core_clk_int),
    .select  (test_mode),
    .clk_out (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      bank_div_q <= 1'b0;
    else
      bank_div_q <= ~bank_div_q;

  l2c_clock_buf u_bank_div_buf (
    .clk_in  (bank_div_q),
    .clk_out (bank_clk_div)
  );

  // Twins of the divider for the core domain, one for each group of loads,
  // so that the divider output stays a clock net with a single load and no
  // twin drives more than one unit. Every twin toggles from the same reset,
  // so all stay in phase, and keep stops synthesis from merging them.
  (* keep *) logic [FALL_COPIES-1:0] fall_q;
  (* keep *) logic                   stop_fall_q;

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      fall_q <= '0;
    else
      fall_q <= ~fall_q;

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      stop_fall_q <= 1'b0;
    else
      stop_fall_q <= ~stop_fall_q;

  assign bank_fall = fall_q;

  // --------------------------------------------------------------------------
  // Stop control per bank
  // --------------------------------------------------------------------------
  // Wake and idle are sampled only on edges where the divided clock falls.
  // The gate latch is open in the low phase that follows, so the next rising
  // edge passes, and the enable never changes while the latch is closed.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_stop
    logic [IDLE_COUNT_BITS-1:0] idle_count_q;
    logic                       idle_cycle;

    assign idle_cycle = bank_idle[b] & ~bank_wake[b];

    always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
      if (!core_rst_sync_n)
        idle_count_q <= '0;
      else if (stop_fall_q & ~idle_cycle)
        idle_count_q <= '0;
      else if (stop_fall_q & bank_running[b])
        idle_count_q <= idle_count_q + 1'b1;

    always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
      if (!core_rst_sync_n)
        bank_running[b] <= 1'b1;
      else if (stop_fall_q & bank_wake[b])
        bank_running[b] <= 1'b1;
      else if (stop_fall_q & idle_cycle & (idle_count_q == IDLE_COUNT_LAST))
        bank_running[b] <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Bank clock multiplexers and stop gates
  // --------------------------------------------------------------------------
  // The gate follows the multiplexer, so in test mode it passes scan_clk
  // through its test enable and its enable check stays on a live clock.
  l2c_clock_mux u_bank0_clk_mux (
    .clk0    (bank_clk_div),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (bank_clk_muxed[0])
  );

  l2c_clock_gate u_bank0_gate (
    .clk_in  (bank_clk_muxed[0]),
    .enable  (bank_running[0]),
    .test_en (test_mode),
    .clk_out (bank_clk[0])
  );

  l2c_clock_mux u_bank1_clk_mux (
    .clk0    (bank_clk_div),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (bank_clk_muxed[1])
  );

  l2c_clock_gate u_bank1_gate (
    .clk_in  (bank_clk_muxed[1]),
    .enable  (bank_running[1]),
    .test_en (test_mode),
    .clk_out (bank_clk[1])
  );

  l2c_clock_mux u_bank2_clk_mux (
    .clk0    (bank_clk_div),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (bank_clk_muxed[2])
  );

  l2c_clock_gate u_bank2_gate (
    .clk_in  (bank_clk_muxed[2]),
    .enable  (bank_running[2]),
    .test_en (test_mode),
    .clk_out (bank_clk[2])
  );

  l2c_clock_mux u_bank3_clk_mux (
    .clk0    (bank_clk_div),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (bank_clk_muxed[3])
  );

  l2c_clock_gate u_bank3_gate (
    .clk_in  (bank_clk_muxed[3]),
    .enable  (bank_running[3]),
    .test_en (test_mode),
    .clk_out (bank_clk[3])
  );

endmodule
