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
  input  logic                 dma_core_rst_seen,
  input  logic                 core_clk_int,
  input  logic                 core_rst_sync_n,
  input  logic                 core_link_rst_sync_n,
  input  logic                 dma_link_rst_sync_n,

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
  output logic                 dma_change_idle,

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

  output logic                 dma_read_valid,
  input  logic                 dma_read_ready,
  output logic [27:0]          dma_read_addr,
  output logic [ID_BITS-1:0]   dma_read_id,

  input  logic                 dma_rsp_valid,
  output logic                 dma_rsp_ready,
  input  logic [ID_BITS-1:0]   dma_rsp_id,
  input  logic                 dma_rsp_err,
  input  logic [127:0]         dma_rsp_data
);

  // Read rows of two lines may be on their way while a third line's beats
  // leave, so that the R channel runs at its rate across the bank latency.
  localparam int unsigned RBEAT_LOG2 = 5;
  // A write burst of 16 beats must fit whole on the core side, and a second
  // one fills in behind it while the first waits for its snoop.
  localparam int unsigned WBEAT_LOG2 = 5;

  // --------------------------------------------------------------------------
  // Reset groups
  // --------------------------------------------------------------------------
  // The FIFO halves and the link take the link reset of their side, which
  // follows both reset inputs. The AXI records and the core-side tracker each
  // keep to their own reset.
  logic dma_side_rst_n;
  logic core_side_rst_n;
  logic link_flag_rst_n;

  assign dma_side_rst_n  = dma_link_rst_sync_n;
  assign core_side_rst_n = core_link_rst_sync_n;
  assign link_flag_rst_n = core_rst_sync_n & core_link_rst_sync_n;

  // --------------------------------------------------------------------------
  // Link state into the DMA domain
  // --------------------------------------------------------------------------
  logic linked;
  logic linked_at_dma;

  // The DMA domain's own reset clears the link flag at once, so that no
  // ready rises in the two core edges that its link reset takes
  logic link_sync_rst_n;

  assign link_sync_rst_n = dma_side_rst_n & dma_rst_sync_n;

  l2c_bit_sync u_link_sync (
    .clk   (dma_clk_int),
    .rst_n (link_sync_rst_n),
    .d     (linked),
    .q     (linked_at_dma)
  );

  // --------------------------------------------------------------------------
  // AXI4 slave
  // --------------------------------------------------------------------------
  logic                  read_cmd_in_valid;
  logic                  read_cmd_in_ready;
  logic [33:0]           read_cmd_in_data;
  logic                  write_cmd_in_valid;
  logic                  write_cmd_in_ready;
  logic [33:0]           write_cmd_in_data;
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
    .read_cmd_valid  (read_cmd_in_valid),
    .read_cmd_ready  (read_cmd_in_ready),
    .read_cmd_data   (read_cmd_in_data),
    .write_cmd_valid (write_cmd_in_valid),
    .write_cmd_ready (write_cmd_in_ready),
    .write_cmd_data  (write_cmd_in_data),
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
  logic                  read_cmd_valid;
  logic                  read_cmd_ready;
  logic [33:0]           read_cmd_data;
  logic                  write_cmd_valid;
  logic                  write_cmd_ready;
  logic [33:0]           write_cmd_data;
  logic                  wbeat_valid;
  logic                  wbeat_ready;
  logic [71:0]           wbeat_data;
  logic [WBEAT_LOG2:0]   wbeat_count;
  logic                  wbeat_arrived;

  logic [1:0]                  rbeat_valid;
  logic [1:0][RBEAT_LOG2-1:0]  rbeat_slot;
  logic [1:0][64:0]            rbeat_data;
  logic [RBEAT_LOG2:0]         rbeat_free;
  logic [RBEAT_LOG2-1:0]       rbeat_base;
  logic                        rbeat_reserve_go;
  logic [RBEAT_LOG2:0]         rbeat_reserve;

  logic                  bdone_valid;
  logic                  bdone_data;

  l2c_async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (2)
  ) u_read_cmd_fifo (
    .wr_clk   (dma_clk_int),
    .wr_rst_n (dma_side_rst_n),
    .wr_valid (read_cmd_in_valid),
    .wr_ready (read_cmd_in_ready),
    .wr_data  (read_cmd_in_data),
    .wr_free  (),
    .wr_reserve_valid (1'b0),
    .wr_reserve       ('0),
    .wr_reserve_base  (),
    .wr_slot_valid    ('0),
    .wr_slot_index    ('0),
    .wr_slot_data     ('0),
    .rd_clk     (core_clk_int),
    .rd_rst_n   (core_side_rst_n),
    .rd_valid   (read_cmd_valid),
    .rd_ready   (read_cmd_ready),
    .rd_data    (read_cmd_data),
    .rd_count   (),
    .rd_arrived ()
  );

  l2c_async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (2)
  ) u_write_cmd_fifo (
    .wr_clk   (dma_clk_int),
    .wr_rst_n (dma_side_rst_n),
    .wr_valid (write_cmd_in_valid),
    .wr_ready (write_cmd_in_ready),
    .wr_data  (write_cmd_in_data),
    .wr_free  (),
    .wr_reserve_valid (1'b0),
    .wr_reserve       ('0),
    .wr_reserve_base  (),
    .wr_slot_valid    ('0),
    .wr_slot_index    ('0),
    .wr_slot_data     ('0),
    .rd_clk     (core_clk_int),
    .rd_rst_n   (core_side_rst_n),
    .rd_valid   (write_cmd_valid),
    .rd_ready   (write_cmd_ready),
    .rd_data    (write_cmd_data),
    .rd_count   (),
    .rd_arrived ()
  );

  l2c_async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (WBEAT_LOG2),
    .ONE_HOT_READ (1'b1)
  ) u_wbeat_fifo (
    .wr_clk   (dma_clk_int),
    .wr_rst_n (dma_side_rst_n),
    .wr_valid (wbeat_in_valid),
    .wr_ready (wbeat_in_ready),
    .wr_data  (wbeat_in_data),
    .wr_free  (),
    .wr_reserve_valid (1'b0),
    .wr_reserve       ('0),
    .wr_reserve_base  (),
    .wr_slot_valid    ('0),
    .wr_slot_index    ('0),
    .wr_slot_data     ('0),
    .rd_clk     (core_clk_int),
    .rd_rst_n   (core_side_rst_n),
    .rd_valid   (wbeat_valid),
    .rd_ready   (wbeat_ready),
    .rd_data    (wbeat_data),
    .rd_count   (wbeat_count),
    .rd_arrived (wbeat_arrived)
  );

  l2c_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (RBEAT_LOG2),
    .SLOTS      (1'b1)
  ) u_rbeat_fifo (
    .wr_clk   (core_clk_int),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (1'b0),
    .wr_ready (),
    .wr_data  ('0),
    .wr_free  (rbeat_free),
    .wr_reserve_valid (rbeat_reserve_go),
    .wr_reserve       (rbeat_reserve),
    .wr_reserve_base  (rbeat_base),
    .wr_slot_valid    (rbeat_valid),
    .wr_slot_index    (rbeat_slot),
    .wr_slot_data     (rbeat_data),
    .rd_clk     (dma_clk_int),
    .rd_rst_n   (dma_side_rst_n),
    .rd_valid   (rbeat_out_valid),
    .rd_ready   (rbeat_out_ready),
    .rd_data    (rbeat_out_data),
    .rd_count   (),
    .rd_arrived ()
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
    .wr_reserve_valid (1'b0),
    .wr_reserve       ('0),
    .wr_reserve_base  (),
    .wr_slot_valid    ('0),
    .wr_slot_index    ('0),
    .wr_slot_data     ('0),
    .rd_clk     (dma_clk_int),
    .rd_rst_n   (dma_side_rst_n),
    .rd_valid   (bdone_out_valid),
    .rd_ready   (bdone_out_ready),
    .rd_data    (bdone_out_data),
    .rd_count   (),
    .rd_arrived ()
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic         front_idle;
  logic         read_idle;
  logic         write_idle;
  logic         back_idle;
  logic         alloc_valid;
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
  logic         read_hand_valid;
  logic         read_hand_ready;
  logic [2:0]   read_hand_entry;
  logic         read_hand_error;
  logic [24:0]  read_hand_line;
  logic [3:0]   read_hand_beat;
  logic [3:0]   read_hand_len;
  logic         read_hand_wrap;
  logic         write_hand_valid;
  logic         write_hand_ready;
  logic [2:0]   write_hand_entry;
  logic         write_hand_error;
  logic [24:0]  write_hand_line;
  logic [3:0]   write_hand_beat;
  logic [3:0]   write_hand_len;
  logic         write_hand_wrap;
  logic         start_valid;
  logic [2:0]   start_entry;
  logic [3:0]   start_beat;
  logic [3:0]   start_len;
  logic         start_wrap;
  logic         error_beat_valid;
  logic         error_beat_ready;
  logic         read_issue_valid;
  logic [2:0]   read_issue_entry;
  logic         read_done_valid;
  logic [2:0]   read_done_entry;
  logic         write_issue_valid;
  logic [2:0]   write_issue_entry;
  logic         write_done_valid;
  logic [2:0]   write_done_entry;
  logic         read_want;
  logic         write_want;
  logic [24:0]  read_issue_line;
  logic [24:0]  write_issue_line;
  logic         write_turn;
  logic         order_wait;

  l2c_dma_snoop #(
    .WBEAT_LOG2 (WBEAT_LOG2)
  ) u_snoop (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .linked           (linked),
    .idle             (front_idle),
    .read_cmd_valid   (read_cmd_valid),
    .read_cmd_ready   (read_cmd_ready),
    .read_cmd_data    (read_cmd_data),
    .write_cmd_valid  (write_cmd_valid),
    .write_cmd_ready  (write_cmd_ready),
    .write_cmd_data   (write_cmd_data),
    .wbeat_count      (wbeat_count),
    .wbeat_arrived    (wbeat_arrived),
    .wbeat_pop        (wbeat_valid & wbeat_ready),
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
    .read_hand_valid  (read_hand_valid),
    .read_hand_ready  (read_hand_ready),
    .write_hand_valid (write_hand_valid),
    .write_hand_ready (write_hand_ready),
    .read_hand_entry  (read_hand_entry),
    .read_hand_error  (read_hand_error),
    .read_hand_line   (read_hand_line),
    .read_hand_beat   (read_hand_beat),
    .read_hand_len    (read_hand_len),
    .read_hand_wrap   (read_hand_wrap),
    .write_hand_entry (write_hand_entry),
    .write_hand_error (write_hand_error),
    .write_hand_line  (write_hand_line),
    .write_hand_beat  (write_hand_beat),
    .write_hand_len   (write_hand_len),
    .write_hand_wrap  (write_hand_wrap)
  );

  // --------------------------------------------------------------------------
  // Read and write issue
  // --------------------------------------------------------------------------
  // Reads and writes issue to the banks through request registers of their
  // own. Dirty snoop rows take the write stage's register, and a read waits
  // for them there, since its bank must see them first.
  assign order_wait = dirty_valid | dirty_held;

  // A burst does not start in a bank while the other stage sends a burst
  // there, and of two bursts that would start in one bank the stage that did
  // not start last goes first. Read and write rows of one bank together take
  // its request slots in turn and wait on each other's sets there, which cut
  // the workload's bank rate and both DMA rates.
  logic read_started;
  logic read_starting;
  logic write_started;
  logic write_starting;
  logic same_bank;
  logic read_bank_wait;
  logic write_bank_wait;
  logic write_last_q;

  assign same_bank       = ~read_idle & ~write_idle & (read_issue_line[1:0] == write_issue_line[1:0]);
  assign read_bank_wait  = same_bank & ~read_started & (write_started | ~write_last_q);
  assign write_bank_wait = same_bank & ~write_started & (read_started | write_last_q);

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      write_last_q <= 1'b0;
    else if (write_starting)
      write_last_q <= 1'b1;
    else if (read_starting)
      write_last_q <= 1'b0;

  // The write-merge buffer's issue query goes to the stage that waits for its
  // first clear answer, the write stage first. The line is registered before
  // it crosses the column, so the answer comes back in the next cycle.
  logic [24:0] issue_query_line_q;

  assign write_turn     = write_want;
  assign dma_issue_line = issue_query_line_q;
  assign back_idle      = read_idle & write_idle;

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      issue_query_line_q <= '0;
    else
      issue_query_line_q <= write_turn ? write_issue_line : read_issue_line;

  l2c_dma_issue #(
    .RBEAT_LOG2 (RBEAT_LOG2)
  ) u_read_issue (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .linked           (linked),
    .idle             (read_idle),
    .hand_valid       (read_hand_valid),
    .hand_ready       (read_hand_ready),
    .hand_entry       (read_hand_entry),
    .hand_write       (1'b0),
    .hand_error       (read_hand_error),
    .hand_line        (read_hand_line),
    .hand_beat        (read_hand_beat),
    .hand_len         (read_hand_len),
    .hand_wrap        (read_hand_wrap),
    .dirty_valid      (1'b0),
    .dirty_ready      (),
    .dirty_entry      (3'd0),
    .dirty_addr       (28'd0),
    .dirty_data       (128'd0),
    .dirty_held       (),
    .order_wait       (order_wait | read_bank_wait),
    .started          (read_started),
    .starting         (read_starting),
    .issue_want       (read_want),
    .issue_turn       (~write_turn),
    .issue_line       (read_issue_line),
    .wmb_issue_busy   (wmb_issue_busy),
    .l1d_write_held   (l1d_write_held),
    .l1d_write_line   (l1d_write_line),
    .wbeat_valid      (1'b0),
    .wbeat_ready      (),
    .wbeat_data       (72'd0),
    .start_valid      (start_valid),
    .start_entry      (start_entry),
    .start_beat       (start_beat),
    .start_len        (start_len),
    .start_wrap       (start_wrap),
    .rbeat_reserve_go (rbeat_reserve_go),
    .rbeat_reserve    (rbeat_reserve),
    .rbeat_space      (rbeat_free),
    .error_beat_valid (error_beat_valid),
    .error_beat_ready (error_beat_ready),
    .issue_valid      (read_issue_valid),
    .issue_entry      (read_issue_entry),
    .done_valid       (read_done_valid),
    .done_entry       (read_done_entry),
    .dma_bank_valid   (dma_read_valid),
    .dma_bank_ready   (dma_read_ready),
    .dma_bank_op      (),
    .dma_bank_sram    (),
    .dma_bank_addr    (dma_read_addr),
    .dma_bank_id      (dma_read_id),
    .dma_bank_wdata   (),
    .dma_bank_wstrb   ()
  );

  l2c_dma_issue #(
    .RBEAT_LOG2 (RBEAT_LOG2)
  ) u_write_issue (
    .clk              (core_clk_int),
    .rst_n            (core_rst_sync_n),
    .linked           (linked),
    .idle             (write_idle),
    .hand_valid       (write_hand_valid),
    .hand_ready       (write_hand_ready),
    .hand_entry       (write_hand_entry),
    .hand_write       (1'b1),
    .hand_error       (write_hand_error),
    .hand_line        (write_hand_line),
    .hand_beat        (write_hand_beat),
    .hand_len         (write_hand_len),
    .hand_wrap        (write_hand_wrap),
    .dirty_valid      (dirty_valid),
    .dirty_ready      (dirty_ready),
    .dirty_entry      (dirty_entry),
    .dirty_addr       (dirty_addr),
    .dirty_data       (dirty_data),
    .dirty_held       (dirty_held),
    .order_wait       (write_bank_wait),
    .started          (write_started),
    .starting         (write_starting),
    .issue_want       (write_want),
    .issue_turn       (write_turn),
    .issue_line       (write_issue_line),
    .wmb_issue_busy   (wmb_issue_busy),
    .l1d_write_held   (l1d_write_held),
    .l1d_write_line   (l1d_write_line),
    .wbeat_valid      (wbeat_valid),
    .wbeat_ready      (wbeat_ready),
    .wbeat_data       (wbeat_data),
    .start_valid      (),
    .start_entry      (),
    .start_beat       (),
    .start_len        (),
    .start_wrap       (),
    .rbeat_reserve_go (),
    .rbeat_reserve    (),
    .rbeat_space      ('0),
    .error_beat_valid (),
    .error_beat_ready (1'b0),
    .issue_valid      (write_issue_valid),
    .issue_entry      (write_issue_entry),
    .done_valid       (write_done_valid),
    .done_entry       (write_done_entry),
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
    .clk               (core_clk_int),
    .rst_n             (core_rst_sync_n),
    .link_rst_n        (link_flag_rst_n),
    .link_allowed      (dma_core_rst_seen),
    .linked            (linked),
    .front_idle        (front_idle),
    .back_idle         (back_idle),
    .alloc_valid       (alloc_valid),
    .alloc_error       (alloc_error),
    .alloc_line        (alloc_line),
    .alloc_ready       (alloc_ready),
    .alloc_entry       (alloc_entry),
    .read_issue_valid  (read_issue_valid),
    .read_issue_entry  (read_issue_entry),
    .write_issue_valid (write_issue_valid),
    .write_issue_entry (write_issue_entry),
    .read_done_valid   (read_done_valid),
    .read_done_entry   (read_done_entry),
    .write_done_valid  (write_done_valid),
    .write_done_entry  (write_done_entry),
    .start_valid       (start_valid),
    .start_entry       (start_entry),
    .start_beat        (start_beat),
    .start_len         (start_len),
    .start_wrap        (start_wrap),
    .error_beat_valid  (error_beat_valid),
    .error_beat_ready  (error_beat_ready),
    .rbeat_free        (rbeat_free),
    .rbeat_base        (rbeat_base),
    .rbeat_valid       (rbeat_valid),
    .rbeat_slot        (rbeat_slot),
    .rbeat_data        (rbeat_data),
    .bdone_valid       (bdone_valid),
    .bdone_data        (bdone_data),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_ready     (dma_rsp_ready),
    .dma_rsp_id        (dma_rsp_id),
    .dma_rsp_err       (dma_rsp_err),
    .dma_rsp_data      (dma_rsp_data),
    .entry_busy        (dma_entry_busy),
    .entry_line        (dma_entry_line),
    .way_changing      (way_changing),
    .change_idle       (dma_change_idle)
  );

  // Snooped line for the write buffer: the snoop itself, then its last dirty
  // row until the crossbar has taken it. The register follows the burst's
  // line while no snoop is active and holds it while one is, so that
  // snoop_busy selects nothing on its way across the column. The next burst
  // passes its check only after the last dirty row has gone.
  logic [24:0] snoop_line_q;

  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)
    if (!core_rst_sync_n)
      snoop_line_q <= '0;
    else if (!snoop_active)
      snoop_line_q <= dma_query_line;

  assign snoop_active = snoop_busy | dirty_held;
  assign snoop_line   = snoop_line_q;

endmodule
