# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
repair_design -match_cell_footprint
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
global_connect

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

# 1 repairs every failing endpoint, 2 only the worst path of each group,
# which bounds the run time on a top that misses by far
if {$setup_repair == 1} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
  global_connect
  detailed_placement
} elseif {$setup_repair == 2} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 0
  global_connect
  detailed_placement
}
check_placement -verbose

check_macros
check_supplies
check_endpoints

save_stage_mirrored
