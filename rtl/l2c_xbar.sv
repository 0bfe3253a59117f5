// ============================================================================
// l2c_xbar.sv : bank request and response crossbar
// ============================================================================

module l2c_xbar
  import l2c_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [2*NUM_BANKS:0]           bank_fall,

  // --------------------------------------------------------------------------
  // Requesters
  // --------------------------------------------------------------------------
  input  logic                           l1_bank_valid,
  output logic                           l1_bank_ready,
  input  logic [2:0]                     l1_bank_op,
  input  logic                           l1_bank_sram,
  input  logic [27:0]                    l1_bank_addr,
  input  logic [ID_BITS-1:0]             l1_bank_id,
  input  logic [127:0]                   l1_bank_wdata,
  input  logic [15:0]                    l1_bank_wstrb,

  input  logic [NUM_BANKS-1:0]           wmb_bank_valid,
  output logic [NUM_BANKS-1:0]           wmb_bank_ready,
  input  logic [2:0]                     wmb_bank_op,
  input  logic [NUM_BANKS-1:0]           wmb_bank_sram,
  input  logic [NUM_BANKS-1:0][27:0]     wmb_bank_addr,
  input  logic [ID_BITS-1:0]             wmb_bank_id,
  input  logic [NUM_BANKS-1:0][127:0]    wmb_bank_wdata,
  input  logic [NUM_BANKS-1:0][15:0]     wmb_bank_wstrb,
  input  logic [NUM_BANKS-1:0]           wmb_bank_pending,

  input  logic                           dma_bank_valid,
  output logic                           dma_bank_ready,
  input  logic [2:0]                     dma_bank_op,
  input  logic                           dma_bank_sram,
  input  logic [27:0]                    dma_bank_addr,
  input  logic [ID_BITS-1:0]             dma_bank_id,
  input  logic [127:0]                   dma_bank_wdata,
  input  logic [15:0]                    dma_bank_wstrb,

  input  logic                           dma_read_valid,
  output logic                           dma_read_ready,
  input  logic [27:0]                    dma_read_addr,
  input  logic [ID_BITS-1:0]             dma_read_id,

  input  logic                           cfg_bank_valid,
  output logic                           cfg_bank_ready,
  input  logic [2:0]                     cfg_bank_op,
  input  logic                           cfg_bank_sram,
  input  logic [27:0]                    cfg_bank_addr,
  input  logic [ID_BITS-1:0]             cfg_bank_id,
  input  logic [127:0]                   cfg_bank_wdata,
  input  logic [15:0]                    cfg_bank_wstrb,

  // --------------------------------------------------------------------------
  // Destinations
  // --------------------------------------------------------------------------
  output logic [1:0]                     l1p_rsp_valid,
  output logic [1:0]                     l1p_rsp_return,
  output logic [1:0][ID_BITS-1:0]        l1p_rsp_id,
  output logic [1:0]                     l1p_rsp_err,
  output logic [1:0][127:0]              l1p_rsp_data,
  input  logic                           l1p_stream_valid,
  input  logic [2:0]                     l1p_stream_entry,

  output logic [1:0]                     l1d_rsp_valid,
  output logic [1:0]                     l1d_rsp_return,
  output logic [1:0][ID_BITS-1:0]        l1d_rsp_id,
  output logic [1:0]                     l1d_rsp_err,
  output logic [1:0][127:0]              l1d_rsp_data,
  input  logic                           l1d_stream_valid,
  input  logic [2:0]                     l1d_stream_entry,

  output logic                           dma_rsp_valid,
  input  logic                           dma_rsp_ready,
  output logic [ID_BITS-1:0]             dma_rsp_id,
  output logic                           dma_rsp_err,
  output logic [127:0]                   dma_rsp_data,

  output logic                           cfg_rsp_valid,
  input  logic                           cfg_rsp_ready,

  output logic                           mem_rsp_valid,
  input  logic                           mem_rsp_ready,
  output logic [1:0]                     mem_rsp_kind,
  output logic                           mem_rsp_last,
  output logic [127:0]                   mem_rsp_data,
  output logic [1:0]                     mem_rsp_bank,

  // --------------------------------------------------------------------------
  // Refill rows from the memory-side port
  // --------------------------------------------------------------------------
  input  logic                           fill_valid,
  output logic                           fill_ready,
  input  logic [1:0]                     fill_bank,
  input  logic [127:0]                   fill_data,

  // --------------------------------------------------------------------------
  // Way state, error log, clock control
  // --------------------------------------------------------------------------
  input  logic [NUM_WAYS-1:0]            way_sram,
  input  logic [NUM_WAYS-1:0]            way_alloc,

  output logic                           err_valid,
  output logic [1:0]                     err_bank,
  output logic [5:0]                     err_set,
  output logic [1:0]                     err_way,

  output logic                           wmb_idle,
  output logic [NUM_BANKS-1:0]           bank_wake,
  output logic [NUM_BANKS-1:0]           bank_idle,
  output logic [NUM_BANKS-1:0]           bank_room,
  output logic [NUM_BANKS-1:0]           bank_credit,

  // --------------------------------------------------------------------------
  // Bank partitions
  // --------------------------------------------------------------------------
  output logic [NUM_BANKS-1:0]           bank_req_valid,
  output logic [NUM_BANKS-1:0][2:0]      bank_req_op,
  output logic [NUM_BANKS-1:0]           bank_req_sram,
  output logic [NUM_BANKS-1:0][27:0]     bank_req_addr,
  output logic [NUM_BANKS-1:0][6:0]      bank_req_id,
  output logic [NUM_BANKS-1:0][127:0]    bank_req_wdata,
  output logic [NUM_BANKS-1:0][15:0]     bank_req_wstrb,
  output logic [NUM_BANKS-1:0]           bank_fill_valid,
  output logic [NUM_BANKS-1:0][127:0]    bank_fill_data,

  input  logic [NUM_BANKS-1:0]           bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][1:0]      bank_rsp_kind,
  input  logic [NUM_BANKS-1:0][6:0]      bank_rsp_id,
  input  logic [NUM_BANKS-1:0]           bank_rsp_last,
  input  logic [NUM_BANKS-1:0]           bank_rsp_err,
  input  logic [NUM_BANKS-1:0][127:0]    bank_rsp_data,

  output logic [NUM_WAYS-1:0]            bank_way_sram,
  output logic [NUM_WAYS-1:0]            bank_way_alloc,
  output logic [NUM_BANKS-1:0]           bank_rsp_credit,
  input  logic [NUM_BANKS-1:0]           bank_req_credit,
  input  logic [NUM_BANKS-1:0]           bank_ctl_miss_room,
  input  logic [NUM_BANKS-1:0]           bank_ctl_idle
);

  localparam int unsigned REQUESTERS   = 5;
  localparam int unsigned DESTINATIONS = 6;
  localparam int unsigned ROW_SLOTS    = RSP_CREDITS + 1;

  // Requester order of the arrays below
  localparam int unsigned REQ_L1  = 0;
  localparam int unsigned REQ_WMB = 1;
  localparam int unsigned REQ_DMA = 2;
  localparam int unsigned REQ_CFG = 3;
  localparam int unsigned REQ_DMA_READ = 4;

  // Copies of bank_fall: request side of each bank, response side of each
  // bank, then refill handshake and way state
  localparam int unsigned FALL_RESPONSE = NUM_BANKS;
  localparam int unsigned FALL_FILL     = 2 * NUM_BANKS;

  // Banks that go before bank b in round-robin order after last, and banks
  // that go after it. The picks are then one AND with the offers.
  function automatic logic [3:0][3:0] bank_ahead(input logic [1:0] last);
    logic [3:0][3:0] ahead;
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 4; j++)
        ahead[b][j] = ((j + 7 - last) % 4) < ((b + 7 - last) % 4);
    return ahead;
  endfunction

  function automatic logic [3:0][3:0] bank_behind(input logic [1:0] last);
    logic [3:0][3:0] behind;
    for (int b = 0; b < 4; b++)
      for (int j = 0; j < 4; j++)
        behind[b][j] = ((j + 7 - last) % 4) > ((b + 7 - last) % 4);
    return behind;
  endfunction

  // First wanting index after last, wrapping round
  function automatic logic [3:0] round_robin(input logic [3:0] want, input logic [1:0] last);
    logic [3:0][3:0] ahead;
    logic [3:0]      pick;
    ahead = bank_ahead(last);
    for (int b = 0; b < 4; b++)
      pick[b] = want[b] & ~|(want & ahead[b]);
    return pick;
  endfunction

  // Last wanting index in the same order, for the second L1 path
  function automatic logic [3:0] round_robin_last(input logic [3:0] want, input logic [1:0] last);
    logic [3:0][3:0] behind;
    logic [3:0]      pick;
    behind = bank_behind(last);
    for (int b = 0; b < 4; b++)
      pick[b] = want[b] & ~|(want & behind[b]);
    return pick;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [2:0] encode5(input logic [4:0] onehot);
    return {onehot[4], onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // Requesters that go before requester r in round-robin order after last,
  // one mask for each r, so that the pick is a single AND with the wants
  function automatic logic [4:0][4:0] request_ahead(input logic [2:0] last);
    logic [4:0][4:0] ahead;
    for (int r = 0; r < 5; r++)
      for (int j = 0; j < 5; j++)
        ahead[r][j] = ((j + 9 - last) % 5) < ((r + 9 - last) % 5);
    return ahead;
  endfunction

  // --------------------------------------------------------------------------
  // Request side
  // --------------------------------------------------------------------------
  logic [REQUESTERS-1:0][2:0]              request_op;
  logic [REQUESTERS-1:0][ID_BITS-1:0]      request_id;

  // DMA reads are single rows of the SRAM window and carry no data
  assign request_op    = {OP_READ_ROW,    cfg_bank_op,    dma_bank_op,    wmb_bank_op,    l1_bank_op};
  assign request_id    = {dma_read_id,    cfg_bank_id,    dma_bank_id,    wmb_bank_id,    l1_bank_id};

  logic [NUM_BANKS-1:0][REQUESTERS-1:0]    grant;
  logic [NUM_BANKS-1:0][1:0]               req_credit_q;
  logic [NUM_BANKS-1:0][2:0]               req_last_q;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
    logic [REQUESTERS-1:0]               request_valid;
    logic [REQUESTERS-1:0]               request_sram;
    logic [REQUESTERS-1:0][27:0]         request_addr;
    logic [REQUESTERS-1:0]               want;
    logic [2:0]                          winner;

    // The write-merge buffer has a request register for each bank
    assign request_valid = {dma_read_valid, cfg_bank_valid, dma_bank_valid, wmb_bank_valid[b], l1_bank_valid};
    assign request_sram  = {1'b1,           cfg_bank_sram,  dma_bank_sram,  wmb_bank_sram[b],  l1_bank_sram};
    assign request_addr  = {dma_read_addr,  cfg_bank_addr,  dma_bank_addr,  wmb_bank_addr[b],  l1_bank_addr};

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_want
      assign want[r] = request_valid[r] & (request_addr[r][4:3] == 2'(b));
    end

    // Loads only on edges where the bank clock falls, one request a bank cycle.
    // A set operation of the configuration port goes first, because a way
    // change holds every access to its quarter until its sweep ends.
    logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;
    logic [REQUESTERS-1:0]                 order;

    assign ahead = request_ahead(req_last_q[b]);

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_order
      if (r == REQ_CFG) begin : g_first
        assign order[r] = want[r];
      end else begin : g_turn
        assign order[r] = want[r] & ~want[REQ_CFG] & ~|(want & ahead[r]);
      end
    end

    // A grant is made whenever a request is on offer, so whether one is made
    // does not wait for the pick
    logic granted;

    assign granted  = bank_fall[b] & (req_credit_q[b] != 2'd0) & (|want);
    assign grant[b] = granted ? order : '0;
    assign winner   = encode5(grant[b]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_req_valid[b] <= 1'b0;
      else if (bank_fall[b])
        bank_req_valid[b] <= granted;

    // The payload loads at every bank_fall edge, granted or not, so that the
    // wide registers are enabled by a flop and the pick reaches only their
    // data. The bank reads the payload only with bank_req_valid.
    //
    // The L1 ports' and the write-merge buffer's valids come last, so their
    // requests are picked in front of the others: the L1 request when it
    // wins, else the buffer's when it wins over the rest, else the winner of
    // the rest, which is found without those two.
    typedef struct packed {
      logic [2:0]  op;
      logic        sram;
      logic [27:0] addr;
      logic [6:0]  id;
    } request_t;

    request_t [REQUESTERS-1:0] request;
    request_t                  pick_rest;
    request_t                  pick;
    logic [REQUESTERS-1:0]     want_rest;
    logic                      wmb_over_rest;
    logic [127:0]              pick_wdata;
    logic [15:0]               pick_wstrb;

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_fields
      assign request[r] = '{op: request_op[r], sram: request_sram[r], addr: request_addr[r], id: request_id[r]};
    end

    assign want_rest     = want & ~(REQUESTERS'(1 << REQ_L1) | REQUESTERS'(1 << REQ_WMB));
    assign wmb_over_rest = want[REQ_WMB] & ~want[REQ_CFG] & ~|(want_rest & ahead[REQ_WMB]);

    always_comb begin
      pick_rest = '0;
      for (int r = 0; r < REQUESTERS; r++)
        if (r != REQ_L1 && r != REQ_WMB)
          if (want_rest[r] && (r == REQ_CFG || (!want[REQ_CFG] && (want_rest & ahead[r]) == '0)))
            pick_rest = pick_rest | request[r];
    end

    assign pick = order[REQ_L1] ? request[REQ_L1] : wmb_over_rest ? request[REQ_WMB] : pick_rest;

    // The L1 ports and the configuration port send no write data, and the
    // bank reads it only for a write. The data therefore comes from the DMA
    // port when it goes before the write-merge buffer and from the buffer
    // otherwise, which keeps the other requesters off its select.
    logic dma_write_first;

    assign dma_write_first = want[REQ_DMA] & ~(want[REQ_WMB] & ahead[REQ_DMA][REQ_WMB]);
    assign pick_wdata      = dma_write_first ? dma_bank_wdata : wmb_bank_wdata[b];
    assign pick_wstrb      = dma_write_first ? dma_bank_wstrb : wmb_bank_wstrb[b];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        bank_req_op[b]    <= '0;
        bank_req_sram[b]  <= 1'b0;
        bank_req_addr[b]  <= '0;
        bank_req_id[b]    <= '0;
        bank_req_wdata[b] <= '0;
        bank_req_wstrb[b] <= '0;
      end else if (bank_fall[b]) begin
        bank_req_op[b]    <= pick.op;
        bank_req_sram[b]  <= pick.sram;
        bank_req_addr[b]  <= pick.addr;
        bank_req_id[b]    <= pick.id;
        bank_req_wdata[b] <= pick_wdata;
        bank_req_wstrb[b] <= pick_wstrb;
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        req_last_q[b] <= '0;
      else if (granted)
        req_last_q[b] <= winner;

    // Request credits, none out of reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        req_credit_q[b] <= 2'd0;
      else if (bank_fall[b])
        req_credit_q[b] <= req_credit_q[b] + 2'(bank_req_credit[b]) - 2'(granted);

    assign bank_credit[b] = req_credit_q[b] != 2'd0;
  end

  // Requests on offer, from the requesters' registers
  logic [NUM_BANKS-1:0] wake_want;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wake
    assign wake_want[b] = (l1_bank_valid & (l1_bank_addr[4:3] == 2'(b)))
                        | wmb_bank_pending[b]
                        | (dma_bank_valid & (dma_bank_addr[4:3] == 2'(b)))
                        | (dma_read_valid & (dma_read_addr[4:3] == 2'(b)))
                        | (cfg_bank_valid & (cfg_bank_addr[4:3] == 2'(b)));
  end

  logic [REQUESTERS-1:0] request_ready;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_ready
    assign request_ready[r] = grant[0][r] | grant[1][r] | grant[2][r] | grant[3][r];
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wmb_ready
    assign wmb_bank_ready[b] = grant[b][REQ_WMB];
  end

  assign l1_bank_ready  = request_ready[REQ_L1];
  assign dma_bank_ready = request_ready[REQ_DMA];
  assign cfg_bank_ready = request_ready[REQ_CFG];
  assign dma_read_ready = request_ready[REQ_DMA_READ];

  // --------------------------------------------------------------------------
  // Refill registers and way state
  // --------------------------------------------------------------------------
  assign fill_ready = bank_fall[FALL_FILL];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fill
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_fill_valid[b] <= 1'b0;
      else if (bank_fall[b])
        bank_fill_valid[b] <= fill_valid & (fill_bank == 2'(b));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_fill_data[b] <= '0;
      else if (bank_fall[b] && fill_valid && fill_bank == 2'(b))
        bank_fill_data[b] <= fill_data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_way_sram  <= '0;
      bank_way_alloc <= '0;
    end else if (bank_fall[FALL_FILL]) begin
      bank_way_sram  <= way_sram;
      bank_way_alloc <= way_alloc;
    end

  // --------------------------------------------------------------------------
  // Response buffers
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]                    head_valid;
  logic [NUM_BANKS-1:0][1:0]               head_kind;
  logic [NUM_BANKS-1:0][6:0]               head_id;
  logic [NUM_BANKS-1:0]                    head_last;
  logic [NUM_BANKS-1:0]                    head_err;
  logic [NUM_BANKS-1:0][127:0]             head_data;
  logic [NUM_BANKS-1:0]                    pop;
  logic [NUM_BANKS-1:0]                    pop_q;
  logic [NUM_BANKS-1:0]                    err_pending_q;
  logic [NUM_BANKS-1:0]                    err_pending_next;
  logic [DESTINATIONS-1:0][NUM_BANKS-1:0]  avail_q;
  logic [NUM_BANKS-1:0][7:0]               err_where_q;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_buffer
    logic [ROW_SLOTS-1:0][1:0]   slot_kind_q;
    logic [ROW_SLOTS-1:0][6:0]   slot_id_q;
    logic [ROW_SLOTS-1:0]        slot_last_q;
    logic [ROW_SLOTS-1:0]        slot_err_q;
    logic [ROW_SLOTS-1:0][127:0] slot_data_q;
    logic [2:0]                  write_ptr_q;
    logic [2:0]                  read_ptr_q;
    logic [2:0]                  count_q;
    logic [2:0]                  next_ptr;
    logic                        push;
    logic                        head_from_input;
    logic [2:0]                  tokens_q;
    logic [2:0]                  tokens_left;
    logic                        credit_send;

    // Capture from the partition edge
    assign push = bank_fall[FALL_RESPONSE + b] & bank_rsp_valid[b];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        slot_kind_q <= '0;
        slot_id_q   <= '0;
        slot_last_q <= '0;
        slot_err_q  <= '0;
        slot_data_q <= '0;
      end else if (push) begin
        slot_kind_q[write_ptr_q] <= bank_rsp_kind[b];
        slot_id_q[write_ptr_q]   <= bank_rsp_id[b];
        slot_last_q[write_ptr_q] <= bank_rsp_last[b];
        slot_err_q[write_ptr_q]  <= bank_rsp_err[b];
        slot_data_q[write_ptr_q] <= bank_rsp_data[b];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q  <= '0;
        count_q     <= '0;
      end else begin
        if (push)
          write_ptr_q <= (write_ptr_q == 3'(ROW_SLOTS - 1)) ? 3'd0 : write_ptr_q + 3'd1;
        read_ptr_q  <= next_ptr;
        count_q     <= count_q + 3'(push) - 3'(pop_q[b]);
      end

    // The head's control fields are kept in their own flops, so that routing
    // starts from registers and not from the slot multiplexer.
    assign next_ptr        = pop_q[b] ? ((read_ptr_q == 3'(ROW_SLOTS - 1)) ? 3'd0 : read_ptr_q + 3'd1) : read_ptr_q;
    assign head_from_input = push & (count_q == 3'(pop_q[b]));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        head_valid[b] <= 1'b0;
        head_kind[b]  <= '0;
        head_id[b]    <= '0;
        head_last[b]  <= 1'b0;
        head_err[b]   <= 1'b0;
      end else if (head_from_input) begin
        head_valid[b] <= 1'b1;
        head_kind[b]  <= bank_rsp_kind[b];
        head_id[b]    <= bank_rsp_id[b];
        head_last[b]  <= bank_rsp_last[b];
        head_err[b]   <= bank_rsp_err[b];
      end else begin
        head_valid[b] <= count_q != 3'(pop_q[b]);
        head_kind[b]  <= slot_kind_q[next_ptr];
        head_id[b]    <= slot_id_q[next_ptr];
        head_last[b]  <= slot_last_q[next_ptr];
        head_err[b]   <= slot_err_q[next_ptr];
      end

    assign head_data[b] = slot_data_q[read_ptr_q];

    // Destination the head offers its row to in the next cycle, held in
    // flops so that routing starts from them. A row from the partition edge
    // takes the same multiplexer as the head fields, to keep the crossing
    // short.
    logic       held_valid;

    assign held_valid = count_q != 3'(pop_q[b]);

    // The slot the head moves to, one-hot
    logic [ROW_SLOTS-1:0] read_onehot_q;
    logic [ROW_SLOTS-1:0] held_onehot;
    logic [6:4]           held_dest;
    logic                 held_error;

    assign held_onehot = pop_q[b] ? {read_onehot_q[ROW_SLOTS-2:0], read_onehot_q[ROW_SLOTS-1]} : read_onehot_q;

    always_comb begin
      held_dest  = '0;
      held_error = 1'b0;
      for (int i = 0; i < ROW_SLOTS; i++) begin
        held_dest  = held_dest  | (slot_id_q[i][6:4] & {3{held_onehot[i]}});
        held_error = held_error | (slot_err_q[i] & held_onehot[i]);
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        read_onehot_q <= ROW_SLOTS'(1);
      else
        read_onehot_q <= held_onehot;

    for (genvar d = 0; d < DESTINATIONS; d++) begin : g_avail
      logic from_input;
      logic from_slot;

      assign from_input = (bank_rsp_id[b][6:4] == 3'(d)) & ~(bank_rsp_err[b] & err_pending_next[b]);
      assign from_slot  = held_valid & (held_dest == 3'(d)) & ~(held_error & err_pending_next[b]);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          avail_q[d][b] <= 1'b0;
        else
          avail_q[d][b] <= head_from_input ? from_input : from_slot;
    end

    // Credit return. tokens_q counts the credits held by the bank or spent on
    // rows not yet captured. Returning a credit only when its row is forwarded
    // closes the loop in five bank cycles, one too many for four credits, so
    // the buffer has one spare slot and a credit goes back as soon as every
    // token and every held row still fits in the slots.
    assign tokens_left = tokens_q - 3'(push);
    assign credit_send = bank_fall[FALL_RESPONSE + b] & (tokens_left != 3'(RSP_CREDITS)) & (count_q + tokens_q - 3'(pop_q[b]) < 3'(ROW_SLOTS));

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        tokens_q <= 3'(RSP_CREDITS);
      else
        tokens_q <= tokens_left + 3'(credit_send);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_rsp_credit[b] <= 1'b0;
      else if (bank_fall[FALL_RESPONSE + b])
        bank_rsp_credit[b] <= credit_send;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_idle[b] <= 1'b0;
      else if (bank_fall[FALL_RESPONSE + b])
        bank_idle[b] <= bank_ctl_idle[b];

    // Queue room for line reads returned by the bank
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        bank_room[b] <= 1'b0;
      else if (bank_fall[FALL_RESPONSE + b])
        bank_room[b] <= bank_ctl_miss_room[b];

    // The wake is built from registers only. A request on offer for the bank
    // raises it before the edge that loads the request register, so the
    // first gated edge still captures the request.
    assign bank_wake[b] = wake_want[b] | bank_req_valid[b] | bank_fill_valid[b] | (fill_valid & (fill_bank == 2'(b))) | bank_rsp_credit[b] | (tokens_q != 3'(RSP_CREDITS));
  end

  // --------------------------------------------------------------------------
  // Response routing
  // --------------------------------------------------------------------------
  logic [DESTINATIONS-1:0][NUM_BANKS-1:0]  select;
  logic [DESTINATIONS-1:0]                 dest_valid;
  logic [DESTINATIONS-1:0]                 dest_ready;
  logic [DESTINATIONS-1:0][1:0]            dest_bank;
  logic [1:0][NUM_BANKS-1:0]               second_select;
  logic [1:0]                              second_valid;

  // avail_q holds back an error row while its bank still has one to report,
  // so every error reaches the log. A bank whose row was taken in the
  // previous cycle is not offered, because its head moves only now.
  //
  // An L1 port holds a line buffer for every line read it has in flight,
  // so it takes a row on each of its two paths in every cycle and lines may
  // interleave here. Two paths of one row a core cycle carry four banks at
  // their rate. Rows of the line the port streams go first, so that its
  // beats never wait on another line. An RSP_RETURN row takes no line
  // buffer and is flagged to the port on its path.
  //
  // The streamed line is taken from flops loaded from the ports' stream
  // registers, so that the long route from the ports ends here and not in
  // the row registers. In the first cycle of a new line the line that ended
  // is named, whose rows have all been taken, and the banks go in
  // round-robin order.
  logic [1:0]           stream_valid_q;
  logic [1:0][2:0]      stream_entry_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stream_valid_q <= '0;
      stream_entry_q <= '0;
    end else begin
      stream_valid_q <= {l1d_stream_valid, l1p_stream_valid};
      stream_entry_q <= {l1d_stream_entry, l1p_stream_entry};
    end

  // Identifier, error and RSP_RETURN flag of a row, picked apart from its
  // data so that the L1 ports' buffer choice does not wait for the wide
  // selects
  typedef struct packed {
    logic       is_return;
    logic [6:0] id;
    logic       err;
  } tag_t;

  tag_t [NUM_BANKS-1:0]      head_tag;
  tag_t [1:0][1:0]           l1_tag;
  logic [1:0]                l1_streamed;
  logic [1:0][NUM_BANKS-1:0] l1_streaming;
  logic [1:0][NUM_BANKS-1:0] l1_first_pick;
  logic [1:0][NUM_BANKS-1:0] l1_second_streamed;
  logic [1:0][NUM_BANKS-1:0] l1_second_pick;

  function automatic tag_t pick_tag(input logic [NUM_BANKS-1:0] onehot, input tag_t [NUM_BANKS-1:0] tags);
    tag_t picked;
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      picked = picked | (tags[b] & {$bits(tag_t){onehot[b]}});
    return picked;
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_head_tag
    assign head_tag[b] = '{is_return: head_kind[b] == RSP_RETURN, id: head_id[b], err: head_err[b]};
  end

  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_route
    logic [NUM_BANKS-1:0] offer;
    logic [1:0]           last_bank_q;

    assign offer = avail_q[d] & ~pop_q;

    if (d == DEST_L1P || d == DEST_L1D) begin : g_line_buffer
      logic [NUM_BANKS-1:0] streaming;
      logic                 streamed;
      logic                 several;
      logic [NUM_BANKS-1:0] first_pick;
      logic [NUM_BANKS-1:0] second_streamed;
      logic [NUM_BANKS-1:0] second_pick;

      for (genvar b = 0; b < NUM_BANKS; b++) begin : g_offer
        assign streaming[b] = offer[b] & stream_valid_q[d] & (stream_entry_q[d] == head_id[b][2:0]);
      end

      // Path 1 takes the last bank in round-robin order, which path 0 takes
      // only when it is the one bank on offer, so both picks are made side by
      // side and not one after the other.
      assign streamed         = streaming != '0;
      assign several          = (offer & (offer - 4'd1)) != 4'd0;
      assign first_pick       = round_robin(offer, last_bank_q);
      assign second_streamed  = round_robin_last(offer & ~streaming, last_bank_q);
      assign second_pick      = several ? round_robin_last(offer, last_bank_q) : '0;
      assign select[d]        = streamed ? streaming : first_pick;
      assign second_select[d] = streamed ? second_streamed : second_pick;
      assign second_valid[d]  = |second_select[d];

      assign l1_streamed[d]        = streamed;
      assign l1_streaming[d]       = streaming;
      assign l1_first_pick[d]      = first_pick;
      assign l1_second_streamed[d] = second_streamed;
      assign l1_second_pick[d]     = second_pick;

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          last_bank_q <= '0;
        else if (dest_valid[d])
          last_bank_q <= dest_bank[d];
    end else begin : g_whole_line
      logic                 locked_q;
      logic [NUM_BANKS-1:0] lock_mask;

      for (genvar b = 0; b < NUM_BANKS; b++) begin : g_offer
        assign lock_mask[b] = last_bank_q == 2'(b);
      end

      assign select[d] = locked_q ? (offer & lock_mask) : round_robin(offer, last_bank_q);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          locked_q    <= 1'b0;
          last_bank_q <= '0;
        end else if (dest_valid[d] && dest_ready[d]) begin
          locked_q    <= ~head_last[dest_bank[d]];
          last_bank_q <= dest_bank[d];
        end
    end

    assign dest_valid[d] = |select[d];
    assign dest_bank[d]  = encode4(select[d]);
  end

  for (genvar p = 0; p < 2; p++) begin : g_l1_tag
    assign l1_tag[p][0] = l1_streamed[p] ? pick_tag(l1_streaming[p], head_tag) : pick_tag(l1_first_pick[p], head_tag);
    assign l1_tag[p][1] = l1_streamed[p] ? pick_tag(l1_second_streamed[p], head_tag) : pick_tag(l1_second_pick[p], head_tag);
  end

  always_comb begin
    pop = second_select[1'(DEST_L1P)] | second_select[1'(DEST_L1D)];
    for (int d = 0; d < DESTINATIONS; d++)
      if (dest_ready[d])
        pop = pop | select[d];
  end

  // The buffers move their heads one cycle after a row is taken, so the
  // routing decision, which spans every bank, ends in a register. A bank
  // then sends at most one row every two core cycles, which is its own rate.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pop_q <= '0;
    else
      pop_q <= pop;

  // Write completions carry nothing for the buffer, so they are taken here
  // and only their errors are kept. The L1 ports always have room.
  assign dest_ready = {mem_rsp_ready, cfg_rsp_ready, dma_rsp_ready, 1'b1, 1'b1, 1'b1};

  // Rows to the destinations, picked by AND and OR with the one-hot
  // selects, so that the selects drive the wide multiplexers directly
  typedef struct packed {
    logic         is_return;
    logic [1:0]   kind;
    logic [6:0]   id;
    logic         last;
    logic         err;
    logic [127:0] data;
  } row_t;

  row_t [NUM_BANKS-1:0] head_row;
  row_t                 l1p_row0;
  row_t                 l1p_row1;
  row_t                 l1d_row0;
  row_t                 l1d_row1;
  row_t                 dma_row;
  row_t                 mem_row;

  function automatic row_t pick_row(input logic [NUM_BANKS-1:0] onehot, input row_t [NUM_BANKS-1:0] rows);
    row_t picked;
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      picked = picked | (rows[b] & {$bits(row_t){onehot[b]}});
    return picked;
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_head_row
    assign head_row[b] = '{is_return: head_kind[b] == RSP_RETURN, kind: head_kind[b], id: head_id[b],
                           last: head_last[b], err: head_err[b], data: head_data[b]};
  end

  assign l1p_row0 = pick_row(select[DEST_L1P], head_row);
  assign l1p_row1 = pick_row(second_select[1'(DEST_L1P)], head_row);
  assign l1d_row0 = pick_row(select[DEST_L1D], head_row);
  assign l1d_row1 = pick_row(second_select[1'(DEST_L1D)], head_row);
  assign dma_row  = pick_row(select[DEST_DMA], head_row);
  assign mem_row  = pick_row(select[DEST_MEM], head_row);

  assign l1p_rsp_valid  = {second_valid[1'(DEST_L1P)], dest_valid[DEST_L1P]};
  assign l1p_rsp_return = {l1_tag[1'(DEST_L1P)][1].is_return, l1_tag[1'(DEST_L1P)][0].is_return};
  assign l1p_rsp_id     = {l1_tag[1'(DEST_L1P)][1].id, l1_tag[1'(DEST_L1P)][0].id};
  assign l1p_rsp_err    = {l1_tag[1'(DEST_L1P)][1].err, l1_tag[1'(DEST_L1P)][0].err};
  assign l1p_rsp_data   = {l1p_row1.data, l1p_row0.data};

  assign l1d_rsp_valid  = {second_valid[1'(DEST_L1D)], dest_valid[DEST_L1D]};
  assign l1d_rsp_return = {l1_tag[1'(DEST_L1D)][1].is_return, l1_tag[1'(DEST_L1D)][0].is_return};
  assign l1d_rsp_id     = {l1_tag[1'(DEST_L1D)][1].id, l1_tag[1'(DEST_L1D)][0].id};
  assign l1d_rsp_err    = {l1_tag[1'(DEST_L1D)][1].err, l1_tag[1'(DEST_L1D)][0].err};
  assign l1d_rsp_data   = {l1d_row1.data, l1d_row0.data};

  assign dma_rsp_valid = dest_valid[DEST_DMA];
  assign dma_rsp_id    = dma_row.id;
  assign dma_rsp_err   = dma_row.err;
  assign dma_rsp_data  = dma_row.data;

  assign cfg_rsp_valid = dest_valid[DEST_CFG];

  assign mem_rsp_valid = dest_valid[DEST_MEM];
  assign mem_rsp_kind  = mem_row.kind;
  assign mem_rsp_last  = mem_row.last;
  assign mem_rsp_data  = mem_row.data;
  assign mem_rsp_bank  = dest_bank[DEST_MEM];

  // --------------------------------------------------------------------------
  // Writes of the write-merge buffer not yet answered
  // --------------------------------------------------------------------------
  // Every row write taken from the buffer gets exactly one completion or
  // error row. Eight bits hold far more writes than the bank queues and
  // response buffers can keep at once. The grants are registered first, to
  // keep the count off the arbitration path, and a taken row still shows as
  // pending in the buffer until the edge after its grant, so every write is
  // seen in one of the two terms in every cycle.
  logic [NUM_BANKS-1:0] wmb_taken_q;
  logic [7:0]           wmb_open_q;
  logic [2:0]           wmb_taken;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wmb_taken
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        wmb_taken_q[b] <= 1'b0;
      else
        wmb_taken_q[b] <= grant[b][REQ_WMB];
  end

  always_comb begin
    wmb_taken = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      wmb_taken = wmb_taken + 3'(wmb_taken_q[b]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      wmb_open_q <= '0;
    else
      wmb_open_q <= wmb_open_q + 8'(wmb_taken) - 8'(dest_valid[DEST_WMB]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      wmb_idle <= 1'b0;
    else
      wmb_idle <= (wmb_bank_pending == '0) & (wmb_open_q == 8'd0);

  // --------------------------------------------------------------------------
  // Error log, one report a cycle
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] err_taken;
  logic [NUM_BANKS-1:0] err_report;
  logic [1:0]           err_report_bank;
  logic [7:0]           err_report_where;

  assign err_taken        = pop_q & head_err;
  assign err_report       = round_robin(err_pending_q, err_bank);
  assign err_report_bank  = encode4(err_report);
  assign err_report_where = err_where_q[err_report_bank];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_err
    assign err_pending_next[b] = err_taken[b] | (err_pending_q[b] & ~err_report[b]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        err_pending_q[b] <= 1'b0;
      else
        err_pending_q[b] <= err_pending_next[b];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        err_where_q[b] <= '0;
      else if (err_taken[b])
        err_where_q[b] <= head_data[b][7:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_bank  <= '0;
      err_set   <= '0;
      err_way   <= '0;
    end else begin
      err_valid <= |err_report;
      if (|err_report) begin
        err_bank <= err_report_bank;
        err_set  <= err_report_where[5:0];
        err_way  <= err_report_where[7:6];
      end
    end

endmodule
