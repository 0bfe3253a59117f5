# ============================================================================
# eco_hold_shift.tcl : routed top, hold cells in with the shift constraints
# ============================================================================

# The slow-corner hold stage (eco_hold_slow.tcl) with the scan shift
# constraints (FLOW_SDC from its make rule): in shift mode every domain runs
# on scan_clk, so the partitions' functional hold uncertainty is not applied.
# No routed stage before it repairs shift-mode hold: on top-30 sign-off read
# the DMA write beat FIFO into the DMA issue stage -0.928 ns short at the
# slow corner, where scan_clk reaches the DMA tree 1.5 ns before the core
# tree (run record top-30, section 3). A trial stage.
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
# Hold in the shift mode
# ----------------------------------------------------------------------------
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
