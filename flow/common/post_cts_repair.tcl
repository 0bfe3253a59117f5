# ============================================================================
# post_cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The constraints hold the scan enable by case analysis, so repair_design
# skipped it and left one buffer driving every scan flop (3,911 loads). It is
# released for the electrical repair and held again for timing.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -match_cell_footprint
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------

# Both corners are loaded, so each repair sees the other's slack. The
# margins cover the change from placement estimates to routed parasitics, and
# hold buffers are capped at 10% of the instances.
if {$setup_repair == 1} {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100
} else {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0
}
# Running out of the buffer allowance is reported, and the stage goes on
if {[catch {repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10} message]} {
  utl::warn FLW 45 "hold repair stopped: $message"
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
    utl::report [format "%-4s %-3s worst slack %7.3f ns" $corner $side [get_property [lindex $path 0] slack]]
  }
}
report_tns -digits 3
report_clock_latency -digits 3
report_design_area

check_supplies
check_endpoints

save_stage
