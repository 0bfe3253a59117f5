// ============================================================================
// l2c_wmb.sv : write-merge buffer for L1D beat writes
// ============================================================================

module l2c_wmb
  import l2c_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              write_valid,
  output logic                              write_ready,
  input  logic [31:3]                       write_addr,
  input  logic [63:0]                       write_data,
  input  logic [7:0]                        write_strb,

  output logic [NUM_BANKS-1:0]              wmb_bank_valid,
  input  logic [NUM_BANKS-1:0]              wmb_bank_ready,
  output logic [2:0]                        wmb_bank_op,
  output logic [NUM_BANKS-1:0]              wmb_bank_sram,
  output logic [NUM_BANKS-1:0][27:0]        wmb_bank_addr,
  output logic [ID_BITS-1:0]                wmb_bank_id,
  output logic [NUM_BANKS-1:0][127:0]       wmb_bank_wdata,
  output logic [NUM_BANKS-1:0][15:0]        wmb_bank_wstrb,
  output logic [NUM_BANKS-1:0]              wmb_bank_pending,

  input  logic [NUM_WAYS-1:0]               way_sram,
  input  logic [NUM_WAYS-1:0]               way_changing,

  output logic [3:0]                        wmb_entry_valid,
  output logic [3:0][24:0]                  wmb_entry_line,
  output logic [NUM_BANKS-1:0]              wmb_row_pending,
  output logic [NUM_BANKS-1:0][22:0]        wmb_row_line,
  input  logic [24:0]                       dma_query_line,
  output logic                              wmb_line_busy,
  input  logic [24:0]                       dma_issue_line,
  output logic                              wmb_issue_busy,
  input  logic                              snoop_active,
  input  logic [24:0]                       snoop_line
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

  // earlier[e][k]: entry k was written before entry e
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;
  // same_bank[e][k]: entries e and k hold rows of one bank
  logic [ENTRIES-1:0][ENTRIES-1:0] same_bank;
  // in_bank[b][e]: entry e holds a row of bank b
  logic [NUM_BANKS-1:0][ENTRIES-1:0] in_bank;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_earlier
    for (genvar k = 0; k < ENTRIES; k++) begin : g_pair
      assign earlier[e][k]   = older_q[k][e];
      assign same_bank[e][k] = addr_q[e][8:7] == addr_q[k][8:7];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_in_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign in_bank[b][e] = addr_q[e][8:7] == 2'(b);
    end
  end

  // --------------------------------------------------------------------------
  // Way state and snoop checks of each entry
  // --------------------------------------------------------------------------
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

  logic [ENTRIES-1:0] changing;
  logic [ENTRIES-1:0] cache_quarter;
  logic [ENTRIES-1:0] snooped;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_checks
    assign changing[e]      = window_q[e] & way_changing_q[addr_q[e][16:15]];
    assign cache_quarter[e] = window_q[e] & ~way_changing_q[addr_q[e][16:15]] & ~way_sram_q[addr_q[e][16:15]];
    assign snooped[e]       = snoop_active & (addr_q[e][31:7] == snoop_line);
  end

  // --------------------------------------------------------------------------
  // Oldest entry of each bank and its row partner
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]              first;
  logic [ENTRIES-1:0]              lone;
  logic [ENTRIES-1:0]              hold;
  logic [ENTRIES-1:0]              drop;
  logic [ENTRIES-1:0][ENTRIES-1:0] row_of;
  logic [ENTRIES-1:0]              partner_offered;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_first
    localparam logic [ENTRIES-1:0] SELF = 1 << e;

    logic [ENTRIES-1:0] candidate;

    assign first[e] = valid_q[e] & ~|(valid_q & same_bank[e] & earlier[e]);
    assign lone[e]  = ~|(valid_q & same_bank[e] & ~SELF);

    assign partner_offered[e] = write_valid & (|write_strb) & (addr_q[e][31:4] == write_addr[31:4]) & (addr_q[e][3] != write_addr[3]);

    // A lone entry written last cycle waits one cycle for the other half of
    // its row, because dirty lines arrive as beat pairs on consecutive cycles.
    // It also waits while the other half is offered, because a full buffer
    // may refuse that beat for several cycles while other banks drain, and
    // the row would leave as two partial writes. The offered beat needs only
    // an entry freed by another bank, so the wait ends.
    // A write to a line under snoop waits until the snoop's dirty data has gone
    // to the bank, so that the older data never lands on top of it.
    assign hold[e] = changing[e] | ((fresh_q[e] | partner_offered[e]) & lone[e]) | snooped[e];
    assign drop[e] = first[e] & cache_quarter[e];

    assign candidate = valid_q & pair_q[e];

    for (genvar k = 0; k < ENTRIES; k++) begin : g_partner
      if (k == e) begin : g_self
        assign row_of[e][k] = 1'b1;
      end else begin : g_other
        assign row_of[e][k] = candidate[k] & ~|(candidate & earlier[k]);
      end
    end
  end

  logic [NUM_BANKS-1:0]              head_any;
  logic [NUM_BANKS-1:0]              head_hold;
  logic [NUM_BANKS-1:0]              head_drop;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] head;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] row_entries;
  logic [NUM_BANKS-1:0][31:4]        head_addr;
  logic [NUM_BANKS-1:0]              head_window;
  logic [NUM_BANKS-1:0][63:0]        low_data;
  logic [NUM_BANKS-1:0][63:0]        high_data;
  logic [NUM_BANKS-1:0][7:0]         low_strb;
  logic [NUM_BANKS-1:0][7:0]         high_strb;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_head
    assign head[b]      = first & in_bank[b];
    assign head_any[b]  = |head[b];
    assign head_hold[b] = |(head[b] & hold);
    assign head_drop[b] = |(head[b] & drop);

    always_comb begin
      row_entries[b] = '0;
      head_addr[b]   = '0;
      head_window[b] = 1'b0;
      for (int e = 0; e < ENTRIES; e++)
        if (head[b][e]) begin
          row_entries[b] = row_entries[b] | row_of[e];
          head_addr[b]   = head_addr[b] | addr_q[e][31:4];
          head_window[b] = head_window[b] | window_q[e];
        end
    end

    // Beats of the row, low and high
    always_comb begin
      low_data[b]  = '0;
      high_data[b] = '0;
      low_strb[b]  = '0;
      high_strb[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (row_entries[b][e] && !addr_q[e][3]) begin
          low_data[b] = low_data[b] | data_q[e];
          low_strb[b] = low_strb[b] | strb_q[e];
        end
        if (row_entries[b][e] && addr_q[e][3]) begin
          high_data[b] = high_data[b] | data_q[e];
          high_strb[b] = high_strb[b] | strb_q[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register of each bank
  // --------------------------------------------------------------------------
  // The row leaves the entries when it is loaded here, so rows of one bank
  // leave in the order they were written and rows of different banks leave
  // independently. A row granted on a bank_fall edge is replaced on the next
  // edge, when no grant can happen, so the grant never reaches the entries in
  // the same cycle. The hold and drop checks are made again here, because the
  // way state or a snoop may change while the row waits for its bank. The
  // snoop check is registered, because snoop_line comes from across the
  // column. A write newer than the snoop's dirty data reaches this register
  // only after the registered check sees snoop_active, and an older row let
  // through in its first cycle still goes to the bank ahead of the dirty rows.
  logic [NUM_BANKS-1:0]         out_valid_q;
  logic [NUM_BANKS-1:0]         out_taken_q;
  logic [NUM_BANKS-1:0][31:4]   out_addr_q;
  logic [NUM_BANKS-1:0]         out_window_q;
  logic [NUM_BANKS-1:0][127:0]  out_data_q;
  logic [NUM_BANKS-1:0][15:0]   out_strb_q;
  logic [NUM_BANKS-1:0]         out_snooped_q;
  logic [NUM_BANKS-1:0]         out_hold;
  logic [NUM_BANKS-1:0]         out_drop;
  logic [NUM_BANKS-1:0]         out_free;
  logic [NUM_BANKS-1:0]         out_load;
  logic [NUM_BANKS-1:0]         out_pending;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_out
    logic [1:0] quarter;

    assign quarter        = out_addr_q[b][16:15];
    assign out_hold[b]    = (out_window_q[b] & way_changing_q[quarter]) | out_snooped_q[b];
    assign out_drop[b]    = out_window_q[b] & ~way_changing_q[quarter] & ~way_sram_q[quarter];
    assign out_free[b]    = ~out_valid_q[b] | out_taken_q[b] | out_drop[b];
    assign out_load[b]    = out_free[b] & head_any[b] & ~head_hold[b] & ~head_drop[b];
    assign out_pending[b] = out_valid_q[b] & ~out_taken_q[b];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        out_snooped_q[b] <= 1'b0;
      else if (out_free[b])
        out_snooped_q[b] <= |(head[b] & snooped);
      else
        out_snooped_q[b] <= snoop_active & (out_addr_q[b][31:7] == snoop_line);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_valid_q[b] <= 1'b0;
        out_taken_q[b] <= 1'b0;
      end else begin
        if (out_free[b])
          out_valid_q[b] <= out_load[b];
        out_taken_q[b] <= wmb_bank_valid[b] & wmb_bank_ready[b];
      end

    // The row is copied whenever the register is free, and out_valid_q alone
    // says whether it was taken. This keeps the late hold checks off the 170
    // enables. The crossbar and the queries read the copy only while
    // out_valid_q is set.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_addr_q[b]   <= '0;
        out_window_q[b] <= 1'b0;
        out_data_q[b]   <= '0;
        out_strb_q[b]   <= '0;
      end else if (out_free[b]) begin
        out_addr_q[b]   <= head_addr[b];
        out_window_q[b] <= head_window[b];
        out_data_q[b]   <= {high_data[b], low_data[b]};
        out_strb_q[b]   <= {high_strb[b], low_strb[b]};
      end

    assign wmb_bank_valid[b] = out_pending[b] & ~out_hold[b] & ~out_drop[b];
    assign wmb_bank_sram[b]  = out_window_q[b];
    assign wmb_bank_addr[b]  = {out_addr_q[b][31:9], 2'(b), out_addr_q[b][6:4]};
    assign wmb_bank_wdata[b] = out_data_q[b];
    assign wmb_bank_wstrb[b] = out_strb_q[b];
  end

  assign wmb_bank_op = OP_WRITE_ROW;
  assign wmb_bank_id = {DEST_WMB, 4'd0};

  // Banks of every row held, for the bank clock wake
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pending
    assign wmb_bank_pending[b] = (|(valid_q & in_bank[b])) | out_valid_q[b];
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

  // At most one entry holds a beat, because a write to a beat whose entry
  // leaves in the same cycle takes a new entry only as that one leaves. The
  // match is then the merge target without an age check.
  assign youngest = match;

  // Lowest free entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    if (e == 0) begin : g_first
      assign free_entry[e] = ~valid_q[e];
    end else begin : g_next
      assign free_entry[e] = ~valid_q[e] & (&valid_q[e-1:0]);
    end
  end

  // A full buffer refuses every write, also one that would merge, so that
  // write_ready and the data stage behind it wait on registers alone. The
  // refused write needs only an entry to leave, and no hold waits for the L1
  // port: a lone entry waits for its row partner only while that beat could
  // take an entry of its own, so another bank frees one, and the way change
  // and snoop holds end without L1 traffic.
  assign free_any = ~&valid_q;
  assign no_bytes = write_strb == 8'd0;
  assign offered  = write_valid & ~no_bytes & free_any;

  // Entries loaded into a request register this cycle take no merge. Each
  // entry's row membership is ready early and its bank's out_load, which
  // settles late, is applied last.
  logic [ENTRIES-1:0] row_member;
  logic [ENTRIES-1:0] bank_load;
  logic [ENTRIES-1:0] loading;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] leave;

  always_comb begin
    row_member = '0;
    leave      = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      row_member = row_member | row_entries[b];
      if (out_load[b])
        leave = leave | row_entries[b];
      if (head_drop[b])
        leave = leave | head[b];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_load
    assign bank_load[e] = out_load[addr_q[e][8:7]];
  end

  assign loading     = row_member & bank_load;
  assign merge       = youngest & ~loading;
  assign allocate    = (offered && !(|merge)) ? free_entry : '0;
  assign write_ready = no_bytes | free_any;
  assign written     = allocate | (offered ? merge : '0);

  // The wide entry registers are written without waiting for out_load. The
  // free entry takes every offered write, which only counts once valid_q is
  // set, and the youngest match takes its bytes even when it is leaving for
  // a request register, since it is no longer valid afterwards.
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] update;

  assign fill   = offered ? free_entry : '0;
  assign update = offered ? (free_entry | youngest) : '0;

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

    // A free entry is kept younger than every entry held and paired with
    // the entries that hold the other beat of the offered row. Both are right
    // on the edge that allocates it, without waiting for the merge decision,
    // and count only while valid_q is set.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        older_q[e] <= '0;
      end else begin
        for (int k = 0; k < ENTRIES; k++)
          if (!valid_q[e])
            older_q[e][k] <= 1'b0;
          else if (!valid_q[k])
            older_q[e][k] <= 1'b1;
      end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pair_q[e] <= '0;
      end else begin
        for (int k = 0; k < ENTRIES; k++)
          if (!valid_q[e])
            pair_q[e][k] <= other_beat[k];
          else if (!valid_q[k])
            pair_q[e][k] <= other_beat[e];
      end
  end

  // --------------------------------------------------------------------------
  // Ordering queries
  // --------------------------------------------------------------------------
  // Rows of one bank leave in order, so a line that no entry or request
  // register holds has no older write of its bank left behind it either.
  // The L1 port compares its own reads against the lines held here.
  logic [ENTRIES-1:0]   dma_hit;
  logic [ENTRIES-1:0]   issue_hit;
  logic [NUM_BANKS-1:0] out_dma_hit;
  logic [NUM_BANKS-1:0] out_issue_hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_query
    assign dma_hit[e]        = valid_q[e] & (addr_q[e][31:7] == dma_query_line);
    assign issue_hit[e]      = valid_q[e] & (addr_q[e][31:7] == dma_issue_line);
    assign wmb_entry_line[e] = addr_q[e][31:7];
  end

  // A row in a request register counts until the crossbar has taken it
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_out_query
    assign out_dma_hit[b]   = out_pending[b] & (out_addr_q[b][31:9] == dma_query_line[24:2]) & (dma_query_line[1:0] == 2'(b));
    assign out_issue_hit[b] = out_pending[b] & (out_addr_q[b][31:9] == dma_issue_line[24:2]) & (dma_issue_line[1:0] == 2'(b));
    assign wmb_row_line[b]  = out_addr_q[b][31:9];
  end

  assign wmb_entry_valid = valid_q;
  assign wmb_row_pending = out_pending;
  assign wmb_line_busy   = (|dma_hit) | (|out_dma_hit);
  assign wmb_issue_busy  = (|issue_hit) | (|out_issue_hit);

endmodule
