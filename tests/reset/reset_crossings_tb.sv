// ============================================================================
// reset_crossings_tb.sv : reset assertions off the clock edge, gate level
// ============================================================================

`timescale 1ns / 1ps

module reset_crossings_tb;

  localparam real CORE_HALF = 2.857;
  localparam real DMA_HALF  = 5.0;
  localparam real CFG_CYCLE = 4.0 * CORE_HALF;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_WAY_MODE  = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_CACHE_OP  = 12'h00C;
  localparam logic [11:0] ADDR_RATE_CTRL = 12'h014;
  localparam logic [31:0] ID_VALUE       = 32'h4C32_0100;

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLV  = 2'b10;

  // Quarter 3 of the SRAM window, served by way 3
  localparam logic [31:0] QUARTER3 = 32'h1001_8000;
  localparam int          LINES    = 12;
  localparam int          TRIAL_WRITES = 6;

  // --------------------------------------------------------------------------
  // Spread of the clears and captures
  // --------------------------------------------------------------------------
  // Each flop of the netlist draws its reset pin delay from 0 to
  // clear_window, and its capture delay from 0 to capture_window, whenever
  // spread_seed changes. The clear window is 44% of a core period, and the
  // capture window stands for the spread of path delay and setup time
  // between the flops that take one signal.
  real         clear_window   = 2.5;
  real         capture_window = 1.0;
  int unsigned spread_seed    = 0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         dma_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         dma_rst_n = 1'bx;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic         l1p_req_valid = 1'b0;
  logic         l1p_req_ready;
  logic [31:0]  l1p_req_addr = '0;
  logic [3:0]   l1p_req_id = '0;
  logic         l1p_rsp_valid;
  logic         l1p_rsp_ready = 1'b1;
  logic [63:0]  l1p_rsp_data;
  logic [3:0]   l1p_rsp_id;
  logic         l1p_rsp_last;
  logic         l1p_rsp_err;

  logic         l1d_req_valid = 1'b0;
  logic         l1d_req_ready;
  logic         l1d_req_write = 1'b0;
  logic [31:0]  l1d_req_addr = '0;
  logic [3:0]   l1d_req_id = '0;
  logic [63:0]  l1d_req_wdata = '0;
  logic [7:0]   l1d_req_wstrb = '0;
  logic         l1d_rsp_valid;
  logic         l1d_rsp_ready = 1'b1;
  logic [63:0]  l1d_rsp_data;
  logic [3:0]   l1d_rsp_id;
  logic         l1d_rsp_last;
  logic         l1d_rsp_err;

  logic         snp_req_valid;
  logic         snp_req_ready = 1'b1;
  logic [31:0]  snp_req_addr;
  logic         snp_req_inv;
  logic         snp_rsp_valid = 1'b0;
  logic         snp_rsp_ready;
  logic         snp_rsp_dirty = 1'b0;
  logic         snp_rsp_held = 1'b0;
  logic [63:0]  snp_rsp_data = '0;
  logic         snp_rsp_last = 1'b1;

  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic         mem_req_write;
  logic [31:0]  mem_req_addr;
  logic [63:0]  mem_req_wdata;
  logic         mem_req_last;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [63:0]  mem_rsp_data = '0;
  logic         mem_rsp_last = 1'b0;

  logic [3:0]   dma_awid = '0;
  logic [31:0]  dma_awaddr = '0;
  logic [7:0]   dma_awlen = '0;
  logic [2:0]   dma_awsize = 3'd3;
  logic [1:0]   dma_awburst = 2'b01;
  logic         dma_awvalid = 1'b0;
  logic         dma_awready;
  logic [63:0]  dma_wdata = '0;
  logic [7:0]   dma_wstrb = '0;
  logic         dma_wlast = 1'b0;
  logic         dma_wvalid = 1'b0;
  logic         dma_wready;
  logic [3:0]   dma_bid;
  logic [1:0]   dma_bresp;
  logic         dma_bvalid;
  logic         dma_bready = 1'b1;
  logic [3:0]   dma_arid = '0;
  logic [31:0]  dma_araddr = '0;
  logic [7:0]   dma_arlen = '0;
  logic [2:0]   dma_arsize = 3'd3;
  logic [1:0]   dma_arburst = 2'b01;
  logic         dma_arvalid = 1'b0;
  logic         dma_arready;
  logic [3:0]   dma_rid;
  logic [63:0]  dma_rdata;
  logic [1:0]   dma_rresp;
  logic         dma_rlast;
  logic         dma_rvalid;
  logic         dma_rready = 1'b1;

  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;

  issoire_l2c dut (.*);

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
  // Run state and reporting
  // --------------------------------------------------------------------------
  string       test_case = "a";
  int          trials = 0;
  int          base_seed = 1;
  int          trial = -1;
  realtime     reset_time = 0.0;
  int          faults = 0;
  int          trial_faults = 0;

  task automatic fault(input string what);
    faults++;
    trial_faults++;
    if (trial_faults <= 3) begin
      $display("CROSSING FAULT case=%s trial=%0d reset=%.3fns seed=0x%08h %s",
               test_case, trial, reset_time, spread_seed, what);
      $fflush();
    end
  endtask

  function automatic int unsigned mix(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Offsets spread evenly over a range, whatever the number of trials
  function automatic real sweep(input int index, input real range);
    real position;
    position = (index + 1) * 0.6180339887;
    return (position - $floor(position)) * range;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  bit watch_outputs = 1'b0;
  bit unknown_seen  = 1'b0;

  always @(negedge core_clk)
    if (watch_outputs && !unknown_seen) begin
      string names;
      names = "";
      if ($isunknown(dma_arready)) names = {names, " dma_arready"};
      if ($isunknown(dma_awready)) names = {names, " dma_awready"};
      if ($isunknown(dma_wready))  names = {names, " dma_wready"};
      if ($isunknown(dma_rvalid))  names = {names, " dma_rvalid"};
      if ($isunknown(dma_bvalid))  names = {names, " dma_bvalid"};
      if ($isunknown(cfg_arready)) names = {names, " cfg_arready"};
      if ($isunknown(cfg_awready)) names = {names, " cfg_awready"};
      if ($isunknown(cfg_wready))  names = {names, " cfg_wready"};
      if ($isunknown(cfg_rvalid))  names = {names, " cfg_rvalid"};
      if ($isunknown(cfg_bvalid))  names = {names, " cfg_bvalid"};
      if ($isunknown(snp_req_valid)) names = {names, " snp_req_valid"};
      if ($isunknown(mem_req_valid)) names = {names, " mem_req_valid"};
      if ($isunknown(l1p_req_ready)) names = {names, " l1p_req_ready"};
      if ($isunknown(l1d_req_ready)) names = {names, " l1d_req_ready"};
      if ($isunknown(l1p_rsp_valid)) names = {names, " l1p_rsp_valid"};
      if ($isunknown(l1d_rsp_valid)) names = {names, " l1d_rsp_valid"};
      if (dma_rvalid === 1'b1 && $isunknown({dma_rresp, dma_rlast})) names = {names, " dma_rresp/rlast"};
      if (dma_bvalid === 1'b1 && $isunknown(dma_bresp)) names = {names, " dma_bresp"};
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) names = {names, " cfg_rresp"};
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) names = {names, " cfg_bresp"};
      if (names != "") begin
        unknown_seen = 1'b1;
        fault($sformatf("control outputs unknown at %.3f ns:%s", $realtime, names));
      end
    end

  // --------------------------------------------------------------------------
  // L1 data cache snoops and next level
  // --------------------------------------------------------------------------
  // Every snoop is answered clean with one beat. The L1 side and the next
  // level are reset with the core.
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      snp_rsp_valid <= 1'b0;
    else if (snp_req_valid && snp_req_ready)
      snp_rsp_valid <= 1'b1;
    else if (snp_rsp_ready)
      snp_rsp_valid <= 1'b0;

  int mem_reads = 0;
  int mem_beat = 0;
  int mem_reads_next;
  int mem_beat_next;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      mem_reads     <= 0;
      mem_beat      <= 0;
      mem_rsp_valid <= 1'b0;
      mem_rsp_last  <= 1'b0;
    end else begin
      mem_reads_next = mem_reads;
      mem_beat_next  = mem_beat;
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b0)
        mem_reads_next++;
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        if (mem_beat_next == 15) begin
          mem_reads_next--;
          mem_beat_next = 0;
        end else begin
          mem_beat_next++;
        end
      end
      mem_reads     <= mem_reads_next;
      mem_beat      <= mem_beat_next;
      mem_rsp_valid <= mem_reads_next > 0;
      mem_rsp_last  <= mem_beat_next == 15;
    end

  // --------------------------------------------------------------------------
  // Configuration master, one transfer at a time
  // --------------------------------------------------------------------------
  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit answered);
    bit aw_done;
    bit w_done;
    int wait_cycles;
    @(posedge cfg_clk);
    cfg_awaddr  <= addr;
    cfg_awvalid <= 1'b1;
    cfg_wdata   <= data;
    cfg_wstrb   <= 4'hF;
    cfg_wvalid  <= 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    answered = 1'b0;
    resp = 2'bxx;
    wait_cycles = 0;
    while (!(aw_done && w_done) && wait_cycles < 400) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        aw_done = 1'b1;
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        w_done = 1'b1;
        cfg_wvalid <= 1'b0;
      end
    end
    while (wait_cycles < 400) begin
      if (cfg_bvalid === 1'b1) begin
        answered = 1'b1;
        resp = cfg_bresp;
        break;
      end
      @(posedge cfg_clk);
      wait_cycles++;
    end
    cfg_awvalid <= 1'b0;
    cfg_wvalid  <= 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit answered);
    int wait_cycles;
    @(posedge cfg_clk);
    cfg_araddr  <= addr;
    cfg_arvalid <= 1'b1;
    answered = 1'b0;
    data = 'x;
    resp = 2'bxx;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (!(cfg_arready === 1'b1) && wait_cycles < 400);
    cfg_arvalid <= 1'b0;
    while (wait_cycles < 400) begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (cfg_rvalid === 1'b1) begin
        answered = 1'b1;
        data = cfg_rdata;
        resp = cfg_rresp;
        break;
      end
    end
  endtask

  // Register read for a check: an unanswered or unknown read is a fault
  task automatic read_register(input logic [11:0] addr, input string name, output logic [31:0] data,
                               output bit good);
    logic [1:0] resp;
    bit         answered;
    cfg_read(addr, data, resp, answered);
    good = 1'b0;
    if (!answered)
      fault($sformatf("read of %s not answered", name));
    else if ($isunknown(data) || $isunknown(resp))
      fault($sformatf("%s reads unknown (%h, resp %b)", name, data, resp));
    else if (resp != RESP_OKAY)
      fault($sformatf("read of %s answered %b", name, resp));
    else
      good = 1'b1;
  endtask

  // Waits until no way change and no cache operation is in progress
  task automatic wait_idle(input bit report, output bit good);
    logic [31:0] status;
    good = 1'b0;
    for (int poll = 0; poll < 60; poll++) begin
      read_register(ADDR_STATUS, "STATUS", status, good);
      if (!good)
        return;
      if (status[8:4] == 5'd0)
        return;
      good = 1'b0;
      core_cycles(40);
    end
    if (report)
      fault("way change or cache operation still busy after 60 polls");
  endtask

  task automatic set_way_mode(input logic [3:0] mode, output bit good);
    logic [1:0]  resp;
    logic [31:0] value;
    bit          answered;
    wait_idle(1'b1, good);
    if (!good)
      return;
    cfg_write(ADDR_WAY_MODE, {28'd0, mode}, resp, answered);
    if (!answered || resp !== RESP_OKAY) begin
      fault($sformatf("WAY_MODE write 0x%h answered %b", mode, resp));
      good = 1'b0;
      return;
    end
    wait_idle(1'b1, good);
    if (!good)
      return;
    read_register(ADDR_WAY_MODE, "WAY_MODE", value, good);
    if (good && value != {28'd0, mode}) begin
      fault($sformatf("WAY_MODE reads 0x%h after a plain write of 0x%h", value, mode));
      good = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // DMA master
  // --------------------------------------------------------------------------
  // Bursts are listed in arrays by number, presented in order, each valid
  // held until its handshake, and answered in order. The master sees a
  // handshake where valid and ready are both 1 at a dma_clk edge.
  localparam int BURSTS = 2048;

  bit          dma_on = 1'b0;
  bit          stream_reads = 1'b0;
  bit          stream_writes = 1'b0;

  int          rd_count = 0;
  int          rd_next = 0;
  int          rd_taken = 0;
  int          rd_done = 0;
  int          rd_beat = 0;
  logic [3:0]  rd_id [BURSTS];
  logic [31:0] rd_addr [BURSTS];
  int          rd_len [BURSTS];
  realtime     rd_time [BURSTS];
  bit          rd_okay [BURSTS];
  bit          rd_slverr [BURSTS];
  logic [7:0]  read_byte [LINES * 128];

  int          wr_count = 0;
  int          wr_next = 0;
  int          wr_taken = 0;
  int          wr_data = 0;
  int          wr_beat = 0;
  int          wr_done = 0;
  logic [3:0]  wr_id [BURSTS];
  logic [31:0] wr_addr [BURSTS];
  int          wr_len [BURSTS];
  realtime     wr_time [BURSTS];
  bit          wr_last_taken [BURSTS];
  logic [1:0]  wr_resp [BURSTS];
  logic [63:0] wr_wdata [BURSTS][16];
  logic [7:0]  wr_wstrb [BURSTS][16];

  task automatic dma_clear();
    rd_count = 0; rd_next = 0; rd_taken = 0; rd_done = 0; rd_beat = 0;
    wr_count = 0; wr_next = 0; wr_taken = 0; wr_data = 0; wr_beat = 0; wr_done = 0;
    for (int i = 0; i < LINES * 128; i++) read_byte[i] = 8'hxx;
  endtask

  task automatic queue_read(input logic [31:0] addr, input int len);
    rd_id[rd_count]     = rd_count[3:0];
    rd_addr[rd_count]   = addr;
    rd_len[rd_count]    = len;
    rd_okay[rd_count]   = 1'b1;
    rd_slverr[rd_count] = 1'b1;
    rd_count++;
  endtask

  task automatic queue_write(input logic [31:0] addr, input int len, input int unsigned salt, input bit sparse);
    int unsigned value;
    wr_id[wr_count]   = wr_count[3:0];
    wr_addr[wr_count] = addr;
    wr_len[wr_count]  = len;
    wr_last_taken[wr_count] = 1'b0;
    wr_resp[wr_count] = 2'bxx;
    for (int beat = 0; beat < len; beat++) begin
      for (int b = 0; b < 8; b++) begin
        value = mix(salt ^ mix(addr + beat * 8 + b));
        wr_wdata[wr_count][beat][8*b +: 8] = value[7:0];
      end
      value = mix(salt ^ mix(addr + beat * 8 + 32'h55));
      wr_wstrb[wr_count][beat] = sparse ? value[15:8] : 8'hFF;
    end
    wr_count++;
  endtask

  // AR channel
  always @(posedge dma_clk) begin
    if (dma_arvalid && dma_arready === 1'b1) begin
      rd_time[rd_taken] = $realtime;
      rd_taken++;
      dma_arvalid <= 1'b0;
    end
    if (dma_on && stream_reads && rd_next == rd_count && rd_count < BURSTS)
      queue_read(QUARTER3 + ((rd_count % LINES) * 128), 3);
    if (dma_on && rd_next < rd_count && rd_next == rd_taken) begin
      dma_arid    <= rd_id[rd_next];
      dma_araddr  <= rd_addr[rd_next];
      dma_arlen   <= 8'(rd_len[rd_next] - 1);
      dma_arvalid <= 1'b1;
      rd_next++;
    end
  end

  // R channel
  always @(posedge dma_clk)
    if (dma_on && dma_rvalid === 1'b1) begin
      if (rd_done >= rd_taken) begin
        fault($sformatf("DMA R beat (id %0d) with no read burst accepted, a burst the master did not make",
                        dma_rid));
      end else begin
        if (dma_rid !== rd_id[rd_done])
          fault($sformatf("DMA R beat of id %0d where read %0d (id %0d, accepted at %.3f ns) was due",
                          dma_rid, rd_done, rd_id[rd_done], rd_time[rd_done]));
        if (dma_rresp !== RESP_OKAY) rd_okay[rd_done] = 1'b0;
        if (dma_rresp !== RESP_SLV)  rd_slverr[rd_done] = 1'b0;
        for (int b = 0; b < 8; b++)
          read_byte[rd_addr[rd_done] - QUARTER3 + rd_beat * 8 + b] = dma_rdata[8*b +: 8];
        if (dma_rlast !== (rd_beat == rd_len[rd_done] - 1))
          fault($sformatf("DMA read %0d (id %0d): rlast %b on beat %0d of %0d",
                          rd_done, rd_id[rd_done], dma_rlast, rd_beat + 1, rd_len[rd_done]));
        if (rd_beat == rd_len[rd_done] - 1 || dma_rlast === 1'b1) begin
          rd_done++;
          rd_beat = 0;
        end else begin
          rd_beat++;
        end
      end
    end

  // AW channel
  always @(posedge dma_clk) begin
    if (dma_awvalid && dma_awready === 1'b1) begin
      wr_time[wr_taken] = $realtime;
      wr_taken++;
      dma_awvalid <= 1'b0;
    end
    if (dma_on && stream_writes && wr_next == wr_count && wr_count < BURSTS)
      queue_write(QUARTER3 + ((wr_count % LINES) * 128) + 64, 2, wr_count, 1'b0);
    if (dma_on && wr_next < wr_count && wr_next == wr_taken) begin
      dma_awid    <= wr_id[wr_next];
      dma_awaddr  <= wr_addr[wr_next];
      dma_awlen   <= 8'(wr_len[wr_next] - 1);
      dma_awvalid <= 1'b1;
      wr_next++;
    end
  end

  // W channel: the beats of a burst follow its AW presentation
  always @(posedge dma_clk) begin
    if (dma_wvalid && dma_wready === 1'b1) begin
      dma_wvalid <= 1'b0;
      if (wr_beat == wr_len[wr_data] - 1) begin
        wr_last_taken[wr_data] = 1'b1;
        wr_data++;
        wr_beat = 0;
      end else begin
        wr_beat++;
      end
    end
    if (dma_on && wr_data < wr_next && (!dma_wvalid || dma_wready === 1'b1)) begin
      dma_wdata  <= wr_wdata[wr_data][wr_beat];
      dma_wstrb  <= wr_wstrb[wr_data][wr_beat];
      dma_wlast  <= (wr_beat == wr_len[wr_data] - 1);
      dma_wvalid <= 1'b1;
    end
  end

  // B channel
  always @(posedge dma_clk)
    if (dma_on && dma_bvalid === 1'b1) begin
      if (wr_done >= wr_taken) begin
        fault($sformatf("DMA B (id %0d) with no write burst accepted, a burst the master did not make", dma_bid));
      end else begin
        if (!wr_last_taken[wr_done])
          fault($sformatf("DMA B of write %0d (id %0d) before its last W beat was taken", wr_done, wr_id[wr_done]));
        if (dma_bid !== wr_id[wr_done])
          fault($sformatf("DMA B of id %0d where write %0d (id %0d, accepted at %.3f ns) was due",
                          dma_bid, wr_done, wr_id[wr_done], wr_time[wr_done]));
        wr_resp[wr_done] = dma_bresp;
        wr_done++;
      end
    end

  // The master is in the DMA domain: a DMA reset drops whatever it offers
  task automatic dma_master_reset();
    dma_on      = 1'b0;
    dma_arvalid = 1'b0;
    dma_awvalid = 1'b0;
    dma_wvalid  = 1'b0;
  endtask

  task automatic dma_wait_done(input int cycles, output bit done);
    done = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      @(posedge dma_clk);
      if (rd_done == rd_count && wr_done == wr_count && !dma_arvalid && !dma_awvalid && !dma_wvalid) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Streaming configuration master for case b
  // --------------------------------------------------------------------------
  // Reads of ID and writes to ID (read-only, ignored with OKAY), each valid
  // raised again on the edge after its handshake.
  bit          cfg_stream = 1'b0;
  bit          cfg_offer = 1'b0;
  int          cr_taken = 0;
  int          cr_done = 0;
  int          cw_aw = 0;
  int          cw_w = 0;
  int          cw_whole = 0;
  int          cw_done = 0;
  realtime     cr_time [BURSTS];
  realtime     cw_time [BURSTS];
  bit          cr_slverr [BURSTS];
  bit          cw_slverr [BURSTS];

  task automatic cfg_clear();
    cr_taken = 0; cr_done = 0; cw_aw = 0; cw_w = 0; cw_whole = 0; cw_done = 0;
  endtask

  always @(posedge cfg_clk)
    if (cfg_stream) begin
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        cr_time[cr_taken] = $realtime;
        cr_taken++;
        cfg_arvalid <= 1'b0;
      end
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        cw_aw++;
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        cw_w++;
        cfg_wvalid <= 1'b0;
      end
      while (cw_whole < cw_aw && cw_whole < cw_w) begin
        cw_time[cw_whole] = $realtime;
        cw_whole++;
      end

      if (cfg_rvalid === 1'b1) begin
        if (cr_done >= cr_taken) begin
          fault("configuration R with no read accepted, a transfer the master did not make");
        end else begin
          cr_slverr[cr_done] = (cfg_rresp === RESP_SLV);
          if (cfg_rresp === RESP_OKAY && cfg_rdata !== ID_VALUE)
            fault($sformatf("configuration read %0d of ID returned %h", cr_done, cfg_rdata));
          else if (cfg_rresp !== RESP_OKAY && cfg_rresp !== RESP_SLV)
            fault($sformatf("configuration read %0d answered %b", cr_done, cfg_rresp));
          cr_done++;
        end
      end
      if (cfg_bvalid === 1'b1) begin
        if (cw_done >= cw_whole) begin
          fault("configuration B with no write taken whole, a transfer the master did not make");
        end else begin
          cw_slverr[cw_done] = (cfg_bresp === RESP_SLV);
          if (cfg_bresp !== RESP_OKAY && cfg_bresp !== RESP_SLV)
            fault($sformatf("configuration write %0d answered %b", cw_done, cfg_bresp));
          cw_done++;
        end
      end

      // The next transfer is offered on the edge after a handshake, so each
      // valid stays high while the streams run
      if (cfg_offer && !(cfg_arvalid && !(cfg_arready === 1'b1))) begin
        cfg_araddr  <= ADDR_ID;
        cfg_arvalid <= 1'b1;
      end
      if (cfg_offer && cw_aw == cw_w && !(cfg_awvalid && !(cfg_awready === 1'b1))
          && !(cfg_wvalid && !(cfg_wready === 1'b1))) begin
        cfg_awaddr  <= ADDR_ID;
        cfg_awvalid <= 1'b1;
        cfg_wdata   <= 32'hFFFF_FFFF;
        cfg_wstrb   <= 4'hF;
        cfg_wvalid  <= 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Power-on
  // --------------------------------------------------------------------------
  task automatic power_on(output bit good);
    #(CORE_HALF / 2);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    dma_rst_n  = 1'b0;
    core_cycles(20);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    dma_rst_n  = 1'b1;
    // Tag initialization of every bank
    core_cycles(400);
    watch_outputs = 1'b1;
    set_way_mode(4'h8, good);
  endtask

  // --------------------------------------------------------------------------
  // Case a: cfg_rst_n during a register write
  // --------------------------------------------------------------------------
  // Every way is in SRAM mode, and WAY_MODE writes repeat that mode, so that
  // a write done whole or lost whole changes nothing and needs no way
  // change, while any data bit cleared ahead of the request shows. CACHE_OP
  // (clean of way 3, in SRAM mode) and RATE_CTRL writes must leave WAY_MODE
  // alone. The reset falls at a swept offset in the first half of the
  // cfg_clk cycle after the edge that takes the write, the half cycle in
  // which the request is presented to the core side.
  localparam logic [3:0] CASE_A_MODE = 4'hF;

  task automatic case_a(input int index);
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    string       name;
    bit          aw_done;
    bit          w_done;
    bit          good;
    realtime     taken;

    case (index % 8)
      6:       begin addr = ADDR_CACHE_OP;  data = 32'h81; name = "CACHE_OP";  end
      7:       begin addr = ADDR_RATE_CTRL; data = 32'h01; name = "RATE_CTRL"; end
      default: begin addr = ADDR_WAY_MODE;  data = {28'd0, CASE_A_MODE}; name = "WAY_MODE"; end
    endcase

    @(posedge cfg_clk);
    cfg_awaddr  <= addr;
    cfg_awvalid <= 1'b1;
    cfg_wdata   <= data;
    cfg_wstrb   <= 4'hF;
    cfg_wvalid  <= 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    for (int c = 0; c < 40 && !(aw_done && w_done); c++) begin
      @(posedge cfg_clk);
      if (cfg_awvalid && cfg_awready === 1'b1) begin aw_done = 1'b1; cfg_awvalid <= 1'b0; end
      if (cfg_wvalid && cfg_wready === 1'b1)   begin w_done = 1'b1;  cfg_wvalid  <= 1'b0; end
    end
    if (!(aw_done && w_done)) begin
      fault($sformatf("%s write 0x%02h not taken", name, data));
      return;
    end
    taken = $realtime;

    // The master is reset with the port and drops its channels
    #(CFG_CYCLE + sweep(index, CFG_CYCLE / 2.0) + 0.001);
    reset_time  = $realtime;
    cfg_rst_n   = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(CORE_HALF / 2);
    cfg_rst_n = 1'b1;
    repeat (6) @(posedge cfg_clk);

    wait_idle(1'b0, good);
    if (!good) begin
      read_register(ADDR_WAY_MODE, "WAY_MODE", value, good);
      read_register(ADDR_STATUS, "STATUS", status, good);
      fault($sformatf("%s write 0x%02h cut by the reset %.3f ns after its handshake: still busy %.0f ns later, WAY_MODE reads 0x%02h, STATUS 0x%03h (WAY_MODE was 0x%02h)",
                      name, data[7:0], reset_time - taken, $realtime - reset_time, value[7:0], status[11:0], CASE_A_MODE));
      return;
    end
    read_register(ADDR_WAY_MODE, "WAY_MODE", value, good);
    if (!good)
      return;
    read_register(ADDR_STATUS, "STATUS", status, good);
    if (!good)
      return;
    if (value != {28'd0, CASE_A_MODE})
      fault($sformatf("%s write 0x%02h cut by the reset %.3f ns after its handshake: WAY_MODE reads 0x%02h, %s 0x%02h",
                      name, data[7:0], reset_time - taken, value[7:0],
                      addr == ADDR_WAY_MODE ? "neither the old nor the written" : "a write executed at another address, WAY_MODE was",
                      CASE_A_MODE));
    if (status[3:0] != value[3:0])
      fault($sformatf("STATUS reads ways 0x%h in SRAM mode with WAY_MODE 0x%02h", status[3:0], value));
    if (value != {28'd0, CASE_A_MODE})
      set_way_mode(CASE_A_MODE, good);
  endtask

  // --------------------------------------------------------------------------
  // Case b: core_rst_n under held valids
  // --------------------------------------------------------------------------
  // Both masters keep every address and write channel valid across the
  // reset and after it. Every transfer the master saw taken must be answered
  // once, in order, and those taken once the reset was asserted with SLVERR.
  // Each channel must take transfers again after the release.
  task automatic case_b(input int index);
    realtime released;
    bit      good;
    bit      done;
    int      rd_after;
    int      wr_after;
    int      cr_after;
    int      cw_after;

    dma_clear();
    cfg_clear();
    dma_on = 1'b1;
    stream_reads = 1'b1;
    stream_writes = 1'b1;
    cfg_stream = 1'b1;
    cfg_offer = 1'b1;
    repeat (40) @(posedge dma_clk);

    #(sweep(index, 2.0 * DMA_HALF) + 0.001);
    reset_time = $realtime;
    core_rst_n = 1'b0;
    core_cycles(40);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    released = $realtime;
    rd_after = rd_taken;
    wr_after = wr_taken;
    cr_after = cr_taken;
    cw_after = cw_whole;

    // Traffic after the release, then the streams stop and drain
    core_cycles(300);
    stream_reads  = 1'b0;
    stream_writes = 1'b0;
    cfg_offer     = 1'b0;
    for (int c = 0; c < 200; c++) begin
      @(posedge cfg_clk);
      if (!cfg_arvalid && !cfg_awvalid && !cfg_wvalid && cr_done == cr_taken && cw_done == cw_whole)
        break;
    end
    dma_wait_done(400, done);

    // Findings
    if (rd_after == rd_taken || (dma_arvalid && !done))
      fault($sformatf("DMA port refused every read burst for %.0f ns after the core reset release", $realtime - released));
    if (wr_after == wr_taken || (dma_awvalid && !done))
      fault($sformatf("DMA port refused every write burst for %.0f ns after the core reset release", $realtime - released));
    if (rd_done < rd_taken)
      fault($sformatf("DMA read %0d (id %0d), accepted at %.3f ns, never answered (%0d of %0d answered)",
                      rd_done, rd_id[rd_done], rd_time[rd_done], rd_done, rd_taken));
    if (wr_done < wr_taken)
      fault($sformatf("DMA write %0d (id %0d), accepted at %.3f ns, never answered (%0d of %0d answered)",
                      wr_done, wr_id[wr_done], wr_time[wr_done], wr_done, wr_taken));
    if (wr_data < wr_taken && wr_done < wr_taken)
      fault($sformatf("DMA write %0d: W beats refused after the core reset release", wr_data));
    for (int k = 0; k < rd_done; k++)
      if (rd_time[k] >= reset_time && rd_time[k] < released && !rd_slverr[k])
        fault($sformatf("DMA read %0d accepted at %.3f ns, in the core reset, answered without SLVERR", k, rd_time[k]));
    for (int k = 0; k < wr_done; k++)
      if (wr_time[k] >= reset_time && wr_time[k] < released && wr_resp[k] !== RESP_SLV)
        fault($sformatf("DMA write %0d accepted at %.3f ns, in the core reset, answered %b", k, wr_time[k], wr_resp[k]));

    if (cr_after == cr_taken)
      fault("configuration port refused every read after the core reset release");
    if (cw_after == cw_whole)
      fault("configuration port refused every write after the core reset release");
    if (cr_done < cr_taken)
      fault($sformatf("configuration read %0d, accepted at %.3f ns, never answered", cr_done, cr_time[cr_done]));
    if (cw_done < cw_whole || cw_aw != cw_w)
      fault($sformatf("configuration write %0d never answered (%0d AW and %0d W taken, %0d answered)",
                      cw_done, cw_aw, cw_w, cw_done));
    for (int k = 0; k < cw_done; k++)
      if (cw_time[k] >= reset_time && cw_time[k] < released && !cw_slverr[k])
        fault($sformatf("configuration write %0d taken at %.3f ns, in the core reset, answered without SLVERR", k, cw_time[k]));
    for (int k = 0; k < cr_done; k++)
      if (cr_time[k] >= reset_time && cr_time[k] < released && !cr_slverr[k])
        fault($sformatf("configuration read %0d accepted at %.3f ns, in the core reset, answered without SLVERR", k, cr_time[k]));

    // Both ports are reset on their own side before the next trial, so
    // that a slave left out of step fails only the trial that did it
    dma_on = 1'b0;
    cfg_stream = 1'b0;
    dma_arvalid <= 1'b0;
    dma_awvalid <= 1'b0;
    dma_wvalid  <= 1'b0;
    cfg_arvalid <= 1'b0;
    cfg_awvalid <= 1'b0;
    cfg_wvalid  <= 1'b0;
    core_cycles(2);
    #(CORE_HALF / 2);
    dma_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(8);
    #(CORE_HALF / 2);
    dma_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(20);
  endtask

  // --------------------------------------------------------------------------
  // Case c: dma_rst_n in mid-burst of DMA writes
  // --------------------------------------------------------------------------
  // Six writes of a line each, with sparse strobes, to lines whose content
  // the bench knows. The reset falls at a swept offset from the third AW
  // handshake. Every byte read back must hold its old value, or the value
  // its own burst wrote with its strobe set, and a write answered OKAY must
  // be there whole.
  logic [7:0] line_byte [LINES * 128];

  task automatic load_lines(output bit good);
    dma_clear();
    dma_on = 1'b1;
    for (int line = 0; line < LINES; line++)
      queue_write(QUARTER3 + line * 128, 16, 32'hA5A5_0000 + line, 1'b0);
    dma_wait_done(4000, good);
    for (int k = 0; k < wr_count; k++)
      for (int beat = 0; beat < 16; beat++)
        for (int b = 0; b < 8; b++)
          line_byte[wr_addr[k] - QUARTER3 + beat * 8 + b] = wr_wdata[k][beat][8*b +: 8];
    if (!good || wr_done != wr_count)
      fault("the lines of case c could not be written");
    for (int k = 0; k < wr_done; k++)
      if (wr_resp[k] !== RESP_OKAY) begin
        fault($sformatf("write of line 0x%08h answered %b", wr_addr[k], wr_resp[k]));
        good = 1'b0;
      end
    dma_on = 1'b0;
  endtask

  task automatic case_c(input int index);
    int          first;
    int unsigned addr;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    logic [7:0]  got;
    bit          strobed;
    bit          good;
    bit          whole;
    int          answered;
    realtime     anchor;
    int          shown;

    dma_clear();
    first = (index * TRIAL_WRITES) % LINES;
    for (int k = 0; k < TRIAL_WRITES; k++)
      queue_write(QUARTER3 + ((first + k) % LINES) * 128, 16, mix(32'hC0DE_0000 + index * 16 + k), 1'b1);
    dma_on = 1'b1;
    while (wr_taken < 3)
      @(posedge dma_clk);
    anchor = wr_time[2];
    #(sweep(index, 300.0) + 0.001);
    reset_time = $realtime;
    dma_rst_n = 1'b0;
    dma_master_reset();
    repeat (8) @(posedge dma_clk);
    #(DMA_HALF / 2);
    dma_rst_n = 1'b1;
    core_cycles(200);

    // Read back every line of the trial. The writes keep their data; their
    // channels are closed by taking the count down to the answered ones.
    answered = wr_done;
    wr_count = answered; wr_next = answered; wr_taken = answered; wr_data = answered; wr_beat = 0;
    rd_count = 0; rd_next = 0; rd_taken = 0; rd_done = 0; rd_beat = 0;
    for (int i = 0; i < LINES * 128; i++) read_byte[i] = 8'hxx;
    dma_on = 1'b1;
    for (int k = 0; k < TRIAL_WRITES; k++)
      queue_read(wr_addr[k], 16);
    dma_wait_done(4000, good);
    dma_on = 1'b0;
    if (!good) begin
      fault($sformatf("read-back after the DMA reset not answered (%0d of %0d reads), the port stays shut",
                      rd_done, rd_count));
      return;
    end

    shown = 0;
    for (int k = 0; k < TRIAL_WRITES; k++) begin
      whole = (k < answered) && (wr_resp[k] === RESP_OKAY);
      if (!rd_okay[k]) begin
        fault($sformatf("read-back of line 0x%08h answered with an error", wr_addr[k]));
        continue;
      end
      for (int beat = 0; beat < 16; beat++)
        for (int b = 0; b < 8; b++) begin
          addr      = wr_addr[k] + beat * 8 + b;
          old_value = line_byte[addr - QUARTER3];
          new_value = wr_wdata[k][beat][8*b +: 8];
          strobed   = wr_wstrb[k][beat][b];
          got       = read_byte[addr - QUARTER3];
          if ($isunknown(got)) begin
            if (shown++ < 2)
              fault($sformatf("byte 0x%08h of write %0d reads unknown", addr, k));
          end else if (strobed && whole && got !== new_value) begin
            if (shown++ < 2)
              fault($sformatf("byte 0x%08h of write %0d (answered OKAY) reads 0x%02h, written 0x%02h",
                              addr, k, got, new_value));
          end else if (strobed && got !== old_value && got !== new_value) begin
            if (shown++ < 2)
              fault($sformatf("row 0x%08h of write %0d reached its bank with other data: byte 0x%08h reads 0x%02h, old 0x%02h, written 0x%02h (reset %.3f ns after the third AW)",
                              addr & ~32'hF, k, addr, got, old_value, new_value, reset_time - anchor));
          end else if (!strobed && got !== old_value) begin
            if (shown++ < 2)
              fault($sformatf("row 0x%08h of write %0d reached its bank with other strobes: byte 0x%08h, never addressed, reads 0x%02h, old 0x%02h (reset %.3f ns after the third AW)",
                              addr & ~32'hF, k, addr, got, old_value, reset_time - anchor));
          end
          line_byte[addr - QUARTER3] = got;
        end
    end
  endtask

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------
  initial begin
    bit good;
    int window_ps;
    if (!$value$plusargs("case=%s", test_case)) test_case = "a";
    if (!$value$plusargs("trials=%d", trials)) trials = 0;
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;
    if ($value$plusargs("clear_ps=%d", window_ps)) clear_window = window_ps / 1000.0;
    if ($value$plusargs("capture_ps=%d", window_ps)) capture_window = window_ps / 1000.0;
    $display("CROSSING SETUP clear window %.2f ns, capture window %.2f ns, core period %.3f ns, dma period %.1f ns",
             clear_window, capture_window, 2.0 * CORE_HALF, 2.0 * DMA_HALF);

    spread_seed = mix(base_seed);
    power_on(good);
    if (!good) begin
      $display("CROSSING DONE case=%s trials=0 faults=%0d setup=failed", test_case, faults);
      $finish;
    end
    if (test_case == "a")
      set_way_mode(CASE_A_MODE, good);
    if (test_case == "c") begin
      load_lines(good);
      if (!good) begin
        $display("CROSSING DONE case=%s trials=0 faults=%0d setup=failed", test_case, faults);
        $finish;
      end
    end

    // A trial with a fault ends the case, since the design may be left in
    // a state that only a full reset clears
    for (trial = 0; trial < trials && faults == 0; trial++) begin
      trial_faults = 0;
      unknown_seen = 1'b0;
      reset_time = 0.0;
      spread_seed = mix(base_seed * 7919 + trial * 104729 + (test_case == "a" ? 1 : test_case == "b" ? 2 : 3));
      #0.001;
      if (test_case == "a")
        case_a(trial);
      else if (test_case == "b")
        case_b(trial);
      else
        case_c(trial);
      $display("CROSSING TRIAL case=%s trial=%0d reset=%.3fns seed=0x%08h faults=%0d end=%.3fns",
               test_case, trial, reset_time, spread_seed, trial_faults, $realtime);
      $fflush();
    end
    $display("CROSSING DONE case=%s trials=%0d faults=%0d", test_case, trial, faults);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("CROSSING WATCHDOG case=%s trial=%0d", test_case, trial);
    $finish;
  end

endmodule
