// ============================================================================
// l2c_dma_snoop.sv : DMA burst check, ordering and L1D snoop
// ============================================================================

module l2c_dma_snoop
  import l2c_pkg::*;
#(
  parameter int unsigned HISTORY_LOG2 = 2,
  parameter int unsigned WBEAT_LOG2   = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         linked,
  output logic         idle,

  // --------------------------------------------------------------------------
  // Bursts from the DMA domain
  // --------------------------------------------------------------------------
  input  logic         read_cmd_valid,
  output logic         read_cmd_ready,
  input  logic [33:0]  read_cmd_data,
  input  logic         write_cmd_valid,
  output logic         write_cmd_ready,
  input  logic [33:0]  write_cmd_data,

  input  logic [WBEAT_LOG2:0] wbeat_count,
  input  logic         wbeat_arrived,
  input  logic         wbeat_pop,

  input  logic [3:0]   way_sram,
  input  logic [3:0]   way_changing,

  // --------------------------------------------------------------------------
  // Ordering queries
  // --------------------------------------------------------------------------
  input  logic         l1d_accept_valid,
  input  logic [24:0]  l1d_accept_line,
  output logic [24:0]  dma_query_line,
  input  logic         l1d_line_busy,
  input  logic         wmb_line_busy,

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
  // Burst records, dirty rows and hand-over
  // --------------------------------------------------------------------------
  output logic         alloc_valid,
  output logic         alloc_error,
  output logic [24:0]  alloc_line,
  input  logic         alloc_ready,
  input  logic [2:0]   alloc_entry,

  output logic         dirty_valid,
  input  logic         dirty_ready,
  output logic [2:0]   dirty_entry,
  output logic [27:0]  dirty_addr,
  output logic [127:0] dirty_data,
  input  logic         dirty_held,
  output logic         snoop_busy,

  output logic         read_hand_valid,
  input  logic         read_hand_ready,
  output logic         write_hand_valid,
  input  logic         write_hand_ready,
  output logic [2:0]   read_hand_entry,
  output logic         read_hand_error,
  output logic [24:0]  read_hand_line,
  output logic [3:0]   read_hand_beat,
  output logic [3:0]   read_hand_len,
  output logic         read_hand_wrap,
  output logic [2:0]   write_hand_entry,
  output logic         write_hand_error,
  output logic [24:0]  write_hand_line,
  output logic [3:0]   write_hand_beat,
  output logic [3:0]   write_hand_len,
  output logic         write_hand_wrap
);

  typedef enum logic [1:0] {
    ST_CHECK,
    ST_REQUEST,
    ST_RESPONSE,
    ST_HAND
  } state_t;

  state_t      state_q;
  logic        burst_valid_q;
  logic        burst_write_q;
  logic [24:0] burst_line_q;
  logic [3:0]  burst_beat_q;
  logic [3:0]  burst_len_q;
  logic        burst_wrap_q;
  logic        burst_error_q;
  logic [2:0]  burst_entry_q;
  // A copy of burst_line_q for the queries and the snoop request, which go
  // across the column. Its loads are all at the far end, so it is a register
  // of its own that can be placed there.
  logic [24:0] query_line_q;
  logic        tainted_q;
  logic [3:0]  snoop_beat_q;
  logic [63:0] snoop_half_q;
  logic        dirty_seen_q;

  logic        accept_valid_q;
  logic [24:0] accept_line_q;
  logic        lookup_valid_q;
  logic        lookup_clear_q;
  logic        lookup_known_q;
  logic        record_pending_q;

  logic [1:0]  quarter;
  logic        accept_hit;
  logic        history_hit;
  logic        record;
  logic        hand_free;
  logic        quarter_bad;
  logic        query_clear;
  logic        pass;
  logic        direct;
  logic        leave;
  logic        drop;
  logic        snoop_end;

  assign quarter    = burst_line_q[9:8];
  assign accept_hit = accept_valid_q & (accept_line_q == burst_line_q);
  // A burst is handed over only into an empty register of its kind, so that
  // the issue stages' request checks do not reach the command FIFOs.
  assign hand_free  = burst_write_q ? ~write_hand_valid : ~read_hand_valid;

  assign dma_query_line = query_line_q;

  // --------------------------------------------------------------------------
  // Lookup registers
  // --------------------------------------------------------------------------
  // The query answers, the history lookup and the L1D accepts cross the
  // column, so they are registered and a burst passes in the cycle after its
  // lookup. A read accepted in the lookup cycle still holds it back through
  // accept_hit, and a read accepted later finds the tracker entry busy before
  // it can be sent. A record that such a read has not yet removed is never
  // used, because the read then shows in l1d_line_busy.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accept_valid_q <= 1'b0;
      accept_line_q  <= '0;
      lookup_valid_q <= 1'b0;
      lookup_clear_q <= 1'b0;
      lookup_known_q <= 1'b0;
    end else begin
      accept_valid_q <= l1d_accept_valid;
      accept_line_q  <= l1d_accept_line;
      lookup_valid_q <= burst_valid_q & ~leave;
      lookup_clear_q <= ~wmb_line_busy & ~l1d_line_busy;
      lookup_known_q <= history_hit;
    end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  assign quarter_bad = ~way_sram[quarter];
  assign query_clear = lookup_valid_q & lookup_clear_q & ~accept_hit;
  // A new burst waits for the last dirty row of the previous snoop, so that
  // the write buffer holds writes for one snooped line at a time.
  assign pass        = (state_q == ST_CHECK) & burst_valid_q & linked & ~way_changing[quarter] & ~dirty_held
                     & (quarter_bad | query_clear) & alloc_ready;
  assign direct      = pass & (quarter_bad | lookup_known_q) & hand_free;
  assign drop        = (state_q == ST_CHECK) & burst_valid_q & ~linked;
  assign leave       = direct | ((state_q == ST_HAND) & hand_free) | drop;

  assign alloc_valid = pass;
  assign alloc_error = quarter_bad;
  assign alloc_line  = burst_line_q;

  // --------------------------------------------------------------------------
  // Next burst registers
  // --------------------------------------------------------------------------
  // The head command of each FIFO moves into a register of its own, so that
  // the burst choice below starts from flops and no path from the FIFO
  // storage on dma_clk runs through it. Both are emptied while the link is
  // down, because the FIFOs' core halves are then cleared as well.
  logic                read_next_valid_q;
  logic [33:0]         read_next_q;
  logic                write_next_valid_q;
  logic [33:0]         write_next_q;
  logic [WBEAT_LOG2:0] write_next_beats_q;
  logic                take_read;
  logic                take_write;
  logic                write_first;

  assign read_cmd_ready  = linked & ~read_next_valid_q;
  assign write_cmd_ready = linked & ~write_next_valid_q;

  assign idle = ~burst_valid_q & ~read_hand_valid & ~write_hand_valid
              & ~read_next_valid_q & ~write_next_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_next_valid_q  <= 1'b0;
      write_next_valid_q <= 1'b0;
    end else begin
      if (!linked)
        read_next_valid_q <= 1'b0;
      else if (read_cmd_valid && read_cmd_ready)
        read_next_valid_q <= 1'b1;
      else if (take_read)
        read_next_valid_q <= 1'b0;

      if (!linked)
        write_next_valid_q <= 1'b0;
      else if (write_cmd_valid && write_cmd_ready)
        write_next_valid_q <= 1'b1;
      else if (take_write)
        write_next_valid_q <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_next_q        <= '0;
      write_next_q       <= '0;
      write_next_beats_q <= '0;
    end else begin
      if (read_cmd_valid && read_cmd_ready)
        read_next_q <= read_cmd_data;
      if (write_cmd_valid && write_cmd_ready) begin
        write_next_q       <= write_cmd_data;
        write_next_beats_q <= (WBEAT_LOG2+1)'(write_cmd_data[4:1]) + 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Next burst
  // --------------------------------------------------------------------------
  // A write is taken only once all of its beats are on the core side, so that
  // no snoop hold or L1D read of its line waits on dma_clk. Beats are claimed
  // in burst order, and a claim ends as the issue stage takes each beat. The
  // next burst loads as a snooped burst leaves its hand-over state, and after
  // a burst passed in its check only once the register is empty, so that the
  // check does not reach the burst register's enables.
  //
  // The check is registered, and the claim takes each pop one cycle late, so
  // that the pops stay off both. The beats a write needs are therefore less
  // the pop of the cycle before, which the count has already lost, and less
  // a beat that has arrived but is not yet in the count. Only a taken write
  // lowers the unclaimed beats, and it also empties the next-write register,
  // so a check passed in one cycle still holds in the next.
  logic [WBEAT_LOG2:0]   claim_q;
  logic [WBEAT_LOG2:0]   claim_kept;
  logic [WBEAT_LOG2:0]   claim_taken;
  logic [WBEAT_LOG2+1:0] write_need;
  logic                  write_enough;
  logic                  pop_q;
  logic                  write_ready_q;
  logic                  write_ready;
  logic                  burst_free;
  logic                  prefer_write_q;

  assign write_ready = write_next_valid_q & write_ready_q;
  assign claim_kept  = claim_q - (WBEAT_LOG2+1)'(pop_q);
  assign claim_taken = claim_kept + write_next_beats_q;
  assign write_need  = {1'b0, claim_q} + {1'b0, write_next_beats_q} - (WBEAT_LOG2+2)'(pop_q);

  // Both compares are formed ahead, and the arrival only selects one
  always_comb
    if (wbeat_arrived)
      write_enough = {1'b0, wbeat_count} >= write_need - 1'b1;
    else
      write_enough = {1'b0, wbeat_count} >= write_need;
  assign burst_free  = linked & (~burst_valid_q | ((state_q == ST_HAND) & hand_free));
  assign write_first = write_ready & (~read_next_valid_q | prefer_write_q);
  assign take_write  = burst_free & write_first;
  assign take_read   = burst_free & read_next_valid_q & ~write_first;

  // The copy of the line loads whenever the burst register can load, and so
  // equals burst_line_q whenever burst_valid_q is set.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      query_line_q <= '0;
    else if (burst_free)
      query_line_q <= write_first ? write_next_q[33:9] : read_next_q[33:9];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      claim_q        <= '0;
      pop_q          <= 1'b0;
      write_ready_q  <= 1'b0;
      prefer_write_q <= 1'b0;
    end else begin
      pop_q         <= wbeat_pop;
      write_ready_q <= write_next_valid_q & ~take_write & write_enough;
      if (!linked)
        claim_q <= '0;
      else
        claim_q <= take_write ? claim_taken : claim_kept;
      if (take_read || take_write)
        prefer_write_q <= take_read;
    end

  // --------------------------------------------------------------------------
  // Snoop response registers
  // --------------------------------------------------------------------------
  // Beats land in the main register, or in the spare one while the main one
  // is held, so that snp_rsp_ready comes straight from a flop and the beats
  // still arrive at full rate. The data registers load without regard to the
  // input valid, to keep it off their enables. Ready is 0 in reset.
  logic        beat_valid_q;
  logic        beat_dirty_q;
  logic        beat_held_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;
  logic        spare_valid_q;
  logic        spare_dirty_q;
  logic        spare_held_q;
  logic        spare_last_q;
  logic [63:0] spare_data_q;
  logic        beat_take;
  logic        beat_free;
  logic        rsp_take;
  logic        spare_next;

  assign beat_free  = ~beat_valid_q | beat_take;
  assign rsp_take   = snp_rsp_valid & snp_rsp_ready;
  assign spare_next = ~beat_free & (spare_valid_q | rsp_take);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      snp_rsp_ready <= 1'b0;
    end else begin
      if (beat_free)
        beat_valid_q <= spare_valid_q | rsp_take;
      spare_valid_q <= spare_next;
      snp_rsp_ready <= ~spare_next;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_dirty_q  <= 1'b0;
      beat_held_q   <= 1'b0;
      beat_last_q   <= 1'b0;
      beat_data_q   <= '0;
      spare_dirty_q <= 1'b0;
      spare_held_q  <= 1'b0;
      spare_last_q  <= 1'b0;
      spare_data_q  <= '0;
    end else if (beat_free && spare_valid_q) begin
      beat_dirty_q <= spare_dirty_q;
      beat_held_q  <= spare_held_q;
      beat_last_q  <= spare_last_q;
      beat_data_q  <= spare_data_q;
    end else if (beat_free) begin
      beat_dirty_q <= snp_rsp_dirty;
      beat_held_q  <= snp_rsp_held;
      beat_last_q  <= snp_rsp_last;
      beat_data_q  <= snp_rsp_data;
    end else if (!spare_valid_q) begin
      spare_dirty_q <= snp_rsp_dirty;
      spare_held_q  <= snp_rsp_held;
      spare_last_q  <= snp_rsp_last;
      spare_data_q  <= snp_rsp_data;
    end

  // --------------------------------------------------------------------------
  // Snoop
  // --------------------------------------------------------------------------
  assign snp_req_valid = (state_q == ST_REQUEST);
  // The write buffer holds writes to the line only once the answer turns out
  // dirty. Holding them from the request on could deadlock, because the L1
  // data cache finishes a write-back of the line before it answers.
  assign snp_req_addr  = {query_line_q, 7'd0};
  assign snp_req_inv   = burst_write_q;

  // Two dirty beats make one full row, which is written before the burst's
  // own access and kept even if the burst is dropped later.
  //
  // snoop_busy and dirty_valid are flops. Each is loaded with its own
  // expression of the registers above taken at their next values, so it
  // equals that expression in every cycle:
  //   snoop_busy  = (state_q == ST_RESPONSE) & (dirty_seen_q | (beat_valid_q & beat_dirty_q))
  //   dirty_valid = (state_q == ST_RESPONSE) & beat_valid_q & beat_dirty_q & snoop_beat_q[0]
  // Both go across the column, to the write-merge buffer's drain and to the
  // issue stage's request register, and start there from a flop. pass, which
  // clears dirty_seen_q and snoop_beat_q, happens only in ST_CHECK, from which
  // the next state is never ST_RESPONSE, so the next values below leave it out.
  logic response_next;
  logic beat_valid_next;
  logic beat_dirty_next;
  logic dirty_seen_next;
  logic beat_odd_next;

  assign response_next   = ((state_q == ST_REQUEST) & snp_req_ready) | ((state_q == ST_RESPONSE) & ~snoop_end);
  assign beat_valid_next = beat_free ? (spare_valid_q | rsp_take) : beat_valid_q;
  assign beat_dirty_next = ~beat_free ? beat_dirty_q : spare_valid_q ? spare_dirty_q : snp_rsp_dirty;
  assign dirty_seen_next = dirty_seen_q | (beat_take & beat_dirty_q);
  assign beat_odd_next   = snoop_beat_q[0] ^ beat_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snoop_busy  <= 1'b0;
      dirty_valid <= 1'b0;
    end else begin
      snoop_busy  <= response_next & (dirty_seen_next | (beat_valid_next & beat_dirty_next));
      dirty_valid <= response_next & beat_valid_next & beat_dirty_next & beat_odd_next;
    end

  assign dirty_entry   = burst_entry_q;
  assign dirty_addr    = {burst_line_q, snoop_beat_q[3:1]};
  assign dirty_data    = {beat_data_q, snoop_half_q};
  assign beat_take     = (state_q == ST_RESPONSE) & beat_valid_q & (~beat_dirty_q | ~snoop_beat_q[0] | dirty_ready);
  assign snoop_end     = beat_take & beat_last_q;

  // No record when an L1D read of the line was accepted from the lookup
  // cycle on, because its fill may still be on the way. The record is written
  // one cycle after the snoop ends, once the accept of that cycle is seen.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      record_pending_q <= 1'b0;
    else
      record_pending_q <= snoop_end & ~beat_held_q & ~tainted_q & ~accept_hit;

  assign record = record_pending_q & ~accept_hit;

  l2c_dma_history #(
    .ENTRIES_LOG2 (HISTORY_LOG2)
  ) u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_line  (burst_line_q),
    .lookup_hit   (history_hit),
    .remove_valid (accept_valid_q),
    .remove_line  (accept_line_q),
    .record_valid (record),
    .record_line  (burst_line_q)
  );

  // --------------------------------------------------------------------------
  // Burst register and state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_q       <= ST_CHECK;
      burst_valid_q <= 1'b0;
      burst_write_q <= 1'b0;
      burst_line_q  <= '0;
      burst_beat_q  <= '0;
      burst_len_q   <= '0;
      burst_wrap_q  <= 1'b0;
      burst_error_q <= 1'b0;
      burst_entry_q <= '0;
      tainted_q     <= 1'b0;
      snoop_beat_q  <= '0;
      snoop_half_q  <= '0;
      dirty_seen_q  <= 1'b0;
    end else begin
      if (take_write) begin
        burst_valid_q <= 1'b1;
        burst_write_q <= 1'b1;
        burst_line_q  <= write_next_q[33:9];
        burst_beat_q  <= write_next_q[8:5];
        burst_len_q   <= write_next_q[4:1];
        burst_wrap_q  <= write_next_q[0];
      end else if (take_read) begin
        burst_valid_q <= 1'b1;
        burst_write_q <= 1'b0;
        burst_line_q  <= read_next_q[33:9];
        burst_beat_q  <= read_next_q[8:5];
        burst_len_q   <= read_next_q[4:1];
        burst_wrap_q  <= read_next_q[0];
      end else if (leave) begin
        burst_valid_q <= 1'b0;
      end

      if (pass) begin
        burst_entry_q <= alloc_entry;
        burst_error_q <= quarter_bad;
        tainted_q     <= 1'b0;
        snoop_beat_q  <= '0;
        dirty_seen_q  <= 1'b0;
      end else if (accept_hit) begin
        tainted_q <= 1'b1;
      end

      if (beat_take) begin
        snoop_beat_q <= snoop_beat_q + 1'b1;
        dirty_seen_q <= dirty_seen_q | beat_dirty_q;
        if (!snoop_beat_q[0])
          snoop_half_q <= beat_data_q;
      end

      case (state_q)
        ST_CHECK:
          if (pass && !direct)
            state_q <= (quarter_bad || lookup_known_q) ? ST_HAND : ST_REQUEST;
        ST_REQUEST:
          if (snp_req_ready)
            state_q <= ST_RESPONSE;
        ST_RESPONSE:
          if (snoop_end)
            state_q <= ST_HAND;
        default:
          if (hand_free)
            state_q <= ST_CHECK;
      endcase
    end

  // --------------------------------------------------------------------------
  // Hand-over registers
  // --------------------------------------------------------------------------
  // The fields of an empty register load in every cycle with the burst that
  // a load would hand over, so that only the valid waits for the check. A
  // burst passed directly hands over in ST_CHECK with its new entry.
  logic       hand_load;
  logic       read_load;
  logic       write_load;
  logic [2:0] hand_entry;
  logic       hand_error;

  assign hand_load  = direct | ((state_q == ST_HAND) & hand_free);
  assign read_load  = hand_load & ~burst_write_q;
  assign write_load = hand_load & burst_write_q;
  assign hand_entry = (state_q == ST_CHECK) ? alloc_entry : burst_entry_q;
  assign hand_error = (state_q == ST_CHECK) ? quarter_bad : burst_error_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_hand_valid <= 1'b0;
    else if (read_load)
      read_hand_valid <= 1'b1;
    else if (read_hand_ready)
      read_hand_valid <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_hand_valid <= 1'b0;
    else if (write_load)
      write_hand_valid <= 1'b1;
    else if (write_hand_ready)
      write_hand_valid <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_hand_entry <= '0;
      read_hand_error <= 1'b0;
      read_hand_line  <= '0;
      read_hand_beat  <= '0;
      read_hand_len   <= '0;
      read_hand_wrap  <= 1'b0;
    end else if (!read_hand_valid) begin
      read_hand_entry <= hand_entry;
      read_hand_error <= hand_error;
      read_hand_line  <= burst_line_q;
      read_hand_beat  <= burst_beat_q;
      read_hand_len   <= burst_len_q;
      read_hand_wrap  <= burst_wrap_q;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_hand_entry <= '0;
      write_hand_error <= 1'b0;
      write_hand_line  <= '0;
      write_hand_beat  <= '0;
      write_hand_len   <= '0;
      write_hand_wrap  <= 1'b0;
    end else if (!write_hand_valid) begin
      write_hand_entry <= hand_entry;
      write_hand_error <= hand_error;
      write_hand_line  <= burst_line_q;
      write_hand_beat  <= burst_beat_q;
      write_hand_len   <= burst_len_q;
      write_hand_wrap  <= burst_wrap_q;
    end

endmodule
