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
  output logic [24:0]          wmb_query_line,
  input  logic                 wmb_older_busy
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

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prog_line_q   <= '0;
      prog_window_q <= 1'b0;
      prog_id_q     <= '0;
    end else if (l1p_req_valid && l1p_req_ready) begin
      prog_line_q   <= l1p_req_addr[31:7];
      prog_window_q <= l1p_req_addr[31:17] == SRAM_BASE[31:17];
      prog_id_q     <= l1p_req_id;
    end

  // --------------------------------------------------------------------------
  // Data request queue, two entries so that beat writes stream
  // --------------------------------------------------------------------------
  logic        data_valid_q;
  logic        data_write_q;
  logic [31:3] data_addr_q;
  logic        data_window;
  logic [3:0]  data_id_q;
  logic [63:0] data_wdata_q;
  logic [7:0]  data_wstrb_q;
  logic        queued_valid_q;
  logic        queued_write_q;
  logic [31:3] queued_addr_q;
  logic [3:0]  queued_id_q;
  logic [63:0] queued_wdata_q;
  logic [7:0]  queued_wstrb_q;
  logic        data_accept;
  logic        data_leave;
  logic        data_advance;

  assign l1d_req_ready = out_of_reset_q & ~hold_q & ~queued_valid_q;
  assign data_accept   = l1d_req_valid & l1d_req_ready;
  assign data_advance  = ~data_valid_q | data_leave;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_valid_q   <= 1'b0;
      queued_valid_q <= 1'b0;
    end else if (data_advance) begin
      data_valid_q   <= queued_valid_q | data_accept;
      queued_valid_q <= 1'b0;
    end else if (data_accept) begin
      queued_valid_q <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_write_q  <= 1'b0;
      data_addr_q   <= '0;
      data_id_q     <= '0;
    end else if (data_advance && queued_valid_q) begin
      data_write_q  <= queued_write_q;
      data_addr_q   <= queued_addr_q;
      data_id_q     <= queued_id_q;
    end else if (data_advance && data_accept) begin
      data_write_q  <= l1d_req_write;
      data_addr_q   <= l1d_req_addr[31:3];
      data_id_q     <= l1d_req_id;
    end

  // Write data and strobes
  // These load whenever the data stage holds no write, since a read never
  // uses them. Only write_ready then gates them, and the read checks stay off
  // these 72 enables.
  logic wdata_load;

  assign wdata_load = (queued_valid_q | data_accept) & (~write_valid | write_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_wdata_q <= '0;
      data_wstrb_q <= '0;
    end else if (wdata_load && queued_valid_q) begin
      data_wdata_q <= queued_wdata_q;
      data_wstrb_q <= queued_wstrb_q;
    end else if (wdata_load) begin
      data_wdata_q <= l1d_req_wdata;
      data_wstrb_q <= l1d_req_wstrb;
    end

  // A request is copied here whenever it is accepted, because the queue
  // entry is empty then and its contents count only while queued_valid_q
  // is set. This keeps write_ready off the queue's enables.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued_write_q  <= 1'b0;
      queued_addr_q   <= '0;
      queued_id_q     <= '0;
      queued_wdata_q  <= '0;
      queued_wstrb_q  <= '0;
    end else if (data_accept) begin
      queued_write_q  <= l1d_req_write;
      queued_addr_q   <= l1d_req_addr[31:3];
      queued_id_q     <= l1d_req_id;
      queued_wdata_q  <= l1d_req_wdata;
      queued_wstrb_q  <= l1d_req_wstrb;
    end

  // Snoop history sees the handshake itself
  assign l1d_accept_valid = l1d_req_valid & l1d_req_ready & ~l1d_req_write;
  assign l1d_accept_line  = l1d_req_addr[31:7];

  // --------------------------------------------------------------------------
  // Window checks and ordering
  // --------------------------------------------------------------------------
  logic [1:0]  prog_quarter;
  logic        prog_wait;
  logic        prog_error;
  logic        data_read;
  logic [1:0]  data_quarter;
  logic        data_wait;
  logic        data_error;
  logic        dma_line_busy;

  assign prog_quarter = prog_line_q[9:8];
  assign prog_wait    = prog_window_q & way_changing[prog_quarter];
  assign prog_error   = prog_window_q & ~way_changing[prog_quarter] & ~way_sram[prog_quarter];

  assign data_read    = data_valid_q & ~data_write_q;
  // The window check is made on the registered address. Made on the input
  // address on its way into the register, it missed setup by 0.32 ns behind
  // the input's hold delay cell.
  assign data_window  = data_addr_q[31:17] == SRAM_BASE[31:17];
  assign data_quarter = data_addr_q[16:15];

  // DMA accesses to the line that have looked up the snoop history
  always_comb begin
    dma_line_busy = 1'b0;
    for (int e = 0; e < 4; e++)
      if (dma_entry_busy[e] && dma_entry_line[e] == data_addr_q[31:7])
        dma_line_busy = 1'b1;
  end
  assign data_wait    = (data_window & way_changing[data_quarter]) | wmb_older_busy | dma_line_busy;
  assign data_error   = data_window & ~way_changing[data_quarter] & ~way_sram[data_quarter];

  assign wmb_query_line = data_addr_q[31:7];

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------
  assign write_valid = data_valid_q & data_write_q;
  assign write_addr  = data_addr_q;
  assign write_data  = data_wdata_q;
  assign write_strb  = data_wstrb_q;

  // --------------------------------------------------------------------------
  // Miss entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0]        entry_is_data_q;
  logic [ENTRIES-1:0]        entry_window_q;
  logic [ENTRIES-1:0][3:0]   entry_id_q;
  logic [ENTRIES-1:0][24:0]  entry_line_q;
  logic [2:0]                free_index;
  logic                      free_any;
  logic [ENTRIES-1:0]        entry_done;

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (!entry_valid_q[e])
        free_index = 3'(e);
  end

  assign free_any = ~&entry_valid_q;

  // A read takes an entry as soon as its checks pass, so acceptance never
  // waits for a line buffer. The two ports take entries in turn, and a port
  // that holds half the entries takes no more while the other port has a
  // read waiting with fewer, so one port's stream never starves the other.
  localparam int unsigned SHARE = ENTRIES / 2;

  logic       prog_ok;
  logic       data_ok;
  logic       take_prog;
  logic       take_data;
  logic       take_turn_q;
  logic [3:0] prog_held;
  logic [3:0] data_held;
  logic       prog_share;
  logic       data_share;

  always_comb begin
    prog_held = '0;
    data_held = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      prog_held = prog_held + 4'(entry_valid_q[e] & ~entry_is_data_q[e]);
      data_held = data_held + 4'(entry_valid_q[e] & entry_is_data_q[e]);
    end
  end

  assign prog_share = (prog_held < 4'(SHARE)) | ~data_read | (data_held >= 4'(SHARE));
  assign data_share = (data_held < 4'(SHARE)) | ~prog_valid_q | (prog_held >= 4'(SHARE));

  assign prog_ok   = prog_valid_q & ~prog_wait & ~prog_error & free_any & prog_share;
  assign data_ok   = data_read & ~data_wait & ~data_error & free_any & data_share;
  assign take_data = data_ok & (~prog_ok | take_turn_q);
  assign take_prog = prog_ok & ~take_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      take_turn_q <= 1'b0;
    else if (prog_ok && data_ok)
      take_turn_q <= ~take_data;

  // --------------------------------------------------------------------------
  // Entries waiting for a line buffer, in order for each port
  // --------------------------------------------------------------------------
  logic [1:0][ENTRIES-1:0][2:0] wait_entry_q;
  logic [1:0][2:0]              wait_head_q;
  logic [1:0][2:0]              wait_tail_q;
  logic [1:0][3:0]              wait_count_q;
  logic [1:0]                   waiting;
  logic [1:0][2:0]              wait_first;
  logic [1:0]                   take;
  logic [1:0]                   push;
  logic [1:0]                   pop;

  assign take = {take_data, take_prog};

  for (genvar p = 0; p < 2; p++) begin : g_wait
    assign waiting[p]    = wait_count_q[p] != 4'd0;
    assign wait_first[p] = wait_entry_q[p][wait_head_q[p]];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        wait_entry_q[p] <= '0;
      else if (push[p])
        wait_entry_q[p][wait_tail_q[p]] <= free_index;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        wait_head_q[p]  <= '0;
        wait_tail_q[p]  <= '0;
        wait_count_q[p] <= '0;
      end else begin
        wait_head_q[p]  <= wait_head_q[p] + 3'(pop[p]);
        wait_tail_q[p]  <= wait_tail_q[p] + 3'(push[p]);
        wait_count_q[p] <= wait_count_q[p] + 4'(push[p]) - 4'(pop[p]);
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
  logic [1:0]                withdraw;
  logic [1:0]                withdraw_q;
  logic [1:0][1:0]           returned;
  logic [1:0][1:0][2:0]      returned_entry;
  logic [ENTRIES-1:0]        entry_return_q;
  logic [1:0][ENTRIES-1:0]   resend_ready;
  logic [1:0]                resend;
  logic [1:0][2:0]           resend_entry;

  assign returned[0]       = l1p_row_valid & l1p_row_return;
  assign returned[1]       = l1d_row_valid & l1d_row_return;
  assign returned_entry[0] = {l1p_row_id[1][2:0], l1p_row_id[0][2:0]};
  assign returned_entry[1] = {l1d_row_id[1][2:0], l1d_row_id[0][2:0]};

  for (genvar p = 0; p < 2; p++) begin : g_resend
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign resend_ready[p][e] = entry_return_q[e] & (entry_is_data_q[e] == 1'(p)) & bank_room[entry_line_q[e][1:0]]
                                & bank_credit[entry_line_q[e][1:0]];
    end

    assign resend[p] = |resend_ready[p];

    // Lowest ready entry
    always_comb begin
      resend_entry[p] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--)
        if (resend_ready[p][e])
          resend_entry[p] = 3'(e);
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
  localparam int unsigned FLIGHT_BITS = $clog2(LINES_IN_FLIGHT + 1);

  logic [1:0][FLIGHT_BITS-1:0] in_flight_q;
  logic [1:0]        line_done;
  logic [1:0]        send_allowed;
  logic [1:0]        candidate;
  logic [1:0][2:0]   candidate_entry;
  logic [1:0][24:0]  candidate_line;
  logic [1:0]        candidate_window;
  logic              pick_data;
  logic              issue_turn_q;
  logic              issued;
  logic [1:0]        issued_port;

  for (genvar p = 0; p < 2; p++) begin : g_flight
    assign send_allowed[p] = in_flight_q[p] != FLIGHT_BITS'(LINES_IN_FLIGHT);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        in_flight_q[p] <= '0;
      else
        in_flight_q[p] <= in_flight_q[p] + FLIGHT_BITS'(issued_port[p]) - FLIGHT_BITS'(line_done[p])
                        - FLIGHT_BITS'(returned[p][0]) - FLIGHT_BITS'(returned[p][1]) - FLIGHT_BITS'(withdraw_q[p]);
  end

  // Only cacheable reads are returned, so a read sent again is never in the
  // SRAM window
  assign candidate_entry[0]  = resend[0] ? resend_entry[0] : waiting[0] ? wait_first[0] : free_index;
  assign candidate_line[0]   = resend[0] ? entry_line_q[resend_entry[0]] : waiting[0] ? entry_line_q[wait_first[0]] : prog_line_q;
  assign candidate_window[0] = resend[0] ? 1'b0 : waiting[0] ? entry_window_q[wait_first[0]] : prog_window_q;

  assign candidate_entry[1]  = resend[1] ? resend_entry[1] : waiting[1] ? wait_first[1] : free_index;
  assign candidate_line[1]   = resend[1] ? entry_line_q[resend_entry[1]] : waiting[1] ? entry_line_q[wait_first[1]] : data_addr_q[31:7];
  assign candidate_window[1] = resend[1] ? 1'b0 : waiting[1] ? entry_window_q[wait_first[1]] : data_window;

  // A read waits while an older read of its port to the same bank is to be
  // sent again, so that one port's reads of one set keep their order
  logic [1:0][NUM_BANKS-1:0] return_bank;
  logic [1:0]                behind_return;

  always_comb begin
    return_bank = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_return_q[e])
        return_bank[entry_is_data_q[e]][entry_line_q[e][1:0]] = 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_behind
    assign behind_return[p] = ~resend[p] & return_bank[p][candidate_line[p][1:0]];
  end

  assign candidate = send_allowed & (resend | waiting | take) & ~behind_return;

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

  for (genvar p = 0; p < 2; p++) begin : g_out
    assign issued_port[p] = out_free[p] & candidate[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        out_valid_q[p] <= 1'b0;
      else if (out_free[p])
        out_valid_q[p] <= candidate[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_entry_q[p]  <= '0;
        out_line_q[p]   <= '0;
        out_window_q[p] <= 1'b0;
      end else if (issued_port[p]) begin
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
    assign starved[p]  = bank_fall & offered[p] & (pick_data == 1'(p)) & ~bank_credit[out_line_q[p][1:0]] & ~out_window_q[p];
    assign withdraw[p] = starved[p] & starved_once_q[p];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        starved_once_q[p] <= 1'b0;
      else if (issued_port[p])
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

  assign pop  = issued_port & ~resend & waiting;
  assign push = take & ~(issued_port & ~resend & ~waiting);

  // Returned entries
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_return_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        if ((returned[0][0] && returned_entry[0][0] == 3'(e)) || (returned[0][1] && returned_entry[0][1] == 3'(e))
         || (returned[1][0] && returned_entry[1][0] == 3'(e)) || (returned[1][1] && returned_entry[1][1] == 3'(e))
         || (withdraw_q[0] && out_entry_q[0] == 3'(e)) || (withdraw_q[1] && out_entry_q[1] == 3'(e)))
          entry_return_q[e] <= 1'b1;
        else if ((issued_port[0] && resend[0] && resend_entry[0] == 3'(e)) || (issued_port[1] && resend[1] && resend_entry[1] == 3'(e)))
          entry_return_q[e] <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        if (|take && free_index == 3'(e))
          entry_valid_q[e] <= 1'b1;
        else if (entry_done[e])
          entry_valid_q[e] <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_is_data_q <= '0;
      entry_window_q  <= '0;
      entry_id_q      <= '0;
      entry_line_q    <= '0;
    end else if (|take) begin
      entry_is_data_q[free_index] <= take_data;
      entry_window_q[free_index]  <= take_data ? data_window : prog_window_q;
      entry_id_q[free_index]      <= take_data ? data_id_q : prog_id_q;
      entry_line_q[free_index]    <= take_data ? data_addr_q[31:7] : prog_line_q;
    end

  // --------------------------------------------------------------------------
  // Response beats, one line at a time on each port
  // --------------------------------------------------------------------------
  logic               prog_err_taken;
  logic               data_err_taken;
  logic [ENTRIES-1:0] prog_done;
  logic [ENTRIES-1:0] data_done;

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
    .err_id        (data_id_q),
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
  assign l1d_write_held = {queued_valid_q & queued_write_q & ~(data_read & dma_line_busy), data_valid_q & data_write_q};
  assign l1d_write_line = {queued_addr_q[31:7], data_addr_q[31:7]};

  always_comb begin
    l1d_line_busy = (data_valid_q & (data_addr_q[31:7] == dma_query_line)) | (queued_valid_q & (queued_addr_q[31:7] == dma_query_line));
    for (int e = 0; e < ENTRIES; e++)
      if (entry_valid_q[e] && entry_is_data_q[e] && entry_line_q[e] == dma_query_line)
        l1d_line_busy = 1'b1;
  end

endmodule
