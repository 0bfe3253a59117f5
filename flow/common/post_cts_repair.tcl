# ============================================================================
# post_cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

# A level may repair setup here with the slow corner alone loaded
# (repair_corners in its settings), and hold in a stage of its own
source $::env(FLOW_LEVEL_DIR)/settings.tcl
if {[info exists repair_corners]} {
  set ::flow_corners $repair_corners
}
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
# A level may release more held ports for this repair (repair_release_ports
# in its settings): top-10's sign-off found 22 slews of up to 4.05 ns on the
# test_mode net, which no repair had buffered.
unset_case_analysis [get_ports $scan_enable_port]
if {[info exists repair_release_ports]} {
  unset_case_analysis [get_ports $repair_release_ports]
}
repair_design -match_cell_footprint
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------

# Chained rebuffer cells are taken out before the repair and again after it,
# where the level's settings ask for it
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
set remove_chains [expr {[info exists remove_rebuffer_chains] && $remove_rebuffer_chains}]
if {$remove_chains} {
  remove_chained_rebuffers
  estimate_parasitics -placement
}

# Both corners are loaded, so each repair sees the other's slack. The
# margins cover the change from placement estimates to routed parasitics, and
# hold buffers are capped at 10% of the instances. A level may cap the passes
# of a full repair, and may repair hold in a stage of its own with the fast
# corner alone loaded (hold_repair.tcl).
set mode $setup_repair
if {[info exists post_cts_setup_repair]} {
  set mode $post_cts_setup_repair
}
if {$mode == 1} {
  set passes {}
  if {[info exists setup_repair_passes]} {
    set passes [list -max_passes $setup_repair_passes]
  }
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 {*}$passes
} else {
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0
}
if {$remove_chains} {
  remove_chained_rebuffers
  estimate_parasitics -placement
}
if {![info exists hold_session] || $hold_session ne "fast"} {
  # Running out of the buffer allowance is reported, and the stage goes on
  if {[catch {repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10} message]} {
    utl::warn FLW 45 "hold repair stopped: $message"
  }
}

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner $::flow_corners {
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

save_stage_mirrored
