// ============================================================================
// l2c_l1_port.sv : L1 program and data ports with miss entries
// ============================================================================

module l2c_l1_port
  import l2c_pkg::*;
#(
  parameter int unsigned LINES_IN_FLIGHT = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bank_fall,

  // --------------------------------------------------------------------------
  // L1 program port
  // --------------------------------------------------------------------------
  input  logic                 l1p_req_valid,
  output logic                 l1p_req_ready,
  input  logic [31:0]          l1p_req_addr,
  input  logic [3:0]           l1p_req_id,
  output logic                 l1p_rsp_valid,
  input  logic                 l1p_rsp_ready,
  output logic [63:0]          l1p_rsp_data,
  output logic [3:0]           l1p_rsp_id,
  output logic                 l1p_rsp_last,
  output logic                 l1p_rsp_err,

  // --------------------------------------------------------------------------
  // L1 data port
  // --------------------------------------------------------------------------
  input  logic                 l1d_req_valid,
  output logic                 l1d_req_ready,
  input  logic                 l1d_req_write,
  input  logic [31:0]          l1d_req_addr,
  input  logic [3:0]           l1d_req_id,
  input  logic [63:0]          l1d_req_wdata,
  input  logic [7:0]           l1d_req_wstrb,
  output logic                 l1d_rsp_valid,
  input  logic                 l1d_rsp_ready,
  output logic [63:0]          l1d_rsp_data,
  output logic [3:0]           l1d_rsp_id,
  output logic                 l1d_rsp_last,
  output logic                 l1d_rsp_err,

  // --------------------------------------------------------------------------
  // Writes to the write-merge buffer
  // --------------------------------------------------------------------------
  output logic                 write_valid,
  input  logic                 write_ready,
  output logic [31:3]          write_addr,
  output logic [63:0]          write_data,
  output logic [7:0]           write_strb,

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  output logic                 l1_bank_valid,
  input  logic                 l1_bank_ready,
  output logic [2:0]           l1_bank_op,
  output logic                 l1_bank_sram,
  output logic [27:0]          l1_bank_addr,
  output logic [ID_BITS-1:0]   l1_bank_id,
  output logic [127:0]         l1_bank_wdata,
  output logic [15:0]          l1_bank_wstrb,

  input  logic [1:0]           l1p_row_valid,
  input  logic [1:0]           l1p_row_return,
  input  logic [1:0][6:0]      l1p_row_id,
  input  logic [1:0]           l1p_row_err,
  input  logic [1:0][127:0]    l1p_row_data,
  output logic                 l1p_stream_valid,
  output logic [2:0]           l1p_stream_entry,

  input  logic [1:0]           l1d_row_valid,
  input  logic [1:0]           l1d_row_return,
  input  logic [1:0][6:0]      l1d_row_id,
  input  logic [1:0]           l1d_row_err,
  input  logic [1:0][127:0]    l1d_row_data,
  output logic                 l1d_stream_valid,
  output logic [2:0]           l1d_stream_entry,
  input  logic [NUM_BANKS-1:0] bank_room,
  input  logic [NUM_BANKS-1:0] bank_credit,

  // --------------------------------------------------------------------------
  // Way state and ordering queries
  // --------------------------------------------------------------------------
  input  logic [NUM_WAYS-1:0]  way_sram,
  input  logic [NUM_WAYS-1:0]  way_changing,
  input  logic                 l1_hold,
  output logic                 l1_idle,

  output logic                 l1d_accept_valid,
  output logic [24:0]          l1d_accept_line,
  input  logic [24:0]          dma_query_line,
  output logic                 l1d_line_busy,
  output logic [1:0]           l1d_write_held,
  output logic [1:0][24:0]     l1d_write_line,
  input  logic [3:0]           dma_entry_busy,
  input  logic [3:0][24:0]     dma_entry_line,
  input  logic [3:0]           wmb_entry_valid,
  input  logic [3:0][24:0]     wmb_entry_line,
  input  logic [NUM_BANKS-1:0] wmb_row_pending,
  input  logic [NUM_BANKS-1:0][22:0] wmb_row_line
);

  localparam int unsigned ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Program request register
  // --------------------------------------------------------------------------
  logic        out_of_reset_q;
  logic        hold_q;
  logic        prog_valid_q;
  logic [24:0] prog_line_q;
  logic        prog_window_q;
  logic [3:0]  prog_id_q;
  logic        prog_leave;

  // Both ports refuse requests while the unit is in reset, and while a way
  // change waits for the accesses accepted before it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_of_reset_q <= 1'b0;
      hold_q         <= 1'b0;
    end else begin
      out_of_reset_q <= 1'b1;
      hold_q         <= l1_hold;
    end

  assign l1p_req_ready = out_of_reset_q & ~hold_q & ~prog_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      prog_valid_q <= 1'b0;
    else if (l1p_req_valid && l1p_req_ready)
      prog_valid_q <= 1'b1;
    else if (prog_leave)
      prog_valid_q <= 1'b0;

  // Copied whenever the register is empty, and counted once prog_valid_q is
  // set, so that the input's valid reaches only prog_valid_q
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prog_line_q   <= '0;
      prog_window_q <= 1'b0;
      prog_id_q     <= '0;
    end else if (!prog_valid_q) begin
      prog_line_q   <= l1p_req_addr[31:7];
      prog_window_q <= l1p_req_addr[31:17] == SRAM_BASE[31:17];
      prog_id_q     <= l1p_req_id;
    end

  // --------------------------------------------------------------------------
  // Data request queue, two entries so that beat writes stream
  // --------------------------------------------------------------------------
  // The two slots form a FIFO, and head_q picks the slot that is the data
  // stage, so the stage's late leave decision reaches only head_q and the
  // valid bits. The empty slot copies the request inputs in every cycle,
  // which keeps the handshake off the wide slot enables.
  //
  // Each group of slot bits is picked by a twin of head_q. Every twin toggles
  // from its own state, so all stay equal to head_q and synthesis does not
  // merge them. The address is picked twice, for the buffer's merge and for
  // the port itself, so that each copy drives only its own group of loads.
  localparam int unsigned HEAD_ADDR  = 4;
  localparam int unsigned HEAD_MERGE = 8;
  localparam int unsigned HEAD_DATA  = 2;
  localparam int unsigned HEAD_TWINS = HEAD_ADDR + HEAD_MERGE + HEAD_DATA + 1;

  logic              data_valid_q;
  logic              queued_valid_q;
  logic              head_q;
  (* keep *) logic [HEAD_TWINS-1:0] head_twin_q;
  logic [1:0]        slot_write_q;
  logic [1:0][31:3]  slot_addr_q;
  logic [1:0][3:0]   slot_id_q;
  logic [1:0][63:0]  slot_wdata_q;
  logic [1:0][7:0]   slot_wstrb_q;
  logic              fill_slot;
  logic              data_write;
  logic [31:7]       data_addr;
  logic [3:0]        data_id;
  logic              data_window;
  logic              queued_write;
  logic [24:0]       queued_line;
  logic              data_accept;
  logic              data_leave;
  logic              data_advance;

  assign l1d_req_ready = out_of_reset_q & ~hold_q & ~queued_valid_q;
  assign data_accept   = l1d_req_valid & l1d_req_ready;
  assign data_advance  = ~data_valid_q | data_leave;

  // A request waits in the second slot only behind the data stage
  assign fill_slot = head_q ^ data_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_valid_q   <= 1'b0;
      queued_valid_q <= 1'b0;
      head_q         <= 1'b0;
      head_twin_q    <= '0;
    end else if (data_advance) begin
      data_valid_q   <= queued_valid_q | data_accept;
      queued_valid_q <= 1'b0;
      head_q         <= head_q ^ data_valid_q;
      head_twin_q    <= head_twin_q ^ {HEAD_TWINS{data_valid_q}};
    end else if (data_accept) begin
      queued_valid_q <= 1'b1;
    end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        slot_write_q[s] <= 1'b0;
        slot_addr_q[s]  <= '0;
        slot_id_q[s]    <= '0;
        slot_wdata_q[s] <= '0;
        slot_wstrb_q[s] <= '0;
      end else if (!queued_valid_q && fill_slot == 1'(s)) begin
        slot_write_q[s] <= l1d_req_write;
        slot_addr_q[s]  <= l1d_req_addr[31:3];
        slot_id_q[s]    <= l1d_req_id;
        slot_wdata_q[s] <= l1d_req_wdata;
        slot_wstrb_q[s] <= l1d_req_wstrb;
      end
  end

  // Data stage
  logic [63:0] data_wdata;
  logic [7:0]  data_wstrb;
  logic [31:3] merge_addr;
  logic        head_control;

  assign head_control = head_twin_q[HEAD_TWINS-1];

  for (genvar i = 0; i < 29; i++) begin : g_merge_pick
    assign merge_addr[i+3] = head_twin_q[HEAD_ADDR + i * HEAD_MERGE / 29] ? slot_addr_q[1][i+3] : slot_addr_q[0][i+3];
  end

  for (genvar i = 0; i < 25; i++) begin : g_line_pick
    assign data_addr[i+7] = head_twin_q[i * HEAD_ADDR / 25] ? slot_addr_q[1][i+7] : slot_addr_q[0][i+7];
  end

  for (genvar i = 0; i < 64; i++) begin : g_data_pick
    assign data_wdata[i] = head_twin_q[HEAD_ADDR + HEAD_MERGE + i * HEAD_DATA / 64] ? slot_wdata_q[1][i] : slot_wdata_q[0][i];
  end

  assign data_write   = head_control ? slot_write_q[1] : slot_write_q[0];
  assign data_id      = head_control ? slot_id_q[1] : slot_id_q[0];
  assign data_wstrb   = head_control ? slot_wstrb_q[1] : slot_wstrb_q[0];
  assign queued_write = slot_write_q[~head_q];
  assign queued_line  = slot_addr_q[~head_q][31:7];

  // Snoop history sees the handshake itself
  assign l1d_accept_valid = l1d_req_valid & l1d_req_ready & ~l1d_req_write;
  assign l1d_accept_line  = l1d_req_addr[31:7];

  // --------------------------------------------------------------------------
  // Window checks and ordering
  // --------------------------------------------------------------------------
  logic [1:0]  prog_quarter;
  logic        prog_wait;
  logic        prog_error;
  logic [1:0]  slot_window;
  logic [1:0]  slot_way_wait;
  logic [1:0]  slot_error;
  logic        data_read;
  logic        data_way_wait;
  logic        data_wait;
  logic        data_error;
  logic        dma_line_busy;
  logic        wmb_older_busy;

  assign prog_quarter = prog_line_q[9:8];
  assign prog_wait    = prog_window_q & way_changing[prog_quarter];
  assign prog_error   = prog_window_q & ~way_changing[prog_quarter] & ~way_sram[prog_quarter];

  // The window check is made on the registered address. Made on the input
  // address on its way into the register, it missed setup by 0.32 ns behind
  // the input's hold delay cell.
  for (genvar s = 0; s < 2; s++) begin : g_window
    logic [1:0] quarter;

    assign quarter          = slot_addr_q[s][16:15];
    assign slot_window[s]   = slot_addr_q[s][31:17] == SRAM_BASE[31:17];
    assign slot_way_wait[s] = slot_window[s] & way_changing[quarter];
    assign slot_error[s]    = slot_window[s] & ~way_changing[quarter] & ~way_sram[quarter];
  end

  assign data_read     = data_valid_q & ~data_write;
  assign data_window   = head_control ? slot_window[1] : slot_window[0];
  assign data_way_wait = head_control ? slot_way_wait[1] : slot_way_wait[0];
  assign data_error    = head_control ? slot_error[1] : slot_error[0];

  // Both slots are checked, and the data stage's answer is picked last, so
  // that the compares start from the slot registers.
  //
  // DMA accesses to the line that have looked up the snoop history, and
  // writes of the line in the write-merge buffer, in an entry or in a
  // request register that the crossbar has not taken. The buffer's lines
  // are compared here rather than in the buffer, so that the data stage's
  // address does not cross to the buffer and the answer back within one
  // cycle.
  logic [1:0] slot_dma_busy;
  logic [1:0] slot_wmb_busy;

  for (genvar s = 0; s < 2; s++) begin : g_order
    logic [24:0] slot_line;

    assign slot_line = slot_addr_q[s][31:7];

    always_comb begin
      slot_dma_busy[s] = 1'b0;
      for (int e = 0; e < 4; e++)
        if (dma_entry_busy[e] && dma_entry_line[e] == slot_line)
          slot_dma_busy[s] = 1'b1;
    end

    always_comb begin
      slot_wmb_busy[s] = 1'b0;
      for (int e = 0; e < 4; e++)
        if (wmb_entry_valid[e] && wmb_entry_line[e] == slot_line)
          slot_wmb_busy[s] = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++)
        if (wmb_row_pending[b] && wmb_row_line[b] == slot_line[24:2] && slot_line[1:0] == 2'(b))
          slot_wmb_busy[s] = 1'b1;
    end
  end

  assign dma_line_busy  = head_control ? slot_dma_busy[1] : slot_dma_busy[0];
  assign wmb_older_busy = head_control ? slot_wmb_busy[1] : slot_wmb_busy[0];
  assign data_wait      = wmb_older_busy | dma_line_busy;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------
  assign write_valid = data_valid_q & data_write;
  assign write_addr  = merge_addr;
  assign write_data  = data_wdata;
  assign write_strb  = data_wstrb;

  // --------------------------------------------------------------------------
  // Miss entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0]        entry_is_data_q;
  logic [ENTRIES-1:0]        entry_window_q;
  logic [ENTRIES-1:0][3:0]   entry_id_q;
  logic [ENTRIES-1:0][24:0]  entry_line_q;
  logic [2:0]                free_low;
  logic [2:0]                free_high;
  logic                      free_any;
  logic                      free_two;
  logic [ENTRIES-1:0]        entry_done;
  logic [ENTRIES-1:0]        prog_done;
  logic [ENTRIES-1:0]        data_done;
  logic [1:0][24:0]          new_line;
  logic [1:0]                new_window;

  // Reads of the two ports that may take an entry this cycle
  assign new_line   = {data_addr[31:7], prog_line_q};
  assign new_window = {data_window, prog_window_q};

  // Lowest and highest free entry
  always_comb begin
    free_low  = '0;
    free_high = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (!entry_valid_q[e])
        free_low = 3'(e);
    for (int e = 0; e < ENTRIES; e++)
      if (!entry_valid_q[e])
        free_high = 3'(e);
  end

  assign free_any = ~&entry_valid_q;
  assign free_two = free_any & (free_low != free_high);

  // A read takes an entry as soon as its checks pass, so acceptance never
  // waits for a line buffer. The two ports take entries in turn, and a port
  // that holds half the entries takes no more while the other port has a
  // read waiting with fewer, so one port's stream never starves the other.
  localparam int unsigned SHARE = ENTRIES / 2;

  logic       prog_ok;
  logic       data_ready;
  logic       data_first;
  logic       take_prog;
  logic       take_data;
  logic       take_turn_q;
  logic [3:0] prog_held_q;
  logic [3:0] data_held_q;
  logic       prog_share;
  logic       data_share;
  logic       prog_done_q;
  logic       data_done_q;
  logic       prog_below;
  logic       data_below;

  // An entry's last beat is taken off its port's count one cycle late, from
  // a register, so each count runs ahead by the entry in its done flag
  assign prog_below = (prog_held_q < 4'(SHARE)) | (prog_done_q & (prog_held_q == 4'(SHARE)));
  assign data_below = (data_held_q < 4'(SHARE)) | (data_done_q & (data_held_q == 4'(SHARE)));
  assign prog_share = prog_below | ~data_read | ~data_below;
  assign data_share = data_below | ~prog_valid_q | ~prog_below;

  // Data takes the lowest free entry and program the highest, so the entry
  // registers are written before the data stage's ordering checks settle.
  // With one entry left data_first gives it out early, and a data read that
  // then waits for the write-merge buffer or a DMA access leaves it unused
  // for that cycle and hands the turn to the program port.
  assign prog_ok    = prog_valid_q & ~prog_wait & ~prog_error & free_any & prog_share;
  assign data_ready = data_read & ~data_way_wait & ~data_error & free_any & data_share;
  assign data_first = data_ready & (~prog_ok | take_turn_q);
  assign take_data  = data_first & ~data_wait;
  assign take_prog  = prog_ok & ~take_data & (free_two | ~data_first);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      take_turn_q <= 1'b0;
    else if (prog_ok && data_ready && !data_wait)
      take_turn_q <= ~take_data;
    else if (prog_ok && data_first && !free_two)
      take_turn_q <= 1'b0;

  // Entries held by each port
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prog_held_q <= '0;
      data_held_q <= '0;
      prog_done_q <= 1'b0;
      data_done_q <= 1'b0;
    end else begin
      prog_held_q <= take_prog ? prog_held_q - 4'(prog_done_q) + 4'd1 : prog_held_q - 4'(prog_done_q);
      data_held_q <= take_data ? data_held_q - 4'(data_done_q) + 4'd1 : data_held_q - 4'(data_done_q);
      prog_done_q <= |prog_done;
      data_done_q <= |data_done;
    end

  // --------------------------------------------------------------------------
  // Entries waiting for a line buffer, in order for each port
  // --------------------------------------------------------------------------
  logic [1:0][ENTRIES-1:0][2:0] wait_entry_q;
  logic [1:0][ENTRIES-1:0]      wait_hot_q;
  logic [1:0][2:0]              wait_head_q;
  logic [1:0][2:0]              wait_tail_q;
  logic [1:0][3:0]              wait_count_q;
  logic [1:0]                   waiting;
  logic [1:0][2:0]              wait_first;
  logic [1:0][2:0]              wait_next;
  logic [1:0][24:0]             wait_line;
  logic [1:0]                   wait_window;
  logic [1:0]                   take;
  logic [1:0][2:0]              take_entry;
  logic [1:0]                   push;
  logic [1:0]                   pop;

  assign take       = {take_data, take_prog};
  assign take_entry = {free_low, free_high};

  for (genvar p = 0; p < 2; p++) begin : g_wait
    assign waiting[p]    = wait_count_q[p] != 4'd0;
    assign wait_first[p] = wait_entry_q[p][wait_head_q[p]];

    // The slot past the tail is written in every cycle, whether or not the
    // port pushes, unless all eight entries wait
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        wait_entry_q[p] <= '0;
      else if (!wait_count_q[p][3])
        wait_entry_q[p][wait_tail_q[p]] <= take_entry[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        wait_head_q[p]  <= '0;
        wait_tail_q[p]  <= '0;
        wait_count_q[p] <= '0;
      end else begin
        wait_head_q[p]  <= pop[p] ? wait_head_q[p] + 3'd1 : wait_head_q[p];
        wait_tail_q[p]  <= push[p] ? wait_tail_q[p] + 3'd1 : wait_tail_q[p];
        wait_count_q[p] <= (push[p] == pop[p]) ? wait_count_q[p] : push[p] ? wait_count_q[p] + 4'd1 : wait_count_q[p] - 4'd1;
      end

    // Entry at the head after the edge, one-hot, so that its line and window
    // are picked without decoding the slot. A queue left empty takes the
    // entry written past the tail.
    logic [ENTRIES-1:0] hot_kept;
    logic [ENTRIES-1:0] hot_popped;

    assign wait_next[p] = (wait_count_q[p] == 4'd1) ? take_entry[p] : wait_entry_q[p][wait_head_q[p] + 3'd1];
    assign hot_popped   = ENTRIES'(1) << wait_next[p];
    assign hot_kept     = waiting[p] ? wait_hot_q[p] : ENTRIES'(1) << take_entry[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        wait_hot_q[p] <= '0;
      else
        wait_hot_q[p] <= pop[p] ? hot_popped : hot_kept;

    always_comb begin
      wait_line[p]   = '0;
      wait_window[p] = 1'b0;
      for (int e = 0; e < ENTRIES; e++)
        if (wait_hot_q[p][e]) begin
          wait_line[p]   = wait_line[p] | entry_line_q[e];
          wait_window[p] = wait_window[p] | entry_window_q[e];
        end
    end
  end

  // --------------------------------------------------------------------------
  // Line reads returned by a full bank queue
  // --------------------------------------------------------------------------
  // A returned read never took a line buffer, so it leaves the lines in
  // flight at once. It is sent again ahead of the waiting reads once its
  // bank's queue has room and request credit (design review D2). A read that
  // finds no request credit for its bank at two bank edges is withdrawn from
  // the request register the same way, so that the port's reads to other
  // banks pass it while that bank's queue is held by misses.
  //
  // Room and credit are sampled from the crossbar on every edge. Both change
  // only on bank_fall edges, so the copies are exact in every cycle with a
  // bank edge, where withdraw decides and the crossbar grants. In the cycle
  // between they may be one bank cycle old, which can only send a read again
  // too early, to be withdrawn, or too late.
  logic [NUM_BANKS-1:0]      room_q;
  logic [NUM_BANKS-1:0]      credit_q;
  logic [1:0]                withdraw;
  logic [1:0]                withdraw_q;
  logic [1:0][1:0]           returned;
  logic [1:0][1:0][2:0]      returned_entry;
  logic [ENTRIES-1:0]        entry_return_q;
  logic [1:0][ENTRIES-1:0]   resend_ready;
  logic [1:0]                resend;
  logic [1:0][2:0]           resend_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room_q   <= '0;
      credit_q <= '0;
    end else begin
      room_q   <= bank_room;
      credit_q <= bank_credit;
    end

  assign returned[0]       = l1p_row_valid & l1p_row_return;
  assign returned[1]       = l1d_row_valid & l1d_row_return;
  assign returned_entry[0] = {l1p_row_id[1][2:0], l1p_row_id[0][2:0]};
  assign returned_entry[1] = {l1d_row_id[1][2:0], l1d_row_id[0][2:0]};

  logic [NUM_BANKS-1:0]      bank_open;
  logic [1:0][ENTRIES-1:0]   resend_pick;
  logic [1:0][24:0]          resend_line;
  logic [1:0][NUM_BANKS-1:0] return_bank;

  assign bank_open = room_q & credit_q;

  // Banks of each port's returned reads
  always_comb begin
    return_bank = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_return_q[e])
        return_bank[entry_is_data_q[e]][entry_line_q[e][1:0]] = 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_resend
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign resend_ready[p][e] = entry_return_q[e] & (entry_is_data_q[e] == 1'(p)) & bank_open[entry_line_q[e][1:0]];
    end

    assign resend[p] = |(return_bank[p] & bank_open);

    // Lowest ready entry, one-hot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
      if (e == 0) begin : g_lowest
        assign resend_pick[p][e] = resend_ready[p][e];
      end else begin : g_higher
        assign resend_pick[p][e] = resend_ready[p][e] & ~|resend_ready[p][e-1:0];
      end
    end

    always_comb begin
      resend_entry[p] = '0;
      resend_line[p]  = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (resend_pick[p][e]) begin
          resend_entry[p] = resend_entry[p] | 3'(e);
          resend_line[p]  = resend_line[p] | entry_line_q[e];
        end
    end
  end

  // --------------------------------------------------------------------------
  // Line reads to the crossbar
  // --------------------------------------------------------------------------
  // A port holds one line buffer for every line read in flight, so it sends
  // a read only while a buffer is left for it. A read counts as sent once it
  // is in the port's request register and as done when its last beat leaves
  // the buffers. Every row that reaches the port then has a buffer, and no
  // bank holds rows for a port whose L1 cache stalls.
  //
  // Lines that end or come back are taken off the count one cycle late from
  // registers, because line_done and the returns settle late. in_flight_q
  // then runs ahead of the lines in flight by the lines in done_q and
  // returned_q, and the limit is checked on the difference.
  localparam int unsigned FLIGHT_BITS = $clog2(LINES_IN_FLIGHT + 4);

  logic [1:0][FLIGHT_BITS-1:0] in_flight_q;
  logic [1:0][FLIGHT_BITS-1:0] in_flight_kept;
  logic [1:0][FLIGHT_BITS-1:0] in_flight;
  logic [1:0]        done_q;
  logic [1:0][1:0]   returned_q;
  logic [1:0]        line_done;
  logic [1:0]        send_allowed;
  logic [1:0]        candidate;
  logic [1:0][2:0]   candidate_entry;
  logic [1:0][24:0]  candidate_line;
  logic [1:0]        candidate_window;
  logic [1:0][1:0]   queue_bank;
  logic              pick_data;
  logic              issue_turn_q;
  logic              issued;
  logic [1:0]        issued_port;
  logic [1:0]        direct;

  for (genvar p = 0; p < 2; p++) begin : g_flight
    assign in_flight[p]      = in_flight_q[p] - FLIGHT_BITS'(done_q[p]) - FLIGHT_BITS'(returned_q[p][0])
                             - FLIGHT_BITS'(returned_q[p][1]);
    assign send_allowed[p]   = in_flight[p] != FLIGHT_BITS'(LINES_IN_FLIGHT);
    assign in_flight_kept[p] = in_flight[p] - FLIGHT_BITS'(withdraw_q[p]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        in_flight_q[p] <= '0;
        done_q[p]      <= 1'b0;
        returned_q[p]  <= '0;
      end else begin
        in_flight_q[p] <= issued_port[p] ? in_flight_kept[p] + 1'b1 : in_flight_kept[p];
        done_q[p]      <= line_done[p];
        returned_q[p]  <= returned[p];
      end
  end

  // Only cacheable reads are returned, so a read sent again is never in the
  // SRAM window
  for (genvar p = 0; p < 2; p++) begin : g_candidate
    assign candidate_entry[p]  = resend[p] ? resend_entry[p] : waiting[p] ? wait_first[p] : take_entry[p];
    assign candidate_line[p]   = resend[p] ? resend_line[p] : waiting[p] ? wait_line[p] : new_line[p];
    assign candidate_window[p] = resend[p] ? 1'b0 : waiting[p] ? wait_window[p] : new_window[p];
    assign queue_bank[p]       = waiting[p] ? wait_line[p][1:0] : new_line[p][1:0];
  end

  // A read waits while an older read of its port to the same bank is to be
  // sent again, so that one port's reads of one set keep their order
  logic [1:0]                behind_return;

  for (genvar p = 0; p < 2; p++) begin : g_behind
    assign behind_return[p] = ~resend[p] & return_bank[p][queue_bank[p]];
  end

  // Each port loads its next line read into its own request register, which
  // drives the crossbar. A read granted on a bank_fall edge is dropped or
  // replaced on the following edge, when no grant can happen, so the grant
  // never reaches the register enables in the same cycle.
  logic [1:0]        out_valid_q;
  logic [1:0]        out_taken_q;
  logic [1:0][2:0]   out_entry_q;
  logic [1:0][24:0]  out_line_q;
  logic [1:0]        out_window_q;
  logic [1:0]        out_free;
  logic [1:0]        offered;

  assign out_free = ~out_valid_q | out_taken_q | withdraw_q;
  assign offered  = out_valid_q & ~out_taken_q & ~withdraw_q;

  // A new read goes straight to a free request register when nothing of its
  // port is to be sent first. The take decision of the data stage settles
  // late, so it is applied last.
  assign direct      = out_free & send_allowed & ~resend & ~waiting & ~behind_return;
  assign candidate   = send_allowed & (resend | (waiting & ~behind_return)) | (direct & take);
  assign issued_port = out_free & candidate;
  assign pop         = out_free & send_allowed & ~resend & waiting & ~behind_return;
  assign push        = take & ~direct;

  for (genvar p = 0; p < 2; p++) begin : g_out
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        out_valid_q[p] <= 1'b0;
      else if (out_free[p])
        out_valid_q[p] <= candidate[p];

    // Copied whenever the register is free, and counted only while
    // out_valid_q is set, to keep the take decision off these enables
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_entry_q[p]  <= '0;
        out_line_q[p]   <= '0;
        out_window_q[p] <= 1'b0;
      end else if (out_free[p]) begin
        out_entry_q[p]  <= candidate_entry[p];
        out_line_q[p]   <= candidate_line[p];
        out_window_q[p] <= candidate_window[p];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        out_taken_q[p] <= 1'b0;
      else
        out_taken_q[p] <= issued & (pick_data == 1'(p));
  end

  assign pick_data = offered[1] & (~offered[0] | issue_turn_q);

  // Bank edges at which the read in a request register found its bank
  // without request credit
  logic [1:0] starved;
  logic [1:0] starved_once_q;

  for (genvar p = 0; p < 2; p++) begin : g_starve
    assign starved[p]  = bank_fall & offered[p] & (pick_data == 1'(p)) & ~credit_q[out_line_q[p][1:0]] & ~out_window_q[p];
    assign withdraw[p] = starved[p] & starved_once_q[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        starved_once_q[p] <= 1'b0;
      else if (out_free[p])
        starved_once_q[p] <= 1'b0;
      else if (starved[p])
        starved_once_q[p] <= 1'b1;

    // Taken in the cycle after the bank edge, when no grant can happen
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        withdraw_q[p] <= 1'b0;
      else
        withdraw_q[p] <= withdraw[p];
  end

  assign l1_bank_valid = |offered;
  assign l1_bank_op    = OP_READ_LINE;
  assign l1_bank_sram  = out_window_q[pick_data];
  assign l1_bank_addr  = {out_line_q[pick_data], 3'b000};
  assign l1_bank_id    = {pick_data ? DEST_L1D : DEST_L1P, 1'b0, out_entry_q[pick_data]};
  assign l1_bank_wdata = '0;
  assign l1_bank_wstrb = '0;
  assign issued        = l1_bank_valid & l1_bank_ready;

  // The ports take the request channel in turn at each bank edge, whether or
  // not the bank had room, so one port's busy bank never holds up the other.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      issue_turn_q <= 1'b0;
    else if (bank_fall && offered[0] && offered[1])
      issue_turn_q <= ~pick_data;

  // Returned entries
  logic [1:0] resent;

  assign resent = out_free & send_allowed & resend;

  // The returns from the crossbar settle late, so they are applied last
  logic [ENTRIES-1:0] return_row;
  logic [ENTRIES-1:0] withdrawn;
  logic [ENTRIES-1:0] resent_entry;

  always_comb begin
    return_row   = '0;
    withdrawn    = '0;
    resent_entry = '0;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((returned[p][0] && returned_entry[p][0] == 3'(e)) || (returned[p][1] && returned_entry[p][1] == 3'(e)))
          return_row[e] = 1'b1;
        if (withdraw_q[p] && out_entry_q[p] == 3'(e))
          withdrawn[e] = 1'b1;
      end
      resent_entry = resent_entry | (resend_pick[p] & {ENTRIES{resent[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entry_return_q <= '0;
    else
      entry_return_q <= return_row | withdrawn | (entry_return_q & ~resent_entry);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        if ((take_data && free_low == 3'(e)) || (take_prog && free_high == 3'(e)))
          entry_valid_q[e] <= 1'b1;
        else if (entry_done[e])
          entry_valid_q[e] <= 1'b0;
    end

  // A free entry is written in every cycle, and only the take decision sets
  // it valid. The lowest free entry holds the data read, the others the
  // program read, except with one entry left, where data_first chooses.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic data_here;

    assign data_here = (free_low == 3'(e)) & (free_two | data_first);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        entry_is_data_q[e] <= 1'b0;
        entry_window_q[e]  <= 1'b0;
        entry_id_q[e]      <= '0;
        entry_line_q[e]    <= '0;
      end else if (!entry_valid_q[e]) begin
        entry_is_data_q[e] <= data_here;
        entry_window_q[e]  <= data_here ? data_window : prog_window_q;
        entry_id_q[e]      <= data_here ? data_id : prog_id_q;
        entry_line_q[e]    <= data_here ? data_addr[31:7] : prog_line_q;
      end
  end

  // --------------------------------------------------------------------------
  // Response beats, one line at a time on each port
  // --------------------------------------------------------------------------
  logic               prog_err_taken;
  logic               data_err_taken;

  l2c_l1_beats #(
    .LINES         (LINES_IN_FLIGHT)
  ) u_prog_beats (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_valid  (l1p_stream_valid),
    .stream_entry  (l1p_stream_entry),
    .line_done     (line_done[0]),
    .row_in_valid  (l1p_row_valid & ~l1p_row_return),
    .row_in_entry  ({l1p_row_id[1][2:0], l1p_row_id[0][2:0]}),
    .row_in_err    (l1p_row_err),
    .row_in_data   (l1p_row_data),
    .entry_id      (entry_id_q),
    .entry_done    (prog_done),
    .err_valid     (prog_valid_q & prog_error),
    .err_taken     (prog_err_taken),
    .err_id        (prog_id_q),
    .rsp_valid     (l1p_rsp_valid),
    .rsp_ready     (l1p_rsp_ready),
    .rsp_data      (l1p_rsp_data),
    .rsp_id        (l1p_rsp_id),
    .rsp_last      (l1p_rsp_last),
    .rsp_err       (l1p_rsp_err)
  );

  l2c_l1_beats #(
    .LINES         (LINES_IN_FLIGHT)
  ) u_data_beats (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_valid  (l1d_stream_valid),
    .stream_entry  (l1d_stream_entry),
    .line_done     (line_done[1]),
    .row_in_valid  (l1d_row_valid & ~l1d_row_return),
    .row_in_entry  ({l1d_row_id[1][2:0], l1d_row_id[0][2:0]}),
    .row_in_err    (l1d_row_err),
    .row_in_data   (l1d_row_data),
    .entry_id      (entry_id_q),
    .entry_done    (data_done),
    .err_valid     (data_read & data_error),
    .err_taken     (data_err_taken),
    .err_id        (data_id),
    .rsp_valid     (l1d_rsp_valid),
    .rsp_ready     (l1d_rsp_ready),
    .rsp_data      (l1d_rsp_data),
    .rsp_id        (l1d_rsp_id),
    .rsp_last      (l1d_rsp_last),
    .rsp_err       (l1d_rsp_err)
  );

  assign entry_done = prog_done | data_done;
  assign prog_leave = take_prog | prog_err_taken;
  assign data_leave = take_data | data_err_taken | (write_valid & write_ready);

  // --------------------------------------------------------------------------
  // No request held and no line read in flight
  // --------------------------------------------------------------------------
  // A write leaves the data stage on the edge that puts it into the
  // write-merge buffer, and a read on the edge that gives it an entry, so the
  // way change sees each access in one unit or the next without a gap.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      l1_idle <= 1'b0;
    else
      l1_idle <= ~prog_valid_q & ~data_valid_q & ~queued_valid_q & ~|entry_valid_q;

  // --------------------------------------------------------------------------
  // Lines of L1D requests accepted and not yet done
  // --------------------------------------------------------------------------
  // Queued writes count as well, because they have not yet reached the
  // write-merge buffer where the DMA port would otherwise see them. A write
  // queued behind a read that waits for a DMA access is left out, to avoid a
  // deadlock with that access. It was accepted after the access's history
  // lookup, and any other access to its line is still held at its lookup.
  assign l1d_write_held = {queued_valid_q & queued_write & ~(data_read & dma_line_busy), data_valid_q & data_write};
  assign l1d_write_line = {queued_line, data_addr[31:7]};

  always_comb begin
    l1d_line_busy = (data_valid_q & (data_addr[31:7] == dma_query_line)) | (queued_valid_q & (queued_line == dma_query_line));
    for (int e = 0; e < ENTRIES; e++)
      if (entry_valid_q[e] && entry_is_data_q[e] && entry_line_q[e] == dma_query_line)
        l1d_line_busy = 1'b1;
  end

endmodule
