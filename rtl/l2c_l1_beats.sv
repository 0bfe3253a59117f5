// ============================================================================
// l2c_l1_beats.sv : response rows split into L1 beats
// ============================================================================

module l2c_l1_beats
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                row_valid,
  output logic                row_ready,
  input  logic [2:0]          row_entry,
  input  logic                row_last,
  input  logic                row_err,
  input  logic [127:0]        row_data,

  input  logic [7:0][3:0]     entry_id,
  output logic [7:0]          entry_done,

  input  logic                err_valid,
  output logic                err_taken,
  input  logic [3:0]          err_id,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [63:0]         rsp_data,
  output logic [3:0]          rsp_id,
  output logic                rsp_last,
  output logic                rsp_err
);

  logic        out_free;
  logic        row_take;
  logic [2:0]  out_entry_q;
  logic        out_entry_valid_q;
  logic        half_valid_q;
  logic        half_last_q;
  logic [63:0] half_data_q;
  logic        in_line_q;

  assign out_free  = ~rsp_valid | rsp_ready;
  assign err_taken = err_valid & out_free & ~half_valid_q & ~in_line_q;
  assign row_ready = out_free & ~half_valid_q & ~err_taken;
  assign row_take  = row_valid & row_ready;

  // --------------------------------------------------------------------------
  // Beat register at the port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rsp_valid         <= 1'b0;
      rsp_data          <= '0;
      rsp_id            <= '0;
      rsp_last          <= 1'b0;
      rsp_err           <= 1'b0;
      out_entry_q       <= '0;
      out_entry_valid_q <= 1'b0;
    end else if (row_take) begin
      rsp_valid         <= 1'b1;
      rsp_data          <= row_err ? 64'd0 : row_data[63:0];
      rsp_id            <= entry_id[row_entry];
      rsp_last          <= row_err;
      rsp_err           <= row_err;
      out_entry_q       <= row_entry;
      out_entry_valid_q <= 1'b1;
    end else if (half_valid_q && out_free) begin
      rsp_valid         <= 1'b1;
      rsp_data          <= half_data_q;
      rsp_last          <= half_last_q;
    end else if (err_taken) begin
      rsp_valid         <= 1'b1;
      rsp_data          <= '0;
      rsp_id            <= err_id;
      rsp_last          <= 1'b1;
      rsp_err           <= 1'b1;
      out_entry_valid_q <= 1'b0;
    end else if (out_free) begin
      rsp_valid         <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Upper beat of the row
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      half_last_q  <= 1'b0;
      half_data_q  <= '0;
      in_line_q    <= 1'b0;
    end else if (row_take) begin
      half_valid_q <= ~row_err;
      half_last_q  <= row_last;
      half_data_q  <= row_data[127:64];
      in_line_q    <= ~row_last;
    end else if (out_free) begin
      half_valid_q <= 1'b0;
    end

  // The entry stays busy until its last beat has left the port
  always_comb begin
    entry_done = '0;
    if (rsp_valid && rsp_ready && rsp_last && out_entry_valid_q)
      entry_done[out_entry_q] = 1'b1;
  end

endmodule
