// ============================================================================
// cfg_ack_harness.sv : no configuration request starts while ack is high
// ============================================================================

module cfg_ack_harness (
  input logic         cfg_rst_n,
  input logic         cfg_port_rst_n,
  input logic         cfg_core_rst_n,
  input logic         core_rst_n,
  input logic [11:0]  cfg_awaddr,
  input logic         cfg_awvalid,
  input logic [31:0]  cfg_wdata,
  input logic [3:0]   cfg_wstrb,
  input logic         cfg_wvalid,
  input logic         cfg_bready,
  input logic [11:0]  cfg_araddr,
  input logic         cfg_arvalid,
  input logic         cfg_rready,
  input logic         change_busy,
  input logic         op_busy,
  input logic [3:0]   way_sram,
  input logic [3:0]   way_changing,
  input logic         err_valid,
  input logic [1:0]   err_bank,
  input logic [5:0]   err_set,
  input logic [1:0]   err_way,
  input logic [3:0]   bank_running
);

  // Clocks
  // core_clk toggles on every step of the global clock, and cfg_clk rises
  // with every other rising edge of core_clk, as the chip divider gives it.
  reg [1:0] phase = 2'd0;

  always @($global_clock)
    phase <= phase + 2'd1;

  wire core_clk = phase[0];
  wire cfg_clk  = phase[0] ^ phase[1];

  // Both sides of the port
  wire        core_up;
  wire        req;
  wire        req_write;
  wire [11:0] req_addr;
  wire [7:0]  req_wdata;
  wire        req_wstrb;
  wire        ack;
  wire [31:0] ack_rdata;
  wire [1:0]  ack_resp;
  wire [1:0]  state_q;
  wire        ar_full_q;
  wire        aw_full_q;
  wire        w_full_q;

  l2c_cfg_slave u_slave (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .port_rst_n  (cfg_port_rst_n),
    .core_rst_n  (cfg_core_rst_n),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (),
    .cfg_bresp   (),
    .cfg_bvalid  (),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_rvalid  (),
    .cfg_rready  (cfg_rready),
    .core_up     (core_up),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_resp    (ack_resp),
    .state_q     (state_q),
    .ar_full_q   (ar_full_q),
    .aw_full_q   (aw_full_q),
    .w_full_q    (w_full_q)
  );

  l2c_cfg_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .edge_rst_n   (core_rst_n),
    .core_up      (core_up),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_resp     (ack_resp),
    .change_start (),
    .change_mode  (),
    .op_start     (),
    .op_code      (),
    .op_mask      (),
    .change_busy  (change_busy),
    .op_busy      (op_busy),
    .way_sram     (way_sram),
    .way_changing (way_changing),
    .err_valid    (err_valid),
    .err_bank     (err_bank),
    .err_set      (err_set),
    .err_way      (err_way),
    .bank_running (bank_running)
  );

  // Every reset starts asserted
  initial assume (!cfg_rst_n && !cfg_core_rst_n && !core_rst_n);

  // The slave's start term ~ack can only matter with a transfer waiting in
  // the idle state, so ack must be low whenever that holds
  always @(*)
    assert (!(state_q == 2'd0 && (ar_full_q || (aw_full_q && w_full_q)) && ack));

  // The proof is not vacuous: a request is answered from the core side
  always @(*)
    cover (state_q == 2'd1 && ack);

endmodule
