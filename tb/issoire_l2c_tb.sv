// ============================================================================
// issoire_l2c_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module issoire_l2c_tb;

  import l2c_ref_model::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        cfg_clk       = 1'b0;
  logic        dma_clk       = 1'b0;
  logic        scan_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        cfg_rst_n     = 1'b0;
  logic        dma_rst_n     = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [11:0] scan_in       = '0;
  logic [11:0] scan_out;

  logic        l1p_req_valid = 1'b0;
  logic        l1p_req_ready;
  logic [31:0] l1p_req_addr  = '0;
  logic [3:0]  l1p_req_id    = '0;
  logic        l1p_rsp_valid;
  logic        l1p_rsp_ready = 1'b0;
  logic [63:0] l1p_rsp_data;
  logic [3:0]  l1p_rsp_id;
  logic        l1p_rsp_last;
  logic        l1p_rsp_err;

  logic        l1d_req_valid = 1'b0;
  logic        l1d_req_ready;
  logic        l1d_req_write = 1'b0;
  logic [31:0] l1d_req_addr  = '0;
  logic [3:0]  l1d_req_id    = '0;
  logic [63:0] l1d_req_wdata = '0;
  logic [7:0]  l1d_req_wstrb = '0;
  logic        l1d_rsp_valid;
  logic        l1d_rsp_ready = 1'b0;
  logic [63:0] l1d_rsp_data;
  logic [3:0]  l1d_rsp_id;
  logic        l1d_rsp_last;
  logic        l1d_rsp_err;

  logic        snp_req_valid;
  logic        snp_req_ready = 1'b0;
  logic [31:0] snp_req_addr;
  logic        snp_req_inv;
  logic        snp_rsp_valid = 1'b0;
  logic        snp_rsp_ready;
  logic        snp_rsp_dirty = 1'b0;
  logic        snp_rsp_held  = 1'b0;
  logic [63:0] snp_rsp_data  = '0;
  logic        snp_rsp_last  = 1'b0;

  logic        mem_req_valid;
  logic        mem_req_ready = 1'b0;
  logic        mem_req_write;
  logic [31:0] mem_req_addr;
  logic [63:0] mem_req_wdata;
  logic        mem_req_last;
  logic        mem_rsp_valid = 1'b0;
  logic        mem_rsp_ready;
  logic [63:0] mem_rsp_data  = '0;
  logic        mem_rsp_last  = 1'b0;

  logic [3:0]  dma_awid      = '0;
  logic [31:0] dma_awaddr    = '0;
  logic [7:0]  dma_awlen     = '0;
  logic [2:0]  dma_awsize    = '0;
  logic [1:0]  dma_awburst   = '0;
  logic        dma_awvalid   = 1'b0;
  logic        dma_awready;
  logic [63:0] dma_wdata     = '0;
  logic [7:0]  dma_wstrb     = '0;
  logic        dma_wlast     = 1'b0;
  logic        dma_wvalid    = 1'b0;
  logic        dma_wready;
  logic [3:0]  dma_bid;
  logic [1:0]  dma_bresp;
  logic        dma_bvalid;
  logic        dma_bready    = 1'b0;
  logic [3:0]  dma_arid      = '0;
  logic [31:0] dma_araddr    = '0;
  logic [7:0]  dma_arlen     = '0;
  logic [2:0]  dma_arsize    = '0;
  logic [1:0]  dma_arburst   = '0;
  logic        dma_arvalid   = 1'b0;
  logic        dma_arready;
  logic [3:0]  dma_rid;
  logic [63:0] dma_rdata;
  logic [1:0]  dma_rresp;
  logic        dma_rlast;
  logic        dma_rvalid;
  logic        dma_rready    = 1'b0;

  logic [11:0] cfg_awaddr    = '0;
  logic        cfg_awvalid   = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata     = '0;
  logic [3:0]  cfg_wstrb     = '0;
  logic        cfg_wvalid    = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready    = 1'b0;
  logic [11:0] cfg_araddr    = '0;
  logic        cfg_arvalid   = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready    = 1'b0;

  // ==========================================================================
  // Design input pins
  // ==========================================================================
  // The bench variables above are copied to the pins only on falling clock
  // edges. Verilator 5.046 does not re-evaluate design logic after a write
  // that resumes from a delay, so a flop could otherwise take a stale input.
  logic         core_rst_n_pin         = 1'b0;
  logic         test_mode_pin          = 1'b0;
  logic         l1p_req_valid_pin      = 1'b0;
  logic [31:0]  l1p_req_addr_pin       = '0;
  logic [3:0]   l1p_req_id_pin         = '0;
  logic         l1p_rsp_ready_pin      = 1'b0;
  logic         l1d_req_valid_pin      = 1'b0;
  logic         l1d_req_write_pin      = 1'b0;
  logic [31:0]  l1d_req_addr_pin       = '0;
  logic [3:0]   l1d_req_id_pin         = '0;
  logic [63:0]  l1d_req_wdata_pin      = '0;
  logic [7:0]   l1d_req_wstrb_pin      = '0;
  logic         l1d_rsp_ready_pin      = 1'b0;
  logic         snp_req_ready_pin      = 1'b0;
  logic         snp_rsp_valid_pin      = 1'b0;
  logic         snp_rsp_dirty_pin      = 1'b0;
  logic         snp_rsp_held_pin       = 1'b0;
  logic [63:0]  snp_rsp_data_pin       = '0;
  logic         snp_rsp_last_pin       = 1'b0;
  logic         mem_req_ready_pin      = 1'b0;
  logic         mem_rsp_valid_pin      = 1'b0;
  logic [63:0]  mem_rsp_data_pin       = '0;
  logic         mem_rsp_last_pin       = 1'b0;

  logic         cfg_rst_n_pin          = 1'b0;
  logic [11:0]  cfg_awaddr_pin         = '0;
  logic         cfg_awvalid_pin        = 1'b0;
  logic [31:0]  cfg_wdata_pin          = '0;
  logic [3:0]   cfg_wstrb_pin          = '0;
  logic         cfg_wvalid_pin         = 1'b0;
  logic         cfg_bready_pin         = 1'b0;
  logic [11:0]  cfg_araddr_pin         = '0;
  logic         cfg_arvalid_pin        = 1'b0;
  logic         cfg_rready_pin         = 1'b0;

  logic         dma_rst_n_pin          = 1'b0;
  logic [3:0]   dma_awid_pin           = '0;
  logic [31:0]  dma_awaddr_pin         = '0;
  logic [7:0]   dma_awlen_pin          = '0;
  logic [2:0]   dma_awsize_pin         = '0;
  logic [1:0]   dma_awburst_pin        = '0;
  logic         dma_awvalid_pin        = 1'b0;
  logic [63:0]  dma_wdata_pin          = '0;
  logic [7:0]   dma_wstrb_pin          = '0;
  logic         dma_wlast_pin          = 1'b0;
  logic         dma_wvalid_pin         = 1'b0;
  logic         dma_bready_pin         = 1'b0;
  logic [3:0]   dma_arid_pin           = '0;
  logic [31:0]  dma_araddr_pin         = '0;
  logic [7:0]   dma_arlen_pin          = '0;
  logic [2:0]   dma_arsize_pin         = '0;
  logic [1:0]   dma_arburst_pin        = '0;
  logic         dma_arvalid_pin        = 1'b0;
  logic         dma_rready_pin         = 1'b0;

  issoire_l2c dut (
    .*,
    .core_rst_n    (core_rst_n_pin),
    .test_mode     (test_mode_pin),
    .l1p_req_valid (l1p_req_valid_pin),
    .l1p_req_addr  (l1p_req_addr_pin),
    .l1p_req_id    (l1p_req_id_pin),
    .l1p_rsp_ready (l1p_rsp_ready_pin),
    .l1d_req_valid (l1d_req_valid_pin),
    .l1d_req_write (l1d_req_write_pin),
    .l1d_req_addr  (l1d_req_addr_pin),
    .l1d_req_id    (l1d_req_id_pin),
    .l1d_req_wdata (l1d_req_wdata_pin),
    .l1d_req_wstrb (l1d_req_wstrb_pin),
    .l1d_rsp_ready (l1d_rsp_ready_pin),
    .snp_req_ready (snp_req_ready_pin),
    .snp_rsp_valid (snp_rsp_valid_pin),
    .snp_rsp_dirty (snp_rsp_dirty_pin),
    .snp_rsp_held  (snp_rsp_held_pin),
    .snp_rsp_data  (snp_rsp_data_pin),
    .snp_rsp_last  (snp_rsp_last_pin),
    .mem_req_ready (mem_req_ready_pin),
    .mem_rsp_valid (mem_rsp_valid_pin),
    .mem_rsp_data  (mem_rsp_data_pin),
    .mem_rsp_last  (mem_rsp_last_pin),
    .cfg_rst_n     (cfg_rst_n_pin),
    .cfg_awaddr    (cfg_awaddr_pin),
    .cfg_awvalid   (cfg_awvalid_pin),
    .cfg_wdata     (cfg_wdata_pin),
    .cfg_wstrb     (cfg_wstrb_pin),
    .cfg_wvalid    (cfg_wvalid_pin),
    .cfg_bready    (cfg_bready_pin),
    .cfg_araddr    (cfg_araddr_pin),
    .cfg_arvalid   (cfg_arvalid_pin),
    .cfg_rready    (cfg_rready_pin),
    .dma_rst_n     (dma_rst_n_pin),
    .dma_awid      (dma_awid_pin),
    .dma_awaddr    (dma_awaddr_pin),
    .dma_awlen     (dma_awlen_pin),
    .dma_awsize    (dma_awsize_pin),
    .dma_awburst   (dma_awburst_pin),
    .dma_awvalid   (dma_awvalid_pin),
    .dma_wdata     (dma_wdata_pin),
    .dma_wstrb     (dma_wstrb_pin),
    .dma_wlast     (dma_wlast_pin),
    .dma_wvalid    (dma_wvalid_pin),
    .dma_bready    (dma_bready_pin),
    .dma_arid      (dma_arid_pin),
    .dma_araddr    (dma_araddr_pin),
    .dma_arlen     (dma_arlen_pin),
    .dma_arsize    (dma_arsize_pin),
    .dma_arburst   (dma_arburst_pin),
    .dma_arvalid   (dma_arvalid_pin),
    .dma_rready    (dma_rready_pin)
  );

  // ==========================================================================
  // Constants of the bench
  // ==========================================================================
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam logic [1:0]  RESP_DECERR  = 2'b11;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_WAY_MODE    = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CACHE_OP    = 12'h00C;
  localparam logic [11:0] REG_ERR_LOG     = 12'h010;
  localparam logic [11:0] REG_RATE_CTRL   = 12'h014;
  localparam logic [11:0] REG_RATE_WINDOW = 12'h018;
  localparam logic [11:0] REG_RATE_ROWS   = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h4C32_0100;

  // Cacheable regions. Code lines are only read, by L1P, and data lines belong to L1D.
  localparam logic [31:0] CODE_BASE    = 32'h0001_0000;
  localparam logic [31:0] DATA_BASE    = 32'h0004_0000;
  localparam logic [31:0] FAR_BASE     = 32'h0080_0000;
  localparam int          SET_STRIDE   = 32'h8000;

  localparam int          L1P          = 0;
  localparam int          L1D          = 1;

  // Four L1P misses at one every two core cycles, with margin
  localparam int          SHARE_BOUND  = 24;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================
  string       test_name       = "workload";
  real         core_period     = 5.714;
  real         dma_period      = 10.0;
  real         scan_period     = 40.0;
  bit          scan_clock_on   = 1'b0;
  int unsigned seed            = 1;
  longint      watchdog_ns     = 2_000_000;
  bit          dma_clock_on    = 1'b1;
  bit          monitors_on     = 1'b0;
  int          errors          = 0;
  string       first_error     = "";
  longint      cycle           = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // ==========================================================================
  // Way modes as the bench has programmed them
  // ==========================================================================
  logic [3:0] way_sram      = 4'b0000;
  logic [3:0] way_uncertain = 4'b0000;

  // ==========================================================================
  // Throughput count
  // ==========================================================================
  bit     counting     = 1'b0;
  longint count_bytes  = 0;

  // L1P, L1D read, L1D write, DMA read, DMA write, refill, victim
  longint count_by_source [7] = '{default: 0};

  // ==========================================================================
  // Bank access counters
  // ==========================================================================
  // The workload opens its window after a fixed time of full load, since the
  // bench cannot see the bank queues. The slowest source to reach every bank
  // is the DMA port: a write burst issues only once its 16 beats (16 dma_clk
  // cycles, 28 core cycles) are on the core side, and four bursts, one a
  // bank, take about 120 core cycles. A miss with a dirty victim holds its
  // bank for the victim read (16 core cycles), the memory model's latency of
  // 8 core cycles and 16 beats each of victim and refill, about 60 core cycles,
  // and eight misses in flight about 480. The window opens after 2,048 core
  // cycles of full load, four times the longer of the two.
  localparam int WINDOW_BANK_CYCLES     = 4096;
  localparam int WORKLOAD_SETTLE_CYCLES = 2048;
  localparam int RATE_FIELD             = 32'h1fff;

  longint count_end_cycle = 0;
  int     rate_rows [4]   = '{default: 0};
  int     rate_window     = 0;

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  bit     workload_on       = 1'b0;
  bit     bank_paused [4]   = '{default: 1'b0};
  int     workload_code     = 0;
  int     workload_far      = 0;
  int     workload_dma_line [4] = '{default: 0};

  // ==========================================================================
  // Core-side transaction scoreboard
  // ==========================================================================
  bit     scoreboard_on      = 1'b0;
  bit     l1_asked [2][16]   = '{default: '{default: 1'b0}};
  longint l1_requests [2]    = '{0, 0};
  longint l1_answers  [2]    = '{0, 0};
  longint l1d_posted         = 0;
  longint mem_requests       = 0;
  longint mem_refills        = 0;
  longint mem_refill_beats   = 0;
  longint mem_victims        = 0;
  longint cfg_write_requests = 0;
  longint cfg_write_answers  = 0;
  longint cfg_read_requests  = 0;
  longint cfg_read_answers   = 0;

  // ==========================================================================
  // Directed bubble runs
  // ==========================================================================
  // The run bubbles marks each stream that it drives, so that the project's
  // own throughput script can judge the bank cycles inside it
  string  stream_name       = "";
  int     stream_serial     = 0;
  bit     stream_open       = 1'b0;
  bit     dma_r_measure     = 1'b0;
  longint dma_cycles        = 0;
  longint dma_r_first       = -1;
  longint dma_r_last        = 0;
  int     dma_r_beats       = 0;

  // ==========================================================================
  // L1 read requests and responses (both L1 ports)
  // ==========================================================================
  typedef struct {
    bit          valid;
    logic [31:0] addr;
    longint      t_accept;
    longint      cycle_accept;
    int          beats;
    bit          refilled;
    int          outcome;
  } l1_read_t;

  l1_read_t    l1_reads [2][16];
  int          l1_current [2]   = '{-1, -1};
  int          l1_done    [2]   = '{0, 0};
  int          l1_errors  [2]   = '{0, 0};
  int          l1_rsp_ready_pct [2] = '{100, 100};
  int          l1_hold_ready [2] = '{0, 0};
  longint      last_latency [2] = '{0, 0};
  longint      last_first_cycle [2] = '{0, 0};
  bit          l1_contiguous = 1'b0;

  logic [1023:0] l1_line_data [2];

  // ==========================================================================
  // L1 program cache
  // ==========================================================================
  logic [31:0] l1p_queue [$];
  int          l1p_gap_pct = 0;

  // ==========================================================================
  // L1 data cache with its lines, requests and snoop responder
  // ==========================================================================
  localparam int ST_ABSENT   = 0;
  localparam int ST_QUEUED   = 1;
  localparam int ST_FILLING  = 2;
  localparam int ST_CLEAN    = 3;
  localparam int ST_DIRTY    = 4;
  localparam int ST_EVICTING = 5;

  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
  } l1d_req_t;

  l1d_req_t      l1d_queue [$];
  int            l1d_state [int];
  logic [1023:0] l1d_data [int];
  longint        l1d_fill_time [int];
  longint        l1d_accept_cycle [int];
  int            l1d_evict_left [int];
  int            l1d_pending_writes [int];
  int            l1d_held [$];
  int            l1d_capacity = 24;
  int            l1d_gap_pct = 0;
  int            l1d_snoop_line = -1;
  int            l1d_writes = 0;

  // --------------------------------------------------------------------------
  // Snoop responder
  // --------------------------------------------------------------------------
  typedef struct {
    logic [31:0] addr;
    bit          inv;
    longint      cycle_request;
  } snoop_t;

  snoop_t snoop_pending [$];
  int     snoop_count [int];
  int     snoop_delay_max = 4;
  int     snoops = 0;
  longint snoop_end_cycle = 0;
  longint snoop_offer_cycle = 0;
  bit     snoop_offered = 1'b0;

  // ==========================================================================
  // Next memory level, in order, whole lines
  // ==========================================================================
  typedef struct {
    logic [31:0]   addr;
    logic [1023:0] data;
    longint        cycle_ready;
  } mem_read_t;

  mem_read_t     mem_reads [$];
  int            mem_ready_pct = 100;
  int            mem_latency_min = 8;
  int            mem_latency_spread = 0;
  int            mem_gap_pct = 0;
  bit            mem_writing = 1'b0;
  int            mem_write_beats = 0;
  logic [31:0]   mem_write_addr = '0;
  logic [1023:0] mem_write_data = '0;
  int            mem_rsp_beat = 0;
  int            mem_line_reads [int];
  int            mem_line_writes [int];
  int            mem_reads_total = 0;
  int            mem_writes_total = 0;

  // ==========================================================================
  // DMA master (AXI4, dma_clk)
  // ==========================================================================
  typedef struct {
    int            tag;
    bit            write;
    logic [3:0]    id;
    logic [31:0]   addr;
    logic [7:0]    len;
    logic [2:0]    size;
    logic [1:0]    burst;
    logic [1023:0] data;
    logic [127:0]  strb;
    bit            expect_err;
    bit            either;
    longint        t_accept;
    int            epoch;
    int            beats;
  } burst_t;

  burst_t      dma_ar_queue [$];
  burst_t      dma_aw_queue [$];
  burst_t      dma_w_queue [$];
  burst_t      dma_reads [$];
  burst_t      dma_writes [$];
  int unsigned dma_serial [int][16];
  int          dma_tag_next = 1;
  int          dma_w_beat = 0;
  int          dma_rready_pct = 100;
  int          dma_rready_hold = 0;
  int          dma_bready_hold = 0;
  int          dma_max_reads = 0;
  int          dma_max_writes = 0;
  int          dma_slverr = 0;
  int          dma_bursts = 0;
  bit          dma_master_reset = 1'b0;
  bit          dma_w_hold = 1'b0;

  // ==========================================================================
  // Configuration master (AXI4-Lite, cfg_clk)
  // ==========================================================================
  bit     cfg_busy = 1'b0;
  int     cfg_ready_pct = 70;
  bit     cfg_lost = 1'b0;
  longint cfg_core_reset_ps = -1;

  // ==========================================================================
  // Reset behaviour of every port
  // ==========================================================================
  int core_reset_age = 0;
  int core_release_age = 99;
  int cfg_release_age = 99;
  int dma_release_age = 99;
  int cfg_reset_edges = 0;
  int cfg_core_reset_edges = 0;
  int dma_core_reset_edges = 0;

  // ==========================================================================
  // Core reset epochs of dma_clk edges
  // ==========================================================================
  // An edge's epoch counts the core resets whose third dma_clk edge lies at
  // or before it. A burst takes the epoch of the edge that accepted it, and
  // an R beat or B response that of the edge that raised it.
  int      core_reset_falls     = 0;
  realtime core_reset_fall_time = 0.0;
  realtime dma_edge_time        = -1.0;
  realtime dma_edge_before      = -1.0;
  int      dma_falls_counted    = 0;
  int      dma_fall_edges       = 99;
  bit      dma_fall_tied        = 1'b0;
  int      dma_epoch            = 0;

  typedef struct {
    int epoch;
    int edge_number;
    bit tied;
  } raise_t;

  raise_t dma_r_raise = '{0, 99, 1'b0};
  raise_t dma_b_raise = '{0, 99, 1'b0};

  // ==========================================================================
  // Valid and payload of every output channel hold until the transfer
  // ==========================================================================
  localparam int HOLD_CHANNELS = 8;

  bit           hold_pending [HOLD_CHANNELS] = '{default: 1'b0};
  logic [143:0] hold_payload [HOLD_CHANNELS] = '{default: '0};

  // ==========================================================================
  // Run state
  // ==========================================================================
  bit traffic_on = 1'b0;
  int traffic_code_lines = 64;
  int traffic_data_lines = 64;
  int traffic_window_lines = 16;
  int traffic_dma_quarter = -1;
  int traffic_l1d_writes_pct = 40;
  int traffic_far_pct = 0;
  int dma_queue_limit = 3;
  int far_next = 0;

  // L1D reads this line as soon as its snoop is seen, or once the snoop has
  // taken the line away
  int race_line = -1;

  // L1D starts to write this line back as its snoop is seen, and stores to
  // that one as soon as its dirty snoop answer has started
  int evict_race_line = -1;
  int store_race_line = -1;

  // L1D answers the snoop of a line it is writing back only once the last
  // write-back beat has been taken, instead of withdrawing the rest
  bit snoop_drain_writeback = 1'b0;

  // L1D presents only this many more requests while this is not negative
  int l1d_request_budget = -1;

  // L1D holds back the last beat of a dirty snoop answer while this is set
  bit snoop_hold_last = 1'b0;
  bit snoop_last_waiting = 1'b0;

  // L1D answers no snoop while this is set
  bit snoop_hold = 1'b0;

  // L1P keeps this bank busy with line hits
  int busy_bank = -1;

  // The store of the store race is posted after this beat of the dirty answer
  int store_race_beat = 0;

  // An L1D read of this line expects an error response, and one of the
  // other line either an error or data
  int parity_line = -1;
  int parity_either_line = -1;

  // Tag upset requested of the fault injector, which flips one tag bit of
  // this line's way and reports the way
  int upset_line = -1;
  bit upset_done = 1'b0;
  int upset_way  = -1;

  // Control outputs of the core ports as the power-on reset leaves them
  logic [22:0] reset_controls;
  bit          reset_controls_seen = 1'b0;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  class bench;

    // ------------------------------------------------------------------------
    // Run control and reporting
    // ------------------------------------------------------------------------
    static function automatic longint now_ps();
      real t;
      t = $realtime;
      return longint'(t * 1000.0);
    endfunction

    static function automatic void fail(string message);
      string line;
      line = $sformatf("ERROR %0d ns: %s", now_ps() / 1000, message);
      if (errors == 0) begin
        first_error = line;
      end
      errors++;
      if (errors <= 20) begin
        $display("%s", line);
      end
    endfunction

    static task automatic finish_run();
      $display("activity: %0d L1P and %0d L1D lines (%0d errors), %0d L1D writes, %0d DMA bursts (%0d SLVERR beats), %0d snoops, %0d refills, %0d victims",
               l1_done[L1P], l1_done[L1D], l1_errors[L1P] + l1_errors[L1D], l1d_writes, dma_bursts, dma_slverr,
               snoops, mem_reads_total, mem_writes_total);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors, first: %s", errors, first_error);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static function automatic void hold_check(int channel, string name, bit live, bit valid, bit ready,
                                              logic [143:0] payload);
      if (!live) begin
        hold_pending[channel] = 1'b0;
        return;
      end
      if (hold_pending[channel]) begin
        if (!valid) begin
          fail($sformatf("%s valid dropped before its transfer", name));
        end else if (payload !== hold_payload[channel]) begin
          fail($sformatf("%s payload changed before its transfer", name));
        end
      end
      hold_pending[channel] = valid && !ready;
      hold_payload[channel] = payload;
    endfunction

    // ------------------------------------------------------------------------
    // Way modes as the bench has programmed them
    // ------------------------------------------------------------------------
    // Window access outcome (0 served, 1 error, 2 either)
    static function automatic int window_outcome(logic [31:0] addr);
      logic [1:0] q;
      if (!in_window(addr)) begin
        return way_sram == 4'b1111 ? 1 : 0;
      end
      q = quarter_of(addr);
      if (way_uncertain[q]) begin
        return 2;
      end
      return way_sram[q] ? 0 : 1;
    endfunction

    static function automatic bit dma_writable(logic [31:0] addr);
      return in_window(addr) && addr[14];
    endfunction

    static function automatic int line_of(logic [31:0] addr);
      return int'(addr[31:7]);
    endfunction

    static function automatic logic [31:0] line_addr(int line);
      logic [31:0] a;
      a = 32'(line);
      return {a[24:0], 7'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Throughput count
    // ------------------------------------------------------------------------
    static function automatic void count(int bytes, int source);
      if (counting) begin
        count_bytes += bytes;
        count_by_source[source] += bytes;
      end
    endfunction

    // ------------------------------------------------------------------------
    // L1 read requests and responses (both L1 ports)
    // ------------------------------------------------------------------------
    static function automatic int l1_outstanding(int port);
      int n;
      n = 0;
      for (int i = 0; i < 16; i++) begin
        if (l1_reads[port][i].valid) begin
          n++;
        end
      end
      return n;
    endfunction

    static function automatic int l1_free_id(int port);
      for (int i = 0; i < 16; i++) begin
        if (!l1_reads[port][i].valid) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function automatic void l1_accept(int port, int id, logic [31:0] addr);
      if (l1_reads[port][id].valid) begin
        fail($sformatf("L1%s id %0d reused while outstanding", port == L1P ? "P" : "D", id));
      end
      l1_reads[port][id].valid        = 1'b1;
      l1_reads[port][id].addr         = {addr[31:7], 7'b0};
      l1_reads[port][id].t_accept     = now_ps();
      l1_reads[port][id].cycle_accept = cycle;
      l1_reads[port][id].beats        = 0;
      l1_reads[port][id].refilled     = 1'b0;
      l1_reads[port][id].outcome      = line_of(addr) == parity_line ? 1 :
                                        line_of(addr) == parity_either_line ? 2 : window_outcome(addr);
    endfunction

    static function automatic bit l1_beat(int port, logic [3:0] id, logic [63:0] data, bit last, bit err);
      string       name;
      logic [31:0] addr;
      int          k;
      name = port == L1P ? "L1P" : "L1D";
      if (!l1_reads[port][id].valid) begin
        fail($sformatf("%s response for id %0d, which is not outstanding", name, id));
        return 1'b0;
      end
      if (l1_current[port] >= 0 && l1_current[port] != int'(id)) begin
        fail($sformatf("%s response for id %0d interleaved with id %0d", name, id, l1_current[port]));
      end
      k    = l1_reads[port][id].beats;
      addr = l1_reads[port][id].addr + 32'(8 * k);
      if (k == 0) begin
        last_latency[port]     = cycle - l1_reads[port][id].cycle_accept;
        last_first_cycle[port] = cycle;
      end
      if (err) begin
        if (k != 0 || !last) begin
          fail($sformatf("%s error response for %h is not a single last beat", name, l1_reads[port][id].addr));
        end
        if (data !== 64'h0) begin
          fail($sformatf("%s error response for %h carries data %h", name, l1_reads[port][id].addr, data));
        end
        if (l1_reads[port][id].outcome == 0) begin
          fail($sformatf("%s read of %h got an error response", name, l1_reads[port][id].addr));
        end
        l1_errors[port]++;
        l1_reads[port][id].valid = 1'b0;
        l1_current[port] = -1;
        l1_done[port]++;
        return 1'b1;
      end
      if (k == 0 && l1_reads[port][id].outcome == 1) begin
        fail($sformatf("%s read of %h was served where an error response was due", name, l1_reads[port][id].addr));
      end
      if (!read_ok(addr, data, l1_reads[port][id].t_accept, now_ps())) begin
        fail($sformatf("%s read of %h beat %0d started %0d ns: got %h, versions%s", name,
                       l1_reads[port][id].addr, k, l1_reads[port][id].t_accept / 1000, data, history(addr)));
      end
      if (l1_contiguous && k > 0 && cycle != last_first_cycle[port] + k) begin
        fail($sformatf("%s line %h beat %0d arrived %0d cycles after its first beat", name,
                       l1_reads[port][id].addr, k, cycle - last_first_cycle[port]));
      end
      l1_line_data[port][64*k +: 64] = data;
      if (!l1_reads[port][id].refilled) begin
        count(8, port);
      end
      if (last != (k == 15)) begin
        fail($sformatf("%s read of %h: last is %0d on beat %0d", name, l1_reads[port][id].addr, last, k));
      end
      l1_reads[port][id].beats = k + 1;
      l1_current[port] = int'(id);
      if (last || k == 15) begin
        l1_reads[port][id].valid = 1'b0;
        l1_current[port] = -1;
        l1_done[port]++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // L1 data cache with its lines, requests and snoop responder
    // ------------------------------------------------------------------------
    static function automatic int l1d_line_state(int line);
      return l1d_state.exists(line) ? l1d_state[line] : ST_ABSENT;
    endfunction

    static function automatic void l1d_push(bit write, logic [31:0] addr, logic [63:0] wdata, logic [7:0] wstrb);
      l1d_req_t r;
      r.write = write;
      r.addr  = addr;
      r.wdata = wdata;
      r.wstrb = wstrb;
      l1d_queue.push_back(r);
    endfunction

    // Line read into L1D, evicting the oldest line when the cache is full
    static function automatic bit l1d_read(logic [31:0] addr);
      int line;
      line = line_of(addr);
      if (l1d_line_state(line) != ST_ABSENT) begin
        return 1'b0;
      end
      while (l1d_held.size() >= l1d_capacity) begin
        l1d_evict(l1d_held[0]);
      end
      l1d_state[line] = ST_QUEUED;
      l1d_push(1'b0, addr, '0, '0);
      return 1'b1;
    endfunction

    static function automatic void l1d_evict(int line);
      int st;
      st = l1d_line_state(line);
      foreach (l1d_held[i]) begin
        if (l1d_held[i] == line) begin
          l1d_held.delete(i);
          break;
        end
      end
      if (st == ST_DIRTY) begin
        l1d_state[line]      = ST_EVICTING;
        l1d_evict_left[line] = 16;
        for (int k = 0; k < 16; k++) begin
          l1d_push(1'b1, line_addr(line) + 32'(8 * k), l1d_data[line][64*k +: 64], 8'hff);
        end
      end else if (st == ST_CLEAN) begin
        l1d_state[line] = ST_ABSENT;
      end
    endfunction

    // Write-back writes of a snooped line that have not been presented are dropped
    static function automatic void l1d_withdraw(int line);
      l1d_req_t kept [$];
      if (l1d_line_state(line) != ST_EVICTING) begin
        return;
      end
      foreach (l1d_queue[i]) begin
        if (!(i == 0 && l1d_req_valid) && l1d_queue[i].write && line_of(l1d_queue[i].addr) == line) begin
          continue;
        end
        kept.push_back(l1d_queue[i]);
      end
      l1d_queue = kept;
      l1d_state[line] = ST_DIRTY;
      l1d_evict_left[line] = 0;
      l1d_held.push_back(line);
    endfunction

    // A store that hits a held line dirties it in L1D alone
    static function automatic bit l1d_local_write(logic [31:0] addr, logic [63:0] data, logic [7:0] strb);
      int          line;
      int          k;
      logic [63:0] beat;
      line = line_of(addr);
      k    = int'(addr[6:3]);
      if (!(l1d_line_state(line) inside {ST_CLEAN, ST_DIRTY}) || l1d_snoop_line == line || dma_writable(addr)) begin
        return 1'b0;
      end
      beat = l1d_data[line][64*k +: 64];
      for (int i = 0; i < 8; i++) begin
        if (strb[i]) begin
          beat[8*i +: 8] = data[8*i +: 8];
        end
      end
      l1d_data[line][64*k +: 64] = beat;
      l1d_state[line] = ST_DIRTY;
      void'(write_beat({addr[31:3], 3'b0}, beat, 8'hff, now_ps(), now_ps()));
      return 1'b1;
    endfunction

    // A store that misses L1D is posted to the L2 as a beat write
    static function automatic bit l1d_miss_write(logic [31:0] addr, logic [63:0] data, logic [7:0] strb);
      int line;
      line = line_of(addr);
      if (l1d_line_state(line) != ST_ABSENT || dma_writable(addr)) begin
        return 1'b0;
      end
      if (!l1d_pending_writes.exists(line)) begin
        l1d_pending_writes[line] = 0;
      end
      l1d_pending_writes[line]++;
      l1d_push(1'b1, addr, data, strb);
      return 1'b1;
    endfunction

    static function automatic void l1d_accept(l1d_req_t r);
      int line;
      line = line_of(r.addr);
      if (!r.write) begin
        l1_accept(L1D, int'(l1d_req_id), r.addr);
        l1d_state[line]        = ST_FILLING;
        l1d_fill_time[line]    = now_ps();
        l1d_accept_cycle[line] = cycle;
        return;
      end
      count($countones(r.wstrb), 2);
      l1d_writes++;
      if (l1d_line_state(line) == ST_EVICTING) begin
        l1d_evict_left[line]--;
        if (l1d_evict_left[line] == 0) begin
          l1d_state[line] = ST_ABSENT;
        end
        return;
      end
      l1d_pending_writes[line]--;
      if (r.wstrb != 0 && window_outcome(r.addr) == 0) begin
        void'(write_beat({r.addr[31:3], 3'b0}, r.wdata, r.wstrb, now_ps(), now_ps()));
      end
    endfunction

    static function automatic void l1d_fill(logic [31:0] addr, bit err);
      int line;
      line = line_of(addr);
      if (err) begin
        l1d_state[line] = ST_ABSENT;
        return;
      end
      l1d_state[line] = ST_CLEAN;
      l1d_data[line]  = l1_line_data[L1D];
      l1d_held.push_back(line);
    endfunction

    // ------------------------------------------------------------------------
    // DMA master (AXI4, dma_clk)
    // ------------------------------------------------------------------------
    static function automatic logic [31:0] burst_beat_addr(burst_t b, int k);
      logic [31:0] bytes;
      logic [31:0] base;
      if (b.burst == 2'b10) begin
        bytes = 32'(int'(b.len) + 1) * 8;
        base  = b.addr & ~(bytes - 1);
        return base + ((b.addr - base + 32'(8 * k)) % bytes);
      end
      if (b.burst == 2'b00) begin
        return b.addr;
      end
      return b.addr + 32'(8 * k);
    endfunction

    static function automatic void burst_outcome(ref burst_t b);
      logic [31:0] first;
      logic [31:0] last;
      int          outcome;
      b.expect_err = 1'b0;
      b.either     = 1'b0;
      first = b.addr;
      last  = b.addr + 32'(int'(b.len) * 8) + 7;
      if (b.size != 3'd3 || b.burst == 2'b00 || b.burst == 2'b11) begin
        b.expect_err = 1'b1;
      end
      if (b.burst == 2'b01 && first[31:7] != last[31:7]) begin
        b.expect_err = 1'b1;
      end
      if (b.burst == 2'b10 && !(b.len inside {8'd1, 8'd3, 8'd7, 8'd15})) begin
        b.expect_err = 1'b1;
      end
      if (!in_window(first) || !in_window(last)) begin
        b.expect_err = 1'b1;
      end
      outcome = window_outcome(first);
      if (outcome == 1) begin
        b.expect_err = 1'b1;
      end
      if (outcome == 2 && !b.expect_err) begin
        b.either = 1'b1;
      end
    endfunction

    static function automatic void dma_read(logic [31:0] addr, int beats, logic [1:0] burst, logic [2:0] size);
      burst_t b;
      b.tag   = dma_tag_next++;
      b.write = 1'b0;
      b.id    = 4'(random_below(16));
      b.addr  = addr;
      b.len   = 8'(beats - 1);
      b.size  = size;
      b.burst = burst;
      b.data  = '0;
      b.strb  = '0;
      b.beats = 0;
      b.epoch = 0;
      dma_ar_queue.push_back(b);
    endfunction

    static function automatic void dma_write(logic [31:0] addr, int beats, logic [1:0] burst, logic [2:0] size,
                                      logic [1023:0] data, logic [127:0] strb);
      burst_t b;
      b.tag   = dma_tag_next++;
      b.write = 1'b1;
      b.id    = 4'(random_below(16));
      b.addr  = addr;
      b.len   = 8'(beats - 1);
      b.size  = size;
      b.burst = burst;
      b.data  = data;
      b.strb  = strb;
      b.beats = 0;
      b.epoch = 0;
      dma_aw_queue.push_back(b);
    endfunction

    static function automatic logic [1023:0] random_line();
      logic [1023:0] d;
      for (int k = 0; k < 32; k++) begin
        d[32*k +: 32] = random32();
      end
      return d;
    endfunction

    static function automatic void dma_reset_master();
      dma_ar_queue.delete();
      dma_aw_queue.delete();
      dma_w_queue.delete();
      dma_reads.delete();
      dma_writes.delete();
      dma_w_beat = 0;
    endfunction

    // Epoch of the present dma_clk edge, called only on its rising edge. A
    // fall of core_rst_n_pin at the time of an edge counts from the next
    // edge, and the beat raised on the second edge after it may then be the
    // flush's SLVERR as well, since the first synchronizer stage may take
    // either level at that edge.
    static function automatic int dma_edge_epoch();
      if ($realtime != dma_edge_time) begin
        dma_edge_before = dma_edge_time;
        dma_edge_time   = $realtime;
        if (core_reset_falls != dma_falls_counted && core_reset_fall_time < $realtime) begin
          dma_falls_counted = core_reset_falls;
          dma_fall_edges    = 1;
          dma_fall_tied     = core_reset_fall_time == dma_edge_before;
        end else if (dma_fall_edges < 99) begin
          dma_fall_edges++;
        end
        dma_epoch = dma_falls_counted - int'(dma_fall_edges < 3);
      end
      return dma_epoch;
    endfunction

    static function automatic raise_t dma_edge_raise();
      raise_t r;
      r.epoch       = dma_edge_epoch();
      r.edge_number = dma_fall_edges;
      r.tied        = dma_fall_tied && dma_fall_edges == 2;
      return r;
    endfunction

    // A beat raised in a later epoch than its burst's acceptance comes after
    // the flush of a core reset
    static function automatic bit cut_by_core_reset(burst_t b, raise_t r);
      return r.epoch > b.epoch;
    endfunction

    static function automatic bit flush_may_answer(burst_t b, raise_t r);
      return r.epoch == b.epoch && r.tied;
    endfunction

    static function automatic string raise_name(raise_t r);
      if (r.edge_number >= 99) begin
        return "raised 99 or more dma_clk edges after core_rst_n last fell";
      end
      return $sformatf("raised on dma_clk edge %0d after core_rst_n fell", r.edge_number);
    endfunction

    static function automatic void dma_r_beat();
      burst_t      b;
      logic [31:0] a;
      int          k;
      bit          cut;
      bit          err_wanted;
      if (dma_reads.size() == 0) begin
        fail("DMA read data with no read burst outstanding");
        return;
      end
      b = dma_reads[0];
      k = b.beats;
      a = burst_beat_addr(b, k);
      cut = cut_by_core_reset(b, dma_r_raise);
      watch_answer(b.tag, dma_rresp, k, k == int'(b.len), cut, dma_r_raise);
      if (dma_rid != b.id) begin
        fail($sformatf("DMA read of %h: rid %0d, expected %0d", b.addr, dma_rid, b.id));
      end
      err_wanted = b.expect_err || cut;
      if (dma_rresp == RESP_SLVERR) begin
        dma_slverr++;
        if (!err_wanted && !b.either && !flush_may_answer(b, dma_r_raise)) begin
          fail($sformatf("DMA read of %h beat %0d: unexpected SLVERR, %s", b.addr, k, raise_name(dma_r_raise)));
        end
        if (dma_rdata !== 64'h0) begin
          fail($sformatf("DMA read of %h beat %0d: SLVERR with data %h", b.addr, k, dma_rdata));
        end
      end else if (dma_rresp == RESP_OKAY) begin
        if (err_wanted) begin
          fail($sformatf("DMA read of %h beat %0d: OKAY where SLVERR is due, %s", b.addr, k, raise_name(dma_r_raise)));
        end else if (!read_ok(a, dma_rdata, b.t_accept, now_ps())) begin
          fail($sformatf("DMA read of %h beat %0d (%h) started %0d ns: got %h, versions%s", b.addr, k, a,
                         b.t_accept / 1000, dma_rdata, history(a)));
        end
      end else begin
        fail($sformatf("DMA read of %h beat %0d: response %0d", b.addr, k, dma_rresp));
      end
      count(8, 3);
      if (dma_rlast != (k == int'(b.len))) begin
        fail($sformatf("DMA read of %h: rlast %0d on beat %0d of %0d", b.addr, dma_rlast, k, int'(b.len) + 1));
      end
      dma_reads[0].beats = k + 1;
      if (k == int'(b.len)) begin
        void'(dma_reads.pop_front());
        dma_bursts++;
      end
    endfunction

    static function automatic void dma_b_response();
      burst_t b;
      bit     cut;
      bit     err_wanted;
      if (dma_writes.size() == 0) begin
        fail("DMA write response with no write burst outstanding");
        return;
      end
      b = dma_writes.pop_front();
      dma_bursts++;
      cut = cut_by_core_reset(b, dma_b_raise);
      watch_answer(b.tag, dma_bresp, 0, 1'b1, cut, dma_b_raise);
      if (dma_bid != b.id) begin
        fail($sformatf("DMA write of %h: bid %0d, expected %0d", b.addr, dma_bid, b.id));
      end
      err_wanted = b.expect_err || cut;
      if (dma_bresp == RESP_SLVERR) begin
        dma_slverr++;
        if (!err_wanted && !b.either && !flush_may_answer(b, dma_b_raise)) begin
          fail($sformatf("DMA write of %h: unexpected SLVERR, %s", b.addr, raise_name(dma_b_raise)));
        end
      end else if (dma_bresp == RESP_OKAY) begin
        if (err_wanted) begin
          fail($sformatf("DMA write of %h: OKAY where SLVERR is due, %s", b.addr, raise_name(dma_b_raise)));
        end
        for (int k = 0; k <= int'(b.len); k++) begin
          logic [31:0] a;
          int          line;
          a = burst_beat_addr(b, k);
          if (dma_serial.exists(b.tag) && dma_serial[b.tag][k] != 0) begin
            settle(a, dma_serial[b.tag][k], now_ps());
          end
          line = line_of(a);
          if (l1d_line_state(line) inside {ST_CLEAN, ST_DIRTY} && l1d_fill_time[line] < b.t_accept) begin
            fail($sformatf("DMA write of %h completed while L1D still holds the line", a));
          end
        end
      end else begin
        fail($sformatf("DMA write of %h: response %0d", b.addr, dma_bresp));
      end
      if (dma_serial.exists(b.tag)) begin
        dma_serial.delete(b.tag);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration master (AXI4-Lite, cfg_clk)
    // ------------------------------------------------------------------------
    static task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic [1:0] resp);
      bit     aw_done;
      bit     w_done;
      bit     accepted;
      longint t_accept;
      int     waited;
      string  kind;
      kind = write ? "write" : "read";
      while (cfg_busy) begin
        @(posedge cfg_clk);
      end
      cfg_busy = 1'b1;
      cfg_lost = 1'b0;
      rdata    = '0;
      resp     = 2'bxx;
      @(posedge cfg_clk);
      #1;
      if (write) begin
        cfg_awaddr  = addr;
        cfg_awvalid = 1'b1;
        cfg_wdata   = wdata;
        cfg_wstrb   = 4'hf;
        cfg_wvalid  = 1'b1;
      end else begin
        cfg_araddr  = addr;
        cfg_arvalid = 1'b1;
      end
      aw_done  = !write;
      w_done   = !write;
      accepted = 1'b0;
      t_accept = 0;
      waited = 0;
      while (!cfg_lost) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          cfg_lost = 1'b1;
          break;
        end
        waited++;
        if (waited == 2000) begin
          fail($sformatf("configuration %s of %h not answered in 2000 cfg_clk cycles", kind, addr));
          cfg_lost = 1'b1;
          break;
        end
        if (write) begin
          if (cfg_awvalid && cfg_awready) begin
            aw_done = 1'b1;
          end
          if (cfg_wvalid && cfg_wready) begin
            w_done = 1'b1;
          end
          if (aw_done && w_done && !accepted) begin
            accepted = 1'b1;
            t_accept = now_ps();
          end
          if (cfg_bvalid && cfg_bready) begin
            if (!accepted) begin
              fail("configuration write response before its address and data were taken");
            end
            resp = cfg_bresp;
            break;
          end
        end else begin
          if (cfg_arvalid && cfg_arready) begin
            accepted = 1'b1;
            t_accept = now_ps();
          end
          if (cfg_rvalid && cfg_rready) begin
            if (!accepted) begin
              fail("configuration read response before its address was taken");
            end
            resp  = cfg_rresp;
            rdata = cfg_rdata;
            break;
          end
        end
        #1;
        if (aw_done) begin
          cfg_awvalid = 1'b0;
        end
        if (w_done) begin
          cfg_wvalid = 1'b0;
        end
        if (accepted) begin
          cfg_arvalid = 1'b0;
        end
        cfg_bready = write && accepted && chance(cfg_ready_pct);
        cfg_rready = !write && accepted && chance(cfg_ready_pct);
      end
      #1;
      cfg_awvalid = 1'b0;
      cfg_wvalid  = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready  = 1'b0;
      cfg_rready  = 1'b0;
      // A transfer that the core reset overtook must end with SLVERR
      if (!cfg_lost && cfg_core_reset_ps >= 0 && t_accept < cfg_core_reset_ps &&
          now_ps() > cfg_core_reset_ps + longint'(8.0 * core_period * 1000.0) && resp != RESP_SLVERR) begin
        fail($sformatf("configuration %s of %h accepted before the core reset answered %0d", kind, addr, resp));
      end
      cfg_busy = 1'b0;
    endtask

    static task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
      logic [31:0] rdata;
      logic [1:0]  resp;
      cfg_access(1'b1, addr, data, rdata, resp);
      if (!cfg_lost && resp !== want) begin
        fail($sformatf("configuration write of %h to %h answered %0d, expected %0d", data, addr, resp, want));
      end
    endtask

    static task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want);
      logic [1:0] resp;
      cfg_access(1'b0, addr, '0, data, resp);
      if (!cfg_lost && resp !== want) begin
        fail($sformatf("configuration read of %h answered %0d, expected %0d", addr, resp, want));
      end
    endtask

    static task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
      logic [31:0] data;
      cfg_read(addr, data, RESP_OKAY);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
      end
    endtask

    // Two reads with the second address offered in the cycle the first is
    // taken, and RREADY held high, so the second request starts as early as
    // the slave allows
    static task automatic cfg_read_pair(input logic [11:0] first, input logic [31:0] first_value,
                                        input logic [11:0] second, input logic [31:0] second_value);
      logic [11:0] addr [2];
      logic [31:0] value [2];
      int          sent;
      int          got;
      int          waited;
      addr  = '{first, second};
      value = '{first_value, second_value};
      while (cfg_busy) begin
        @(posedge cfg_clk);
      end
      cfg_busy = 1'b1;
      @(posedge cfg_clk);
      #1;
      cfg_araddr  = addr[0];
      cfg_arvalid = 1'b1;
      cfg_rready  = 1'b1;
      sent   = 0;
      got    = 0;
      waited = 0;
      while (got < 2 && waited < 2000) begin
        @(posedge cfg_clk);
        waited++;
        if (cfg_arvalid && cfg_arready) begin
          sent++;
        end
        if (cfg_rvalid && cfg_rready) begin
          if (cfg_rresp !== RESP_OKAY || cfg_rdata !== value[got]) begin
            fail($sformatf("back-to-back read %0d of %h returned %h with response %0d, expected %h", got,
                           addr[got], cfg_rdata, cfg_rresp, value[got]));
          end
          got++;
        end
        #1;
        cfg_arvalid = sent < 2;
        cfg_araddr  = addr[sent < 2 ? sent : 1];
      end
      if (got < 2) begin
        fail($sformatf("back-to-back reads of %h and %h: %0d answers in 2000 cfg_clk cycles", first, second, got));
      end
      #1;
      cfg_arvalid = 1'b0;
      cfg_rready  = 1'b0;
      cfg_busy    = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Bank access counters
    // ------------------------------------------------------------------------
    // A start is answered before the window has surely opened, so the bench
    // waits until RATE_CTRL shows it open before any traffic that it counts
    static task automatic rate_start(string what, bit count_ports);
      logic [31:0] data;
      int          polls;
      cfg_write(REG_RATE_CTRL, 32'h1, RESP_OKAY);
      if (count_ports) begin
        count_bytes     = 0;
        count_by_source = '{default: 0};
        count_end_cycle = cycle + 2 * WINDOW_BANK_CYCLES;
        counting        = 1'b1;
      end
      polls = 0;
      do begin
        cfg_read(REG_RATE_CTRL, data, RESP_OKAY);
        polls++;
      end while (data[1:0] != 2'b01 && polls < 8);
      if (data[1:0] != 2'b01) begin
        fail($sformatf("%s: RATE_CTRL reads %h after a start, the window is not open", what, data));
      end
    endtask

    static task automatic rate_wait_closed(string what);
      logic [31:0] data;
      int          waited;
      waited = 0;
      do begin
        cycles(128);
        waited += 128;
        cfg_read(REG_RATE_CTRL, data, RESP_OKAY);
      end while (data[1:0] != 2'b10 && waited < 4 * WINDOW_BANK_CYCLES);
      if (data[1:0] != 2'b10) begin
        fail($sformatf("%s: RATE_CTRL reads %h %0d core cycles after the start, not closed", what, data, waited));
      end
    endtask

    static task automatic rate_read();
      logic [31:0] data;
      cfg_read(REG_RATE_WINDOW, data, RESP_OKAY);
      rate_window = int'(data & RATE_FIELD);
      for (int b = 0; b < 4; b++) begin
        cfg_read(REG_RATE_ROWS + 12'(4 * b), data, RESP_OKAY);
        rate_rows[b] = int'(data & RATE_FIELD);
      end
    endtask

    // Waits for the window to close and checks its length and the counts
    static task automatic rate_expect(string what, int want [4]);
      rate_wait_closed(what);
      rate_read();
      $display("%s: bank access counters read %0d, %0d, %0d and %0d rows in %0d bank cycles", what, rate_rows[0],
               rate_rows[1], rate_rows[2], rate_rows[3], rate_window);
      if (rate_window != WINDOW_BANK_CYCLES) begin
        fail($sformatf("%s: RATE_WINDOW reads %0d, %0d expected", what, rate_window, WINDOW_BANK_CYCLES));
      end
      for (int b = 0; b < 4; b++) begin
        if (rate_rows[b] != want[b]) begin
          fail($sformatf("%s: RATE_ROWS%0d reads %0d, %0d row accesses expected", what, b, rate_rows[b], want[b]));
        end
      end
    endtask

    // After a core reset every count reads zero and no window is open
    static task automatic rate_expect_cleared(string what);
      logic [31:0] data;
      cfg_read(REG_RATE_CTRL, data, RESP_OKAY);
      if (data !== 32'h0) begin
        fail($sformatf("%s: RATE_CTRL reads %h, 0 expected", what, data));
      end
      rate_read();
      if (rate_window != 0 || rate_rows[0] != 0 || rate_rows[1] != 0 || rate_rows[2] != 0 || rate_rows[3] != 0) begin
        fail($sformatf("%s: counters read %0d rows in %0d bank cycles (%0d, %0d, %0d, %0d), all zero expected", what,
                       rate_rows[0] + rate_rows[1] + rate_rows[2] + rate_rows[3], rate_window, rate_rows[0],
                       rate_rows[1], rate_rows[2], rate_rows[3]));
      end
    endtask

    // ------------------------------------------------------------------------
    // Sequencing helpers
    // ------------------------------------------------------------------------
    static task automatic cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    static function automatic bit l1_idle();
      int evicting;
      evicting = 0;
      foreach (l1d_state[line]) begin
        if (l1d_state[line] inside {ST_QUEUED, ST_FILLING, ST_EVICTING}) begin
          evicting++;
        end
      end
      return l1p_queue.size() == 0 && l1d_queue.size() == 0 && l1_outstanding(L1P) == 0 &&
             l1_outstanding(L1D) == 0 && !l1p_req_valid && !l1d_req_valid && evicting == 0;
    endfunction

    static function automatic bit dma_idle();
      return dma_ar_queue.size() == 0 && dma_aw_queue.size() == 0 && dma_w_queue.size() == 0 &&
             dma_reads.size() == 0 && dma_writes.size() == 0;
    endfunction

    static task automatic wait_idle(string what, int limit = 20000);
      int n;
      n = 0;
      while (!(l1_idle() && dma_idle() && snoop_pending.size() == 0 && mem_reads.size() == 0) && n < limit) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= limit) begin
        fail($sformatf("%s: traffic still outstanding after %0d cycles (L1P %0d L1D %0d queued %0d/%0d, DMA %0d/%0d, memory reads %0d)",
                       what, limit, l1_outstanding(L1P), l1_outstanding(L1D), l1p_queue.size(), l1d_queue.size(),
                       dma_reads.size(), dma_writes.size(), mem_reads.size()));
        $display("  done: l1p %0d l1d %0d current %0d %0d", l1_done[0], l1_done[1], l1_current[0], l1_current[1]);
        $display("  ports: l1p req %0d/%0d rsp %0d/%0d, l1d req %0d/%0d rsp %0d/%0d, snoop req %0d/%0d rsp %0d/%0d",
                 l1p_req_valid, l1p_req_ready, l1p_rsp_valid, l1p_rsp_ready, l1d_req_valid, l1d_req_ready,
                 l1d_rsp_valid, l1d_rsp_ready, snp_req_valid, snp_req_ready, snp_rsp_valid, snp_rsp_ready);
        $display("  ports: mem req %0d/%0d rsp %0d/%0d, dma ar %0d/%0d aw %0d/%0d w %0d/%0d r %0d/%0d b %0d/%0d",
                 mem_req_valid, mem_req_ready, mem_rsp_valid, mem_rsp_ready, dma_arvalid, dma_arready, dma_awvalid,
                 dma_awready, dma_wvalid, dma_wready, dma_rvalid, dma_rready, dma_bvalid, dma_bready);
      end
    endtask

    static task automatic wait_dma_idle(string what);
      int n;
      n = 0;
      while (!dma_idle() && n < 20000) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 20000) begin
        fail($sformatf("%s: DMA bursts still outstanding after %0d cycles (%0d reads, %0d writes)", what, n,
                       dma_reads.size(), dma_writes.size()));
      end
    endtask

    static task automatic set_way_mode(logic [3:0] mode);
      way_mode_write(mode);
      way_mode_wait(mode);
    endtask

    static task automatic way_mode_write(logic [3:0] mode);
      logic [3:0]  changed;
      int          busy;
      changed = mode ^ way_sram;
      // L1D gives up its lines of a quarter that changes mode
      do begin
        busy = 0;
        foreach (l1d_state[line]) begin
          logic [31:0] a;
          a = line_addr(line);
          if (in_window(a) && changed[quarter_of(a)] && l1d_state[line] != ST_ABSENT) begin
            busy++;
            if (l1d_state[line] inside {ST_CLEAN, ST_DIRTY}) begin
              l1d_evict(line);
            end
          end
        end
        @(posedge core_clk);
      end while (busy > 0);
      way_uncertain = changed;
      cfg_write(REG_WAY_MODE, {28'h0, mode}, RESP_OKAY);
      for (int q = 0; q < 4; q++) begin
        if (changed[q]) begin
          forget(WINDOW_BASE + 32'(q * 32'h8000), WINDOW_BASE + 32'(q * 32'h8000) + 32'h7fff);
        end
      end
      way_sram      = mode;
      way_uncertain = 4'b0000;
    endtask

    static task automatic way_mode_wait(logic [3:0] mode);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
        polls++;
      end while (status[7:4] != 4'b0000 && polls < 400);
      if (status[3:0] != mode || status[7:4] != 0) begin
        fail($sformatf("way change to %b ends with STATUS %h", mode, status));
      end
    endtask

    // A flush writes back at most one line in 16 core cycles, so 1,024
    // dirty lines take over 16,000
    static task automatic cache_op(int op, logic [3:0] ways);
      logic [31:0] status;
      longint      start;
      cfg_write(REG_CACHE_OP, {24'h0, ways, 2'b00, 2'(op)}, RESP_OKAY);
      start = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[8] && cycle - start < 40000);
      if (status[8]) begin
        fail("cache operation never finished");
      end
    endtask

    // L1D writes back every dirty line, then every cache way is flushed and the
    // next level must hold exactly the image.
    static task automatic final_flush_check(string what);
      int mismatches;
      int held[$];
      held = l1d_held;
      foreach (held[i]) begin
        l1d_evict(held[i]);
      end
      wait_idle({what, " before the final flush"});
      cycles(64);
      cache_op(2, ~way_sram);
      wait_idle({what, " after the final flush"});
      mismatches = 0;
      foreach (image[key]) begin
        logic [31:0] a;
        version_t    v;
        a = {key[28:0], 3'b000};
        if (in_window(a) || image[key].size() == 0) begin
          continue;
        end
        v = image[key][image[key].size() - 1];
        if (memory_beat(a) !== v.data) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: after the flush memory holds %h at %h, expected %h", what, memory_beat(a), a,
                           v.data));
          end
        end
      end
      if (mismatches > 3) begin
        fail($sformatf("%s: %0d beats differ after the flush", what, mismatches));
      end
    endtask

    static task automatic check_err_log_clear();
      cfg_expect(REG_ERR_LOG, 32'h1, 32'h0);
    endtask

    static task automatic core_reset_pulse(int low_cycles, bit odd);
      @(posedge core_clk);
      #1;
      core_rst_n = 1'b0;

      // The mark carries the time at which the pin falls
      @(negedge core_clk);
      cfg_core_reset_ps = now_ps();
      repeat (low_cycles) @(posedge core_clk);
      if (odd) begin
        @(posedge core_clk);
      end
      core_reset_model();
      #0.5;
      core_rst_n = 1'b1;
    endtask

    // The L1 caches and the next level's queue go down with the core reset
    static function automatic void core_reset_model();
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 16; i++) begin
          l1_reads[p][i].valid = 1'b0;
        end
        l1_current[p] = -1;
      end
      l1p_queue.delete();
      l1d_queue.delete();
      l1d_state.delete();
      l1d_held.delete();
      l1d_pending_writes.delete();
      snoop_pending.delete();
      core_reset();
      way_sram = 4'b0000;
    endfunction

    // ------------------------------------------------------------------------
    // Traffic generators
    // ------------------------------------------------------------------------
    static function automatic logic [31:0] code_line(int i);
      return CODE_BASE + 32'(128 * i);
    endfunction

    static function automatic logic [31:0] data_line(int i);
      return DATA_BASE + 32'(128 * i);
    endfunction

    static function automatic logic [31:0] window_line(int q, int i);
      return WINDOW_BASE + 32'(q * 32'h8000) + 32'(128 * i);
    endfunction

    // Line t of set s in bank b
    static function automatic logic [31:0] set_line(logic [31:0] base, int bank, int set, int t);
      return base + 32'(t * SET_STRIDE) + 32'(set * 512) + 32'(bank * 128);
    endfunction

    static function automatic void l1d_write_row(logic [31:0] addr);
      logic [31:0] a;
      a = {addr[31:4], 4'b0};
      void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
      void'(l1d_miss_write(a + 8, {random32(), random32()}, 8'hff));
    endfunction

    static function automatic void l1d_write_line(logic [31:0] addr);
      for (int r = 0; r < 8; r++) begin
        l1d_write_row(addr + 32'(16 * r));
      end
    endfunction

    static function automatic logic [127:0] full_strobes(int beats);
      logic [127:0] s;
      s = '0;
      for (int k = 0; k < beats; k++) begin
        s[8*k +: 8] = 8'hff;
      end
      return s;
    endfunction

    static task automatic wait_queue_below(int n);
      while (l1p_queue.size() > n || l1d_queue.size() > n) begin
        @(posedge core_clk);
      end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // ------------------------------------------------------------------------
    // Common steps of the runs
    // ------------------------------------------------------------------------
    static task automatic fill_window_lines(int q, int first, int n);
      for (int i = first; i < first + n; i++) begin
        dma_write(window_line(q, i), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
      end
      wait_dma_idle("window fill");
    endtask

    static task automatic read_lines_l1p(logic [31:0] base, int n);
      for (int i = 0; i < n; i++) begin
        l1p_queue.push_back(base + 32'(128 * i));
      end
    endtask

    // Reads with no way to allocate
    static task automatic noway_read(int port, int i);
      if (port == L1P) begin
        l1p_queue.push_back(code_line(i));
      end else begin
        void'(l1d_read(data_line(i)));
      end
    endtask

    static task automatic expect_l1_errors(int port, int earlier, int n, string what);
      if (l1_errors[port] != earlier + n) begin
        fail($sformatf("%s: L1%s got %0d error responses, %0d expected", what, port == L1P ? "P" : "D",
                       l1_errors[port] - earlier, n));
      end
    endtask

    // Window lines 128 to 135 of a quarter in SRAM mode, twice on L1P and once on L1D
    static task automatic window_reads(int q, string what);
      for (int i = 0; i < 16; i++) begin
        l1p_queue.push_back(window_line(q, 128 + i % 8));
      end
      for (int i = 0; i < 8; i++) begin
        void'(l1d_read(window_line(q, 128 + i)));
      end
      wait_idle(what, 4000);
      for (int i = 0; i < 8; i++) begin
        l1d_evict(line_of(window_line(q, 128 + i)));
      end
    endtask

    // One uncontended read, waited for; returns the latency and the accept parity
    static task automatic single_read(int port, logic [31:0] addr, output longint latency, output int parity);
      int done;
      done = l1_done[port];
      if (port == L1P) begin
        l1p_queue.push_back(addr);
      end else begin
        void'(l1d_read(addr));
      end
      while (l1_done[port] == done) begin
        @(posedge core_clk);
      end
      latency = last_latency[port];
      parity  = int'((last_first_cycle[port] - latency) % 2);
      if (port == L1D) begin
        cycles(1);
        l1d_evict(line_of(addr));
      end
    endtask

    // ------------------------------------------------------------------------
    // Run stalls, mixed traffic with random delays on every handshake
    // ------------------------------------------------------------------------
    static task automatic run_stalls();
      watchdog_ns = 500_000;
      mem_ready_pct       = 60;
      mem_latency_min     = 4;
      mem_latency_spread  = 40;
      mem_gap_pct         = 30;
      l1p_gap_pct         = 30;
      l1d_gap_pct         = 30;
      l1_rsp_ready_pct    = '{70, 60};
      dma_rready_pct      = 50;
      snoop_delay_max     = 12;
      l1d_capacity        = 8;
      set_way_mode(4'b0100);
      fill_window_lines(2, 128, 8);
      fill_window_lines(2, 0, 8);
      traffic_code_lines   = 96;
      traffic_data_lines   = 320;
      traffic_window_lines = 8;
      traffic_dma_quarter  = 2;
      traffic_on = 1'b1;
      fork
        l1_traffic();
        dma_traffic(2, 100000);
      join_none
      cycles(6000);
      traffic_on = 1'b0;
      wait_idle("traffic with stalls", 40000);
      for (int i = 0; i < 8; i++) begin
        dma_read(window_line(2, 128 + i), 16, 2'b01, 3'd3);
        dma_read(window_line(2, i), 16, 2'b01, 3'd3);
      end
      wait_idle("DMA read back");
      final_flush_check("stalls");
      cfg_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run hit_latency, uncontended hits to a running bank at both bank clock phases
    // ------------------------------------------------------------------------
    static task automatic run_hit_latency();
      longint     worst;
      longint     latency;
      int         parity;
      bit [1:0]   phases;
      longint     by_phase [2];
      watchdog_ns = 300_000;
      read_lines_l1p(CODE_BASE, 4);
      for (int b = 0; b < 4; b++) begin
        void'(l1d_read(data_line(b)));
      end
      wait_idle("hit latency warm-up");
      for (int b = 0; b < 4; b++) begin
        l1d_evict(line_of(data_line(b)));
      end
      rate_start("hit latency", 1'b0);
      worst    = 0;
      phases   = 2'b00;
      by_phase = '{0, 0};
      for (int port = 0; port < 2; port++) begin
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < 6; i++) begin
            cycles(random_below(3));
            single_read(port, port == L1P ? code_line(b) : data_line(b), latency, parity);
            phases[parity] = 1'b1;
            if (latency > by_phase[parity]) begin
              by_phase[parity] = latency;
            end
            if (latency > worst) begin
              worst = latency;
            end
          end
        end
      end
      wait_idle("hit latency");

      // Each bank served 12 line hits, 8 rows each
      rate_expect("hit latency", '{96, 96, 96, 96});
      if (phases != 2'b11) begin
        fail($sformatf("hits reached only bank phase set %b", phases));
      end
      $display("hit latency by accept parity: %0d and %0d core cycles", by_phase[0], by_phase[1]);
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > 16) begin
        fail($sformatf("an uncontended hit took %0d core cycles, more than 16", worst));
      end
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run stopped_bank, hits, writes, DMA and cache operations to stopped banks
    // ------------------------------------------------------------------------
    // A stopped bank may take up to three bank cycles for its first tag read, one
    // more bank cycle than a running one, so its first beat may come at 17.
    static task automatic run_stopped_bank();
      longint      worst;
      longint      latency;
      int          parity;
      logic [31:0] status;
      watchdog_ns = 400_000;
      set_way_mode(4'b1000);
      fill_window_lines(3, 128, 4);
      read_lines_l1p(CODE_BASE, 4);
      wait_idle("stopped bank warm-up");

      // The window spans the hits below, and a bank adds nothing while its
      // clock is stopped. A second start inside the window must change
      // nothing.
      rate_start("stopped bank", 1'b0);
      worst = 0;
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          cfg_write(REG_RATE_CTRL, 32'h1, RESP_SLVERR);
          cfg_write(REG_RATE_CTRL, 32'h0, RESP_OKAY);
          cfg_expect(REG_RATE_CTRL, 32'h3, 32'h1);
        end
        for (int b = 0; b < 4; b++) begin
          cycles(80 + round);
          cfg_read(REG_STATUS, status, RESP_OKAY);
          if (status[12:9] != 4'b0000) begin
            fail($sformatf("bank clocks %b still running after 40 idle bank cycles", status[12:9]));
          end
          single_read(L1P, code_line(b), latency, parity);
          if (latency > worst) begin
            worst = latency;
          end
          if (latency > 17) begin
            fail($sformatf("hit to stopped bank %0d took %0d core cycles", b, latency));
          end
        end
      end
      $display("FIGURE stopped_hit_latency_cycles %0d", worst);
      rate_expect("stopped bank", '{16, 16, 16, 16});

      // Writes, DMA and a cache operation each wake the banks
      cycles(80);
      l1d_write_line(data_line(3));
      wait_idle("write to stopped banks");
      cycles(80);
      void'(l1d_read(data_line(3)));
      wait_idle("read after write");
      cycles(80);
      dma_write(window_line(3, 129), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
      wait_idle("DMA write to a stopped bank");
      cycles(80);
      dma_read(window_line(3, 129), 16, 2'b01, 3'd3);
      dma_read(window_line(3, 130) + 32, 4, 2'b10, 3'd3);
      wait_idle("DMA read from a stopped bank");
      cycles(80);
      cfg_read(REG_STATUS, status, RESP_OKAY);
      if (status[12:9] != 4'b0000) begin
        fail($sformatf("bank clocks %b running before the cache operation", status[12:9]));
      end
      final_flush_check("stopped bank");
      cycles(80);
      read_lines_l1p(CODE_BASE, 8);
      wait_idle("restart after flush");
      check_err_log_clear();
    endtask

    static task automatic l1_traffic();
      while (traffic_on) begin
        if (l1p_queue.size() < 2) begin
          l1p_queue.push_back(code_line(random_below(traffic_code_lines)));
        end
        if (l1d_queue.size() < 4) begin
          int          choice;
          logic [31:0] a;
          choice = random_below(100);
          a = data_line(random_below(traffic_data_lines));
          if (traffic_dma_quarter >= 0 && chance(30)) begin
            a = window_line(traffic_dma_quarter, random_below(traffic_window_lines) + (chance(30) ? 128 : 0));
          end
          if (chance(traffic_far_pct)) begin
            // A region larger than the cache brings refills and dirty victims
            far_next = (far_next + 1) % 2048;
            if (chance(50)) begin
              l1d_write_line(FAR_BASE + 32'(128 * far_next));
            end else begin
              void'(l1d_read(FAR_BASE + 32'(128 * far_next)));
            end
          end else if (choice < traffic_l1d_writes_pct) begin
            if (!l1d_local_write(a + 32'(8 * random_below(16)), {random32(), random32()}, 8'(random32()))) begin
              l1d_write_row(a + 32'(16 * random_below(8)));
            end
          end else begin
            void'(l1d_read(a));
          end
        end
        @(posedge core_clk);
      end
    endtask

    // Line hits on one bank, so that every other requester waits for its turn
    static task automatic busy_bank_reads(int bank);
      while (busy_bank == bank) begin
        if (l1p_queue.size() < 2) begin
          l1p_queue.push_back(code_line(bank + 4 * random_below(8)));
        end
        @(posedge core_clk);
      end
    endtask

    static task automatic dma_traffic(int q, int bursts);
      for (int n = 0; n < bursts && traffic_on; n++) begin
        int line;
        while (dma_ar_queue.size() + dma_aw_queue.size() > dma_queue_limit) begin
          @(posedge core_clk);
        end
        if (chance(50)) begin
          line = 128 + random_below(traffic_window_lines);
          dma_write(window_line(q, line), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        end else begin
          line = chance(50) ? 128 + random_below(traffic_window_lines) : random_below(traffic_window_lines);
          dma_read(window_line(q, line), 16, 2'b01, 3'd3);
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Run core_reset, core reset in mid-traffic, at both bank clock phases
    // ------------------------------------------------------------------------
    static task automatic run_core_reset();
      logic [31:0] status;
      int          reads_before;
      watchdog_ns = 600_000;
      for (int round = 0; round < 2; round++) begin
        set_way_mode(4'b1000);
        fill_window_lines(3, 128, traffic_window_lines);
        fill_window_lines(3, 0, traffic_window_lines);
        traffic_dma_quarter = 3;
        if (round == 0) begin
          rate_start("core reset", 1'b0);
        end
        traffic_on = 1'b1;
        fork
          l1_traffic();
          dma_traffic(3, 1000);
        join_none
        cycles(600);

        // Configuration read outstanding across the reset
        fork
          begin
            logic [31:0] data;
            logic [1:0]  resp;
            cfg_access(1'b0, REG_STATUS, '0, data, resp);
          end
        join_none
        while (dma_reads.size() == 0 || dma_writes.size() == 0) begin
          @(posedge core_clk);
        end
        traffic_on = 1'b0;
        core_reset_pulse(6, round == 1);

        // One read on each L1 port and a DMA access in the first cycle after the
        // reset. The second round offers the L1P read a cycle later, at the other
        // bank phase.
        reads_before = mem_reads_total;
        void'(l1d_read(data_line(0)));
        dma_read(window_line(3, 128), 16, 2'b01, 3'd3);
        if (round == 1) begin
          @(posedge core_clk);
          #0.2;
        end
        l1p_queue.push_back(code_line(1));
        wait_idle("first accesses after the core reset");
        if (mem_reads_total < reads_before + 2) begin
          fail("reads after the core reset were served without refills");
        end
        while (cfg_busy) begin
          @(posedge core_clk);
        end
        cfg_expect(REG_WAY_MODE, 32'hf, 32'h0);
        cfg_read(REG_STATUS, status, RESP_OKAY);
        if (status[8:0] != 0) begin
          fail($sformatf("STATUS %h after the core reset", status));
        end
        rate_expect_cleared(round == 0 ? "core reset inside a window" : "core reset");
        check_err_log_clear();
      end

      // Traffic resumes and the image holds
      set_way_mode(4'b1000);
      fill_window_lines(3, 128, 8);
      traffic_window_lines = 8;
      traffic_on = 1'b1;
      fork
        l1_traffic();
        dma_traffic(3, 20);
      join_none
      cycles(1500);
      traffic_on = 1'b0;
      wait_idle("traffic after the core reset");
      final_flush_check("core reset");
    endtask

    // ------------------------------------------------------------------------
    // Run cfg_reset, registers, error cases and a configuration reset mid-operation
    // ------------------------------------------------------------------------
    static task automatic run_cfg_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic [1:0]  resp;
      int          errors_before;
      watchdog_ns = 500_000;

      // Register map
      cfg_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
      cfg_write(REG_ID, 32'h1234_5678, RESP_OKAY);
      cfg_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
      cfg_expect(REG_WAY_MODE, 32'hffff_ffff, 32'h0);
      cfg_expect(REG_CACHE_OP, 32'hffff_ffff, 32'h0);
      cfg_expect(REG_ERR_LOG, 32'hffff_ffff, 32'h0);
      cfg_read(12'h01C, data, RESP_DECERR);
      cfg_read(12'h030, data, RESP_DECERR);
      cfg_read(12'h7fc, data, RESP_DECERR);
      cfg_write(12'h01C, 32'hffff_ffff, RESP_DECERR);
      cfg_write(12'h030, 32'hffff_ffff, RESP_DECERR);
      cfg_write(REG_STATUS, 32'hffff_ffff, RESP_OKAY);
      cfg_write(REG_RATE_WINDOW, 32'hffff_ffff, RESP_OKAY);
      cfg_write(REG_RATE_ROWS, 32'hffff_ffff, RESP_OKAY);
      cfg_write(REG_RATE_CTRL, 32'hffff_fffe, RESP_OKAY);
      rate_expect_cleared("registers after power-on");
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      cfg_expect(REG_ERR_LOG, 32'hffff_ffff, 32'h0);

      // Back-to-back reads
      cfg_read_pair(REG_ID, ID_VALUE, REG_WAY_MODE, 32'h0);
      cfg_read_pair(REG_ERR_LOG, 32'h0, REG_ID, ID_VALUE);

      // A window runs on through a configuration reset. Four cold line reads
      // of bank 1 count 16 rows each (8 refill rows and 8 read), and the
      // same four lines read again after the reset 8 each.
      rate_start("configuration reset window", 1'b0);
      for (int k = 0; k < 4; k++) begin
        l1p_queue.push_back(code_line(1 + 4 * k));
      end
      wait_idle("cold reads in the window");
      @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b1;
      cfg_expect(REG_RATE_CTRL, 32'h3, 32'h1);
      for (int k = 0; k < 4; k++) begin
        l1p_queue.push_back(code_line(1 + 4 * k));
      end
      wait_idle("hits in the window");
      rate_expect("configuration reset window", '{0, 96, 0, 0});

      // With every way in SRAM mode a cacheable write finds no way to allocate.
      // Its error completion is logged like a parity error, with way 0.
      set_way_mode(4'b1111);
      void'(l1d_miss_write(set_line(DATA_BASE, 2, 5, 0) + 32'h18, {random32(), random32()}, 8'hff));
      wait_idle("write with no way to allocate");

      // A lone beat waits in the write-merge buffer for its partner before it
      // goes to the bank, so the log is read only after a pause
      cycles(100);
      cfg_expect(REG_ERR_LOG, 32'hffff_ffff, {16'd1, 5'd0, 2'd0, 6'd5, 2'd2, 1'b1});
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);

      // Line reads with no way, one alone, then window reads behind it
      fill_window_lines(0, 128, 8);
      for (int port = 0; port < 2; port++) begin
        errors_before = l1_errors[port];
        noway_read(port, 5);
        wait_idle("single read with no way", 4000);
        expect_l1_errors(port, errors_before, 1, "single read with no way");
        window_reads(0, "window reads after a single read with no way");
      end

      // Four in flight on each port in turn
      for (int port = 0; port < 2; port++) begin
        errors_before = l1_errors[port];
        for (int i = 0; i < 4; i++) begin
          noway_read(port, i);
        end
        wait_idle("four reads with no way", 4000);
        expect_l1_errors(port, errors_before, 4, "four reads with no way");
      end
      window_reads(0, "window reads after four reads with no way");
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);

      // Five error rows in a row from each bank pass through every slot of its
      // response buffer, and the log counts each one and keeps the first
      errors_before = l1_errors[L1P];
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 5; i++) begin
          noway_read(L1P, b + 4 * i);
        end
        wait_idle("five reads with no way on one bank", 4000);
      end
      expect_l1_errors(L1P, errors_before, 20, "five reads with no way on each bank");
      cycles(20);
      cfg_expect(REG_ERR_LOG, 32'hffff_07ff, {16'd20, 5'd0, 2'd0, 6'd0, 2'd0, 1'b1});
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      set_way_mode(4'b0000);
      check_err_log_clear();

      // Dirty lines in every way, then a way change that has work to do
      traffic_on = 1'b1;
      traffic_data_lines = 256;
      fork
        l1_traffic();
      join_none
      cycles(1500);
      // The next level answers slowly so the way change is still sweeping when
      // the configuration reset arrives
      mem_ready_pct = 10;
      way_uncertain = 4'b0100;
      cfg_write(REG_WAY_MODE, 32'h4, RESP_OKAY);
      cfg_access(1'b1, REG_CACHE_OP, 32'h22, data, resp);
      cfg_read(REG_STATUS, status, RESP_OKAY);
      if (status[6] && resp != RESP_SLVERR) begin
        fail($sformatf("CACHE_OP during a way change answered %0d", resp));
      end
      cfg_access(1'b1, REG_WAY_MODE, 32'h0, data, resp);
      cfg_read(REG_STATUS, status, RESP_OKAY);
      if (status[6] && resp != RESP_SLVERR) begin
        fail($sformatf("WAY_MODE write during a way change answered %0d", resp));
      end
      if (!status[6]) begin
        fail("the way change ended before the configuration reset could meet it");
      end

      // Configuration reset during the change; the change carries on
      @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b1;
      cfg_read(REG_ID, data, RESP_OKAY);
      if (data != ID_VALUE) begin
        fail($sformatf("first read after the configuration reset returned %h", data));
      end
      cfg_expect(REG_WAY_MODE, 32'hf, 32'h4);
      mem_ready_pct = 100;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[7:4] != 0 || status[8]);
      forget(WINDOW_BASE + 32'h1_0000, WINDOW_BASE + 32'h1_7fff);
      way_sram = 4'b0100;
      way_uncertain = 4'b0000;
      if (status[3:0] != 4'b0100) begin
        fail($sformatf("STATUS %h after the way change", status));
      end

      // Configuration reset with a write in flight
      fork
        cfg_access(1'b1, REG_CACHE_OP, 32'h000000f1, data, resp);
      join_none
      @(posedge cfg_clk);
      @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b0;
      repeat (2) @(posedge cfg_clk);
      #1;
      cfg_rst_n = 1'b1;
      while (cfg_busy) begin
        @(posedge cfg_clk);
      end
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[8]);
      cfg_expect(REG_WAY_MODE, 32'hf, 32'h4);

      // A cache operation while busy answers SLVERR
      cfg_write(REG_CACHE_OP, 32'h000000b1, RESP_OKAY);
      cfg_access(1'b1, REG_CACHE_OP, 32'h000000b1, data, resp);
      cfg_read(REG_STATUS, status, RESP_OKAY);
      if (status[8] && resp != RESP_SLVERR) begin
        fail($sformatf("CACHE_OP while busy answered %0d", resp));
      end
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[8]);
      traffic_on = 1'b0;
      wait_idle("configuration reset traffic");
      set_way_mode(4'b0000);
      final_flush_check("configuration reset");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run dma_reset, DMA reset with dma_clk stopped mid-burst under L1 traffic
    // ------------------------------------------------------------------------
    static task automatic run_dma_reset();
      int done_before;
      watchdog_ns = 600_000;
      set_way_mode(4'b1100);
      fill_window_lines(2, 128, 16);
      fill_window_lines(2, 0, 16);
      traffic_dma_quarter = 2;
      traffic_window_lines = 16;
      for (int round = 0; round < 2; round++) begin
        traffic_on = 1'b1;
        fork
          l1_traffic();
          dma_traffic(2, 1000);
        join_none
        cycles(500);
        while (dma_reads.size() == 0 || dma_writes.size() == 0 || !dma_wvalid) begin
          @(posedge core_clk);
        end
        @(negedge dma_clk);
        dma_clock_on = 1'b0;
        traffic_on = 1'b0;
        cycles(3);
        #0.7;
        dma_rst_n = 1'b0;
        dma_master_reset = 1'b1;
        dma_reset_master();
        dma_arvalid = 1'b0;
        dma_awvalid = 1'b0;
        dma_wvalid  = 1'b0;
        dma_rready  = 1'b0;
        dma_bready  = 1'b0;

        // Core side carries on while the DMA domain is down
        traffic_on = 1'b1;
        fork
          l1_traffic();
        join_none
        done_before = l1_done[L1P] + l1_done[L1D];
        cycles(round == 0 ? 600 : 60);
        if (l1_done[L1P] + l1_done[L1D] == done_before) begin
          fail("no L1 read completed while the DMA domain was in reset");
        end
        traffic_on = 1'b0;
        cycles(2);
        dma_clock_on = 1'b1;
        repeat (3) @(posedge dma_clk);
        #2;
        dma_rst_n = 1'b1;
        dma_master_reset = 1'b0;

        // First cycle after the reset
        dma_read(window_line(2, 3), 16, 2'b01, 3'd3);
        dma_write(window_line(2, 131), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        wait_idle("first DMA accesses after the DMA reset");
      end
      traffic_on = 1'b1;
      fork
        l1_traffic();
        dma_traffic(2, 40);
      join_none
      cycles(1500);
      traffic_on = 1'b0;
      wait_idle("traffic after the DMA reset");
      for (int i = 0; i < 16; i++) begin
        dma_read(window_line(2, 128 + i), 16, 2'b01, 3'd3);
        dma_read(window_line(2, i), 16, 2'b01, 3'd3);
      end
      wait_idle("DMA read back");
      final_flush_check("DMA reset");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run way_change, mode changes under traffic, window accesses and their errors
    // ------------------------------------------------------------------------
    static task automatic run_way_change();
      int          errors_before;
      int          done_before;
      int          waited;
      logic [31:0] status;
      watchdog_ns = 800_000;
      traffic_data_lines = 512;
      traffic_code_lines = 128;
      traffic_on = 1'b1;
      fork
        l1_traffic();
      join_none
      cycles(2500);

      // Way 3 to SRAM while dirty lines sit in it and reads of the quarter wait
      fork
        begin
          cycles(6);
          l1p_queue.push_back(window_line(3, 140));
          void'(l1d_read(window_line(3, 141)));
        end
      join_none
      set_way_mode(4'b1000);
      fill_window_lines(3, 128, 8);
      fill_window_lines(3, 0, 8);
      traffic_dma_quarter = 3;
      traffic_window_lines = 8;
      fork
        dma_traffic(3, 30);
      join_none
      cycles(1500);

      // Errors for quarters still in cache mode
      traffic_on = 1'b0;
      wait_idle("traffic before the error cases", 40000);
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      void'(l1d_miss_write(window_line(1, 6), 64'h5555_aaaa_5555_aaaa, 8'hff));
      l1p_queue.push_back(window_line(1, 5));
      void'(l1d_read(window_line(0, 7)));
      dma_read(window_line(1, 9), 16, 2'b01, 3'd3);
      dma_write(window_line(2, 9), 4, 2'b01, 3'd3, random_line(), full_strobes(4));
      wait_idle("window errors", 40000);
      if (l1_errors[L1P] + l1_errors[L1D] < errors_before + 2) begin
        fail("reads of cache-mode quarters were not answered with errors");
      end

      // While quarter 2 changes, reads of the cache-mode quarters answer errors
      // at once and a read of the SRAM quarter is served without waiting
      mem_ready_pct = 10;
      errors_before = l1_errors[L1D];
      done_before   = l1_done[L1D];
      way_mode_write(4'b1100);
      void'(l1d_read(window_line(0, 20)));
      void'(l1d_read(window_line(1, 21)));
      void'(l1d_read(window_line(3, 40)));
      waited = 0;
      while (l1_done[L1D] < done_before + 3 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      cfg_read(REG_STATUS, status, RESP_OKAY);
      if (!status[6]) begin
        fail("the change of way 2 ended before the reads of the other quarters were answered");
      end
      if (l1_done[L1D] != done_before + 3 || l1_errors[L1D] != errors_before + 2) begin
        fail($sformatf("reads of quarters 0, 1 and 3 during a change of quarter 2: %0d done, %0d errors",
                       l1_done[L1D] - done_before, l1_errors[L1D] - errors_before));
      end
      mem_ready_pct = 100;
      way_mode_wait(4'b1100);

      // Back to cache, then ways 0 and 1 to SRAM, all under traffic
      traffic_dma_quarter = -1;
      traffic_on = 1'b1;
      fork
        l1_traffic();
      join_none
      set_way_mode(4'b0000);
      cycles(1000);
      set_way_mode(4'b0011);
      fill_window_lines(0, 128, 4);
      fill_window_lines(1, 0, 4);
      dma_read(window_line(0, 130), 16, 2'b10, 3'd3);
      l1p_queue.push_back(window_line(0, 129));
      cycles(1000);
      traffic_on = 1'b0;
      wait_idle("traffic after the changes", 40000);
      final_flush_check("way change");

      // Way 1 back to cache alone, while way 0 stays in SRAM mode with its data
      set_way_mode(4'b0001);
      l1p_queue.push_back(window_line(0, 129));
      dma_read(window_line(0, 128), 16, 2'b01, 3'd3);
      wait_idle("quarter 0 after way 1 left SRAM mode");

      // Every way in SRAM mode, one read with no way among each four window
      // reads while L1P holds its response ready low
      set_way_mode(4'b1111);
      fill_window_lines(1, 128, 8);
      errors_before = l1_errors[L1P];
      for (int round = 0; round < 12; round++) begin
        l1_hold_ready[L1P] = 1;
        for (int i = 0; i < 4; i++) begin
          if (i == round % 4) begin
            noway_read(L1P, round);
          end else begin
            l1p_queue.push_back(window_line(1, 128 + random_below(8)));
          end
        end
        cycles(40 + random_below(20));
        l1_hold_ready[L1P] = 0;
        l1_rsp_ready_pct[L1P] = round < 6 ? 100 : 50;
        wait_idle("reads with no way under back-pressure", 4000);
      end
      l1_rsp_ready_pct[L1P] = 100;
      expect_l1_errors(L1P, errors_before, 12, "reads with no way under back-pressure");
      window_reads(1, "window reads after reads with no way under back-pressure");
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      set_way_mode(4'b0000);
    endtask

    // ------------------------------------------------------------------------
    // Run dma, bursts, outstanding limits, snoops, snoop history and SLVERR
    // ------------------------------------------------------------------------
    static task automatic run_dma();
      int          snoops_before;
      int          x;
      int          parity;
      longint      latency;
      longint      worst;
      logic [31:0] a;
      watchdog_ns = 600_000;
      set_way_mode(4'b1100);
      fill_window_lines(2, 128, 16);
      fill_window_lines(2, 0, 16);
      fill_window_lines(3, 128, 8);

      // Every burst shape inside a line
      for (int i = 0; i < 24; i++) begin
        int len;
        len = 1 + random_below(16);
        a = window_line(2 + random_below(2), 128 + random_below(8));
        a = a + 32'(8 * random_below(17 - len));
        dma_read(a, len, 2'b01, 3'd3);
        a = window_line(2, 128 + random_below(16));
        case (random_below(4))
          0: dma_read(a + 32'(8 * random_below(16)), 2, 2'b10, 3'd3);
          1: dma_read(a + 32'(8 * random_below(16)), 4, 2'b10, 3'd3);
          2: dma_read(a + 32'(8 * random_below(16)), 8, 2'b10, 3'd3);
          default: dma_read(a + 32'(8 * random_below(16)), 16, 2'b10, 3'd3);
        endcase
        len = 1 + random_below(16);
        a = window_line(2, 128 + random_below(16));
        a = a + 32'(8 * random_below(17 - len));
        begin
          logic [127:0] strb;
          strb = '0;
          for (int k = 0; k < 16; k++) begin
            strb[8*k +: 8] = chance(70) ? 8'hff : 8'(random32());
          end
          dma_write(a, len, chance(70) ? 2'b01 : 2'b10, 3'd3, random_line(), strb);
        end
      end
      wait_idle("DMA burst shapes");

      // Eight reads and four writes pile up behind RREADY and BREADY held low
      dma_rready_hold = 1;
      dma_bready_hold = 1;
      for (int i = 0; i < 10; i++) begin
        dma_read(window_line(2, 128 + i), 16, 2'b01, 3'd3);
      end
      for (int i = 0; i < 6; i++) begin
        dma_write(window_line(3, 128 + i), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
      end
      repeat (600) @(posedge dma_clk);
      if (dma_max_reads < 8 || dma_max_writes < 4) begin
        fail($sformatf("DMA port took %0d read and %0d write bursts, not 8 and 4", dma_max_reads, dma_max_writes));
      end
      dma_rready_hold = 0;
      dma_bready_hold = 0;
      wait_idle("DMA outstanding limits");

      // The master stalls R with the beat FIFO's read pointer at each of its
      // sixteen values. Every round moves the pointer by 33 beats.
      for (int i = 0; i < 16; i++) begin
        dma_read(window_line(2, 128 + i % 8) + 32'(8 * i), 1, 2'b01, 3'd3);
        wait_idle("single-beat DMA read");
        dma_rready_hold = 1;
        dma_read(window_line(2, 136 + i % 4), 16, 2'b01, 3'd3);
        dma_read(window_line(3, 128 + i % 4), 16, 2'b01, 3'd3);
        repeat (80) @(posedge dma_clk);
        dma_rready_hold = 0;
        wait_idle("R beats behind a stalled master");
      end

      // Dirty L1D data reaches a DMA read and a DMA write invalidates L1D
      for (int i = 0; i < 4; i++) begin
        void'(l1d_read(window_line(2, i)));
        void'(l1d_read(window_line(2, 130 + i)));
      end
      wait_idle("L1D fills of window lines");
      for (int i = 0; i < 4; i++) begin
        void'(l1d_local_write(window_line(2, i) + 32'(8 * i), {random32(), random32()}, 8'hff));
      end
      for (int i = 0; i < 4; i++) begin
        dma_read(window_line(2, i), 16, 2'b01, 3'd3);
        dma_write(window_line(2, 130 + i) + 16, 4, 2'b01, 3'd3, random_line(), full_strobes(4));
      end
      wait_idle("DMA snoops");
      for (int i = 0; i < 4; i++) begin
        if (l1d_line_state(line_of(window_line(2, 130 + i))) != ST_ABSENT) begin
          fail($sformatf("L1D still holds %h after a DMA write", window_line(2, 130 + i)));
        end
      end

      // A repeated DMA read of a line that L1D does not hold is not snooped again.
      // The L1D read first clears any record the line may have.
      x = line_of(window_line(2, 140));
      void'(l1d_read(window_line(2, 140)));
      wait_idle("L1D read before the history check");
      l1d_evict(x);
      snoops_before = snoop_count.exists(x) ? snoop_count[x] : 0;
      dma_read(window_line(2, 140), 16, 2'b01, 3'd3);
      wait_idle("first snooped read");
      dma_read(window_line(2, 140), 8, 2'b01, 3'd3);
      wait_idle("repeated read");
      if (!snoop_count.exists(x) || snoop_count[x] != snoops_before + 1) begin
        fail($sformatf("line %h was snooped %0d times for two reads", window_line(2, 140),
                       snoop_count.exists(x) ? snoop_count[x] - snoops_before : 0));
      end

      // An L1D read removes the record, so the next DMA read snoops again
      void'(l1d_read(window_line(2, 140)));
      wait_idle("L1D read of a recorded line");
      dma_read(window_line(2, 140), 16, 2'b01, 3'd3);
      wait_idle("read after the L1D read");
      if (snoop_count[x] != snoops_before + 2) begin
        fail($sformatf("line %h was not snooped after an L1D read", window_line(2, 140)));
      end

      // An L1D read removes the record from whichever history entry holds it
      for (int i = 0; i < 5; i++) begin
        a = window_line(2, 8 + i);
        x = line_of(a);
        void'(l1d_read(a));
        wait_idle("L1D read before a history record");
        l1d_evict(x);
        snoops_before = snoop_count.exists(x) ? snoop_count[x] : 0;
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("snooped read");
        dma_read(a, 4, 2'b01, 3'd3);
        wait_idle("read on the record");
        void'(l1d_read(a));
        wait_idle("L1D read removing the record");
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("read after the removal");
        if (snoop_count[x] != snoops_before + 2) begin
          fail($sformatf("line %h: %0d snoops for a read, a read on its record and a read after an L1D read", a,
                         snoop_count[x] - snoops_before));
        end
        l1d_evict(x);
      end

      // Once a DMA read has delivered its last beat, an L1D read of the line
      // goes to the bank at once and meets the uncontended hit latency. The
      // reads are of one row, so the L1D read follows the bank access closely.
      worst = 0;
      for (int i = 0; i < 32; i++) begin
        a = window_line(2, 4 + i % 8);
        cycles(random_below(32));
        dma_read(a + 32'(16 * (i % 8)), 2, 2'b01, 3'd3);
        while (dma_ar_queue.size() > 0 || dma_reads.size() > 0) begin
          @(posedge core_clk);
        end
        single_read(L1D, a, latency, parity);
        if (latency > worst) begin
          worst = latency;
        end
      end
      $display("L1D read behind a finished DMA read: %0d core cycles at worst", worst);
      if (worst > 16) begin
        fail($sformatf("an L1D read behind a finished DMA read of its line took %0d core cycles", worst));
      end

      // Likewise behind a DMA write once its response has arrived. The response
      // leaves with the last row's issue, so the bound adds that row's bank
      // stages and response capture (8 and 3 core cycles) to the hit's 16.
      worst = 0;
      for (int i = 0; i < 32; i++) begin
        a = window_line(2, 4 + i % 8);
        cycles(random_below(32));
        dma_write(a + 32'(16 * (i % 8)), 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        while (dma_aw_queue.size() > 0 || dma_writes.size() > 0) begin
          @(posedge core_clk);
        end
        single_read(L1D, a, latency, parity);
        if (latency > worst) begin
          worst = latency;
        end
      end
      $display("L1D read behind a finished DMA write: %0d core cycles at worst", worst);
      if (worst > 27) begin
        fail($sformatf("an L1D read behind a finished DMA write of its line took %0d core cycles", worst));
      end

      // WRAP writes of every length starting on odd beats, each on its own line
      x = 0;
      for (int n = 1; n <= 4; n++) begin
        for (int start = 1; start < (1 << n); start += 2) begin
          logic [127:0] strb;
          for (int k = 0; k < 16; k++) begin
            strb[8*k +: 8] = chance(70) ? 8'hff : 8'(random32());
          end
          a = window_line(2, 128 + x) + 32'(8 * ((1 << n) * random_below(16 >> n) + start));
          dma_write(a, 1 << n, 2'b10, 3'd3, random_line(), strb);
          x++;
        end
      end
      wait_idle("WRAP writes from odd beats");
      for (int i = 0; i < x; i++) begin
        dma_read(window_line(2, 128 + i), 16, 2'b01, 3'd3);
      end
      wait_idle("WRAP writes read back");

      // SLVERR cases
      dma_slverr = 0;
      dma_read(window_line(2, 5), 4, 2'b01, 3'd2);
      dma_read(window_line(2, 5), 4, 2'b00, 3'd3);
      dma_read(window_line(2, 5) + 120, 2, 2'b01, 3'd3);
      dma_read(window_line(2, 5), 17, 2'b01, 3'd3);
      dma_read(DATA_BASE, 4, 2'b01, 3'd3);
      dma_read(window_line(0, 5), 4, 2'b01, 3'd3);
      dma_write(window_line(2, 140), 4, 2'b00, 3'd3, random_line(), full_strobes(4));
      dma_write(window_line(2, 140) + 112, 4, 2'b01, 3'd3, random_line(), full_strobes(4));
      dma_write(window_line(1, 140), 4, 2'b01, 3'd3, random_line(), full_strobes(4));
      dma_write(CODE_BASE, 2, 2'b01, 3'd3, random_line(), full_strobes(2));
      dma_write(window_line(2, 141), 4, 2'b01, 3'd1, random_line(), full_strobes(4));
      wait_idle("DMA SLVERR cases");
      if (dma_slverr < 4 + 4 + 2 + 17 + 4 + 4 + 5) begin
        fail($sformatf("only %0d SLVERR beats and responses", dma_slverr));
      end

      // Read back every line touched
      for (int i = 0; i < 16; i++) begin
        dma_read(window_line(2, 128 + i), 16, 2'b01, 3'd3);
        dma_read(window_line(2, i), 16, 2'b10, 3'd3);
      end
      for (int i = 0; i < 8; i++) begin
        dma_read(window_line(3, 128 + i), 16, 2'b01, 3'd3);
      end
      wait_idle("DMA read back");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run write_merge, merging, pairing into rows and ordering against reads and DMA
    // ------------------------------------------------------------------------
    static task automatic run_write_merge();
      logic [31:0] a;
      watchdog_ns = 500_000;
      set_way_mode(4'b1000);
      fill_window_lines(3, 0, 8);

      // Lone beats are partial rows, read-modify-writes whose reads the
      // counters leave out, so 16 of them into bank 0 count 16 row accesses.
      // Eight full rows into bank 1 count 8.
      rate_start("write merge", 1'b0);
      for (int line = 0; line < 8; line += 4) begin
        for (int r = 0; r < 8; r++) begin
          void'(l1d_miss_write(window_line(3, line) + 32'(16 * r), {random32(), random32()}, 8'hff));
        end
      end
      for (int r = 0; r < 8; r++) begin
        l1d_write_row(window_line(3, 1) + 32'(16 * r));
      end
      wait_idle("partial and full rows");
      cycles(200);
      rate_expect("write merge", '{16, 8, 0, 0});

      // Later bytes win on one beat, partial strobes merge, empty strobes do nothing
      for (int i = 0; i < 16; i++) begin
        a = data_line(i) + 32'(8 * random_below(16));
        void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
        void'(l1d_miss_write(a, {random32(), random32()}, 8'(random32())));
        void'(l1d_miss_write(a ^ 32'h8, {random32(), random32()}, 8'h00));
        void'(l1d_miss_write(a ^ 32'h8, {random32(), random32()}, 8'(random32())));
        if (chance(50)) begin
          void'(l1d_read(data_line(i)));
        end
      end
      wait_idle("merged writes");

      // Rows completed by two beats, and reads right behind them
      for (int i = 16; i < 48; i++) begin
        l1d_write_line(data_line(i));
        if (i % 3 == 0) begin
          void'(l1d_read(data_line(i)));
        end
      end
      wait_idle("paired rows");
      for (int i = 0; i < 48; i++) begin
        void'(l1d_read(data_line(i)));
        if (l1d_queue.size() > 8) begin
          wait_queue_below(4);
        end
      end
      wait_idle("read back");

      // Store then DMA on one window line
      for (int i = 0; i < 8; i++) begin
        a = window_line(3, i) + 32'(8 * random_below(16));
        void'(l1d_miss_write(a, {random32(), random32()}, 8'(random32())));
        while (l1d_queue.size() > 0 || l1d_req_valid) begin
          @(posedge core_clk);
        end
        if (i % 2 == 0) begin
          dma_read(window_line(3, i), 16, 2'b01, 3'd3);
        end else begin
          dma_write({a[31:4], 4'b0}, 2, 2'b01, 3'd3, random_line(), {112'h0, 8'h0f, 8'hf0});
          dma_read(window_line(3, i), 16, 2'b01, 3'd3);
        end
      end
      wait_idle("store then DMA");
      for (int i = 0; i < 8; i++) begin
        void'(l1d_read(window_line(3, i)));
      end
      wait_idle("window read back");
      final_flush_check("write merge");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run miss_storm, review cases on misses, victims, credits and acceptance
    // ------------------------------------------------------------------------
    static task automatic run_miss_storm();
      longint      accepted [$];
      longint      worst_gap;
      int          done_before;
      watchdog_ns = 800_000;

      // Eight misses on bank 0, every victim dirty
      for (int s = 0; s < 8; s++) begin
        for (int t = 0; t < 4; t++) begin
          l1d_write_line(set_line(DATA_BASE, 0, s, t));
        end
        wait_queue_below(16);
      end
      wait_idle("dirty sets of bank 0");
      cycles(40);
      for (int s = 0; s < 8; s++) begin
        if (s % 2 == 0) begin
          l1p_queue.push_back(set_line(FAR_BASE, 0, s, 0));
        end else begin
          void'(l1d_read(set_line(FAR_BASE, 0, s, 0)));
        end
      end
      wait_idle("miss storm");
      if (mem_writes_total < 8) begin
        fail($sformatf("miss storm wrote back %0d victims, expected 8", mem_writes_total));
      end

      // A read right behind the miss that evicts its dirty line
      for (int t = 0; t < 4; t++) begin
        l1d_write_line(set_line(DATA_BASE, 1, 9, t));
      end
      wait_idle("dirty set 9");
      for (int t = 0; t < 4; t++) begin
        void'(l1d_read(set_line(DATA_BASE, 1, 9, t)));
      end
      wait_idle("writes of set 9 in the bank");
      for (int t = 0; t < 4; t++) begin
        l1d_evict(line_of(set_line(DATA_BASE, 1, 9, t)));
      end
      for (int t = 0; t < 4; t++) begin
        l1p_queue.push_back(set_line(FAR_BASE, 1, 9, t));
        void'(l1d_read(set_line(DATA_BASE, 1, 9, t)));
      end
      wait_idle("reads overtaking victims");

      // Back-to-back writes to two ways of one set keep both dirty bits
      for (int t = 0; t < 4; t++) begin
        l1p_queue.push_back(set_line(FAR_BASE, 2, 10, t));
      end
      wait_idle("set 10 filled");
      for (int r = 0; r < 8; r++) begin
        for (int t = 0; t < 2; t++) begin
          l1d_write_row(set_line(FAR_BASE, 2, 10, t) + 32'(16 * r));
        end
      end
      wait_idle("writes to two ways");

      // An L1D read of each line waits for its writes, so both are dirty in the bank
      for (int t = 0; t < 2; t++) begin
        void'(l1d_read(set_line(FAR_BASE, 2, 10, t)));
      end
      wait_idle("reads behind the writes");
      for (int t = 0; t < 2; t++) begin
        l1d_evict(line_of(set_line(FAR_BASE, 2, 10, t)));
      end
      for (int t = 4; t < 8; t++) begin
        l1p_queue.push_back(set_line(FAR_BASE, 2, 10, t));
      end
      wait_idle("set 10 replaced");
      for (int t = 0; t < 2; t++) begin
        if (!mem_line_writes.exists(line_of(set_line(FAR_BASE, 2, 10, t)))) begin
          fail($sformatf("dirty line %h was replaced without a write-back", set_line(FAR_BASE, 2, 10, t)));
        end
      end

      // Acceptance of a stream of L2 hits, and each line in 16 core cycles
      for (int i = 0; i < 8; i++) begin
        l1p_queue.push_back(code_line(i));
      end
      wait_idle("code lines");
      l1_contiguous = 1'b1;
      accepted.delete();
      fork
        begin
          int n;
          n = 0;
          while (n < 8) begin
            @(posedge core_clk);
            if (l1p_req_valid && l1p_req_ready) begin
              accepted.push_back(cycle);
              n++;
            end
          end
        end
      join_none
      for (int i = 0; i < 8; i++) begin
        l1p_queue.push_back(code_line(i));
      end
      wait_idle("hit stream");
      l1_contiguous = 1'b0;
      worst_gap = 0;
      for (int i = 1; i < accepted.size(); i++) begin
        if (accepted[i] - accepted[i - 1] > worst_gap) begin
          worst_gap = accepted[i] - accepted[i - 1];
        end
      end
      $display("FIGURE miss_accept_interval_cycles %0d", worst_gap);
      if (accepted.size() == 8 && worst_gap > 2) begin
        fail($sformatf("a stream of eight L1 misses was accepted with a gap of %0d core cycles", worst_gap));
      end

      // Four banks answer an L1D port that stalls for 120 cycles while L1P goes on
      for (int b = 0; b < 4; b++) begin
        void'(l1d_read(data_line(b)));
      end
      wait_idle("L1D lines");
      for (int b = 0; b < 4; b++) begin
        l1d_evict(line_of(data_line(b)));
      end
      l1_hold_ready[L1D] = 1;
      for (int b = 0; b < 4; b++) begin
        void'(l1d_read(data_line(b)));
      end
      cycles(4);
      done_before = l1_done[L1P];
      read_lines_l1p(CODE_BASE, 4);
      cycles(120);
      if (l1_done[L1P] < done_before + 4) begin
        fail($sformatf("only %0d of 4 L1P reads (%0d accepted) completed while the L1D port stalled for 120 cycles",
                       l1_done[L1P] - done_before, 4 - l1p_queue.size() - (l1p_req_valid ? 1 : 0)));
      end
      l1_hold_ready[L1D] = 0;
      wait_idle("L1D stall");

      // L1 ports held for long stretches
      //
      // Both ports hold ready low for 20 to 40 cycles at a time. Six reads a
      // port over four banks keep all four line buffers taken, so each buffer
      // fills all eight rows before its first beats leave, and the fifth and
      // sixth lines land while an older buffer is still streaming.
      for (int round = 0; round < 4; round++) begin
        l1_hold_ready = '{1, 1};
        for (int i = 0; i < 6; i++) begin
          l1p_queue.push_back(code_line(i));
          void'(l1d_read(data_line(4 + i)));
        end
        while (!l1_idle()) begin
          cycles(20 + random_below(21));
          l1_hold_ready = '{0, 0};
          cycles(1 + random_below(round < 2 ? 4 : 16));
          l1_hold_ready = '{1, 1};
        end
        l1_hold_ready = '{0, 0};
        for (int i = 0; i < 6; i++) begin
          l1d_evict(line_of(data_line(4 + i)));
        end
      end
      wait_idle("L1 ports held for long stretches");

      // DMA reads from all four banks with RREADY held low
      set_way_mode(4'b1000);
      fill_window_lines(3, 128, 4);
      dma_rready_hold = 1;
      for (int i = 0; i < 4; i++) begin
        dma_read(window_line(3, 128 + i), 16, 2'b01, 3'd3);
      end
      done_before = l1_done[L1P];
      read_lines_l1p(CODE_BASE, 4);
      repeat (120) @(posedge dma_clk);
      if (l1_done[L1P] < done_before + 4) begin
        fail($sformatf("only %0d of 4 L1P reads completed while DMA read data was held", l1_done[L1P] - done_before));
      end
      dma_rready_hold = 0;
      wait_idle("DMA stall");

      // Shared miss entries, each port first
      share_case(L1D);
      share_case(L1P);
      final_flush_check("miss storm");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Miss entries shared by the L1 ports
    // ------------------------------------------------------------------------
    static function automatic logic [31:0] share_line(int i);
      return set_line(FAR_BASE, i % 4, 40 + i, 1);
    endfunction

    static function automatic void share_push(int port, int first, int n);
      for (int i = first; i < first + n; i++) begin
        if (port == L1P) begin
          l1p_queue.push_back(share_line(i));
        end else begin
          void'(l1d_read(share_line(i)));
        end
      end
    endfunction

    static task automatic share_count(ref int taken [2]);
      @(posedge core_clk);
      if (l1p_req_valid && l1p_req_ready) taken[L1P]++;
      if (l1d_req_valid && l1d_req_ready && !l1d_req_write) taken[L1D]++;
    endtask

    // A port holding four entries takes no more while the other port waits
    // with fewer. Misses take 400 cycles, so no entry frees within the bound.
    static task automatic share_case(int full);
      int    other;
      int    first;
      int    taken [2];
      int    done_before [2];
      int    n;
      bit    good;
      string name [2] = '{"L1P", "L1D"};
      other = 1 - full;
      first = full == L1D ? 0 : 12;
      mem_latency_min = 400;
      done_before = l1_done;

      // Four misses on one port
      share_push(full, first, 4);
      taken = '{0, 0};
      n = 0;
      while (taken[full] < 4 && n < 100) begin
        share_count(taken);
        n++;
      end
      if (taken[full] < 4) begin
        fail($sformatf("%s share: %0d of 4 reads accepted in 100 cycles", name[full], taken[full]));
      end
      cycles(16);

      // Four on the other port, four more on the first
      share_push(other, first + 8, 4);
      share_push(full, first + 4, 4);
      taken = '{0, 0};
      for (int c = 0; c < SHARE_BOUND; c++) begin
        share_count(taken);
      end
      if (l1_done != done_before) begin
        fail($sformatf("%s share: a miss completed within %0d cycles", name[full], SHARE_BOUND));
      end

      // The other port owns the four free entries. L1P refills its input
      // register one cycle after each read leaves it, and an L1D read in
      // that cycle takes an entry, so for L1P this is a listed miss.
      good = taken[other] == 4 && (other == L1D || l1p_req_ready) && taken[full] <= (full == L1P ? 1 : 2);
      if (other == L1D) begin
        if (!good) begin
          fail($sformatf("L1P share: L1D had %0d of 4 reads accepted and L1P %0d more in %0d cycles while L1P held four entries",
                         taken[L1D], taken[L1P], SHARE_BOUND));
        end
      end else begin
        streams_verdict("l1d_share", good,
                        $sformatf("L1P reads accepted %0d of 4, the last %s, L1D reads accepted %0d of at most 2 in %0d cycles while L1D held four entries",
                                  taken[L1P], l1p_req_ready ? "with an entry" : "without an entry", taken[L1D], SHARE_BOUND));

        // Entries freed by the first two L1D lines go to L1P
        n = 0;
        while (l1_done[L1D] < done_before[L1D] + 2 && n < 2000) begin
          share_count(taken);
          n++;
        end
        repeat (4) share_count(taken);
        if (l1_done[L1D] != done_before[L1D] + 2 || l1_done[L1P] != done_before[L1P] ||
            taken[L1P] != 4 || !l1p_req_ready) begin
          fail($sformatf("L1D share: after %0d L1D and %0d L1P lines, L1P had %0d of 4 reads accepted, the last %s",
                         l1_done[L1D] - done_before[L1D], l1_done[L1P] - done_before[L1P], taken[L1P],
                         l1p_req_ready ? "with an entry" : "without an entry"));
        end
      end
      wait_idle("shared miss entries");
      mem_latency_min = 8;
      for (int i = first; i < first + 12; i++) begin
        if (l1d_line_state(line_of(share_line(i))) != ST_ABSENT) begin
          l1d_evict(line_of(share_line(i)));
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Run races, DMA against L1D on one line and the snoop history
    // ------------------------------------------------------------------------
    static task automatic run_races();
      int            x;
      logic [31:0]   a;
      logic [1023:0] d;
      watchdog_ns = 500_000;
      set_way_mode(4'b1000);
      fill_window_lines(3, 0, 16);
      fill_window_lines(3, 128, 16);

      // An L1D read accepted right after the snoop of a DMA read leaves no record
      for (int i = 0; i < 4; i++) begin
        a = window_line(3, i);
        race_line = line_of(a);
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("DMA read racing an L1D read");
        void'(l1d_local_write(a + 32'(8 * i), {random32(), random32()}, 8'hff));
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("DMA read after the race");
      end

      // An L1D read accepted right after the snoop of a DMA write sees the write
      for (int i = 0; i < 4; i++) begin
        a = window_line(3, 130 + i);
        d = random_line();
        void'(l1d_read(a));
        wait_idle("L1D holds the line");
        race_line = line_of(a);
        dma_write(a, 16, 2'b01, 3'd3, d, full_strobes(16));
        wait_idle("DMA write racing an L1D read");
        if (l1d_line_state(line_of(a)) != ST_CLEAN || l1d_data[line_of(a)] != d) begin
          fail($sformatf("L1D read of %h after the snoop of a DMA write missed the write", a));
        end
        l1d_evict(line_of(a));
      end

      // DMA read sent while an L1D read of the line is in flight
      for (int i = 0; i < 4; i++) begin
        a = window_line(3, 4 + i);
        void'(l1d_read(a));
        while (l1d_line_state(line_of(a)) != ST_FILLING) begin
          @(posedge core_clk);
        end
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("DMA read behind an L1D fill");
      end

      // Partial DMA write over dirty L1D data
      for (int i = 0; i < 4; i++) begin
        logic [127:0] strb;
        a = window_line(3, 8 + i);
        void'(l1d_read(a));
        wait_idle("L1D fill");
        for (int k = 0; k < 16; k += 3) begin
          void'(l1d_local_write(a + 32'(8 * k), {random32(), random32()}, 8'(random32())));
        end
        for (int k = 0; k < 16; k++) begin
          strb[8*k +: 8] = 8'(random32());
        end
        dma_write(a, 16, 2'b01, 3'd3, random_line(), strb);
        wait_idle("partial DMA write");
        dma_read(a, 16, 2'b10, 3'd3);
        void'(l1d_read(a));
        wait_idle("read back");
      end

      // Store then DMA read and DMA write on one line
      for (int i = 0; i < 4; i++) begin
        a = window_line(3, 12 + i) + 32'(8 * i);
        void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
        while (l1d_queue.size() > 0 || l1d_req_valid) begin
          @(posedge core_clk);
        end
        dma_read(window_line(3, 12 + i), 16, 2'b01, 3'd3);
        void'(l1d_miss_write(a + 8, {random32(), random32()}, 8'hff));
        while (l1d_queue.size() > 0 || l1d_req_valid) begin
          @(posedge core_clk);
        end
        dma_write(a, 2, 2'b01, 3'd3, random_line(), {112'h0, 16'hff00});
        wait_idle("store then DMA");
        void'(l1d_read(window_line(3, 12 + i)));
        wait_idle("read back");
      end

      // Snoop history records only lines that L1D does not hold
      x = line_of(window_line(3, 150));
      dma_read(window_line(3, 150), 16, 2'b01, 3'd3);
      dma_read(window_line(3, 150), 16, 2'b01, 3'd3);
      wait_idle("history");
      if (!snoop_count.exists(x) || snoop_count[x] != 1) begin
        fail($sformatf("two DMA reads of a line that L1D never held were snooped %0d times",
                       snoop_count.exists(x) ? snoop_count[x] : 0));
      end
      void'(l1d_read(window_line(3, 150)));
      wait_idle("history cleared");
      void'(l1d_local_write(window_line(3, 150) + 40, 64'h1111_2222_3333_4444, 8'hff));
      dma_read(window_line(3, 150), 16, 2'b01, 3'd3);
      wait_idle("history after an L1D read");

      // L1D reads a line while the beats of a DMA write to it are held, and
      // must get it with no snoop of the line. It then dirties the line, and
      // once the beats are released starts to write it back as the snoop
      // arrives, answering once the write-back is taken. The DMA write waits
      // for the write data of an earlier burst, so it is handed over late, and
      // must still reach the bank after every write-back row. L1P keeps the
      // line's bank busy, so the last write-back rows wait for the crossbar.
      read_lines_l1p(CODE_BASE, 32);
      wait_idle("code lines for the busy banks");
      snoop_drain_writeback = 1'b1;
      for (int b = 0; b < 4; b++) begin
        int waited;
        int writes_before;
        int snoops_before;
        int line_snoops;
        a = window_line(3, 16 + 5 * b);
        x = line_of(a);
        busy_bank = b;
        fork
          busy_bank_reads(b);
        join_none
        cycles(40);

        // Beats held, both bursts taken
        snoops_before = snoops;
        line_snoops   = snoop_count.exists(x) ? snoop_count[x] : 0;
        dma_w_hold    = 1'b1;
        writes_before = dma_writes.size();
        dma_write(window_line(3, 144 + (b + 1) % 4), 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        dma_write(a + 112, 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        waited = 0;
        while (dma_writes.size() < writes_before + 2 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 4000) begin
          fail($sformatf("the DMA write bursts of %h were not taken with their beats held", a));
        end
        cycles(40);

        // L1D read and stores while the beats are held
        void'(l1d_read(a));
        waited = 0;
        while (l1d_line_state(x) != ST_CLEAN && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (l1d_line_state(x) != ST_CLEAN) begin
          fail($sformatf("L1D read of %h waited on the held beats of a DMA write of the line", a));
        end
        for (int k = 0; k < 16; k++) begin
          void'(l1d_local_write(a + 32'(8 * k), {random32(), random32()}, 8'hff));
        end
        cycles(40);
        if (snoop_count.exists(x) && snoop_count[x] != line_snoops) begin
          fail($sformatf("line %h was snooped while the beats of its DMA write were held", a));
        end else if (snoops != snoops_before) begin
          fail($sformatf("%0d snoops while every beat of the DMA writes was held", snoops - snoops_before));
        end

        // Beats released, write-back across the snoop
        evict_race_line = x;
        dma_w_hold = 1'b0;
        waited = 0;
        while ((evict_race_line >= 0 || l1d_line_state(x) != ST_ABSENT || snoop_pending.size() > 0) &&
               waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 4000) begin
          fail($sformatf("line %h was not written back across the snoop of a DMA write", a));
        end
        evict_race_line = -1;
        wait_dma_idle("DMA write across a write-back");
        busy_bank = -1;
        wait_idle("write-back race");
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("read back after the write-back race");
      end
      snoop_drain_writeback = 1'b0;

      // L1D answers the snoop of a DMA write with dirty data and stores to the
      // last row as soon as the answer has started. Before the last beat, L1P
      // misses with a slow next level fill the line's bank, so the last dirty
      // row waits for the bank. The store must still land after it.
      for (int b = 0; b < 4; b++) begin
        int waited;
        a = window_line(3, 36 + 5 * b);
        x = line_of(a);
        void'(l1d_read(a));
        wait_idle("L1D fill before the store race");
        for (int k = 0; k < 16; k++) begin
          void'(l1d_local_write(a + 32'(8 * k), {random32(), random32()}, 8'hff));
        end
        store_race_line = x;
        snoop_hold_last = 1'b1;
        dma_write(a, 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        waited = 0;
        while (!snoop_last_waiting && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (!snoop_last_waiting) begin
          fail($sformatf("no dirty snoop answer for the DMA write of %h", a));
        end
        cycles(40);
        mem_latency_min = 400;
        for (int i = 0; i < 7; i++) begin
          l1p_queue.push_back(set_line(FAR_BASE, b, 20 + i, 8 + b));
        end
        cycles(80);
        snoop_hold_last = 1'b0;
        wait_idle("store race");
        mem_latency_min = 8;
        if (store_race_line >= 0) begin
          fail($sformatf("no store to %h during the snoop of a DMA write", a));
        end
        store_race_line = -1;
        dma_read(a, 16, 2'b01, 3'd3);
        void'(l1d_read(a));
        wait_idle("read back after the store race");
      end

      // A core reset in the middle of an L1P line, its first beat held at the port
      l1_hold_ready[L1P] = 1;
      l1p_queue.push_back(code_line(7));
      while (!l1p_rsp_valid) begin
        @(posedge core_clk);
      end
      cycles(2);
      core_reset_pulse(4, 1'b1);
      l1_hold_ready[L1P] = 0;
      cycles(8);

      // Tag state after a core reset, where nothing hits and dirty data is gone.
      // L1P takes a whole line first, so its port register holds a last beat.
      l1d_write_line(data_line(5));
      l1p_queue.push_back(code_line(6));
      wait_idle("dirty line before reset");
      core_reset_pulse(4, 1'b0);
      x = mem_reads_total;
      void'(l1d_read(data_line(5)));
      l1p_queue.push_back(code_line(5));
      wait_idle("reads after reset");
      if (mem_reads_total != x + 2) begin
        fail($sformatf("%0d refills for two reads after the core reset", mem_reads_total - x));
      end
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run workload, every port at its full rate on all four banks
    // ------------------------------------------------------------------------
    static function automatic int bank_of_address(logic [31:0] addr);
      return int'(addr[8:7]);
    endfunction

    // Far lines lie in sets 16 to 63, clear of the code and data lines, one
    // line of each round in every far set of every bank
    static function automatic logic [31:0] far_line(int round, int slot);
      return FAR_BASE + 32'((round % 8) * SET_STRIDE) + 32'(128 * (64 + slot % 192));
    endfunction

    // Code line hits, one bank after the other
    static task automatic workload_l1p();
      while (workload_on) begin
        if (l1p_queue.size() < 4) begin
          logic [31:0] a;
          a = code_line(workload_code);
          workload_code = (workload_code + 1) % 64;
          if (!bank_paused[bank_of_address(a)]) begin
            l1p_queue.push_back(a);
          end
        end
        @(posedge core_clk);
      end
    endtask

    // One line read and 15 write beats in every 16 request cycles, the L1D
    // port's full rate. The reads alternate between data line hits and misses
    // of far lines in odd rounds, and the writes fill far lines of even
    // rounds, so both kinds of miss find dirty lines to evict.
    static task automatic workload_l1d();
      int turn;
      int reads;
      turn  = 0;
      reads = 0;
      while (workload_on) begin
        if (l1d_queue.size() < 4) begin
          logic [31:0] a;
          if (turn == 0) begin
            a = reads % 2 == 0 ? data_line((reads / 2) % 64) : far_line(2 * (reads / 384) + 1, reads / 2);
            if (!bank_paused[bank_of_address(a)]) begin
              l1d_evict(line_of(a));
              void'(l1d_read(a));
            end
            reads++;
          end else begin
            a = far_line(2 * (workload_far / 3072), workload_far / 16) + 32'(8 * (workload_far % 16));
            if (!bank_paused[bank_of_address(a)]) begin
              void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
            end
            workload_far++;
          end
          turn = (turn + 1) % 16;
        end
        @(posedge core_clk);
      end
    endtask

    // Each SRAM line of the quarter is written and then read, one bank after
    // the other
    static task automatic workload_dma(int q);
      while (workload_on) begin
        if (dma_rst_n && !dma_master_reset && dma_ar_queue.size() + dma_aw_queue.size() < dma_queue_limit) begin
          logic [31:0] a;
          int          step;
          step = workload_dma_line[q];
          a = window_line(q, 128 + (step / 2) % 16);
          if (!bank_paused[bank_of_address(a)]) begin
            if (step % 2 == 0) begin
              dma_write(a, 16, 2'b01, 3'd3, random_line(), full_strobes(16));
            end else begin
              dma_read(a, 16, 2'b01, 3'd3);
            end
          end
          workload_dma_line[q] = step + 1;
        end
        @(posedge core_clk);
      end
    endtask

    static task automatic window_report();
      longint total;
      longint figure;
      longint port_figure;
      longint period_ps;
      rate_wait_closed("workload");
      rate_read();
      $display("bank access counters: %0d bank cycles in the window", rate_window);
      $display("  bank  rows");
      total = 0;
      for (int b = 0; b < 4; b++) begin
        total += rate_rows[b];
        $display("  %4d  %4d", b, rate_rows[b]);
        if (rate_rows[b] > rate_window) begin
          fail($sformatf("bank %0d counted %0d row accesses in %0d bank cycles", b, rate_rows[b], rate_window));
        end
      end
      $display("RATE_ROWS %0d %0d %0d %0d RATE_WINDOW %0d", rate_rows[0], rate_rows[1], rate_rows[2], rate_rows[3],
               rate_window);
      if (rate_window != WINDOW_BANK_CYCLES) begin
        fail($sformatf("RATE_WINDOW reads %0d after the workload's window, %0d expected", rate_window,
                       WINDOW_BANK_CYCLES));
      end

      // 16 bytes a bank cycle at 87.5 MHz is 1,400 MB/s
      if (rate_window > 0) begin
        figure = 1400 * total / rate_window;
        $display("  %0d row accesses in %0d bank cycles of 4 banks", total, rate_window);
        $display("FIGURE bank_mbyte_per_s %0d", figure);
      end

      period_ps   = longint'(core_period * 1000.0 + 0.5);
      port_figure = count_bytes * 1_000_000 / (2 * WINDOW_BANK_CYCLES * period_ps);
      $display("port bytes in the window: %0d (L1P %0d, L1D read %0d, L1D write %0d, DMA read %0d, DMA write %0d, refill %0d, victim %0d)",
               count_bytes, count_by_source[0], count_by_source[1], count_by_source[2], count_by_source[3],
               count_by_source[4], count_by_source[5], count_by_source[6]);
      $display("FIGURE port_mbyte_per_s %0d", port_figure);
    endtask

    // Requests for a bank that the bench still holds or waits on
    static function automatic int bank_traffic_left(int b);
      int n;
      n = 0;
      foreach (l1p_queue[i]) begin
        n += bank_of_address(l1p_queue[i]) == b;
      end
      foreach (l1d_queue[i]) begin
        n += bank_of_address(l1d_queue[i].addr) == b;
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 16; i++) begin
          n += l1_reads[p][i].valid && bank_of_address(l1_reads[p][i].addr) == b;
        end
      end
      foreach (dma_ar_queue[i]) begin
        n += bank_of_address(dma_ar_queue[i].addr) == b;
      end
      foreach (dma_aw_queue[i]) begin
        n += bank_of_address(dma_aw_queue[i].addr) == b;
      end
      foreach (dma_reads[i]) begin
        n += bank_of_address(dma_reads[i].addr) == b;
      end
      foreach (dma_writes[i]) begin
        n += bank_of_address(dma_writes[i].addr) == b;
      end
      foreach (mem_reads[i]) begin
        n += bank_of_address(mem_reads[i].addr) == b;
      end
      return n;
    endfunction

    // Core cycles until STATUS shows the bank clock stopped (running 0) or
    // running (running 1), or -1 after the limit
    static task automatic wait_bank_status(int b, bit running, int limit, output int waited);
      logic [31:0] status;
      longint      start;
      start = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[9 + b] != running && cycle - start < limit);
      waited = status[9 + b] == running ? int'(cycle - start) : -1;
    endtask

    // Traffic for one bank is held back until STATUS shows its clock stopped,
    // then resumed until STATUS shows it running. Writes that the L1D port
    // has taken and DMA bursts queued before the pause may reach the bank
    // long after, so the stop is awaited only once the bench holds nothing
    // more for the bank. The bank then stops after 16 idle bank cycles.
    static task automatic pause_bank(int b);
      int n;
      int stopped;
      int restarted;
      bank_paused[b] = 1'b1;
      n = 0;
      while (bank_traffic_left(b) > 0 && n < 6000) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 6000) begin
        fail($sformatf("bank %0d still has %0d requests outstanding %0d core cycles after its traffic was paused",
                       b, bank_traffic_left(b), n));
      end
      wait_bank_status(b, 1'b0, 2000, stopped);
      if (stopped < 0) begin
        fail($sformatf("STATUS shows bank %0d running 2000 core cycles after its last request", b));
      end
      bank_paused[b] = 1'b0;
      wait_bank_status(b, 1'b1, 2000, restarted);
      if (restarted < 0) begin
        fail($sformatf("STATUS shows bank %0d stopped 2000 core cycles after its traffic resumed", b));
      end
      $display("bank %0d paused: stopped %0d core cycles after its last request, running %0d core cycles after resuming",
               b, stopped, restarted);
    endtask

    static task automatic scoreboard_check();
      $display("core-side transactions: L1P %0d asked, %0d answered; L1D reads %0d asked, %0d answered; L1D writes %0d",
               l1_requests[L1P], l1_answers[L1P], l1_requests[L1D], l1_answers[L1D], l1d_posted);
      $display("  memory reads %0d asked, %0d refills taken (%0d beats); memory writes %0d",
               mem_requests, mem_refills, mem_refill_beats, mem_victims);
      $display("  configuration writes %0d asked, %0d answered; reads %0d asked, %0d answered",
               cfg_write_requests, cfg_write_answers, cfg_read_requests, cfg_read_answers);
      for (int p = 0; p < 2; p++) begin
        if (l1_requests[p] != l1_answers[p]) begin
          fail($sformatf("L1%s: %0d line reads accepted, %0d answered", p == L1P ? "P" : "D", l1_requests[p],
                         l1_answers[p]));
        end
      end
      if (mem_requests != mem_refills || mem_refill_beats != 16 * mem_refills) begin
        fail($sformatf("memory side: %0d reads sent, %0d refills taken in %0d beats", mem_requests, mem_refills,
                       mem_refill_beats));
      end
      if (cfg_write_requests != cfg_write_answers || cfg_read_requests != cfg_read_answers) begin
        fail($sformatf("configuration: %0d/%0d writes and %0d/%0d reads answered", cfg_write_answers,
                       cfg_write_requests, cfg_read_answers, cfg_read_requests));
      end
    endtask

    static task automatic run_workload();
      watchdog_ns   = 900_000;
      scoreboard_on = 1'b1;
      set_way_mode(4'b1100);
      fill_window_lines(2, 128, 16);
      fill_window_lines(3, 128, 16);
      read_lines_l1p(CODE_BASE, 64);
      for (int i = 0; i < 64; i++) begin
        void'(l1d_read(data_line(i)));
        wait_queue_below(8);
      end

      // Both cache ways of every far set dirty
      for (int round = 0; round < 4; round += 2) begin
        for (int slot = 0; slot < 192; slot++) begin
          l1d_write_line(far_line(round, slot));
          wait_queue_below(16);
        end
      end
      wait_idle("workload warm-up");
      workload_far = 2 * 3072;

      // Full load until the window closes. The second quarter's DMA stream
      // starts two lines on, so the two streams are in different banks.
      workload_dma_line[3] = 4;
      dma_queue_limit      = 8;
      snoop_delay_max      = 1;
      workload_on          = 1'b1;
      fork
        workload_l1p();
        workload_l1d();
        workload_dma(2);
        workload_dma(3);
      join_none
      cycles(WORKLOAD_SETTLE_CYCLES);
      $display("window started after %0d core cycles of full load", WORKLOAD_SETTLE_CYCLES);
      rate_start("workload", 1'b1);
      window_report();

      // Each bank in turn stops and restarts under the others' load
      for (int b = 0; b < 4; b++) begin
        pause_bank(b);
      end
      cycles(200);

      // DMA domain reset and stopped mid-burst while the core traffic runs
      while (dma_reads.size() == 0 || !dma_wvalid) begin
        @(posedge core_clk);
      end
      @(negedge dma_clk);
      dma_clock_on = 1'b0;
      #0.7;
      dma_rst_n = 1'b0;
      dma_master_reset = 1'b1;
      dma_reset_master();
      dma_arvalid = 1'b0;
      dma_awvalid = 1'b0;
      dma_wvalid  = 1'b0;
      dma_rready  = 1'b0;
      dma_bready  = 1'b0;
      cycles(500);
      dma_clock_on = 1'b1;
      repeat (3) @(posedge dma_clk);
      #2;
      dma_rst_n = 1'b1;
      dma_master_reset = 1'b0;
      cycles(1000);
      workload_on = 1'b0;
      wait_idle("workload end");
      final_flush_check("workload");
      check_err_log_clear();
      scoreboard_check();
    endtask

    // ------------------------------------------------------------------------
    // Run bubbles, directed streams that show a bank bubble or its absence
    // ------------------------------------------------------------------------
    // The bench sees no bank, so it only drives and marks the streams. The
    // throughput script's probes judge the bank cycles inside each mark.
    static function automatic void stream_begin(string name);
      stream_name = name;
      stream_serial++;
      stream_open = 1'b1;
    endfunction

    static task automatic stream_end();
      stream_open = 1'b0;
      cycles(2);
    endtask

    // (a) Full-row writes to bank 0 from L1D and from DMA at once, which
    // offer more than a request every bank cycle. The lines are written once
    // before, so that the measured stream changes no tag, snoops nothing and
    // allocates nothing.
    static task automatic bubbles_request_credit();
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          stream_begin("request_credit");
        end
        for (int burst = 0; burst < (pass == 0 ? 8 : 24); burst++) begin
          dma_write(window_line(3, 128 + 4 * (burst % 8)), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        end
        for (int i = 0; i < 16; i++) begin
          l1d_write_line(DATA_BASE + 32'(512 * i));
        end
        wait_idle("request credit stream");
      end
      stream_end();
    endtask

    // (b) Line hits of one bank streamed to L1P, which is always ready
    static task automatic bubbles_response_credit();
      read_lines_l1p(CODE_BASE, 64);
      wait_idle("response credit warm-up");
      stream_begin("response_credit");
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 16; k++) begin
          l1p_queue.push_back(code_line(4 * k));
        end
      end
      wait_idle("response credit stream");
      stream_end();
    endtask

    // (c) L1P reads lines of bank 0 while L1D reads lines of bank 1
    static task automatic bubbles_two_ports();
      int next;
      l1d_capacity = 8;
      for (int k = 0; k < 16; k++) begin
        void'(l1d_read(data_line(1 + 4 * k)));
        wait_queue_below(4);
      end
      wait_idle("two ports warm-up");
      stream_begin("two_ports");
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 16; k++) begin
          l1p_queue.push_back(code_line(4 * k));
        end
      end
      next = 0;
      while (next < 32) begin
        if (l1d_queue.size() < 2) begin
          if (l1d_read(data_line(1 + 4 * (next % 16)))) begin
            next++;
          end else begin
            l1d_evict(line_of(data_line(1 + 4 * (next % 16))));
          end
        end
        @(posedge core_clk);
      end
      wait_idle("two ports stream");
      stream_end();
      l1d_capacity = 24;
    endtask

    // (d) Read misses to empty sets of bank 0, one at a time
    static task automatic bubbles_refill();
      for (int s = 32; s < 40; s++) begin
        stream_begin("refill");
        void'(l1d_read(FAR_BASE + 32'(512 * s)));
        wait_idle("refill and read");
        stream_end();
        l1d_evict(line_of(FAR_BASE + 32'(512 * s)));
      end
    endtask

    // (e) Line reads of an SRAM way at the full AXI rate, RREADY always high,
    // after a first pass that leaves every line in the snoop history. The
    // banks are faster than the port, so they idle between rows.
    static task automatic bubbles_dma();
      int gaps;
      fill_window_lines(3, 128, 16);
      for (int k = 0; k < 16; k++) begin
        dma_read(window_line(3, 128 + k), 16, 2'b01, 3'd3);
      end
      wait_idle("DMA warm-up");
      stream_begin("dma");
      dma_r_first = -1;
      dma_r_beats = 0;
      dma_r_measure = 1'b1;
      for (int k = 0; k < 16; k++) begin
        dma_read(window_line(3, 128 + k), 16, 2'b01, 3'd3);
      end
      wait_idle("DMA stream");
      dma_r_measure = 1'b0;
      stream_end();
      gaps = int'(dma_r_last - dma_r_first + 1) - dma_r_beats;
      $display("dma stream: %0d read beats in %0d dma_clk cycles, %0d without a beat", dma_r_beats,
               dma_r_last - dma_r_first + 1, gaps);
      if (dma_r_beats != 256) begin
        fail($sformatf("dma: %0d read beats for 16 bursts of 16", dma_r_beats));
      end
    endtask

    static task automatic run_bubbles();
      watchdog_ns = 400_000;
      set_way_mode(4'b1000);
      bubbles_request_credit();
      bubbles_response_credit();
      bubbles_two_ports();
      bubbles_refill();
      bubbles_dma();
      check_err_log_clear();
    endtask


    // ------------------------------------------------------------------------
    // Runs beyond the twelve of the sign-off bench
    // ------------------------------------------------------------------------
    // Core cycles from the handshake of the newest DMA burst on the DMA side,
    // as seen on core_clk
    static task automatic wait_burst_taken(int reads_before, int writes_before, output longint taken);
      int waited;
      waited = 0;
      while (dma_reads.size() <= reads_before && dma_writes.size() <= writes_before && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) begin
        fail("a DMA burst was not taken in 4000 core cycles");
      end
      taken = cycle;
    endtask

    static task automatic dma_domain_reset(int low_cycles);
      @(negedge dma_clk);
      dma_clock_on = 1'b0;
      #0.7;
      dma_rst_n = 1'b0;
      dma_master_reset = 1'b1;
      dma_reset_master();
      dma_arvalid = 1'b0;
      dma_awvalid = 1'b0;
      dma_wvalid  = 1'b0;
      dma_rready  = 1'b0;
      dma_bready  = 1'b0;
      cycles(low_cycles);
      dma_clock_on = 1'b1;
      repeat (3) @(posedge dma_clk);
      #2;
      dma_rst_n = 1'b1;
      dma_master_reset = 1'b0;
    endtask

    // L1D read of a line, served or given up after 4000 core cycles
    static task automatic wait_line_filled(int line, output bit filled);
      int waited;
      waited = 0;
      while (l1d_line_state(line) inside {ST_QUEUED, ST_FILLING} && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      filled = l1d_line_state(line) == ST_CLEAN;
    endtask

    // Line against the newest image of every known byte
    static function automatic bit line_as_in_l2(logic [31:0] a, logic [1023:0] d);
      for (int k = 0; k < 16; k++) begin
        version_t v;
        v = latest(a + 32'(8 * k));
        for (int b = 0; b < 8; b++) begin
          if (v.known[b] && v.data[8*b +: 8] !== d[64*k + 8*b +: 8]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // L1D holds the line dirty in every beat
    static task automatic l1d_dirty_line(logic [31:0] a);
      void'(l1d_read(a));
      wait_idle("L1D fill of a line to dirty");
      for (int k = 0; k < 16; k++) begin
        void'(l1d_local_write(a + 32'(8 * k), {random32(), random32()}, 8'hff));
      end
    endtask

    // ------------------------------------------------------------------------
    // Run model_findings, the cases M1 to M4 of the protocol models
    // ------------------------------------------------------------------------
    static task automatic run_model_findings();
      int            x;
      int            evictions;
      int            snoops_before;
      int            line_snoops;
      int            writes_before;
      int            waited;
      int            ahead;
      int            behind;
      int            dropped;
      bit            filled;
      longint        taken;
      logic [31:0]   a;
      logic [1023:0] d;
      watchdog_ns = 600_000;
      set_way_mode(4'b1000);
      fill_window_lines(3, 0, 32);
      read_lines_l1p(CODE_BASE, 32);
      wait_idle("code lines for the busy banks");

      // M1: a DMA write that skips its snoop on a history record is busy for
      // L1D reads from its lookup on. The lookup waits for all of the write's
      // beats, so while they are held an L1D read of the line is served from
      // L2 with no snoop and takes the record away. Once the beats arrive the
      // write snoops the line, and an L1D read behind the snoop must wait for
      // the write.
      for (int i = 0; i < 4; i++) begin
        a = window_line(3, 16 + i);
        x = line_of(a);
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("M1 history record");

        // Beats held, L1D read served from L2
        snoops_before = snoops;
        line_snoops   = snoop_count.exists(x) ? snoop_count[x] : 0;
        d = random_line();
        dma_w_hold = 1'b1;
        writes_before = dma_writes.size();
        dma_write(a, 16, 2'b01, 3'd3, d, full_strobes(16));
        wait_burst_taken(dma_reads.size(), writes_before, taken);
        cycles(60);
        void'(l1d_read(a));
        wait_line_filled(x, filled);
        if (!filled) begin
          fail($sformatf("M1: L1D read of %h waited on the held beats of a DMA write of the line", a));
        end else if (!line_as_in_l2(a, l1d_data[x])) begin
          fail($sformatf("M1: L1D read of %h with the beats of a DMA write held did not get the line as L2 holds it", a));
        end
        cycles(40);
        if (snoop_count.exists(x) && snoop_count[x] != line_snoops) begin
          fail($sformatf("M1: line %h was snooped while the beats of its DMA write were held", a));
        end else if (snoops != snoops_before) begin
          fail($sformatf("M1: %0d snoops while every beat of the DMA write of %h was held", snoops - snoops_before, a));
        end

        // Beats released, L1D read right behind the snoop
        race_line  = x;
        dma_w_hold = 1'b0;
        waited = 0;
        while ((race_line >= 0 || snoop_pending.size() > 0) && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (race_line >= 0) begin
          fail($sformatf("M1: no snoop of %h once the beats of its DMA write were released", a));
        end
        race_line = -1;
        wait_idle("M1 DMA write and L1D read");
        if (l1d_line_state(x) != ST_CLEAN || l1d_data[x] != d) begin
          fail($sformatf("M1: L1D read of %h, accepted after the DMA write's lookup, missed the write", a));
        end
        l1d_evict(x);
      end

      // M1 with the record still in force at the lookup. The L1D read goes
      // out a growing number of core cycles after the write's last beat is
      // taken. Ahead of the lookup it takes the record away and the write
      // snoops the line; from the lookup on it must wait for the write.
      ahead  = 0;
      behind = 0;
      for (int r = 0; r < 24; r++) begin
        longint done;
        a = window_line(3, 16 + r % 4);
        x = line_of(a);
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("M1 history record ahead of the lookup race");
        line_snoops   = snoop_count.exists(x) ? snoop_count[x] : 0;
        d = random_line();
        writes_before = dma_writes.size();
        dma_write(a, 16, 2'b01, 3'd3, d, full_strobes(16));
        wait_burst_taken(dma_reads.size(), writes_before, taken);
        waited = 0;
        while (dma_w_queue.size() > 0 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        cycles(r);
        void'(l1d_read(a));
        done   = -1;
        waited = 0;
        while (!(l1_idle() && dma_idle() && snoop_pending.size() == 0) && waited < 4000) begin
          if (done < 0 && dma_writes.size() <= writes_before) begin
            done = cycle;
          end
          @(posedge core_clk);
          waited++;
        end
        wait_idle("M1 L1D read around the lookup of a recorded DMA write");
        if (l1d_line_state(x) == ST_CLEAN && l1d_data[x] != d) begin
          fail($sformatf("M1: L1D read of %h, accepted %0d core cycles after the last beat of a DMA write of the recorded line, missed the write",
                         a, r));
        end
        if (snoop_count.exists(x) && snoop_count[x] != line_snoops) begin
          ahead++;
        end else if (done < 0 || l1d_accept_cycle[x] < done) begin
          behind++;
        end
        l1d_evict(x);
      end
      $display("M1: of 24 L1D reads around the lookup of a recorded DMA write, %0d took the record first, %0d waited for the write",
               ahead, behind);
      if (ahead == 0 || behind == 0) begin
        fail("M1: the L1D reads did not land on both sides of the history lookup");
      end

      // M2: L1D gives a dirty line to the snoop of a DMA write and reads it
      // again at once, and a DMA reset then drops the write. The read must
      // return the snooped data, and so must a DMA read afterwards. While the
      // write's beats are held the line is not snooped, and L1D reads it from
      // L2 and dirties it. The line's bank is kept busy, so the write still
      // waits for its bank when the reset comes.
      dropped = 0;
      for (int i = 0; i < 4; i++) begin
        int b;
        a = window_line(3, 20 + i);
        x = line_of(a);
        b = int'(a[8:7]);
        busy_bank = b;
        fork
          busy_bank_reads(b);
        join_none
        cycles(20);

        // Beats held, L1D read served from L2, then stores
        snoops_before = snoops;
        line_snoops   = snoop_count.exists(x) ? snoop_count[x] : 0;
        dma_w_hold    = 1'b1;
        writes_before = dma_writes.size();
        dma_write(a + 32'(16 * i), 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        wait_burst_taken(dma_reads.size(), writes_before, taken);
        cycles(40);
        void'(l1d_read(a));
        wait_line_filled(x, filled);
        if (!filled) begin
          fail($sformatf("M2: L1D read of %h waited on the held beats of a DMA write of the line", a));
        end else if (!line_as_in_l2(a, l1d_data[x])) begin
          fail($sformatf("M2: L1D read of %h with the beats of a DMA write held did not get the line as L2 holds it", a));
        end
        for (int k = 0; k < 16; k++) begin
          void'(l1d_local_write(a + 32'(8 * k), {random32(), random32()}, 8'hff));
        end
        cycles(40);
        if (snoop_count.exists(x) && snoop_count[x] != line_snoops) begin
          fail($sformatf("M2: line %h was snooped while the beats of its DMA write were held", a));
        end else if (snoops != snoops_before) begin
          fail($sformatf("M2: %0d snoops while every beat of the DMA write of %h was held", snoops - snoops_before, a));
        end

        // Beats released, dirty snoop, read again, reset
        race_line  = x;
        dma_w_hold = 1'b0;
        waited = 0;
        while ((race_line >= 0 || snoop_pending.size() > 0) && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (race_line >= 0) begin
          fail($sformatf("M2: no snoop of %h once the beats of its DMA write were released", a));
        end
        race_line = -1;
        waited = 0;
        while (l1d_line_state(x) == ST_QUEUED && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (dma_writes.size() > writes_before) begin
          dropped++;
        end
        dma_domain_reset(40);
        busy_bank = -1;
        wait_idle("M2 read after the dropped write");
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("M2 DMA read back");
        l1d_evict(x);
      end
      $display("M2: %0d of 4 DMA writes still unanswered at the reset after their snoop", dropped);

      // M3: L1D stores to the line again after answering the snoop of a DMA
      // write with dirty data, after the middle and after the last beat. The
      // line's bank is filled with slow misses, so the dirty rows wait for it.
      for (int i = 0; i < 2; i++) begin
        int waited;
        a = window_line(3, 24 + i);
        x = line_of(a);
        l1d_dirty_line(a);
        store_race_beat = i == 0 ? 7 : 15;
        store_race_line = x;
        snoop_hold_last = 1'b1;
        dma_write(a, 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        waited = 0;
        while (!snoop_last_waiting && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (!snoop_last_waiting) begin
          fail($sformatf("M3: no dirty snoop answer for the DMA write of %h", a));
        end
        mem_latency_min = 400;
        for (int k = 0; k < 7; k++) begin
          l1p_queue.push_back(set_line(FAR_BASE, int'(a[8:7]), 30 + k, 12 + i));
        end
        cycles(60);
        snoop_hold_last = 1'b0;
        wait_idle("M3 store race");
        mem_latency_min = 8;
        if (store_race_line >= 0) begin
          fail($sformatf("M3: no store to %h after beat %0d of the snoop answer", a, store_race_beat));
        end
        store_race_line = -1;
        dma_read(a, 16, 2'b01, 3'd3);
        void'(l1d_read(a));
        wait_idle("M3 read back");
        l1d_evict(x);
      end
      store_race_beat = 0;

      // M4: L1D starts to write a dirty line back around the arrival of the
      // snoop of a DMA write, from before the burst is taken to after the
      // snoop, and answers the snoop once the write-back is taken. The
      // write-back must never land on top of the DMA write.
      snoop_drain_writeback = 1'b1;
      evictions = 0;
      for (int i = 0; i < 16; i++) begin
        a = window_line(3, 26 + i % 6);
        x = line_of(a);
        l1d_dirty_line(a);
        writes_before = dma_writes.size();
        dma_write(a + 32'(16 * (i % 7)), 2, 2'b01, 3'd3, random_line(), full_strobes(2));
        wait_burst_taken(dma_reads.size(), writes_before, taken);
        cycles(i);

        // Once the snoop is taken, L1D answers it instead
        if (l1d_snoop_line != x && l1d_line_state(x) == ST_DIRTY) begin
          l1d_evict(x);
          evictions++;
        end
        wait_idle("M4 write-back around the snoop");
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("M4 DMA read back");
      end
      snoop_drain_writeback = 1'b0;
      $display("M4: %0d of 16 write-backs started before the snoop was taken", evictions);
      if (evictions == 0) begin
        fail("M4: no write-back started before the snoop");
      end
      final_flush_check("model findings");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run lookup_cycle, an L1D read accepted on every cycle around the
    // history lookup of a DMA read
    // ------------------------------------------------------------------------
    // Each round takes a line that neither L1D nor the history holds. The L1D
    // read goes out a growing number of core cycles after the DMA read is
    // taken. Wherever it lands, no record may hide the line from the next
    // DMA read once L1D has dirtied it.
    static task automatic run_lookup_cycle();
      int          x;
      int          offset [$];
      int          lookup_min;
      int          lookup_max;
      int          same_cycle;
      longint      taken;
      logic [31:0] a;
      watchdog_ns = 900_000;
      set_way_mode(4'b1000);
      fill_window_lines(3, 32, 24);
      lookup_min = 1000;
      lookup_max = -1;
      same_cycle = 0;
      for (int r = 0; r < 24; r++) begin
        int snoops_before;
        a = window_line(3, 32 + r);
        x = line_of(a);
        snoops_before = snoop_count.exists(x) ? snoop_count[x] : 0;
        dma_read(a, 16, 2'b01, 3'd3);
        wait_burst_taken(dma_reads.size(), dma_writes.size(), taken);
        cycles(r);
        void'(l1d_read(a));
        wait_idle("L1D read around the history lookup");
        if (snoop_count.exists(x) && snoop_count[x] > snoops_before) begin
          int lookup;
          lookup = int'(snoop_offer_cycle - 2 - taken);
          if (l1d_accept_cycle[x] > snoop_offer_cycle) begin
            lookup_min = lookup < lookup_min ? lookup : lookup_min;
            lookup_max = lookup > lookup_max ? lookup : lookup_max;
          end
        end
        offset.push_back(int'(l1d_accept_cycle[x] - taken));
        if (l1d_line_state(x) != ST_CLEAN) begin
          fail($sformatf("L1D does not hold %h after its read", a));
          continue;
        end
        void'(l1d_local_write(a + 32'(8 * (r % 16)), {random32(), random32()}, 8'hff));
        dma_read(a, 16, 2'b01, 3'd3);
        wait_idle("DMA read of a line that L1D dirtied");
        l1d_evict(x);
      end
      foreach (offset[i]) begin
        if (offset[i] >= lookup_min && offset[i] <= lookup_max) begin
          same_cycle++;
        end
      end
      offset.sort();
      $display("L1D reads accepted %0d to %0d core cycles after the DMA read was taken", offset[0],
               offset[offset.size() - 1]);
      $display("history lookup %0d to %0d core cycles after the DMA read was taken, where the L1D read came later",
               lookup_min, lookup_max);
      $display("L1D reads accepted in a cycle of the history lookup: %0d", same_cycle);
      if (lookup_max < 0 || same_cycle == 0 || offset[0] > lookup_min || offset[offset.size() - 1] < lookup_max) begin
        fail("the L1D reads did not cover the cycles of the history lookup");
      end
      final_flush_check("lookup cycle");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run tag_parity, one tag bit of a dirty line flipped in its macro
    // ------------------------------------------------------------------------
    // Only tests/parity/tag_upset.sv flips the bit, so the sign-off bench,
    // which has no injector, never runs this.
    static task automatic run_tag_parity();
      int          errors_before;
      int          bank;
      int          set;
      int          x;
      int          reads_before;
      int          writes_before;
      int          waited;
      logic [31:0] a;
      logic [31:0] log_value;
      watchdog_ns = 300_000;
      bank = 1;
      set  = 13;

      // Four dirty lines fill every way of the set
      for (int t = 0; t < 4; t++) begin
        l1d_write_line(set_line(FAR_BASE, bank, set, t));
      end
      wait_idle("dirty set");
      cycles(200);
      a = set_line(FAR_BASE, bank, set, 2);
      x = line_of(a);

      upset_line = x;
      waited = 0;
      while (!upset_done && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      upset_line = -1;
      if (!upset_done) begin
        fail("no tag bit was flipped: this run needs the injector of tests/parity/tag_upset.sv");
        return;
      end

      // Error response, no refill, no write-back
      reads_before  = mem_reads_total;
      writes_before = mem_writes_total;
      parity_line = x;
      void'(l1d_read(a));
      wait_idle("read of the upset line");
      parity_line = -1;
      if (l1_errors[L1D] != 1) begin
        fail($sformatf("read of %h after a tag upset: %0d error responses, 1 expected", a, l1_errors[L1D]));
      end
      if (mem_reads_total != reads_before || mem_writes_total != writes_before) begin
        fail($sformatf("read of %h after a tag upset made %0d memory reads and %0d writes", a,
                       mem_reads_total - reads_before, mem_writes_total - writes_before));
      end
      log_value = {16'd1, 5'd0, 2'(upset_way), 6'(set), 2'(bank), 1'b1};
      cfg_expect(REG_ERR_LOG, 32'hffff_07ff, log_value);

      // The way was written invalid, so the next read refills into it without
      // a write-back and meets no second error. The line's dirty data is lost.
      forget(a, a + 127);
      void'(l1d_read(a));
      wait_idle("second read of the upset line");
      if (mem_reads_total != reads_before + 1 || mem_writes_total != writes_before) begin
        fail($sformatf("second read of %h made %0d memory reads and %0d writes, 1 and 0 expected", a,
                       mem_reads_total - reads_before, mem_writes_total - writes_before));
      end
      cfg_expect(REG_ERR_LOG, 32'hffff_07ff, log_value);
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      l1d_evict(x);

      // A refill into the neighbouring way of the same tag word lands after
      // the upset. Its tag write must leave the upset field as it was, so the
      // upset is still reported once, by whichever read meets it first.
      bank = 2;
      set  = 21;
      a = set_line(FAR_BASE, bank, set, 0);
      x = line_of(a);
      l1d_write_line(a);
      wait_idle("dirty line in an empty set");
      cycles(200);
      errors_before = l1_errors[L1D];
      mem_latency_min = 400;
      parity_either_line = line_of(set_line(FAR_BASE, bank, set, 1));
      void'(l1d_read(set_line(FAR_BASE, bank, set, 1)));
      cycles(80);
      upset_done = 1'b0;
      upset_line = x;
      waited = 0;
      while (!upset_done && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      upset_line = -1;
      wait_idle("refill into the neighbouring way");
      mem_latency_min = 8;
      parity_either_line = -1;
      if (l1_errors[L1D] == errors_before) begin
        parity_line = x;
      end else begin
        parity_either_line = x;
      end
      $display("tag upset beside a refill: met first by the read of the %s line",
               l1_errors[L1D] == errors_before ? "upset" : "refilled");
      forget(a, a + 127);
      void'(l1d_read(a));
      wait_idle("read of the upset line after the neighbouring refill");
      parity_line = -1;
      parity_either_line = -1;
      if (l1_errors[L1D] != errors_before + 1) begin
        fail($sformatf("upset of %h with a refill beside it: %0d error responses, 1 expected", a,
                       l1_errors[L1D] - errors_before));
      end
      log_value = {16'd1, 5'd0, 2'(upset_way), 6'(set), 2'(bank), 1'b1};
      cfg_expect(REG_ERR_LOG, 32'hffff_07ff, log_value);
      cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      l1d_evict(x);
      final_flush_check("tag parity");
      check_err_log_clear();
    endtask


    // ------------------------------------------------------------------------
    // Run write_drop, a write to a cache-mode quarter behind a waiting row
    // ------------------------------------------------------------------------
    static task automatic wait_banks_stopped(string what);
      logic [31:0] status;
      longint      start;
      start = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[12:9] != 4'b0000 && cycle - start < 4000);
      if (status[12:9] != 4'b0000) begin
        fail($sformatf("%s: STATUS shows bank clocks %b running %0d core cycles after the traffic ended", what,
                       status[12:9], cycle - start));
      end
    endtask

    // Seven write misses to new lines of bank 0 under a slow next level take
    // its whole slot pool: two park in the queue and five wait in their slots
    // for a parking slot, so bank 0 returns no request credit. The eighth
    // write to bank 0 is then the row in the buffer's request register,
    // waiting for its bank with no entry behind it. A write to a cache-mode
    // quarter of bank 0 written next is the oldest entry and must leave at
    // once, so as many further writes to bank 0 are accepted behind the
    // waiting row as without it. Every write here goes to bank 0, so the
    // further writes wait behind that row also in a buffer that drains each
    // bank on its own. Each variant starts with every bank clock stopped,
    // because posted write misses of the previous one would otherwise still
    // hold slots.
    static task automatic run_write_drop();
      // Slots of a depth-2 bank (microarchitecture section 8), buffer entries and L1D queue
      int          bank_slots  = 2 + 3 + 2;
      int          buffer_room = 4 + 2;
      int          accepted [2];
      int          first_set;
      int          writes_before;
      string       variant;
      logic [31:0] a;
      watchdog_ns = 400_000;
      set_way_mode(4'b1000);
      for (int round = 0; round < 4; round++) begin
        for (int with_drop = 0; with_drop < 2; with_drop++) begin
          first_set = 16 * round + 8 * with_drop;
          wait_banks_stopped("write drop");
          mem_latency_min = 400;

          // Slot pool of bank 0 full of misses
          for (int k = 0; k < bank_slots; k++) begin
            void'(l1d_miss_write(set_line(DATA_BASE, 0, first_set + k, 0) + 32'(16 * round),
                                 {random32(), random32()}, 8'hff));
            cycles(4);
          end
          cycles(40);

          // Waiting row, then the write to drop
          void'(l1d_miss_write(set_line(DATA_BASE, 0, first_set + bank_slots, 0) + 32'(16 * round),
                               {random32(), random32()}, 8'hff));
          cycles(20);
          if (with_drop == 1) begin
            a = window_line(round % 3, 8 + 4 * round);
            void'(l1d_miss_write(a + 32'(8 * round), {random32(), random32()}, 8'hff));
          end
          cycles(8);

          // Further writes, one new line each in bank 0
          writes_before = l1d_writes;
          for (int k = 0; k < 8; k++) begin
            void'(l1d_miss_write(set_line(DATA_BASE, 0, first_set + k, 1) + 32'(16 * round),
                                 {random32(), random32()}, 8'hff));
          end
          cycles(40);
          accepted[with_drop] = l1d_writes - writes_before;
          mem_latency_min = 8;
          wait_idle("misses behind the slow next level", 8000);
          variant = "without a dropped write";
          if (with_drop == 1) begin
            variant = "behind a dropped write";
          end
          if (accepted[with_drop] > buffer_room) begin
            fail($sformatf("%0d writes were accepted %s, more than the %0d that fit behind a row waiting for bank 0",
                           accepted[with_drop], variant, buffer_room));
          end
        end
        $display("writes accepted behind a waiting row: %0d, and %0d behind a dropped write", accepted[0],
                 accepted[1]);
        if (accepted[1] != accepted[0]) begin
          fail($sformatf("a dropped write took buffer room: %0d writes accepted behind it, %0d without it",
                         accepted[1], accepted[0]));
        end
      end
      wait_banks_stopped("write drop");
      final_flush_check("write drop");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run test_mode_resets, reset pins in test mode with scan_en at 0
    // ------------------------------------------------------------------------
    // Every domain runs on scan_clk and every reset synchronizer passes its
    // pin, so a port opens the functional number of edges less the two of
    // each synchronizer on its path, and closes as soon as its pin falls.
    // Edges are counted on scan_clk from the move of the pin.
    static task automatic scan_edge();
      @(posedge scan_clk);
      #1;
    endtask

    static task automatic scan_pin(string pin, bit level);
      @(negedge scan_clk);
      #1;
      case (pin)
        "core_rst_n": core_rst_n = level;
        "cfg_rst_n":  cfg_rst_n  = level;
        default:      dma_rst_n  = level;
      endcase
      case (pin)
        "core_rst_n": wait (core_rst_n_pin == level);
        "cfg_rst_n":  wait (cfg_rst_n_pin == level);
        default:      wait (dma_rst_n_pin == level);
      endcase
      #1;
    endtask

    static function automatic bit port_ready(string port, bit every);
      case (port)
        "L1":    return every ? l1p_req_ready && l1d_req_ready : l1p_req_ready || l1d_req_ready;
        "cfg":   return every ? cfg_arready && cfg_awready && cfg_wready : cfg_arready || cfg_awready || cfg_wready;
        default: return every ? dma_arready && dma_awready : dma_arready || dma_awready || dma_wready;
      endcase
    endfunction

    static function automatic void scan_expect(string what, string port, bit ready);
      if (ready && !port_ready(port, 1'b1)) begin
        fail($sformatf("test mode, %s: %s port not ready", what, port));
      end
      if (!ready && port_ready(port, 1'b0)) begin
        fail($sformatf("test mode, %s: %s port ready", what, port));
      end
    endfunction

    // Opening edge of each port: 0 stays refused, 1 is already open. A port
    // may open one edge early: the domains take scan_clk through separate
    // clock multiplexers, and without cell delays (sign-off's mutant runs)
    // the edge that a synchronizer samples on is decided by event order.
    static function automatic void scan_opening(string what, string port, int edge_open, int n);
      if (edge_open != 0 && n >= edge_open) begin
        scan_expect(what, port, 1'b1);
      end else if (edge_open == 0 || n < edge_open - 1) begin
        scan_expect(what, port, 1'b0);
      end
    endfunction

    static task automatic scan_release(string pin, int l1_edge, int cfg_edge, int dma_edge);
      string what;
      scan_pin(pin, 1'b1);
      for (int n = 1; n <= 5; n++) begin
        scan_edge();
        what = $sformatf("edge %0d after %s rose", n, pin);
        scan_opening(what, "L1", l1_edge, n);
        scan_opening(what, "cfg", cfg_edge, n);
        scan_opening(what, "DMA", dma_edge, n);
      end
    endtask

    // Refused ports close at once, with no edge, and stay closed while the pin is low
    static task automatic scan_assert(string pin, bit l1_refused, bit cfg_refused, bit dma_refused);
      string what;
      scan_pin(pin, 1'b0);
      for (int n = 0; n <= 4; n++) begin
        what = n == 0 ? $sformatf("%s fell", pin) : $sformatf("edge %0d after %s fell", n, pin);
        scan_expect(what, "L1", !l1_refused);
        scan_expect(what, "cfg", !cfg_refused);
        scan_expect(what, "DMA", !dma_refused);
        if (pin == "dma_rst_n" && (dma_rvalid || dma_bvalid)) begin
          fail($sformatf("test mode, %s: DMA port valid (r %0d b %0d)", what, dma_rvalid, dma_bvalid));
        end
        if (pin == "cfg_rst_n" && (cfg_rvalid || cfg_bvalid)) begin
          fail($sformatf("test mode, %s: configuration port valid (r %0d b %0d)", what, cfg_rvalid, cfg_bvalid));
        end
        if (pin == "core_rst_n" && (l1p_rsp_valid || l1d_rsp_valid || snp_req_valid || mem_req_valid)) begin
          fail($sformatf("test mode, %s: core port valid", what));
        end
        scan_edge();
      end
    endtask

    static task automatic scan_answer(string port);
      int n;
      n = 0;
      while (!(port == "cfg" ? cfg_rvalid : dma_rvalid) && n < 16) begin
        scan_edge();
        n++;
      end
      if (!(port == "cfg" ? cfg_rvalid : dma_rvalid)) begin
        fail($sformatf("test mode: no %s read answer within 16 edges", port));
      end
    endtask

    static task automatic run_test_mode_resets();
      watchdog_ns = 20_000;

      // The bench's reset monitors count edges of the functional clocks
      monitors_on = 1'b0;

      // Enter test mode with every reset asserted
      core_rst_n = 1'b0;
      cfg_rst_n  = 1'b0;
      dma_rst_n  = 1'b0;
      cycles(4);
      @(negedge core_clk);
      test_mode     = 1'b1;
      scan_en       = 1'b0;
      scan_clock_on = 1'b1;
      for (int n = 1; n <= 4; n++) begin
        scan_edge();
        scan_expect("every reset held", "L1", 1'b0);
        scan_expect("every reset held", "cfg", 1'b0);
        scan_expect("every reset held", "DMA", 1'b0);
      end

      // Release one pin at a time
      scan_release("core_rst_n", 1, 0, 0);
      scan_release("cfg_rst_n", 1, 2, 0);
      scan_release("dma_rst_n", 1, 1, 3);

      // dma_rst_n over a read answer held by rready
      dma_rready_hold = 1;
      @(negedge scan_clk);
      #1;
      dma_arid    = 4'd5;
      dma_araddr  = 32'h0000_0000;
      dma_arlen   = 8'd0;
      dma_arsize  = 3'd3;
      dma_arburst = 2'b01;
      dma_arvalid = 1'b1;
      @(negedge scan_clk);
      #1;
      dma_arvalid = 1'b0;
      scan_answer("DMA");
      scan_assert("dma_rst_n", 1'b0, 1'b0, 1'b1);
      scan_release("dma_rst_n", 1, 1, 3);
      dma_rready_hold = 0;

      // cfg_rst_n over a read answer held by rready
      @(negedge scan_clk);
      #1;
      cfg_araddr  = REG_ID;
      cfg_arvalid = 1'b1;
      cfg_rready  = 1'b0;
      @(negedge scan_clk);
      #1;
      cfg_arvalid = 1'b0;
      scan_answer("cfg");
      scan_assert("cfg_rst_n", 1'b0, 1'b1, 1'b0);
      scan_release("cfg_rst_n", 1, 2, 1);

      // core_rst_n closes every port
      scan_assert("core_rst_n", 1'b1, 1'b1, 1'b1);
      scan_release("core_rst_n", 1, 2, 3);

      scan_clock_on = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Directed stream cases, called at the end of every run
    // ------------------------------------------------------------------------
    `include "tb/issoire_l2c_streams.svh"

    // ------------------------------------------------------------------------
    // Directed write completion cases
    // ------------------------------------------------------------------------
    `include "tb/issoire_l2c_completion.svh"

    // ------------------------------------------------------------------------
    // Port outputs and answers across resets between clock edges
    // ------------------------------------------------------------------------
    `include "tb/issoire_l2c_resets.svh"

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // cfg_clk toggles on every core_clk rising edge, so its rising edges fall on
  // every other core_clk rising edge as the chip divider gives them.
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : dma_clock
    #1.3;
    forever begin
      #(dma_period / 2.0);
      if (dma_clock_on) begin
        dma_clk = ~dma_clk;
      end else begin
        dma_clk = 1'b0;
      end
    end
  end

  initial begin : scan_clock
    forever begin
      #(scan_period / 2.0);
      scan_clk = scan_clock_on & ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Port bytes of the workload's window
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : port_count_end
    if (counting && cycle >= count_end_cycle) begin
      counting = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side transaction scoreboard
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : core_scoreboard
    if (scoreboard_on && core_rst_n) begin
      if (l1p_req_valid && l1p_req_ready) begin
        if (l1_asked[L1P][l1p_req_id]) begin
          bench::fail($sformatf("L1P id %0d asked again before its answer", l1p_req_id));
        end
        l1_asked[L1P][l1p_req_id] = 1'b1;
        l1_requests[L1P]++;
      end
      if (l1p_rsp_valid && l1p_rsp_ready && l1p_rsp_last) begin
        if (!l1_asked[L1P][l1p_rsp_id]) begin
          bench::fail($sformatf("L1P id %0d answered with no request outstanding", l1p_rsp_id));
        end
        l1_asked[L1P][l1p_rsp_id] = 1'b0;
        l1_answers[L1P]++;
      end
      if (l1d_req_valid && l1d_req_ready && l1d_req_write) begin
        l1d_posted++;
      end

      if (l1d_req_valid && l1d_req_ready && !l1d_req_write) begin
        if (l1_asked[L1D][l1d_req_id]) begin
          bench::fail($sformatf("L1D id %0d asked again before its answer", l1d_req_id));
        end
        l1_asked[L1D][l1d_req_id] = 1'b1;
        l1_requests[L1D]++;
      end
      if (l1d_rsp_valid && l1d_rsp_ready && l1d_rsp_last) begin
        if (!l1_asked[L1D][l1d_rsp_id]) begin
          bench::fail($sformatf("L1D id %0d answered with no request outstanding", l1d_rsp_id));
        end
        l1_asked[L1D][l1d_rsp_id] = 1'b0;
        l1_answers[L1D]++;
      end
      if (mem_req_valid && mem_req_ready && !mem_req_write) begin
        mem_requests++;
      end
      if (mem_req_valid && mem_req_ready && mem_req_write && mem_req_last) begin
        mem_victims++;
      end
      if (mem_rsp_valid && mem_rsp_ready) begin
        mem_refill_beats++;
        if (mem_rsp_last) begin
          mem_refills++;
          if (mem_refills > mem_requests) begin
            bench::fail($sformatf("refill %0d taken for %0d memory reads", mem_refills, mem_requests));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // DMA read beats of the directed runs
  // --------------------------------------------------------------------------
  always @(posedge dma_clk) begin : dma_read_rate
    dma_cycles++;
    if (dma_r_measure && dma_rvalid && dma_rready) begin
      if (dma_r_first < 0) begin
        dma_r_first = dma_cycles;
      end
      dma_r_last = dma_cycles;
      dma_r_beats++;
    end
  end

  always @(posedge cfg_clk) begin : cfg_scoreboard
    if (scoreboard_on && core_rst_n && cfg_rst_n) begin
      if (cfg_awvalid && cfg_awready) begin
        cfg_write_requests++;
      end
      if (cfg_bvalid && cfg_bready) begin
        cfg_write_answers++;
        if (cfg_write_answers > cfg_write_requests) begin
          bench::fail("configuration write answered twice");
        end
      end
      if (cfg_arvalid && cfg_arready) begin
        cfg_read_requests++;
      end
      if (cfg_rvalid && cfg_rready) begin
        cfg_read_answers++;
        if (cfg_read_answers > cfg_read_requests) begin
          bench::fail("configuration read answered twice");
        end
      end
    end
  end

  initial begin : watchdog
    do begin
      #1000;
    end while (bench::now_ps() / 1000 < watchdog_ns);
    bench::fail($sformatf("watchdog after %0d ns", watchdog_ns));
    bench::finish_run();
  end

  // --------------------------------------------------------------------------
  // Design input pins
  // --------------------------------------------------------------------------
  // Configuration pins move on the falling edge of core_clk as well, because
  // every falling edge of cfg_clk coincides with a rising edge of core_clk.
  always @(negedge core_clk) begin : core_pins
    core_rst_n_pin    = core_rst_n;
    test_mode_pin     = test_mode;
    l1p_req_valid_pin = l1p_req_valid;
    l1p_req_addr_pin  = l1p_req_addr;
    l1p_req_id_pin    = l1p_req_id;
    l1p_rsp_ready_pin = l1p_rsp_ready;
    l1d_req_valid_pin = l1d_req_valid;
    l1d_req_write_pin = l1d_req_write;
    l1d_req_addr_pin  = l1d_req_addr;
    l1d_req_id_pin    = l1d_req_id;
    l1d_req_wdata_pin = l1d_req_wdata;
    l1d_req_wstrb_pin = l1d_req_wstrb;
    l1d_rsp_ready_pin = l1d_rsp_ready;
    snp_req_ready_pin = snp_req_ready;
    snp_rsp_valid_pin = snp_rsp_valid;
    snp_rsp_dirty_pin = snp_rsp_dirty;
    snp_rsp_held_pin  = snp_rsp_held;
    snp_rsp_data_pin  = snp_rsp_data;
    snp_rsp_last_pin  = snp_rsp_last;
    mem_req_ready_pin = mem_req_ready;
    mem_rsp_valid_pin = mem_rsp_valid;
    mem_rsp_data_pin  = mem_rsp_data;
    mem_rsp_last_pin  = mem_rsp_last;
    cfg_rst_n_pin     = cfg_rst_n;
    cfg_awaddr_pin    = cfg_awaddr;
    cfg_awvalid_pin   = cfg_awvalid;
    cfg_wdata_pin     = cfg_wdata;
    cfg_wstrb_pin     = cfg_wstrb;
    cfg_wvalid_pin    = cfg_wvalid;
    cfg_bready_pin    = cfg_bready;
    cfg_araddr_pin    = cfg_araddr;
    cfg_arvalid_pin   = cfg_arvalid;
    cfg_rready_pin    = cfg_rready;
    dma_rst_n_pin     = dma_rst_n;
  end

  // The DMA pins also follow the DMA reset at once, since dma_clk is stopped
  // while that reset asserts.
  always @(negedge dma_clk or negedge dma_rst_n_pin) begin : dma_pins
    dma_awid_pin    = dma_awid;
    dma_awaddr_pin  = dma_awaddr;
    dma_awlen_pin   = dma_awlen;
    dma_awsize_pin  = dma_awsize;
    dma_awburst_pin = dma_awburst;
    dma_awvalid_pin = dma_awvalid;
    dma_wdata_pin   = dma_wdata;
    dma_wstrb_pin   = dma_wstrb;
    dma_wlast_pin   = dma_wlast;
    dma_wvalid_pin  = dma_wvalid;
    dma_bready_pin  = dma_bready;
    dma_arid_pin    = dma_arid;
    dma_araddr_pin  = dma_araddr;
    dma_arlen_pin   = dma_arlen;
    dma_arsize_pin  = dma_arsize;
    dma_arburst_pin = dma_arburst;
    dma_arvalid_pin = dma_arvalid;
    dma_rready_pin  = dma_rready;
  end

  // --------------------------------------------------------------------------
  // L1 program cache
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : l1p_agent
    if (monitors_on && core_rst_n) begin
      if (l1p_req_valid && l1p_req_ready) begin
        bench::l1_accept(L1P, int'(l1p_req_id), l1p_req_addr);
        void'(l1p_queue.pop_front());
        l1p_req_valid <= 1'b0;
      end
      if (l1p_rsp_valid && l1p_rsp_ready) begin
        void'(bench::l1_beat(L1P, l1p_rsp_id, l1p_rsp_data, l1p_rsp_last, l1p_rsp_err));
      end
    end
    #1;
    if (!core_rst_n) begin
      l1p_req_valid = 1'b0;
      l1p_rsp_ready = 1'b0;
    end else begin
      if (!l1p_req_valid && l1p_queue.size() > 0 && !chance(l1p_gap_pct)) begin
        int id;
        id = bench::l1_free_id(L1P);
        if (id >= 0) begin
          l1p_req_valid = 1'b1;
          l1p_req_addr  = l1p_queue[0] | 32'(random_below(128));
          l1p_req_id    = 4'(id);
        end
      end
      l1p_rsp_ready = l1_hold_ready[L1P] == 0 && chance(l1_rsp_ready_pct[L1P]);
    end
  end

  // --------------------------------------------------------------------------
  // L1 data cache with its lines, requests and snoop responder
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : l1d_agent
    if (monitors_on && core_rst_n) begin
      if (l1d_req_valid && l1d_req_ready) begin
        bench::l1d_accept(l1d_queue[0]);
        void'(l1d_queue.pop_front());
        l1d_req_valid <= 1'b0;
        if (l1d_request_budget > 0) begin
          l1d_request_budget--;
        end
      end
      if (l1d_rsp_valid && l1d_rsp_ready) begin
        logic [31:0] addr;
        addr = l1_reads[L1D][l1d_rsp_id].addr;
        if (bench::l1_beat(L1D, l1d_rsp_id, l1d_rsp_data, l1d_rsp_last, l1d_rsp_err)) begin
          bench::l1d_fill(addr, l1d_rsp_err);
        end
      end
    end
    #1;
    if (!core_rst_n) begin
      l1d_req_valid = 1'b0;
      l1d_rsp_ready = 1'b0;
    end else begin
      if (!l1d_req_valid && l1d_queue.size() > 0 && l1d_request_budget != 0 && !chance(l1d_gap_pct)) begin
        if (l1d_queue[0].write) begin
          l1d_req_valid = 1'b1;
          l1d_req_write = 1'b1;
          l1d_req_addr  = l1d_queue[0].addr;
          l1d_req_wdata = l1d_queue[0].wdata;
          l1d_req_wstrb = l1d_queue[0].wstrb;
        end else begin
          int id;
          id = bench::l1_free_id(L1D);
          if (id >= 0) begin
            l1d_req_valid = 1'b1;
            l1d_req_write = 1'b0;
            l1d_req_addr  = l1d_queue[0].addr | 32'(random_below(128));
            l1d_req_id    = 4'(id);
            l1d_req_wdata = {random32(), random32()};
            l1d_req_wstrb = 8'(random32());
          end
        end
      end
      l1d_rsp_ready = l1_hold_ready[L1D] == 0 && chance(l1_rsp_ready_pct[L1D]);
    end
  end

  always @(posedge core_clk) begin : snoop_monitor
    if (snp_req_valid && !snoop_offered) begin
      snoop_offer_cycle = cycle;
    end
    if (monitors_on && core_rst_n) begin
      if (snp_req_valid && snp_req_ready) begin
        snoop_t s;
        int     line;
        if (snp_req_addr[6:0] != 0) begin
          bench::fail($sformatf("snoop address %h is not a line address", snp_req_addr));
        end
        if (snoop_pending.size() > 0 && snoop_pending[snoop_pending.size() - 1].cycle_request == cycle) begin
          bench::fail($sformatf("two snoops in one cycle (%h)", snp_req_addr));
        end
        if (!in_window(snp_req_addr)) begin
          bench::fail($sformatf("snoop of %h outside the SRAM window", snp_req_addr));
        end
        // A read accepted after the history lookup waits for the DMA access and
        // may still be in flight. The lookup is two cycles before the offer.
        line = bench::line_of(snp_req_addr);
        if (bench::l1d_line_state(line) == ST_FILLING && l1d_accept_cycle[line] + 2 <= snoop_offer_cycle) begin
          bench::fail($sformatf("snoop of %h while an L1D read of the line accepted before its lookup is in flight",
                                snp_req_addr));
        end
        if (!snoop_count.exists(line)) begin
          snoop_count[line] = 0;
        end
        snoop_count[line]++;
        snoops++;
        s.addr      = {snp_req_addr[31:7], 7'b0};
        s.inv       = snp_req_inv;
        s.cycle_request = cycle;
        snoop_pending.push_back(s);
      end
    end
    snoop_offered = core_rst_n && snp_req_valid && !snp_req_ready;
  end

  always @(posedge core_clk) begin : snoop_ready
    #1;
    snp_req_ready = core_rst_n && chance(80);
  end

  initial begin : snoop_responder
    forever begin
      @(posedge core_clk);
      #1;
      if (snoop_pending.size() > 0 && core_rst_n) begin
        snoop_t      s;
        int          line;
        int          st;
        bit          dirty;
        bit          held;
        int          beats;
        bit          cut;
        s = snoop_pending[0];
        if (s.cycle_request < snoop_end_cycle) begin
          bench::fail($sformatf("snoop of %h sent before the previous snoop was answered", s.addr));
        end
        line = bench::line_of(s.addr);
        l1d_snoop_line = line;
        repeat (random_below(snoop_delay_max + 1)) begin
          @(posedge core_clk);
          #1;
        end
        while (snoop_hold && core_rst_n) begin
          @(posedge core_clk);
          #1;
        end

        // A line on its way out is answered from the write-back data. The write
        // already presented must be taken first, and the rest are withdrawn,
        // unless the run has L1D finish the write-back and answer clean.
        if (bench::l1d_line_state(line) == ST_EVICTING && snoop_drain_writeback) begin
          while (core_rst_n && bench::l1d_line_state(line) == ST_EVICTING) begin
            @(posedge core_clk);
            #1;
          end
        end else if (bench::l1d_line_state(line) == ST_EVICTING) begin
          while (core_rst_n && l1d_req_valid && l1d_req_write && bench::line_of(l1d_req_addr) == line) begin
            @(posedge core_clk);
            #1;
          end
          bench::l1d_withdraw(line);
        end
        st    = bench::l1d_line_state(line);
        dirty = st == ST_DIRTY;
        held  = (st == ST_CLEAN || st == ST_DIRTY) && !s.inv;
        beats = dirty ? 16 : 1;
        cut   = !core_rst_n;
        for (int k = 0; k < beats && !cut; k++) begin
          if (k == beats - 1 && dirty) begin
            snoop_last_waiting = 1'b1;
            while (snoop_hold_last && core_rst_n) begin
              @(posedge core_clk);
              #1;
            end
            snoop_last_waiting = 1'b0;
          end
          snp_rsp_valid = 1'b1;
          snp_rsp_dirty = dirty;
          snp_rsp_held  = held;
          snp_rsp_data  = dirty ? l1d_data[line][64*k +: 64] : 64'h0;
          snp_rsp_last  = k == beats - 1;
          do begin
            @(posedge core_clk);
          end while (core_rst_n && !snp_rsp_ready);
          cut = !core_rst_n;
          snoop_end_cycle = cycle;
          #1;
          snp_rsp_valid = 1'b0;

          // A store to the line misses once the answer is under way, so it is posted
          if (k == store_race_beat && store_race_line == line && dirty && s.inv) begin
            if (!l1d_pending_writes.exists(line)) begin
              l1d_pending_writes[line] = 0;
            end
            l1d_pending_writes[line] += 2;
            bench::l1d_push(1'b1, s.addr + 32'd112, {random32(), random32()}, 8'hff);
            bench::l1d_push(1'b1, s.addr + 32'd120, {random32(), random32()}, 8'hff);
            store_race_line = -1;
          end
          if (k < beats - 1 && chance(20)) begin
            @(posedge core_clk);
            #1;
          end
        end
        if (!cut && core_rst_n) begin
          if (st == ST_CLEAN || st == ST_DIRTY) begin
            if (s.inv) begin
              l1d_state[line] = ST_ABSENT;
              foreach (l1d_held[i]) begin
                if (l1d_held[i] == line) begin
                  l1d_held.delete(i);
                  break;
                end
              end
            end else begin
              l1d_state[line] = ST_CLEAN;
            end
          end
          void'(snoop_pending.pop_front());
          if (race_line == line && bench::l1d_read(s.addr)) begin
            race_line = -1;
          end
        end
        snp_rsp_valid  = 1'b0;
        snp_rsp_last   = 1'b0;
        l1d_snoop_line = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next memory level, in order, whole lines
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : mem_agent
    if (monitors_on && core_rst_n) begin
      if (mem_req_valid && mem_req_ready) begin
        if (mem_req_addr[6:0] != 0) begin
          bench::fail($sformatf("memory request address %h is not a line address", mem_req_addr));
        end
        if (in_window(mem_req_addr)) begin
          bench::fail($sformatf("memory request for %h inside the SRAM window", mem_req_addr));
        end
        if (mem_writing && !mem_req_write) begin
          bench::fail($sformatf("memory read of %h inside the line write of %h", mem_req_addr, mem_write_addr));
        end
        if (mem_req_write) begin
          if (!mem_writing) begin
            mem_writing     = 1'b1;
            mem_write_beats = 0;
            mem_write_addr  = mem_req_addr;
          end else if (mem_req_addr != mem_write_addr) begin
            bench::fail($sformatf("memory write beat address %h inside the write of %h", mem_req_addr, mem_write_addr));
          end
          mem_write_data[64*mem_write_beats +: 64] = mem_req_wdata;
          if (mem_req_last != (mem_write_beats == 15)) begin
            bench::fail($sformatf("memory write of %h: last is %0d on beat %0d", mem_write_addr, mem_req_last,
                           mem_write_beats));
          end
          bench::count(8, 6);
          mem_write_beats++;
          if (mem_req_last || mem_write_beats == 16) begin
            int line;
            line = bench::line_of(mem_write_addr);
            for (int k = 0; k < 16; k++) begin
              logic [31:0] a;
              a = mem_write_addr + 32'(8 * k);
              if (!read_ok(a, mem_write_data[64*k +: 64], 0, bench::now_ps())) begin
                bench::fail($sformatf("victim write of %h beat %0d: %h was never that beat's value", mem_write_addr, k,
                               mem_write_data[64*k +: 64]));
              end
              memory_write(a, mem_write_data[64*k +: 64]);
            end
            if (!mem_line_writes.exists(line)) begin
              mem_line_writes[line] = 0;
            end
            mem_line_writes[line]++;
            mem_writes_total++;
            mem_writing = 1'b0;
          end
        end else begin
          mem_read_t r;
          int        line;
          if (!mem_req_last) begin
            bench::fail($sformatf("memory read of %h without last", mem_req_addr));
          end
          r.addr = mem_req_addr;
          for (int k = 0; k < 16; k++) begin
            r.data[64*k +: 64] = memory_beat(mem_req_addr + 32'(8 * k));
          end
          r.cycle_ready = cycle + mem_latency_min + random_below(mem_latency_spread + 1);
          mem_reads.push_back(r);
          line = bench::line_of(mem_req_addr);
          if (!mem_line_reads.exists(line)) begin
            mem_line_reads[line] = 0;
          end
          mem_line_reads[line]++;
          mem_reads_total++;
          for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < 16; i++) begin
              if (l1_reads[p][i].valid && l1_reads[p][i].addr == mem_req_addr && l1_reads[p][i].beats == 0) begin
                l1_reads[p][i].refilled = 1'b1;
              end
            end
          end
        end
      end
      if (mem_rsp_valid && mem_rsp_ready) begin
        bench::count(8, 5);
        mem_rsp_beat++;
        if (mem_rsp_beat == 16) begin
          mem_rsp_beat = 0;
          void'(mem_reads.pop_front());
        end
        mem_rsp_valid <= 1'b0;
      end
    end
    #1;
    if (!core_rst_n) begin
      mem_req_ready = 1'b0;
      mem_rsp_valid = 1'b0;
      mem_reads.delete();
      mem_rsp_beat = 0;
      mem_writing  = 1'b0;
    end else begin
      mem_req_ready = chance(mem_ready_pct);
      if (!mem_rsp_valid && mem_reads.size() > 0 && cycle >= mem_reads[0].cycle_ready && !chance(mem_gap_pct)) begin
        mem_rsp_valid = 1'b1;
        mem_rsp_data  = mem_reads[0].data[64*mem_rsp_beat +: 64];
        mem_rsp_last  = mem_rsp_beat == 15;
      end
    end
  end

  // --------------------------------------------------------------------------
  // DMA master (AXI4, dma_clk)
  // --------------------------------------------------------------------------
  always @(posedge dma_clk) begin : dma_agent
    // The DMA master is not reset by core_rst_n, so it sees every transfer
    if (monitors_on && dma_rst_n && !dma_master_reset) begin
      if (dma_arvalid && dma_arready) begin
        burst_t b;
        b = dma_ar_queue.pop_front();
        bench::burst_outcome(b);
        b.t_accept = bench::now_ps();
        b.epoch    = bench::dma_edge_epoch();
        dma_reads.push_back(b);
        dma_arvalid <= 1'b0;
      end
      if (dma_awvalid && dma_awready) begin
        burst_t b;
        b = dma_aw_queue.pop_front();
        bench::burst_outcome(b);
        b.t_accept = bench::now_ps();
        b.epoch    = bench::dma_edge_epoch();
        dma_writes.push_back(b);
        dma_w_queue.push_back(b);
        dma_awvalid <= 1'b0;
      end
      if (dma_wvalid && dma_wready) begin
        burst_t      b;
        logic [31:0] a;
        b = dma_w_queue[0];
        a = bench::burst_beat_addr(b, dma_w_beat);
        if (!b.expect_err && b.strb[8*dma_w_beat +: 8] != 0) begin
          dma_serial[b.tag][dma_w_beat] = write_beat(a, b.data[64*dma_w_beat +: 64], b.strb[8*dma_w_beat +: 8],
                                                     bench::now_ps(), NEVER);
        end
        bench::count($countones(b.strb[8*dma_w_beat +: 8]), 4);
        dma_w_beat++;
        if (dma_w_beat > int'(b.len)) begin
          dma_w_beat = 0;
          void'(dma_w_queue.pop_front());
        end
        dma_wvalid <= 1'b0;
      end
      if (dma_rvalid && dma_rready) begin
        bench::dma_r_beat();
      end
      if (dma_bvalid && dma_bready) begin
        bench::dma_b_response();
      end
      if (dma_reads.size() > dma_max_reads) begin
        dma_max_reads = dma_reads.size();
      end
      if (dma_writes.size() > dma_max_writes) begin
        dma_max_writes = dma_writes.size();
      end
      if (dma_reads.size() > 8) begin
        bench::fail($sformatf("DMA port holds %0d read bursts", dma_reads.size()));
      end
      if (dma_writes.size() > 4) begin
        bench::fail($sformatf("DMA port holds %0d write bursts", dma_writes.size()));
      end
    end
    #1;
    if (!dma_rst_n || dma_master_reset) begin
      dma_arvalid = 1'b0;
      dma_awvalid = 1'b0;
      dma_wvalid  = 1'b0;
      dma_rready  = 1'b0;
      dma_bready  = 1'b0;
    end else begin
      if (!dma_arvalid && dma_ar_queue.size() > 0) begin
        dma_arvalid = 1'b1;
        dma_arid    = dma_ar_queue[0].id;
        dma_araddr  = dma_ar_queue[0].addr;
        dma_arlen   = dma_ar_queue[0].len;
        dma_arsize  = dma_ar_queue[0].size;
        dma_arburst = dma_ar_queue[0].burst;
      end
      if (!dma_awvalid && dma_aw_queue.size() > 0) begin
        dma_awvalid = 1'b1;
        dma_awid    = dma_aw_queue[0].id;
        dma_awaddr  = dma_aw_queue[0].addr;
        dma_awlen   = dma_aw_queue[0].len;
        dma_awsize  = dma_aw_queue[0].size;
        dma_awburst = dma_aw_queue[0].burst;
      end
      if (!dma_wvalid && dma_w_queue.size() > 0 && !dma_w_hold) begin
        dma_wvalid = 1'b1;
        dma_wdata  = dma_w_queue[0].data[64*dma_w_beat +: 64];
        dma_wstrb  = dma_w_queue[0].strb[8*dma_w_beat +: 8];
        dma_wlast  = dma_w_beat == int'(dma_w_queue[0].len);
      end
      dma_rready = dma_rready_hold == 0 && chance(dma_rready_pct);
      dma_bready = dma_bready_hold == 0 && chance(80);
    end
  end

  // --------------------------------------------------------------------------
  // Reset behaviour of every port
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : reset_check_core
    if (!core_rst_n) begin
      core_reset_age++;
      core_release_age = 0;
    end else begin
      core_reset_age = 0;
      if (core_release_age < 99) begin
        core_release_age++;
      end
    end
    if (monitors_on && (core_reset_age >= 2 || (core_rst_n && core_release_age <= 2))) begin
      if (l1p_req_ready || l1d_req_ready || snp_rsp_ready || mem_rsp_ready) begin
        bench::fail($sformatf("core port ready during core reset (l1p %0d l1d %0d snp %0d mem %0d)", l1p_req_ready,
                       l1d_req_ready, snp_rsp_ready, mem_rsp_ready));
      end
      if (!core_rst_n && (l1p_rsp_valid || l1d_rsp_valid || snp_req_valid || mem_req_valid)) begin
        bench::fail("core port valid during core reset");
      end
    end

    // A reset sets every control output, so each later core reset must leave
    // them as the power-on reset did, whatever the traffic before it
    if (monitors_on && core_reset_age >= 2) begin
      logic [22:0] controls;
      controls = {l1p_req_ready, l1p_rsp_valid, l1p_rsp_id, l1p_rsp_last, l1p_rsp_err,
                  l1d_req_ready, l1d_rsp_valid, l1d_rsp_id, l1d_rsp_last, l1d_rsp_err,
                  snp_req_valid, snp_req_inv, snp_rsp_ready,
                  mem_req_valid, mem_req_write, mem_req_last, mem_rsp_ready};
      if (!reset_controls_seen) begin
        reset_controls      = controls;
        reset_controls_seen = 1'b1;
      end else if (controls !== reset_controls) begin
        bench::fail($sformatf("core port control outputs %b during a core reset, %b after power-on", controls,
                              reset_controls));
      end
    end
  end

  always @(posedge core_clk) begin : hold_check_core
    bit live;
    live = monitors_on && core_rst_n;
    bench::hold_check(0, "l1p_rsp", live, l1p_rsp_valid, l1p_rsp_ready,
                      {75'h0, l1p_rsp_data, l1p_rsp_id, l1p_rsp_last, l1p_rsp_err});
    bench::hold_check(1, "l1d_rsp", live, l1d_rsp_valid, l1d_rsp_ready,
                      {75'h0, l1d_rsp_data, l1d_rsp_id, l1d_rsp_last, l1d_rsp_err});
    bench::hold_check(2, "snp_req", live, snp_req_valid, snp_req_ready, {111'h0, snp_req_addr, snp_req_inv});
    bench::hold_check(3, "mem_req", live, mem_req_valid, mem_req_ready,
                      {46'h0, mem_req_write, mem_req_addr, mem_req_wdata, mem_req_last});
  end

  always @(posedge dma_clk) begin : hold_check_dma
    bit live;
    live = monitors_on && dma_rst_n;
    bench::hold_check(4, "dma_r", live, dma_rvalid, dma_rready, {73'h0, dma_rid, dma_rdata, dma_rresp, dma_rlast});
    bench::hold_check(5, "dma_b", live, dma_bvalid, dma_bready, {138'h0, dma_bid, dma_bresp});
  end

  always @(posedge cfg_clk) begin : hold_check_cfg
    bit live;
    live = monitors_on && core_rst_n && cfg_rst_n;
    bench::hold_check(6, "cfg_r", live, cfg_rvalid, cfg_rready, {110'h0, cfg_rdata, cfg_rresp});
    bench::hold_check(7, "cfg_b", live, cfg_bvalid, cfg_bready, {142'h0, cfg_bresp});
  end

  // cfg_rst_n and the core reset reach the configuration port on its own
  // edges, so its outputs fall after the second cfg_clk edge of the reset.
  // A simulation has no metastable first stage, so the later case of the
  // interface description does not occur here.
  // The edges are counted from the reset pins, which move on the falling edge
  // of core_clk after the bench's reset. A pin that falls at the time of a
  // clock edge is counted from the next edge, since the first synchronizer
  // stage may take the old level there, and the fall may be recorded before
  // or after the edge's monitor runs.
  realtime core_reset_fall = 0.0;
  realtime core_reset_rise = 0.0;
  realtime cfg_reset_fall  = 0.0;
  realtime cfg_reset_rise  = 0.0;

  always @(negedge core_rst_n_pin) core_reset_fall = $realtime;
  always @(posedge core_rst_n_pin) core_reset_rise = $realtime;
  always @(negedge cfg_rst_n_pin)  cfg_reset_fall  = $realtime;
  always @(posedge cfg_rst_n_pin)  cfg_reset_rise  = $realtime;

  always @(negedge core_rst_n_pin) begin : core_reset_count
    core_reset_falls++;
    core_reset_fall_time = $realtime;
  end

  function automatic bit fell_before_edge(realtime fall, realtime rise);
    return fall >= rise && $realtime > fall;
  endfunction

  always @(posedge cfg_clk) begin : reset_check_cfg
    if (!cfg_rst_n || !core_rst_n) begin
      cfg_release_age = 0;
    end else if (cfg_release_age < 99) begin
      cfg_release_age++;
    end
    cfg_reset_edges      = cfg_rst_n_pin ? 0 : cfg_reset_edges + fell_before_edge(cfg_reset_fall, cfg_reset_rise);
    cfg_core_reset_edges = core_rst_n_pin ? 0 : cfg_core_reset_edges + fell_before_edge(core_reset_fall, core_reset_rise);
    if (monitors_on && cfg_core_reset_edges >= 3 && (cfg_awready || cfg_wready || cfg_arready)) begin
      bench::fail($sformatf("configuration port ready during core reset (aw %0d w %0d ar %0d)", cfg_awready,
                            cfg_wready, cfg_arready));
    end
    if (monitors_on && cfg_release_age <= 2 && cfg_rst_n && core_rst_n && (cfg_awready || cfg_wready || cfg_arready)) begin
      bench::fail("configuration port ready less than two cfg_clk edges after its reset");
    end
    if (monitors_on && cfg_reset_edges >= 3 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      bench::fail($sformatf("configuration port ready or valid during cfg_rst_n (aw %0d w %0d ar %0d b %0d r %0d)",
                            cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
    end
  end

  // dma_rst_n clears the DMA port at once, the core reset on the port's
  // second dma_clk edge
  always @(posedge dma_clk) begin : reset_check_dma
    if (!dma_rst_n || !core_rst_n) begin
      dma_release_age = 0;
    end else if (dma_release_age < 99) begin
      dma_release_age++;
    end
    dma_core_reset_edges = core_rst_n_pin ? 0 : dma_core_reset_edges + fell_before_edge(core_reset_fall, core_reset_rise);
    if (monitors_on && (!dma_rst_n || dma_core_reset_edges >= 3) && (dma_awready || dma_wready || dma_arready)) begin
      bench::fail($sformatf("DMA port ready during %s reset (aw %0d w %0d ar %0d)", dma_rst_n ? "core" : "DMA",
                            dma_awready, dma_wready, dma_arready));
    end
    if (monitors_on && !dma_rst_n && (dma_bvalid || dma_rvalid)) begin
      bench::fail("DMA port valid during dma_rst_n");
    end
    if (monitors_on && dma_release_age <= 2 && dma_rst_n && core_rst_n &&
        (dma_awready || dma_wready || dma_arready)) begin
      bench::fail("DMA port ready less than two dma_clk edges after its reset");
    end
  end

  // A beat is raised on an edge that finds the channel free, and its epoch
  // is taken after the edge, so that the master's handshake on the next edge
  // reads it whichever block runs first there.
  always @(posedge dma_clk) begin : dma_answer_raise
    raise_t edge_raise;
    bit     r_free;
    bit     b_free;
    edge_raise = bench::dma_edge_raise();
    r_free     = !dma_rvalid || dma_rready_pin;
    b_free     = !dma_bvalid || dma_bready_pin;
    #0.1;
    if (dma_rvalid && r_free) begin
      dma_r_raise = edge_raise;
    end
    if (dma_bvalid && b_free) begin
      dma_b_raise = edge_raise;
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin : race_trigger
    if (race_line >= 0 && snp_req_valid && snp_req_ready && bench::line_of(snp_req_addr) == race_line) begin
      if (bench::l1d_read(bench::line_addr(race_line))) begin
        race_line = -1;
      end
    end
    if (evict_race_line >= 0 && snp_req_valid && snp_req_ready &&
        bench::line_of(snp_req_addr) == evict_race_line) begin
      bench::l1d_evict(evict_race_line);
      evict_race_line = -1;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reseed(seed);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) begin
        l1_reads[p][i] = '{1'b0, 32'h0, 0, 0, 0, 1'b0, 0};
      end
    end
    l1_line_data[0] = '0;
    l1_line_data[1] = '0;

    // Reset acts before any output is judged
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    dma_rst_n  = 1'b0;
    bench::cycles(4);
    monitors_on = 1'b1;
    bench::cycles(4);
    #1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    bench::cycles(4);

    case (test_name)
      "workload":     bench::run_workload();
      "hit_latency":  bench::run_hit_latency();
      "stopped_bank": bench::run_stopped_bank();
      "core_reset":   bench::run_core_reset();
      "cfg_reset":    bench::run_cfg_reset();
      "dma_reset":    bench::run_dma_reset();
      "way_change":   bench::run_way_change();
      "dma":          bench::run_dma();
      "write_merge":  bench::run_write_merge();
      "miss_storm":   bench::run_miss_storm();
      "races":        bench::run_races();
      "stalls":       bench::run_stalls();
      "bubbles":      bench::run_bubbles();
      "model_findings": bench::run_model_findings();
      "lookup_cycle":   bench::run_lookup_cycle();
      "write_drop":     bench::run_write_drop();
      "tag_parity":     bench::run_tag_parity();
      "dma_bresp_order":   bench::run_dma_bresp_order();
      "way_change_writes": bench::run_way_change_writes();
      "way_change_dma":    bench::run_way_change_dma();
      "way_change_snoop":  bench::run_way_change_snoop();
      "way_change_edge":   bench::run_way_change_edge();
      "test_mode_resets":  bench::run_test_mode_resets();
      "dma_clk_stop_core_reset": bench::run_dma_clk_stop_core_reset();
      "dma_reset_readies":       bench::run_dma_reset_readies();
      "cfg_reset_answers":       bench::run_cfg_reset_answers();
      default:        bench::fail($sformatf("unknown run %s", test_name));
    endcase
    bench::streams_hook(test_name);
    bench::finish_run();
  end

endmodule
