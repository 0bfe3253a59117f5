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

  localparam int unsigned READS   = 8;
  localparam int unsigned NOTICES = 2;
  localparam int unsigned BEATS   = 4;

  // --------------------------------------------------------------------------
  // Notices in hand, oldest first
  // --------------------------------------------------------------------------
  // The oldest notice sends its victim's 16 beats and then its read. The next
  // notice and its victim rows are taken meanwhile, so the write and read of
  // one miss overlap those of the next, and requests still leave in the order
  // of the notices. A read therefore never passes a victim write taken before
  // it.
  logic [NOTICES-1:0]        notice_fetch_q;
  logic [NOTICES-1:0]        notice_victim_q;
  logic [NOTICES-1:0][24:0]  notice_fetch_line_q;
  logic [NOTICES-1:0][24:0]  notice_victim_line_q;
  logic [NOTICES-1:0][1:0]   notice_bank_q;
  logic                      notice_head_q;
  logic                      notice_tail_q;
  logic [1:0]                notice_count_q;
  logic                      collect_q;
  logic                      notice_room;
  logic                      beat_room;
  logic                      notice_take;
  logic                      victim_take;
  logic                      notice_done;

  // The ready is built from registers only. Victim rows follow their notice
  // while the crossbar stays on that bank, so row_kind need not be decoded.
  assign notice_room = notice_count_q != 2'(NOTICES);
  assign row_ready   = collect_q ? beat_room : notice_room;
  assign notice_take = row_valid & ~collect_q & notice_room;
  assign victim_take = row_valid & collect_q & beat_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      collect_q <= 1'b0;
    else if (notice_take)
      collect_q <= row_data[65];
    else if (victim_take && row_last)
      collect_q <= 1'b0;

  // The free tail entry loads in every cycle that waits for a notice, so that
  // the crossbar's offer reaches no wide enable
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      notice_fetch_q       <= '0;
      notice_victim_q      <= '0;
      notice_fetch_line_q  <= '0;
      notice_victim_line_q <= '0;
      notice_bank_q        <= '0;
    end else if (!collect_q && notice_room) begin
      notice_fetch_q[notice_tail_q]       <= row_data[64];
      notice_victim_q[notice_tail_q]      <= row_data[65];
      notice_fetch_line_q[notice_tail_q]  <= row_data[31:7];
      notice_victim_line_q[notice_tail_q] <= row_data[63:39];
      notice_bank_q[notice_tail_q]        <= row_bank;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      notice_head_q  <= 1'b0;
      notice_tail_q  <= 1'b0;
      notice_count_q <= '0;
    end else begin
      if (notice_take)
        notice_tail_q <= ~notice_tail_q;
      if (notice_done)
        notice_head_q <= ~notice_head_q;
      notice_count_q <= notice_count_q + 2'(notice_take) - 2'(notice_done);
    end

  // --------------------------------------------------------------------------
  // Victim beats, two from each row
  // --------------------------------------------------------------------------
  logic [BEATS-1:0][63:0] beat_data_q;
  logic [1:0]             beat_head_q;
  logic [1:0]             beat_tail_q;
  logic [2:0]             beat_count_q;
  logic                   beat_send;

  assign beat_room = beat_count_q <= 3'(BEATS - 2);

  // The two free tail slots load in every cycle that waits for a victim row.
  // The tail moves by whole rows, so even slots take the lower beat and odd
  // slots the upper one.
  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        beat_data_q[i] <= '0;
      else if (collect_q && beat_room && beat_tail_q[1] == 1'(i / 2))
        beat_data_q[i] <= row_data[64 * (i % 2) +: 64];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_head_q  <= '0;
      beat_tail_q  <= '0;
      beat_count_q <= '0;
    end else begin
      if (victim_take)
        beat_tail_q <= beat_tail_q + 2'd2;
      if (beat_send)
        beat_head_q <= beat_head_q + 2'd1;
      beat_count_q <= beat_count_q + (victim_take ? 3'd2 : 3'd0) - 3'(beat_send);
    end

  // --------------------------------------------------------------------------
  // Banks of the outstanding reads, in request order
  // --------------------------------------------------------------------------
  logic [READS-1:0][1:0] read_bank_q;
  logic [3:0]            read_head_q;
  logic [3:0]            read_tail_q;
  logic                  reads_full;
  logic                  read_done;
  logic                  read_ready;
  logic                  read_send;

  // Pointers with a wrap bit, so that no count sits behind the late inputs
  assign reads_full = (read_tail_q[2:0] == read_head_q[2:0]) & (read_tail_q[3] != read_head_q[3]);

  // The tail slot is free, so it is written before the read is sent
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_bank_q <= '0;
    else if (read_ready)
      read_bank_q[read_tail_q[2:0]] <= notice_bank_q[notice_head_q];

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
  logic       head_valid;
  logic       head_victim;
  logic       head_fetch;
  logic [3:0] victim_beat_q;
  logic       victim_sent_q;
  logic       beat_ready;
  logic       beat_last;
  logic       out_free;

  assign head_valid  = notice_count_q != 2'd0;
  assign head_victim = notice_victim_q[notice_head_q] & ~victim_sent_q;
  assign head_fetch  = notice_fetch_q[notice_head_q];
  assign beat_ready  = head_valid & head_victim & (beat_count_q != 3'd0);
  assign beat_last   = victim_beat_q == 4'd15;
  assign read_ready  = head_valid & ~head_victim & head_fetch & ~reads_full;
  assign out_free    = ~mem_req_valid | mem_req_ready;
  assign beat_send   = out_free & beat_ready;
  assign read_send   = out_free & read_ready;
  assign notice_done = read_send | (beat_send & beat_last & ~head_fetch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      victim_beat_q <= '0;
      victim_sent_q <= 1'b0;
    end else begin
      if (beat_send)
        victim_beat_q <= victim_beat_q + 4'd1;
      if (notice_done)
        victim_sent_q <= 1'b0;
      else if (beat_send && beat_last)
        victim_sent_q <= 1'b1;
    end

  // With nothing to send the address holds and the other fields take their
  // read values, so that the register's enable is out_free alone
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr  <= '0;
      mem_req_wdata <= '0;
      mem_req_last  <= 1'b0;
    end else if (out_free) begin
      mem_req_valid <= beat_ready | read_ready;
      mem_req_write <= beat_ready;
      mem_req_wdata <= beat_ready ? beat_data_q[beat_head_q] : 64'd0;
      mem_req_last  <= ~beat_ready | beat_last;
      if (beat_ready)
        mem_req_addr <= {notice_victim_line_q[notice_head_q], 7'd0};
      else if (read_ready)
        mem_req_addr <= {notice_fetch_line_q[notice_head_q], 7'd0};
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
