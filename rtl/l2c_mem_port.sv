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
  logic        out_free;
  logic        half_valid_q;
  logic        half_last_q;
  logic [63:0] half_data_q;
  logic        notice_take;
  logic        victim_take;
  logic        read_send;
  logic        reads_full;

  assign out_free = ~mem_req_valid | mem_req_ready;

  // A notice is taken only when the last one is fully sent, so every request
  // leaves in bank response order. A read therefore never passes the write of
  // a victim of the same line taken before it.
  assign notice_take = row_valid & (row_kind == RSP_NOTE) & ~fetch_pending_q & ~victim_pending_q;
  assign victim_take = row_valid & (row_kind == RSP_VICTIM) & victim_pending_q & out_free & ~half_valid_q;
  assign read_send   = fetch_pending_q & ~victim_pending_q & out_free & ~half_valid_q & ~reads_full;
  assign row_ready   = notice_take | victim_take;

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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_line_q  <= '0;
      victim_line_q <= '0;
      fetch_bank_q  <= '0;
    end else if (notice_take) begin
      fetch_line_q  <= row_data[31:7];
      victim_line_q <= row_data[63:39];
      fetch_bank_q  <= row_bank;
    end

  // --------------------------------------------------------------------------
  // Request beat register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr  <= '0;
      mem_req_wdata <= '0;
      mem_req_last  <= 1'b0;
    end else if (victim_take) begin
      mem_req_valid <= 1'b1;
      mem_req_write <= 1'b1;
      mem_req_addr  <= {victim_line_q, 7'd0};
      mem_req_wdata <= row_data[63:0];
      mem_req_last  <= 1'b0;
    end else if (half_valid_q && out_free) begin
      mem_req_valid <= 1'b1;
      mem_req_wdata <= half_data_q;
      mem_req_last  <= half_last_q;
    end else if (read_send) begin
      mem_req_valid <= 1'b1;
      mem_req_write <= 1'b0;
      mem_req_addr  <= {fetch_line_q, 7'd0};
      mem_req_wdata <= '0;
      mem_req_last  <= 1'b1;
    end else if (out_free) begin
      mem_req_valid <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      half_last_q  <= 1'b0;
      half_data_q  <= '0;
    end else if (victim_take) begin
      half_valid_q <= 1'b1;
      half_last_q  <= row_last;
      half_data_q  <= row_data[127:64];
    end else if (out_free) begin
      half_valid_q <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Banks of the outstanding reads, in request order
  // --------------------------------------------------------------------------
  logic [READS-1:0][1:0] read_bank_q;
  logic [2:0]            read_head_q;
  logic [2:0]            read_tail_q;
  logic [3:0]            read_count_q;
  logic                  read_done;

  assign reads_full = read_count_q == 4'(READS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_bank_q <= '0;
    else if (read_send)
      read_bank_q[read_tail_q] <= fetch_bank_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_head_q  <= '0;
      read_tail_q  <= '0;
      read_count_q <= '0;
    end else begin
      read_head_q  <= read_head_q + 3'(read_done);
      read_tail_q  <= read_tail_q + 3'(read_send);
      read_count_q <= read_count_q + 4'(read_send) - 4'(read_done);
    end

  // --------------------------------------------------------------------------
  // Refill rows from response beat pairs
  // --------------------------------------------------------------------------
  logic        out_of_reset_q;
  logic        low_valid_q;
  logic [63:0] low_data_q;
  logic        beat_take;

  // No beat is taken while the unit is in reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_of_reset_q <= 1'b0;
    else
      out_of_reset_q <= 1'b1;

  assign mem_rsp_ready = out_of_reset_q & (~low_valid_q | ~fill_valid | fill_ready);
  assign beat_take     = mem_rsp_valid & mem_rsp_ready;
  assign read_done     = beat_take & low_valid_q & mem_rsp_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      low_valid_q <= 1'b0;
      low_data_q  <= '0;
    end else if (beat_take) begin
      low_valid_q <= ~low_valid_q;
      low_data_q  <= mem_rsp_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_bank  <= '0;
      fill_data  <= '0;
    end else if (beat_take && low_valid_q) begin
      fill_valid <= 1'b1;
      fill_bank  <= read_bank_q[read_head_q];
      fill_data  <= {mem_rsp_data, low_data_q};
    end else if (fill_ready) begin
      fill_valid <= 1'b0;
    end

endmodule
