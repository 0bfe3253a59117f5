// ============================================================================
// l2c_wmb.sv : write-merge buffer for L1D beat writes
// ============================================================================

module l2c_wmb
  import l2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [31:3]          write_addr,
  input  logic [63:0]          write_data,
  input  logic [7:0]           write_strb,

  output logic                 wmb_bank_valid,
  input  logic                 wmb_bank_ready,
  output logic [2:0]           wmb_bank_op,
  output logic                 wmb_bank_sram,
  output logic [27:0]          wmb_bank_addr,
  output logic [ID_BITS-1:0]   wmb_bank_id,
  output logic [127:0]         wmb_bank_wdata,
  output logic [15:0]          wmb_bank_wstrb,
  output logic [NUM_BANKS-1:0] wmb_bank_pending,

  input  logic [NUM_WAYS-1:0]  way_sram,
  input  logic [NUM_WAYS-1:0]  way_changing,

  input  logic [24:0]          wmb_query_line,
  output logic                 wmb_older_busy,
  input  logic [24:0]          dma_query_line,
  output logic                 wmb_line_busy,
  input  logic [24:0]          dma_issue_line,
  output logic                 wmb_issue_busy,
  input  logic                 snoop_active,
  input  logic [24:0]          snoop_line
);

  localparam int unsigned ENTRIES = 4;

  logic [ENTRIES-1:0]              valid_q;
  logic [ENTRIES-1:0][31:3]        addr_q;
  logic [ENTRIES-1:0][63:0]        data_q;
  logic [ENTRIES-1:0][7:0]         strb_q;
  logic [ENTRIES-1:0]              fresh_q;
  logic [ENTRIES-1:0]              window_q;
  // older_q[i][j]: entry i was written before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;
  // pair_q[i][j]: entries i and j hold the two beats of one row
  logic [ENTRIES-1:0][ENTRIES-1:0] pair_q;
  // head_q: the oldest valid entry, one-hot
  logic [ENTRIES-1:0]              head_q;

  // earlier[e][k]: entry k was written before entry e
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_earlier
    for (genvar k = 0; k < ENTRIES; k++) begin : g_pair
      assign earlier[e][k] = older_q[k][e];
    end
  end

  // --------------------------------------------------------------------------
  // Oldest entry and its row partner
  // --------------------------------------------------------------------------
  logic               head_any;
  logic [31:3]        head_addr;
  logic               head_window;
  logic               head_fresh;
  logic [ENTRIES-1:0] head_pairs;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] partner;
  logic [ENTRIES-1:0] row_entries;
  logic               single;

  always_comb begin
    head_addr   = '0;
    head_window = 1'b0;
    head_fresh  = 1'b0;
    head_pairs  = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (head_q[e]) begin
        head_addr   = head_addr | addr_q[e];
        head_window = head_window | window_q[e];
        head_fresh  = head_fresh | fresh_q[e];
        head_pairs  = head_pairs | pair_q[e];
      end
  end

  assign head_any  = |head_q;
  assign candidate = valid_q & head_pairs;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_partner
    assign partner[e] = candidate[e] & ~|(candidate & earlier[e]);
  end

  assign row_entries = head_q | partner;
  assign single      = head_any & ~|(valid_q & ~head_q);

  // --------------------------------------------------------------------------
  // Drain, oldest first
  // --------------------------------------------------------------------------
  logic [1:0] head_quarter;
  logic       head_snooped;
  logic       head_hold;
  logic       head_drop;

  // The sweep's way state is sampled here, so that the wide request
  // multiplexer in the crossbar does not wait on wires from the sweep. Both
  // bits lag by one cycle together, and the sweep waits 16 cycles after
  // way_changing rises before its first set operation.
  logic [NUM_WAYS-1:0] way_sram_q;
  logic [NUM_WAYS-1:0] way_changing_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      way_sram_q     <= '0;
      way_changing_q <= '0;
    end else begin
      way_sram_q     <= way_sram;
      way_changing_q <= way_changing;
    end

  assign head_quarter = head_addr[16:15];
  assign head_snooped = snoop_active & (head_addr[31:7] == snoop_line);

  // A lone entry written last cycle waits one cycle for the other half of
  // its row, because dirty lines arrive as beat pairs on consecutive cycles.
  // A write to a line under snoop waits until the snoop's dirty data has gone
  // to the bank, so that the older data never lands on top of it.
  assign head_hold = (head_window & way_changing_q[head_quarter]) | (head_fresh & single) | head_snooped;
  assign head_drop = head_any & head_window & ~way_changing_q[head_quarter] & ~way_sram_q[head_quarter];

  // Beats of the row, low and high
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [7:0]  low_strb;
  logic [7:0]  high_strb;

  always_comb begin
    low_data  = '0;
    high_data = '0;
    low_strb  = '0;
    high_strb = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (row_entries[e] && !addr_q[e][3]) begin
        low_data = low_data | data_q[e];
        low_strb = low_strb | strb_q[e];
      end
      if (row_entries[e] && addr_q[e][3]) begin
        high_data = high_data | data_q[e];
        high_strb = high_strb | strb_q[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register to the crossbar
  // --------------------------------------------------------------------------
  // The row leaves the entries when it is loaded here. A row granted on a
  // bank_fall edge is replaced on the next edge, when no grant can happen, so
  // the grant never reaches the entries in the same cycle. The hold and drop
  // checks are made again here, because the way state or a snoop may change
  // while the row waits for its bank. The snoop check is registered, because
  // snoop_line comes from across the column. A write newer than the snoop's
  // dirty data reaches this register only after the registered check sees
  // snoop_active, and an older row let through in its first cycle still goes
  // to the bank ahead of the dirty rows.
  logic         out_valid_q;
  logic         out_taken_q;
  logic [31:4]  out_addr_q;
  logic         out_window_q;
  logic [127:0] out_data_q;
  logic [15:0]  out_strb_q;
  logic [1:0]   out_quarter;
  logic         out_hold;
  logic         out_snooped_q;
  logic         out_drop;
  logic         out_free;
  logic         out_load;
  logic         head_leave;

  assign out_quarter = out_addr_q[16:15];
  assign out_hold    = (out_window_q & way_changing_q[out_quarter]) | out_snooped_q;
  assign out_drop    = out_window_q & ~way_changing_q[out_quarter] & ~way_sram_q[out_quarter];
  assign out_free    = ~out_valid_q | out_taken_q | out_drop;
  assign out_load    = out_free & head_any & ~head_hold & ~head_drop;
  assign head_leave  = out_load | head_drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_snooped_q <= 1'b0;
    else if (out_free)
      out_snooped_q <= head_snooped;
    else
      out_snooped_q <= snoop_active & (out_addr_q[31:7] == snoop_line);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_taken_q <= 1'b0;
    end else begin
      if (out_free)
        out_valid_q <= out_load;
      out_taken_q <= wmb_bank_valid & wmb_bank_ready;
    end

  // The row is copied whenever the register is free, and out_valid_q alone
  // says whether it was taken. This keeps the late hold checks off the 170
  // enables. The crossbar and the queries read the copy only while
  // out_valid_q is set.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_addr_q   <= '0;
      out_window_q <= 1'b0;
      out_data_q   <= '0;
      out_strb_q   <= '0;
    end else if (out_free) begin
      out_addr_q   <= head_addr[31:4];
      out_window_q <= head_window;
      out_data_q   <= {high_data, low_data};
      out_strb_q   <= {high_strb, low_strb};
    end

  assign wmb_bank_valid = out_valid_q & ~out_taken_q & ~out_hold & ~out_drop;
  assign wmb_bank_op    = OP_WRITE_ROW;
  assign wmb_bank_sram  = out_window_q;
  assign wmb_bank_addr  = out_addr_q;
  assign wmb_bank_id    = {DEST_WMB, 4'd0};
  assign wmb_bank_wdata = out_data_q;
  assign wmb_bank_wstrb = out_strb_q;

  // Banks of every row held, for the bank clock wake
  always_comb begin
    wmb_bank_pending = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (valid_q[e])
        wmb_bank_pending[addr_q[e][8:7]] = 1'b1;
    if (out_valid_q)
      wmb_bank_pending[out_addr_q[8:7]] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] other_beat;
  logic [ENTRIES-1:0] youngest;
  logic [ENTRIES-1:0] free_entry;
  logic               free_any;
  logic               no_bytes;
  logic               offered;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign match[e]      = valid_q[e] & (addr_q[e] == write_addr);
    assign other_beat[e] = valid_q[e] & (addr_q[e][31:4] == write_addr[31:4]) & (addr_q[e][3] != write_addr[3]);
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_youngest
    assign youngest[e] = match[e] & ~|(match & older_q[e]);
  end

  // Lowest free entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    if (e == 0) begin : g_first
      assign free_entry[e] = ~valid_q[e];
    end else begin : g_next
      assign free_entry[e] = ~valid_q[e] & (&valid_q[e-1:0]);
    end
  end

  assign free_any = ~&valid_q;
  assign no_bytes = write_strb == 8'd0;
  assign offered  = write_valid & ~no_bytes;

  // Entries loaded into the request register this cycle take no merge. The
  // outcome is formed both ways and out_load picks one at the end, because
  // out_load settles late.
  logic [ENTRIES-1:0] merge_stay;
  logic [ENTRIES-1:0] merge_load;
  logic [ENTRIES-1:0] allocate_stay;
  logic [ENTRIES-1:0] allocate_load;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] written;
  logic               ready_stay;
  logic               ready_load;
  logic [ENTRIES-1:0] leave;

  assign merge_stay    = youngest;
  assign merge_load    = youngest & ~row_entries;
  assign allocate_stay = (offered && !(|merge_stay)) ? free_entry : '0;
  assign allocate_load = (offered && !(|merge_load)) ? free_entry : '0;
  assign ready_stay    = no_bytes | free_any | (|merge_stay);
  assign ready_load    = no_bytes | free_any | (|merge_load);

  assign merge       = out_load ? merge_load : merge_stay;
  assign allocate    = out_load ? allocate_load : allocate_stay;
  assign write_ready = out_load ? ready_load : ready_stay;
  assign written     = allocate | (offered ? merge : '0);

  assign leave = (head_leave ? head_q : '0) | (out_load ? partner : '0);

  // The wide entry registers are written without waiting for out_load. The
  // free entry takes every offered write, which only counts once valid_q is
  // set, and the youngest match takes its bytes even when it is leaving for
  // the request register, since it is no longer valid afterwards.
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] update;

  assign fill   = offered ? free_entry : '0;
  assign update = offered ? (free_entry | youngest) : '0;

  // --------------------------------------------------------------------------
  // Oldest entry after this cycle
  // --------------------------------------------------------------------------
  // The head moves to the oldest entry left behind, found ahead of time for
  // both ways of leaving. A new entry is the head only when none is left.
  logic [ENTRIES-1:0] after_head;
  logic [ENTRIES-1:0] after_row;
  logic [ENTRIES-1:0] second;
  logic [ENTRIES-1:0] third;
  logic [ENTRIES-1:0] survivor;

  assign after_head = valid_q & ~head_q;
  assign after_row  = valid_q & ~row_entries;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_next_head
    assign second[e] = after_head[e] & ~|(after_head & earlier[e]);
    assign third[e]  = after_row[e] & ~|(after_row & earlier[e]);
  end

  assign survivor = out_load ? third : head_drop ? second : head_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      head_q <= '0;
    else
      head_q <= (|survivor) ? survivor : allocate;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        valid_q[e] <= 1'b0;
      else if (allocate[e])
        valid_q[e] <= 1'b1;
      else if (leave[e])
        valid_q[e] <= 1'b0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        fresh_q[e] <= 1'b0;
      else
        fresh_q[e] <= written[e];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        addr_q[e]   <= '0;
        window_q[e] <= 1'b0;
      end else if (fill[e]) begin
        addr_q[e]   <= write_addr;
        window_q[e] <= write_addr[31:17] == SRAM_BASE[31:17];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        strb_q[e] <= '0;
      end else if (fill[e]) begin
        strb_q[e] <= write_strb;
      end else if (update[e]) begin
        strb_q[e] <= strb_q[e] | write_strb;
      end

    for (genvar i = 0; i < 8; i++) begin : g_byte
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          data_q[e][8*i+:8] <= '0;
        else if (update[e] && write_strb[i])
          data_q[e][8*i+:8] <= write_data[8*i+:8];
    end

    // A new entry is younger than every entry held
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        older_q[e] <= '0;
      end else begin
        for (int k = 0; k < ENTRIES; k++)
          if (allocate[e])
            older_q[e][k] <= 1'b0;
          else if (allocate[k])
            older_q[e][k] <= valid_q[e];
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pair_q[e] <= '0;
      end else begin
        for (int k = 0; k < ENTRIES; k++)
          if (allocate[e])
            pair_q[e][k] <= other_beat[k];
          else if (allocate[k])
            pair_q[e][k] <= other_beat[e];
      end
  end

  // --------------------------------------------------------------------------
  // Ordering queries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] query_hit;
  logic [ENTRIES-1:0] dma_hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_query
    assign query_hit[e] = valid_q[e] & (addr_q[e][31:7] == wmb_query_line);
    assign dma_hit[e]   = valid_q[e] & (addr_q[e][31:7] == dma_query_line);
  end

  // A row in the request register counts until the crossbar has taken it
  logic out_pending;

  assign out_pending    = out_valid_q & ~out_taken_q;
  assign wmb_older_busy = (|query_hit) | (out_pending & (out_addr_q[31:7] == wmb_query_line));
  assign wmb_line_busy  = (|dma_hit) | (out_pending & (out_addr_q[31:7] == dma_query_line));

  always_comb begin
    wmb_issue_busy = out_pending & (out_addr_q[31:7] == dma_issue_line);
    for (int e = 0; e < ENTRIES; e++)
      if (valid_q[e] && addr_q[e][31:7] == dma_issue_line)
        wmb_issue_busy = 1'b1;
  end

endmodule
