// ============================================================================
// l2c_async_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================

module l2c_async_fifo #(
  parameter int unsigned WIDTH        = 64,
  parameter int unsigned DEPTH_LOG2   = 2,
  parameter bit          SLOTS        = 1'b0,
  parameter bit          ONE_HOT_READ = 1'b0
) (
  input  logic                            wr_clk,
  input  logic                            wr_rst_n,
  input  logic                            wr_valid,
  output logic                            wr_ready,
  input  logic [WIDTH-1:0]                wr_data,
  output logic [DEPTH_LOG2:0]             wr_free,

  // Reserved slots, used only with SLOTS set
  input  logic                            wr_reserve_valid,
  input  logic [DEPTH_LOG2:0]             wr_reserve,
  output logic [DEPTH_LOG2-1:0]           wr_reserve_base,
  input  logic [1:0]                      wr_slot_valid,
  input  logic [1:0][DEPTH_LOG2-1:0]      wr_slot_index,
  input  logic [1:0][WIDTH-1:0]           wr_slot_data,

  input  logic                            rd_clk,
  input  logic                            rd_rst_n,
  output logic                            rd_valid,
  input  logic                            rd_ready,
  output logic [WIDTH-1:0]                rd_data,
  output logic [DEPTH_LOG2:0]             rd_count,
  output logic                            rd_arrived
);

  localparam int unsigned DEPTH     = 1 << DEPTH_LOG2;
  localparam int unsigned PTR_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]     store_q [DEPTH];

  logic [PTR_WIDTH-1:0] wr_bin_q;
  logic [PTR_WIDTH-1:0] wr_gray_q;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;
  logic [PTR_WIDTH-1:0] rd_bin_at_wr;
  logic                 push;

  logic [PTR_WIDTH-1:0] rd_bin_q;
  logic [PTR_WIDTH-1:0] rd_gray_q;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;
  logic                 pop;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [PTR_WIDTH-1:0] wr_bin_kept;
  logic [PTR_WIDTH-1:0] wr_bin_moved;
  logic                 wr_moving;
  logic [PTR_WIDTH-1:0] wr_free_kept;
  logic [PTR_WIDTH-1:0] wr_free_moved;
  logic [PTR_WIDTH-1:0] wr_free_q;

  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end

  // Each binary bit is the XOR of the Gray bits above it, formed as a tree
  always_comb
    for (int i = 0; i < PTR_WIDTH; i++)
      rd_bin_at_wr[i] = ^(rd_gray_at_wr >> i);

  // The free count is registered after this cycle's push or reservation,
  // against the read pointer of this cycle, so it lags the reader by one
  // cycle and never overstates the room. Its users then start from a flop
  // rather than from the Gray decode and two subtractions. Both counts are
  // formed ahead, and the push or reservation, which comes late, selects one.
  assign wr_free_kept  = PTR_WIDTH'(DEPTH) - (wr_bin_kept - rd_bin_at_wr);
  assign wr_free_moved = PTR_WIDTH'(DEPTH) - (wr_bin_moved - rd_bin_at_wr);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      wr_free_q <= PTR_WIDTH'(DEPTH);
    else
      wr_free_q <= wr_moving ? wr_free_moved : wr_free_kept;

  assign wr_free  = wr_free_q;
  assign wr_ready = (wr_free_q != '0);

  if (SLOTS) begin : g_slots
    // Slots are reserved in order and written in any order, and the write
    // pointer passes each slot once it holds its data, one slot a cycle. The
    // reader never sees a slot before the pointer passes it.
    logic [PTR_WIDTH-1:0] reserve_q;
    logic [DEPTH-1:0]     filled_q;
    logic [DEPTH-1:0]     filled_set;

    assign push            = filled_q[wr_bin_q[DEPTH_LOG2-1:0]];
    assign wr_bin_kept     = reserve_q;
    assign wr_bin_moved    = reserve_q + wr_reserve;
    assign wr_moving       = wr_reserve_valid;
    assign wr_reserve_base = reserve_q[DEPTH_LOG2-1:0];

    always_comb begin
      filled_set = '0;
      for (int p = 0; p < 2; p++)
        if (wr_slot_valid[p])
          filled_set[wr_slot_index[p]] = 1'b1;
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n) begin
        reserve_q <= '0;
        filled_q  <= '0;
      end else begin
        reserve_q <= wr_moving ? wr_bin_moved : wr_bin_kept;
        filled_q  <= (filled_q & ~(DEPTH'(push) << wr_bin_q[DEPTH_LOG2-1:0])) | filled_set;
      end

    always_ff @(posedge wr_clk)
      for (int p = 0; p < 2; p++)
        if (wr_slot_valid[p])
          store_q[wr_slot_index[p]] <= wr_slot_data[p];
  end else begin : g_queue
    assign push            = wr_valid & wr_ready;
    assign wr_bin_kept     = wr_bin_q;
    assign wr_bin_moved    = wr_bin_next;
    assign wr_moving       = push;
    assign wr_reserve_base = '0;

    // The free slot at the write pointer loads in every cycle with room, so
    // that wr_valid stays off the store enables. The reader never sees the
    // slot before the pointer passes it.
    always_ff @(posedge wr_clk)
      if (wr_ready)
        store_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  assign pop         = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end

  assign rd_valid = (rd_gray_q != wr_gray_at_rd);

  if (ONE_HOT_READ) begin : g_one_hot
    // The read slot is also kept one-hot, so that the data select is an
    // AND-OR of the words and no pointer bit drives the select of every word.
    logic [DEPTH-1:0] rd_slot_q;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n)
        rd_slot_q <= DEPTH'(1);
      else if (pop)
        rd_slot_q <= {rd_slot_q[DEPTH-2:0], rd_slot_q[DEPTH-1]};

    always_comb begin
      rd_data = '0;
      for (int i = 0; i < DEPTH; i++)
        rd_data = rd_data | (store_q[i] & {WIDTH{rd_slot_q[i]}});
    end
  end else begin : g_binary
    assign rd_data = store_q[rd_bin_q[DEPTH_LOG2-1:0]];
  end

  // The count of entries on the read side, before this cycle's pop, taken
  // against the write pointer of the cycle before, so that it starts from
  // flops and the pop stays off it. rd_arrived shows that the write pointer
  // has moved since, by one entry at least, so the two together never
  // overstate what the reader may take.
  logic [PTR_WIDTH-1:0] wr_bin_at_rd;
  logic [PTR_WIDTH-1:0] wr_bin_seen_q;
  logic [PTR_WIDTH-1:0] wr_gray_seen_q;

  always_comb
    for (int i = 0; i < PTR_WIDTH; i++)
      wr_bin_at_rd[i] = ^(wr_gray_at_rd >> i);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      wr_bin_seen_q  <= '0;
      wr_gray_seen_q <= '0;
    end else begin
      wr_bin_seen_q  <= wr_bin_at_rd;
      wr_gray_seen_q <= wr_gray_at_rd;
    end

  assign rd_count   = wr_bin_seen_q - rd_bin_q;
  assign rd_arrived = (wr_gray_at_rd != wr_gray_seen_q);

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < PTR_WIDTH; i++) begin : g_sync
    l2c_bit_sync u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_at_rd[i])
    );

    l2c_bit_sync u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_q[i]),
      .q     (rd_gray_at_wr[i])
    );
  end

endmodule
