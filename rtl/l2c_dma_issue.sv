// ============================================================================
// l2c_dma_issue.sv : DMA row requests to the crossbar
// ============================================================================

module l2c_dma_issue
  import l2c_pkg::*;
#(
  parameter int unsigned RBEAT_LOG2 = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  linked,
  output logic                  idle,

  // --------------------------------------------------------------------------
  // Bursts from the snoop stage
  // --------------------------------------------------------------------------
  input  logic                  hand_valid,
  output logic                  hand_ready,
  input  logic [2:0]            hand_entry,
  input  logic                  hand_write,
  input  logic                  hand_error,
  input  logic [24:0]           hand_line,
  input  logic [3:0]            hand_beat,
  input  logic [3:0]            hand_len,
  input  logic                  hand_wrap,

  input  logic                  dirty_valid,
  output logic                  dirty_ready,
  input  logic [2:0]            dirty_entry,
  input  logic [27:0]           dirty_addr,
  input  logic [127:0]          dirty_data,
  output logic                  dirty_held,
  input  logic                  order_wait,
  output logic                  started,
  output logic                  starting,
  output logic                  issue_want,
  input  logic                  issue_turn,
  output logic [24:0]           issue_line,
  input  logic                  wmb_issue_busy,
  input  logic [1:0]            l1d_write_held,
  input  logic [1:0][24:0]      l1d_write_line,

  // --------------------------------------------------------------------------
  // Write beats from the DMA domain
  // --------------------------------------------------------------------------
  input  logic                  wbeat_valid,
  output logic                  wbeat_ready,
  input  logic [71:0]           wbeat_data,

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------
  output logic                  start_valid,
  output logic [2:0]            start_entry,
  output logic [3:0]            start_beat,
  output logic [3:0]            start_len,
  output logic                  start_wrap,
  output logic                  rbeat_reserve_go,
  output logic [RBEAT_LOG2:0]   rbeat_reserve,
  input  logic [RBEAT_LOG2:0]   rbeat_space,

  output logic                  error_beat_valid,
  input  logic                  error_beat_ready,

  output logic                  issue_valid,
  output logic [2:0]            issue_entry,
  output logic                  done_valid,
  output logic [2:0]            done_entry,

  // --------------------------------------------------------------------------
  // Crossbar requester port
  // --------------------------------------------------------------------------
  output logic                  dma_bank_valid,
  input  logic                  dma_bank_ready,
  output logic [2:0]            dma_bank_op,
  output logic                  dma_bank_sram,
  output logic [27:0]           dma_bank_addr,
  output logic [ID_BITS-1:0]    dma_bank_id,
  output logic [127:0]          dma_bank_wdata,
  output logic [15:0]           dma_bank_wstrb
);

  // --------------------------------------------------------------------------
  // Burst state
  // --------------------------------------------------------------------------
  logic        busy_q;
  logic [2:0]  entry_q;
  logic        error_q;
  logic [24:0] line_q;
  logic        wrap_q;
  logic [3:0]  mask_q;
  logic [3:0]  beat_q;
  logic [4:0]  left_q;
  logic        first_q;
  logic        wrap_odd_q;

  // --------------------------------------------------------------------------
  // Row step
  // --------------------------------------------------------------------------
  // A wrap burst that starts on the high beat of a row ends on the low beat
  // of the same row. That row is read once and its low beat kept as a tail,
  // or written once by holding its high beat until the end.
  //
  // The kind of the next step is a register, loaded together with the burst
  // state from the values that the state takes, so that the request checks
  // start from flops. It always equals step_of() of the burst state.
  typedef struct packed {
    logic two;
    logic capture;
    logic tail;
    logic last;
  } step_t;

  function automatic step_t step_of(logic [4:0] left, logic high_first, logic first, logic wrap_odd);
    step_of = '0;
    if (wrap_odd && first && left == 5'd2) begin
      step_of.two = 1'b1;
    end else if (wrap_odd && first) begin
      step_of.capture = 1'b1;
    end else if (!high_first && left >= 5'd2) begin
      step_of.two  = 1'b1;
      step_of.tail = wrap_odd && left == 5'd3;
    end
    if (step_of.tail)
      step_of.last = left == 5'd3;
    else if (step_of.two)
      step_of.last = left == 5'd2;
    else
      step_of.last = left == 5'd1;
  endfunction

  step_t       step_q;
  logic        step_high_first;
  logic        step_two;
  logic        step_capture;
  logic        step_tail;
  logic [4:0]  step_take;
  logic [3:0]  step_next;
  logic [2:0]  step_row;

  assign step_high_first = beat_q[0];
  assign step_two        = step_q.two;
  assign step_capture    = step_q.capture;
  assign step_tail       = step_q.tail;
  assign step_take       = 5'd1 + 5'(step_two) + 5'(step_tail);
  assign step_row        = beat_q[3:1];

  always_comb begin
    if (wrap_q)
      step_next = (beat_q & ~mask_q) | ((beat_q + 4'(step_take)) & mask_q);
    else
      step_next = beat_q + 4'(step_take);
  end

  logic       step_last;
  logic [4:0] step_left;

  assign step_last = step_q.last;
  assign step_left = left_q - step_take;

  // Kind of the step after a whole step, formed for each step size
  step_t step_after;

  always_comb begin
    if (step_tail)
      step_after = step_of(left_q - 5'd3, step_next[0], 1'b0, wrap_odd_q);
    else if (step_two)
      step_after = step_of(left_q - 5'd2, step_next[0], 1'b0, wrap_odd_q);
    else
      step_after = step_of(left_q - 5'd1, step_next[0], 1'b0, wrap_odd_q);
  end

  // R FIFO slots that a read row reserves. The first row of a wrap burst
  // that starts on a high beat also holds the burst's last beat, so it
  // reserves the whole burst and the later rows none.
  logic [4:0] step_slots;
  logic       step_room;

  always_comb begin
    if (wrap_odd_q)
      step_slots = first_q ? left_q : 5'd0;
    else
      step_slots = step_two ? 5'd2 : 5'd1;
  end

  assign step_room = (RBEAT_LOG2+2)'(rbeat_space) >= (RBEAT_LOG2+2)'(step_slots);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic        request_free;
  logic        back_free;
  logic        read_go;
  logic        write_go;
  logic        error_go;
  logic        error_pop;
  logic        write_pop;
  logic        write_request;
  logic        gathered_q;
  logic        tail_pending_q;
  logic [71:0] half_q;
  logic [71:0] hold_q;
  logic [2:0]  hold_row_q;
  logic        step_end;
  logic        burst_end;
  logic        abort;
  logic [127:0] write_data;
  logic [15:0]  write_strb;
  logic [2:0]   write_row;

  // The request register is reloaded only once empty, so that the crossbar's
  // grant, which depends on the L1 requests of the same cycle, reaches no
  // further into the port. A row every two core cycles still outruns the
  // AXI data rate.
  assign request_free = ~dma_bank_valid;
  assign back_free    = request_free & ~dirty_valid;
  assign dirty_ready  = request_free;

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  // Each read row is issued only once its beats have slots in the R FIFO,
  // so rows of several lines may be in flight and return in any order.
  // Writes of the line still in the L1 port or the write-merge buffer go to
  // the bank first. They come from a write-back that the L1 data cache
  // finished before it answered the snoop, so they are older than this access.

  // The writes held in the L1 port and the write-merge buffer's answer are
  // registered, because they come from across the column. A write accepted
  // before the access's history lookup is in the L1 port or in the buffer in
  // every cycle until the crossbar takes it, so one clear answer for the line
  // after the burst is taken shows that no older write is left. Later writes
  // are concurrent with the access. The buffer answers one query a cycle,
  // which the port gives to the read and the write stage in turn.
  logic [1:0] held_on_line;
  logic       query_q;
  logic       sample_q;
  logic       held_q;
  logic       checked_q;
  logic       line_clear;
  logic       issue_line_busy;

  assign issue_line = line_q;
  assign issue_want = busy_q & ~checked_q;

  for (genvar w = 0; w < 2; w++) begin : g_held
    assign held_on_line[w] = l1d_write_held[w] & (l1d_write_line[w] == line_q);
  end

  // The port registers the query line, so the buffer answers for this
  // stage's line one cycle after the stage has the query. query_q marks that
  // cycle, and sample_q the one after it, in which the answer is read.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      query_q  <= 1'b0;
      sample_q <= 1'b0;
      held_q   <= 1'b1;
    end else begin
      query_q  <= issue_want & issue_turn & ~(hand_valid & hand_ready);
      sample_q <= query_q & ~(hand_valid & hand_ready);
      held_q   <= wmb_issue_busy | (|held_on_line);
    end

  assign line_clear      = sample_q & ~held_q;
  assign issue_line_busy = ~checked_q & ~line_clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checked_q <= 1'b0;
    else if (hand_valid && hand_ready)
      checked_q <= 1'b0;
    else if (busy_q && line_clear)
      checked_q <= 1'b1;

  // A read also waits for the dirty snoop rows in the write stage's request
  // register, which must reach their bank first. hand_write is tied at each
  // stage, whose bursts are all of one kind.
  assign read_go = busy_q & linked & ~hand_write & ~error_q & back_free & ~issue_line_busy & ~order_wait & step_room;

  // The tracker takes the burst's fields in every cycle up to and including
  // the one that sends its first row, so that the R FIFO base it keeps is the
  // one that row reserves from, and read_go stays off the tracker's enables.
  assign start_valid = busy_q & first_q & ~hand_write & ~error_q;
  assign start_entry = entry_q;
  assign start_beat  = beat_q;
  assign start_len   = 4'(left_q - 5'd1);
  assign start_wrap  = wrap_q;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------
  // Two beats of a row are merged into one row write. Beats not written keep
  // their strobes low, and the bank merges partial rows itself.
  assign write_request = tail_pending_q | (step_two & gathered_q) | (~step_two & ~step_capture);
  assign write_pop     = busy_q & linked & hand_write & ~error_q & wbeat_valid
                       & (~write_request | (back_free & ~issue_line_busy & ~order_wait));
  assign write_go      = write_pop & write_request;

  always_comb begin
    write_row  = step_row;
    write_data = '0;
    write_strb = '0;
    if (tail_pending_q) begin
      write_row  = hold_row_q;
      write_data = {hold_q[63:0], wbeat_data[63:0]};
      write_strb = {hold_q[71:64], wbeat_data[71:64]};
    end else if (step_two && step_high_first) begin
      write_data = {half_q[63:0], wbeat_data[63:0]};
      write_strb = {half_q[71:64], wbeat_data[71:64]};
    end else if (step_two) begin
      write_data = {wbeat_data[63:0], half_q[63:0]};
      write_strb = {wbeat_data[71:64], half_q[71:64]};
    end else if (step_high_first) begin
      write_data = {wbeat_data[63:0], 64'd0};
      write_strb = {wbeat_data[71:64], 8'd0};
    end else begin
      write_data = {64'd0, wbeat_data[63:0]};
      write_strb = {8'd0, wbeat_data[71:64]};
    end
  end

  // --------------------------------------------------------------------------
  // Bursts in error
  // --------------------------------------------------------------------------
  // A read sends SLVERR beats into slots of its own. A write takes and drops
  // its beats.
  assign error_beat_valid = busy_q & linked & error_q & ~hand_write;
  assign error_go         = error_beat_valid & error_beat_ready;
  assign error_pop        = busy_q & linked & error_q & hand_write & wbeat_valid;

  assign wbeat_ready = write_pop | error_pop;

  assign rbeat_reserve_go = read_go | error_go;
  assign rbeat_reserve    = error_q ? (RBEAT_LOG2+1)'(1) : (RBEAT_LOG2+1)'(step_slots);

  // --------------------------------------------------------------------------
  // Burst end and hand-over
  // --------------------------------------------------------------------------
  assign step_end = (read_go | (write_go & ~(step_two & step_tail & ~tail_pending_q)))
                  & step_last;
  assign abort     = busy_q & ~linked;
  assign burst_end = step_end
                   | ((error_go | error_pop) & left_q == 5'd1)
                   | (write_go & tail_pending_q)
                   | abort;

  // A burst is taken only into an idle stage, so that the end of the burst
  // before it does not reach the enables of the burst registers.
  assign hand_ready  = ~busy_q;
  assign started     = busy_q & ~first_q;
  assign starting    = first_q & (read_go | write_pop);
  assign done_valid  = burst_end;
  assign done_entry  = entry_q;
  assign idle        = ~busy_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy_q         <= 1'b0;
      entry_q        <= '0;
      error_q        <= 1'b0;
      line_q         <= '0;
      wrap_q         <= 1'b0;
      mask_q         <= '0;
      beat_q         <= '0;
      left_q         <= '0;
      first_q        <= 1'b0;
      wrap_odd_q     <= 1'b0;
      step_q         <= '0;
      gathered_q     <= 1'b0;
      tail_pending_q <= 1'b0;
    end else begin
      if (hand_valid && hand_ready) begin
        busy_q         <= 1'b1;
        entry_q        <= hand_entry;
        error_q        <= hand_error;
        line_q         <= hand_line;
        wrap_q         <= hand_wrap;
        mask_q         <= hand_wrap ? hand_len : 4'd0;
        beat_q         <= hand_beat;
        left_q         <= 5'(hand_len) + 5'd1;
        first_q        <= 1'b1;
        wrap_odd_q     <= hand_wrap & hand_beat[0];
        step_q         <= step_of(5'(hand_len) + 5'd1, hand_beat[0], 1'b1, hand_wrap & hand_beat[0]);
        gathered_q     <= 1'b0;
        tail_pending_q <= 1'b0;
      end else begin
        // The state after the last step is not used, so the burst's end
        // does not hold it and stays off its enables.
        if (burst_end)
          busy_q <= 1'b0;

        if (read_go) begin
          beat_q  <= step_next;
          left_q  <= step_left;
          first_q <= 1'b0;
          step_q  <= step_after;
        end else if (error_go || error_pop) begin
          left_q <= left_q - 5'd1;
          step_q <= step_of(left_q - 5'd1, beat_q[0], first_q, wrap_odd_q);
        end else if (write_pop) begin
          if (step_capture) begin
            beat_q  <= step_next;
            left_q  <= left_q - 5'd1;
            first_q <= 1'b0;
            step_q  <= step_of(left_q - 5'd1, step_next[0], 1'b0, wrap_odd_q);
          end else if (step_two && !gathered_q) begin
            gathered_q <= 1'b1;
          end else if (step_two && step_tail) begin
            gathered_q     <= 1'b0;
            tail_pending_q <= 1'b1;
            left_q         <= 5'd1;
            step_q         <= step_of(5'd1, beat_q[0], first_q, wrap_odd_q);
          end else begin
            gathered_q <= 1'b0;
            beat_q     <= step_next;
            left_q     <= step_left;
            first_q    <= 1'b0;
            step_q     <= step_after;
          end
        end
      end
    end

  // Beat registers of a row. Each loads the head beat in every cycle in
  // which its content is not yet needed, so the beat that the pop takes is
  // in it without the pop on its enable. half_q is read only once gathered_q
  // is set, and hold_q only after the capture of a burst's first beat.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_q     <= '0;
      hold_q     <= '0;
      hold_row_q <= '0;
    end else begin
      if (wbeat_valid && !gathered_q)
        half_q <= wbeat_data;
      if (wbeat_valid && first_q) begin
        hold_q     <= wbeat_data;
        hold_row_q <= step_row;
      end
    end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // The fields load in every cycle in which the register is empty, with the
  // row that a load would send, so that only the valid waits for the
  // decision. The crossbar reads them only with the valid.
  logic request_load;

  assign request_load = (dirty_valid & request_free) | read_go | write_go;
  assign issue_valid  = request_load;
  assign issue_entry  = dirty_valid ? dirty_entry : entry_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dma_bank_valid <= 1'b0;
      dma_bank_op    <= OP_READ_ROW;
      dma_bank_addr  <= '0;
      dma_bank_id    <= '0;
      dma_bank_wdata <= '0;
      dma_bank_wstrb <= '0;
    end else begin
      if (request_load)
        dma_bank_valid <= 1'b1;
      else if (dma_bank_ready)
        dma_bank_valid <= 1'b0;

      if (request_free) begin
        if (dirty_valid) begin
          dma_bank_op    <= OP_WRITE_ROW;
          dma_bank_addr  <= dirty_addr;
          dma_bank_id    <= {DEST_DMA, 1'b1, dirty_entry};
          dma_bank_wdata <= dirty_data;
          dma_bank_wstrb <= '1;
        end else if (!hand_write) begin
          dma_bank_op    <= OP_READ_ROW;
          dma_bank_addr  <= {line_q, step_row};
          dma_bank_id    <= {DEST_DMA, 1'b0, entry_q};
          dma_bank_wdata <= '0;
          dma_bank_wstrb <= '0;
        end else begin
          dma_bank_op    <= OP_WRITE_ROW;
          dma_bank_addr  <= {line_q, write_row};
          dma_bank_id    <= {DEST_DMA, 1'b1, entry_q};
          dma_bank_wdata <= write_data;
          dma_bank_wstrb <= write_strb;
        end
      end
    end

  assign dma_bank_sram = 1'b1;

  // Dirty snoop row still waiting for the crossbar
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      dirty_held <= 1'b0;
    else if (request_load)
      dirty_held <= dirty_valid;
    else if (dma_bank_ready)
      dirty_held <= 1'b0;

endmodule
