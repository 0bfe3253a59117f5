// ============================================================================
// l2c_dma_track.sv : DMA burst tracker and response path
// ============================================================================

module l2c_dma_track
  import l2c_pkg::*;
#(
  parameter int unsigned ENTRIES_LOG2 = 2,
  parameter int unsigned RBEAT_LOG2   = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_rst_n,

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  output logic                   linked,
  input  logic                   front_idle,
  input  logic                   back_idle,

  // --------------------------------------------------------------------------
  // Burst records
  // --------------------------------------------------------------------------
  input  logic                   alloc_valid,
  input  logic                   alloc_error,
  input  logic [24:0]            alloc_line,
  output logic                   alloc_ready,
  output logic [2:0]             alloc_entry,

  input  logic                   read_issue_valid,
  input  logic [2:0]             read_issue_entry,
  input  logic                   write_issue_valid,
  input  logic [2:0]             write_issue_entry,

  input  logic                   read_done_valid,
  input  logic [2:0]             read_done_entry,
  input  logic                   write_done_valid,
  input  logic [2:0]             write_done_entry,

  // --------------------------------------------------------------------------
  // Read row plans and R beat space
  // --------------------------------------------------------------------------
  input  logic                   plan_valid,
  input  logic [3:0]             plan_data,
  output logic                   plan_room,
  output logic                   rows_pending,
  output logic [RBEAT_LOG2:0]    rbeat_space,

  input  logic                   error_beat_valid,
  output logic                   error_beat_ready,

  // --------------------------------------------------------------------------
  // FIFOs to the DMA domain
  // --------------------------------------------------------------------------
  output logic                   rbeat_valid,
  input  logic                   rbeat_ready,
  output logic [64:0]            rbeat_data,
  input  logic [RBEAT_LOG2:0]    rbeat_free,

  output logic                   bdone_valid,
  output logic                   bdone_data,

  // --------------------------------------------------------------------------
  // Crossbar responses and ordering
  // --------------------------------------------------------------------------
  input  logic                   dma_rsp_valid,
  output logic                   dma_rsp_ready,
  input  logic [ID_BITS-1:0]     dma_rsp_id,
  input  logic                   dma_rsp_err,
  input  logic [127:0]           dma_rsp_data,

  output logic [(1<<ENTRIES_LOG2)-1:0]       entry_busy,
  output logic [(1<<ENTRIES_LOG2)-1:0][24:0] entry_line
);

  localparam int unsigned ENTRIES = 1 << ENTRIES_LOG2;
  localparam int unsigned PLANS   = 8;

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
  logic                    head_complete;
  logic                    head_free;
  logic                    alloc_take;

  logic                    rsp_take;
  logic                    rsp_take_q;
  logic [ENTRIES_LOG2-1:0] rsp_entry_q;

  assign head          = head_q[ENTRIES_LOG2-1:0];
  assign alloc_ready   = (tail_q - head_q) != (ENTRIES_LOG2+1)'(ENTRIES);
  assign alloc_entry   = 3'(tail_q[ENTRIES_LOG2-1:0]);
  assign alloc_take    = alloc_valid & alloc_ready;
  assign head_complete = entry_valid_q[head] & entry_done_q[head] & (entry_count_q[head] == 5'd0);
  assign head_free     = head_complete;

  // A write is answered once its last row is issued. Row writes of the SRAM
  // window cannot fail in the bank, and issued rows are already ordered
  // ahead of any later access. The line stays busy until the rows complete.
  // The B FIFO holds as many entries as the slave allows open writes, so it
  // is never full here.
  assign bdone_valid   = write_done_valid & linked;
  assign bdone_data    = entry_error_q[write_done_entry[ENTRIES_LOG2-1:0]];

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
        entry_error_q[e] <= 1'b0;
        entry_done_q[e]  <= 1'b0;
        entry_count_q[e] <= '0;
        entry_line_q[e]  <= '0;
      end
    end else begin
      if (alloc_take)
        tail_q <= tail_q + 1'b1;
      if (head_free)
        head_q <= head_q + 1'b1;

      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_take && tail_q[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e)) begin
          entry_valid_q[e] <= 1'b1;
          entry_error_q[e] <= alloc_error;
          entry_done_q[e]  <= 1'b0;
          entry_line_q[e]  <= alloc_line;
        end else begin
          if (head_free && head == ENTRIES_LOG2'(e))
            entry_valid_q[e] <= 1'b0;
          if ((read_done_valid && read_done_entry[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e))
              || (write_done_valid && write_done_entry[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e)))
            entry_done_q[e] <= 1'b1;
        end

        entry_count_q[e] <= entry_count_q[e]
                          + 5'(read_issue_valid && read_issue_entry[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e))
                          + 5'(write_issue_valid && write_issue_entry[ENTRIES_LOG2-1:0] == ENTRIES_LOG2'(e))
                          - 5'(rsp_take_q && rsp_entry_q == ENTRIES_LOG2'(e));
      end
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
  // Read row plans
  // --------------------------------------------------------------------------
  // Each read row carries its plan in issue order: {high half first, two
  // halves, keep low half as tail, tail beat after}. Reads to one set of one
  // bank at a time return in this order.
  logic [3:0]           plan_q [PLANS];
  logic [3:0]           plan_wr_q;
  logic [3:0]           plan_rd_q;
  logic [3:0]           plan;
  logic                 plan_pop;
  logic [1:0]           plan_beats;
  logic [1:0]           new_plan_beats;
  logic [RBEAT_LOG2:0]  reserved_q;

  assign plan           = plan_q[plan_rd_q[2:0]];
  assign plan_room      = (plan_wr_q - plan_rd_q) != 4'(PLANS);
  assign rows_pending   = (plan_wr_q != plan_rd_q);
  assign plan_beats     = 2'(plan[2]) + 2'd1 + 2'(plan[0]);
  assign new_plan_beats = 2'(plan_data[2]) + 2'd1 + 2'(plan_data[0]);
  assign rbeat_space    = (rbeat_free > reserved_q) ? rbeat_free - reserved_q : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plan_wr_q  <= '0;
      plan_rd_q  <= '0;
      reserved_q <= '0;
    end else begin
      if (plan_valid)
        plan_wr_q <= plan_wr_q + 1'b1;
      if (plan_pop)
        plan_rd_q <= plan_rd_q + 1'b1;
      reserved_q <= reserved_q
                  + (plan_valid ? (RBEAT_LOG2+1)'(new_plan_beats) : '0)
                  - (plan_pop ? (RBEAT_LOG2+1)'(plan_beats) : '0);
    end

  always_ff @(posedge clk)
    if (plan_valid)
      plan_q[plan_wr_q[2:0]] <= plan_data;

  // --------------------------------------------------------------------------
  // Response row register
  // --------------------------------------------------------------------------
  // Rows are registered as they arrive, so that neither the crossbar's head
  // selection nor its ready reaches the R FIFO in one cycle. A row is counted
  // complete for its entry when the crossbar hands it over. The row fields
  // load whenever the register is free, to keep the crossbar's valid off
  // their enables.
  logic         row_valid_q;
  logic         row_write_q;
  logic         row_error_q;
  logic [127:0] row_data_q;
  logic         row_leave;

  assign dma_rsp_ready = ~row_valid_q | row_leave;
  assign rsp_take      = dma_rsp_valid & dma_rsp_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_write_q <= 1'b0;
      row_error_q <= 1'b0;
      row_data_q  <= '0;
    end else if (dma_rsp_ready) begin
      row_valid_q <= dma_rsp_valid;
      row_write_q <= dma_rsp_id[3];
      row_error_q <= dma_rsp_err;
      row_data_q  <= dma_rsp_data;
    end

  // --------------------------------------------------------------------------
  // Response rows to R beats
  // --------------------------------------------------------------------------
  logic [1:0]  phase_q;
  logic        read_row;
  logic        last_phase;
  logic [63:0] tail_data_q;
  logic        tail_error_q;
  logic [63:0] first_half;
  logic [63:0] other_half;
  logic [63:0] beat_data;
  logic        beat_error;

  assign read_row   = row_valid_q & ~row_write_q & linked;
  assign last_phase = (phase_q == plan_beats - 2'd1);
  assign first_half = plan[3] ? row_data_q[127:64] : row_data_q[63:0];
  assign other_half = plan[3] ? row_data_q[63:0] : row_data_q[127:64];

  always_comb begin
    beat_data  = first_half;
    beat_error = row_error_q;
    if (phase_q == 2'd2 || (phase_q == 2'd1 && !plan[2])) begin
      beat_data  = tail_data_q;
      beat_error = tail_error_q;
    end else if (phase_q == 2'd1) begin
      beat_data = other_half;
    end
  end

  assign rbeat_valid      = read_row | error_beat_valid;
  assign rbeat_data       = read_row ? {beat_error, beat_data} : {1'b1, 64'd0};
  assign error_beat_ready = ~read_row & rbeat_ready;

  // Write completions leave at once. Read rows are dropped at once while the
  // DMA side is in reset, so the crossbar is never held.
  assign row_leave = row_valid_q & (row_write_q | ~linked | (rbeat_ready & last_phase));
  assign plan_pop  = row_leave & ~row_write_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase_q      <= '0;
      tail_data_q  <= '0;
      tail_error_q <= 1'b0;
    end else begin
      if (plan_pop)
        phase_q <= '0;
      else if (read_row && rbeat_ready)
        phase_q <= phase_q + 1'b1;

      if (plan_pop && plan[1]) begin
        tail_data_q  <= row_data_q[63:0];
        tail_error_q <= row_error_q;
      end
    end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  // The DMA side accepts bursts only while linked. After a DMA or core reset
  // the link returns once every issued access and snoop has completed.
  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)
      linked <= 1'b0;
    else if (front_idle && back_idle && head_q == tail_q && !rows_pending)
      linked <= 1'b1;

endmodule
