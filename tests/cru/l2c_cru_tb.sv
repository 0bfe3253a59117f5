// ============================================================================
// l2c_cru_tb.sv : clock and reset unit testbench
// ============================================================================

`timescale 1ns / 1ps

module l2c_cru_tb;

  localparam real CORE_HALF = 2.857;
  localparam real DMA_HALF  = 5.0;
  localparam real SCAN_HALF = 20.0;
  localparam int  STOP_AFTER = 16;

  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic       dma_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic       dma_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] bank_wake = 4'b0000;
  logic [3:0] bank_idle = 4'b0000;

  logic       core_clk_int;
  logic       cfg_clk_int;
  logic       dma_clk_int;
  logic [3:0] bank_clk;
  logic       core_rst_sync_n;
  logic       core_rst_edge_n;
  logic       cfg_rst_sync_n;
  logic       cfg_port_rst_n;
  logic       cfg_core_rst_sync_n;
  logic       dma_rst_sync_n;
  logic       dma_core_rst_sync_n;
  logic       dma_core_rst_seen;
  logic       dma_rst_core_sync_n;
  logic       core_link_rst_sync_n;
  logic       dma_link_rst_sync_n;
  logic       bank_fall;
  logic [3:0] bank_running;

  bit         dma_clk_on = 1'b1;
  int         errors = 0;

  l2c_cru dut (.*);

  logic sync_d = 1'b0;
  logic sync_q;

  l2c_bit_sync u_bit_sync (
    .clk   (dma_clk),
    .rst_n (dma_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // cfg_clk is built from core_clk in the same process, so its rising edges
  // fall exactly on every other core_clk rising edge.
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    forever begin
      #(DMA_HALF);
      if (dma_clk_on)
        dma_clk = ~dma_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic fail(input string what);
    errors++;
    $display("%0t ns: ERROR %s", $time, what);
  endtask

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    if (actual !== expected)
      fail($sformatf("%s is %b, expected %b", what, actual, expected));
  endtask

  // Every bank clock pulse in functional mode lasts one core period, high
  // and low, so a shortened pulse from the stop gate shows up here.
  realtime rise_time [4];
  realtime fall_time [4];
  int      bank_edges [4];

  for (genvar b = 0; b < 4; b++) begin : g_pulse
    always @(posedge bank_clk[b]) begin
      bank_edges[b]++;
      rise_time[b] = $realtime;
      if (!test_mode && core_rst_n && fall_time[b] > 0.0 && $realtime - fall_time[b] < 2.0 * CORE_HALF - 0.01)
        fail($sformatf("bank_clk[%0d] low for %0.3f ns", b, $realtime - fall_time[b]));
    end

    always @(negedge bank_clk[b]) begin
      fall_time[b] = $realtime;
      if (!test_mode && core_rst_n && $realtime - rise_time[b] < 2.0 * CORE_HALF - 0.01)
        fail($sformatf("bank_clk[%0d] high for %0.3f ns", b, $realtime - rise_time[b]));
    end
  end

  // bank_fall is 1 exactly in the core cycles that end with a falling edge of
  // the divided clock, which a running bank clock shows as its high phase.
  always @(negedge core_clk) begin
    if (!test_mode && core_rst_sync_n) begin
      for (int b = 0; b < 4; b++)
        if (bank_running[b] && bank_clk[b] !== bank_fall)
          fail($sformatf("bank_fall %b against running bank_clk[%0d] %b", bank_fall, b, bank_clk[b]));
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Returns just after the core edge that ends a cycle with bank_fall at 1
  task automatic to_fall_edge();
    do
      @(posedge core_clk);
    while (!bank_fall);
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic release_all();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;
    core_cycles(8);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_power_on();
    int edges;

    // The copies that assert on a clock need two of its edges
    core_cycles(6);
    expect_bit(core_rst_sync_n, 1'b0, "core_rst_sync_n in reset");
    expect_bit(core_rst_edge_n, 1'b0, "core_rst_edge_n in reset");
    expect_bit(cfg_rst_sync_n, 1'b0, "cfg_rst_sync_n in reset");
    expect_bit(cfg_core_rst_sync_n, 1'b0, "cfg_core_rst_sync_n in reset");
    expect_bit(dma_rst_sync_n, 1'b0, "dma_rst_sync_n in reset");
    expect_bit(dma_core_rst_sync_n, 1'b0, "dma_core_rst_sync_n in reset");
    expect_bit(dma_rst_core_sync_n, 1'b0, "dma_rst_core_sync_n in reset");
    expect_bit(core_link_rst_sync_n, 1'b0, "core_link_rst_sync_n in reset");
    expect_bit(dma_link_rst_sync_n, 1'b0, "dma_link_rst_sync_n in reset");
    expect_bit(bank_fall, 1'b0, "bank_fall in reset");
    if (bank_clk !== 4'b0000)
      fail($sformatf("bank clocks %b in reset", bank_clk));

    // Release between edges and count the core edges until the synchronized reset lifts
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;
    edges = 0;
    while (!core_rst_sync_n && edges < 5) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
    if (edges != 2)
      fail($sformatf("core reset released after %0d core edges, expected 2", edges));

    // The divider starts on the next core edge, and every gate is open
    expect_bit(bank_fall, 1'b0, "bank_fall at release");
    @(posedge core_clk);
    #0.1;
    expect_bit(bank_fall, 1'b1, "bank_fall after the first edge");
    if (bank_clk !== 4'b1111)
      fail($sformatf("bank clocks %b after the first edge", bank_clk));
    if (bank_running !== 4'b1111)
      fail($sformatf("bank_running %b out of reset", bank_running));

    core_cycles(4);
    expect_bit(core_rst_edge_n, 1'b1, "core_rst_edge_n after release");
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n after release");
    expect_bit(cfg_core_rst_sync_n, 1'b1, "cfg_core_rst_sync_n after release");
    expect_bit(dma_rst_sync_n, 1'b1, "dma_rst_sync_n after release");
    expect_bit(dma_rst_core_sync_n, 1'b1, "dma_rst_core_sync_n after release");
    expect_dma_core_release("after power-on");
    core_cycles(6);
    expect_bit(core_link_rst_sync_n, 1'b1, "core_link_rst_sync_n after release");
    expect_bit(dma_link_rst_sync_n, 1'b1, "dma_link_rst_sync_n after release");
  endtask

  // The DMA copy of core_rst_n is released once the core domain has seen it
  // low: two dma edges to take the core's answer, one to set the catch flop
  // and two to pass it out.
  int seen_edges = 0;

  always @(posedge dma_clk) begin
    if (dma_core_rst_seen !== 1'b1 || test_mode)
      seen_edges <= 0;
    else
      seen_edges <= seen_edges + 1;
  end

  always @(posedge dma_core_rst_sync_n) begin
    if (!test_mode && seen_edges != 5)
      fail($sformatf("dma_core_rst_sync_n released %0d dma edges after the core domain saw it, expected 5",
                     seen_edges));
  end

  task automatic expect_dma_core_release(input string what);
    int edges;

    edges = 0;
    while (dma_core_rst_sync_n !== 1'b1 && edges < 40) begin
      @(posedge dma_clk);
      #0.1;
      edges++;
    end
    if (dma_core_rst_sync_n !== 1'b1)
      fail($sformatf("dma_core_rst_sync_n not released %s", what));
  endtask

  // Counts the bank cycles until the gate enable falls, from a fall edge
  task automatic expect_stop(input int bank, input string what);
    int idle_cycles;

    idle_cycles = 0;
    while (bank_running[bank] && idle_cycles < STOP_AFTER + 4) begin
      @(posedge core_clk);
      if (bank_fall)
        idle_cycles++;
      #0.1;
    end
    if (idle_cycles != STOP_AFTER)
      fail($sformatf("bank %0d stopped %0d bank cycles %s", bank, idle_cycles, what));

    // No edge may pass once the gate is closed
    bank_edges[bank] = 0;
    core_cycles(12);
    if (bank_edges[bank] != 0)
      fail($sformatf("stopped bank_clk[%0d] gave %0d edges", bank, bank_edges[bank]));
    expect_bit(bank_clk[bank], 1'b0, "stopped bank clock");
  endtask

  // A bank that reports idle stops after exactly STOP_AFTER bank cycles
  task automatic test_stop(input int bank);
    to_fall_edge();
    bank_idle[bank] = 1'b0;
    to_fall_edge();
    bank_idle[bank] = 1'b1;
    expect_stop(bank, "after its idle report");
  endtask

  // A wake raised with the crossbar's request register load lets the very
  // next divided rising edge through the gate
  task automatic test_restart(input int bank);
    realtime load_edge;

    do
      @(posedge core_clk);
    while (bank_fall);
    #0.1;
    bank_wake[bank] = 1'b1;
    @(posedge core_clk);
    load_edge = $realtime;
    #0.1;
    expect_bit(bank_running[bank], 1'b1, "bank_running after wake");

    @(posedge bank_clk[bank]);
    if ($realtime - load_edge > 2.0 * CORE_HALF + 0.01)
      fail($sformatf("bank %0d restarted %0.3f ns after the load edge", bank, $realtime - load_edge));

    // A wake with idle still reported holds the count at zero
    core_cycles(9);
    to_fall_edge();
    bank_wake[bank] = 1'b0;
    expect_stop(bank, "after its wake fell");
  endtask

  // A wake that rises in a cycle where bank_fall is 0 is taken one cycle later
  task automatic test_late_wake(input int bank);
    realtime wake_time;

    do
      @(posedge core_clk);
    while (!bank_fall);
    #0.1;
    bank_wake[bank] = 1'b1;
    wake_time = $realtime;
    @(posedge bank_clk[bank]);
    if ($realtime - wake_time > 6.0 * CORE_HALF)
      fail($sformatf("bank %0d late wake took %0.3f ns", bank, $realtime - wake_time));
    core_cycles(6);
    bank_wake[bank] = 1'b0;
  endtask

  // A short busy report restarts the idle count
  task automatic test_busy_restarts_count(input int bank);
    bank_wake[bank] = 1'b1;
    to_fall_edge();
    bank_wake[bank] = 1'b0;
    core_cycles(20);
    to_fall_edge();
    bank_idle[bank] = 1'b0;
    to_fall_edge();
    bank_idle[bank] = 1'b1;
    expect_stop(bank, "after a busy report");
  endtask

  // Each reset alone reaches only its own outputs. A domain's own copy
  // asserts at once, a copy that clears flops read on another running clock
  // asserts after two edges of its clock, and every copy releases after two
  // edges of its clock.
  task automatic test_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    #0.1;
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n on cfg_rst_n");
    expect_bit(cfg_core_rst_sync_n, 1'b1, "cfg_core_rst_sync_n on cfg_rst_n");
    expect_bit(core_rst_sync_n, 1'b1, "core_rst_sync_n on cfg_rst_n");
    expect_bit(dma_rst_sync_n, 1'b1, "dma_rst_sync_n on cfg_rst_n");
    @(posedge cfg_clk);
    #0.1;
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n one cfg edge after cfg_rst_n");
    @(posedge cfg_clk);
    #0.1;
    expect_bit(cfg_rst_sync_n, 1'b0, "cfg_rst_sync_n two cfg edges after cfg_rst_n");
    expect_bit(cfg_core_rst_sync_n, 1'b1, "cfg_core_rst_sync_n two cfg edges after cfg_rst_n");
    core_cycles(4);
    #0.1;
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #0.1;
    expect_bit(cfg_rst_sync_n, 1'b0, "cfg_rst_sync_n one cfg edge after release");
    @(posedge cfg_clk);
    #0.1;
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n two cfg edges after release");
  endtask

  // A bit reaches the synchronizer output on the second clock edge
  task automatic test_bit_sync();
    for (int value = 1; value >= 0; value--) begin
      @(negedge dma_clk);
      sync_d = 1'(value);
      @(posedge dma_clk);
      #0.1;
      expect_bit(sync_q, 1'(1 - value), "bit_sync after one edge");
      @(posedge dma_clk);
      #0.1;
      expect_bit(sync_q, 1'(value), "bit_sync after two edges");
    end
    @(negedge dma_clk);
    sync_d = 1'b1;
    repeat (2) @(posedge dma_clk);
    #0.1;
    dma_rst_n = 1'b0;
    #0.1;
    expect_bit(sync_q, 1'b0, "bit_sync in reset");
    dma_rst_n = 1'b1;
    sync_d = 1'b0;
    repeat (3) @(posedge dma_clk);
  endtask

  // dma_clk is stopped during the DMA reset, which must still assert. Its
  // core copy and with it both link resets assert on the second core edge.
  task automatic test_dma_reset();
    @(negedge dma_clk);
    dma_clk_on = 1'b0;
    #1.0;
    @(negedge core_clk);
    dma_rst_n = 1'b0;
    #0.1;
    expect_bit(dma_rst_sync_n, 1'b0, "dma_rst_sync_n on dma_rst_n");
    expect_bit(dma_rst_core_sync_n, 1'b1, "dma_rst_core_sync_n on dma_rst_n");
    expect_bit(core_link_rst_sync_n, 1'b1, "core_link_rst_sync_n on dma_rst_n");
    expect_bit(dma_core_rst_sync_n, 1'b1, "dma_core_rst_sync_n on dma_rst_n");
    expect_bit(core_rst_sync_n, 1'b1, "core_rst_sync_n on dma_rst_n");
    expect_bit(core_rst_edge_n, 1'b1, "core_rst_edge_n on dma_rst_n");
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n on dma_rst_n");
    @(posedge core_clk);
    #0.1;
    expect_bit(dma_rst_core_sync_n, 1'b1, "dma_rst_core_sync_n one core edge after dma_rst_n");
    expect_bit(dma_link_rst_sync_n, 1'b1, "dma_link_rst_sync_n one core edge after dma_rst_n");
    @(posedge core_clk);
    #0.1;
    expect_bit(dma_rst_core_sync_n, 1'b0, "dma_rst_core_sync_n two core edges after dma_rst_n");
    expect_bit(core_link_rst_sync_n, 1'b0, "core_link_rst_sync_n two core edges after dma_rst_n");
    expect_bit(dma_link_rst_sync_n, 1'b0, "dma_link_rst_sync_n with dma_clk stopped");
    core_cycles(6);
    #0.1;
    dma_rst_n = 1'b1;
    core_cycles(3);
    expect_bit(dma_rst_core_sync_n, 1'b1, "dma_rst_core_sync_n after release");
    core_cycles(3);
    expect_bit(core_link_rst_sync_n, 1'b1, "core_link_rst_sync_n after release");
    expect_bit(dma_rst_sync_n, 1'b0, "dma_rst_sync_n with dma_clk stopped");
    expect_bit(dma_link_rst_sync_n, 1'b0, "dma_link_rst_sync_n released with dma_clk stopped");
    dma_clk_on = 1'b1;
    repeat (2) @(posedge dma_clk);
    #0.1;
    expect_bit(dma_rst_sync_n, 1'b1, "dma_rst_sync_n two dma edges after release");
    expect_bit(dma_link_rst_sync_n, 1'b1, "dma_link_rst_sync_n two dma edges after release");
  endtask

  task automatic test_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    bank_idle  = 4'b0000;
    #0.1;
    expect_bit(core_rst_sync_n, 1'b0, "core_rst_sync_n on core_rst_n");
    expect_bit(core_rst_edge_n, 1'b1, "core_rst_edge_n on core_rst_n");
    expect_bit(cfg_rst_sync_n, 1'b1, "cfg_rst_sync_n on core_rst_n");
    expect_bit(cfg_core_rst_sync_n, 1'b1, "cfg_core_rst_sync_n on core_rst_n");
    expect_bit(dma_rst_sync_n, 1'b1, "dma_rst_sync_n on core_rst_n");
    expect_bit(dma_core_rst_sync_n, 1'b1, "dma_core_rst_sync_n on core_rst_n");
    expect_bit(dma_rst_core_sync_n, 1'b1, "dma_rst_core_sync_n on core_rst_n");
    expect_bit(bank_fall, 1'b0, "bank_fall on core_rst_n");
    if (bank_running !== 4'b1111)
      fail($sformatf("bank_running %b in core reset", bank_running));
    repeat (2) @(posedge core_clk);
    #0.1;
    expect_bit(core_rst_edge_n, 1'b0, "core_rst_edge_n two core edges after core_rst_n");
    repeat (2) @(posedge cfg_clk);
    #0.1;
    expect_bit(cfg_core_rst_sync_n, 1'b0, "cfg_core_rst_sync_n two cfg edges after core_rst_n");
    expect_bit(dma_core_rst_sync_n, 1'b0, "dma_core_rst_sync_n after core_rst_n");
    expect_bit(core_link_rst_sync_n, 1'b0, "core_link_rst_sync_n after core_rst_n");
    expect_bit(dma_link_rst_sync_n, 1'b0, "dma_link_rst_sync_n after core_rst_n");
    if (bank_clk !== 4'b0000)
      fail($sformatf("bank clocks %b in core reset", bank_clk));
    #0.1;
    core_rst_n = 1'b1;
    core_cycles(4);
    expect_bit(core_rst_sync_n, 1'b1, "core_rst_sync_n after release");
    expect_dma_core_release("after core_rst_n");
  endtask

  // A core reset pulse while dma_clk is stopped reaches the DMA copy on the
  // first edges after dma_clk starts again, and the core domain does not
  // see the copy low before that.
  task automatic test_core_reset_dma_stopped();
    int edges;

    core_cycles(8);
    @(negedge dma_clk);
    dma_clk_on = 1'b0;
    #1.0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(20);
    #0.1;
    core_rst_n = 1'b1;
    core_cycles(20);
    expect_bit(core_rst_sync_n, 1'b1, "core_rst_sync_n after a pulse with dma_clk stopped");
    expect_bit(dma_core_rst_sync_n, 1'b1, "dma_core_rst_sync_n with dma_clk stopped");
    expect_bit(dma_core_rst_seen, 1'b0, "dma_core_rst_seen before dma_clk starts again");
    expect_bit(core_link_rst_sync_n, 1'b1, "core_link_rst_sync_n with dma_clk stopped");
    dma_clk_on = 1'b1;
    edges = 0;
    while (dma_core_rst_sync_n !== 1'b0 && edges < 6) begin
      @(posedge dma_clk);
      #0.1;
      edges++;
    end
    if (edges != 2)
      fail($sformatf("dma_core_rst_sync_n fell %0d dma edges after dma_clk started, expected 2", edges));
    expect_bit(core_link_rst_sync_n, 1'b0, "core_link_rst_sync_n once the DMA copy falls");
    expect_bit(dma_link_rst_sync_n, 1'b0, "dma_link_rst_sync_n once the DMA copy falls");
    expect_dma_core_release("after a pulse with dma_clk stopped");
    core_cycles(8);
    expect_bit(core_link_rst_sync_n, 1'b1, "core_link_rst_sync_n after the DMA copy's release");
    expect_bit(dma_link_rst_sync_n, 1'b1, "dma_link_rst_sync_n after the DMA copy's release");
  endtask

  // In test mode every clock is scan_clk and every reset passes straight
  task automatic test_scan_mode();
    if (bank_running[0] || bank_running[3])
      fail("banks 0 and 3 must be stopped before the scan test");
    test_mode = 1'b1;
    bank_idle = 4'b1111;
    #0.1;
    // Sampled at several points of each phase, because core_clk edges can
    // coincide with scan_clk edges
    repeat (2) begin
      @(posedge scan_clk);
      repeat (4) begin
        #3.3;
        if ({core_clk_int, cfg_clk_int, dma_clk_int, bank_clk} !== {7{scan_clk}})
          fail("clocks do not follow scan_clk");
      end
      @(negedge scan_clk);
      repeat (4) begin
        #3.3;
        if ({core_clk_int, cfg_clk_int, dma_clk_int, bank_clk} !== {7{scan_clk}})
          fail("clocks do not follow scan_clk");
      end
    end

    core_rst_n = 1'b0;
    #0.1;
    expect_bit(core_rst_sync_n, 1'b0, "bypassed core_rst_sync_n");
    expect_bit(core_rst_edge_n, 1'b0, "bypassed core_rst_edge_n");
    expect_bit(cfg_core_rst_sync_n, 1'b0, "bypassed cfg_core_rst_sync_n");
    expect_bit(dma_core_rst_sync_n, 1'b0, "bypassed dma_core_rst_sync_n");
    core_rst_n = 1'b1;
    #0.1;
    expect_bit(core_rst_sync_n, 1'b1, "bypassed core_rst_sync_n released");
    expect_bit(cfg_rst_sync_n, 1'b1, "bypassed cfg_rst_sync_n released");
    dma_rst_n = 1'b0;
    #0.1;
    expect_bit(dma_rst_sync_n, 1'b0, "bypassed dma_rst_sync_n");
    expect_bit(dma_rst_core_sync_n, 1'b0, "bypassed dma_rst_core_sync_n");
    dma_rst_n = 1'b1;
    #0.1;
    expect_bit(dma_rst_sync_n, 1'b1, "bypassed dma_rst_sync_n released");
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    test_power_on();

    for (int b = 0; b < 4; b++)
      test_stop(b);
    for (int b = 0; b < 4; b++)
      test_restart(b);
    test_late_wake(2);
    test_busy_restarts_count(1);

    test_bit_sync();
    test_cfg_reset();
    test_dma_reset();
    test_core_reset();
    test_core_reset_dma_stopped();

    // Stopped banks must still receive scan_clk
    test_stop(0);
    test_stop(3);
    test_scan_mode();

    if (errors == 0)
      $display("CRU TB PASS");
    else
      $display("CRU TB FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("CRU TB FAIL: watchdog");
    $finish;
  end

endmodule
