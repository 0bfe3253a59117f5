// ============================================================================
// tag_upset.sv : one tag bit flipped in a tag macro's model
// ============================================================================

`timescale 1ns/1ps

module tag_upset;

  localparam int FLIPPED_BIT = 3;

  `define TAG_MEMORY(b, m) issoire_l2c_tb.dut.u_bank``b.u_tag``m.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  // --------------------------------------------------------------------------
  // Word access by bank and macro
  // --------------------------------------------------------------------------
  function automatic logic [63:0] read_word(int bank, int macro, int set);
    case (2 * bank + macro)
      0:       return `TAG_MEMORY(0, 0)[set];
      1:       return `TAG_MEMORY(0, 1)[set];
      2:       return `TAG_MEMORY(1, 0)[set];
      3:       return `TAG_MEMORY(1, 1)[set];
      4:       return `TAG_MEMORY(2, 0)[set];
      5:       return `TAG_MEMORY(2, 1)[set];
      6:       return `TAG_MEMORY(3, 0)[set];
      default: return `TAG_MEMORY(3, 1)[set];
    endcase
  endfunction

  task automatic write_word(int bank, int macro, int set, logic [63:0] word);
    case (2 * bank + macro)
      0:       `TAG_MEMORY(0, 0)[set] = word;
      1:       `TAG_MEMORY(0, 1)[set] = word;
      2:       `TAG_MEMORY(1, 0)[set] = word;
      3:       `TAG_MEMORY(1, 1)[set] = word;
      4:       `TAG_MEMORY(2, 0)[set] = word;
      5:       `TAG_MEMORY(2, 1)[set] = word;
      6:       `TAG_MEMORY(3, 0)[set] = word;
      default: `TAG_MEMORY(3, 1)[set] = word;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Upset of the way that holds the requested line
  // --------------------------------------------------------------------------
  // Fields follow the interface description: two ways to a word at [19:0]
  // and [39:20], each tag[16:0], valid, dirty and even parity.
  always @(posedge issoire_l2c_tb.core_clk) begin
    if (issoire_l2c_tb.upset_line >= 0 && !issoire_l2c_tb.upset_done) begin
      logic [31:0] addr;
      logic [63:0] word;
      logic [19:0] field;
      int          bank;
      int          set;
      addr = {issoire_l2c_tb.upset_line[24:0], 7'b0};
      bank = int'(addr[8:7]);
      set  = int'(addr[14:9]);
      for (int way = 0; way < 4; way++) begin
        word  = read_word(bank, way / 2, set);
        field = word[20 * (way % 2) +: 20];
        if (!issoire_l2c_tb.upset_done && field[17] && field[16:0] == addr[31:15]) begin
          word[20 * (way % 2) + FLIPPED_BIT] = ~word[20 * (way % 2) + FLIPPED_BIT];
          write_word(bank, way / 2, set, word);
          issoire_l2c_tb.upset_way  = way;
          issoire_l2c_tb.upset_done = 1'b1;
          $display("tag upset: bank %0d set %0d way %0d, bit %0d of the field flipped", bank, set, way, FLIPPED_BIT);
        end
      end
    end
  end

  `undef TAG_MEMORY

endmodule

bind issoire_l2c_tb tag_upset u_tag_upset ();
