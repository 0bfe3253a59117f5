# ============================================================================
# global_place.tcl : global placement of the cells
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Placement is not timing driven here, because the scan pins are still open
# until the chains are stitched from this placement.
global_placement -density $place_density -routability_driven -skip_io

check_macros
check_supplies
check_endpoints

save_stage
