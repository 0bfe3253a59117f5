// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int  PATTERN   = 256;
  localparam int  MAX_CYCLES = 65536;
  localparam real SCAN_HALF = 20.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  // Functional clocks stay low and every reset stays released, so the clock
  // multiplexers pass scan_clk and the synchronizer bypasses pass a 1.
`ifdef SCAN_TOP
  issoire_l2c dut (
    .core_clk   (1'b0),
    .cfg_clk    (1'b0),
    .dma_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .dma_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  l2c_bank dut (
    .bank_clk   (scan_clk),
    .bank_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets a walking one in zeros, then alternating bits, then a
  // pseudo-random tail seeded by its number, so only one delay can match.
  // The record of each output has a fixed size, because Verilator 5.046
  // dropped writes to an unpacked array of dynamic arrays with 12 chains.
  bit sent [CHAINS][PATTERN];
  bit seen [CHAINS][MAX_CYCLES];

  function automatic bit pattern_bit(int chain, int t, ref logic [15:0] lfsr);
    if (t < 32) begin
      return t == 8 + chain;
    end
    if (t < 96) begin
      return t[0];
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  initial begin
    int          cycles;
    int          max_length;
    logic [15:0] lfsr;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("SCAN ERROR no +max_length given");
      $finish;
    end
    cycles = PATTERN + max_length + 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR +max_length=%0d is above the bench's %0d cycles", max_length, MAX_CYCLES - PATTERN - 1);
      $finish;
    end

    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ 16'(c * 16'h1F3);
      for (int t = 0; t < PATTERN; t++) begin
        sent[c][t] = pattern_bit(c, t, lfsr);
      end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Inputs change and outputs are sampled in the middle of the low phase.
    #(SCAN_HALF / 2);
    for (int t = 0; t < cycles; t++) begin
      logic [CHAINS-1:0] sample;
      logic [CHAINS-1:0] drive;
      sample = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = sample[c];
        drive[c] = (t < PATTERN) ? sent[c][t] : 1'b0;
      end
      scan_in = drive;
      #(SCAN_HALF / 2) scan_clk = 1'b1;
      #(SCAN_HALF)     scan_clk = 1'b0;
      #(SCAN_HALF / 2);
    end

    // ------------------------------------------------------------------------
    // Delay and bit check of each chain
    // ------------------------------------------------------------------------
    for (int c = 0; c < CHAINS; c++) begin
      int hits;
      int length;
      int best;
      int best_errors;
      int first_error;
      hits = 0;
      length = -1;
      best = -1;
      best_errors = PATTERN + 1;
      first_error = -1;
      for (int d = 0; d <= max_length; d++) begin
        int errors;
        int first;
        errors = 0;
        first = -1;
        for (int t = 0; t < PATTERN; t++) begin
          if (seen[c][t + d] != sent[c][t]) begin
            errors++;
            if (first < 0) begin
              first = t;
            end
          end
        end
        if (errors == 0) begin
          hits++;
          length = d;
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best = d;
          first_error = first;
        end
      end
      if (hits == 1) begin
        $display("SCAN CHAIN %0d LENGTH %0d BITS %0d", c, length, PATTERN);
      end else if (hits > 1) begin
        $display("SCAN CHAIN %0d AMBIGUOUS %0d delays match", c, hits);
      end else begin
        $display("SCAN CHAIN %0d LOST best delay %0d with %0d of %0d bits wrong, first at bit %0d",
                 c, best, best_errors, PATTERN, first_error);
      end
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
