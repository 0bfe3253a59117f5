// ============================================================================
// issoire_l2c_completion.svh : directed cases of write completion
// ============================================================================

    // ------------------------------------------------------------------------
    // Case verdicts
    // ------------------------------------------------------------------------
    // Each case prints its failures in verdict lines of its own, because the
    // bench shows only its first 20 errors
    static string       completion_case   = "";
    static string       completion_notes [$];
    static int          completion_cases  = 0;
    static int          completion_failed = 0;
    static logic [63:0] completion_rdata [16];
    static int          completion_rbeats = 0;

    static function automatic void completion_begin(string name);
      completion_case = name;
      completion_notes.delete();
    endfunction

    static function automatic void completion_note(string text);
      fail($sformatf("%s: %s", completion_case, text));
      completion_notes.push_back(text);
    endfunction

    static function automatic void completion_verdict();
      completion_cases++;
      if (completion_notes.size() == 0) begin
        $display("%s: pass", completion_case);
        return;
      end
      completion_failed++;
      foreach (completion_notes[i]) begin
        $display("%s: FAIL %s", completion_case, completion_notes[i]);
      end
    endfunction

    static function automatic void completion_summary(string run_name);
      $display("%s: %0d of %0d cases failed", run_name, completion_failed, completion_cases);
    endfunction

    // ------------------------------------------------------------------------
    // Byte checks against the image
    // ------------------------------------------------------------------------
    // Known bytes of beats against their newest versions, with the first
    // wrong byte and the count of wrong bytes in one note
    static int    completion_wrong = 0;
    static string completion_byte  = "";

    static function automatic void completion_beat(logic [31:0] a, logic [63:0] got);
      version_t v;
      v = latest(a);
      for (int b = 0; b < 8; b++) begin
        if (v.known[b] && v.data[8*b +: 8] !== got[8*b +: 8]) begin
          if (completion_wrong == 0) begin
            completion_byte = $sformatf("byte %h expected %h, got %h", {a[31:3], 3'(b)}, v.data[8*b +: 8],
                                        got[8*b +: 8]);
          end
          completion_wrong++;
        end
      end
    endfunction

    static function automatic void completion_bytes(string what);
      if (completion_wrong > 0) begin
        completion_note($sformatf("%s: %s (%0d bytes differ from the written data)", what, completion_byte,
                                  completion_wrong));
      end
      completion_wrong = 0;
    endfunction

    static function automatic void completion_line(string what, logic [31:0] line, logic [1023:0] got);
      for (int k = 0; k < 16; k++) begin
        completion_beat(line + 32'(8 * k), got[64*k +: 64]);
      end
      completion_bytes($sformatf("%s of line %h", what, line));
    endfunction

    // R beats of the one DMA read in flight
    static task automatic completion_collect(int beats);
      int waited;
      completion_rbeats = 0;
      waited = 0;
      while (completion_rbeats < beats && waited < 20000) begin
        @(posedge dma_clk);
        waited++;
        if (dma_rvalid && dma_rready) begin
          completion_rdata[completion_rbeats] = dma_rdata;
          completion_rbeats++;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Run dma_bresp_order, reads sent on the response of a DMA write
    // ------------------------------------------------------------------------
    // On the B handshake of the only write in flight, L1P reads the line
    // within two core cycles and the DMA master reads it two dma_clk cycles
    // later, from the line's start or from the write's last row. Both must
    // return the written bytes.
    static task automatic completion_bresp(logic [31:0] a, int beats, int l1p_delay, int read_kind);
      logic [31:0] line;
      logic [31:0] last_row;
      logic [31:0] read_addr;
      logic [1:0]  read_burst;
      int          read_beats;
      int          done_before;
      int          waited;
      longint      b_ps;
      longint      accept_ps;
      real         after;
      burst_t      probe;
      line     = {a[31:7], 7'b0};
      last_row = a + 32'(8 * (beats - 1));
      last_row = {last_row[31:4], 4'b0};
      case (read_kind)
        0: begin
          read_addr  = line;
          read_beats = 16;
          read_burst = 2'b01;
        end
        1: begin
          read_addr  = last_row;
          read_beats = 16;
          read_burst = 2'b10;
        end
        default: begin
          read_addr  = last_row;
          read_beats = int'((line + 32'd128 - last_row) / 8);
          read_burst = 2'b01;
        end
      endcase
      done_before = l1_done[L1P];
      dma_write(a, beats, 2'b01, 3'd3, random_line(), full_strobes(beats));

      // B handshake
      waited = 0;
      do begin
        @(posedge dma_clk);
        waited++;
      end while (!(dma_bvalid && dma_bready) && waited < 20000);
      if (waited >= 20000) begin
        completion_note($sformatf("DMA write of %h never answered", a));
        return;
      end
      b_ps = now_ps();

      // Both reads
      fork
        begin
          @(posedge dma_clk);
          dma_read(read_addr, read_beats, read_burst, 3'd3);
        end
        completion_collect(read_beats);
      join_none
      repeat (l1p_delay) @(posedge core_clk);
      l1p_queue.push_back(line);
      wait_idle({completion_case, ": reads after the write response"});
      wait fork;

      // L1P acceptance, from the read's own record
      accept_ps = -1;
      for (int i = 0; i < 16; i++) begin
        if (l1_reads[L1P][i].addr == line && l1_reads[L1P][i].t_accept > b_ps) begin
          accept_ps = l1_reads[L1P][i].t_accept;
        end
      end
      after = real'(accept_ps - b_ps) / (core_period * 1000.0);
      $display("%s: %0d-beat write at %h, L1P read accepted %0.1f core cycles after the B handshake, DMA read of %0d beats at %h",
               completion_case, beats, a, after, read_beats, read_addr);
      if (accept_ps < 0 || after > 3.0) begin
        completion_note($sformatf("the L1P read of %h was not accepted within two core cycles of the B handshake",
                                  line));
      end

      // Written bytes on both reads
      if (l1_done[L1P] != done_before + 1) begin
        completion_note($sformatf("the L1P read of %h did not complete", line));
      end else begin
        completion_line("L1P read", line, l1_line_data[L1P]);
      end
      if (completion_rbeats != read_beats) begin
        completion_note($sformatf("the DMA read of %h returned %0d of %0d beats", read_addr, completion_rbeats,
                                  read_beats));
      end else begin
        probe.addr  = read_addr;
        probe.len   = 8'(read_beats - 1);
        probe.burst = read_burst;
        for (int k = 0; k < read_beats; k++) begin
          completion_beat(burst_beat_addr(probe, k), completion_rdata[k]);
        end
        completion_bytes($sformatf("DMA read of %0d beats at %h", read_beats, read_addr));
      end
    endtask

    // Write that ends in the row after its first: two beats from a high beat,
    // or three from either beat of a row
    static function automatic logic [31:0] completion_start(logic [31:0] line, int beats);
      int row;
      row = random_below(7);
      if (beats == 2) begin
        return line + 32'(16 * row + 8);
      end
      return line + 32'(16 * row + 8 * random_below(2));
    endfunction

    static task automatic run_dma_bresp_order();
      int          rounds     = 8;
      int          stall_sets = 2 + 3 + 2;
      int          bank;
      int          stall_gap;
      int          beats;
      int          density;
      int unsigned case_seed;
      logic [31:0] line;
      logic [31:0] a;
      watchdog_ns = 1_500_000;
      set_way_mode(4'b0110);
      fill_window_lines(1, 0, 32);
      fill_window_lines(2, 0, 32);

      // No cache operation. Write misses to new lines of the bank under a slow
      // next level take its whole slot pool, with the first two refills
      // stall_gap core cycles apart, so the bank returns one request credit
      // at each refill.
      for (int round = 0; round < rounds; round++) begin
        case_seed = seed * 100 + round;
        reseed(case_seed);
        bank      = 1 + random_below(3);
        line      = window_line(1 + random_below(2), bank + 4 * random_below(8));
        beats     = 2 + random_below(2);
        a         = completion_start(line, beats);
        stall_gap = 40 + random_below(80);
        completion_begin($sformatf("dma_bresp_order seed %0d, no cache operation", case_seed));
        mem_latency_min = 300;
        for (int k = 0; k < stall_sets; k++) begin
          void'(l1d_miss_write(set_line(FAR_BASE, bank, 8 + 7 * round + k, 0) + 32'(8 * k),
                               {random32(), random32()}, 8'hff));
          cycles(k == 0 ? stall_gap : 4);
        end
        cycles(20);
        completion_bresp(a, beats, random_below(2), random_below(3));
        mem_latency_min = 8;
        wait_idle({completion_case, ": misses behind the slow next level"});
        completion_verdict();
      end

      // Flush of both cache ways over lines of every bank, a quarter to three
      // quarters of them dirty. The sweep's set operations then take most
      // grants of the written bank, and the others go to the DMA read first.
      for (int round = 0; round < rounds; round++) begin
        logic [31:0] status;
        longint      start;
        case_seed = seed * 100 + rounds + round;
        reseed(case_seed);
        bank    = random_below(4);
        line    = window_line(1 + random_below(2), bank + 4 * random_below(8));
        beats   = 2 + random_below(2);
        a       = completion_start(line, beats);
        density = 25 * (1 + round % 3);
        completion_begin($sformatf("dma_bresp_order seed %0d, CACHE_OP %h running over %0d%% dirty lines",
                                   case_seed, {~way_sram, 4'h2}, density));
        for (int s = 0; s < 64; s++) begin
          for (int b = 0; b < 4; b++) begin
            for (int t = 0; t < 2; t++) begin
              if (chance(density)) begin
                l1d_write_line(set_line(DATA_BASE, b, s, t));
              end
            end
          end
        end
        wait_idle({completion_case, ": dirty lines"}, 40000);
        cfg_write(REG_CACHE_OP, {24'h0, ~way_sram, 4'h2}, RESP_OKAY);
        cycles(300 + random_below(2000));
        cfg_read(REG_STATUS, status, RESP_OKAY);
        if (!status[8]) begin
          completion_note("the flush ended before the DMA write");
        end
        completion_bresp(a, beats, random_below(2), random_below(3));
        start = cycle;
        do begin
          cfg_read(REG_STATUS, status, RESP_OKAY);
        end while (status[8] && cycle - start < 40000);
        if (status[8]) begin
          completion_note("the flush never finished");
        end
        completion_verdict();
      end
      completion_summary("dma_bresp_order");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run way_change_writes, L1D write-backs just ahead of a change to all SRAM
    // ------------------------------------------------------------------------
    // Three lines of one bank that L2 does not hold are written back, and
    // delay core cycles after the last write beat is taken WAY_MODE is
    // written to 0xF, then back. With with_reads an L1P and an L1D line read
    // of new lines of the bank are accepted just before that write starts.
    // L1D then reads the written lines again from the next level.
    static task automatic completion_change(logic [3:0] mode, int bank, int delay, int tag, bit with_reads);
      logic [31:0] lines [3];
      logic [31:0] code;
      logic [31:0] data;
      logic [31:0] log_value;
      int          errors_before;
      int          waited;
      longint      last_write;
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      for (int i = 0; i < 3; i++) begin
        lines[i] = set_line(FAR_BASE, bank, random_below(4), 3 * tag + i);
        l1d_write_line(lines[i]);
      end
      code = set_line(FAR_BASE + 32'h0400_0000, bank, random_below(4), tag);
      data = set_line(FAR_BASE + 32'h0800_0000, bank, random_below(4), tag);

      // Write-backs taken, then the reads just ahead of the WAY_MODE write
      waited = 0;
      while ((l1d_queue.size() > 0 || l1d_req_valid) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      last_write = cycle;
      cycles(delay);
      if (with_reads) begin
        l1p_queue.push_back(code);
        void'(l1d_read(data));
      end
      waited = 0;
      while ((l1p_queue.size() > 0 || l1p_req_valid || l1d_queue.size() > 0 || l1d_req_valid) && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      $display("%s: lines %h %h %h, WAY_MODE %h to f written %0d core cycles after the last write beat",
               completion_case, lines[0], lines[1], lines[2], mode, cycle - last_write);
      way_mode_write(4'hf);
      way_mode_wait(4'hf);
      wait_idle({completion_case, ": reads across the change to all SRAM"});
      way_mode_write(mode);
      way_mode_wait(mode);
      l1d_evict(line_of(data));

      // The written lines back from the next level
      for (int i = 0; i < 3; i++) begin
        void'(l1d_read(lines[i]));
      end
      wait_idle({completion_case, ": reads of the written lines"});
      for (int i = 0; i < 3; i++) begin
        int x;
        x = line_of(lines[i]);
        if (l1d_line_state(x) != ST_CLEAN) begin
          completion_note($sformatf("L1D read of %h did not fill the line", lines[i]));
        end else begin
          completion_line("L1D read", lines[i], l1d_data[x]);
        end
        l1d_evict(x);
      end
      if (l1_errors[L1P] + l1_errors[L1D] != errors_before) begin
        completion_note($sformatf("%0d error responses to the L1P read of %h and the L1D read of %h, none expected",
                                  l1_errors[L1P] + l1_errors[L1D] - errors_before, code, data));
      end
      cfg_read(REG_ERR_LOG, log_value, RESP_OKAY);
      if (log_value !== 32'h0) begin
        completion_note($sformatf("ERR_LOG reads %h (%0d errors, first in bank %0d set %0d way %0d), 0 expected",
                                  log_value, log_value[31:16], log_value[2:1], log_value[8:3], log_value[10:9]));
        cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      end
    endtask

    static task automatic run_way_change_writes();
      logic [3:0]  modes [4] = '{4'b0110, 4'b1110, 4'b0110, 4'b0000};
      int          passes = 2;
      int          round;
      int unsigned case_seed;
      logic [3:0]  mode;
      watchdog_ns = 4_000_000;
      for (int pass = 0; pass < passes; pass++) begin
        for (int delay = 0; delay <= 24; delay++) begin
          round     = 25 * pass + delay;
          case_seed = seed * 100 + round;
          reseed(case_seed);
          mode = modes[round % 4];
          if (way_sram != mode) begin
            set_way_mode(mode);
          end
          completion_begin($sformatf("way_change_writes seed %0d, delay %0d, WAY_MODE %h%s", case_seed, delay, mode,
                                     pass == 1 ? ", L1 reads ahead" : ""));
          completion_change(mode, random_below(4), delay, round, pass == 1);
          completion_verdict();
        end
      end
      completion_summary("way_change_writes");
      set_way_mode(4'b0000);
      final_flush_check("way change writes");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run way_change_dma, DMA bursts admitted just ahead of a way change
    // ------------------------------------------------------------------------
    // Way q is in SRAM mode. Three DMA reads and then a DMA write of its
    // quarter are taken on AXI, and delay core cycles after the write's last
    // beat WAY_MODE turns way q to cache mode, alone or with every other way
    // to SRAM. L1P misses under a slow next level keep the crossbar busy
    // across the WAY_MODE write. With hold set, the DMA master holds rready, so
    // the third read waits for R FIFO room, and L1D holds the write's snoop
    // answer. Both holds last until the change has ended (or change_limit core
    // cycles) and L1D has allocated lines in the sets of both bursts. Those
    // lines must then read as the next level or L1D wrote them, and the reads
    // of the quarter as written before the change.
    localparam int CHANGE_LIMIT = 6000;

    static logic [63:0] change_rdata [48];
    static logic [1:0]  change_rresp [48];
    static int          change_rbeats = 0;
    static logic [1:0]  change_bresp  = 2'b00;
    static bit          change_bseen  = 1'b0;

    // R beats of the reads and the B response of the write
    static task automatic change_collect(int beats);
      int waited;
      change_rbeats = 0;
      change_bseen  = 1'b0;
      waited = 0;
      while ((change_rbeats < beats || !change_bseen) && waited < 60000) begin
        @(posedge dma_clk);
        waited++;
        if (dma_rvalid && dma_rready && change_rbeats < beats) begin
          change_rdata[change_rbeats] = dma_rdata;
          change_rresp[change_rbeats] = dma_rresp;
          change_rbeats++;
        end
        if (dma_bvalid && dma_bready) begin
          change_bresp = dma_bresp;
          change_bseen = 1'b1;
        end
      end
    endtask

    // Core cycles of the write's snoop request and of cfg_bvalid of the
    // WAY_MODE write
    static longint change_snoop_cycle  = -1;
    static longint change_bvalid_cycle = -1;
    static bit     change_armed        = 1'b0;

    static task automatic change_watch(logic [31:0] line);
      int waited;
      change_snoop_cycle  = -1;
      change_bvalid_cycle = -1;
      waited = 0;
      while ((change_snoop_cycle < 0 || change_bvalid_cycle < 0) && waited < 8000) begin
        @(posedge core_clk);
        waited++;
        if (snp_req_valid && snp_req_ready && snp_req_addr[31:7] == line[31:7] && change_snoop_cycle < 0) begin
          change_snoop_cycle = cycle;
        end
        if (change_armed && cfg_bvalid && change_bvalid_cycle < 0) begin
          change_bvalid_cycle = cycle;
        end
      end
    endtask

    static task automatic completion_dma_change(int q, logic [3:0] new_mode, int delay, int tag, bit hold);
      logic [31:0]   reads [3];
      logic [31:0]   target;
      logic [31:0]   lines [$];
      logic [1023:0] expected [3];
      logic [1023:0] written;
      logic [31:0]   status;
      logic [31:0]   log_value;
      logic [31:0]   line;
      int            pick;
      int            errors_before;
      logic [3:0]    old_mode;
      int            waited;
      int            dma_bytes;
      bit            strict;
      bit            finished;
      longint        start;
      longint        taken;
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      old_mode      = way_sram;

      // Quarter contents, and the write's line out of the snoop history
      pick     = random_below(32);
      reads[0] = window_line(q, 128 + 4 * pick);
      reads[1] = window_line(q, 128 + 4 * pick + 1);
      reads[2] = window_line(q, 128 + 4 * ((pick + 7) % 32) + 2);
      target   = window_line(q, 128 + 4 * ((pick + 13) % 32) + 3);
      written  = random_line();
      for (int k = 0; k < 3; k++) begin
        dma_write(reads[k], 16, 2'b01, 3'd3, random_line(), full_strobes(16));
      end
      wait_dma_idle({completion_case, ": quarter fill"});
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 16; j++) begin
          version_t v;
          v = latest(reads[k] + 32'(8 * j));
          expected[k][64*j +: 64] = v.data;
        end
      end
      void'(l1d_read(target));
      wait_idle({completion_case, ": L1D read of the write's line"});
      l1d_evict(line_of(target));

      // Reads of the quarter, then misses behind a slow next level
      dma_rready_hold = hold;
      fork
        change_collect(48);
      join_none
      for (int k = 0; k < 3; k++) begin
        dma_read(reads[k], 16, 2'b01, 3'd3);
      end
      cycles(120);
      mem_latency_min = 200;
      for (int k = 0; k < 6; k++) begin
        l1p_queue.push_back(set_line(FAR_BASE + 32'h0e00_0000, random_below(4), random_below(64), 8 * tag + k));
      end
      cycles(4);

      // Write taken on AXI, then WAY_MODE
      snoop_hold   = hold;
      change_armed = 1'b0;
      fork
        change_watch(target);
      join_none
      dma_write(target, 16, 2'b01, 3'd3, written, full_strobes(16));
      waited = 0;
      while ((dma_aw_queue.size() > 0 || dma_w_queue.size() > 0) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      taken = cycle;
      cycles(delay);
      foreach (dma_writes[i]) begin
        if (dma_writes[i].addr == target) begin
          dma_writes[i].either = 1'b1;
        end
      end
      change_armed = 1'b1;
      way_mode_write(new_mode);

      // A write whose snoop was sent before the edge on which DMA accesses see
      // the change passed its mode check earlier, so only OKAY is due.
      // Otherwise the port may see the quarter changing first and answer
      // SLVERR.
      waited = 0;
      while (change_bvalid_cycle < 0 && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      strict = change_snoop_cycle >= 0 && change_snoop_cycle + 1 < change_bvalid_cycle;
      $display("%s: reads %h %h %h, write %h, WAY_MODE %h to %h written %0d core cycles after the last W beat, snoop sent %0d core cycles before cfg_bvalid",
               completion_case, reads[0], reads[1], reads[2], target, old_mode, new_mode, delay,
               change_snoop_cycle < 0 ? -1 : change_bvalid_cycle - change_snoop_cycle);
      mem_latency_min = 8;

      // Change over, or the holds are what it waits for
      start = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[7:4] != 4'b0000 && cycle - start < CHANGE_LIMIT);
      finished = status[7:4] == 4'b0000;
      if (!finished) begin
        snoop_hold      = 1'b0;
        dma_rready_hold = 0;
        way_mode_wait(new_mode);
      end

      // Lines allocated in the sets of the write and the third read
      foreach (reads[k]) begin
        if (k == 2) begin
          for (int t = 0; t < 4; t++) begin
            lines.push_back(set_line(FAR_BASE + 32'h0c00_0000, int'(reads[k][8:7]), int'(reads[k][14:9]), 8 * tag + t));
          end
        end
      end
      for (int t = 0; t < 4; t++) begin
        lines.push_back(set_line(FAR_BASE + 32'h0c00_0000, int'(target[8:7]), int'(target[14:9]), 8 * tag + 4 + t));
      end
      foreach (lines[i]) begin
        if (i % 4 == 0) begin
          l1d_write_line(lines[i]);
        end else begin
          void'(l1d_read(lines[i]));
        end
      end
      waited = 0;
      while (!l1_idle() && waited < 8000) begin
        @(posedge core_clk);
        waited++;
      end
      foreach (lines[i]) begin
        l1d_evict(line_of(lines[i]));
      end
      snoop_hold      = 1'b0;
      dma_rready_hold = 0;
      wait_idle({completion_case, ": bursts and allocations across the change"});
      wait fork;

      // Cacheable lines from L2 or the next level, newest first, so that
      // no read evicts a line allocated across the change before it is read
      for (int i = lines.size() - 1; i >= 0; i--) begin
        void'(l1d_read(lines[i]));
      end
      wait_idle({completion_case, ": reads of the allocated lines"});
      foreach (lines[i]) begin
        int x;
        x = line_of(lines[i]);
        if (l1d_line_state(x) != ST_CLEAN) begin
          completion_note($sformatf("L1D read of %h did not fill the line", lines[i]));
          continue;
        end
        dma_bytes = 0;
        for (int j = 0; j < 16; j++) begin
          dma_bytes += (l1d_data[x][64*j +: 64] === written[64*j +: 64]) ? 8 : 0;
        end
        if (dma_bytes > 0) begin
          completion_note($sformatf("L1D read of %h returns %0d bytes of the DMA write to %h", lines[i], dma_bytes,
                                    target));
        end
        completion_line("L1D read", lines[i], l1d_data[x]);
        l1d_evict(x);
      end

      // Reads of the quarter as written before the change
      if (change_rbeats != 48) begin
        completion_note($sformatf("the DMA reads returned %0d of 48 beats", change_rbeats));
      end else begin
        for (int k = 0; k < 3; k++) begin
          int wrong;
          int slverr;
          wrong  = 0;
          slverr = 0;
          for (int j = 0; j < 16; j++) begin
            if (change_rresp[16 * k + j] != RESP_OKAY) begin
              slverr++;
            end else if (change_rdata[16 * k + j] !== expected[k][64*j +: 64]) begin
              wrong++;
            end
          end
          if (slverr > 0) begin
            completion_note($sformatf("DMA read of %h, accepted before the WAY_MODE write, got %0d error beats",
                                      reads[k], slverr));
          end
          if (wrong > 0) begin
            completion_note($sformatf("DMA read of %h returns %0d beats that differ from the quarter's data", reads[k],
                                      wrong));
          end
        end
      end

      // Write response
      if (!change_bseen) begin
        completion_note($sformatf("DMA write of %h never answered", target));
      end else if (change_bresp != RESP_OKAY && !(change_bresp == RESP_SLVERR && !strict)) begin
        completion_note($sformatf("DMA write of %h answered %0d, OKAY due", target, change_bresp));
      end
      if (hold) begin
        $display("%s: DMA write answered %0d, change %0s", completion_case, change_bresp,
                 finished ? "over before the holds ended" : "waited for the holds");
      end else begin
        $display("%s: DMA write answered %0d", completion_case, change_bresp);
      end

      if (l1_errors[L1P] + l1_errors[L1D] != errors_before) begin
        completion_note($sformatf("%0d L1 error responses, none expected", l1_errors[L1P] + l1_errors[L1D] - errors_before));
      end
      cfg_read(REG_ERR_LOG, log_value, RESP_OKAY);
      if (log_value !== 32'h0) begin
        completion_note($sformatf("ERR_LOG reads %h (%0d errors, first in bank %0d set %0d way %0d), 0 expected",
                                  log_value, log_value[31:16], log_value[2:1], log_value[8:3], log_value[10:9]));
        cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      end
    endtask

    static task automatic run_way_change_dma();
      int          passes = 2;
      int          round;
      int          q;
      int unsigned case_seed;
      logic [3:0]  old_mode;
      logic [3:0]  new_mode;
      watchdog_ns = 8_000_000;
      for (int pass = 0; pass < passes; pass++) begin
        for (int delay = 0; delay <= 24; delay++) begin
          round     = 25 * pass + delay;
          case_seed = seed * 100 + round;
          reseed(case_seed);
          q      = random_below(4);
          old_mode = 4'(1 << q);
          new_mode = round % 2 == 0 ? ~old_mode : 4'b0000;
          if (way_sram != old_mode) begin
            set_way_mode(old_mode);
          end
          if (pass == 1) begin
            completion_begin($sformatf("way_change_dma seed %0d, delay %0d, WAY_MODE %h to %h, rready and snoop answer held",
                                       case_seed, delay, old_mode, new_mode));
          end else begin
            completion_begin($sformatf("way_change_dma seed %0d, delay %0d, WAY_MODE %h to %h", case_seed, delay,
                                       old_mode, new_mode));
          end
          completion_dma_change(q, new_mode, delay, round, pass == 1);
          completion_verdict();
        end
      end
      completion_summary("way_change_dma");
      set_way_mode(4'b0000);
      final_flush_check("way change DMA");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run way_change_snoop, a way change while a burst's snoop waits for a write-back
    // ------------------------------------------------------------------------
    // L1D holds a dirty line of a quarter in SRAM mode, and a two-beat WRAP
    // burst of the line is taken. L1D starts to write the line back once the
    // burst's snoop is taken, and answers the snoop after the last beat. L1D
    // stops after a set number of beats, WAY_MODE turns the quarter's way to
    // cache mode, and the remaining beats follow once the write is answered,
    // with an L1D read of the line right behind them. The burst, the
    // write-back and the read must complete as without the change, and the
    // read must return the line as written back with the DMA write's bytes
    // over it. The L1 channels stay open while a change waits for earlier
    // bursts, so the read is one of the accesses before the change.
    localparam int DRAIN_LIMIT = 8000;

    static logic [63:0] drain_rdata [2];
    static logic [1:0]  drain_rresp [2];
    static int          drain_rbeats     = 0;
    static logic [1:0]  drain_bresp      = 2'b00;
    static bit          drain_bseen      = 1'b0;
    static bit          drain_collecting = 1'b0;
    static bit          drain_stuck      = 1'b0;

    // R beats or the B response of the one burst in flight
    static task automatic drain_collect(bit write);
      drain_rbeats = 0;
      drain_bseen  = 1'b0;
      while (drain_collecting && (write ? !drain_bseen : drain_rbeats < 2)) begin
        @(posedge dma_clk);
        if (dma_rvalid && dma_rready && drain_rbeats < 2) begin
          drain_rdata[drain_rbeats] = dma_rdata;
          drain_rresp[drain_rbeats] = dma_rresp;
          drain_rbeats++;
        end
        if (dma_bvalid && dma_bready) begin
          drain_bresp = dma_bresp;
          drain_bseen = 1'b1;
        end
      end
    endtask

    // Bytes of a line that differ, with the first of them in one note
    static function automatic void drain_compare(string what, logic [31:0] line, logic [1023:0] got,
                                                 logic [1023:0] want);
      int    wrong;
      string first;
      wrong = 0;
      for (int b = 0; b < 128; b++) begin
        if (got[8*b +: 8] !== want[8*b +: 8]) begin
          if (wrong == 0) begin
            first = $sformatf("byte %h expected %h, got %h", line + 32'(b), want[8*b +: 8], got[8*b +: 8]);
          end
          wrong++;
        end
      end
      if (wrong > 0) begin
        completion_note($sformatf("%s: %s (%0d bytes differ)", what, first, wrong));
      end
    endfunction

    static task automatic completion_drain(logic [31:0] line, logic [31:0] start, logic [3:0] old_mode,
                                           logic [3:0] new_mode, bit write, int taken, int tag);
      burst_t        probe;
      logic [1023:0] written_back;
      logic [1023:0] expected;
      logic [1023:0] dma_data;
      logic [127:0]  dma_strb;
      logic [31:0]   code;
      logic [31:0]   data;
      logic [31:0]   status;
      logic [31:0]   log_value;
      logic [31:0]   rdata;
      logic [1:0]    resp;
      string         kind;
      int            x;
      int            errors_before;
      int            slverr_before;
      int            reads_before;
      int            code_before;
      int            at_write;
      int            waited;
      bit            beats_done;
      bit            snoop_done;
      bit            burst_done;
      bit            read_done;
      bit            finished;
      bit            readies;
      longint        answered;
      longint        change_start;
      x             = line_of(line);
      drain_stuck   = 1'b0;
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      slverr_before = dma_slverr;
      kind          = "read";
      if (write) begin
        kind = "write";
      end
      if (way_sram != old_mode) begin
        set_way_mode(old_mode);
      end

      // Dirty line in L1D. The stores go to the line directly, because
      // l1d_local_write keeps L1D off the lines that other runs give to DMA
      // writes, and this run orders the two through the snoop.
      void'(l1d_read(line));
      wait_idle({completion_case, ": L1D read of the line"}, 4000);
      if (l1d_line_state(x) != ST_CLEAN) begin
        completion_note($sformatf("L1D read of %h did not fill the line", line));
        drain_stuck = 1'b1;
        return;
      end
      for (int k = 0; k < 16; k++) begin
        logic [63:0] beat;
        beat = {random32(), random32()};
        l1d_data[x][64*k +: 64] = beat;
        void'(write_beat(line + 32'(8 * k), beat, 8'hff, now_ps(), now_ps()));
      end
      l1d_state[x] = ST_DIRTY;
      written_back = l1d_data[x];

      // Burst taken, its snoop held
      probe.addr  = start;
      probe.len   = 8'd1;
      probe.burst = 2'b10;
      dma_data    = random_line();
      dma_strb    = {112'h0, 8'h5a, 8'hff};
      expected    = written_back;
      if (write) begin
        for (int k = 0; k < 2; k++) begin
          int j;
          j = int'(burst_beat_addr(probe, k) - line) / 8;
          for (int b = 0; b < 8; b++) begin
            if (dma_strb[8*k + b]) begin
              expected[64*j + 8*b +: 8] = dma_data[64*k + 8*b +: 8];
            end
          end
        end
      end
      snoop_hold            = 1'b1;
      snoop_drain_writeback = 1'b1;
      drain_collecting      = 1'b1;
      fork
        drain_collect(write);
      join_none
      if (write) begin
        dma_write(start, 2, 2'b10, 3'd3, dma_data, dma_strb);
      end else begin
        dma_read(start, 2, 2'b10, 3'd3);
      end
      waited = 0;
      while (!(snoop_pending.size() > 0 && snoop_pending[0].addr == line) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) begin
        completion_note($sformatf("no snoop of %h for the DMA %s of %h", line, kind, start));
        drain_stuck = 1'b1;
        return;
      end
      if (snoop_pending[0].inv != write) begin
        completion_note($sformatf("snoop of %h for a DMA %s with snp_req_inv %0d", line, kind,
                                  snoop_pending[0].inv));
      end

      // Write-back stopped after the set number of beats, the read queued behind it
      l1d_request_budget = taken;
      l1d_evict(x);
      l1d_push(1'b0, line, '0, '0);
      snoop_hold   = 1'b0;
      reads_before = l1_done[L1D];
      waited = 0;
      while (!(l1d_evict_left[x] == 16 - taken && !l1d_req_valid) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) begin
        completion_note($sformatf("%0d of the first %0d write-back beats of %h taken before the WAY_MODE write",
                                  16 - l1d_evict_left[x], taken, line));
        drain_stuck = 1'b1;
        return;
      end

      // WAY_MODE written while the rest of the write-back waits in L1D. The
      // bench keeps the old mode, with the changing quarters open to either
      // outcome, until the change is seen to end.
      way_uncertain = old_mode ^ new_mode;
      cfg_access(1'b1, REG_WAY_MODE, {28'h0, new_mode}, rdata, resp);
      at_write = 16 - l1d_evict_left[x];
      l1d_request_budget = -1;
      answered = cycle;
      if (resp !== RESP_OKAY) begin
        completion_note($sformatf("WAY_MODE write of %h answered %0d, OKAY due", new_mode, resp));
      end
      if (at_write != taken) begin
        completion_note($sformatf("%0d write-back beats taken before the WAY_MODE answer, %0d intended", at_write,
                                  taken));
      end

      // Write-back, snoop answer, burst and read
      do begin
        @(posedge core_clk);
        beats_done = l1d_evict_left[x] == 0;
        snoop_done = snoop_pending.size() == 0;
        burst_done = write ? drain_bseen : drain_rbeats == 2;
        read_done  = l1_done[L1D] > reads_before;
      end while (!(beats_done && snoop_done && burst_done && read_done) && cycle - answered < DRAIN_LIMIT);
      drain_collecting = 1'b0;
      if (!beats_done) begin
        completion_note($sformatf("%0d of 16 write-back beats of %h taken, the rest not taken within %0d core cycles of the WAY_MODE answer",
                                  16 - l1d_evict_left[x], line, DRAIN_LIMIT));
      end
      if (!snoop_done) begin
        completion_note($sformatf("snoop of %h not answered", line));
      end
      if (!burst_done && write) begin
        completion_note($sformatf("DMA write of %h not answered", start));
      end
      if (!burst_done && !write) begin
        completion_note($sformatf("DMA read of %h returned %0d of 2 beats", start, drain_rbeats));
      end
      if (!read_done) begin
        completion_note($sformatf("L1D read of %h behind the write-back not answered", line));
      end

      // Change over, then both L1 request channels open
      change_start = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[7:4] != 4'b0000 && cycle - change_start < CHANGE_LIMIT);
      finished = status[7:4] == 4'b0000;
      if (!finished) begin
        completion_note($sformatf("the change did not end, STATUS reads %h %0d core cycles after the WAY_MODE answer",
                                  status, cycle - answered));
      end
      waited = 0;
      while (!(l1d_req_ready && l1p_req_ready) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      readies = l1d_req_ready && l1p_req_ready;
      if (!readies) begin
        completion_note($sformatf("l1d_req_ready %0d and l1p_req_ready %0d %0d core cycles after the WAY_MODE answer",
                                  l1d_req_ready, l1p_req_ready, cycle - answered));
      end
      $display("%s: DMA %s of %h, snoop inv %0d, WAY_MODE answered with %0d of 16 write-back beats taken, change %s",
               completion_case, kind, start, write, at_write,
               finished ? $sformatf("over %0d core cycles after the answer", cycle - answered) : "not over");

      // Burst and read as without the change
      if (burst_done && write && drain_bresp != RESP_OKAY) begin
        completion_note($sformatf("DMA write of %h answered %0d, OKAY due", start, drain_bresp));
      end
      if (burst_done && !write) begin
        for (int k = 0; k < 2; k++) begin
          logic [31:0] a;
          a = burst_beat_addr(probe, k);
          if (drain_rresp[k] != RESP_OKAY) begin
            completion_note($sformatf("DMA read of %h beat %0d answered %0d, OKAY due", start, k, drain_rresp[k]));
          end else if (drain_rdata[k] !== written_back[64*((a - line) / 8) +: 64]) begin
            completion_note($sformatf("DMA read of %h beat %0d (%h) returns %h, written back %h", start, k, a,
                                      drain_rdata[k], written_back[64*((a - line) / 8) +: 64]));
          end
        end
      end
      if (read_done && l1d_line_state(x) != ST_CLEAN) begin
        completion_note($sformatf("L1D read of %h behind the write-back returned no line", line));
      end else if (read_done) begin
        drain_compare($sformatf("L1D read of %h behind the write-back", line), line, l1d_data[x], expected);
        l1d_evict(x);
      end

      // Both L1 ports served after the change
      if (finished && readies) begin
        code        = set_line(FAR_BASE + 32'h0600_0000, random_below(4), random_below(64), tag);
        data        = set_line(FAR_BASE + 32'h0a00_0000, random_below(4), random_below(64), tag);
        code_before = l1_done[L1P];
        l1p_queue.push_back(code);
        void'(l1d_read(data));
        waited = 0;
        while (!l1_idle() && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        if (l1_done[L1P] != code_before + 1) begin
          completion_note($sformatf("L1P read of %h after the change not answered", code));
        end
        if (l1d_line_state(line_of(data)) != ST_CLEAN) begin
          completion_note($sformatf("L1D read of %h after the change not answered", data));
        end
        l1d_evict(line_of(data));
      end

      // Errors
      if (l1_errors[L1P] + l1_errors[L1D] != errors_before) begin
        completion_note($sformatf("%0d L1 error responses, none expected", l1_errors[L1P] + l1_errors[L1D] - errors_before));
      end
      if (dma_slverr != slverr_before) begin
        completion_note($sformatf("%0d DMA SLVERR beats or responses, none expected", dma_slverr - slverr_before));
      end
      cfg_read(REG_ERR_LOG, log_value, RESP_OKAY);
      if (log_value !== 32'h0) begin
        completion_note($sformatf("ERR_LOG reads %h, 0 expected", log_value));
        cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      end

      // Bench way state, or a hang left for a core reset
      drain_stuck = !(beats_done && snoop_done && burst_done && read_done && finished && readies && l1_idle() &&
                      dma_idle());
      if (!drain_stuck) begin
        for (int q = 0; q < 4; q++) begin
          if (way_uncertain[q]) begin
            forget(WINDOW_BASE + 32'(q * 32'h8000), WINDOW_BASE + 32'(q * 32'h8000) + 32'h7fff);
          end
        end
        way_sram      = new_mode;
        way_uncertain = 4'b0000;
      end
      snoop_drain_writeback = 1'b0;
    endtask

    // A hung case is cleared with a core reset, which answers its burst with
    // SLVERR and returns every way to cache mode
    static task automatic drain_recover();
      drain_collecting      = 1'b0;
      l1d_request_budget    = -1;
      snoop_hold            = 1'b0;
      snoop_drain_writeback = 1'b0;
      $display("%s: core reset to clear the hang", completion_case);
      core_reset_pulse(4, 1'b0);
      way_uncertain = 4'b0000;
      cycles(20);
      wait_idle({completion_case, ": traffic after the core reset"});
    endtask

    static task automatic run_way_change_snoop();
      logic [31:0] lines  [2] = '{32'h1001_b600, 32'h1000_e780};
      logic [31:0] starts [2] = '{32'h1001_b620, 32'h1000_e7f8};
      logic [3:0]  modes  [2] = '{4'h9, 4'h2};
      int          taken  [3] = '{1, 8, 15};
      int          round;
      int unsigned case_seed;
      string       kind;
      watchdog_ns = 3_000_000;
      round = 0;
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < 2; w++) begin
          for (int t = 0; t < 3; t++) begin
            case_seed = seed * 100 + round;
            reseed(case_seed);
            if (w == 1) begin
              kind = "write";
            end else begin
              kind = "read";
            end
            completion_begin($sformatf("way_change_snoop seed %0d, line %h, DMA %s, WAY_MODE %h to 0 after %0d of 16 write-back beats",
                                       case_seed, lines[v], kind, modes[v], taken[t]));
            completion_drain(lines[v], starts[v], modes[v], 4'h0, w == 1, taken[t], round);
            completion_verdict();
            if (drain_stuck) begin
              drain_recover();
            end
            round++;
          end
        end
      end
      completion_summary("way_change_snoop");
      set_way_mode(4'b0000);
      final_flush_check("way change snoop");
      check_err_log_clear();
    endtask

    // ------------------------------------------------------------------------
    // Run way_change_edge, the edge on which a way change closes the L1 channels
    // ------------------------------------------------------------------------
    // With no DMA burst open, a way change closes both L1 request channels on
    // the core_clk edge one core cycle after the edge E that raises cfg_bvalid
    // of its WAY_MODE write. The channels are idle, or are offered a new read
    // in every cycle from a set edge near E. With a DMA read of a changing
    // quarter open and its snoop held by L1D, the channels stay open past E,
    // take reads there, and close only after the snoop is answered.
    //
    // Every sample is taken at a core_clk rising edge before that edge acts
    // and is named after it, so it shows what the edge before raised. Each
    // cfg_clk rising edge is also a core_clk rising edge, and the first sample
    // that shows cfg_bvalid is edge E + 1. That edge lowers both
    // readies, so they read 1 in its own sample, a read offered there is
    // taken, and they read 0 from edge E + 2 until the earlier reads are done.
    localparam int EDGE_LIMIT      = 4000;
    localparam int EDGE_OPEN_SPAN  = 150;
    localparam int EDGE_FALL_LIMIT = 200;
    localparam int EDGE_PORT_SPAN  = 16;

    static bit         edge_writing   = 1'b0;
    static logic [1:0] edge_resp      = 2'b00;
    static bit         edge_aw        = 1'b0;
    static bit         edge_w         = 1'b0;
    static longint     edge_handshake = -1;
    static longint     edge_bvalid    = -1;
    static int         edge_lag       = -1;

    // WAY_MODE written through the bench's way state, or directly with the
    // changing quarters left open to either outcome
    static task automatic edge_write(logic [3:0] mode, bit direct);
      logic [31:0] rdata;
      edge_writing   = 1'b1;
      edge_aw        = 1'b0;
      edge_w         = 1'b0;
      edge_handshake = -1;
      edge_bvalid    = -1;
      if (direct) begin
        cfg_access(1'b1, REG_WAY_MODE, {28'h0, mode}, rdata, edge_resp);
      end else begin
        way_mode_write(mode);
        edge_resp = RESP_OKAY;
      end
      edge_writing = 1'b0;
    endtask

    // Sample where AW and W of the write have both been taken, and the first
    // sample that shows its cfg_bvalid
    static function automatic void edge_sample();
      if (cfg_clk && cfg_awvalid && cfg_awready) begin
        edge_aw = 1'b1;
      end
      if (cfg_clk && cfg_wvalid && cfg_wready) begin
        edge_w = 1'b1;
      end
      if (edge_handshake < 0 && edge_aw && edge_w) begin
        edge_handshake = cycle;
      end
      if (edge_bvalid < 0 && edge_handshake >= 0 && cfg_bvalid) begin
        edge_bvalid = cycle;
      end
    endfunction

    static function automatic string edge_offset(longint offset);
      return offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
    endfunction

    static function automatic string edge_name(longint at);
      return edge_offset(at - edge_bvalid + 1);
    endfunction

    static function automatic void edge_reads(logic [31:0] base, int tag, int count);
      for (int k = 0; k < count; k++) begin
        l1p_queue.push_back(set_line(base, k % 4, random_below(64), 2 * tag));
        void'(l1d_read(set_line(base + 32'h0100_0000, k % 4, random_below(64), 2 * tag + 1)));
      end
    endfunction

    static task automatic edge_change(logic [3:0] mode, bit loaded, int offset, int tag);
      string       names [2] = '{"l1p_req_ready", "l1d_req_ready"};
      logic [31:0] base;
      logic [31:0] log_value;
      bit          ready [2];
      longint      taken [2];
      longint      refused [2];
      longint      start;
      longint      offered;
      longint      closed;
      longint      rise;
      int          errors_before;
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      base          = FAR_BASE + 32'h0e00_0000;
      wait_idle({completion_case, ": traffic before the change"});

      // Write, readies sampled on every core_clk edge
      for (int p = 0; p < 2; p++) begin
        taken[p]   = -1;
        refused[p] = -1;
      end
      offered = -1;
      closed  = -1;
      rise    = -1;
      start   = cycle;
      fork
        edge_write(mode, 1'b0);
      join_none
      do begin
        @(posedge core_clk);
        edge_sample();
        ready[L1P] = l1p_req_ready;
        ready[L1D] = l1d_req_ready;
        if (l1p_req_valid && l1p_req_ready && taken[L1P] < 0) begin
          taken[L1P] = cycle;
        end
        if (l1d_req_valid && l1d_req_ready && taken[L1D] < 0) begin
          taken[L1D] = cycle;
        end
        if (!ready[L1P] && !ready[L1D] && closed < 0) begin
          closed = cycle;
        end

        // A channel that has taken a read in this case may refuse for reasons
        // of its own, which the bench cannot see
        if (edge_bvalid < 0 || cycle == edge_bvalid) begin
          for (int p = 0; p < 2; p++) begin
            if (!ready[p] && taken[p] < 0 && refused[p] < 0) begin
              refused[p] = cycle;
            end
          end
        end else if (rise < 0 && (ready[L1P] || ready[L1D])) begin
          rise = cycle;
        end

        // The agents present what is queued here from the next edge on
        if (loaded && offered < 0 && edge_handshake >= 0 && edge_lag >= 0 &&
            cycle >= edge_handshake + edge_lag + offset - 2) begin
          edge_reads(base, tag, 4);
          offered = cycle + 1;
        end
      end while (rise < 0 && cycle - start < EDGE_LIMIT);

      // Edge of the hold
      if (edge_bvalid < 0) begin
        completion_note($sformatf("no cfg_bvalid of the WAY_MODE write within %0d core cycles", EDGE_LIMIT));
      end else begin
        if (edge_lag < 0) begin
          edge_lag = int'(edge_bvalid - edge_handshake);
        end else if (edge_bvalid - edge_handshake != edge_lag) begin
          $display("%s: cfg_bvalid first sampled %0d core cycles after the AW and W handshake, %0d before",
                   completion_case, edge_bvalid - edge_handshake, edge_lag);
        end
        for (int p = 0; p < 2; p++) begin
          if (refused[p] >= 0) begin
            completion_note($sformatf("%s reads 0 at edge %s, 1 due through edge E+1", names[p],
                                      edge_name(refused[p])));
          end
        end
        if (rise == edge_bvalid + 1) begin
          completion_note($sformatf("%s %0d and %s %0d at edge E+2, both 0 due", names[L1P], ready[L1P], names[L1D],
                                    ready[L1D]));
        end else if (rise < 0) begin
          completion_note($sformatf("readies not back to 1 within %0d core cycles of the write", EDGE_LIMIT));
        end else if (!(ready[L1P] && ready[L1D])) begin
          completion_note($sformatf("only %s back to 1 at edge %s", names[ready[L1P] ? L1P : L1D], edge_name(rise)));
        end
      end

      // Reads offered from a set edge
      if (loaded && edge_bvalid >= 0) begin
        if (offered < 0 || offered != edge_bvalid - 1 + offset) begin
          completion_note($sformatf("reads first offered at edge %s, %s intended", offered < 0 ? "none" :
                                    edge_name(offered), edge_offset(offset)));
        end else begin
          for (int p = 0; p < 2; p++) begin
            if (offset <= 1 && taken[p] != offered) begin
              completion_note($sformatf("%s read offered from edge %s taken at %s", p == L1P ? "L1P" : "L1D",
                                        edge_name(offered), taken[p] < 0 ? "no edge" :
                                        $sformatf("edge %s", edge_name(taken[p]))));
            end
          end
        end
      end
      $display("%s: cfg_bvalid first sampled %0d core cycles after the AW and W handshake, both readies read 0 from edge %s to %s, first reads taken at %s and %s",
               completion_case, edge_bvalid - edge_handshake, closed < 0 ? "none" : edge_name(closed),
               rise < 0 ? "none" : edge_name(rise - 1),
               taken[L1P] < 0 ? "none" : edge_name(taken[L1P]), taken[L1D] < 0 ? "none" : edge_name(taken[L1D]));

      // Change over, reads answered
      start = cycle;
      while (edge_writing && cycle - start < EDGE_LIMIT) begin
        @(posedge core_clk);
      end
      way_mode_wait(mode);
      wait_idle({completion_case, ": reads across the change"});
      foreach (l1d_state[line]) begin
        if (l1d_state[line] == ST_CLEAN) begin
          l1d_evict(line);
        end
      end
      if (l1_errors[L1P] + l1_errors[L1D] != errors_before) begin
        completion_note($sformatf("%0d L1 error responses, none expected", l1_errors[L1P] + l1_errors[L1D] - errors_before));
      end
      cfg_read(REG_ERR_LOG, log_value, RESP_OKAY);
      if (log_value !== 32'h0) begin
        completion_note($sformatf("ERR_LOG reads %h, 0 expected", log_value));
        cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      end
    endtask

    static task automatic edge_dma(logic [31:0] line, logic [31:0] start, logic [3:0] old_mode, logic [3:0] new_mode,
                                   int tag);
      string       names [2] = '{"l1p_req_ready", "l1d_req_ready"};
      logic [31:0] base;
      logic [31:0] status;
      logic [31:0] log_value;
      bit          ready [2];
      longint      offers [2];
      longint      taken [2][2];
      longint      last_taken [2];
      longint      closed [2];
      longint      begun;
      longint      released;
      longint      answered;
      longint      fall;
      int          x;
      int          errors_before;
      int          slverr_before;
      int          waited;
      int          round;
      bit          finished;
      x             = line_of(line);
      base          = FAR_BASE + 32'h0e00_0000;
      drain_stuck   = 1'b0;
      errors_before = l1_errors[L1P] + l1_errors[L1D];
      slverr_before = dma_slverr;
      if (way_sram != old_mode) begin
        set_way_mode(old_mode);
      end

      // Dirty line in L1D, as in way_change_snoop
      void'(l1d_read(line));
      wait_idle({completion_case, ": L1D read of the line"}, 4000);
      if (l1d_line_state(x) != ST_CLEAN) begin
        completion_note($sformatf("L1D read of %h did not fill the line", line));
        drain_stuck = 1'b1;
        return;
      end
      for (int k = 0; k < 16; k++) begin
        logic [63:0] beat;
        beat = {random32(), random32()};
        l1d_data[x][64*k +: 64] = beat;
        void'(write_beat(line + 32'(8 * k), beat, 8'hff, now_ps(), now_ps()));
      end
      l1d_state[x] = ST_DIRTY;

      // Read burst taken, its snoop held
      snoop_hold       = 1'b1;
      drain_collecting = 1'b1;
      fork
        drain_collect(1'b0);
      join_none
      dma_read(start, 2, 2'b10, 3'd3);
      waited = 0;
      while (!(snoop_pending.size() > 0 && snoop_pending[0].addr == line) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) begin
        completion_note($sformatf("no snoop of %h for the DMA read of %h", line, start));
        drain_stuck = 1'b1;
        return;
      end

      // WAY_MODE written with the snoop held. Two pairs of reads are offered,
      // the first from edge E + 2, where the channels would refuse them if no
      // burst were open.
      way_uncertain = old_mode ^ new_mode;
      for (int p = 0; p < 2; p++) begin
        offers[p]     = -1;
        taken[p][0]   = -1;
        taken[p][1]   = -1;
        last_taken[p] = -1;
        closed[p]     = -1;
      end
      round    = 0;
      released = -1;
      answered = -1;
      fall     = -1;
      begun    = cycle;
      fork
        edge_write(new_mode, 1'b1);
      join_none
      do begin
        @(posedge core_clk);
        edge_sample();
        ready[L1P] = l1p_req_ready;
        ready[L1D] = l1d_req_ready;
        if (l1p_req_valid && l1p_req_ready) begin
          last_taken[L1P] = cycle;
        end
        if (l1d_req_valid && l1d_req_ready) begin
          last_taken[L1D] = cycle;
        end
        for (int p = 0; p < 2; p++) begin
          for (int r = 0; r < round; r++) begin
            if (taken[p][r] < 0 && last_taken[p] == cycle) begin
              taken[p][r] = cycle;
            end
          end
        end

        // Open while the burst cannot have been answered, apart from the
        // cycles just after a read is taken
        if (answered < 0) begin
          for (int p = 0; p < 2; p++) begin
            if (!ready[p] && closed[p] < 0 && (last_taken[p] < 0 || cycle - last_taken[p] > EDGE_PORT_SPAN)) begin
              closed[p] = cycle;
            end
          end
        end
        if (snp_rsp_valid && snp_rsp_ready && snp_rsp_last && released >= 0 && answered < 0) begin
          answered = cycle;
        end
        if (answered >= 0 && fall < 0 && !ready[L1P] && !ready[L1D]) begin
          fall = cycle;
        end

        if (edge_bvalid >= 0 && round < 2 && cycle == edge_bvalid + 64 * round) begin
          edge_reads(base, 2 * tag + round, 1);
          offers[round] = cycle + 1;
          round++;
        end
        if (edge_bvalid >= 0 && released < 0 && cycle >= edge_bvalid + EDGE_OPEN_SPAN) begin
          if (snoop_pending.size() == 0 || drain_rbeats > 0) begin
            completion_note($sformatf("snoop answered or burst returned %0d beats with the snoop held", drain_rbeats));
          end
          snoop_hold = 1'b0;
          released   = cycle;
        end
      end while (fall < 0 && !(answered >= 0 && cycle - answered >= EDGE_FALL_LIMIT) && cycle - begun < EDGE_LIMIT);
      snoop_hold = 1'b0;

      // Readies against the snoop answer
      if (edge_bvalid < 0) begin
        completion_note($sformatf("no cfg_bvalid of the WAY_MODE write within %0d core cycles", EDGE_LIMIT));
      end
      for (int p = 0; p < 2; p++) begin
        if (closed[p] >= 0) begin
          completion_note($sformatf("%s reads 0 at edge %s, %0s", names[p], edge_name(closed[p]),
                                    closed[p] <= edge_bvalid + EDGE_OPEN_SPAN ? "with the snoop held" :
                                    "before the snoop answer"));
        end
        for (int r = 0; r < 2; r++) begin
          if (offers[r] >= 0 && taken[p][r] != offers[r]) begin
            completion_note($sformatf("%s read offered from edge %s taken at %s", p == L1P ? "L1P" : "L1D",
                                      edge_name(offers[r]), taken[p][r] < 0 ? "no edge" :
                                      $sformatf("edge %s", edge_name(taken[p][r]))));
          end
        end
      end
      if (released >= 0 && answered < 0) begin
        completion_note($sformatf("snoop of %h not answered within %0d core cycles of its release", line,
                                  cycle - released));
      end else if (answered >= 0 && fall < 0) begin
        completion_note($sformatf("readies still 1 %0d core cycles after the snoop answer", cycle - answered));
      end
      $display("%s: snoop held to edge %s and answered at %s, both readies 0 at %s",
               completion_case, released < 0 ? "none" : edge_name(released),
               answered < 0 ? "none" : edge_name(answered),
               fall < 0 ? "none" : $sformatf("%s (%0d after the answer)", edge_name(fall), fall - answered));

      // Burst, change and reads over
      waited = 0;
      while (drain_rbeats < 2 && waited < DRAIN_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      drain_collecting = 1'b0;
      waited = 0;
      while (edge_writing && waited < EDGE_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (edge_resp !== RESP_OKAY) begin
        completion_note($sformatf("WAY_MODE write of %h answered %0d, OKAY due", new_mode, edge_resp));
      end
      if (drain_rbeats != 2) begin
        completion_note($sformatf("DMA read of %h returned %0d of 2 beats", start, drain_rbeats));
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (drain_rresp[k] != RESP_OKAY) begin
            completion_note($sformatf("DMA read of %h beat %0d answered %0d, OKAY due", start, k, drain_rresp[k]));
          end
        end
      end
      begun = cycle;
      do begin
        cfg_read(REG_STATUS, status, RESP_OKAY);
      end while (status[7:4] != 4'b0000 && cycle - begun < CHANGE_LIMIT);
      finished = status[7:4] == 4'b0000;
      if (!finished) begin
        completion_note($sformatf("the change did not end, STATUS reads %h", status));
      end
      waited = 0;
      while (!l1_idle() && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (l1_errors[L1P] + l1_errors[L1D] != errors_before) begin
        completion_note($sformatf("%0d L1 error responses, none expected", l1_errors[L1P] + l1_errors[L1D] - errors_before));
      end
      if (dma_slverr != slverr_before) begin
        completion_note($sformatf("%0d DMA SLVERR beats, none expected", dma_slverr - slverr_before));
      end
      cfg_read(REG_ERR_LOG, log_value, RESP_OKAY);
      if (log_value !== 32'h0) begin
        completion_note($sformatf("ERR_LOG reads %h, 0 expected", log_value));
        cfg_write(REG_ERR_LOG, 32'h1, RESP_OKAY);
      end

      // Bench way state, or a hang left for a core reset
      drain_stuck = !(drain_rbeats == 2 && finished && l1_idle() && dma_idle() && snoop_pending.size() == 0);
      if (!drain_stuck) begin
        for (int q = 0; q < 4; q++) begin
          if (way_uncertain[q]) begin
            forget(WINDOW_BASE + 32'(q * 32'h8000), WINDOW_BASE + 32'(q * 32'h8000) + 32'h7fff);
          end
        end
        way_sram      = new_mode;
        way_uncertain = 4'b0000;
        foreach (l1d_state[held]) begin
          if (l1d_state[held] == ST_CLEAN) begin
            l1d_evict(held);
          end
        end
      end
    endtask

    static task automatic run_way_change_edge();
      logic [3:0]  modes   [6] = '{4'b0100, 4'b0000, 4'b1001, 4'b0001, 4'b0010, 4'b0000};
      int          offsets [6] = '{-2, -1, 0, 1, 2, 1};
      logic [31:0] lines   [4] = '{32'h1001_b600, 32'h1000_e780, 32'h1001_b600, 32'h1000_e780};
      logic [31:0] starts  [4] = '{32'h1001_b620, 32'h1000_e7f8, 32'h1001_b620, 32'h1000_e7f8};
      logic [3:0]  olds    [4] = '{4'h9, 4'h2, 4'h9, 4'h2};
      logic [3:0]  news    [4] = '{4'h0, 4'h0, 4'h1, 4'h4};
      int          round;
      int unsigned case_seed;
      watchdog_ns = 3_000_000;
      round = 0;

      // No burst open, L1 idle and then loaded
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 6; i++) begin
          case_seed = seed * 100 + round;
          reseed(case_seed);
          if (pass == 0) begin
            completion_begin($sformatf("way_change_edge seed %0d, WAY_MODE %h to %h, L1 idle", case_seed, way_sram,
                                       modes[i]));
          end else begin
            completion_begin($sformatf("way_change_edge seed %0d, WAY_MODE %h to %h, L1 reads from edge %s",
                                       case_seed, way_sram, modes[i], edge_offset(offsets[i])));
          end
          edge_change(modes[i], pass == 1, offsets[i], round);
          completion_verdict();
          round++;
        end
      end

      // Burst to a changing quarter open, its snoop held
      for (int i = 0; i < 4; i++) begin
        case_seed = seed * 100 + round;
        reseed(case_seed);
        completion_begin($sformatf("way_change_edge seed %0d, WAY_MODE %h to %h, DMA read of %h open, snoop held",
                                   case_seed, olds[i], news[i], starts[i]));
        edge_dma(lines[i], starts[i], olds[i], news[i], round);
        completion_verdict();
        if (drain_stuck) begin
          drain_recover();
        end
        round++;
      end
      completion_summary("way_change_edge");
      set_way_mode(4'b0000);
      final_flush_check("way change edge");
      check_err_log_clear();
    endtask
