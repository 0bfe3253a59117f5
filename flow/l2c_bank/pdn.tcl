# ============================================================================
# pdn.tcl : partition power grid on Metal5 and TopMetal1
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
open_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows: Metal1 rails fed from TopMetal1
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------------

# The tag macros carry VDDARRAY! on a band only 19 um tall, so their straps
# repeat every 15 um to be sure to cross it.
define_pdn_grid -name data_sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist \
  -halo {2 2 2 2}
add_pdn_stripe -grid data_sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid data_sram -layers {Metal4 Metal5}
add_pdn_connect -grid data_sram -layers {Metal5 TopMetal1}

define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -halo {2 2 2 2}
add_pdn_stripe -grid tag_sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid tag_sram -layers {Metal4 Metal5}
add_pdn_connect -grid tag_sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
