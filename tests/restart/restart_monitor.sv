// ============================================================================
// restart_monitor.sv : stopped-bank wake to first tag macro read
// ============================================================================

`timescale 1ns / 1ps

module restart_monitor (
  input logic       core_clk,
  input logic       bank_clk_div,
  input logic [3:0] bank_running,
  input logic [3:0] bank_wake,
  input logic [3:0] bank_req_valid,
  input logic [3:0] bank_req_sram,
  input logic [7:0] tag_clk,
  input logic [7:0] tag_men,
  input logic [7:0] tag_ren,
  input logic [7:0] tag_wen
);

  // A wake with no tag read within this many bank cycles is reported as lost
  localparam int LOST_AFTER = 16;

  realtime core_edge;
  realtime bank_period;
  bit      armed [4];
  realtime wake_time [4];
  realtime request_time [4];
  bit      wake_rise [4];
  int      wake_core_cycle [4];
  int      core_cycle;

  initial begin
    for (int b = 0; b < 4; b++) begin
      armed[b] = 1'b0;
    end
    core_cycle = 0;
    bank_period = 0;
  end

  // --------------------------------------------------------------------------
  // Wake of a stopped bank
  // --------------------------------------------------------------------------
  // Sampled in the middle of the core cycle, once the registers loaded on the
  // core edge have settled. bank_clk_div high then means that edge raised it.

  always @(posedge core_clk) begin
    if (core_edge > 0) begin
      bank_period = 2 * ($realtime - core_edge);
    end
    core_edge = $realtime;
    core_cycle++;
  end

  always @(negedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!armed[b] && bank_wake[b] && !bank_running[b]) begin
        armed[b]           = 1'b1;
        wake_time[b]       = core_edge;
        wake_rise[b]       = bank_clk_div;
        wake_core_cycle[b] = core_cycle;
        request_time[b]    = -1;
      end
      if (armed[b] && request_time[b] < 0 && bank_req_valid[b]) begin
        request_time[b] = core_edge;

        // An SRAM window access reads no tag, so it says nothing here
        if (bank_req_sram[b]) begin
          $display("RESTART bank %0d phase %s wake_ns %0.3f request_ns %0.3f sram", b,
                   wake_rise[b] ? "rise" : "fall", wake_time[b], request_time[b]);
          armed[b] = 1'b0;
        end
      end
      if (armed[b] && core_cycle - wake_core_cycle[b] > 2 * LOST_AFTER) begin
        $display("RESTART bank %0d phase %s wake_ns %0.3f request_ns %0.3f %s", b,
                 wake_rise[b] ? "rise" : "fall", wake_time[b], request_time[b],
                 request_time[b] < 0 ? "no_request" : "no_tag_read");
        armed[b] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // First tag macro read
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < 8; m++) begin : g_tag
    always @(posedge tag_clk[m]) begin
      if (armed[m / 2] && tag_men[m] && tag_ren[m] && !tag_wen[m]) begin
        $display("RESTART bank %0d phase %s wake_ns %0.3f request_ns %0.3f tag_ns %0.3f macro %0d bank_period_ns %0.3f",
                 m / 2, wake_rise[m / 2] ? "rise" : "fall", wake_time[m / 2], request_time[m / 2],
                 $realtime, m % 2, bank_period);
        armed[m / 2] = 1'b0;
      end
    end
  end

endmodule

bind issoire_l2c restart_monitor u_restart_monitor (
  .core_clk       (core_clk_int),
  .bank_clk_div   (u_cru.bank_clk_div),
  .bank_running   (bank_running),
  .bank_wake      (bank_wake),
  .bank_req_valid (bank_req_valid),
  .bank_req_sram  (bank_req_sram),
  .tag_clk        ({u_bank3.u_tag1.u_macro.A_CLK, u_bank3.u_tag0.u_macro.A_CLK,
                    u_bank2.u_tag1.u_macro.A_CLK, u_bank2.u_tag0.u_macro.A_CLK,
                    u_bank1.u_tag1.u_macro.A_CLK, u_bank1.u_tag0.u_macro.A_CLK,
                    u_bank0.u_tag1.u_macro.A_CLK, u_bank0.u_tag0.u_macro.A_CLK}),
  .tag_men        ({u_bank3.u_tag1.u_macro.A_MEN, u_bank3.u_tag0.u_macro.A_MEN,
                    u_bank2.u_tag1.u_macro.A_MEN, u_bank2.u_tag0.u_macro.A_MEN,
                    u_bank1.u_tag1.u_macro.A_MEN, u_bank1.u_tag0.u_macro.A_MEN,
                    u_bank0.u_tag1.u_macro.A_MEN, u_bank0.u_tag0.u_macro.A_MEN}),
  .tag_ren        ({u_bank3.u_tag1.u_macro.A_REN, u_bank3.u_tag0.u_macro.A_REN,
                    u_bank2.u_tag1.u_macro.A_REN, u_bank2.u_tag0.u_macro.A_REN,
                    u_bank1.u_tag1.u_macro.A_REN, u_bank1.u_tag0.u_macro.A_REN,
                    u_bank0.u_tag1.u_macro.A_REN, u_bank0.u_tag0.u_macro.A_REN}),
  .tag_wen        ({u_bank3.u_tag1.u_macro.A_WEN, u_bank3.u_tag0.u_macro.A_WEN,
                    u_bank2.u_tag1.u_macro.A_WEN, u_bank2.u_tag0.u_macro.A_WEN,
                    u_bank1.u_tag1.u_macro.A_WEN, u_bank1.u_tag0.u_macro.A_WEN,
                    u_bank0.u_tag1.u_macro.A_WEN, u_bank0.u_tag0.u_macro.A_WEN})
);
