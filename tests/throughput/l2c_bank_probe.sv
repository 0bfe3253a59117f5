// ============================================================================
// l2c_bank_probe.sv : row accesses and windows probed inside the design
// ============================================================================

`timescale 1ns/1ps

package l2c_bank_probe;

  localparam int WINDOW_BANK_CYCLES = 4096;

  // --------------------------------------------------------------------------
  // Core edges and bank_clk_div
  // --------------------------------------------------------------------------
  longint core_edges     = 0;
  longint divider_edge   = -1;
  longint divider_before = -1;

  // Latest rising edges, newest first, for reads taken a few edges back
  localparam int RISES_KEPT = 4;
  longint divider_rises [$];

  // --------------------------------------------------------------------------
  // Data macro accesses
  // --------------------------------------------------------------------------
  longint rows        [4]    = '{default: 0};
  longint row_edge    [4]    = '{default: -1};
  longint half_edge   [4][2] = '{default: '{default: -1}};
  longint clock_edges [4]    = '{default: 0};
  longint clock_edge  [4]    = '{default: -1};
  longint clock_before [4]   = '{default: -1};
  longint clock_rises  [4][$];

  // Row accesses of the directed streams, in order
  bit     trace_on    = 1'b0;
  longint trace_edge  [4][$];
  bit     trace_write [4][$];

  // --------------------------------------------------------------------------
  // Window of the bank access counters, as the interface description sets it
  // --------------------------------------------------------------------------
  // Row accesses in bank cycles s to s + 4,095 act on the macros at bank
  // edges s + 1 to s + 4,096, core edges first to last
  longint window_first   = -1;
  longint window_last    = -1;
  int     windows        = 0;
  longint window_pins    [4]    = '{default: 0};
  longint window_halves  [4][2] = '{default: '{default: 0}};
  longint window_lookups [4]    = '{default: 0};
  longint window_clocks  [4]    = '{default: 0};

  function automatic bit in_window(longint edge_number);
    return window_first >= 0 && edge_number >= window_first && edge_number <= window_last;
  endfunction

  // --------------------------------------------------------------------------
  // Events of the latest core edges
  // --------------------------------------------------------------------------
  // The window is known only on the edge that raises cfg_bvalid, which can be
  // its first edge, so each event is kept a few core edges and counted again
  // when a window is set.
  localparam int EVENT_ROW        = 0;
  localparam int EVENT_HALF_LOW   = 1;
  localparam int EVENT_HALF_HIGH  = 2;
  localparam int EVENT_LOOKUP     = 3;
  localparam int EVENT_CLOCK      = 4;
  localparam int EDGES_KEPT       = 4;

  typedef struct {
    int     bank;
    int     kind;
    longint edge_number;
  } event_t;

  event_t recent [$];

  function automatic void tally(event_t happened);
    int b;
    b = happened.bank;
    if (!in_window(happened.edge_number)) begin
      return;
    end
    case (happened.kind)
      EVENT_ROW:       window_pins[b]++;
      EVENT_HALF_LOW:  window_halves[b][0]++;
      EVENT_HALF_HIGH: window_halves[b][1]++;
      EVENT_LOOKUP:    window_lookups[b]++;
      EVENT_CLOCK: begin
        window_clocks[b]++;
        if ((happened.edge_number - window_first) % 2 != 0) begin
          $error("bank %0d clock rose on core edge %0d, off the bank_clk_div phase of the window", b,
                 happened.edge_number);
        end
      end
      default: $error("unknown probe event %0d", happened.kind);
    endcase
  endfunction

  function automatic void note(int bank, int kind, longint edge_number);
    event_t happened;
    happened = '{bank: bank, kind: kind, edge_number: edge_number};
    tally(happened);
    recent.push_back(happened);
    while (recent.size() > 0 && recent[0].edge_number < core_edges - EDGES_KEPT) begin
      void'(recent.pop_front());
    end
  endfunction

  // Set on the edge that raises cfg_bvalid, after the probes of that edge
  function automatic void open_window(longint first, longint last);
    window_first   = first;
    window_last    = last;
    window_pins    = '{default: 0};
    window_halves  = '{default: '{default: 0}};
    window_lookups = '{default: 0};
    window_clocks  = '{default: 0};
    windows++;
    foreach (recent[i]) begin
      tally(recent[i]);
    end
  endfunction

  // Bank number from the instance path, which reads u_bank2 on RTL
  function automatic int bank_of(string path);
    int found;
    found = -1;
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "bank" && path[i + 4] inside {"0", "1", "2", "3"}) begin
        found = path[i + 4] - "0";
      end
    end
    return found;
  endfunction

endpackage

// ============================================================================
// Data macro probe
// ============================================================================
// A macro access is a bank clock edge at which A_MEN is high. The two halves
// of a row share one count, so each bank edge counts once. The macros are
// clocked by the partition's bank_clk, so their A_CLK edges are also the
// bank's clock edges.
module l2c_row_probe (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN
);

  int bank;
  int half;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = l2c_bank_probe::bank_of(path);
    half = 0;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "data_high") begin
        half = 1;
      end
    end
    if (bank < 0) begin
      $error("row probe at %s cannot tell its bank", path);
    end
  end

  always @(posedge A_CLK) begin
    longint now;
    now = l2c_bank_probe::core_edges;
    if (bank >= 0 && l2c_bank_probe::clock_edge[bank] != now) begin
      l2c_bank_probe::clock_edges[bank]++;
      l2c_bank_probe::clock_before[bank] = l2c_bank_probe::clock_edge[bank];
      l2c_bank_probe::clock_edge[bank]   = now;
      l2c_bank_probe::clock_rises[bank].push_front(now);
      if (l2c_bank_probe::clock_rises[bank].size() > l2c_bank_probe::RISES_KEPT) begin
        void'(l2c_bank_probe::clock_rises[bank].pop_back());
      end
      l2c_bank_probe::note(bank, l2c_bank_probe::EVENT_CLOCK, now);
    end
    if (bank >= 0 && A_MEN === 1'b1) begin
      if (l2c_bank_probe::half_edge[bank][half] != now) begin
        l2c_bank_probe::note(bank, half ? l2c_bank_probe::EVENT_HALF_HIGH : l2c_bank_probe::EVENT_HALF_LOW, now);
      end
      l2c_bank_probe::half_edge[bank][half] = now;
      if (l2c_bank_probe::row_edge[bank] != now) begin
        l2c_bank_probe::rows[bank]++;
        l2c_bank_probe::row_edge[bank] = now;
        l2c_bank_probe::note(bank, l2c_bank_probe::EVENT_ROW, now);
        if (l2c_bank_probe::trace_on) begin
          l2c_bank_probe::trace_edge[bank].push_back(now);
          l2c_bank_probe::trace_write[bank].push_back(A_WEN === 1'b1);
        end
      end
    end
  end

endmodule

// ============================================================================
// Lookup probe
// ============================================================================
// A lookup reads or writes the data macros in the D stage before the bank
// knows whether it hits. Only a full hit moves a row then: a miss, an error,
// a set/way operation and the read of a partial write move none. The verdict
// is known one bank cycle after the access, so a lookup that moved no row is
// taken back out of the access's own edge.
module l2c_lookup_probe (
  input wire bank_clk,
  input wire bank_rst_n,
  input wire look_go,
  input wire fill_write,
  input wire merge_write,
  input wire line_issue,
  input wire victim_issue,
  input wire commit_hit,
  input wire decide_partial_q
);

  int     bank;
  bit     looked      = 1'b0;
  longint looked_edge = -1;

  initial begin
    bank = l2c_bank_probe::bank_of($sformatf("%m"));
    if (bank < 0) begin
      $error("lookup probe at %m cannot tell its bank");
    end
  end

  always @(posedge bank_clk) begin
    if (bank >= 0) begin
      if (looked && !(commit_hit === 1'b1 && decide_partial_q === 1'b0)) begin
        l2c_bank_probe::note(bank, l2c_bank_probe::EVENT_LOOKUP, looked_edge);
      end
      looked      = look_go === 1'b1 && !(fill_write || merge_write || line_issue || victim_issue);
      looked_edge = l2c_bank_probe::core_edges;
    end
  end

endmodule

// ============================================================================
// Divider probe
// ============================================================================
module l2c_divider_probe (
  input wire bank_clk_div
);

  always @(posedge bank_clk_div) begin
    l2c_bank_probe::divider_before = l2c_bank_probe::divider_edge;
    l2c_bank_probe::divider_edge   = l2c_bank_probe::core_edges;
    l2c_bank_probe::divider_rises.push_front(l2c_bank_probe::core_edges);
    if (l2c_bank_probe::divider_rises.size() > l2c_bank_probe::RISES_KEPT) begin
      void'(l2c_bank_probe::divider_rises.pop_back());
    end
  end

endmodule

// ============================================================================
// Window probe
// ============================================================================
// A start is taken three core cycles before the cfg_clk edge that raises
// cfg_bvalid, and the window opens on the next bank_clk_div rising edge. That
// is two core edges or one before the edge that raises cfg_bvalid, so the
// window's first macro edge is that edge or the next one.
module l2c_window_probe (
  input wire        core_clk,
  input wire        core_rst_n,
  input wire [11:0] cfg_awaddr,
  input wire        cfg_awvalid,
  input wire        cfg_awready,
  input wire [31:0] cfg_wdata,
  input wire [3:0]  cfg_wstrb,
  input wire        cfg_wvalid,
  input wire        cfg_wready,
  input wire        cfg_bvalid,
  input wire [1:0]  cfg_bresp,
  input wire [11:0] cfg_araddr,
  input wire        cfg_arvalid,
  input wire        cfg_arready,
  input wire        cfg_rvalid,
  input wire [31:0] cfg_rdata
);

  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_RATE_CTRL = 12'h014;

  bit     status_read   = 1'b0;
  bit     rvalid_before = 1'b0;
  int     status_checks = 0;

  bit     aw_start      = 1'b0;
  bit     w_start       = 1'b0;
  bit     bvalid_before = 1'b0;
  longint answer_edge   = -1;
  longint report_edge   = -1;

  // The probes read the edge count when a clock rises on this edge, which is
  // after the divider flop has moved, so they see this increment
  always @(posedge core_clk) begin : core_edge_count
    l2c_bank_probe::core_edges++;
  end

  always @(negedge core_clk) begin : window_open
    longint now;
    now = l2c_bank_probe::core_edges;
    if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
      aw_start = cfg_awaddr == REG_RATE_CTRL;
    end
    if (cfg_wvalid === 1'b1 && cfg_wready === 1'b1) begin
      w_start = cfg_wdata[0] === 1'b1 && cfg_wstrb[0] === 1'b1;
    end
    if (cfg_bvalid === 1'b1 && !bvalid_before) begin
      if (aw_start && w_start && cfg_bresp == 2'b00) begin
        answer_edge = now;
      end
      aw_start = 1'b0;
      w_start  = 1'b0;
    end
    bvalid_before = cfg_bvalid === 1'b1;

    // STATUS[12:9] against the bank clocks, for every STATUS read
    if (cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
      status_read = cfg_araddr == REG_STATUS;
    end
    if (cfg_rvalid === 1'b1 && !rvalid_before && status_read) begin
      check_status(now - 3);
      status_read = 1'b0;
    end
    rvalid_before = cfg_rvalid === 1'b1;
    if (answer_edge >= 0) begin
      longint opening;
      opening = l2c_bank_probe::divider_edge <= answer_edge - 1 ? l2c_bank_probe::divider_edge
                                                                : l2c_bank_probe::divider_before;
      if (opening != answer_edge - 2 && opening != answer_edge - 1) begin
        $error("bank_clk_div rose neither two edges nor one edge before the edge that answered the start (%0d)",
               answer_edge);
      end
      l2c_bank_probe::open_window(opening + 2, opening + 2 * l2c_bank_probe::WINDOW_BANK_CYCLES);
      report_edge = l2c_bank_probe::window_last + 4;
      answer_edge = -1;
    end
    if (!core_rst_n) begin
      report_edge = -1;
      l2c_bank_probe::window_first = -1;
    end
    if (now == report_edge) begin
      report();
      report_edge = -1;
    end
  end

  // The read is taken on core edge taken, and is checked against the latest
  // kept bank_clk_div rising edge at or before it
  function automatic void check_status(longint taken);
    longint divider;
    bit     rose;
    divider = -1;
    foreach (l2c_bank_probe::divider_rises[k]) begin
      if (divider < 0 && l2c_bank_probe::divider_rises[k] <= taken) begin
        divider = l2c_bank_probe::divider_rises[k];
      end
    end
    if (divider < 0 || divider < taken - 1) begin
      $error("STATUS read on core edge %0d: no bank_clk_div rising edge on it or the edge before", taken);
      return;
    end
    for (int b = 0; b < 4; b++) begin
      rose = 1'b0;
      foreach (l2c_bank_probe::clock_rises[b][k]) begin
        rose |= l2c_bank_probe::clock_rises[b][k] == divider;
      end
      if (cfg_rdata[9 + b] !== rose) begin
        $error("STATUS read on core edge %0d shows bank %0d clock %s, and the clock %s on the bank_clk_div edge %0d",
               taken, b, cfg_rdata[9 + b] ? "running" : "stopped", rose ? "rose" : "did not rise", divider);
      end
    end
    status_checks++;
  endfunction

  final begin
    $display("PROBE STATUS: %0d reads of STATUS[12:9] matched the bank clocks", status_checks);
  end

  task automatic report();
    longint rows [4];
    for (int b = 0; b < 4; b++) begin
      rows[b] = l2c_bank_probe::window_pins[b] - l2c_bank_probe::window_lookups[b];
      if (l2c_bank_probe::window_halves[b][0] != l2c_bank_probe::window_pins[b] ||
          l2c_bank_probe::window_halves[b][1] != l2c_bank_probe::window_pins[b]) begin
        $error("bank %0d enabled its data macro halves %0d and %0d times in %0d bank edges", b,
               l2c_bank_probe::window_halves[b][0], l2c_bank_probe::window_halves[b][1],
               l2c_bank_probe::window_pins[b]);
      end
    end
    $display("PROBE window %0d from core edge %0d: macro accesses %0d %0d %0d %0d, lookups that moved no row %0d %0d %0d %0d, bank edges %0d %0d %0d %0d",
             l2c_bank_probe::windows, l2c_bank_probe::window_first - 2, l2c_bank_probe::window_pins[0],
             l2c_bank_probe::window_pins[1], l2c_bank_probe::window_pins[2], l2c_bank_probe::window_pins[3],
             l2c_bank_probe::window_lookups[0], l2c_bank_probe::window_lookups[1], l2c_bank_probe::window_lookups[2],
             l2c_bank_probe::window_lookups[3], l2c_bank_probe::window_clocks[0], l2c_bank_probe::window_clocks[1],
             l2c_bank_probe::window_clocks[2], l2c_bank_probe::window_clocks[3]);
    $display("PROBE_ROWS %0d %0d %0d %0d", rows[0], rows[1], rows[2], rows[3]);
  endtask

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist l2c_row_probe row_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN));
bind l2c_bank l2c_lookup_probe lookup_probe (.*);
bind l2c_cru l2c_divider_probe divider_probe (.bank_clk_div(bank_clk_div));
bind issoire_l2c l2c_window_probe window_probe (.*);
