// ============================================================================
// restart_bind_netlist.sv : restart monitor on the final netlists
// ============================================================================

// The netlist keeps no wake or gate enable net, so the wake is the request at
// the partition pins, and a bank is stopped while its clock pin is still.
bind issoire_l2c restart_monitor #(.STOP_FROM_CLOCK(1'b1)) u_restart_monitor (
  .core_clk       (core_clk),
  .bank_clk_div   (\u_cru.bank_clk_div ),
  .bank_running   (4'b1111),
  .bank_clk       ({u_bank3.bank_clk, u_bank2.bank_clk, u_bank1.bank_clk, u_bank0.bank_clk}),
  .bank_wake      ({u_bank3.req_valid, u_bank2.req_valid, u_bank1.req_valid, u_bank0.req_valid}),
  .bank_req_valid ({u_bank3.req_valid, u_bank2.req_valid, u_bank1.req_valid, u_bank0.req_valid}),
  .bank_req_sram  ({u_bank3.req_sram, u_bank2.req_sram, u_bank1.req_sram, u_bank0.req_sram}),
  .tag_clk        ({u_bank3.\u_tag1.u_macro .A_CLK, u_bank3.\u_tag0.u_macro .A_CLK,
                    u_bank2.\u_tag1.u_macro .A_CLK, u_bank2.\u_tag0.u_macro .A_CLK,
                    u_bank1.\u_tag1.u_macro .A_CLK, u_bank1.\u_tag0.u_macro .A_CLK,
                    u_bank0.\u_tag1.u_macro .A_CLK, u_bank0.\u_tag0.u_macro .A_CLK}),
  .tag_men        ({u_bank3.\u_tag1.u_macro .A_MEN, u_bank3.\u_tag0.u_macro .A_MEN,
                    u_bank2.\u_tag1.u_macro .A_MEN, u_bank2.\u_tag0.u_macro .A_MEN,
                    u_bank1.\u_tag1.u_macro .A_MEN, u_bank1.\u_tag0.u_macro .A_MEN,
                    u_bank0.\u_tag1.u_macro .A_MEN, u_bank0.\u_tag0.u_macro .A_MEN}),
  .tag_ren        ({u_bank3.\u_tag1.u_macro .A_REN, u_bank3.\u_tag0.u_macro .A_REN,
                    u_bank2.\u_tag1.u_macro .A_REN, u_bank2.\u_tag0.u_macro .A_REN,
                    u_bank1.\u_tag1.u_macro .A_REN, u_bank1.\u_tag0.u_macro .A_REN,
                    u_bank0.\u_tag1.u_macro .A_REN, u_bank0.\u_tag0.u_macro .A_REN}),
  .tag_wen        ({u_bank3.\u_tag1.u_macro .A_WEN, u_bank3.\u_tag0.u_macro .A_WEN,
                    u_bank2.\u_tag1.u_macro .A_WEN, u_bank2.\u_tag0.u_macro .A_WEN,
                    u_bank1.\u_tag1.u_macro .A_WEN, u_bank1.\u_tag0.u_macro .A_WEN,
                    u_bank0.\u_tag1.u_macro .A_WEN, u_bank0.\u_tag0.u_macro .A_WEN})
);
