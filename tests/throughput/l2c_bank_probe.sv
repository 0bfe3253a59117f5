// ============================================================================
// l2c_bank_probe.sv : bank row and queue probes for the testbench
// ============================================================================

`timescale 1ns/1ps

package l2c_bank_probe;

  // --------------------------------------------------------------------------
  // Set by the testbench
  // --------------------------------------------------------------------------
  longint core_edges = 0;

  // --------------------------------------------------------------------------
  // Data macro accesses
  // --------------------------------------------------------------------------
  longint rows        [4] = '{default: 0};
  longint row_edge    [4] = '{default: -1};
  longint half_access [4][2] = '{default: '{default: 0}};
  longint half_edge   [4][2] = '{default: '{default: -1}};

  // Row accesses of directed runs, in order
  bit     trace_on    = 1'b0;
  longint trace_edge  [4][$];
  bit     trace_write [4][$];

  // --------------------------------------------------------------------------
  // Bank clock edges and queue contents
  // --------------------------------------------------------------------------
  longint clock_edges [4] = '{default: 0};
  longint clock_edge  [4] = '{default: -1};
  longint taken       [4] = '{default: 0};
  longint answered    [4] = '{default: 0};
  bit     holds_work  [4] = '{default: 1'b0};
  int     queue_probes    = 0;

  // Bank number from the instance path, which reads u_bank2 on RTL and
  // u_u_bank2 on the flattened netlists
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
// A row access is a bank clock edge at which A_MEN is high. The two halves of
// a row share one count, so each bank edge counts once. The macros are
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
    if (bank >= 0 && l2c_bank_probe::clock_edge[bank] != l2c_bank_probe::core_edges) begin
      l2c_bank_probe::clock_edges[bank]++;
      l2c_bank_probe::clock_edge[bank] = l2c_bank_probe::core_edges;
    end
    if (bank >= 0 && A_MEN === 1'b1) begin
      l2c_bank_probe::half_access[bank][half]++;
      l2c_bank_probe::half_edge[bank][half] = l2c_bank_probe::core_edges;
      if (l2c_bank_probe::row_edge[bank] != l2c_bank_probe::core_edges) begin
        l2c_bank_probe::rows[bank]++;
        l2c_bank_probe::row_edge[bank] = l2c_bank_probe::core_edges;
        if (l2c_bank_probe::trace_on) begin
          l2c_bank_probe::trace_edge[bank].push_back(l2c_bank_probe::core_edges);
          l2c_bank_probe::trace_write[bank].push_back(A_WEN === 1'b1);
        end
      end
    end
  end

endmodule

// ============================================================================
// Partition port probe
// ============================================================================
// A request is held from the bank edge that takes it at the req_ ports to the
// edge that takes its last RSP_DATA row from the rsp_ ports. Notice and victim
// rows do not end a request, and an error row is its last RSP_DATA row. The
// mutant runs flatten the design, so this probe finds no l2c_bank there.
module l2c_queue_probe (
  input wire       bank_clk,
  input wire       bank_rst_n,
  input wire       req_valid,
  input wire       rsp_valid,
  input wire [1:0] rsp_kind,
  input wire       rsp_last
);

  int bank;

  initial begin
    bank = l2c_bank_probe::bank_of($sformatf("%m"));
    if (bank < 0) begin
      $error("queue probe at %m cannot tell its bank");
    end else begin
      l2c_bank_probe::queue_probes++;
    end
  end

  always @(posedge bank_clk or negedge bank_rst_n) begin
    if (bank >= 0) begin
      if (!bank_rst_n) begin
        l2c_bank_probe::taken[bank]      = 0;
        l2c_bank_probe::answered[bank]   = 0;
        l2c_bank_probe::holds_work[bank] = 1'b0;
      end else begin
        if (req_valid === 1'b1) begin
          l2c_bank_probe::taken[bank]++;
        end
        if (rsp_valid === 1'b1 && rsp_kind === 2'd0 && rsp_last === 1'b1) begin
          l2c_bank_probe::answered[bank]++;
        end
        l2c_bank_probe::holds_work[bank] = l2c_bank_probe::taken[bank] > l2c_bank_probe::answered[bank];
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist l2c_row_probe row_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN));
bind l2c_bank l2c_queue_probe queue_probe (.*);
