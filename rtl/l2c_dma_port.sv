// ============================================================================
// l2c_dma_port.sv : AXI4 DMA port with L1D snoop
// ============================================================================

module l2c_dma_port
  import l2c_pkg::*;
(
  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  input  logic                 dma_clk_int,
  input  logic                 dma_rst_sync_n,
  input  logic                 dma_core_rst_sync_n,
  input  logic                 core_clk_int,
  input  logic                 core_rst_sync_n,
  input  logic                 dma_rst_core_sync_n,

  // --------------------------------------------------------------------------
  // AXI4 slave
  // --------------------------------------------------------------------------
  input  logic [3:0]           dma_awid,
  input  logic [31:0]          dma_awaddr,
  input  logic [7:0]           dma_awlen,
  input  logic [2:0]           dma_awsize,
  input  logic [1:0]           dma_awburst,
  input  logic                 dma_awvalid,
  output logic                 dma_awready,
  input  logic [63:0]          dma_wdata,
  input  logic [7:0]           dma_wstrb,
  input  logic                 dma_wlast,
  input  logic                 dma_wvalid,
  output logic                 dma_wready,
  output logic [3:0]           dma_bid,
  output logic [1:0]           dma_bresp,
  output logic                 dma_bvalid,
  input  logic                 dma_bready,
  input  logic [3:0]           dma_arid,
  input  logic [31:0]          dma_araddr,
  input  logic [7:0]           dma_arlen,
  input  logic [2:0]           dma_arsize,
  input  logic [1:0]           dma_arburst,
  input  logic                 dma_arvalid,
  output logic                 dma_arready,
  output logic [3:0]           dma_rid,
  output logic [63:0]          dma_rdata,
  output logic [1:0]           dma_rresp,
  output logic                 dma_rlast,
  output logic                 dma_rvalid,
  input  logic                 dma_rready,

  // --------------------------------------------------------------------------
  // L1 snoop port
  // --------------------------------------------------------------------------
  output logic                 snp_req_valid,
  input  logic                 snp_req_ready,
  output logic [31:0]          snp_req_addr,
  output logic                 snp_req_inv,
  input  logic                 snp_rsp_valid,
  output logic                 snp_rsp_ready,
  input  logic                 snp_rsp_dirty,
  input  logic                 snp_rsp_held,
  input  logic [63:0]          snp_rsp_data,
  input  logic                 snp_rsp_last,

  // --------------------------------------------------------------------------
  // Ordering queries and way state
  // --------------------------------------------------------------------------
  input  logic                 l1d_accept_valid,
  input  logic [24:0]          l1d_accept_line,
  output logic [24:0]          dma_query_line,
  input  logic                 l1d_line_busy,
  input  logic                 wmb_line_busy,
  output logic [3:0]           dma_entry_busy,
  output logic [3:0][24:0]     dma_entry_line,
  output logic                 snoop_active,
  output logic [24:0]          dma_issue_line,
  input  logic                 wmb_issue_busy,
  input  logic [1:0]           l1d_write_held,
  input  logic [1:0][24:0]     l1d_write_line,
  output logic [24:0]          snoop_line,
  input  logic [NUM_WAYS-1:0]  way_sram,
  input  logic [NUM_WAYS-1:0]  way_changing,

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  output logic                 dma_bank_valid,
  input  logic                 dma_bank_ready,
  output logic [2:0]           dma_bank_op,
  output logic                 dma_bank_sram,
  output logic [27:0]          dma_bank_addr,
  output logic [ID_BITS-1:0]   dma_bank_id,
  output logic [127:0]         dma_bank_wdata,
  output logic [15:0]          dma_bank_wstrb,

  input  logic                 dma_rsp_valid,
  output logic                 dma_rsp_ready,
  input  logic [ID_BITS-1:0]   dma_rsp_id,
  input  logic                 dma_rsp_err,
  input  logic [127:0]         dma_rsp_data
);

  localparam int unsigned RBEAT_LOG2 = 3;

  // --------------------------------------------------------------------------
  // Reset groups
  // --------------------------------------------------------------------------
  // The FIFO halves and the link follow both resets on their side. The AXI
  // records and the core-side tracker each keep to their own reset.
  logic dma_side_rst_n;
  logic core_side_rst_n;

  assign dma_side_rst_n  = dma_rst_sync_n & dma_core_rst_sync_n;
  assign core_side_rst_n = core_rst_sync_n & dma_rst_core_sync_n;

  // --------------------------------------------------------------------------
  // Link state into the DMA domain
  // --------------------------------------------------------------------------
  logic linked;
  logic linked_at_dma;

  l2c_bit_sync u_link_sync (
    .clk   (dma_clk_int),
    .rst_n (dma_side_rst_n),
    .d     (linked),
    .q     (linked_at_dma)
  );

  // --------------------------------------------------------------------------
  // AXI4 slave
  // --------------------------------------------------------------------------
  logic                  cmd_in_valid;
  logic                  cmd_in_ready;
  logic [34:0]           cmd_in_data;
  logic                  wbeat_in_valid;
  logic                  wbeat_in_ready;
  logic [71:0]           wbeat_in_data;
  logic                  rbeat_out_valid;
  logic                  rbeat_out_ready;
  logic [64:0]           rbeat_out_data;
  logic                  bdone_out_valid;
  logic                  bdone_out_ready;
  logic                  bdone_out_data;

  l2c_dma_slave u_slave (
    .clk         (dma_clk_int),
    .rst_n       (dma_rst_sync_n),
    .core_rst_n  (dma_core_rst_sync_n),
    .linked      (linked_at_dma),
    .dma_awid    (dma_awid),
    .dma_awaddr  (dma_awaddr),
    .dma_awlen   (dma_awlen),
    .dma_awsize  (dma_awsize),
    .dma_awburst (dma_awburst),
    .dma_awvalid (dma_awvalid),
    .dma_awready (dma_awready),
    .dma_wdata   (dma_wdata),
    .dma_wstrb   (dma_wstrb),
    .dma_wlast   (dma_wlast),
    .dma_wvalid  (dma_wvalid),
    .dma_wready  (dma_wready),
    .dma_bid     (dma_bid),
    .dma_bresp   (dma_bresp),
    .dma_bvalid  (dma_bvalid),
    .dma_bready  (dma_bready),
    .dma_arid    (dma_arid),
    .dma_araddr  (dma_araddr),
    .dma_arlen   (dma_arlen),
    .dma_arsize  (dma_arsize),
    .dma_arburst (dma_arburst),
    .dma_arvalid (dma_arvalid),
    .dma_arready (dma_arready),
    .dma_rid     (dma_rid),
    .dma_rdata   (dma_rdata),
    .dma_rresp   (dma_rresp),
    .dma_rlast   (dma_rlast),
    .dma_rvalid  (dma_rvalid),
    .dma_rready  (dma_rready),
    .cmd_valid   (cmd_in_valid),
    .cmd_ready   (cmd_in_ready),
    .cmd_data    (cmd_in_data),
    .wbeat_valid (wbeat_in_valid),
    .wbeat_ready (wbeat_in_ready),
    .wbeat_data  (wbeat_in_data),
    .rbeat_valid (rbeat_out_valid),
    .rbeat_ready (rbeat_out_ready),
    .rbeat_data  (rbeat_out_data),
    .bdone_valid (bdone_out_valid),
    .bdone_ready (bdone_out_ready),
    .bdone_data  (bdone_out_data)
  );

  // --------------------------------------------------------------------------
  // Clock crossing FIFOs
  // --------------------------------------------------------------------------
  logic                  cmd_valid;
  logic                  cmd_ready;
  logic [34:0]           cmd_data;
  logic                  wbeat_valid;
  logic                  wbeat_ready;
  logic [71:0]           wbeat_data;
  logic                  rbeat_valid;
  logic                  rbeat_ready;
  logic [64:0]           rbeat_data;
  logic [RBEAT_LOG2:0]   rbeat_free;
  logic                  bdone_valid;
  logic                  bdone_data;

  l2c_async_fifo #(
    .WIDTH      (35),
    .DEPTH_LOG2 (2)
  ) u_cmd_fifo (
    .wr_clk   (dma_clk_int),
    .wr_rst_n (dma_side_rst_n),
    .wr_valid (cmd_in_valid),
    .wr_ready (cmd_in_ready),
    .wr_data  (cmd_in_data),
    .wr_free  (),
    .rd_clk   (core_clk_int),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (cmd_valid),
    .rd_ready (cmd_ready),
    .rd_data  (cmd_data)
  );

  l2c_async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (2)
  ) u_wbeat_fifo (
    .wr_clk   (dma_clk_int),
    .wr_rst_n (dma_side_rst_n),
    .wr_valid (wbeat_in_valid),
    .wr_ready (wbeat_in_ready),
    .wr_data  (wbeat_in_data),
    .wr_free  (),
    .rd_clk   (core_clk_int),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (wbeat_valid),
    .rd_ready (wbeat_ready),
    .rd_data  (wbeat_data)
  );

  l2c_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (RBEAT_LOG2)
  ) u_rbeat_fifo (
    .wr_clk   (core_clk_int),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (rbeat_valid),
    .wr_ready (rbeat_ready),
    .wr_data  (rbeat_data),
    .wr_free  (rbeat_free),
    .rd_clk   (dma_clk_int),
    .rd_rst_n (dma_side_rst_n),
    .rd_valid (rbeat_out_valid),
    .rd_ready (rbeat_out_ready),
    .rd_data  (rbeat_out_data)
  );

  l2c_async_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (2)
  ) u_bdone_fifo (
    .wr_clk   (core_clk_int),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (bdone_valid),
    .wr_ready (),
    .wr_data  (bdone_data),
    .wr_free  (),
    .rd_clk   (dma_clk_int),
    .rd_rst_n (dma_side_rst_n),
    .rd_valid (bdone_out_valid),
    .rd_ready (bdone_out_ready),
    .rd_data  (bdone_out_data)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic         front_idle;
  logic         back_idle;
  logic         alloc_valid;
  logic         alloc_write;
  logic         alloc_error;
  logic [24:0]  alloc_line;
  logic         alloc_ready;
  logic [2:0]   alloc_entry;
  logic         dirty_valid;
  logic         dirty_ready;
  logic [2:0]   dirty_entry;
  logic [27:0]  dirty_addr;
  logic [127:0] dirty_data;
  logic         dirty_held;
  logic         snoop_busy;
  logic         hand_valid;
  logic         hand_ready;
  logic [2:0]   hand_entry;
  logic         hand_write;
  logic         hand_error;
  logic [24:0]  hand_line;
  logic [3:0]   hand_beat;
  logic [3:0]   hand_len;
  logic         hand_wrap;
  logic         plan_valid;
  logic [3:0]   plan_data;
  logic         plan_room;
  logic         rows_pending;
  logic [RBEAT_LOG2:0] rbeat_space;
  logic         error_beat_valid;
  logic         error_beat_ready;
  logic         issue_valid;
  logic [2:0]   issue_entry;
  logic         done_valid;
  logic [2:0]   done_entry;

  l2c_dma_snoop u_snoop (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .linked           (linked),
    .idle             (front_idle),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .way_sram         (way_sram),
    .way_changing     (way_changing),
    .l1d_accept_valid (l1d_accept_valid),
    .l1d_accept_line  (l1d_accept_line),
    .dma_query_line   (dma_query_line),
    .l1d_line_busy    (l1d_line_busy),
    .wmb_line_busy    (wmb_line_busy),
    .snp_req_valid    (snp_req_valid),
    .snp_req_ready    (snp_req_ready),
    .snp_req_addr     (snp_req_addr),
    .snp_req_inv      (snp_req_inv),
    .snp_rsp_valid    (snp_rsp_valid),
    .snp_rsp_ready    (snp_rsp_ready),
    .snp_rsp_dirty    (snp_rsp_dirty),
    .snp_rsp_held     (snp_rsp_held),
    .snp_rsp_data     (snp_rsp_data),
    .snp_rsp_last     (snp_rsp_last),
    .alloc_valid      (alloc_valid),
    .alloc_write      (alloc_write),
    .alloc_error      (alloc_error),
    .alloc_line       (alloc_line),
    .alloc_ready      (alloc_ready),
    .alloc_entry      (alloc_entry),
    .dirty_valid      (dirty_valid),
    .dirty_ready      (dirty_ready),
    .dirty_entry      (dirty_entry),
    .dirty_addr       (dirty_addr),
    .dirty_data       (dirty_data),
    .dirty_held       (dirty_held),
    .snoop_busy       (snoop_busy),
    .hand_valid       (hand_valid),
    .hand_ready       (hand_ready),
    .hand_entry       (hand_entry),
    .hand_write       (hand_write),
    .hand_error       (hand_error),
    .hand_line        (hand_line),
    .hand_beat        (hand_beat),
    .hand_len         (hand_len),
    .hand_wrap        (hand_wrap)
  );

  l2c_dma_issue #(
    .RBEAT_LOG2 (RBEAT_LOG2)
  ) u_issue (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .linked           (linked),
    .idle             (back_idle),
    .hand_valid       (hand_valid),
    .hand_ready       (hand_ready),
    .hand_entry       (hand_entry),
    .hand_write       (hand_write),
    .hand_error       (hand_error),
    .hand_line        (hand_line),
    .hand_beat        (hand_beat),
    .hand_len         (hand_len),
    .hand_wrap        (hand_wrap),
    .dirty_valid      (dirty_valid),
    .dirty_ready      (dirty_ready),
    .dirty_entry      (dirty_entry),
    .dirty_addr       (dirty_addr),
    .dirty_data       (dirty_data),
    .dirty_held       (dirty_held),
    .issue_line       (dma_issue_line),
    .wmb_issue_busy   (wmb_issue_busy),
    .l1d_write_held   (l1d_write_held),
    .l1d_write_line   (l1d_write_line),
    .wbeat_valid      (wbeat_valid),
    .wbeat_ready      (wbeat_ready),
    .wbeat_data       (wbeat_data),
    .plan_valid       (plan_valid),
    .plan_data        (plan_data),
    .plan_room        (plan_room),
    .rows_pending     (rows_pending),
    .rbeat_space      (rbeat_space),
    .error_beat_valid (error_beat_valid),
    .error_beat_ready (error_beat_ready),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .dma_bank_valid   (dma_bank_valid),
    .dma_bank_ready   (dma_bank_ready),
    .dma_bank_op      (dma_bank_op),
    .dma_bank_sram    (dma_bank_sram),
    .dma_bank_addr    (dma_bank_addr),
    .dma_bank_id      (dma_bank_id),
    .dma_bank_wdata   (dma_bank_wdata),
    .dma_bank_wstrb   (dma_bank_wstrb)
  );

  l2c_dma_track #(
    .RBEAT_LOG2 (RBEAT_LOG2)
  ) u_track (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .link_rst_n       (core_side_rst_n),
    .linked           (linked),
    .front_idle       (front_idle),
    .back_idle        (back_idle),
    .alloc_valid      (alloc_valid),
    .alloc_write      (alloc_write),
    .alloc_error      (alloc_error),
    .alloc_line       (alloc_line),
    .alloc_ready      (alloc_ready),
    .alloc_entry      (alloc_entry),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .plan_valid       (plan_valid),
    .plan_data        (plan_data),
    .plan_room        (plan_room),
    .rows_pending     (rows_pending),
    .rbeat_space      (rbeat_space),
    .error_beat_valid (error_beat_valid),
    .error_beat_ready (error_beat_ready),
    .rbeat_valid      (rbeat_valid),
    .rbeat_ready      (rbeat_ready),
    .rbeat_data       (rbeat_data),
    .rbeat_free       (rbeat_free),
    .bdone_valid      (bdone_valid),
    .bdone_data       (bdone_data),
    .dma_rsp_valid    (dma_rsp_valid),
    .dma_rsp_ready    (dma_rsp_ready),
    .dma_rsp_id       (dma_rsp_id),
    .dma_rsp_err      (dma_rsp_err),
    .dma_rsp_data     (dma_rsp_data),
    .entry_busy       (dma_entry_busy),
    .entry_line       (dma_entry_line)
  );

  // Snooped line for the write buffer: the snoop itself, then its last dirty
  // row until the crossbar has taken it
  assign snoop_active = snoop_busy | dirty_held;
  assign snoop_line   = snoop_busy ? dma_query_line : dma_bank_addr[27:3];

endmodule
