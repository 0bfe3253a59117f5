// ============================================================================
// reset_sim_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_HALF = 2.857;
  localparam real DMA_HALF  = 5.0;

  // Cycles are core cycles, counted from the release of the resets
  localparam int SETTLE  = 8;
  localparam int WATCH   = 400;
  localparam int HOLD    = 20;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Every input starts unknown. From power-on the valid inputs are 0, and
  // ready inputs and payloads stay unknown, which the interface allows while
  // no transfer is offered.
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         dma_clk = 1'b0;
  logic         scan_clk = 1'bx;
  logic         core_rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         dma_rst_n = 1'bx;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [11:0]  scan_in = 'x;
  logic [11:0]  scan_out;

  logic         l1p_req_valid = 1'bx;
  logic         l1p_req_ready;
  logic [31:0]  l1p_req_addr = 'x;
  logic [3:0]   l1p_req_id = 'x;
  logic         l1p_rsp_valid;
  logic         l1p_rsp_ready = 1'bx;
  logic [63:0]  l1p_rsp_data;
  logic [3:0]   l1p_rsp_id;
  logic         l1p_rsp_last;
  logic         l1p_rsp_err;

  logic         l1d_req_valid = 1'bx;
  logic         l1d_req_ready;
  logic         l1d_req_write = 1'bx;
  logic [31:0]  l1d_req_addr = 'x;
  logic [3:0]   l1d_req_id = 'x;
  logic [63:0]  l1d_req_wdata = 'x;
  logic [7:0]   l1d_req_wstrb = 'x;
  logic         l1d_rsp_valid;
  logic         l1d_rsp_ready = 1'bx;
  logic [63:0]  l1d_rsp_data;
  logic [3:0]   l1d_rsp_id;
  logic         l1d_rsp_last;
  logic         l1d_rsp_err;

  logic         snp_req_valid;
  logic         snp_req_ready = 1'bx;
  logic [31:0]  snp_req_addr;
  logic         snp_req_inv;
  logic         snp_rsp_valid = 1'bx;
  logic         snp_rsp_ready;
  logic         snp_rsp_dirty = 1'bx;
  logic         snp_rsp_held = 1'bx;
  logic [63:0]  snp_rsp_data = 'x;
  logic         snp_rsp_last = 1'bx;

  logic         mem_req_valid;
  logic         mem_req_ready = 1'bx;
  logic         mem_req_write;
  logic [31:0]  mem_req_addr;
  logic [63:0]  mem_req_wdata;
  logic         mem_req_last;
  logic         mem_rsp_valid = 1'bx;
  logic         mem_rsp_ready;
  logic [63:0]  mem_rsp_data = 'x;
  logic         mem_rsp_last = 1'bx;

  logic [3:0]   dma_awid = 'x;
  logic [31:0]  dma_awaddr = 'x;
  logic [7:0]   dma_awlen = 'x;
  logic [2:0]   dma_awsize = 'x;
  logic [1:0]   dma_awburst = 'x;
  logic         dma_awvalid = 1'bx;
  logic         dma_awready;
  logic [63:0]  dma_wdata = 'x;
  logic [7:0]   dma_wstrb = 'x;
  logic         dma_wlast = 1'bx;
  logic         dma_wvalid = 1'bx;
  logic         dma_wready;
  logic [3:0]   dma_bid;
  logic [1:0]   dma_bresp;
  logic         dma_bvalid;
  logic         dma_bready = 1'bx;
  logic [3:0]   dma_arid = 'x;
  logic [31:0]  dma_araddr = 'x;
  logic [7:0]   dma_arlen = 'x;
  logic [2:0]   dma_arsize = 'x;
  logic [1:0]   dma_arburst = 'x;
  logic         dma_arvalid = 1'bx;
  logic         dma_arready;
  logic [3:0]   dma_rid;
  logic [63:0]  dma_rdata;
  logic [1:0]   dma_rresp;
  logic         dma_rlast;
  logic         dma_rvalid;
  logic         dma_rready = 1'bx;

  logic [11:0]  cfg_awaddr = 'x;
  logic         cfg_awvalid = 1'bx;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = 'x;
  logic [3:0]   cfg_wstrb = 'x;
  logic         cfg_wvalid = 1'bx;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'bx;
  logic [11:0]  cfg_araddr = 'x;
  logic         cfg_arvalid = 1'bx;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'bx;

  issoire_l2c dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // cfg_clk rises on every other core_clk rising edge, and dma_clk runs
  // apart at 100 MHz.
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
  // Control outputs
  // --------------------------------------------------------------------------
  // Handshakes, framing, status and request kind, at the top ports and at
  // each partition's ports. Data, addresses and identifiers are exempt,
  // because the interface defines them only while their valid is 1.
  int    unknown;
  int    checked;
  string unknown_names;
  string checked_names = "";
  bit    listed = 1'b0;

  task automatic note(input string name, input logic [1:0] value);
    checked++;
    if (!listed) begin
      checked_names = {checked_names, " ", name};
    end
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_names.len() < 200) begin
        unknown_names = {unknown_names, " ", name};
      end
    end
  endtask

  task automatic sample_outputs();
    unknown = 0;
    checked = 0;
    unknown_names = "";
    note("l1p_req_ready", l1p_req_ready);
    note("l1p_rsp_valid", l1p_rsp_valid);
    note("l1p_rsp_last", l1p_rsp_last);
    note("l1p_rsp_err", l1p_rsp_err);
    note("l1d_req_ready", l1d_req_ready);
    note("l1d_rsp_valid", l1d_rsp_valid);
    note("l1d_rsp_last", l1d_rsp_last);
    note("l1d_rsp_err", l1d_rsp_err);
    note("snp_req_valid", snp_req_valid);
    note("snp_req_inv", snp_req_inv);
    note("snp_rsp_ready", snp_rsp_ready);
    note("mem_req_valid", mem_req_valid);
    note("mem_req_write", mem_req_write);
    note("mem_req_last", mem_req_last);
    note("mem_rsp_ready", mem_rsp_ready);
    note("dma_awready", dma_awready);
    note("dma_wready", dma_wready);
    note("dma_bvalid", dma_bvalid);
    note("dma_bresp", dma_bresp);
    note("dma_arready", dma_arready);
    note("dma_rvalid", dma_rvalid);
    note("dma_rresp", dma_rresp);
    note("dma_rlast", dma_rlast);
    note("cfg_awready", cfg_awready);
    note("cfg_wready", cfg_wready);
    note("cfg_bvalid", cfg_bvalid);
    note("cfg_bresp", cfg_bresp);
    note("cfg_arready", cfg_arready);
    note("cfg_rvalid", cfg_rvalid);
    note("cfg_rresp", cfg_rresp);

    // Partition ports, by their names in the flattened model. rsp_kind is
    // left out: the memory-side port no longer reads it, so the flattened
    // model keeps no wire of that name.
    note("u_bank0.rsp_valid", dut.\u_bank0.rsp_valid );
    note("u_bank0.rsp_last", dut.\u_bank0.rsp_last );
    note("u_bank0.rsp_err", dut.\u_bank0.rsp_err );
    note("u_bank0.ctl_req_credit", dut.\u_bank0.ctl_req_credit );
    note("u_bank0.ctl_idle", dut.\u_bank0.ctl_idle );
    note("u_bank1.rsp_valid", dut.\u_bank1.rsp_valid );
    note("u_bank1.rsp_last", dut.\u_bank1.rsp_last );
    note("u_bank1.rsp_err", dut.\u_bank1.rsp_err );
    note("u_bank1.ctl_req_credit", dut.\u_bank1.ctl_req_credit );
    note("u_bank1.ctl_idle", dut.\u_bank1.ctl_idle );
    note("u_bank2.rsp_valid", dut.\u_bank2.rsp_valid );
    note("u_bank2.rsp_last", dut.\u_bank2.rsp_last );
    note("u_bank2.rsp_err", dut.\u_bank2.rsp_err );
    note("u_bank2.ctl_req_credit", dut.\u_bank2.ctl_req_credit );
    note("u_bank2.ctl_idle", dut.\u_bank2.ctl_idle );
    note("u_bank3.rsp_valid", dut.\u_bank3.rsp_valid );
    note("u_bank3.rsp_last", dut.\u_bank3.rsp_last );
    note("u_bank3.rsp_err", dut.\u_bank3.rsp_err );
    note("u_bank3.ctl_req_credit", dut.\u_bank3.ctl_req_credit );
    note("u_bank3.ctl_idle", dut.\u_bank3.ctl_idle );
    if (!listed) begin
      $display("RESET CHECKED%s", checked_names);
      listed = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset phases
  // --------------------------------------------------------------------------
  int failures = 0;

  // Resets change a quarter period after a core edge, off every clock edge
  task automatic reset_phase(input string name, input bit core, input bit cfg, input bit dma);
    int known_from;
    int during;
    int watched;
    int bad;
    string first_bad;

    @(posedge core_clk);
    #(CORE_HALF / 2);
    if (core) core_rst_n = 1'b0;
    if (cfg)  cfg_rst_n  = 1'b0;
    if (dma)  dma_rst_n  = 1'b0;

    // Sampled from the third core cycle of the reset on
    during = 0;
    for (int c = 1; c <= HOLD; c++) begin
      @(negedge core_clk);
      if (c > 2) begin
        sample_outputs();
        during += unknown;
      end
    end

    @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;

    known_from = 1;
    watched = 0;
    bad = 0;
    first_bad = "";
    for (int c = 1; c <= WATCH; c++) begin
      @(negedge core_clk);
      sample_outputs();
      watched = checked;
      if (unknown > 0) begin
        known_from = c + 1;
        if (c >= SETTLE) begin
          bad++;
          if (first_bad == "") begin
            first_bad = $sformatf("cycle %0d:%s", c, unknown_names);
          end
        end
      end
    end

    $display("RESET PHASE %s outputs %0d known_from %0d unknown_during_reset %0d unknown_after_settle %0d",
             name, watched, known_from, during, bad);
    if (bad > 0) begin
      $display("RESET UNKNOWN %s %s", name, first_bad);
    end
    if (bad > 0 || during > 0) begin
      failures++;
    end
  endtask

  initial begin
    // Power-on: everything unknown for three core cycles. Outputs must be
    // unknown here, or the model does not carry X at all.
    repeat (3) @(posedge core_clk);
    sample_outputs();
    $display("RESET POWERON outputs %0d unknown %0d", checked, unknown);
    #(CORE_HALF / 2);
    core_rst_n    = 1'b0;
    cfg_rst_n     = 1'b0;
    dma_rst_n     = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    l1p_req_valid = 1'b0;
    l1d_req_valid = 1'b0;
    snp_rsp_valid = 1'b0;
    mem_rsp_valid = 1'b0;
    dma_awvalid   = 1'b0;
    dma_wvalid    = 1'b0;
    dma_arvalid   = 1'b0;
    cfg_awvalid   = 1'b0;
    cfg_wvalid    = 1'b0;
    cfg_arvalid   = 1'b0;

    reset_phase("all", 1'b1, 1'b1, 1'b1);
    reset_phase("core_rst_n", 1'b1, 1'b0, 1'b0);
    reset_phase("cfg_rst_n", 1'b0, 1'b1, 1'b0);
    reset_phase("dma_rst_n", 1'b0, 1'b0, 1'b1);

    $display("RESET SETTLE %0d WATCH %0d HOLD %0d", SETTLE, WATCH, HOLD);
    $display("RESET %s %0d phases failed", failures ? "FAIL" : "PASS", failures);
    $finish;
  end

  initial begin
    #200_000;
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
