# ============================================================================
# eco_trim.tcl : routed top, rebuffer chains out, hold cells in
# ============================================================================

# The stage loads the fast corner alone (FLOW_CORNERS from its make rule):
# with both corners loaded the divided clocks take the slow corner's latency
# at the fast one too, and hold would be repaired where sign-off sees none.
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
read_extracted_wires $::env(FLOW_IN) [file rootname $::env(FLOW_OUT)]_routed.spef
report_corner_slack min

set places [cell_places]

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# The repairs can leave chains on setup paths (top-16: six in a row, 0.6
# ns, on its worst path, from the repair after the tree). They are taken out before the
# incremental route starts, since the router stops on the removed pins
# (GRT-0703). The merged nets lose their wires, and after the start a cell
# on each is set down in its place again, which marks the net for routing.
set chain_nets {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend chain_nets [$net getName]
    }
  }
}
set removed [remove_chained_rebuffers]
set merged {}
foreach name [lsort -unique $chain_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend merged $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -start_incremental
mark_for_routing $merged

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# Sign-off of top-16 found one miss (scan_in[0] to u_bank0/scan_in[0],
# -0.054 ns) behind a hold cell that the hold stage had put in at placement
# Crossings into the partitions repair against the larger uncertainty of the
# level's settings, as in the hold stage
apply_partition_hold_uncertainty
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
report_corner_slack min

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched [dict create]
foreach net $merged {
  dict set touched [$net getName] $net
}
set touched [changed_cell_nets $places $touched]
destroy_wires $touched
utl::report "[llength $removed] cells removed, [dict size $touched] nets routed again"

route_changed_nets 20 2 10
save_stage
