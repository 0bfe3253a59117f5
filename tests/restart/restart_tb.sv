// ============================================================================
// restart_tb.sv : L1P reads to stopped banks at both divider phases
// ============================================================================

`timescale 1ns / 1ps

// The divider, by its name in the RTL or the netlist
`ifdef RESTART_NETLIST
`define RESTART_DIVIDER dut.\u_cru.bank_clk_div
`else
`define RESTART_DIVIDER dut.u_cru.bank_clk_div
`endif

module restart_tb;

  localparam real CORE_HALF = 2.857;
  localparam real DMA_HALF  = 5.0;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        dma_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        dma_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic        l1p_req_valid = 1'b0;
  logic        l1p_req_ready;
  logic [31:0] l1p_req_addr = '0;
  logic [3:0]  l1p_req_id = '0;
  logic        l1p_rsp_valid;
  logic [63:0] l1p_rsp_data;
  logic [3:0]  l1p_rsp_id;
  logic        l1p_rsp_last;
  logic        l1p_rsp_err;

  logic        mem_req_valid;
  logic        mem_req_write;
  logic [31:0] mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        mem_req_last;
  logic        mem_rsp_valid = 1'b0;
  logic        mem_rsp_ready;
  logic [63:0] mem_rsp_data = '0;
  logic        mem_rsp_last = 1'b0;

  // --------------------------------------------------------------------------
  // Design, with every other port idle
  // --------------------------------------------------------------------------
  issoire_l2c dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .dma_clk       (dma_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .dma_rst_n     (dma_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .l1p_req_valid (l1p_req_valid),
    .l1p_req_ready (l1p_req_ready),
    .l1p_req_addr  (l1p_req_addr),
    .l1p_req_id    (l1p_req_id),
    .l1p_rsp_valid (l1p_rsp_valid),
    .l1p_rsp_ready (1'b1),
    .l1p_rsp_data  (l1p_rsp_data),
    .l1p_rsp_id    (l1p_rsp_id),
    .l1p_rsp_last  (l1p_rsp_last),
    .l1p_rsp_err   (l1p_rsp_err),
    .l1d_req_valid (1'b0),
    .l1d_req_ready (),
    .l1d_req_write (1'b0),
    .l1d_req_addr  (32'd0),
    .l1d_req_id    (4'd0),
    .l1d_req_wdata (64'd0),
    .l1d_req_wstrb (8'd0),
    .l1d_rsp_valid (),
    .l1d_rsp_ready (1'b1),
    .l1d_rsp_data  (),
    .l1d_rsp_id    (),
    .l1d_rsp_last  (),
    .l1d_rsp_err   (),
    .snp_req_valid (),
    .snp_req_ready (1'b1),
    .snp_req_addr  (),
    .snp_req_inv   (),
    .snp_rsp_valid (1'b0),
    .snp_rsp_ready (),
    .snp_rsp_dirty (1'b0),
    .snp_rsp_held  (1'b0),
    .snp_rsp_data  (64'd0),
    .snp_rsp_last  (1'b0),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (1'b1),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_last  (mem_req_last),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_last  (mem_rsp_last),
    .dma_awid      (4'd0),
    .dma_awaddr    (32'd0),
    .dma_awlen     (8'd0),
    .dma_awsize    (3'd0),
    .dma_awburst   (2'd0),
    .dma_awvalid   (1'b0),
    .dma_awready   (),
    .dma_wdata     (64'd0),
    .dma_wstrb     (8'd0),
    .dma_wlast     (1'b0),
    .dma_wvalid    (1'b0),
    .dma_wready    (),
    .dma_bid       (),
    .dma_bresp     (),
    .dma_bvalid    (),
    .dma_bready    (1'b1),
    .dma_arid      (4'd0),
    .dma_araddr    (32'd0),
    .dma_arlen     (8'd0),
    .dma_arsize    (3'd0),
    .dma_arburst   (2'd0),
    .dma_arvalid   (1'b0),
    .dma_arready   (),
    .dma_rid       (),
    .dma_rdata     (),
    .dma_rresp     (),
    .dma_rlast     (),
    .dma_rvalid    (),
    .dma_rready    (1'b1),
    .cfg_awaddr    (12'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (),
    .cfg_bresp     (),
    .cfg_bvalid    (),
    .cfg_bready    (1'b1),
    .cfg_araddr    (12'd0),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .cfg_rvalid    (),
    .cfg_rready    (1'b1)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    forever begin
      #(CORE_HALF) core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF) core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(DMA_HALF) dma_clk = ~dma_clk;
  end

  // --------------------------------------------------------------------------
  // Memory side: every line read returns 16 beats, writes are dropped
  // --------------------------------------------------------------------------
  // Inputs change only on core edges.
  int reads_waiting = 0;
  int beat = 0;

  always @(posedge core_clk) begin
    int waiting;
    int next_beat;
    waiting = reads_waiting;
    if (mem_req_valid && !mem_req_write && mem_req_last) begin
      waiting++;
    end
    if (mem_rsp_valid && mem_rsp_ready && mem_rsp_last) begin
      waiting--;
    end
    next_beat = (mem_rsp_valid && mem_rsp_ready) ? (beat + 1) % 16 : beat;
    reads_waiting <= waiting;
    beat          <= next_beat;
    mem_rsp_valid <= waiting > 0;
    mem_rsp_data  <= 64'(next_beat);
    mem_rsp_last  <= next_beat == 15;
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  int failures = 0;

  // A bank runs while its clock pin has risen within the last three core
  // cycles, which reads the same on the RTL and on a netlist
  int         quiet_cycles [4] = '{default: 0};
  logic [3:0] running = 4'b1111;

  always @(posedge dut.u_bank0.bank_clk) quiet_cycles[0] = 0;
  always @(posedge dut.u_bank1.bank_clk) quiet_cycles[1] = 0;
  always @(posedge dut.u_bank2.bank_clk) quiet_cycles[2] = 0;
  always @(posedge dut.u_bank3.bank_clk) quiet_cycles[3] = 0;

  always @(negedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (quiet_cycles[b] < 99) begin
        quiet_cycles[b]++;
      end
      running[b] = quiet_cycles[b] <= 3;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits until every bank clock has stopped, then until the divider output
  // is at the wanted level after a core edge, and sends one line read.
  task automatic stopped_read(input int bank, input bit divider, input int line);
    int waited;
    waited = 0;
    while (running != 4'b0000) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) begin
        $display("RESTART TB FAIL bank clocks %b still running", running);
        failures++;
        return;
      end
    end
    core_cycles(8);
    do begin
      @(posedge core_clk);
      #(CORE_HALF / 2);
    end while (`RESTART_DIVIDER != divider);
    @(posedge core_clk);
    l1p_req_valid <= 1'b1;
    l1p_req_addr  <= 32'h0001_0000 + 32'(line * 512 + bank * 128);
    l1p_req_id    <= 4'(line);
    do @(posedge core_clk); while (!l1p_req_ready);
    l1p_req_valid <= 1'b0;

    waited = 0;
    while (!(l1p_rsp_valid && l1p_rsp_last)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        $display("RESTART TB FAIL no response to the read of bank %0d", bank);
        failures++;
        return;
      end
    end
    if (l1p_rsp_err) begin
      $display("RESTART TB FAIL error response from bank %0d", bank);
      failures++;
    end
  endtask

  initial begin
    core_cycles(20);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;

    // Miss, then hit, to each bank at both divider levels
    for (int line = 0; line < 2; line++) begin
      for (int divider = 0; divider < 2; divider++) begin
        for (int bank = 0; bank < 4; bank++) begin
          stopped_read(bank, 1'(divider), line);
        end
      end
    end
    core_cycles(100);
    $display("RESTART TB %s", failures ? "FAIL" : "PASS");
    $finish;
  end

  initial begin
    #400_000;
    $display("RESTART TB FAIL watchdog");
    $finish;
  end

endmodule
