# ============================================================================
# pdn.tcl : top power grid on TopMetal1 and TopMetal2
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Column and channels: Metal1 rails, TopMetal1 and TopMetal2 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 25.2 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions: TopMetal2 lands on their TopMetal1 pins
# ----------------------------------------------------------------------------
define_pdn_grid -name partition -voltage_domains CORE -macro -cells l2c_bank -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
