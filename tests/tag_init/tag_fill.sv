// ============================================================================
// tag_fill.sv : tag macros filled with stale dirty lines before reset
// ============================================================================

`timescale 1ns/1ps

module tag_fill;

  // Tags of the bench's code, data and far regions (address bits [31:15])
  localparam logic [16:0] STALE_TAG [4] = '{17'h00002, 17'h00008, 17'h00009, 17'h00100};

  // Valid, dirty and even parity over the other 19 bits
  function automatic logic [19:0] stale_field(int way);
    logic [18:0] body;
    body = {1'b1, 1'b1, STALE_TAG[way]};
    return {^body, body};
  endfunction

  task automatic write_word(int bank, int macro, int set, logic [63:0] word);
    case (2 * bank + macro)
`ifdef TAG_FILL_NETLIST
      0:       issoire_l2c_tb.dut.u_bank0.\u_tag0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      1:       issoire_l2c_tb.dut.u_bank0.\u_tag1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      2:       issoire_l2c_tb.dut.u_bank1.\u_tag0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      3:       issoire_l2c_tb.dut.u_bank1.\u_tag1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      4:       issoire_l2c_tb.dut.u_bank2.\u_tag0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      5:       issoire_l2c_tb.dut.u_bank2.\u_tag1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      6:       issoire_l2c_tb.dut.u_bank3.\u_tag0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      default: issoire_l2c_tb.dut.u_bank3.\u_tag1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
`else
      0:       issoire_l2c_tb.dut.u_bank0.u_tag0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      1:       issoire_l2c_tb.dut.u_bank0.u_tag1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      2:       issoire_l2c_tb.dut.u_bank1.u_tag0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      3:       issoire_l2c_tb.dut.u_bank1.u_tag1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      4:       issoire_l2c_tb.dut.u_bank2.u_tag0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      5:       issoire_l2c_tb.dut.u_bank2.u_tag1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      6:       issoire_l2c_tb.dut.u_bank3.u_tag0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
      default: issoire_l2c_tb.dut.u_bank3.u_tag1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[set] = word;
`endif
    endcase
  endtask

  // The bench holds every reset low for its first cycles, so this lands
  // before any bank has left reset. Random contents come from the seed of
  // +tag_seed, so that nothing else in the run is randomized.
  initial begin
    string  fill;
    int     seed;
    logic [63:0] word;
    if ($value$plusargs("tag_fill=%s", fill)) begin
      if (!$value$plusargs("tag_seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      #1;
      for (int bank = 0; bank < 4; bank++) begin
        for (int macro = 0; macro < 2; macro++) begin
          for (int set = 0; set < 64; set++) begin
            if (fill == "stale") begin
              word = {24'h0, stale_field(2 * macro + 1), stale_field(2 * macro)};
            end else begin
              word = {$urandom, $urandom};
            end
            write_word(bank, macro, set, word);
          end
        end
      end
      $display("tag fill: %s contents in every set of both tag macros of every bank", fill);
    end
  end

endmodule

bind issoire_l2c_tb tag_fill u_tag_fill ();
