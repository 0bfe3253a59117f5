// ============================================================================
// l2c_bank_breakdown.sv : bank cycles of the RTL workload by cause
// ============================================================================

`timescale 1ns/1ps

package l2c_breakdown;

  // --------------------------------------------------------------------------
  // Causes, in the order they are judged
  // --------------------------------------------------------------------------
  localparam int CAUSE_ROW        = 0;
  localparam int CAUSE_LOOKUP     = 1;
  localparam int CAUSE_RSP_CREDIT = 2;
  localparam int CAUSE_LINE_BUF   = 3;
  localparam int CAUSE_REFILL     = 4;
  localparam int CAUSE_BANK_ORDER = 5;
  localparam int CAUSE_REQ_CREDIT = 6;
  localparam int CAUSE_CROSSBAR   = 7;
  localparam int CAUSE_L1P        = 8;
  localparam int CAUSE_L1D_READ   = 9;
  localparam int CAUSE_L1D_WRITE  = 10;
  localparam int CAUSE_DMA_READ   = 11;
  localparam int CAUSE_DMA_WRITE  = 12;
  localparam int CAUSE_NO_WORK    = 13;
  localparam int CAUSES           = 14;

  // Work offered at the block's ports and not taken, one bit a port
  localparam int PORTS            = 5;

  // --------------------------------------------------------------------------
  // Crossbar and port state of the cycle that ends at the current core edge
  // --------------------------------------------------------------------------
  bit     xbar_want   [4]        = '{default: 1'b0};
  bit     xbar_credit [4]        = '{default: 1'b0};
  bit     xbar_sent   [4]        = '{default: 1'b0};
  bit     port_held   [4][PORTS] = '{default: '{default: 1'b0}};

  // --------------------------------------------------------------------------
  // Bank cycles by cause in the window of the bank access counters
  // --------------------------------------------------------------------------
  longint window [4][CAUSES] = '{default: '{default: 0}};

  // Bank edges of the latest core edges by cause. A window can be set after
  // its first edge, so its counts are cleared when it is set and these edges
  // counted again.
  localparam int EDGES_KEPT = 4;

  typedef struct {
    int     bank;
    int     cause;
    longint edge_number;
  } judged_t;

  judged_t recent [$];
  int      window_seen = 0;

  function automatic void follow_window();
    if (window_seen == l2c_bank_probe::windows) begin
      return;
    end
    window_seen = l2c_bank_probe::windows;
    window      = '{default: '{default: 0}};
    foreach (recent[i]) begin
      if (l2c_bank_probe::in_window(recent[i].edge_number)) begin
        window[recent[i].bank][recent[i].cause]++;
      end
    end
  endfunction

  function automatic void judge(int bank, int cause, longint edge_number);
    follow_window();
    if (l2c_bank_probe::in_window(edge_number)) begin
      window[bank][cause]++;
    end
    recent.push_back('{bank: bank, cause: cause, edge_number: edge_number});
    while (recent.size() > 0 && recent[0].edge_number < l2c_bank_probe::core_edges - EDGES_KEPT) begin
      void'(recent.pop_front());
    end
  endfunction

  // Causes of every bank edge while the directed streams trace rows
  int     trace_cause      [4][$];
  longint trace_cause_edge [4][$];

  string  names [CAUSES] = '{"row", "lookup without a row", "response credit", "line buffer",
                             "refill or victim order", "bank order", "request credit", "crossbar arbitration",
                             "L1P issue limit", "L1D read issue limit", "L1D write issue limit",
                             "DMA read issue limit", "DMA write issue limit", "no work"};

endpackage

// ============================================================================
// Crossbar side
// ============================================================================
// Sampled on every core edge before the bank clocks rise, so each bank edge
// sees the crossbar as it stood in the bank cycle that the edge ends.
module l2c_xbar_cause (
  input wire             clk,
  input wire             l1_bank_valid,
  input wire [27:0]      l1_bank_addr,
  input wire [3:0]       wmb_bank_pending,
  input wire             dma_bank_valid,
  input wire [27:0]      dma_bank_addr,
  input wire             cfg_bank_valid,
  input wire [27:0]      cfg_bank_addr,
  input wire [3:0][1:0]  req_credit_q,
  input wire [3:0]       bank_req_valid
);

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      l2c_breakdown::xbar_want[b]   = (l1_bank_valid && l1_bank_addr[4:3] == 2'(b)) || wmb_bank_pending[b] ||
                                      (dma_bank_valid && dma_bank_addr[4:3] == 2'(b)) ||
                                      (cfg_bank_valid && cfg_bank_addr[4:3] == 2'(b));
      l2c_breakdown::xbar_credit[b] = req_credit_q[b] != 2'd0;
      l2c_breakdown::xbar_sent[b]   = bank_req_valid[b];
    end
  end

endmodule

// ============================================================================
// Block ports
// ============================================================================
// A request for a bank offered at a port and not taken waits behind that
// port's own issue limit. A DMA write beat belongs to the oldest write burst
// whose beats are not all taken.
module l2c_port_cause (
  input wire        core_clk,
  input wire        dma_clk,
  input wire        l1p_req_valid,
  input wire        l1p_req_ready,
  input wire [31:0] l1p_req_addr,
  input wire        l1d_req_valid,
  input wire        l1d_req_ready,
  input wire        l1d_req_write,
  input wire [31:0] l1d_req_addr,
  input wire        dma_arvalid,
  input wire        dma_arready,
  input wire [31:0] dma_araddr,
  input wire        dma_awvalid,
  input wire        dma_awready,
  input wire [31:0] dma_awaddr,
  input wire        dma_wvalid,
  input wire        dma_wready,
  input wire        dma_wlast,
  input wire        dma_rst_n
);

  logic [31:0] write_bursts [$];

  always @(posedge dma_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      write_bursts.delete();
    end else begin
      if (dma_awvalid && dma_awready) begin
        write_bursts.push_back(dma_awaddr);
      end
      if (dma_wvalid && dma_wready && dma_wlast && write_bursts.size() > 0) begin
        void'(write_bursts.pop_front());
      end
    end
  end

  always @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      l2c_breakdown::port_held[b][0] = l1p_req_valid && !l1p_req_ready && l1p_req_addr[8:7] == 2'(b);
      l2c_breakdown::port_held[b][1] = l1d_req_valid && !l1d_req_ready && !l1d_req_write && l1d_req_addr[8:7] == 2'(b);
      l2c_breakdown::port_held[b][2] = l1d_req_valid && !l1d_req_ready && l1d_req_write && l1d_req_addr[8:7] == 2'(b);
      l2c_breakdown::port_held[b][3] = dma_arvalid && !dma_arready && dma_araddr[8:7] == 2'(b);
      l2c_breakdown::port_held[b][4] = (dma_awvalid && !dma_awready && dma_awaddr[8:7] == 2'(b)) ||
                                       (dma_wvalid && !dma_wready && write_bursts.size() > 0 &&
                                        write_bursts[0][8:7] == 2'(b));
    end
  end

endmodule

// ============================================================================
// Bank side
// ============================================================================
// Every bank edge is given one cause, judged on the values of the cycle that
// the edge ends, the same cycle whose A_MEN the data macros take at the edge.
// A lookup alone on the macros is judged one bank cycle later, once the bank
// knows whether it moved a row.
module l2c_bank_cause (
  input wire        bank_clk,
  input wire        bank_rst_n,
  input wire        data_enable,
  input wire        look_go,
  input wire        fill_write,
  input wire        merge_write,
  input wire        line_issue,
  input wire        victim_issue,
  input wire        commit_hit,
  input wire        decide_partial_q,
  input wire        credit_ok,
  input wire        in_valid_q,
  input wire [15:0] slot_valid_q,
  input wire [15:0] slot_park_q,
  input wire [15:0] slot_block_q,
  input wire [15:0] slot_hazard,
  input wire [15:0] slot_flight,
  input wire [15:0] slot_ready,
  input wire        look_valid_q,
  input wire        line_active_q,
  input wire [2:0]  engine_state_q,
  input wire        merge_busy,
  input wire        tag_commit_valid_q,
  input wire        tag_fill_valid_q
);

  // Miss engine states of l2c_bank
  localparam logic [2:0] ENGINE_IDLE     = 3'd0;
  localparam logic [2:0] ENGINE_READ     = 3'd1;
  localparam logic [2:0] ENGINE_NOTICE   = 3'd2;
  localparam logic [2:0] ENGINE_DRAIN    = 3'd3;
  localparam logic [2:0] ENGINE_COMPLETE = 3'd4;

  localparam int PORT_CAUSES [l2c_breakdown::PORTS] = '{l2c_breakdown::CAUSE_L1P, l2c_breakdown::CAUSE_L1D_READ,
                                                         l2c_breakdown::CAUSE_L1D_WRITE,
                                                         l2c_breakdown::CAUSE_DMA_READ,
                                                         l2c_breakdown::CAUSE_DMA_WRITE};

  int bank;

  initial begin
    bank = l2c_bank_probe::bank_of($sformatf("%m"));
  end

  // A request granted by the crossbar reaches the T stage three bank cycles
  // later, so an empty bank is charged to the crossbar and the ports as they
  // stood then
  bit want_before   [3]                        = '{default: 1'b0};
  bit credit_before [3]                        = '{default: 1'b0};
  bit port_before   [3][l2c_breakdown::PORTS]  = '{default: '{default: 1'b0}};

  // A request that has had its row (a slot in the D stage, or later) is no
  // longer waiting. One that has just reached the input register is still on
  // its way from the crossbar.
  function automatic int cause_now();
    logic [15:0] waiting;
    bit          replies;
    bit          in_bank;
    waiting = slot_valid_q & ~slot_flight & ~slot_park_q;
    replies = engine_state_q inside {ENGINE_NOTICE, ENGINE_DRAIN, ENGINE_COMPLETE};
    in_bank = waiting != 0 || look_valid_q || line_active_q || replies || merge_busy || tag_commit_valid_q ||
              tag_fill_valid_q;
    if (data_enable) begin
      return l2c_breakdown::CAUSE_ROW;
    end
    if (in_bank && !credit_ok) begin
      return l2c_breakdown::CAUSE_RSP_CREDIT;
    end
    if (engine_state_q == ENGINE_DRAIN || (slot_valid_q & slot_block_q) != 0 ||
        (engine_state_q != ENGINE_IDLE && (waiting & slot_hazard) != 0)) begin
      return l2c_breakdown::CAUSE_LINE_BUF;
    end
    if (replies || engine_state_q == ENGINE_READ ||
        ((slot_valid_q & slot_park_q) != 0 && (slot_ready & ~slot_flight) == 0 && !look_valid_q)) begin
      return l2c_breakdown::CAUSE_REFILL;
    end
    if (in_bank) begin
      return l2c_breakdown::CAUSE_BANK_ORDER;
    end
    if (want_before[2] && !credit_before[2]) begin
      return l2c_breakdown::CAUSE_REQ_CREDIT;
    end
    if (want_before[2] || l2c_breakdown::xbar_want[bank] || l2c_breakdown::xbar_sent[bank] || in_valid_q) begin
      return l2c_breakdown::CAUSE_CROSSBAR;
    end
    for (int p = 0; p < l2c_breakdown::PORTS; p++) begin
      if (port_before[2][p] || l2c_breakdown::port_held[bank][p]) begin
        return PORT_CAUSES[p];
      end
    end
    return l2c_breakdown::CAUSE_NO_WORK;
  endfunction

  function automatic void record(int cause, longint edge_number);
    l2c_breakdown::judge(bank, cause, edge_number);
    if (l2c_bank_probe::trace_on) begin
      l2c_breakdown::trace_cause[bank].push_back(cause);
      l2c_breakdown::trace_cause_edge[bank].push_back(edge_number);
    end
  endfunction

  always @(posedge bank_clk) begin
    if (bank >= 0) begin
      for (int i = 2; i > 0; i--) begin
        want_before[i]   <= want_before[i - 1];
        credit_before[i] <= credit_before[i - 1];
        port_before[i]   <= port_before[i - 1];
      end
      want_before[0]   <= l2c_breakdown::xbar_want[bank];
      credit_before[0] <= l2c_breakdown::xbar_credit[bank];
      port_before[0]   <= l2c_breakdown::port_held[bank];
    end
  end

  bit     looked      = 1'b0;
  longint looked_edge = -1;

  always @(posedge bank_clk) begin
    int  cause;
    bit  lookup_only;
    if (bank >= 0 && looked) begin
      record(commit_hit === 1'b1 && decide_partial_q === 1'b0 ? l2c_breakdown::CAUSE_ROW : l2c_breakdown::CAUSE_LOOKUP,
             looked_edge);
      looked = 1'b0;
    end
    if (bank >= 0 && bank_rst_n) begin
      cause       = cause_now();
      lookup_only = look_go && !(fill_write || merge_write || line_issue || victim_issue);
      if (cause == l2c_breakdown::CAUSE_ROW && lookup_only) begin
        looked      = 1'b1;
        looked_edge = l2c_bank_probe::core_edges;
      end else begin
        record(cause, l2c_bank_probe::core_edges);
      end
    end
  end

endmodule

// ============================================================================
// Window report
// ============================================================================
module l2c_breakdown_report (
  input wire core_clk
);

  longint reported = -1;

  always @(negedge core_clk) begin
    if (l2c_bank_probe::window_last >= 0 && l2c_bank_probe::core_edges == l2c_bank_probe::window_last + 4 &&
        reported != l2c_bank_probe::window_last) begin
      l2c_breakdown::follow_window();
      report();
      reported = l2c_bank_probe::window_last;
    end
  end

  task automatic report();
    longint running;
    string  line;
    $display("BREAKDOWN bank cycles of window %0d by cause (%0d bank cycles a bank)", l2c_bank_probe::windows,
             l2c_bank_probe::WINDOW_BANK_CYCLES);
    line = $sformatf("BREAKDOWN %-24s", "cause");
    for (int b = 0; b < 4; b++) begin
      line = {line, $sformatf("  bank%0d", b)};
    end
    $display("%s", line);
    for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
      line = $sformatf("BREAKDOWN %-24s", l2c_breakdown::names[k]);
      for (int b = 0; b < 4; b++) begin
        line = {line, $sformatf("  %5d", l2c_breakdown::window[b][k])};
      end
      $display("%s", line);
    end
    line = $sformatf("BREAKDOWN %-24s", "stopped");
    for (int b = 0; b < 4; b++) begin
      running = 0;
      for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
        running += l2c_breakdown::window[b][k];
      end
      line = {line, $sformatf("  %5d", l2c_bank_probe::WINDOW_BANK_CYCLES - running)};
      if (running != l2c_bank_probe::window_clocks[b]) begin
        $error("bank %0d: %0d bank cycles judged in a window with %0d bank edges", b, running,
               l2c_bank_probe::window_clocks[b]);
      end
    end
    $display("%s", line);
  endtask

endmodule

bind issoire_l2c l2c_port_cause port_cause (.*);
bind l2c_xbar l2c_xbar_cause xbar_cause (.*);
bind l2c_bank l2c_bank_cause bank_cause (.*);
bind issoire_l2c l2c_breakdown_report breakdown_report (.core_clk(core_clk));
