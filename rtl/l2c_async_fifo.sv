// ============================================================================
// l2c_async_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================

module l2c_async_fifo #(
  parameter int unsigned WIDTH      = 64,
  parameter int unsigned DEPTH_LOG2 = 2
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int unsigned DEPTH     = 1 << DEPTH_LOG2;
  localparam int unsigned PTR_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0]     store_q [DEPTH];

  logic [PTR_WIDTH-1:0] wr_bin_q;
  logic [PTR_WIDTH-1:0] wr_gray_q;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;
  logic [PTR_WIDTH-1:0] rd_bin_at_wr;
  logic [PTR_WIDTH-1:0] wr_used;
  logic                 push;

  logic [PTR_WIDTH-1:0] rd_bin_q;
  logic [PTR_WIDTH-1:0] rd_gray_q;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;
  logic                 pop;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign push        = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end

  // The free slot at the write pointer loads in every cycle with room, so
  // that wr_valid stays off the store enables. The reader never sees the
  // slot before the pointer passes it.
  always_ff @(posedge wr_clk)
    if (wr_ready)
      store_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;

  always_comb begin
    rd_bin_at_wr[PTR_WIDTH-1] = rd_gray_at_wr[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--)
      rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_at_wr[i];
  end

  // The free count is registered after this cycle's push, against the read
  // pointer of this cycle, so it lags the reader by one cycle and never
  // overstates the room. Its users then start from a flop rather than from
  // the Gray decode and two subtractions.
  logic [PTR_WIDTH-1:0] wr_bin_after;
  logic [PTR_WIDTH-1:0] wr_free_q;

  assign wr_bin_after = push ? wr_bin_next : wr_bin_q;
  assign wr_used      = wr_bin_after - rd_bin_at_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      wr_free_q <= PTR_WIDTH'(DEPTH);
    else
      wr_free_q <= PTR_WIDTH'(DEPTH) - wr_used;

  assign wr_free  = wr_free_q;
  assign wr_ready = (wr_free_q != '0);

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
  assign rd_data  = store_q[rd_bin_q[DEPTH_LOG2-1:0]];

  // The count of entries on the read side is registered after this cycle's
  // pop, against the write pointer of this cycle, so it never overstates
  // what the reader may take.
  logic [PTR_WIDTH-1:0] wr_bin_at_rd;
  logic [PTR_WIDTH-1:0] rd_bin_after;
  logic [PTR_WIDTH-1:0] rd_count_q;

  always_comb begin
    wr_bin_at_rd[PTR_WIDTH-1] = wr_gray_at_rd[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--)
      wr_bin_at_rd[i] = wr_bin_at_rd[i+1] ^ wr_gray_at_rd[i];
  end

  assign rd_bin_after = pop ? rd_bin_next : rd_bin_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      rd_count_q <= '0;
    else
      rd_count_q <= wr_bin_at_rd - rd_bin_after;

  assign rd_count = rd_count_q;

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
