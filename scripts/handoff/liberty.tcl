# ============================================================================
# liberty.tcl : timing model of a level at one corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner       $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
set cell_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
# The kit's SRAM views stop at -55 C, so their fast view goes with the -40 C cells.
set sram_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
if {![dict exists $cell_corners $corner]} {
  utl::error FLW 110 "unknown corner $corner"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
foreach lib $::env(HANDOFF_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------

# The chip drives the ports itself. write_timing_model would otherwise count
# the set_driving_cell buffer into every arc.
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints] == 0} {
  utl::error FLW 111 "no set_driving_cell found in $::env(HANDOFF_SDC)"
}
set view_sdc $::env(HANDOFF_VIEW_SDC)
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
