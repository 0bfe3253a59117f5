// ============================================================================
// l2c_l1_port.sv : L1 program and data ports with miss entries
// ============================================================================

module l2c_l1_port
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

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

  input  logic                 l1p_row_valid,
  output logic                 l1p_row_ready,
  input  logic [ID_BITS-1:0]   l1p_row_id,
  input  logic                 l1p_row_last,
  input  logic                 l1p_row_err,
  input  logic [127:0]         l1p_row_data,

  input  logic                 l1d_row_valid,
  output logic                 l1d_row_ready,
  input  logic [ID_BITS-1:0]   l1d_row_id,
  input  logic                 l1d_row_last,
  input  logic                 l1d_row_err,
  input  logic [127:0]         l1d_row_data,

  // --------------------------------------------------------------------------
  // Way state and ordering queries
  // --------------------------------------------------------------------------
  input  logic [NUM_WAYS-1:0]  way_sram,
  input  logic [NUM_WAYS-1:0]  way_changing,

  output logic                 l1d_accept_valid,
  output logic [24:0]          l1d_accept_line,
  input  logic [24:0]          dma_query_line,
  output logic                 l1d_line_busy,
  input  logic [24:0]          dma_issue_line,
  output logic                 l1d_write_pending,
  output logic [24:0]          l1d_query_line,
  input  logic                 dma_line_busy,
  output logic [24:0]          wmb_query_line,
  input  logic                 wmb_older_busy
);

  localparam int unsigned ENTRIES = 8;

  // --------------------------------------------------------------------------
  // Program request register
  // --------------------------------------------------------------------------
  logic        out_of_reset_q;
  logic        prog_valid_q;
  logic [24:0] prog_line_q;
  logic        prog_window_q;
  logic [3:0]  prog_id_q;
  logic        prog_leave;

  // Both ports refuse requests while the unit is in reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_of_reset_q <= 1'b0;
    else
      out_of_reset_q <= 1'b1;

  assign l1p_req_ready = out_of_reset_q & ~prog_valid_q;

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
  logic        data_window_q;
  logic [3:0]  data_id_q;
  logic [63:0] data_wdata_q;
  logic [7:0]  data_wstrb_q;
  logic        queued_valid_q;
  logic        queued_write_q;
  logic [31:3] queued_addr_q;
  logic        queued_window_q;
  logic [3:0]  queued_id_q;
  logic [63:0] queued_wdata_q;
  logic [7:0]  queued_wstrb_q;
  logic        data_accept;
  logic        data_leave;
  logic        data_advance;
  logic        incoming_window;

  assign l1d_req_ready = out_of_reset_q & ~queued_valid_q;
  assign data_accept   = l1d_req_valid & l1d_req_ready;
  assign data_advance  = ~data_valid_q | data_leave;

  assign incoming_window = l1d_req_addr[31:17] == SRAM_BASE[31:17];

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
      data_window_q <= 1'b0;
      data_id_q     <= '0;
      data_wdata_q  <= '0;
      data_wstrb_q  <= '0;
    end else if (data_advance && queued_valid_q) begin
      data_write_q  <= queued_write_q;
      data_addr_q   <= queued_addr_q;
      data_window_q <= queued_window_q;
      data_id_q     <= queued_id_q;
      data_wdata_q  <= queued_wdata_q;
      data_wstrb_q  <= queued_wstrb_q;
    end else if (data_advance && data_accept) begin
      data_write_q  <= l1d_req_write;
      data_addr_q   <= l1d_req_addr[31:3];
      data_window_q <= incoming_window;
      data_id_q     <= l1d_req_id;
      data_wdata_q  <= l1d_req_wdata;
      data_wstrb_q  <= l1d_req_wstrb;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued_write_q  <= 1'b0;
      queued_addr_q   <= '0;
      queued_window_q <= 1'b0;
      queued_id_q     <= '0;
      queued_wdata_q  <= '0;
      queued_wstrb_q  <= '0;
    end else if (data_accept && !data_advance) begin
      queued_write_q  <= l1d_req_write;
      queued_addr_q   <= l1d_req_addr[31:3];
      queued_window_q <= incoming_window;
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

  assign prog_quarter = prog_line_q[9:8];
  assign prog_wait    = prog_window_q & way_changing[prog_quarter];
  assign prog_error   = prog_window_q & ~way_changing[prog_quarter] & ~way_sram[prog_quarter];

  assign data_read    = data_valid_q & ~data_write_q;
  assign data_quarter = data_addr_q[16:15];
  assign data_wait    = (data_window_q & way_changing[data_quarter]) | wmb_older_busy | dma_line_busy;
  assign data_error   = data_window_q & ~way_changing[data_quarter] & ~way_sram[data_quarter];

  assign l1d_query_line = data_addr_q[31:7];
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

  // --------------------------------------------------------------------------
  // Line reads to the crossbar
  // --------------------------------------------------------------------------
  logic prog_issue;
  logic data_issue;
  logic pick_data;
  logic last_data_q;
  logic issued;

  assign prog_issue = prog_valid_q & ~prog_wait & ~prog_error & free_any;
  assign data_issue = data_read & ~data_wait & ~data_error & free_any;
  assign pick_data  = data_issue & (~prog_issue | ~last_data_q);

  assign l1_bank_valid = prog_issue | data_issue;
  assign l1_bank_op    = OP_READ_LINE;
  assign l1_bank_sram  = pick_data ? data_window_q : prog_window_q;
  assign l1_bank_addr  = pick_data ? {data_addr_q[31:7], 3'b000} : {prog_line_q, 3'b000};
  assign l1_bank_id    = {pick_data ? DEST_L1D : DEST_L1P, 1'b0, free_index};
  assign l1_bank_wdata = '0;
  assign l1_bank_wstrb = '0;
  assign issued        = l1_bank_valid & l1_bank_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      last_data_q <= 1'b0;
    else if (issued)
      last_data_q <= pick_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++)
        if (issued && free_index == 3'(e))
          entry_valid_q[e] <= 1'b1;
        else if (entry_done[e])
          entry_valid_q[e] <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_is_data_q <= '0;
      entry_id_q      <= '0;
      entry_line_q    <= '0;
    end else if (issued) begin
      entry_is_data_q[free_index] <= pick_data;
      entry_id_q[free_index]      <= pick_data ? data_id_q : prog_id_q;
      entry_line_q[free_index]    <= l1_bank_addr[27:3];
    end

  // --------------------------------------------------------------------------
  // Response beats, one line at a time on each port
  // --------------------------------------------------------------------------
  logic               prog_err_taken;
  logic               data_err_taken;
  logic [ENTRIES-1:0] prog_done;
  logic [ENTRIES-1:0] data_done;

  l2c_l1_beats u_prog_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_valid  (l1p_row_valid),
    .row_ready  (l1p_row_ready),
    .row_entry  (l1p_row_id[2:0]),
    .row_last   (l1p_row_last),
    .row_err    (l1p_row_err),
    .row_data   (l1p_row_data),
    .entry_id   (entry_id_q),
    .err_valid  (prog_valid_q & prog_error),
    .err_taken  (prog_err_taken),
    .err_id     (prog_id_q),
    .entry_done (prog_done),
    .rsp_valid  (l1p_rsp_valid),
    .rsp_ready  (l1p_rsp_ready),
    .rsp_data   (l1p_rsp_data),
    .rsp_id     (l1p_rsp_id),
    .rsp_last   (l1p_rsp_last),
    .rsp_err    (l1p_rsp_err)
  );

  l2c_l1_beats u_data_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_valid  (l1d_row_valid),
    .row_ready  (l1d_row_ready),
    .row_entry  (l1d_row_id[2:0]),
    .row_last   (l1d_row_last),
    .row_err    (l1d_row_err),
    .row_data   (l1d_row_data),
    .entry_id   (entry_id_q),
    .err_valid  (data_read & data_error),
    .err_taken  (data_err_taken),
    .err_id     (data_id_q),
    .entry_done (data_done),
    .rsp_valid  (l1d_rsp_valid),
    .rsp_ready  (l1d_rsp_ready),
    .rsp_data   (l1d_rsp_data),
    .rsp_id     (l1d_rsp_id),
    .rsp_last   (l1d_rsp_last),
    .rsp_err    (l1d_rsp_err)
  );

  assign entry_done = prog_done | data_done;
  assign prog_leave = (issued & ~pick_data) | prog_err_taken;
  assign data_leave = (issued & pick_data) | data_err_taken | (write_valid & write_ready);

  // --------------------------------------------------------------------------
  // Lines of L1D requests accepted and not yet done
  // --------------------------------------------------------------------------
  // Queued writes count as well, because they have not yet reached the
  // write-merge buffer where the DMA port would otherwise see them.
  assign l1d_write_pending = (data_valid_q & data_write_q & (data_addr_q[31:7] == dma_issue_line))
                           | (queued_valid_q & queued_write_q & (queued_addr_q[31:7] == dma_issue_line));

  always_comb begin
    l1d_line_busy = (data_valid_q & (data_addr_q[31:7] == dma_query_line)) | (queued_valid_q & (queued_addr_q[31:7] == dma_query_line));
    for (int e = 0; e < ENTRIES; e++)
      if (entry_valid_q[e] && entry_is_data_q[e] && entry_line_q[e] == dma_query_line)
        l1d_line_busy = 1'b1;
  end

endmodule
