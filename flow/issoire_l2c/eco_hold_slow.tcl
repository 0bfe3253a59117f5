# ============================================================================
# eco_hold_slow.tcl : routed top, hold cells in at the slow corner
# ============================================================================

# The stage loads the slow corner alone (FLOW_CORNERS from its make rule)
# and reads the extraction of its routed input. The hold trim repairs hold
# with the fast corner alone, but a crossing into a partition can miss hold
# at the slow corner only, where the partition's view puts its port
# registers' clock deepest: top-24d's channel ECO set
# u_xbar.bank_fill_data[351] down beside u_bank2's pins, and sign-off found
# -0.058 ns (slow) and -0.008 ns (typical) on its path to
# u_bank2/req_fill_data[95], and none at the fast corner. Every cell that the
# repair leaves alone is locked while the new ones are legalized.
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
read_extracted_wires $::env(FLOW_IN) [file rootname $::env(FLOW_OUT)]_routed.spef 1
report_corner_slack {min max}

set places [cell_places]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold at the slow corner
# ----------------------------------------------------------------------------
# Crossings into the partitions repair against the larger uncertainty of the
# level's settings, as in the hold stage
apply_partition_hold_uncertainty
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
report_corner_slack {min max}

set statuses [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
utl::report "$added cells added"
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched [changed_cell_nets $places [dict create]]
destroy_wires $touched
utl::report "[dict size $touched] nets routed again"
mark_for_routing [dict values $touched]

route_changed_nets 20 2 10
save_stage
