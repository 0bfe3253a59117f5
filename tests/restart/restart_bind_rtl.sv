// ============================================================================
// restart_bind_rtl.sv : restart monitor on the RTL's internal signals
// ============================================================================

bind issoire_l2c restart_monitor u_restart_monitor (
  .core_clk       (core_clk_int),
  .bank_clk_div   (u_cru.bank_clk_div),
  .bank_running   (bank_running),
  .bank_clk       ({u_bank3.bank_clk, u_bank2.bank_clk, u_bank1.bank_clk, u_bank0.bank_clk}),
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
