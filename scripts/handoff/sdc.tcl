# ============================================================================
# sdc.tcl : constraints of one mode, resolved on the final layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Slow corner views and layout
# ----------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {[info exists ::env(HANDOFF_EXTRA_LIBS)]} {
  foreach lib $::env(HANDOFF_EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed constraints take each port budget from the mean clock
# arrival of the layout and name a register clock pin as reference. Written
# back by OpenSTA, the file needs neither that helper nor a layout.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set messages [utl::teeStringEnd]
set misses [regexp -all -line {STA-0(349|351|361|363|366|471|472|473)} $messages]
if {$misses > 0} {
  utl::error FLW 101 "constraints in $::env(HANDOFF_SDC) match nothing ($misses warnings)"
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
