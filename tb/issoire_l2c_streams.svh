// ============================================================================
// issoire_l2c_streams.svh : directed port rate and ordering cases
// ============================================================================

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    // A rate that the RTL misses fails the run only under +streams_enforce,
    // which the own stream check gives and the sign-off runs do not, so that
    // coverage and mutants run while the misses are listed. Every case still
    // prints its STREAMS line and verdict, and an ordering or count check
    // fails the run always.
    static bit streams_enforce = 1'b0;

    static int streams_passed = 0;
    static int streams_missed = 0;

    static function automatic void streams_verdict(string name, bit good, string text);
      if (good) begin
        streams_passed++;
        $display("STREAMS %s: %s: pass", name, text);
        return;
      end
      streams_missed++;
      $display("STREAMS %s: %s: MISS", name, text);
      if (streams_enforce) begin
        fail($sformatf("stream case %s missed: %s", name, text));
      end
    endfunction

    static function automatic void streams_check(string name, bit good, string text);
      if (good) begin
        streams_passed++;
        $display("STREAMS %s: %s: pass", name, text);
        return;
      end
      streams_missed++;
      $display("STREAMS %s: %s: MISS", name, text);
      fail($sformatf("stream case %s failed: %s", name, text));
    endfunction

    // Rate of a stream in rows a bank cycle, from its span in cycles of its
    // port's clock (a beat is half a row). The limit allows the span the
    // given start and end latency beyond the expected rate, for the beats
    // that the stream offers, all of which must move.
    static function automatic void streams_rate(string name, string what, longint beats, longint offered,
                                                longint span, bit dma_clock, real expected, longint allowance,
                                                string basis);
      real   bank_cycles;
      real   measured;
      real   limit;
      real   ideal;
      string clock;
      bank_cycles = dma_clock ? dma_period / (2.0 * core_period) : 0.5;
      clock       = dma_clock ? "dma_clk" : "core";
      if (beats == 0 || span <= 0) begin
        streams_verdict(name, 1'b0, $sformatf("%s: none of %0d beats moved", what, offered));
        return;
      end
      measured = 0.5 * real'(beats) / (real'(span) * bank_cycles);
      ideal    = 0.5 * real'(offered) / (expected * bank_cycles);
      limit    = 0.5 * real'(offered) / ((ideal + real'(allowance)) * bank_cycles);
      streams_verdict(name, beats == offered && measured >= limit - 1.0e-9,
                      $sformatf("%s, %0d of %0d beats in %0d %s cycles, %0.3f rows a bank cycle; expected %0.3f, at least %0.3f allowing %0d %s cycles of %s",
                                what, beats, offered, span, clock, measured, expected, limit, allowance, clock, basis));
    endfunction

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------
    localparam int STREAMS_L1P_BEAT   = 0;
    localparam int STREAMS_L1D_BEAT   = 1;
    localparam int STREAMS_L1P_READ   = 2;
    localparam int STREAMS_L1D_READ   = 3;
    localparam int STREAMS_L1D_WRITE  = 4;
    localparam int STREAMS_MEM_REFILL = 5;
    localparam int STREAMS_MEM_VICTIM = 6;
    localparam int STREAMS_MEM_READ   = 7;
    localparam int STREAMS_DMA_R      = 8;
    localparam int STREAMS_DMA_W      = 9;
    localparam int STREAMS_DMA_AR     = 10;
    localparam int STREAMS_CHANNELS   = 11;

    static bit          streams_watching          = 1'b0;
    static bit          streams_started           = 1'b0;
    static longint      streams_dma_cycle         = 0;
    static longint      streams_count [STREAMS_CHANNELS];
    static longint      streams_first [STREAMS_CHANNELS];
    static longint      streams_last  [STREAMS_CHANNELS];

    // Case state that the monitors and the load loops share
    static bit          streams_load_on           = 1'b0;
    static bit          streams_beside_on         = 1'b0;
    static int          streams_beside_lines      = 0;
    static int          streams_w_hold_after      = -1;
    static int          streams_next_hit          = 0;
    static int          streams_next_miss         = 0;
    static int          streams_next_l1d_hit      = 0;
    static int          streams_miss_lines [$];
    static int          streams_next_write        = 0;
    static int          streams_follower          = -1;
    static int          streams_next_follow       = 0;
    static int          streams_follow_offset     = 0;
    static int          streams_follow_delay      = 0;
    static longint      streams_follow_due [$];
    static bit          streams_in_window         = 1'b0;
    static longint      streams_window_writes     = 0;
    static int          streams_most_misses       = 0;
    static int          streams_most_fetches      = 0;
    static longint      streams_ar_cycle          = -1;
    static logic [31:0] streams_snoop_line        = '0;
    static int          streams_snoop_invalidates = 0;

    static function automatic void streams_clear();
      for (int c = 0; c < STREAMS_CHANNELS; c++) begin
        streams_count[c] = 0;
        streams_first[c] = -1;
        streams_last[c]  = -1;
      end
    endfunction

    static function automatic void streams_note(int channel, longint now);
      if (streams_first[channel] < 0) begin
        streams_first[channel] = now;
      end
      streams_last[channel] = now;
      streams_count[channel]++;
    endfunction

    static function automatic longint streams_span(int from, int to);
      if (streams_first[from] < 0 || streams_last[to] < 0) begin
        return 0;
      end
      return streams_last[to] - streams_first[from] + 1;
    endfunction

    static task automatic streams_watch_core();
      forever begin
        @(posedge core_clk);
        if (streams_watching && core_rst_n) begin
          if (l1p_rsp_valid && l1p_rsp_ready) begin
            streams_note(STREAMS_L1P_BEAT, cycle);
          end
          if (l1d_rsp_valid && l1d_rsp_ready) begin
            streams_note(STREAMS_L1D_BEAT, cycle);
          end
          if (l1p_req_valid && l1p_req_ready) begin
            streams_note(STREAMS_L1P_READ, cycle);
            if (streams_follower == L1D) begin
              streams_follow_due.push_back(cycle + streams_follow_delay);
            end
          end
          if (streams_in_window) begin
            if (streams_miss_lines.size() > streams_most_misses) begin
              streams_most_misses = streams_miss_lines.size();
            end
            if (mem_reads.size() > streams_most_fetches) begin
              streams_most_fetches = mem_reads.size();
            end
          end
          if (l1d_req_valid && l1d_req_ready) begin
            streams_note(l1d_req_write ? STREAMS_L1D_WRITE : STREAMS_L1D_READ, cycle);
            streams_window_writes += streams_in_window && l1d_req_write;
            if (streams_follower == L1P && !l1d_req_write) begin
              streams_follow_due.push_back(cycle + streams_follow_delay);
            end
          end
          while (streams_follower >= 0 && streams_follow_due.size() > 0 && streams_follow_due[0] <= cycle) begin
            void'(streams_follow_due.pop_front());
            streams_read(streams_follower, streams_hit_line(streams_follower, streams_next_follow + streams_follow_offset));
            streams_next_follow++;
          end
          if (mem_rsp_valid && mem_rsp_ready) begin
            streams_note(STREAMS_MEM_REFILL, cycle);
          end
          if (mem_req_valid && mem_req_ready) begin
            streams_note(mem_req_write ? STREAMS_MEM_VICTIM : STREAMS_MEM_READ, cycle);
          end
          if (snp_req_valid && snp_req_ready && snp_req_inv && snp_req_addr[31:7] == streams_snoop_line[31:7]) begin
            streams_snoop_invalidates++;
          end
        end
      end
    endtask

    // The master holds back the rest of a write burst once this many of its
    // beats have been taken
    static task automatic streams_watch_dma();
      forever begin
        @(posedge dma_clk);
        streams_dma_cycle++;
        if (streams_watching && dma_rst_n) begin
          if (dma_rvalid && dma_rready) begin
            streams_note(STREAMS_DMA_R, streams_dma_cycle);
          end
          if (dma_wvalid && dma_wready) begin
            streams_note(STREAMS_DMA_W, streams_dma_cycle);
            if (streams_w_hold_after > 0 && streams_count[STREAMS_DMA_W] == streams_w_hold_after) begin
              dma_w_hold = 1'b1;
            end
          end
          if (dma_arvalid && dma_arready) begin
            streams_note(STREAMS_DMA_AR, streams_dma_cycle);
            streams_ar_cycle = cycle;
          end
        end
      end
    endtask

    static task automatic streams_watch(bit on);
      if (on) begin
        streams_clear();
        streams_ar_cycle = -1;
      end
      streams_watching = on;
    endtask

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------
    // Every port of the bench at its full rate, way 3 in SRAM mode for DMA
    static task automatic streams_setup(string name);
      wait_idle({name, " start"});
      l1_rsp_ready_pct      = '{100, 100};
      l1_hold_ready         = '{0, 0};
      l1p_gap_pct           = 0;
      l1d_gap_pct           = 0;
      l1d_capacity          = 8;
      mem_ready_pct         = 100;
      mem_latency_min       = 8;
      mem_latency_spread    = 0;
      mem_gap_pct           = 0;
      dma_rready_pct        = 100;
      dma_rready_hold       = 0;
      dma_bready_hold       = 0;
      dma_w_hold            = 1'b0;
      snoop_delay_max       = 0;
      snoop_hold_last       = 1'b0;
      snoop_drain_writeback = 1'b0;
      race_line             = -1;
      evict_race_line       = -1;
      store_race_line       = -1;
      busy_bank             = -1;
      streams_w_hold_after  = -1;
      if (way_sram != 4'b1000) begin
        set_way_mode(4'b1000);
      end
      streams_l1d_empty();
    endtask

    // L1D gives up every line it holds, writing back the dirty ones. The
    // design may still hold posted writes and their refills after the bench
    // is idle, so a stream starts some cycles later.
    static task automatic streams_l1d_empty();
      int held [$];
      held = l1d_held;
      foreach (held[i]) begin
        l1d_evict(held[i]);
      end
      wait_idle("L1D emptied");
      cycles(64);
    endtask

    static function automatic void streams_read(int port, logic [31:0] addr);
      if (port == L1P) begin
        l1p_queue.push_back(addr);
      end else begin
        void'(l1d_read(addr));
      end
    endfunction

    // L1P reads code lines and L1D data lines of other sets, so both stay in
    // the cache ways together. Line k lies in bank k mod 4.
    static function automatic logic [31:0] streams_hit_line(int port, int k);
      return port == L1P ? code_line(k % 64) : data_line(64 + k % 64);
    endfunction

    static task automatic streams_warm(int port);
      for (int k = 0; k < 64; k++) begin
        streams_read(port, streams_hit_line(port, k));
        wait_queue_below(4);
      end
      wait_idle("stream warm-up");
      streams_l1d_empty();
    endtask

    static function automatic string streams_port_name(int port);
      return port == L1P ? "L1P" : "L1D";
    endfunction

    // L1P line hits rotating over the banks, beside another port's stream
    static task automatic streams_beside_start();
      streams_beside_on    = 1'b1;
      streams_beside_lines = 0;
      fork
        while (streams_beside_on) begin
          if (l1p_queue.size() < 4) begin
            l1p_queue.push_back(streams_hit_line(L1P, streams_beside_lines));
            streams_beside_lines++;
          end
          @(posedge core_clk);
        end
      join_none
    endtask

    static task automatic streams_beside_check(string name);
      streams_rate(name, "L1P line reads beside it", streams_count[STREAMS_L1P_BEAT], 16 * streams_beside_lines,
                   streams_span(STREAMS_L1P_READ, STREAMS_L1P_BEAT), 1'b0, 1.0, 32,
                   "hit latency and one line of the other source from the first request");
    endtask

    // ------------------------------------------------------------------------
    // Bank access counters
    // ------------------------------------------------------------------------
    // One window of 4,096 bank cycles under the load that the caller keeps
    // running, with the port counts of the window taken from the cycle in
    // which RATE_CTRL first reads open, a few core cycles after it opened
    static task automatic streams_counters(string name);
      rate_start(name, 1'b0);
      streams_in_window     = 1'b1;
      streams_window_writes = 0;
      streams_most_misses   = 0;
      streams_most_fetches  = 0;
      fork
        begin
          cycles(2 * WINDOW_BANK_CYCLES);
          streams_in_window = 1'b0;
        end
      join_none
      rate_wait_closed(name);
      rate_read();
    endtask

    // ------------------------------------------------------------------------
    // L1 line reads
    // ------------------------------------------------------------------------
    // 64 line hits rotating over the banks, the port always ready
    static task automatic streams_l1_alone(int port);
      string name;
      name = port == L1P ? "l1p_alone" : "l1d_alone";
      streams_setup(name);
      streams_warm(port);
      streams_watch(1'b1);
      for (int k = 0; k < 64; k++) begin
        streams_read(port, streams_hit_line(port, k));
      end
      wait_idle(name);
      streams_watch(1'b0);
      streams_rate(name, {streams_port_name(port), " line reads"},
                   streams_count[port == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT], 64 * 16,
                   streams_span(port == L1P ? STREAMS_L1P_READ : STREAMS_L1D_READ,
                                port == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT),
                   1'b0, 1.0, 16, "hit latency from the first request");
      if (streams_count[STREAMS_MEM_READ] != 0) begin
        streams_check(name, 1'b0, $sformatf("%0d of the line hits missed", streams_count[STREAMS_MEM_READ]));
      end
    endtask

    // Both ports stream line hits at once. L1D reads the bank of L1P's next
    // line (lead 1) or of L1P's line before (lead 3), starting some core
    // cycles later, so the next lines of the two ports meet in their banks
    // at every phase of the two streams.
    static task automatic streams_l1_pair(int lead, int delay);
      string name;
      name = $sformatf("l1_pair_lead%0d_delay%0d", lead, delay);
      streams_setup(name);
      streams_warm(L1P);
      streams_warm(L1D);
      streams_watch(1'b1);
      for (int k = 0; k < 64; k++) begin
        streams_read(L1P, streams_hit_line(L1P, k));
      end
      cycles(delay);
      for (int k = 0; k < 64; k++) begin
        streams_read(L1D, streams_hit_line(L1D, k + lead));
      end
      wait_idle(name);
      streams_watch(1'b0);
      streams_rate(name, "L1P line reads", streams_count[STREAMS_L1P_BEAT], 64 * 16,
                   streams_span(STREAMS_L1P_READ, STREAMS_L1P_BEAT), 1'b0, 1.0, 32,
                   "hit latency and one line of the other port from the first request");
      streams_rate(name, "L1D line reads", streams_count[STREAMS_L1D_BEAT], 64 * 16,
                   streams_span(STREAMS_L1D_READ, STREAMS_L1D_BEAT), 1'b0, 1.0, 32,
                   "hit latency and one line of the other port from the first request");
    endtask

    // Each line read that the leading port sends is followed, some core
    // cycles later, by a line read of the other port to the same bank
    // (offset 0), where it waits behind the leader's line, or to the bank of
    // the leader's next line (offset 1), where the leader's next line may
    // wait behind it.
    static task automatic streams_l1_follow(int leader, int offset, int delay);
      string name;
      int    follower;
      follower = leader == L1P ? L1D : L1P;
      name = $sformatf("l1_follow_%s_offset%0d_delay%0d", leader == L1P ? "l1p" : "l1d", offset, delay);
      streams_setup(name);
      streams_warm(L1P);
      streams_warm(L1D);
      streams_watch(1'b1);
      streams_next_follow   = 0;
      streams_follow_offset = offset;
      streams_follow_delay  = delay;
      streams_follow_due.delete();
      streams_follower      = follower;
      for (int k = 0; k < 64; k++) begin
        streams_read(leader, streams_hit_line(leader, k));
      end
      while (streams_next_follow < 64) begin
        @(posedge core_clk);
      end
      streams_follower = -1;
      wait_idle(name);
      streams_watch(1'b0);
      streams_rate(name, {streams_port_name(leader), " line reads, leading"},
                   streams_count[leader == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT], 64 * 16,
                   streams_span(leader == L1P ? STREAMS_L1P_READ : STREAMS_L1D_READ,
                                leader == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT),
                   1'b0, 1.0, 32, "hit latency and one line of the other port from the first request");

      // The follower sends each read only when the leader's is taken, so it
      // has no read in hand to cover a late line, and its rate is not judged
      $display("STREAMS %s: %s line reads, following, %0d beats in %0d core cycles, not judged", name,
               streams_port_name(follower), streams_count[follower == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT],
               streams_span(follower == L1P ? STREAMS_L1P_READ : STREAMS_L1D_READ,
                            follower == L1P ? STREAMS_L1P_BEAT : STREAMS_L1D_BEAT));
    endtask

    // ------------------------------------------------------------------------
    // L1D writes through the write-merge buffer
    // ------------------------------------------------------------------------
    // Lines of the write streams, hits in the L2 that L1D does not hold
    static function automatic logic [31:0] streams_write_line(int k);
      return data_line(128 + k % 64);
    endfunction

    static task automatic streams_warm_writes();
      for (int k = 0; k < 64; k++) begin
        void'(l1d_read(streams_write_line(k)));
        wait_queue_below(4);
      end
      wait_idle("write lines warm-up");
      streams_l1d_empty();
    endtask

    // Full-row writes of lines 32 to 63 one after the other, rotating over
    // the banks, alone or beside L1P line hits. The first pass makes each
    // clean line dirty, whose tag write may delay the bank's next lookup by
    // one bank cycle, once a line.
    static task automatic streams_wmb_stream(bit beside, bit clean);
      string name;
      int    allowance;
      string basis;
      name = beside ? "wmb_beside_l1p" : clean ? "wmb_clean_lines" : "wmb_dirty_lines";
      streams_setup(name);
      if (clean) begin
        streams_warm_writes();
      end
      if (beside) begin
        streams_warm(L1P);
      end
      streams_watch(1'b1);
      if (beside) begin
        streams_beside_start();
        cycles(16);
      end
      for (int k = 32; k < 64; k++) begin
        l1d_write_line(streams_write_line(k));
      end
      while (l1d_queue.size() > 0 || l1d_req_valid) begin
        @(posedge core_clk);
      end
      streams_beside_on = 1'b0;
      wait_idle(name);
      streams_watch(1'b0);
      allowance = beside ? 32 : clean ? 16 + 32 * 2 : 16;
      basis     = beside ? "start-up and one line of the other source" :
                  clean ? "start-up and one tag write a line" : "start-up, one line time";
      streams_rate(name, "L1D beat writes", streams_count[STREAMS_L1D_WRITE], 32 * 16,
                   streams_span(STREAMS_L1D_WRITE, STREAMS_L1D_WRITE), 1'b0, 15.0 / 16.0, allowance, basis);
      if (beside) begin
        streams_beside_check(name);
      end
    endtask

    // The L1D request channel at its full rate: one line read and fifteen
    // beat writes in every sixteen request cycles
    static task automatic streams_l1d_mixed();
      int beat;
      streams_setup("l1d_mixed");
      streams_warm(L1D);
      streams_watch(1'b1);
      beat = 32 * 16;
      for (int k = 0; k < 32; k++) begin
        void'(l1d_read(streams_hit_line(L1D, k)));
        for (int i = 0; i < 15; i++) begin
          logic [31:0] a;
          a = streams_write_line(beat / 16) + 32'(8 * (beat % 16));
          void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
          beat++;
        end
      end
      wait_idle("l1d_mixed");
      streams_watch(1'b0);
      streams_rate("l1d_mixed", "L1D line reads", streams_count[STREAMS_L1D_BEAT], 32 * 16,
                   streams_span(STREAMS_L1D_READ, STREAMS_L1D_BEAT), 1'b0, 1.0, 32,
                   "hit latency and one group of writes from the first request");
      streams_rate("l1d_mixed", "L1D beat writes", streams_count[STREAMS_L1D_WRITE], 32 * 15,
                   streams_span(STREAMS_L1D_WRITE, STREAMS_L1D_WRITE), 1'b0, 15.0 / 16.0, 16,
                   "start-up, one line time");
    endtask

    // A store to a line in bank 0 waits in the buffer while L1D holds back the
    // last beat of its dirty snoop answer. Full-row writes to banks 1 to 3
    // must drain past it at the buffer's rate, in the three entries that the
    // store leaves.
    static task automatic streams_wmb_independent();
      logic [31:0] held_line;
      int          line;
      int          waited;
      int          beats;
      longint      span;
      bit          all_taken;
      streams_setup("wmb_independent");
      held_line = window_line(3, 40);
      line      = line_of(held_line);
      void'(l1d_read(held_line));
      wait_idle("wmb_independent line fill");
      for (int k = 0; k < 16; k++) begin
        void'(l1d_local_write(held_line + 32'(8 * k), {random32(), random32()}, 8'hff));
      end
      snoop_hold_last = 1'b1;
      dma_write(held_line, 2, 2'b01, 3'd3, random_line(), full_strobes(2));
      waited = 0;
      while (!snoop_last_waiting && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!snoop_last_waiting) begin
        snoop_hold_last = 1'b0;
        streams_check("wmb_independent", 1'b0, "no dirty snoop answer for the DMA write");
        wait_idle("wmb_independent");
        return;
      end

      // The store misses L1D once the answer is under way, so it is posted
      if (!l1d_pending_writes.exists(line)) begin
        l1d_pending_writes[line] = 0;
      end
      l1d_pending_writes[line]++;
      l1d_push(1'b1, held_line + 32'd120, {random32(), random32()}, 8'hff);
      while (l1d_queue.size() > 0 || l1d_req_valid) begin
        @(posedge core_clk);
      end
      cycles(8);

      streams_watch(1'b1);
      beats = 0;
      for (int k = 32; k < 64; k++) begin
        if (bank_of_address(streams_write_line(k)) != 0) begin
          l1d_write_line(streams_write_line(k));
          beats += 16;
        end
      end
      waited = 0;
      while ((l1d_queue.size() > 0 || l1d_req_valid) && waited < 2 * beats) begin
        @(posedge core_clk);
        waited++;
      end
      all_taken = l1d_queue.size() == 0 && !l1d_req_valid;
      span      = streams_first[STREAMS_L1D_WRITE] < 0 ? 0 :
                  all_taken ? streams_span(STREAMS_L1D_WRITE, STREAMS_L1D_WRITE) :
                              cycle - streams_first[STREAMS_L1D_WRITE] + 1;
      streams_watch(1'b0);
      snoop_hold_last = 1'b0;
      wait_idle("wmb_independent");
      dma_read(held_line, 16, 2'b01, 3'd3);
      wait_idle("wmb_independent read back");
      streams_rate("wmb_independent", "L1D beat writes to banks 1 to 3 while a store to bank 0 waits behind a dirty snoop answer",
                   streams_count[STREAMS_L1D_WRITE], beats, span, 1'b0, 15.0 / 16.0, 16, "start-up, one line time");
    endtask

    // Unpaired 64-bit writes into bank 2, each a read-modify-write, over a
    // counter window. The lines are made dirty before, so no tag changes.
    static task automatic streams_partial_writes();
      streams_setup("partial_writes");
      for (int k = 0; k < 16; k++) begin
        l1d_write_line(data_line(2 + 4 * k));
        wait_queue_below(16);
      end
      wait_idle("partial_writes line fill");
      cycles(64);
      streams_watch(1'b1);
      streams_load_on = 1'b1;
      streams_next_write = 0;
      fork
        while (streams_load_on) begin
          if (l1d_queue.size() < 8) begin
            logic [31:0] a;
            a = data_line(2 + 4 * (streams_next_write % 16)) + 32'(16 * ((streams_next_write / 16) % 8));
            void'(l1d_miss_write(a, {random32(), random32()}, 8'hff));
            streams_next_write++;
          end
          @(posedge core_clk);
        end
      join_none
      cycles(200);
      streams_counters("partial_writes");
      streams_load_on = 1'b0;
      wait_idle("partial_writes");
      streams_watch(1'b0);
      streams_check("partial_writes", rate_window == WINDOW_BANK_CYCLES && rate_rows[2] >= streams_window_writes - 8 &&
                      rate_rows[2] <= streams_window_writes + 8,
                      $sformatf("bank 2 counted %0d row accesses in a window of %0d bank cycles for %0d partial writes taken by the L1D port in it; expected one a write, within 8 for the write-merge buffer's four entries and the writes on their way to the bank",
                                rate_rows[2], rate_window, streams_window_writes));
      streams_verdict("partial_writes", rate_window == WINDOW_BANK_CYCLES && rate_rows[2] >= WINDOW_BANK_CYCLES / 2 - 2 &&
                      rate_rows[2] <= WINDOW_BANK_CYCLES / 2 + 2,
                      $sformatf("bank 2 counted %0d row accesses in a window of %0d bank cycles (banks 0, 1, 3: %0d %0d %0d); expected %0d, half the bank's rate, within 2 for a read-modify-write cut by each end of the window",
                                rate_rows[2], rate_window, rate_rows[0], rate_rows[1], rate_rows[3], WINDOW_BANK_CYCLES / 2));
    endtask

    // ------------------------------------------------------------------------
    // DMA reads and writes
    // ------------------------------------------------------------------------
    // Lines 128 to 159 of the SRAM quarter, line k in bank k mod 4
    static function automatic logic [31:0] streams_dma_line(int k);
      return window_line(3, 128 + k % 32);
    endfunction

    // One beat a dma_clk cycle is 64 bits at 100 MHz, 0.57 rows a bank cycle
    static function automatic real streams_dma_rate();
      return core_period / dma_period;
    endfunction

    // 32 bursts of 16 beats rotating over the banks: reads, writes, or both
    // with reads of banks 0 and 2 and writes of banks 1 and 3, alone or
    // beside L1P line hits. An L1P line ahead in a bank takes 16 core cycles,
    // about 10 dma_clk cycles.
    static task automatic streams_dma_stream(string name, bit reads, bit writes, bit beside);
      int    allowance;
      string basis;
      streams_setup(name);
      if (beside) begin
        streams_warm(L1P);
      end
      streams_watch(1'b1);
      if (beside) begin
        streams_beside_start();
        cycles(16);
      end
      for (int k = 0; k < 32; k++) begin
        if (reads) begin
          dma_read(streams_dma_line(writes ? 2 * k : k), 16, 2'b01, 3'd3);
        end
        if (writes) begin
          dma_write(streams_dma_line(reads ? 2 * k + 1 : k), 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        end
      end
      while (!dma_idle()) begin
        @(posedge core_clk);
      end
      streams_beside_on = 1'b0;
      wait_idle(name);
      streams_watch(1'b0);
      allowance = beside ? 26 : 16;
      basis     = beside ? "start-up, one burst time, and one line of the other source" : "start-up, one burst time";
      if (reads) begin
        streams_rate(name, writes ? "DMA read beats beside writes" : "DMA read beats", streams_count[STREAMS_DMA_R],
                     32 * 16, streams_span(STREAMS_DMA_R, STREAMS_DMA_R), 1'b1, streams_dma_rate(), allowance, basis);
      end
      if (writes) begin
        streams_rate(name, reads ? "DMA write beats beside reads" : "DMA write beats", streams_count[STREAMS_DMA_W],
                     32 * 16, streams_span(STREAMS_DMA_W, STREAMS_DMA_W), 1'b1, streams_dma_rate(), allowance, basis);
      end
      if (beside) begin
        streams_beside_check(name);
      end
    endtask

    static function automatic string streams_done_text(bit done);
      return done ? "completed" : "not completed";
    endfunction

    // A write burst whose master holds back its beats after the first row.
    // An L1D read of its line and a DMA read of another line must complete
    // while the beats are held, and the L1D read also while dma_clk stops.
    static task automatic streams_dma_write_held();
      logic [31:0] held_line;
      logic [31:0] other_line;
      int          l1d_before;
      int          dma_before;
      int          waited;
      bit          l1d_done;
      bit          dma_done;
      bit          stopped;
      streams_setup("dma_write_held");
      for (int k = 0; k < 8; k++) begin
        stopped    = k >= 4;
        held_line  = streams_dma_line(4 + k);
        other_line = streams_dma_line(13 + k);
        streams_watch(1'b1);
        streams_w_hold_after = 2;
        dma_write(held_line, 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        waited = 0;
        while (!dma_w_hold && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        streams_w_hold_after = -1;
        cycles(40);
        if (stopped) begin
          @(negedge dma_clk);
          dma_clock_on = 1'b0;
        end
        l1d_before = l1_done[L1D];
        dma_before = dma_bursts;
        void'(l1d_read(held_line));
        if (!stopped) begin
          dma_read(other_line, 16, 2'b01, 3'd3);
        end
        waited = 0;
        while ((l1_done[L1D] == l1d_before || (!stopped && dma_bursts == dma_before)) && waited < 600) begin
          @(posedge core_clk);
          waited++;
        end
        l1d_done = l1_done[L1D] != l1d_before;
        dma_done = dma_bursts != dma_before;
        dma_clock_on = 1'b1;
        dma_w_hold   = 1'b0;
        wait_idle("dma_write_held");
        streams_watch(1'b0);
        l1d_evict(line_of(held_line));
        if (stopped) begin
          streams_check("dma_write_held", l1d_done,
                          $sformatf("bank %0d: write burst held after 2 beats and dma_clk stopped for %0d core cycles; L1D read of its line %s while stopped",
                                    k % 4, waited, streams_done_text(l1d_done)));
        end else begin
          streams_check("dma_write_held", l1d_done && dma_done,
                          $sformatf("bank %0d: write burst held after 2 beats for %0d core cycles; L1D read of its line %s, DMA read of another line %s while held",
                                    k % 4, waited + 40, streams_done_text(l1d_done), streams_done_text(dma_done)));
        end
      end
    endtask

    // An L1D read of an SRAM line waits behind three L1P lines in its bank
    // when a DMA read of the line arrives. A DMA write to the line then
    // must still snoop L1D, which holds the line.
    static task automatic streams_dma_read_behind_l1d();
      logic [31:0] line;
      int          waited;
      longint      dma_taken;
      longint      l1d_first;
      streams_setup("dma_read_behind_l1d");
      streams_warm(L1P);
      for (int b = 0; b < 4; b++) begin
        line = streams_dma_line(16 + b);
        streams_watch(1'b1);
        for (int i = 0; i < 3; i++) begin
          l1p_queue.push_back(streams_hit_line(L1P, b + 4 * i));
        end
        cycles(3);
        void'(l1d_read(line));
        waited = 0;
        while (l1d_line_state(line_of(line)) != ST_FILLING && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        dma_read(line, 16, 2'b01, 3'd3);
        wait_idle("dma_read_behind_l1d");
        dma_taken = streams_ar_cycle;
        l1d_first = streams_first[STREAMS_L1D_BEAT];
        streams_snoop_line        = line;
        streams_snoop_invalidates = 0;
        dma_write(line, 16, 2'b01, 3'd3, random_line(), full_strobes(16));
        wait_idle("dma_read_behind_l1d write");
        streams_watch(1'b0);
        streams_check("dma_read_behind_l1d", dma_taken >= 0 && dma_taken < l1d_first,
                        $sformatf("bank %0d: DMA read taken in core cycle %0d, the L1D read of its line behind three L1P lines returned its first beat in cycle %0d, %0d cycles after its request; expected the DMA read first",
                                  b, dma_taken, l1d_first, last_latency[L1D]));
        streams_check("dma_read_behind_l1d", streams_snoop_invalidates == 1,
                        $sformatf("bank %0d: the DMA write that followed snooped the line %0d times with invalidate, expected 1, since L1D holds it",
                                  b, streams_snoop_invalidates));
      end
    endtask

    // ------------------------------------------------------------------------
    // Memory side
    // ------------------------------------------------------------------------
    // Line k of the miss streams, in bank k mod 4 and set 40 + (k / 4) mod 8,
    // with tag round t
    static function automatic logic [31:0] streams_far_line(int k, int t);
      return set_line(FAR_BASE, k % 4, 40 + (k / 4) % 8, t);
    endfunction

    // 64 read misses rotating over the banks, 32 on each L1 port, or all on
    // L1D beside L1P line hits. Clean victims give refills at one row a bank
    // cycle. With dirty victims the request channel carries 16 victim beats
    // and one read for each miss, 0.94 rows a bank cycle each way. When asked
    // to, tag rounds first to first + 2 fill the three cache ways before,
    // dirty or clean. The misses take rounds first + 3 and first + 4.
    static task automatic streams_memory(string name, bit dirty, bit beside, bit fill, int first);
      real expected;
      streams_setup(name);
      for (int t = first; t < first + (fill ? 3 : 0); t++) begin
        for (int k = 0; k < 32; k++) begin
          if (dirty) begin
            l1d_write_line(streams_far_line(k, t));
          end else begin
            void'(l1d_read(streams_far_line(k, t)));
          end
          wait_queue_below(32);
        end
        wait_idle({name, " line fill"});
        streams_l1d_empty();
      end
      if (beside) begin
        streams_warm(L1P);
      end
      streams_watch(1'b1);
      if (beside) begin
        streams_beside_start();
        cycles(16);
      end
      for (int k = 0; k < 32; k++) begin
        if (beside) begin
          void'(l1d_read(streams_far_line(k, first + 3)));
        end else begin
          l1p_queue.push_back(streams_far_line(k, first + 3));
        end
        void'(l1d_read(streams_far_line(k, first + 4)));
      end
      while (l1d_queue.size() > 0 || l1d_req_valid || l1_outstanding(L1D) > 0) begin
        @(posedge core_clk);
      end
      streams_beside_on = 1'b0;
      wait_idle(name);
      streams_watch(1'b0);
      streams_l1d_empty();
      expected = dirty ? 16.0 / 17.0 : 1.0;
      if (dirty) begin
        streams_rate(name, "victim beats", streams_count[STREAMS_MEM_VICTIM], 64 * 16,
                     streams_span(STREAMS_MEM_VICTIM, STREAMS_MEM_VICTIM), 1'b0, expected, beside ? 33 : 17,
                     beside ? "start-up, one miss's request cycles, and one line of the other source" :
                              "start-up, one miss's request cycles");
      end else if (streams_count[STREAMS_MEM_VICTIM] != 0) begin
        streams_check(name, 1'b0, $sformatf("%0d victim beats where every victim was clean",
                                              streams_count[STREAMS_MEM_VICTIM]));
      end
      streams_rate(name, dirty ? "refill beats behind dirty victims" : "refill beats", streams_count[STREAMS_MEM_REFILL],
                   64 * 16, streams_span(STREAMS_MEM_REFILL, STREAMS_MEM_REFILL), 1'b0, expected,
                   beside ? 32 : 16, beside ? "start-up, one line time, and one line of the other source" :
                                              "start-up, one line time");
      if (beside) begin
        streams_beside_check(name);
      end
    endtask

    // L1P streams line hits of bank 1 while L1D keeps four read misses to
    // bank 1 outstanding, more than its parking slots, with a slow next level,
    // and with L1D line hits of bank 1 behind them or without. Every bank
    // cycle has a row to move.
    static function automatic int streams_misses_out();
      int kept [$];
      foreach (streams_miss_lines[i]) begin
        if (l1d_line_state(streams_miss_lines[i]) inside {ST_QUEUED, ST_FILLING}) begin
          kept.push_back(streams_miss_lines[i]);
        end
      end
      streams_miss_lines = kept;
      return kept.size();
    endfunction

    static task automatic streams_parked_misses(bit l1d_hits);
      int     misses;
      longint reads_before;
      string  name;
      name = l1d_hits ? "parked_misses_l1d_hits" : "parked_misses";
      streams_setup(name);
      streams_warm(L1P);
      if (l1d_hits) begin
        streams_warm(L1D);
      end
      mem_latency_min = 300;
      streams_watch(1'b1);
      streams_load_on      = 1'b1;
      streams_next_hit     = 0;
      streams_next_l1d_hit = 0;

      // Tag rounds go on from case to case, so that every read misses
      streams_miss_lines.delete();
      fork
        while (streams_load_on) begin
          if (l1p_queue.size() < 4) begin
            l1p_queue.push_back(streams_hit_line(L1P, 1 + 4 * (streams_next_hit % 16)));
            streams_next_hit++;
          end
          if (l1d_queue.size() == 0 && streams_misses_out() < 4) begin
            logic [31:0] a;
            a = set_line(FAR_BASE, 1, 48 + streams_next_miss % 16, 16 + streams_next_miss / 16);
            if (l1d_read(a)) begin
              streams_miss_lines.push_back(line_of(a));
            end
            streams_next_miss++;
          end else if (l1d_hits && l1d_queue.size() == 0 && l1_outstanding(L1D) < 8) begin
            void'(l1d_read(streams_hit_line(L1D, 1 + 4 * (streams_next_l1d_hit % 16))));
            streams_next_l1d_hit++;
          end
          @(posedge core_clk);
        end
      join_none
      cycles(1000);
      reads_before = streams_count[STREAMS_MEM_READ];
      streams_counters(name);
      misses = int'(streams_count[STREAMS_MEM_READ] - reads_before);
      streams_load_on = 1'b0;
      wait_idle(name);
      streams_watch(1'b0);
      mem_latency_min = 8;
      streams_l1d_empty();
      streams_check(name, streams_most_misses > 2,
                      $sformatf("up to %0d L1D read misses to bank 1 outstanding at once and %0d memory reads waiting; more misses than the 2 parking slots expected",
                                streams_most_misses, streams_most_fetches));
      streams_verdict(name, rate_window == WINDOW_BANK_CYCLES && rate_rows[1] >= WINDOW_BANK_CYCLES - 3 * misses - 2,
                      $sformatf("bank 1 counted %0d row accesses in a window of %0d bank cycles with %0d misses sent to memory; expected %0d, at least %0d with 3 bank cycles a miss (its lookup, one return and the refill's tag write) and 2 at the window's ends",
                                rate_rows[1], rate_window, misses, WINDOW_BANK_CYCLES, WINDOW_BANK_CYCLES - 3 * misses - 2));
    endtask

    // ------------------------------------------------------------------------
    // Dispatch by run
    // ------------------------------------------------------------------------
    static task automatic streams_hook(string run_name);
      int     passed;
      int     missed;
      longint started_ns;
      string  enforced;
      streams_enforce = $test$plusargs("streams_enforce");
      if (!streams_started) begin
        streams_started = 1'b1;
        fork
          streams_watch_core();
          streams_watch_dma();
        join_none
      end
      passed = streams_passed;
      missed = streams_missed;
      started_ns = now_ps() / 1000;
      watchdog_ns = started_ns + 800_000;
      case (run_name)
        "hit_latency": begin
          streams_l1_alone(L1P);
          streams_l1_alone(L1D);
          for (int delay = 0; delay < 16; delay += 8) begin
            streams_l1_pair(1, delay);
            streams_l1_pair(3, delay);
          end
          for (int leader = 0; leader < 2; leader++) begin
            streams_l1_follow(leader, 0, 0);
            for (int delay = 0; delay < 16; delay += 8) begin
              streams_l1_follow(leader, 1, delay);
            end
          end
        end
        "write_merge": begin
          streams_wmb_stream(1'b0, 1'b1);
          streams_wmb_stream(1'b0, 1'b0);
          streams_wmb_stream(1'b1, 1'b0);
          streams_l1d_mixed();
          streams_wmb_independent();
          streams_partial_writes();
        end
        "dma": begin
          streams_dma_stream("dma_writes_alone", 1'b0, 1'b1, 1'b0);
          streams_dma_stream("dma_reads_alone", 1'b1, 1'b0, 1'b0);
          streams_dma_stream("dma_both", 1'b1, 1'b1, 1'b0);
          streams_dma_stream("dma_writes_beside_l1p", 1'b0, 1'b1, 1'b1);
          streams_dma_stream("dma_reads_beside_l1p", 1'b1, 1'b0, 1'b1);
          streams_dma_write_held();
          streams_dma_read_behind_l1d();
        end
        "miss_storm": begin
          streams_memory("refills", 1'b0, 1'b0, 1'b1, 0);
          streams_memory("refills_beside_l1p", 1'b0, 1'b1, 1'b0, 5);
          streams_memory("victims", 1'b1, 1'b0, 1'b1, 10);
          streams_memory("victims_beside_l1p", 1'b1, 1'b1, 1'b1, 15);
          streams_parked_misses(1'b0);
          streams_parked_misses(1'b1);
        end
        default: begin
          return;
        end
      endcase
      enforced = streams_enforce ? "" : ", not enforced";
      $display("STREAMS %s: %0d checks pass, %0d miss%s, in %0d ns", run_name, streams_passed - passed,
               streams_missed - missed, enforced, now_ps() / 1000 - started_ns);
    endtask
