// ============================================================================
// issoire_l2c_resets.svh : port outputs and answers across resets
// ============================================================================

    // ------------------------------------------------------------------------
    // Answers of watched DMA bursts
    // ------------------------------------------------------------------------
    typedef struct {
      bit          write;
      logic [31:0] addr;
      bit          reset_open;
      int          okay;
      int          slverr;
      int          before_flush;
      bit          done;
    } watched_t;

    static watched_t watched [int];

    static function automatic void watch_burst(int tag, bit write, logic [31:0] addr, bit reset_open);
      watched_t w;
      w.write        = write;
      w.addr         = addr;
      w.reset_open   = reset_open;
      w.okay         = 0;
      w.slverr       = 0;
      w.before_flush = 0;
      w.done         = 1'b0;
      watched[tag]   = w;
    endfunction

    static function automatic string burst_name(watched_t w);
      if (w.write) begin
        return $sformatf("DMA write burst of %h", w.addr);
      end
      return $sformatf("DMA read burst of %h", w.addr);
    endfunction

    static function automatic string resp_name(logic [1:0] resp);
      case (resp)
        RESP_OKAY:   return "OKAY";
        RESP_SLVERR: return "SLVERR";
        RESP_DECERR: return "DECERR";
        default:     return "EXOKAY";
      endcase
    endfunction

    // Called by the DMA master for every R beat and B response. A burst open
    // at the core reset may get the bank's answer on a beat raised before the
    // third dma_clk edge after the fall, which the master's own checks judge.
    static function automatic void watch_answer(int tag, logic [1:0] resp, int beat, bit done, bit cut, raise_t raise);
      string what;
      if (!watched.exists(tag)) begin
        return;
      end
      what = $sformatf("read beat %0d", beat);
      if (watched[tag].write) begin
        what = "its write response";
      end
      if (resp == RESP_OKAY) begin
        watched[tag].okay++;
      end else if (resp == RESP_SLVERR) begin
        watched[tag].slverr++;
      end
      if (watched[tag].reset_open && !cut) begin
        watched[tag].before_flush++;
      end
      if (watched[tag].reset_open && cut && resp != RESP_SLVERR) begin
        fail($sformatf("%s open at the core reset answered %s on %s, %s; from the third dma_clk edge after core_rst_n falls, every burst accepted before the reset is answered with SLVERR (specification, section 5)",
                       burst_name(watched[tag]), resp_name(resp), what, raise_name(raise)));
      end
      if (!watched[tag].reset_open && resp != RESP_OKAY) begin
        fail($sformatf("%s, offered after the reset had ended, answered %s on %s; the port serves new bursts again once it has left reset",
                       burst_name(watched[tag]), resp_name(resp), what));
      end
      watched[tag].done = done;
    endfunction

    static function automatic int watched_open();
      int n;
      n = 0;
      foreach (watched[tag]) begin
        n += !watched[tag].done;
      end
      return n;
    endfunction

    // Waits for every watched burst. A burst that is never answered leaves
    // the master's model of the port's order behind, so the DMA domain is
    // then reset to clear the port, or the run ends.
    static task automatic watch_wait(string what, int bound, bit recover);
      int n;
      n = 0;
      while (watched_open() > 0 && n < bound) begin
        @(posedge core_clk);
        n++;
      end
      if (watched_open() == 0) begin
        return;
      end
      foreach (watched[tag]) begin
        string rule;
        rule = "the port serves new bursts again once it has left reset";
        if (watched[tag].reset_open) begin
          rule = "every burst accepted before a core reset is answered in full (specification, section 5)";
        end
        if (!watched[tag].done) begin
          fail($sformatf("%s: %s not answered within %0d core cycles (%0d OKAY and %0d SLVERR beats so far); %s",
                         what, burst_name(watched[tag]), bound, watched[tag].okay, watched[tag].slverr, rule));
        end
      end
      if (!recover) begin
        finish_run();
      end
      $display("%s: the DMA domain is reset to clear the port", what);
      watched.delete();
      dma_w_hold = 1'b0;
      dma_domain_reset(20);
    endtask

    // A fresh line of quarter q is written and read back with OKAY
    static task automatic dma_serve_check(int q, int line, string what);
      watched.delete();
      dma_write(window_line(q, line), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
      watch_burst(dma_tag_next - 1, 1'b1, window_line(q, line), 1'b0);
      watch_wait({what, ", write of a new burst"}, 20000, 1'b0);
      dma_read(window_line(q, line), 16, 2'b01, 3'd3);
      watch_burst(dma_tag_next - 1, 1'b0, window_line(q, line), 1'b0);
      watch_wait({what, ", read back of that write"}, 20000, 1'b0);
      watched.delete();
    endtask

    // ------------------------------------------------------------------------
    // Run dma_clk_stop_core_reset, core reset while dma_clk is stopped mid-burst
    // ------------------------------------------------------------------------
    // Rounds: write beats flowing, every write beat held back, and the last
    // write's beats held back partway. The clock stops only when no R beat or
    // B response waits on the master's ready, because such an answer must hold
    // its payload and could not turn into SLVERR.
    static task automatic run_dma_clk_stop_core_reset();
      watchdog_ns = 600_000;
      for (int round = 0; round < 3; round++) begin
        int errors_before;
        int reads_open;
        int writes_open;
        int before_flush;
        int n;
        errors_before = errors;
        set_way_mode(4'b0011);
        fill_window_lines(1, 0, 8);

        // Reads and writes accepted by the port
        dma_w_hold = round == 1;
        for (int i = 0; i < 4; i++) begin
          dma_read(window_line(1, random_below(8)), 16, 2'b01, 3'd3);
        end
        for (int i = 0; i < 3; i++) begin
          dma_write(window_line(0, i + 3 * round), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        end
        n = 0;
        while ((dma_ar_queue.size() > 0 || dma_aw_queue.size() > 0) && n < 4000) begin
          @(posedge core_clk);
          n++;
        end
        if (n >= 4000) begin
          fail("dma_clk_stop_core_reset: the port did not accept the bursts before the core reset");
        end
        if (round == 2) begin
          int held_after;
          held_after = 2 + random_below(12);
          while (dma_w_queue.size() > 1 || (dma_w_queue.size() == 1 && dma_w_beat < held_after)) begin
            @(posedge dma_clk);
          end
          dma_w_hold = 1'b1;
        end
        repeat (random_below(12)) @(posedge dma_clk);

        // dma_clk stops
        @(negedge dma_clk);
        while (hold_pending[4] || hold_pending[5]) begin
          @(negedge dma_clk);
        end
        dma_clock_on = 1'b0;
        watched.delete();
        foreach (dma_reads[i]) begin
          watch_burst(dma_reads[i].tag, 1'b0, dma_reads[i].addr, 1'b1);
        end
        foreach (dma_writes[i]) begin
          watch_burst(dma_writes[i].tag, 1'b1, dma_writes[i].addr, 1'b1);
        end
        reads_open  = dma_reads.size();
        writes_open = dma_writes.size();
        if (reads_open + writes_open == 0) begin
          fail($sformatf("dma_clk_stop_core_reset round %0d: no burst was open when dma_clk stopped", round));
        end
        cycles(3);

        // core_rst_n low for 20 core cycles (114 ns) while dma_clk is stopped
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        wait (core_rst_n_pin == 1'b0);
        cfg_core_reset_ps = now_ps();
        repeat (20) @(posedge core_clk);
        core_reset_model();
        #1;
        core_rst_n = 1'b1;

        // dma_clk starts again within 5 ns of the rise
        wait (core_rst_n_pin == 1'b1);
        dma_clock_on = 1'b1;
        dma_w_hold   = 1'b0;
        watch_wait($sformatf("dma_clk_stop_core_reset round %0d, %0d reads and %0d writes open at the core reset",
                             round, reads_open, writes_open), 20000, 1'b1);
        before_flush = 0;
        foreach (watched[tag]) begin
          before_flush += watched[tag].before_flush;
        end

        // The port serves again once the ways are back in SRAM mode
        set_way_mode(4'b0011);
        dma_serve_check(0, 32 + round, $sformatf("dma_clk_stop_core_reset round %0d, after the core reset", round));
        wait_idle("DMA bursts after the core reset");
        $display("dma_clk_stop_core_reset round %0d: %0d reads and %0d writes open at the core reset, %0d answers raised before the flush: %s",
                 round, reads_open, writes_open, before_flush, errors == errors_before ? "pass" : "FAIL");
      end
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run dma_reset_readies, dma_rst_n between dma_clk edges under traffic
    // ------------------------------------------------------------------------
    static task automatic dma_reset_check(string when);
      if (dma_awready || dma_wready || dma_arready || dma_rvalid || dma_bvalid) begin
        fail($sformatf("%s: awready %0d wready %0d arready %0d rvalid %0d bvalid %0d; every ready and valid output of the DMA port falls at once when dma_rst_n falls (interface description, section 2.6)",
                       when, dma_awready, dma_wready, dma_arready, dma_rvalid, dma_bvalid));
      end
    endtask

    // The pin falls at a core_clk falling edge chosen in one of four windows
    // of the dma_clk period, clear of both dma_clk edges. The bench's own
    // dma_rst_n moves just before, so that no dma_clk edge lies between the
    // two and the bench's reset monitors judge the same edges as the pin.
    static task automatic run_dma_reset_readies();
      int window_low  [4] = '{1000, 3000, 5300, 7000};
      int window_high [4] = '{3000, 4700, 7000, 9000};
      watchdog_ns = 400_000;
      set_way_mode(4'b1100);
      fill_window_lines(2, 128, 16);
      fill_window_lines(2, 0, 16);
      traffic_window_lines = 16;
      dma_rready_pct = 60;
      for (int round = 0; round < 8; round++) begin
        int     errors_before;
        int     edges_low;
        longint edge_ps;
        longint offset_ps;
        longint half_ps;
        errors_before = errors;
        half_ps = longint'(core_period * 500.0);

        // Reads and writes in flight
        traffic_on = 1'b1;
        fork
          dma_traffic(2, 1000);
        join_none
        cycles(200 + random_below(300));
        while (dma_reads.size() == 0 || dma_writes.size() == 0) begin
          @(posedge core_clk);
        end

        // Falling edge of core_clk inside this round's window
        @(posedge dma_clk);
        edge_ps = now_ps();
        do begin
          @(posedge core_clk);
          offset_ps = (now_ps() + half_ps - edge_ps) % longint'(dma_period * 1000.0);
        end while (offset_ps < window_low[round % 4] || offset_ps >= window_high[round % 4]);
        #(core_period / 2.0 - 0.3);
        traffic_on       = 1'b0;
        dma_rst_n        = 1'b0;
        dma_master_reset = 1'b1;
        dma_reset_master();
        dma_arvalid = 1'b0;
        dma_awvalid = 1'b0;
        dma_wvalid  = 1'b0;
        dma_rready  = 1'b0;
        dma_bready  = 1'b0;
        wait (dma_rst_n_pin == 1'b0);
        #0.1;
        dma_reset_check($sformatf("just after dma_rst_n fell, %0d ps after a dma_clk edge", offset_ps));

        // Every dma_clk edge while the pin is low
        edges_low = 4 + random_below(4);
        for (int n = 1; n <= edges_low; n++) begin
          @(posedge dma_clk);
          dma_reset_check($sformatf("dma_clk edge %0d after dma_rst_n fell %0d ps after an edge", n, offset_ps));
        end

        // Release, then a new burst
        @(posedge core_clk);
        #1;
        dma_rst_n = 1'b1;
        wait (dma_rst_n_pin == 1'b1);
        repeat (3) @(posedge dma_clk);
        dma_master_reset = 1'b0;
        dma_serve_check(2, 64 + round, $sformatf("dma_reset_readies round %0d, after the DMA reset", round));
        $display("dma_reset_readies round %0d: dma_rst_n fell %0d ps after a dma_clk edge, low for %0d edges: %s",
                 round, offset_ps, edges_low, errors == errors_before ? "pass" : "FAIL");
      end
      dma_rready_pct = 100;
      wait_idle("DMA reset rounds");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run cfg_reset_answers, cfg_rst_n between cfg_clk edges over a transfer
    // ------------------------------------------------------------------------
    static task automatic cfg_reset_check(string when);
      if (cfg_awready || cfg_wready || cfg_arready || cfg_rvalid || cfg_bvalid) begin
        fail($sformatf("%s: awready %0d wready %0d arready %0d rvalid %0d bvalid %0d; no channel accepts while the slave is in reset (interface description, section 1), and RVALID and BVALID are low during reset (AXI4, section A3.1.2)",
                       when, cfg_awready, cfg_wready, cfg_arready, cfg_rvalid, cfg_bvalid));
      end
    endtask

    // Waits for the edge that completes the transfer's address and data
    static task automatic cfg_wait_taken(bit write, output bit taken);
      bit aw_done;
      bit w_done;
      bit ar_done;
      aw_done = !write;
      w_done  = !write;
      ar_done = write;
      for (int n = 0; n < 200; n++) begin
        @(posedge cfg_clk);
        aw_done |= cfg_awvalid && cfg_awready;
        w_done  |= cfg_wvalid && cfg_wready;
        ar_done |= cfg_arvalid && cfg_arready;
        if (aw_done && w_done && ar_done) begin
          taken = 1'b1;
          return;
        end
      end
      taken = 1'b0;
    endtask

    static task automatic cfg_way_change_done(string what);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
        polls++;
      end while ((status[7:4] != 0 || status[8]) && polls < 400);
      if (status[7:4] != 0 || status[8]) begin
        fail($sformatf("%s: the way change has not ended (STATUS %h)", what, status));
      end
    endtask

    static task automatic run_cfg_reset_answers();
      logic [11:0] read_regs [4] = '{REG_ID, REG_WAY_MODE, REG_STATUS, REG_ERR_LOG};
      watchdog_ns = 400_000;
      for (int trial = 0; trial < 16; trial++) begin
        bit          write;
        bit          late;
        bit          taken;
        int          delay;
        int          errors_before;
        logic [3:0]  mode_old;
        logic [3:0]  mode_new;
        logic [11:0] addr;
        logic [31:0] data;
        logic [31:0] status;
        string       what;
        errors_before = errors;
        write    = trial % 2 == 0;
        late     = (trial / 2) % 2 == 1;
        delay    = random_below(6);
        mode_old = way_sram;
        mode_new = write ? mode_old ^ 4'(1 + random_below(15)) : mode_old;
        addr     = write ? REG_WAY_MODE : read_regs[random_below(4)];
        what     = write ? $sformatf("write of %b to WAY_MODE over %b", mode_new, mode_old)
                         : $sformatf("read of %h", addr);
        what     = $sformatf("cfg_reset_answers trial %0d, %s, cfg_rst_n falling %0d cfg_clk edges after it was taken",
                             trial, what, delay);
        if (late) begin
          what = {what, ", late in the cfg_clk period"};
        end

        // The master holds its ready low, or raises it now and then
        cfg_ready_pct = chance(50) ? 0 : 30;
        fork
          begin
            logic [31:0] rdata;
            logic [1:0]  resp;
            cfg_access(write, addr, {28'h0, mode_new}, rdata, resp);
          end
        join_none
        cfg_wait_taken(write, taken);
        if (!taken) begin
          fail($sformatf("%s: the slave did not take the transfer", what));
        end
        repeat (delay) @(posedge cfg_clk);

        // The pin falls at a core_clk falling edge, a quarter of the cfg_clk
        // period after a cfg_clk rising edge or before the next one
        if (late) begin
          @(negedge cfg_clk);
        end else begin
          @(posedge cfg_clk);
        end
        #1;
        cfg_rst_n = 1'b0;
        for (int n = 1; n <= 4; n++) begin
          @(posedge cfg_clk);
          cfg_reset_check($sformatf("%s: cfg_clk edge %0d after cfg_rst_n fell", what, n));
        end
        #1;
        cfg_rst_n = 1'b1;
        while (cfg_busy) begin
          @(posedge cfg_clk);
        end
        cfg_ready_pct = 70;

        // Registers keep their state, a write is done whole or not at all
        cfg_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
        cfg_read(REG_WAY_MODE, data, RESP_OKAY);
        if (data[31:4] != 0 || (data[3:0] != mode_old && data[3:0] != mode_new)) begin
          fail($sformatf("%s: WAY_MODE reads %h, %b or %b expected; the way configuration is kept over cfg_rst_n and a transfer taken before it is done whole or lost (specification, section 5, interface description, section 2.7)",
                         what, data, mode_old, mode_new));
        end
        cfg_way_change_done(what);
        cfg_read(REG_STATUS, status, RESP_OKAY);
        if (status[3:0] != data[3:0]) begin
          fail($sformatf("%s: STATUS %h after the way change, WAY_MODE %h", what, status, data));
        end
        cfg_expect(REG_ERR_LOG, 32'hffff_ffff, 32'h0);
        way_sram = data[3:0];
        $display("%s: %s", what, errors == errors_before ? "pass" : "FAIL");
      end
    endtask
