// ============================================================================
// l2c_dma_history.sv : lines known not held by L1D
// ============================================================================

module l2c_dma_history #(
  parameter int unsigned ENTRIES_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [24:0] lookup_line,
  output logic        lookup_hit,

  input  logic        remove_valid,
  input  logic [24:0] remove_line,

  input  logic        record_valid,
  input  logic [24:0] record_line
);

  localparam int unsigned ENTRIES = 1 << ENTRIES_LOG2;

  logic                    valid_q [ENTRIES];
  logic [24:0]             line_q  [ENTRIES];
  logic [ENTRIES-1:0]      match_q;
  logic [ENTRIES_LOG2-1:0] victim_q;
  logic                    known;

  always_comb begin
    lookup_hit = 1'b0;
    known      = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid_q[e] && line_q[e] == lookup_line)
        lookup_hit = 1'b1;
      if (valid_q[e] && match_q[e])
        known = 1'b1;
    end
  end

  // The record's line is compared with the entries one cycle ahead, so that
  // the record enables start from flops. A record must therefore present its
  // line in the cycle before record_valid, and no record may be written in
  // that cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      match_q <= '0;
    else
      for (int e = 0; e < ENTRIES; e++)
        match_q[e] <= line_q[e] == record_line;

  // Records replace entries in turn. An L1D read of a line removes its record
  // in the cycle the read is accepted.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      victim_q <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        valid_q[e] <= 1'b0;
        line_q[e]  <= '0;
      end
    end else begin
      if (record_valid && !known)
        victim_q <= victim_q + 1'b1;

      for (int e = 0; e < ENTRIES; e++) begin
        if (remove_valid && valid_q[e] && line_q[e] == remove_line)
          valid_q[e] <= 1'b0;
        else if (record_valid && !known && victim_q == ENTRIES_LOG2'(e))
          valid_q[e] <= 1'b1;

        if (record_valid && !known && victim_q == ENTRIES_LOG2'(e))
          line_q[e] <= record_line;
      end
    end

endmodule
