// ============================================================================
// l2c_cfg_regs.sv : configuration registers in the core domain
// ============================================================================

module l2c_cfg_regs
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  edge_rst_n,

  // --------------------------------------------------------------------------
  // Request and acknowledge levels from the cfg domain
  // --------------------------------------------------------------------------
  output logic                  core_up,
  input  logic                  req,
  input  logic                  req_write,
  input  logic [11:0]           req_addr,
  input  logic [7:0]            req_wdata,
  input  logic                  req_wstrb,
  output logic                  ack,
  output logic [31:0]           ack_rdata,
  output logic [1:0]            ack_resp,

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  output logic                  change_start,
  output logic [NUM_WAYS-1:0]   change_mode,
  output logic                  op_start,
  output logic [1:0]            op_code,
  output logic [NUM_WAYS-1:0]   op_mask,
  input  logic                  change_busy,
  input  logic                  op_busy,
  input  logic [NUM_WAYS-1:0]   way_sram,
  input  logic [NUM_WAYS-1:0]   way_changing,

  // --------------------------------------------------------------------------
  // Error log and clock state
  // --------------------------------------------------------------------------
  input  logic                  err_valid,
  input  logic [1:0]            err_bank,
  input  logic [5:0]            err_set,
  input  logic [1:0]            err_way,
  input  logic [NUM_BANKS-1:0]  bank_running,

  // --------------------------------------------------------------------------
  // Row access events from the partitions
  // --------------------------------------------------------------------------
  input  logic [NUM_BANKS-1:0]  bank_row_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h4C32_0100;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_WAY_MODE    = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CACHE_OP    = 12'h00C;
  localparam logic [11:0] ADDR_ERR_LOG     = 12'h010;
  localparam logic [11:0] ADDR_RATE_CTRL   = 12'h014;
  localparam logic [11:0] ADDR_RATE_WINDOW = 12'h018;
  localparam logic [11:0] ADDR_RATE_ROWS0  = 12'h020;
  localparam logic [11:0] ADDR_RATE_ROWS1  = 12'h024;
  localparam logic [11:0] ADDR_RATE_ROWS2  = 12'h028;
  localparam logic [11:0] ADDR_RATE_ROWS3  = 12'h02C;

  localparam int unsigned          RATE_BITS     = 13;
  localparam int unsigned          WINDOW_CYCLES = 4096;
  localparam logic [RATE_BITS-1:0] WINDOW_LAST   = RATE_BITS'(WINDOW_CYCLES - 1);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLV  = 2'b10;
  localparam logic [1:0] RESP_DEC  = 2'b11;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // The cfg_clk side reads core_up and the answer flops, so they take the
  // core reset on a core edge (edge_rst_n) rather than at once. The answer
  // rises two cycles after the request executes. A request that executes
  // while the core registers are clearing is thus wiped by edge_rst_n before
  // the cfg_clk side can see its answer.
  logic       execute;
  logic       busy;
  logic       low_byte;
  logic [1:0] answer_q;

  assign execute  = req & ~ack & (answer_q == 2'b00);
  assign busy     = change_busy | op_busy;
  assign low_byte = req_wstrb;

  always_ff @(posedge clk or negedge edge_rst_n)
    if (!edge_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;

  // --------------------------------------------------------------------------
  // Register state
  // --------------------------------------------------------------------------
  logic [NUM_WAYS-1:0] way_mode_q;
  logic                log_valid_q;
  logic [1:0]          log_bank_q;
  logic [5:0]          log_set_q;
  logic [1:0]          log_way_q;
  logic [15:0]         log_count_q;
  logic                log_clear;
  logic [31:0]         status;
  logic [31:0]         err_log;

  assign status  = {19'd0, bank_running, op_busy, way_changing, way_sram};
  assign err_log = {log_count_q, 5'd0, log_way_q, log_set_q, log_bank_q, log_valid_q};

  assign change_start = execute & req_write & (req_addr == ADDR_WAY_MODE) & ~busy & low_byte;
  assign change_mode  = req_wdata[NUM_WAYS-1:0];
  assign op_start     = execute & req_write & (req_addr == ADDR_CACHE_OP) & ~busy & low_byte;
  assign op_code      = req_wdata[1:0];
  assign op_mask      = req_wdata[7:4];
  assign log_clear    = execute & req_write & (req_addr == ADDR_ERR_LOG) & low_byte & req_wdata[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      way_mode_q <= '0;
    else if (change_start)
      way_mode_q <= change_mode;

  // ERR_LOG keeps the first error until cleared and counts every one. An
  // error in the cycle of the clear starts the new log.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      log_valid_q <= 1'b0;
      log_bank_q  <= '0;
      log_set_q   <= '0;
      log_way_q   <= '0;
      log_count_q <= '0;
    end else if (log_clear) begin
      log_valid_q <= err_valid;
      log_bank_q  <= err_valid ? err_bank : 2'd0;
      log_set_q   <= err_valid ? err_set : 6'd0;
      log_way_q   <= err_valid ? err_way : 2'd0;
      log_count_q <= 16'(err_valid);
    end else if (err_valid) begin
      if (!log_valid_q) begin
        log_valid_q <= 1'b1;
        log_bank_q  <= err_bank;
        log_set_q   <= err_set;
        log_way_q   <= err_way;
      end
      if (log_count_q != 16'hFFFF)
        log_count_q <= log_count_q + 16'd1;
    end

  // --------------------------------------------------------------------------
  // Bank access counters
  // --------------------------------------------------------------------------
  // Twin of the bank clock divider, toggled from the same reset as the
  // divider and its twins in the clock and reset unit, so it is 1 before each
  // core edge where bank_clk_div falls. Keep stops synthesis from merging it.
  (* keep *) logic fall_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fall_q <= 1'b0;
    else
      fall_q <= ~fall_q;

  // Toggles sampled where bank_clk_div falls, as every bank output is. A row
  // access in bank cycle k inverts its toggle at bank edge k + 2, so it shows
  // as a change between the samples taken in cycles k + 1 and k + 2.
  logic [NUM_BANKS-1:0] toggle_q;
  logic [NUM_BANKS-1:0] toggle_last_q;
  logic [NUM_BANKS-1:0] row_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_q      <= '0;
      toggle_last_q <= '0;
    end else if (fall_q) begin
      toggle_q      <= bank_row_toggle;
      toggle_last_q <= toggle_q;
    end

  assign row_seen = toggle_q ^ toggle_last_q;

  // Window state moves on the edges where bank_clk_div rises. The edge after
  // a start opens the window, and window_open_q is 1 after every edge that
  // starts one of its 4,096 bank cycles. The row of cycle k is counted on
  // edge k + 3, where window_lag2_q shows whether cycle k was in the window,
  // so the toggle's lag is taken alike at the opening and the closing edge.
  // The counts are complete on the edge where window_lag2_q falls.
  logic                                rise;
  logic                                rate_start;
  logic                                rate_busy;
  logic                                start_pending_q;
  logic                                window_open_q;
  logic                                window_lag1_q;
  logic                                window_lag2_q;
  logic                                counts_held_q;
  logic [RATE_BITS-1:0]                window_count_q;
  logic [NUM_BANKS-1:0][RATE_BITS-1:0] row_count_q;

  assign rise       = ~fall_q;
  assign rate_busy  = start_pending_q | window_open_q | window_lag1_q | window_lag2_q;
  assign rate_start = execute & req_write & (req_addr == ADDR_RATE_CTRL) & low_byte & req_wdata[0] & ~rate_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      window_open_q   <= 1'b0;
      window_lag1_q   <= 1'b0;
      window_lag2_q   <= 1'b0;
      counts_held_q   <= 1'b0;
      window_count_q  <= '0;
    end else if (rate_start) begin
      start_pending_q <= 1'b1;
      counts_held_q   <= 1'b0;
      window_count_q  <= '0;
    end else if (rise) begin
      start_pending_q <= 1'b0;
      window_lag1_q   <= window_open_q;
      window_lag2_q   <= window_lag1_q;
      if (start_pending_q)
        window_open_q <= 1'b1;
      else if (window_open_q && window_count_q == WINDOW_LAST)
        window_open_q <= 1'b0;
      if (window_open_q)
        window_count_q <= window_count_q + 1'b1;
      if (window_lag2_q && !window_lag1_q)
        counts_held_q <= 1'b1;
    end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_rows
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        row_count_q[b] <= '0;
      else if (rate_start)
        row_count_q[b] <= '0;
      else if (rise && window_lag2_q && row_seen[b])
        row_count_q[b] <= row_count_q[b] + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  logic [31:0] read_data;
  logic [1:0]  response;

  always_comb begin
    read_data = '0;
    response  = RESP_OKAY;
    case (req_addr)
      ADDR_ID:
        read_data = ID_VALUE;
      ADDR_WAY_MODE: begin
        read_data = {28'd0, way_mode_q};
        if (req_write && busy)
          response = RESP_SLV;
      end
      ADDR_STATUS:
        read_data = status;
      ADDR_CACHE_OP:
        if (req_write && busy)
          response = RESP_SLV;
      ADDR_ERR_LOG:
        read_data = err_log;
      ADDR_RATE_CTRL: begin
        read_data = {30'd0, counts_held_q, rate_busy};
        if (req_write && low_byte && req_wdata[0] && rate_busy)
          response = RESP_SLV;
      end
      ADDR_RATE_WINDOW:
        read_data = 32'(window_count_q);
      ADDR_RATE_ROWS0:
        read_data = 32'(row_count_q[0]);
      ADDR_RATE_ROWS1:
        read_data = 32'(row_count_q[1]);
      ADDR_RATE_ROWS2:
        read_data = 32'(row_count_q[2]);
      ADDR_RATE_ROWS3:
        read_data = 32'(row_count_q[3]);
      default:
        response = RESP_DEC;
    endcase
    if (req_write)
      read_data = '0;
  end

  always_ff @(posedge clk or negedge edge_rst_n)
    if (!edge_rst_n) begin
      answer_q  <= 2'b00;
      ack       <= 1'b0;
      ack_rdata <= '0;
      ack_resp  <= RESP_OKAY;
    end else if (!req) begin
      answer_q <= 2'b00;
      ack      <= 1'b0;
    end else begin
      answer_q <= {answer_q[0], execute};
      if (execute) begin
        ack_rdata <= read_data;
        ack_resp  <= response;
      end
      if (answer_q[1])
        ack <= 1'b1;
    end

endmodule
