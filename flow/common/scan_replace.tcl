# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

# The swap runs ahead of the power grid, because scan_replace crashes on IHP
# once the grid is built.
set_dft_config -max_chains [llength $scan_chains]
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
    utl::warn FLW 20 "[$inst getName] kept [[$inst getMaster] getName]"
  }
}
if {$plain > 0} {
  utl::error FLW 21 "$plain flops have no scan twin"
}

save_stage
