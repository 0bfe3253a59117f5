// ============================================================================
// l2c_dma_track.sv : DMA burst tracker and response path
// ============================================================================

module l2c_dma_track
  import l2c_pkg::*;
#(
  parameter int unsigned ENTRIES_LOG2 = 2,
  parameter int unsigned RBEAT_LOG2   = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,
  input  logic                       link_allowed,

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  output logic                       linked,
  input  logic                       front_idle,
  input  logic                       back_idle,

  // --------------------------------------------------------------------------
  // Burst records
  // --------------------------------------------------------------------------
  input  logic                       alloc_valid,
  input  logic                       alloc_error,
  input  logic [24:0]                alloc_line,
  output logic                       alloc_ready,
  output logic [2:0]                 alloc_entry,

  input  logic                       read_issue_valid,
  input  logic [2:0]                 read_issue_entry,
  input  logic                       write_issue_valid,
  input  logic [2:0]                 write_issue_entry,

  input  logic                       read_done_valid,
  input  logic [2:0]                 read_done_entry,
  input  logic                       write_done_valid,
  input  logic [2:0]                 write_done_entry,

  // --------------------------------------------------------------------------
  // Read bursts and R beat slots
  // --------------------------------------------------------------------------
  input  logic                       start_valid,
  input  logic [2:0]                 start_entry,
  input  logic [3:0]                 start_beat,
  input  logic [3:0]                 start_len,
  input  logic                       start_wrap,

  input  logic                       error_beat_valid,
  output logic                       error_beat_ready,

  // --------------------------------------------------------------------------
  // FIFOs to the DMA domain
  // --------------------------------------------------------------------------
  input  logic [RBEAT_LOG2:0]        rbeat_free,
  input  logic [RBEAT_LOG2-1:0]      rbeat_base,
  output logic [1:0]                 rbeat_valid,
  output logic [1:0][RBEAT_LOG2-1:0] rbeat_slot,
  output logic [1:0][64:0]           rbeat_data,

  output logic                       bdone_valid,
  output logic                       bdone_data,

  // --------------------------------------------------------------------------
  // Crossbar responses and ordering
  // --------------------------------------------------------------------------
  input  logic                       dma_rsp_valid,
  output logic                       dma_rsp_ready,
  input  logic [ID_BITS-1:0]         dma_rsp_id,
  input  logic                       dma_rsp_err,
  input  logic [127:0]               dma_rsp_data,

  output logic [(1<<ENTRIES_LOG2)-1:0]       entry_busy,
  output logic [(1<<ENTRIES_LOG2)-1:0][24:0] entry_line,

  // --------------------------------------------------------------------------
  // Way change
  // --------------------------------------------------------------------------
  input  logic [NUM_WAYS-1:0]                way_changing,
  output logic                               change_idle
);

  localparam int unsigned ENTRIES = 1 << ENTRIES_LOG2;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  logic                    entry_valid_q [ENTRIES];
  logic                    entry_error_q [ENTRIES];
  logic                    entry_done_q  [ENTRIES];
  logic [4:0]              entry_count_q [ENTRIES];
  logic [24:0]             entry_line_q  [ENTRIES];

  logic [ENTRIES_LOG2:0]   head_q;
  logic [ENTRIES_LOG2:0]   tail_q;
  logic [ENTRIES_LOG2-1:0] head;
  logic [ENTRIES-1:0]      entry_complete;
  logic                    head_free;
  logic                    alloc_take;

  logic                    rsp_take;
  logic                    rsp_take_q;
  logic [ENTRIES_LOG2-1:0] rsp_entry_q;

  logic                    read_issue_q;
  logic [ENTRIES_LOG2-1:0] read_issue_entry_q;
  logic                    write_issue_q;
  logic [ENTRIES_LOG2-1:0] write_issue_entry_q;
  logic                    read_done_q;
  logic [ENTRIES_LOG2-1:0] read_done_entry_q;
  logic                    write_done_q;
  logic [ENTRIES_LOG2-1:0] write_done_entry_q;

  assign head          = head_q[ENTRIES_LOG2-1:0];
  assign alloc_ready   = (tail_q - head_q) != (ENTRIES_LOG2+1)'(ENTRIES);
  assign alloc_entry   = 3'(tail_q[ENTRIES_LOG2-1:0]);
  assign alloc_take    = alloc_valid & alloc_ready;
  assign head_free     = entry_complete[head];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_complete
    assign entry_complete[e] = entry_valid_q[e] & entry_done_q[e] & (entry_count_q[e] == 5'd0);
  end

  // Issued rows and burst ends are registered before they reach the records,
  // so that the issue stages' decisions stay off the counters. Both take the
  // same cycle, so an entry never looks complete before its last row counts.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issue_q        <= 1'b0;
      read_issue_entry_q  <= '0;
      write_issue_q       <= 1'b0;
      write_issue_entry_q <= '0;
      read_done_q         <= 1'b0;
      read_done_entry_q   <= '0;
      write_done_q        <= 1'b0;
      write_done_entry_q  <= '0;
    end else begin
      read_issue_q        <= read_issue_valid;
      read_issue_entry_q  <= read_issue_entry[ENTRIES_LOG2-1:0];
      write_issue_q       <= write_issue_valid;
      write_issue_entry_q <= write_issue_entry[ENTRIES_LOG2-1:0];
      read_done_q         <= read_done_valid;
      read_done_entry_q   <= read_done_entry[ENTRIES_LOG2-1:0];
      write_done_q        <= write_done_valid;
      write_done_entry_q  <= write_done_entry[ENTRIES_LOG2-1:0];
    end

  // The line and error of the free entry at the tail load in every cycle, so
  // that the snoop stage's check stays off their enables. Every reader of
  // them also looks at the entry's valid.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_error_q[e] <= 1'b0;
        entry_line_q[e]  <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        if (!entry_valid_q[e] && tail_q[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e)) begin
          entry_error_q[e] <= alloc_error;
          entry_line_q[e]  <= alloc_line;
        end
    end

  // A row is counted one cycle after the crossbar hands it over, so that its
  // head selection does not reach the counts. The entry then stays busy one
  // cycle longer, which only delays the reads that wait for it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rsp_take_q  <= 1'b0;
      rsp_entry_q <= '0;
    end else begin
      rsp_take_q  <= rsp_take;
      rsp_entry_q <= dma_rsp_id[ENTRIES_LOG2-1:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid_q[e] <= 1'b0;
        entry_done_q[e]  <= 1'b0;
        entry_count_q[e] <= '0;
      end
    end else begin
      if (alloc_take)
        tail_q <= tail_q + 1'b1;
      if (head_free)
        head_q <= head_q + 1'b1;

      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_take && tail_q[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e)) begin
          entry_valid_q[e] <= 1'b1;
          entry_done_q[e]  <= 1'b0;
        end else begin
          if (head_free && head == ENTRIES_LOG2'(e))
            entry_valid_q[e] <= 1'b0;
          if ((read_done_q && read_done_entry_q == ENTRIES_LOG2'(e))
              || (write_done_q && write_done_entry_q == ENTRIES_LOG2'(e)))
            entry_done_q[e] <= 1'b1;
        end

        entry_count_q[e] <= entry_count_q[e]
                          + 5'(read_issue_q && read_issue_entry_q == ENTRIES_LOG2'(e))
                          + 5'(write_issue_q && write_issue_entry_q == ENTRIES_LOG2'(e))
                          - 5'(rsp_take_q && rsp_entry_q == ENTRIES_LOG2'(e));
      end
    end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------
  // A write is answered once its entry is complete, so that the bank has
  // written every row of the burst and of its snoop's dirty data. A row that
  // has left the write stage can still wait at the crossbar while a later
  // read of its line from another requester is granted. Writes are answered
  // in burst order, apart from the reads. An entry is freed only after its
  // write is answered, so this queue never overflows, and the B FIFO holds
  // as many entries as the slave allows open writes, so it is never full.
  logic [ENTRIES_LOG2-1:0] answer_entry_q [ENTRIES];
  logic [ENTRIES_LOG2:0]   answer_head_q;
  logic [ENTRIES_LOG2:0]   answer_tail_q;
  logic [ENTRIES_LOG2-1:0] answer_entry;
  logic                    answer_take;

  assign answer_entry = answer_entry_q[answer_head_q[ENTRIES_LOG2-1:0]];
  assign answer_take  = (answer_head_q != answer_tail_q) & entry_complete[answer_entry];
  assign bdone_valid  = answer_take & linked;
  assign bdone_data   = entry_error_q[answer_entry];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_head_q <= '0;
      answer_tail_q <= '0;
      for (int e = 0; e < ENTRIES; e++)
        answer_entry_q[e] <= '0;
    end else begin
      if (write_done_q) begin
        answer_entry_q[answer_tail_q[ENTRIES_LOG2-1:0]] <= write_done_entry_q;
        answer_tail_q <= answer_tail_q + 1'b1;
      end
      if (answer_take)
        answer_head_q <= answer_head_q + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Line busy query
  // --------------------------------------------------------------------------
  // The L1 port compares its reads with these registers itself, so the
  // query does not go across the column and back in one cycle.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_busy
    assign entry_busy[e] = entry_valid_q[e] & ~entry_error_q[e];
    assign entry_line[e] = entry_line_q[e];
  end

  // --------------------------------------------------------------------------
  // No access open to a changing quarter
  // --------------------------------------------------------------------------
  // The snoop stage admits no burst to a changing quarter, so only entries
  // admitted before the change are seen here and the way change can wait for
  // them. An entry counts until its last row is answered, not until it is
  // freed, so that an older entry of another quarter does not hold the change.
  logic [ENTRIES-1:0] changing_open;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_changing
    assign changing_open[e] = entry_valid_q[e] & ~entry_error_q[e] & ~entry_complete[e]
                            & way_changing[entry_line_q[e][9:8]];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      change_idle <= 1'b0;
    else
      change_idle <= ~|changing_open;

  // --------------------------------------------------------------------------
  // Read bursts
  // --------------------------------------------------------------------------
  // Each read burst's beats have slots of their own in the R FIFO, reserved
  // in burst order from its first row on, so rows of different bursts may
  // return in any order. Rows of one burst go to one set of one bank and
  // return in issue order, so the next row of each burst is kept here.
  logic [RBEAT_LOG2-1:0]   read_base_q [ENTRIES];
  logic [3:0]              read_beat_q [ENTRIES];
  logic [3:0]              read_len_q  [ENTRIES];
  logic                    read_wrap_q [ENTRIES];
  logic [2:0]              read_row_q  [ENTRIES];

  // --------------------------------------------------------------------------
  // Response row register
  // --------------------------------------------------------------------------
  // Rows are registered as they arrive, so that neither the crossbar's head
  // selection nor its ready reaches the R FIFO in one cycle. A row is counted
  // complete for its entry when the crossbar hands it over. The row fields
  // load in every cycle, to keep the crossbar's valid off their enables.
  // Every row moves on in the next cycle, since its slots are reserved.
  logic                    row_valid_q;
  logic                    row_write_q;
  logic                    row_error_q;
  logic [ENTRIES_LOG2-1:0] row_entry_q;
  logic [127:0]            row_data_q;

  assign dma_rsp_ready = 1'b1;
  assign rsp_take      = dma_rsp_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_write_q <= 1'b0;
      row_error_q <= 1'b0;
      row_entry_q <= '0;
      row_data_q  <= '0;
    end else begin
      row_valid_q <= dma_rsp_valid;
      row_write_q <= dma_rsp_id[3];
      row_error_q <= dma_rsp_err;
      row_entry_q <= dma_rsp_id[ENTRIES_LOG2-1:0];
      row_data_q  <= dma_rsp_data;
    end

  // --------------------------------------------------------------------------
  // Response rows to R beat slots
  // --------------------------------------------------------------------------
  // Beat 2r of a burst is the low half of row r. A WRAP burst covers whole
  // rows of its window, an INCR burst the beats from its start to its end.
  // The slots are formed for the next row of every entry, and the row's
  // entry only selects among them.
  logic                                read_row;
  logic [ENTRIES-1:0][2:0]             row_next;
  logic [ENTRIES-1:0][1:0]             entry_half_in;
  logic [ENTRIES-1:0][1:0][RBEAT_LOG2-1:0] entry_half_slot;
  logic [1:0]                          half_in;
  logic [1:0][RBEAT_LOG2-1:0]          half_slot;

  assign read_row = row_valid_q & ~row_write_q & linked;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_row
    logic [2:0] mask;

    assign mask        = read_wrap_q[e] ? read_len_q[e][3:1] : 3'b111;
    assign row_next[e] = (read_row_q[e] & ~mask) | ((read_row_q[e] + 3'd1) & mask);

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [3:0] beat;
      logic [3:0] offset;
      logic [3:0] position;

      assign beat                  = {read_row_q[e], 1'(h)};
      assign offset                = beat - read_beat_q[e];
      assign position              = read_wrap_q[e] ? (offset & read_len_q[e]) : offset;
      assign entry_half_in[e][h]   = read_wrap_q[e] | ((beat >= read_beat_q[e]) & (offset <= read_len_q[e]));
      assign entry_half_slot[e][h] = read_base_q[e] + RBEAT_LOG2'(position);
    end
  end

  assign half_in   = entry_half_in[row_entry_q];
  assign half_slot = entry_half_slot[row_entry_q];

  // An error burst's SLVERR beats take one slot each as they are reserved,
  // in a cycle without a read row, through the first write port.
  assign error_beat_ready = ~read_row & (rbeat_free != '0);

  // --------------------------------------------------------------------------
  // Beat write register
  // --------------------------------------------------------------------------
  // The slots and beats are registered before they are written, so that the
  // slot arithmetic and the decode onto the R FIFO's storage take a cycle
  // each. A beat is written one cycle after its slot is reserved at the
  // earliest, and its slot stays reserved until then, so nothing else can
  // take it. The writes stop at once when the link drops.
  logic [1:0]                  beat_valid_q;
  logic [1:0][RBEAT_LOG2-1:0]  beat_slot_q;
  logic [1:0][64:0]            beat_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid_q <= '0;
      beat_slot_q  <= '0;
      beat_data_q  <= '0;
    end else begin
      beat_valid_q[0] <= (read_row & half_in[0]) | (error_beat_valid & error_beat_ready);
      beat_valid_q[1] <= read_row & half_in[1];
      beat_slot_q[0]  <= read_row ? half_slot[0] : rbeat_base;
      beat_slot_q[1]  <= half_slot[1];
      beat_data_q[0]  <= read_row ? {row_error_q, row_data_q[63:0]} : {1'b1, 64'd0};
      beat_data_q[1]  <= {row_error_q, row_data_q[127:64]};
    end

  assign rbeat_valid = beat_valid_q & {2{linked}};
  assign rbeat_slot  = beat_slot_q;
  assign rbeat_data  = beat_data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        read_base_q[e] <= '0;
        read_beat_q[e] <= '0;
        read_len_q[e]  <= '0;
        read_wrap_q[e] <= 1'b0;
        read_row_q[e]  <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (start_valid && start_entry[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e)) begin
          read_base_q[e] <= rbeat_base;
          read_beat_q[e] <= start_beat;
          read_len_q[e]  <= start_len;
          read_wrap_q[e] <= start_wrap;
          read_row_q[e]  <= start_beat[3:1];
        end else if (row_valid_q && !row_write_q && row_entry_q == ENTRIES_LOG2'(e)) begin
          read_row_q[e] <= row_next[e];
        end
      end
    end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  // The DMA side accepts bursts only while linked. After a DMA or core reset
  // the link returns once every issued access and snoop has completed. After
  // a core reset it also waits until the DMA domain has taken that reset,
  // whose link reset clears the FIFOs' core halves, because with dma_clk
  // stopped those still hold the commands and beats of the lost bursts.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      linked <= 1'b0;
    else if (front_idle && back_idle && head_q == tail_q && link_allowed)
      linked <= 1'b1;

endmodule
