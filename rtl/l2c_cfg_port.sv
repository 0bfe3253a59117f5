// ============================================================================
// l2c_cfg_port.sv : AXI4-Lite configuration port and way control
// ============================================================================

module l2c_cfg_port
  import l2c_pkg::*;
(
  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  input  logic                  cfg_clk_int,
  input  logic                  cfg_rst_sync_n,
  input  logic                  cfg_port_rst_n,
  input  logic                  cfg_core_rst_sync_n,
  input  logic                  core_clk_int,
  input  logic                  core_rst_sync_n,
  input  logic                  core_rst_edge_n,

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------
  input  logic [11:0]           cfg_awaddr,
  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  output logic [1:0]            cfg_bresp,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  input  logic [11:0]           cfg_araddr,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,

  // --------------------------------------------------------------------------
  // Way state, error log, clock state and row access events
  // --------------------------------------------------------------------------
  output logic [NUM_WAYS-1:0]   way_sram,
  output logic [NUM_WAYS-1:0]   way_alloc,
  output logic [NUM_WAYS-1:0]   way_changing,
  output logic                  l1_hold,
  output logic [NUM_WAYS-1:0]   l1_way_changing,
  input  logic                  l1_idle,
  input  logic                  wmb_idle,
  input  logic                  dma_change_idle,
  input  logic                  err_valid,
  input  logic [1:0]            err_bank,
  input  logic [5:0]            err_set,
  input  logic [1:0]            err_way,
  input  logic [NUM_BANKS-1:0]  bank_running,
  input  logic [NUM_BANKS-1:0]  bank_row_toggle,

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  output logic                  cfg_bank_valid,
  input  logic                  cfg_bank_ready,
  output logic [2:0]            cfg_bank_op,
  output logic                  cfg_bank_sram,
  output logic [27:0]           cfg_bank_addr,
  output logic [ID_BITS-1:0]    cfg_bank_id,
  output logic [127:0]          cfg_bank_wdata,
  output logic [15:0]           cfg_bank_wstrb,
  input  logic                  cfg_rsp_valid,
  output logic                  cfg_rsp_ready
);

  logic                core_up;
  logic                req;
  logic                req_write;
  logic [11:0]         req_addr;
  logic [7:0]          req_wdata;
  logic                req_wstrb;
  logic                ack;
  logic [31:0]         ack_rdata;
  logic [1:0]          ack_resp;
  logic                change_start;
  logic [NUM_WAYS-1:0] change_mode;
  logic                op_start;
  logic [1:0]          op_code;
  logic [NUM_WAYS-1:0] op_mask;
  logic                change_busy;
  logic                op_busy;

  // --------------------------------------------------------------------------
  // cfg_clk side
  // --------------------------------------------------------------------------
  l2c_cfg_slave u_slave (
    .clk         (cfg_clk_int),
    .rst_n       (cfg_rst_sync_n),
    .port_rst_n  (cfg_port_rst_n),
    .core_rst_n  (cfg_core_rst_sync_n),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .core_up     (core_up),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_resp    (ack_resp)
  );

  // --------------------------------------------------------------------------
  // core_clk side
  // --------------------------------------------------------------------------
  l2c_cfg_regs u_regs (
    .clk             (core_clk_int),
    .rst_n           (core_rst_sync_n),
    .edge_rst_n      (core_rst_edge_n),
    .core_up         (core_up),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_resp        (ack_resp),
    .change_start    (change_start),
    .change_mode     (change_mode),
    .op_start        (op_start),
    .op_code         (op_code),
    .op_mask         (op_mask),
    .change_busy     (change_busy),
    .op_busy         (op_busy),
    .way_sram        (way_sram),
    .way_changing    (way_changing),
    .err_valid       (err_valid),
    .err_bank        (err_bank),
    .err_set         (err_set),
    .err_way         (err_way),
    .bank_running    (bank_running),
    .bank_row_toggle (bank_row_toggle)
  );

  l2c_cfg_sweep u_sweep (
    .clk             (core_clk_int),
    .rst_n           (core_rst_sync_n),
    .change_start    (change_start),
    .change_mode     (change_mode),
    .op_start        (op_start),
    .op_code         (op_code),
    .op_mask         (op_mask),
    .change_busy     (change_busy),
    .op_busy         (op_busy),
    .way_sram        (way_sram),
    .way_alloc       (way_alloc),
    .way_changing    (way_changing),
    .l1_hold         (l1_hold),
    .l1_way_changing (l1_way_changing),
    .l1_idle         (l1_idle),
    .wmb_idle        (wmb_idle),
    .dma_change_idle (dma_change_idle),
    .cfg_bank_valid  (cfg_bank_valid),
    .cfg_bank_ready  (cfg_bank_ready),
    .cfg_bank_op     (cfg_bank_op),
    .cfg_bank_sram   (cfg_bank_sram),
    .cfg_bank_addr   (cfg_bank_addr),
    .cfg_bank_id     (cfg_bank_id),
    .cfg_bank_wdata  (cfg_bank_wdata),
    .cfg_bank_wstrb  (cfg_bank_wstrb),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_ready   (cfg_rsp_ready)
  );

endmodule
