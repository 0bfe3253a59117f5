// ============================================================================
// issoire_l2c.sv : top level of the L2 controller
// ============================================================================

module issoire_l2c
  import l2c_pkg::*;
(
  // --------------------------------------------------------------------------
  // Clocks, resets and test
  // --------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         dma_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         dma_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // --------------------------------------------------------------------------
  // L1 program port
  // --------------------------------------------------------------------------
  input  logic         l1p_req_valid,
  output logic         l1p_req_ready,
  input  logic [31:0]  l1p_req_addr,
  input  logic [3:0]   l1p_req_id,
  output logic         l1p_rsp_valid,
  input  logic         l1p_rsp_ready,
  output logic [63:0]  l1p_rsp_data,
  output logic [3:0]   l1p_rsp_id,
  output logic         l1p_rsp_last,
  output logic         l1p_rsp_err,

  // --------------------------------------------------------------------------
  // L1 data port
  // --------------------------------------------------------------------------
  input  logic         l1d_req_valid,
  output logic         l1d_req_ready,
  input  logic         l1d_req_write,
  input  logic [31:0]  l1d_req_addr,
  input  logic [3:0]   l1d_req_id,
  input  logic [63:0]  l1d_req_wdata,
  input  logic [7:0]   l1d_req_wstrb,
  output logic         l1d_rsp_valid,
  input  logic         l1d_rsp_ready,
  output logic [63:0]  l1d_rsp_data,
  output logic [3:0]   l1d_rsp_id,
  output logic         l1d_rsp_last,
  output logic         l1d_rsp_err,

  // --------------------------------------------------------------------------
  // L1 snoop port
  // --------------------------------------------------------------------------
  output logic         snp_req_valid,
  input  logic         snp_req_ready,
  output logic [31:0]  snp_req_addr,
  output logic         snp_req_inv,
  input  logic         snp_rsp_valid,
  output logic         snp_rsp_ready,
  input  logic         snp_rsp_dirty,
  input  logic         snp_rsp_held,
  input  logic [63:0]  snp_rsp_data,
  input  logic         snp_rsp_last,

  // --------------------------------------------------------------------------
  // Memory-side port
  // --------------------------------------------------------------------------
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [31:0]  mem_req_addr,
  output logic [63:0]  mem_req_wdata,
  output logic         mem_req_last,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [63:0]  mem_rsp_data,
  input  logic         mem_rsp_last,

  // --------------------------------------------------------------------------
  // DMA port, AXI4 slave
  // --------------------------------------------------------------------------
  input  logic [3:0]   dma_awid,
  input  logic [31:0]  dma_awaddr,
  input  logic [7:0]   dma_awlen,
  input  logic [2:0]   dma_awsize,
  input  logic [1:0]   dma_awburst,
  input  logic         dma_awvalid,
  output logic         dma_awready,
  input  logic [63:0]  dma_wdata,
  input  logic [7:0]   dma_wstrb,
  input  logic         dma_wlast,
  input  logic         dma_wvalid,
  output logic         dma_wready,
  output logic [3:0]   dma_bid,
  output logic [1:0]   dma_bresp,
  output logic         dma_bvalid,
  input  logic         dma_bready,
  input  logic [3:0]   dma_arid,
  input  logic [31:0]  dma_araddr,
  input  logic [7:0]   dma_arlen,
  input  logic [2:0]   dma_arsize,
  input  logic [1:0]   dma_arburst,
  input  logic         dma_arvalid,
  output logic         dma_arready,
  output logic [3:0]   dma_rid,
  output logic [63:0]  dma_rdata,
  output logic [1:0]   dma_rresp,
  output logic         dma_rlast,
  output logic         dma_rvalid,
  input  logic         dma_rready,

  // --------------------------------------------------------------------------
  // Configuration port, AXI4-Lite slave
  // --------------------------------------------------------------------------
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic                          core_clk_int;
  logic                          cfg_clk_int;
  logic                          dma_clk_int;
  logic [NUM_BANKS-1:0]          bank_clk;
  logic                          core_rst_sync_n;
  logic                          core_rst_edge_n;
  logic                          cfg_rst_sync_n;
  logic                          cfg_port_rst_n;
  logic                          cfg_core_rst_sync_n;
  logic                          dma_rst_sync_n;
  logic                          dma_core_rst_sync_n;
  logic                          dma_core_rst_seen;
  logic                          core_link_rst_sync_n;
  logic                          dma_link_rst_sync_n;
  // bank_fall copies: crossbar (request and response side of each bank,
  // refill), L1 ports
  localparam int unsigned FALL_XBAR   = 2 * NUM_BANKS + 1;
  localparam int unsigned FALL_L1     = FALL_XBAR;
  localparam int unsigned FALL_COPIES = FALL_XBAR + 1;

  logic [FALL_COPIES-1:0]        bank_fall;
  logic [NUM_BANKS-1:0]          bank_running;
  logic [NUM_BANKS-1:0]          bank_wake;
  logic [NUM_BANKS-1:0]          bank_idle;

  l2c_cru #(
    .FALL_COPIES (FALL_COPIES)
  ) u_cru (
    .core_clk             (core_clk),
    .cfg_clk              (cfg_clk),
    .dma_clk              (dma_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .dma_rst_n            (dma_rst_n),
    .test_mode            (test_mode),
    .bank_wake            (bank_wake),
    .bank_idle            (bank_idle),
    .core_clk_int         (core_clk_int),
    .cfg_clk_int          (cfg_clk_int),
    .dma_clk_int          (dma_clk_int),
    .bank_clk             (bank_clk),
    .core_rst_sync_n      (core_rst_sync_n),
    .core_rst_edge_n      (core_rst_edge_n),
    .cfg_rst_sync_n       (cfg_rst_sync_n),
    .cfg_port_rst_n       (cfg_port_rst_n),
    .cfg_core_rst_sync_n  (cfg_core_rst_sync_n),
    .dma_rst_sync_n       (dma_rst_sync_n),
    .dma_core_rst_sync_n  (dma_core_rst_sync_n),
    .dma_core_rst_seen    (dma_core_rst_seen),
    .dma_rst_core_sync_n  (),
    .core_link_rst_sync_n (core_link_rst_sync_n),
    .dma_link_rst_sync_n  (dma_link_rst_sync_n),
    .bank_fall            (bank_fall),
    .bank_running         (bank_running)
  );

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------
  logic                          l1_bank_valid;
  logic                          l1_bank_ready;
  logic [2:0]                    l1_bank_op;
  logic                          l1_bank_sram;
  logic [27:0]                   l1_bank_addr;
  logic [ID_BITS-1:0]            l1_bank_id;
  logic [127:0]                  l1_bank_wdata;
  logic [15:0]                   l1_bank_wstrb;

  logic [NUM_BANKS-1:0]          wmb_bank_valid;
  logic [NUM_BANKS-1:0]          wmb_bank_ready;
  logic [2:0]                    wmb_bank_op;
  logic [NUM_BANKS-1:0]          wmb_bank_sram;
  logic [NUM_BANKS-1:0][27:0]    wmb_bank_addr;
  logic [ID_BITS-1:0]            wmb_bank_id;
  logic [NUM_BANKS-1:0][127:0]   wmb_bank_wdata;
  logic [NUM_BANKS-1:0][15:0]    wmb_bank_wstrb;
  logic [NUM_BANKS-1:0]          wmb_bank_pending;

  logic                          dma_bank_valid;
  logic                          dma_bank_ready;
  logic [2:0]                    dma_bank_op;
  logic                          dma_bank_sram;
  logic [27:0]                   dma_bank_addr;
  logic [ID_BITS-1:0]            dma_bank_id;
  logic [127:0]                  dma_bank_wdata;
  logic [15:0]                   dma_bank_wstrb;
  logic                          dma_read_valid;
  logic                          dma_read_ready;
  logic [27:0]                   dma_read_addr;
  logic [ID_BITS-1:0]            dma_read_id;

  logic                          cfg_bank_valid;
  logic                          cfg_bank_ready;
  logic [2:0]                    cfg_bank_op;
  logic                          cfg_bank_sram;
  logic [27:0]                   cfg_bank_addr;
  logic [ID_BITS-1:0]            cfg_bank_id;
  logic [127:0]                  cfg_bank_wdata;
  logic [15:0]                   cfg_bank_wstrb;

  logic [1:0]                    l1p_row_valid;
  logic [1:0]                    l1p_row_return;
  logic [1:0][ID_BITS-1:0]       l1p_row_id;
  logic [1:0]                    l1p_row_err;
  logic [1:0][127:0]             l1p_row_data;
  logic                          l1p_stream_valid;
  logic [2:0]                    l1p_stream_entry;

  logic [1:0]                    l1d_row_valid;
  logic [1:0]                    l1d_row_return;
  logic [1:0][ID_BITS-1:0]       l1d_row_id;
  logic [1:0]                    l1d_row_err;
  logic [1:0][127:0]             l1d_row_data;
  logic                          l1d_stream_valid;
  logic [2:0]                    l1d_stream_entry;
  logic [NUM_BANKS-1:0]          bank_room;
  logic [NUM_BANKS-1:0]          bank_credit;

  logic                          dma_row_valid;
  logic                          dma_row_ready;
  logic [ID_BITS-1:0]            dma_row_id;
  logic                          dma_row_err;
  logic [127:0]                  dma_row_data;

  logic                          cfg_row_valid;
  logic                          cfg_row_ready;

  logic                          mem_row_valid;
  logic                          mem_row_ready;
  logic [1:0]                    mem_row_kind;
  logic                          mem_row_last;
  logic [127:0]                  mem_row_data;
  logic [1:0]                    mem_row_bank;

  logic                          fill_valid;
  logic                          fill_ready;
  logic [1:0]                    fill_bank;
  logic [127:0]                  fill_data;

  logic                          write_valid;
  logic                          write_ready;
  logic [31:3]                   write_addr;
  logic [63:0]                   write_data;
  logic [7:0]                    write_strb;

  logic [NUM_WAYS-1:0]           way_sram;
  logic [NUM_WAYS-1:0]           way_alloc;
  logic [NUM_WAYS-1:0]           way_changing;
  logic                          l1_hold;
  logic [NUM_WAYS-1:0]           l1_way_changing;
  logic                          l1_idle;
  logic                          wmb_idle;
  logic                          dma_change_idle;

  logic                          l1d_accept_valid;
  logic [24:0]                   l1d_accept_line;
  logic [24:0]                   dma_query_line;
  logic                          l1d_line_busy;
  logic [3:0]                    dma_entry_busy;
  logic [3:0][24:0]              dma_entry_line;
  logic [3:0]                    wmb_entry_valid;
  logic [3:0][24:0]              wmb_entry_line;
  logic [NUM_BANKS-1:0]          wmb_row_pending;
  logic [NUM_BANKS-1:0][22:0]    wmb_row_line;
  logic                          wmb_line_busy;
  logic                          snoop_active;
  logic [24:0]                   snoop_line;
  logic [24:0]                   dma_issue_line;
  logic                          wmb_issue_busy;
  logic [1:0]                    l1d_write_held;
  logic [1:0][24:0]              l1d_write_line;

  logic                          err_valid;
  logic [1:0]                    err_bank;
  logic [5:0]                    err_set;
  logic [1:0]                    err_way;

  // --------------------------------------------------------------------------
  // L1 ports and miss entries
  // --------------------------------------------------------------------------
  l2c_l1_port u_l1_port (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .bank_fall        (bank_fall[FALL_L1]),
    .l1p_req_valid    (l1p_req_valid),
    .l1p_req_ready    (l1p_req_ready),
    .l1p_req_addr     (l1p_req_addr),
    .l1p_req_id       (l1p_req_id),
    .l1p_rsp_valid    (l1p_rsp_valid),
    .l1p_rsp_ready    (l1p_rsp_ready),
    .l1p_rsp_data     (l1p_rsp_data),
    .l1p_rsp_id       (l1p_rsp_id),
    .l1p_rsp_last     (l1p_rsp_last),
    .l1p_rsp_err      (l1p_rsp_err),
    .l1d_req_valid    (l1d_req_valid),
    .l1d_req_ready    (l1d_req_ready),
    .l1d_req_write    (l1d_req_write),
    .l1d_req_addr     (l1d_req_addr),
    .l1d_req_id       (l1d_req_id),
    .l1d_req_wdata    (l1d_req_wdata),
    .l1d_req_wstrb    (l1d_req_wstrb),
    .l1d_rsp_valid    (l1d_rsp_valid),
    .l1d_rsp_ready    (l1d_rsp_ready),
    .l1d_rsp_data     (l1d_rsp_data),
    .l1d_rsp_id       (l1d_rsp_id),
    .l1d_rsp_last     (l1d_rsp_last),
    .l1d_rsp_err      (l1d_rsp_err),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_strb       (write_strb),
    .l1_bank_valid    (l1_bank_valid),
    .l1_bank_ready    (l1_bank_ready),
    .l1_bank_op       (l1_bank_op),
    .l1_bank_sram     (l1_bank_sram),
    .l1_bank_addr     (l1_bank_addr),
    .l1_bank_id       (l1_bank_id),
    .l1_bank_wdata    (l1_bank_wdata),
    .l1_bank_wstrb    (l1_bank_wstrb),
    .l1p_row_valid    (l1p_row_valid),
    .l1p_row_return   (l1p_row_return),
    .l1p_row_id       (l1p_row_id),
    .l1p_row_err      (l1p_row_err),
    .l1p_row_data     (l1p_row_data),
    .l1p_stream_valid (l1p_stream_valid),
    .l1p_stream_entry (l1p_stream_entry),
    .l1d_row_valid    (l1d_row_valid),
    .l1d_row_return   (l1d_row_return),
    .l1d_row_id       (l1d_row_id),
    .l1d_row_err      (l1d_row_err),
    .l1d_row_data     (l1d_row_data),
    .l1d_stream_valid (l1d_stream_valid),
    .l1d_stream_entry (l1d_stream_entry),
    .bank_room        (bank_room),
    .bank_credit      (bank_credit),
    .way_sram         (way_sram),
    .way_changing     (l1_way_changing),
    .l1_hold          (l1_hold),
    .l1_idle          (l1_idle),
    .l1d_accept_valid (l1d_accept_valid),
    .l1d_accept_line  (l1d_accept_line),
    .dma_query_line   (dma_query_line),
    .l1d_line_busy    (l1d_line_busy),
    .l1d_write_held   (l1d_write_held),
    .l1d_write_line   (l1d_write_line),
    .dma_entry_busy   (dma_entry_busy),
    .dma_entry_line   (dma_entry_line),
    .wmb_entry_valid  (wmb_entry_valid),
    .wmb_entry_line   (wmb_entry_line),
    .wmb_row_pending  (wmb_row_pending),
    .wmb_row_line     (wmb_row_line)
  );

  // --------------------------------------------------------------------------
  // Write-merge buffer
  // --------------------------------------------------------------------------
  l2c_wmb u_wmb (
    .clk            (core_clk_int),
    .rst_n          (core_rst_sync_n),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .wmb_bank_valid (wmb_bank_valid),
    .wmb_bank_ready (wmb_bank_ready),
    .wmb_bank_op    (wmb_bank_op),
    .wmb_bank_sram  (wmb_bank_sram),
    .wmb_bank_addr  (wmb_bank_addr),
    .wmb_bank_id    (wmb_bank_id),
    .wmb_bank_wdata (wmb_bank_wdata),
    .wmb_bank_wstrb (wmb_bank_wstrb),
    .wmb_bank_pending (wmb_bank_pending),
    .way_sram       (way_sram),
    .way_changing   (l1_way_changing),
    .wmb_entry_valid (wmb_entry_valid),
    .wmb_entry_line  (wmb_entry_line),
    .wmb_row_pending (wmb_row_pending),
    .wmb_row_line    (wmb_row_line),
    .dma_query_line (dma_query_line),
    .wmb_line_busy  (wmb_line_busy),
    .dma_issue_line (dma_issue_line),
    .wmb_issue_busy (wmb_issue_busy),
    .snoop_active   (snoop_active),
    .snoop_line     (snoop_line)
  );

  // --------------------------------------------------------------------------
  // DMA port
  // --------------------------------------------------------------------------
  l2c_dma_port u_dma_port (
    .dma_clk_int          (dma_clk_int),
    .dma_rst_sync_n       (dma_rst_sync_n),
    .dma_core_rst_sync_n  (dma_core_rst_sync_n),
    .dma_core_rst_seen    (dma_core_rst_seen),
    .core_clk_int         (core_clk_int),
    .core_rst_sync_n      (core_rst_sync_n),
    .core_link_rst_sync_n (core_link_rst_sync_n),
    .dma_link_rst_sync_n  (dma_link_rst_sync_n),
    .dma_awid             (dma_awid),
    .dma_awaddr           (dma_awaddr),
    .dma_awlen            (dma_awlen),
    .dma_awsize           (dma_awsize),
    .dma_awburst          (dma_awburst),
    .dma_awvalid          (dma_awvalid),
    .dma_awready          (dma_awready),
    .dma_wdata            (dma_wdata),
    .dma_wstrb            (dma_wstrb),
    .dma_wlast            (dma_wlast),
    .dma_wvalid           (dma_wvalid),
    .dma_wready           (dma_wready),
    .dma_bid              (dma_bid),
    .dma_bresp            (dma_bresp),
    .dma_bvalid           (dma_bvalid),
    .dma_bready           (dma_bready),
    .dma_arid             (dma_arid),
    .dma_araddr           (dma_araddr),
    .dma_arlen            (dma_arlen),
    .dma_arsize           (dma_arsize),
    .dma_arburst          (dma_arburst),
    .dma_arvalid          (dma_arvalid),
    .dma_arready          (dma_arready),
    .dma_rid              (dma_rid),
    .dma_rdata            (dma_rdata),
    .dma_rresp            (dma_rresp),
    .dma_rlast            (dma_rlast),
    .dma_rvalid           (dma_rvalid),
    .dma_rready           (dma_rready),
    .snp_req_valid        (snp_req_valid),
    .snp_req_ready        (snp_req_ready),
    .snp_req_addr         (snp_req_addr),
    .snp_req_inv          (snp_req_inv),
    .snp_rsp_valid        (snp_rsp_valid),
    .snp_rsp_ready        (snp_rsp_ready),
    .snp_rsp_dirty        (snp_rsp_dirty),
    .snp_rsp_held         (snp_rsp_held),
    .snp_rsp_data         (snp_rsp_data),
    .snp_rsp_last         (snp_rsp_last),
    .dma_bank_valid       (dma_bank_valid),
    .dma_bank_ready       (dma_bank_ready),
    .dma_bank_op          (dma_bank_op),
    .dma_bank_sram        (dma_bank_sram),
    .dma_bank_addr        (dma_bank_addr),
    .dma_bank_id          (dma_bank_id),
    .dma_bank_wdata       (dma_bank_wdata),
    .dma_bank_wstrb       (dma_bank_wstrb),
    .dma_read_valid       (dma_read_valid),
    .dma_read_ready       (dma_read_ready),
    .dma_read_addr        (dma_read_addr),
    .dma_read_id          (dma_read_id),
    .dma_rsp_valid        (dma_row_valid),
    .dma_rsp_ready        (dma_row_ready),
    .dma_rsp_id           (dma_row_id),
    .dma_rsp_err          (dma_row_err),
    .dma_rsp_data         (dma_row_data),
    .way_sram             (way_sram),
    .way_changing         (way_changing),
    .dma_change_idle      (dma_change_idle),
    .l1d_accept_valid     (l1d_accept_valid),
    .l1d_accept_line      (l1d_accept_line),
    .dma_query_line       (dma_query_line),
    .l1d_line_busy        (l1d_line_busy),
    .wmb_line_busy        (wmb_line_busy),
    .snoop_active         (snoop_active),
    .snoop_line           (snoop_line),
    .dma_issue_line       (dma_issue_line),
    .wmb_issue_busy       (wmb_issue_busy),
    .l1d_write_held       (l1d_write_held),
    .l1d_write_line       (l1d_write_line),
    .dma_entry_busy       (dma_entry_busy),
    .dma_entry_line       (dma_entry_line)
  );

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]          bank_row_toggle;

  l2c_cfg_port u_cfg_port (
    .cfg_clk_int         (cfg_clk_int),
    .cfg_rst_sync_n      (cfg_rst_sync_n),
    .cfg_port_rst_n      (cfg_port_rst_n),
    .cfg_core_rst_sync_n (cfg_core_rst_sync_n),
    .core_clk_int        (core_clk_int),
    .core_rst_sync_n     (core_rst_sync_n),
    .core_rst_edge_n     (core_rst_edge_n),
    .cfg_awaddr          (cfg_awaddr),
    .cfg_awvalid         (cfg_awvalid),
    .cfg_awready         (cfg_awready),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_wvalid          (cfg_wvalid),
    .cfg_wready          (cfg_wready),
    .cfg_bresp           (cfg_bresp),
    .cfg_bvalid          (cfg_bvalid),
    .cfg_bready          (cfg_bready),
    .cfg_araddr          (cfg_araddr),
    .cfg_arvalid         (cfg_arvalid),
    .cfg_arready         (cfg_arready),
    .cfg_rdata           (cfg_rdata),
    .cfg_rresp           (cfg_rresp),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rready          (cfg_rready),
    .cfg_bank_valid      (cfg_bank_valid),
    .cfg_bank_ready      (cfg_bank_ready),
    .cfg_bank_op         (cfg_bank_op),
    .cfg_bank_sram       (cfg_bank_sram),
    .cfg_bank_addr       (cfg_bank_addr),
    .cfg_bank_id         (cfg_bank_id),
    .cfg_bank_wdata      (cfg_bank_wdata),
    .cfg_bank_wstrb      (cfg_bank_wstrb),
    .cfg_rsp_valid       (cfg_row_valid),
    .cfg_rsp_ready       (cfg_row_ready),
    .way_sram            (way_sram),
    .way_alloc           (way_alloc),
    .way_changing        (way_changing),
    .l1_hold             (l1_hold),
    .l1_way_changing     (l1_way_changing),
    .l1_idle             (l1_idle),
    .wmb_idle            (wmb_idle),
    .dma_change_idle     (dma_change_idle),
    .err_valid           (err_valid),
    .err_bank            (err_bank),
    .err_set             (err_set),
    .err_way             (err_way),
    .bank_running        (bank_running),
    .bank_row_toggle     (bank_row_toggle)
  );

  // --------------------------------------------------------------------------
  // Memory-side port
  // --------------------------------------------------------------------------
  l2c_mem_port u_mem_port (
    .clk           (core_clk_int),
    .rst_n         (core_rst_sync_n),
    .row_valid     (mem_row_valid),
    .row_ready     (mem_row_ready),
    .row_kind      (mem_row_kind),
    .row_last      (mem_row_last),
    .row_data      (mem_row_data),
    .row_bank      (mem_row_bank),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_last  (mem_req_last),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_last  (mem_rsp_last),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_bank     (fill_bank),
    .fill_data     (fill_data)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]          bank_req_valid;
  logic [NUM_BANKS-1:0][2:0]     bank_req_op;
  logic [NUM_BANKS-1:0]          bank_req_sram;
  logic [NUM_BANKS-1:0][27:0]    bank_req_addr;
  logic [NUM_BANKS-1:0][6:0]     bank_req_id;
  logic [NUM_BANKS-1:0][127:0]   bank_req_wdata;
  logic [NUM_BANKS-1:0][15:0]    bank_req_wstrb;
  logic [NUM_BANKS-1:0]          bank_fill_valid;
  logic [NUM_BANKS-1:0][127:0]   bank_fill_data;
  logic [NUM_BANKS-1:0]          bank_rsp_valid;
  logic [NUM_BANKS-1:0][1:0]     bank_rsp_kind;
  logic [NUM_BANKS-1:0][6:0]     bank_rsp_id;
  logic [NUM_BANKS-1:0]          bank_rsp_last;
  logic [NUM_BANKS-1:0]          bank_rsp_err;
  logic [NUM_BANKS-1:0][127:0]   bank_rsp_data;
  logic [NUM_WAYS-1:0]           bank_way_sram;
  logic [NUM_WAYS-1:0]           bank_way_alloc;
  logic [NUM_BANKS-1:0]          bank_rsp_credit;
  logic [NUM_BANKS-1:0]          bank_req_credit;
  logic [NUM_BANKS-1:0]          bank_ctl_idle;
  logic [NUM_BANKS-1:0]          bank_ctl_miss_room;

  l2c_xbar u_xbar (
    .clk             (core_clk_int),
    .rst_n           (core_rst_sync_n),
    .bank_fall       (bank_fall[FALL_XBAR-1:0]),
    .l1_bank_valid   (l1_bank_valid),
    .l1_bank_ready   (l1_bank_ready),
    .l1_bank_op      (l1_bank_op),
    .l1_bank_sram    (l1_bank_sram),
    .l1_bank_addr    (l1_bank_addr),
    .l1_bank_id      (l1_bank_id),
    .l1_bank_wdata   (l1_bank_wdata),
    .l1_bank_wstrb   (l1_bank_wstrb),
    .wmb_bank_valid  (wmb_bank_valid),
    .wmb_bank_ready  (wmb_bank_ready),
    .wmb_bank_op     (wmb_bank_op),
    .wmb_bank_sram   (wmb_bank_sram),
    .wmb_bank_addr   (wmb_bank_addr),
    .wmb_bank_id     (wmb_bank_id),
    .wmb_bank_wdata  (wmb_bank_wdata),
    .wmb_bank_wstrb  (wmb_bank_wstrb),
    .wmb_bank_pending (wmb_bank_pending),
    .dma_bank_valid  (dma_bank_valid),
    .dma_bank_ready  (dma_bank_ready),
    .dma_bank_op     (dma_bank_op),
    .dma_bank_sram   (dma_bank_sram),
    .dma_bank_addr   (dma_bank_addr),
    .dma_bank_id     (dma_bank_id),
    .dma_bank_wdata  (dma_bank_wdata),
    .dma_bank_wstrb  (dma_bank_wstrb),
    .dma_read_valid  (dma_read_valid),
    .dma_read_ready  (dma_read_ready),
    .dma_read_addr   (dma_read_addr),
    .dma_read_id     (dma_read_id),
    .cfg_bank_valid  (cfg_bank_valid),
    .cfg_bank_ready  (cfg_bank_ready),
    .cfg_bank_op     (cfg_bank_op),
    .cfg_bank_sram   (cfg_bank_sram),
    .cfg_bank_addr   (cfg_bank_addr),
    .cfg_bank_id     (cfg_bank_id),
    .cfg_bank_wdata  (cfg_bank_wdata),
    .cfg_bank_wstrb  (cfg_bank_wstrb),
    .l1p_rsp_valid   (l1p_row_valid),
    .l1p_rsp_return  (l1p_row_return),
    .l1p_rsp_id      (l1p_row_id),
    .l1p_rsp_err     (l1p_row_err),
    .l1p_rsp_data    (l1p_row_data),
    .l1p_stream_valid (l1p_stream_valid),
    .l1p_stream_entry (l1p_stream_entry),
    .l1d_rsp_valid   (l1d_row_valid),
    .l1d_rsp_return  (l1d_row_return),
    .l1d_rsp_id      (l1d_row_id),
    .l1d_rsp_err     (l1d_row_err),
    .l1d_rsp_data    (l1d_row_data),
    .l1d_stream_valid (l1d_stream_valid),
    .l1d_stream_entry (l1d_stream_entry),
    .dma_rsp_valid   (dma_row_valid),
    .dma_rsp_ready   (dma_row_ready),
    .dma_rsp_id      (dma_row_id),
    .dma_rsp_err     (dma_row_err),
    .dma_rsp_data    (dma_row_data),
    .cfg_rsp_valid   (cfg_row_valid),
    .cfg_rsp_ready   (cfg_row_ready),
    .mem_rsp_valid   (mem_row_valid),
    .mem_rsp_ready   (mem_row_ready),
    .mem_rsp_kind    (mem_row_kind),
    .mem_rsp_last    (mem_row_last),
    .mem_rsp_data    (mem_row_data),
    .mem_rsp_bank    (mem_row_bank),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_bank       (fill_bank),
    .fill_data       (fill_data),
    .way_sram        (way_sram),
    .way_alloc       (way_alloc),
    .err_valid       (err_valid),
    .err_bank        (err_bank),
    .err_set         (err_set),
    .err_way         (err_way),
    .wmb_idle        (wmb_idle),
    .bank_wake       (bank_wake),
    .bank_idle       (bank_idle),
    .bank_room       (bank_room),
    .bank_credit     (bank_credit),
    .bank_req_valid  (bank_req_valid),
    .bank_req_op     (bank_req_op),
    .bank_req_sram   (bank_req_sram),
    .bank_req_addr   (bank_req_addr),
    .bank_req_id     (bank_req_id),
    .bank_req_wdata  (bank_req_wdata),
    .bank_req_wstrb  (bank_req_wstrb),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_data  (bank_fill_data),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_kind   (bank_rsp_kind),
    .bank_rsp_id     (bank_rsp_id),
    .bank_rsp_last   (bank_rsp_last),
    .bank_rsp_err    (bank_rsp_err),
    .bank_rsp_data   (bank_rsp_data),
    .bank_way_sram   (bank_way_sram),
    .bank_way_alloc  (bank_way_alloc),
    .bank_rsp_credit (bank_rsp_credit),
    .bank_req_credit (bank_req_credit),
    .bank_ctl_miss_room (bank_ctl_miss_room),
    .bank_ctl_idle   (bank_ctl_idle)
  );

  // --------------------------------------------------------------------------
  // Bank partitions
  // --------------------------------------------------------------------------
  // Chains 0 to 7 run through the partitions, two each; chains 8 to 11 are
  // the top's own and are stitched at scan insertion.
  assign scan_out[11:8] = '0;

  l2c_bank u_bank0 (
    .bank_clk       (bank_clk[0]),
    .bank_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .req_valid      (bank_req_valid[0]),
    .req_op         (bank_req_op[0]),
    .req_sram       (bank_req_sram[0]),
    .req_addr       (bank_req_addr[0]),
    .req_id         (bank_req_id[0]),
    .req_wdata      (bank_req_wdata[0]),
    .req_wstrb      (bank_req_wstrb[0]),
    .req_fill_valid (bank_fill_valid[0]),
    .req_fill_data  (bank_fill_data[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_kind       (bank_rsp_kind[0]),
    .rsp_id         (bank_rsp_id[0]),
    .rsp_last       (bank_rsp_last[0]),
    .rsp_err        (bank_rsp_err[0]),
    .rsp_data       (bank_rsp_data[0]),
    .ctl_way_sram   (bank_way_sram),
    .ctl_way_alloc  (bank_way_alloc),
    .ctl_rsp_credit (bank_rsp_credit[0]),
    .ctl_req_credit (bank_req_credit[0]),
    .ctl_line_return (1'b1),
    .ctl_miss_room   (bank_ctl_miss_room[0]),
    .ctl_idle       (bank_ctl_idle[0]),
    .ctl_row_toggle (bank_row_toggle[0])
  );

  l2c_bank u_bank1 (
    .bank_clk       (bank_clk[1]),
    .bank_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .req_valid      (bank_req_valid[1]),
    .req_op         (bank_req_op[1]),
    .req_sram       (bank_req_sram[1]),
    .req_addr       (bank_req_addr[1]),
    .req_id         (bank_req_id[1]),
    .req_wdata      (bank_req_wdata[1]),
    .req_wstrb      (bank_req_wstrb[1]),
    .req_fill_valid (bank_fill_valid[1]),
    .req_fill_data  (bank_fill_data[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_kind       (bank_rsp_kind[1]),
    .rsp_id         (bank_rsp_id[1]),
    .rsp_last       (bank_rsp_last[1]),
    .rsp_err        (bank_rsp_err[1]),
    .rsp_data       (bank_rsp_data[1]),
    .ctl_way_sram   (bank_way_sram),
    .ctl_way_alloc  (bank_way_alloc),
    .ctl_rsp_credit (bank_rsp_credit[1]),
    .ctl_req_credit (bank_req_credit[1]),
    .ctl_line_return (1'b1),
    .ctl_miss_room   (bank_ctl_miss_room[1]),
    .ctl_idle       (bank_ctl_idle[1]),
    .ctl_row_toggle (bank_row_toggle[1])
  );

  l2c_bank u_bank2 (
    .bank_clk       (bank_clk[2]),
    .bank_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .req_valid      (bank_req_valid[2]),
    .req_op         (bank_req_op[2]),
    .req_sram       (bank_req_sram[2]),
    .req_addr       (bank_req_addr[2]),
    .req_id         (bank_req_id[2]),
    .req_wdata      (bank_req_wdata[2]),
    .req_wstrb      (bank_req_wstrb[2]),
    .req_fill_valid (bank_fill_valid[2]),
    .req_fill_data  (bank_fill_data[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_kind       (bank_rsp_kind[2]),
    .rsp_id         (bank_rsp_id[2]),
    .rsp_last       (bank_rsp_last[2]),
    .rsp_err        (bank_rsp_err[2]),
    .rsp_data       (bank_rsp_data[2]),
    .ctl_way_sram   (bank_way_sram),
    .ctl_way_alloc  (bank_way_alloc),
    .ctl_rsp_credit (bank_rsp_credit[2]),
    .ctl_req_credit (bank_req_credit[2]),
    .ctl_line_return (1'b1),
    .ctl_miss_room   (bank_ctl_miss_room[2]),
    .ctl_idle       (bank_ctl_idle[2]),
    .ctl_row_toggle (bank_row_toggle[2])
  );

  l2c_bank u_bank3 (
    .bank_clk       (bank_clk[3]),
    .bank_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .req_valid      (bank_req_valid[3]),
    .req_op         (bank_req_op[3]),
    .req_sram       (bank_req_sram[3]),
    .req_addr       (bank_req_addr[3]),
    .req_id         (bank_req_id[3]),
    .req_wdata      (bank_req_wdata[3]),
    .req_wstrb      (bank_req_wstrb[3]),
    .req_fill_valid (bank_fill_valid[3]),
    .req_fill_data  (bank_fill_data[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_kind       (bank_rsp_kind[3]),
    .rsp_id         (bank_rsp_id[3]),
    .rsp_last       (bank_rsp_last[3]),
    .rsp_err        (bank_rsp_err[3]),
    .rsp_data       (bank_rsp_data[3]),
    .ctl_way_sram   (bank_way_sram),
    .ctl_way_alloc  (bank_way_alloc),
    .ctl_rsp_credit (bank_rsp_credit[3]),
    .ctl_req_credit (bank_req_credit[3]),
    .ctl_line_return (1'b1),
    .ctl_miss_room   (bank_ctl_miss_room[3]),
    .ctl_idle       (bank_ctl_idle[3]),
    .ctl_row_toggle (bank_row_toggle[3])
  );

endmodule
