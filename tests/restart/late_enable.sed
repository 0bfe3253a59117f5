# ============================================================================
# late_enable.sed : bank clock gate enable raised two bank cycles late
# ============================================================================

# Four core registers behind the stop control feed every gate enable
/^  assign bank_fall = fall_q;$/a\
\
  logic [3:0][NUM_BANKS-1:0] running_late_q;\
\
  always_ff @(posedge core_clk_int or negedge core_rst_sync_n)\
    if (!core_rst_sync_n)\
      running_late_q <= '1;\
    else\
      running_late_q <= {running_late_q[2:0], bank_running};
s/\.enable  (bank_running\[\([0-3]\)\])/.enable  (bank_running[\1] \& running_late_q[3][\1])/
