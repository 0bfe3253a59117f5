// ============================================================================
// l2c_bank_breakdown.sv : bank cycles of the RTL workload by cause
// ============================================================================

`timescale 1ns/1ps

package l2c_breakdown;

  // --------------------------------------------------------------------------
  // Causes, in the order they are judged
  // --------------------------------------------------------------------------
  localparam int CAUSE_ROW        = 0;
  localparam int CAUSE_RSP_CREDIT = 1;
  localparam int CAUSE_LINE_BUF   = 2;
  localparam int CAUSE_REFILL     = 3;
  localparam int CAUSE_BANK_ORDER = 4;
  localparam int CAUSE_REQ_CREDIT = 5;
  localparam int CAUSE_CROSSBAR   = 6;
  localparam int CAUSE_L1_PORT    = 7;
  localparam int CAUSE_NO_WORK    = 8;
  localparam int CAUSES           = 9;

  // --------------------------------------------------------------------------
  // Crossbar state of the cycle that ends at the current core edge
  // --------------------------------------------------------------------------
  bit     xbar_want   [4] = '{default: 1'b0};
  bit     xbar_credit [4] = '{default: 1'b0};
  bit     xbar_sent   [4] = '{default: 1'b0};
  bit     port_held   [4] = '{default: 1'b0};

  // --------------------------------------------------------------------------
  // Bank cycles by cause since reset, and the cause of each bank's last edge
  // --------------------------------------------------------------------------
  longint total      [4][CAUSES] = '{default: '{default: 0}};
  int     last_cause [4]         = '{default: 0};
  longint last_edge  [4]         = '{default: -1};

  // Causes of every bank edge while the directed runs trace rows
  int     trace_cause      [4][$];
  longint trace_cause_edge [4][$];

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
// L1 request ports
// ============================================================================
// A line read offered at an L1 port and not yet taken is work for its bank
// that waits in front of the miss pipeline.
module l2c_port_cause (
  input wire        core_clk,
  input wire        l1p_req_valid,
  input wire        l1p_req_ready,
  input wire [31:0] l1p_req_addr,
  input wire        l1d_req_valid,
  input wire        l1d_req_ready,
  input wire        l1d_req_write,
  input wire [31:0] l1d_req_addr
);

  always @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      l2c_breakdown::port_held[b] = (l1p_req_valid && !l1p_req_ready && l1p_req_addr[8:7] == 2'(b)) ||
                                    (l1d_req_valid && !l1d_req_ready && !l1d_req_write && l1d_req_addr[8:7] == 2'(b));
    end
  end

endmodule

// ============================================================================
// Bank side
// ============================================================================
// Every bank edge is given one cause, judged on the values of the cycle that
// the edge ends, the same cycle whose A_MEN the data macros take at the edge.
module l2c_bank_cause (
  input wire        bank_clk,
  input wire        bank_rst_n,
  input wire        data_enable,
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

  int bank;

  initial begin
    bank = l2c_bank_probe::bank_of($sformatf("%m"));
  end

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
    if (port_before[2] || l2c_breakdown::port_held[bank]) begin
      return l2c_breakdown::CAUSE_L1_PORT;
    end
    return l2c_breakdown::CAUSE_NO_WORK;
  endfunction

  // A request granted by the crossbar reaches the T stage three bank cycles
  // later, so an empty bank is charged to the crossbar as it stood then
  bit want_before   [3] = '{default: 1'b0};
  bit credit_before [3] = '{default: 1'b0};
  bit port_before   [3] = '{default: 1'b0};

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

  always @(posedge bank_clk) begin
    int cause;
    if (bank >= 0 && bank_rst_n) begin
      cause = cause_now();
      l2c_breakdown::total[bank][cause]++;
      l2c_breakdown::last_cause[bank] = cause;
      l2c_breakdown::last_edge[bank]  = l2c_bank_probe::core_edges;
      if (l2c_bank_probe::trace_on) begin
        l2c_breakdown::trace_cause[bank].push_back(cause);
        l2c_breakdown::trace_cause_edge[bank].push_back(l2c_bank_probe::core_edges);
      end
    end
  end

endmodule

// ============================================================================
// Window report
// ============================================================================
module l2c_breakdown_report (
  input wire    core_clk,
  input int     window_state,
  input longint window_first_edge,
  input longint window_rows_start [4],
  input longint window_rows_end   [4],
  input int     bubbles_case,
  input string  bubbles_label,
  input int     bubbles_bank,
  input longint bubbles_first,
  input longint bubbles_last
);

  localparam int WINDOW_OPEN   = 2;
  localparam int WINDOW_CLOSED = 3;
  localparam int BANK_CYCLES   = 4096;

  string  names [l2c_breakdown::CAUSES] = '{"row", "response credit", "line buffer", "refill or victim order",
                                            "bank order", "request credit", "crossbar", "held at an L1 port",
                                            "no work"};
  longint start [4][l2c_breakdown::CAUSES];
  int     state_before = 0;
  int     case_before  = 0;

  always @(negedge core_clk) begin
    if (window_state == WINDOW_OPEN && state_before != WINDOW_OPEN) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
          start[b][k] = l2c_breakdown::total[b][k];
        end
        if (l2c_breakdown::last_edge[b] == window_first_edge) begin
          start[b][l2c_breakdown::last_cause[b]]--;
        end
      end
    end
    if (window_state == WINDOW_CLOSED && state_before == WINDOW_OPEN) begin
      report();
    end
    state_before = window_state;
    if (bubbles_case != case_before) begin
      report_span();
      case_before = bubbles_case;
    end
  end

  // Causes of the bank cycles of one directed stream, rows aside
  task automatic report_span();
    longint count [l2c_breakdown::CAUSES];
    string  line;
    count = '{default: 0};
    foreach (l2c_breakdown::trace_cause_edge[bubbles_bank][i]) begin
      if (l2c_breakdown::trace_cause_edge[bubbles_bank][i] >= bubbles_first &&
          l2c_breakdown::trace_cause_edge[bubbles_bank][i] <= bubbles_last) begin
        count[l2c_breakdown::trace_cause[bubbles_bank][i]]++;
      end
    end
    line = $sformatf("BREAKDOWN %s, bank %0d:", bubbles_label, bubbles_bank);
    for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
      if (count[k] != 0) begin
        line = {line, $sformatf(" %s %0d,", names[k], count[k])};
      end
    end
    $display("%s", line.substr(0, line.len() - 2));
  endtask

  task automatic report();
    longint count [4][l2c_breakdown::CAUSES];
    longint running;
    string  line;
    $display("BREAKDOWN bank cycles of the window by cause (%0d bank cycles a bank)", BANK_CYCLES);
    line = $sformatf("BREAKDOWN %-24s", "cause");
    for (int b = 0; b < 4; b++) begin
      line = {line, $sformatf("  bank%0d", b)};
    end
    $display("%s", line);
    // The report may run one core edge after the close, so a bank edge that
    // follows the window is taken back out
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
        count[b][k] = l2c_breakdown::total[b][k] - start[b][k];
      end
      if (l2c_breakdown::last_edge[b] >= window_first_edge + 2 * BANK_CYCLES) begin
        count[b][l2c_breakdown::last_cause[b]]--;
      end
    end
    for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
      line = $sformatf("BREAKDOWN %-24s", names[k]);
      for (int b = 0; b < 4; b++) begin
        line = {line, $sformatf("  %5d", count[b][k])};
      end
      $display("%s", line);
    end
    line = $sformatf("BREAKDOWN %-24s", "stopped");
    for (int b = 0; b < 4; b++) begin
      running = 0;
      for (int k = 0; k < l2c_breakdown::CAUSES; k++) begin
        running += count[b][k];
      end
      line = {line, $sformatf("  %5d", BANK_CYCLES - running)};
      if (running > BANK_CYCLES) begin
        $error("bank %0d has %0d running cycles in a window of %0d", b, running, BANK_CYCLES);
      end
      if (count[b][l2c_breakdown::CAUSE_ROW] != window_rows_end[b] - window_rows_start[b]) begin
        $error("bank %0d: %0d rows by data_enable, %0d at the macro pins", b, count[b][l2c_breakdown::CAUSE_ROW],
               window_rows_end[b] - window_rows_start[b]);
      end
    end
    $display("%s", line);
  endtask

endmodule

bind issoire_l2c l2c_port_cause port_cause (.*);
bind l2c_xbar l2c_xbar_cause xbar_cause (.*);
bind l2c_bank l2c_bank_cause bank_cause (.*);
bind issoire_l2c_tb l2c_breakdown_report breakdown_report (.*);
