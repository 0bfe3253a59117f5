// ============================================================================
// restart_monitor.sv : stopped-bank wake to first tag macro read
// ============================================================================

`timescale 1ns / 1ps

module restart_monitor #(
  parameter bit STOP_FROM_CLOCK = 1'b0
) (
  input logic       core_clk,
  input logic       bank_clk_div,
  input logic [3:0] bank_running,
  input logic [3:0] bank_clk,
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
  bit      stopped [4];

  initial begin
    for (int b = 0; b < 4; b++) begin
      armed[b]        = 1'b0;
      stopped[b]      = 1'b0;
      quiet_cycles[b] = 0;
    end
    core_cycle = 0;
    bank_period = 0;
  end

  // --------------------------------------------------------------------------
  // Wake of a stopped bank
  // --------------------------------------------------------------------------
  // Sampled in the middle of the core cycle, once the registers loaded on the
  // core edge have settled. bank_clk_div high then means that edge raised it.
  // The bank counts as stopped when its gate enable was low at the previous
  // sample, because in a netlist the wake is taken from the request at the
  // partition pins, which the same edge raises as the enable. A netlist keeps
  // no enable net, so there a bank counts as stopped once its clock pin has
  // not risen for three core cycles.
  int quiet_cycles [4];

  for (genvar b = 0; b < 4; b++) begin : g_clock
    always @(posedge bank_clk[b])
      quiet_cycles[b] = 0;
  end

  always @(posedge core_clk) begin
    if (core_edge > 0) begin
      bank_period = 2 * ($realtime - core_edge);
    end
    core_edge = $realtime;
    core_cycle++;
  end

  always @(negedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!armed[b] && bank_wake[b] && stopped[b]) begin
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
      if (quiet_cycles[b] < 99) begin
        quiet_cycles[b]++;
      end
      stopped[b] = STOP_FROM_CLOCK ? quiet_cycles[b] > 3 : !bank_running[b];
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
