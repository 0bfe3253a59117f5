// ============================================================================
// l2c_mem_port.sv : memory-side port, victims out and refills in
// ============================================================================

module l2c_mem_port
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // --------------------------------------------------------------------------
  // Notices and victim rows from the crossbar
  // --------------------------------------------------------------------------
  input  logic           row_valid,
  output logic           row_ready,
  input  logic [1:0]     row_kind,
  input  logic           row_last,
  input  logic [127:0]   row_data,
  input  logic [1:0]     row_bank,

  // --------------------------------------------------------------------------
  // Memory side
  // --------------------------------------------------------------------------
  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic           mem_req_write,
  output logic [31:0]    mem_req_addr,
  output logic [63:0]    mem_req_wdata,
  output logic           mem_req_last,
  input  logic           mem_rsp_valid,
  output logic           mem_rsp_ready,
  input  logic [63:0]    mem_rsp_data,
  input  logic           mem_rsp_last,

  // --------------------------------------------------------------------------
  // Refill rows to the crossbar
  // --------------------------------------------------------------------------
  output logic           fill_valid,
  input  logic           fill_ready,
  output logic [1:0]     fill_bank,
  output logic [127:0]   fill_data
);

  localparam int unsigned READS = 8;

  // --------------------------------------------------------------------------
  // Notice in hand
  // --------------------------------------------------------------------------
  logic        fetch_pending_q;
  logic        victim_pending_q;
  logic [24:0] fetch_line_q;
  logic [24:0] victim_line_q;
  logic [1:0]  fetch_bank_q;
  logic        beats_ready;
  logic        row_room;
  logic        notice_wait;
  logic        notice_take;
  logic        victim_take;
  logic        read_send;

  // A notice is taken only when every row of the last one is in hand and its
  // read is sent, so every request leaves in bank response order. A read
  // therefore never passes the write of a victim of the same line taken
  // before it.
  assign notice_wait = ~fetch_pending_q & ~victim_pending_q;
  assign notice_take = row_valid & notice_wait;
  assign victim_take = row_valid & victim_pending_q & row_room;

  // The ready is built from registers only. Victim rows follow their notice
  // while the crossbar stays on that bank, so row_kind need not be decoded.
  assign row_ready = notice_wait | (victim_pending_q & row_room);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_pending_q  <= 1'b0;
      victim_pending_q <= 1'b0;
    end else if (notice_take) begin
      fetch_pending_q  <= row_data[64];
      victim_pending_q <= row_data[65];
    end else begin
      if (read_send)
        fetch_pending_q <= 1'b0;
      if (victim_take && row_last)
        victim_pending_q <= 1'b0;
    end

  // Loaded in every cycle that waits for a notice, so that the crossbar's
  // offer reaches no wide enable
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_line_q  <= '0;
      victim_line_q <= '0;
      fetch_bank_q  <= '0;
    end else if (notice_wait) begin
      fetch_line_q  <= row_data[31:7];
      victim_line_q <= row_data[63:39];
      fetch_bank_q  <= row_bank;
    end

  // --------------------------------------------------------------------------
  // Victim beats ahead of the request register
  // --------------------------------------------------------------------------
  // A row is taken only where it overwrites no unsent beat whatever
  // mem_req_ready does, so that input reaches only the request register's
  // enable and the flags. Three halves keep one beat a cycle that way.
  logic [127:0] row_q;
  logic         row_last_q;
  logic         low_pending_q;
  logic         high_pending_q;
  logic [63:0]  spare_data_q;
  logic         spare_last_q;
  logic         spare_pending_q;
  logic         spare_load;
  logic         beat_send;

  assign row_room    = ~low_pending_q & ~(high_pending_q & spare_pending_q);
  assign spare_load  = ~spare_pending_q & ~low_pending_q & high_pending_q;
  assign beats_ready = spare_pending_q | high_pending_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_q      <= '0;
      row_last_q <= 1'b0;
    end else if (victim_pending_q && row_room) begin
      row_q      <= row_data;
      row_last_q <= row_last;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_data_q <= '0;
      spare_last_q <= 1'b0;
    end else if (spare_load) begin
      spare_data_q <= row_q[127:64];
      spare_last_q <= row_last_q;
    end

  // Beats leave from the spare half first, then the row's low and high halves
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      spare_pending_q <= 1'b0;
      low_pending_q   <= 1'b0;
      high_pending_q  <= 1'b0;
    end else begin
      if (spare_load)
        spare_pending_q <= ~beat_send;
      else if (beat_send)
        spare_pending_q <= 1'b0;

      if (row_room) begin
        low_pending_q  <= victim_take;
        high_pending_q <= victim_take;
      end else if (beat_send && !spare_pending_q) begin
        low_pending_q <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Banks of the outstanding reads, in request order
  // --------------------------------------------------------------------------
  logic [READS-1:0][1:0] read_bank_q;
  logic [3:0]            read_head_q;
  logic [3:0]            read_tail_q;
  logic                  reads_full;
  logic                  read_done;

  // Pointers with a wrap bit, so that no count sits behind the late inputs
  assign reads_full = (read_tail_q[2:0] == read_head_q[2:0]) & (read_tail_q[3] != read_head_q[3]);

  // The tail slot is free, so it is written before the read is sent
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_bank_q <= '0;
    else if (fetch_pending_q && !reads_full)
      read_bank_q[read_tail_q[2:0]] <= fetch_bank_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_head_q <= '0;
      read_tail_q <= '0;
    end else begin
      if (read_done)
        read_head_q <= read_head_q + 4'd1;
      if (read_send)
        read_tail_q <= read_tail_q + 4'd1;
    end

  // --------------------------------------------------------------------------
  // Request beat register
  // --------------------------------------------------------------------------
  logic        read_ready;
  logic        out_free;
  logic        line_open_q;
  logic [31:0] victim_addr;
  logic [31:0] next_addr;
  logic [63:0] next_wdata;
  logic        next_last;

  assign read_ready = fetch_pending_q & ~victim_pending_q & ~beats_ready & ~reads_full;
  assign out_free   = ~mem_req_valid | mem_req_ready;
  assign beat_send  = out_free & beats_ready;
  assign read_send  = out_free & read_ready;

  // The first beat of a write loads the victim's address and the others
  // keep it, so the next notice may be taken while beats are still queued
  assign victim_addr = line_open_q ? mem_req_addr : {victim_line_q, 7'd0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      line_open_q <= 1'b0;
    else if (beat_send)
      line_open_q <= ~next_last;

  // Next beat, from registers only. With nothing to send the address holds
  // and the other fields take their read values, so that the register's
  // enable is out_free alone.
  always_comb begin
    next_addr  = mem_req_addr;
    next_wdata = '0;
    next_last  = 1'b1;
    if (spare_pending_q) begin
      next_addr  = victim_addr;
      next_wdata = spare_data_q;
      next_last  = spare_last_q;
    end else if (low_pending_q) begin
      next_addr  = victim_addr;
      next_wdata = row_q[63:0];
      next_last  = 1'b0;
    end else if (high_pending_q) begin
      next_addr  = victim_addr;
      next_wdata = row_q[127:64];
      next_last  = row_last_q;
    end else if (read_ready) begin
      next_addr  = {fetch_line_q, 7'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr  <= '0;
      mem_req_wdata <= '0;
      mem_req_last  <= 1'b0;
    end else if (out_free) begin
      mem_req_valid <= beats_ready | read_ready;
      mem_req_write <= beats_ready;
      mem_req_addr  <= next_addr;
      mem_req_wdata <= next_wdata;
      mem_req_last  <= next_last;
    end

  // --------------------------------------------------------------------------
  // Refill rows from response beat pairs
  // --------------------------------------------------------------------------
  logic        out_of_reset_q;
  logic        low_valid_q;
  logic [63:0] low_data_q;
  logic        fill_free;
  logic        beat_take;

  // No beat is taken while the unit is in reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_of_reset_q <= 1'b0;
    else
      out_of_reset_q <= 1'b1;

  assign fill_free     = ~fill_valid | fill_ready;
  assign mem_rsp_ready = out_of_reset_q & (~low_valid_q | fill_free);
  assign beat_take     = mem_rsp_valid & mem_rsp_ready;
  assign read_done     = beat_take & low_valid_q & mem_rsp_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      low_valid_q <= 1'b0;
    else if (beat_take)
      low_valid_q <= ~low_valid_q;

  // The data registers load on registered enables and take whatever is on
  // the pins, so mem_rsp_valid reaches only the flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      low_data_q <= '0;
    else if (!low_valid_q)
      low_data_q <= mem_rsp_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fill_valid <= 1'b0;
    else if (fill_free)
      fill_valid <= beat_take & low_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_bank <= '0;
      fill_data <= '0;
    end else if (fill_free && low_valid_q) begin
      fill_bank <= read_bank_q[read_head_q[2:0]];
      fill_data <= {mem_rsp_data, low_data_q};
    end

endmodule
