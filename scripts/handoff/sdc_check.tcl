# ============================================================================
# sdc_check.tcl : worst slacks of a level under one constraint file
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Slow corner views, netlists and parasitics
# ----------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Constraints and slacks
# ----------------------------------------------------------------------------

# The parasitics are read again after the constraints, since a load set
# afterwards is timed wrongly until they are.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set file [open $::env(CHECK_OUT) w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $file "$check none"
    continue
  }
  set path [lindex $paths 0]
  puts $file "$check [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
puts $file "clocks [llength [all_clocks]]"
close $file
