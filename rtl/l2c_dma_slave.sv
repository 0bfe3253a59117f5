// ============================================================================
// l2c_dma_slave.sv : AXI4 slave of the DMA port
// ============================================================================

module l2c_dma_slave
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         linked,

  // --------------------------------------------------------------------------
  // AXI4 slave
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
  // FIFOs to and from the core domain
  // --------------------------------------------------------------------------
  output logic         read_cmd_valid,
  input  logic         read_cmd_ready,
  output logic [33:0]  read_cmd_data,

  output logic         write_cmd_valid,
  input  logic         write_cmd_ready,
  output logic [33:0]  write_cmd_data,

  output logic         wbeat_valid,
  input  logic         wbeat_ready,
  output logic [71:0]  wbeat_data,

  input  logic         rbeat_valid,
  output logic         rbeat_ready,
  input  logic [64:0]  rbeat_data,

  input  logic         bdone_valid,
  output logic         bdone_ready,
  input  logic         bdone_data
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam logic [1:0] RESP_OKAY  = 2'b00;
  localparam logic [1:0] RESP_SLV   = 2'b10;

  localparam int unsigned READS  = 8;
  localparam int unsigned WRITES = 4;

  // --------------------------------------------------------------------------
  // Static burst checks
  // --------------------------------------------------------------------------
  // Cases that need no core state are answered here and never cross.
  function automatic logic burst_error(
    input logic [31:0] addr,
    input logic [7:0]  len,
    input logic [2:0]  size,
    input logic [1:0]  burst
  );
    logic incr_bad;
    logic wrap_bad;
    logic kind_bad;
    logic outside;
    incr_bad = (len[7:4] != 4'd0) | (({1'b0, addr[6:3]} + {1'b0, len[3:0]}) > 5'd15);
    wrap_bad = (len[7:4] != 4'd0) | ~(len[3:0] == 4'd1 | len[3:0] == 4'd3 | len[3:0] == 4'd7 | len[3:0] == 4'd15) | (addr[2:0] != 3'd0);
    kind_bad = (burst == BURST_INCR) ? incr_bad : (burst == BURST_WRAP) ? wrap_bad : 1'b1;
    outside  = (addr[31:17] != SRAM_BASE[31:17]);
    return (size != 3'd3) | kind_bad | outside;
  endfunction

  logic        ar_error;
  logic        aw_error;

  assign ar_error = burst_error(dma_araddr, dma_arlen, dma_arsize, dma_arburst);
  assign aw_error = burst_error(dma_awaddr, dma_awlen, dma_awsize, dma_awburst);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // A core reset sets flush. Every burst already accepted is then answered
  // here with SLVERR, and nothing is accepted until all have completed.
  logic        flush_q;
  logic        core_live_q;
  logic [3:0]  reads_open_q;
  logic [2:0]  writes_open_q;
  logic        open;
  logic        ar_take;
  logic        aw_take;

  assign open = linked & ~flush_q;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      flush_q <= 1'b1;
    else if (reads_open_q == 4'd0 && writes_open_q == 3'd0)
      flush_q <= 1'b0;

  // W beats of a burst accepted before a core reset are taken only once the
  // core side is out of reset again, one edge after its synchronizer.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      core_live_q <= 1'b0;
    else
      core_live_q <= 1'b1;

  // --------------------------------------------------------------------------
  // Address hold registers and command push
  // --------------------------------------------------------------------------
  // Reads and writes cross in FIFOs of their own, so that a write whose beats
  // are still to come holds back no read.
  logic        ar_hold_q;
  logic [33:0] ar_cmd_q;
  logic        aw_hold_q;
  logic [33:0] aw_cmd_q;
  logic        ar_push;
  logic        aw_push;

  assign read_cmd_valid  = ar_hold_q & ~flush_q;
  assign read_cmd_data   = ar_cmd_q;
  assign write_cmd_valid = aw_hold_q & ~flush_q;
  assign write_cmd_data  = aw_cmd_q;
  assign ar_push         = read_cmd_valid & read_cmd_ready;
  assign aw_push         = write_cmd_valid & write_cmd_ready;

  assign dma_arready = open & (reads_open_q != 4'(READS)) & (~ar_hold_q | ar_push);
  assign dma_awready = open & (writes_open_q != 3'(WRITES)) & (~aw_hold_q | aw_push);
  assign ar_take     = dma_arvalid & dma_arready;
  assign aw_take     = dma_awvalid & dma_awready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ar_hold_q <= 1'b0;
      ar_cmd_q  <= '0;
      aw_hold_q <= 1'b0;
      aw_cmd_q  <= '0;
    end else begin
      if (flush_q)
        ar_hold_q <= 1'b0;
      else if (ar_take)
        ar_hold_q <= ~ar_error;
      else if (ar_push)
        ar_hold_q <= 1'b0;

      if (ar_take)
        ar_cmd_q <= {dma_araddr[31:3], dma_arlen[3:0], dma_arburst == BURST_WRAP};

      if (flush_q)
        aw_hold_q <= 1'b0;
      else if (aw_take)
        aw_hold_q <= ~aw_error;
      else if (aw_push)
        aw_hold_q <= 1'b0;

      if (aw_take)
        aw_cmd_q <= {dma_awaddr[31:3], dma_awlen[3:0], dma_awburst == BURST_WRAP};
    end

  // --------------------------------------------------------------------------
  // Read records and R channel
  // --------------------------------------------------------------------------
  logic [3:0]  read_id_q    [READS];
  logic [7:0]  read_len_q   [READS];
  logic        read_error_q [READS];
  logic [3:0]  read_wr_q;
  logic [3:0]  read_rd_q;
  logic [7:0]  read_beat_q;
  logic        read_head;
  logic        read_self;
  logic        read_avail;
  logic        read_load;
  logic        read_head_last;
  logic        read_done;

  assign read_head      = (read_wr_q != read_rd_q);
  assign read_self      = read_error_q[read_rd_q[2:0]] | flush_q;
  assign read_avail     = read_head & (read_self | rbeat_valid);
  assign read_load      = read_avail & (~dma_rvalid | dma_rready);
  assign read_head_last = (read_beat_q == read_len_q[read_rd_q[2:0]]);
  assign rbeat_ready    = read_load & ~read_self;
  assign read_done      = dma_rvalid & dma_rready & dma_rlast;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_wr_q    <= '0;
      read_rd_q    <= '0;
      read_beat_q  <= '0;
      reads_open_q <= '0;
      dma_rvalid   <= 1'b0;
      dma_rid      <= '0;
      dma_rdata    <= '0;
      dma_rresp    <= RESP_OKAY;
      dma_rlast    <= 1'b0;
    end else begin
      if (ar_take)
        read_wr_q <= read_wr_q + 1'b1;

      if (ar_take && !read_done)
        reads_open_q <= reads_open_q + 1'b1;
      else if (read_done && !ar_take)
        reads_open_q <= reads_open_q - 1'b1;

      if (read_load) begin
        dma_rvalid <= 1'b1;
        dma_rid    <= read_id_q[read_rd_q[2:0]];
        dma_rdata  <= read_self ? 64'd0 : rbeat_data[63:0];
        dma_rresp  <= (read_self | rbeat_data[64]) ? RESP_SLV : RESP_OKAY;
        dma_rlast  <= read_head_last;
        if (read_head_last) begin
          read_rd_q   <= read_rd_q + 1'b1;
          read_beat_q <= '0;
        end else begin
          read_beat_q <= read_beat_q + 1'b1;
        end
      end else if (dma_rready) begin
        dma_rvalid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (ar_take) begin
      read_id_q[read_wr_q[2:0]]    <= dma_arid;
      read_len_q[read_wr_q[2:0]]   <= dma_arlen;
      read_error_q[read_wr_q[2:0]] <= ar_error;
    end

  // --------------------------------------------------------------------------
  // Write records, W channel and B channel
  // --------------------------------------------------------------------------
  // A write record lives from its AW handshake to its B handshake. Its data
  // ends on wlast, which the master must place on beat awlen.
  logic [3:0]  write_id_q    [WRITES];
  logic        write_error_q [WRITES];
  logic [2:0]  write_wr_q;
  logic [2:0]  write_data_q;
  logic [2:0]  write_resp_q;
  logic        wdata_open;
  logic        wdata_drop;
  logic        resp_head;
  logic        resp_self;
  logic        resp_load;
  logic        write_done;

  assign wdata_open  = (write_data_q != write_wr_q);
  assign wdata_drop  = write_error_q[write_data_q[1:0]] | flush_q;
  assign dma_wready  = wdata_open & core_live_q & (wdata_drop | wbeat_ready);
  assign wbeat_valid = dma_wvalid & wdata_open & ~wdata_drop;
  assign wbeat_data  = {dma_wstrb, dma_wdata};

  assign resp_head   = (write_resp_q != write_data_q);
  assign resp_self   = write_error_q[write_resp_q[1:0]] | flush_q;
  assign resp_load   = resp_head & (resp_self | bdone_valid) & (~dma_bvalid | dma_bready);
  assign bdone_ready = resp_load & ~resp_self;
  assign write_done  = dma_bvalid & dma_bready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_wr_q    <= '0;
      write_data_q  <= '0;
      write_resp_q  <= '0;
      writes_open_q <= '0;
      dma_bvalid    <= 1'b0;
      dma_bid       <= '0;
      dma_bresp     <= RESP_OKAY;
    end else begin
      if (aw_take)
        write_wr_q <= write_wr_q + 1'b1;

      if (aw_take && !write_done)
        writes_open_q <= writes_open_q + 1'b1;
      else if (write_done && !aw_take)
        writes_open_q <= writes_open_q - 1'b1;

      if (dma_wvalid && dma_wready && dma_wlast)
        write_data_q <= write_data_q + 1'b1;

      if (resp_load) begin
        dma_bvalid   <= 1'b1;
        dma_bid      <= write_id_q[write_resp_q[1:0]];
        dma_bresp    <= (resp_self | bdone_data) ? RESP_SLV : RESP_OKAY;
        write_resp_q <= write_resp_q + 1'b1;
      end else if (dma_bready) begin
        dma_bvalid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (aw_take) begin
      write_id_q[write_wr_q[1:0]]    <= dma_awid;
      write_error_q[write_wr_q[1:0]] <= aw_error;
    end

endmodule
