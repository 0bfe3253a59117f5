# ============================================================================
# check_floorplan_bad.sdc : clock of the bad floorplan case
# ============================================================================

create_clock -name bank_clk -period 11.428 [get_ports bank_clk]
