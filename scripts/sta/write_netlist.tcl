# ============================================================================
# write_netlist.tcl : netlist and parasitics of a database
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rcx_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set out_dir      $::env(STA_OUT)

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib [split [expr {[info exists ::env(STA_EXTRA_LIBS)] ? $::env(STA_EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(STA_DB)
set block [ord::get_db_block]
set design [$block getName]

# Fill cells carry no logic
file mkdir $out_dir
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed database is extracted with the kit's maximum and minimum rules,
# one for each corner. A placed one only gets the placement estimate, which
# is the same for both corners.
if {$routed} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rcx_dir/ihp-sg13g2.$rules.magic.rules
    write_spef $out_dir/$corner.spef
  }
  set source "extracted from routing, maximum rules at slow and minimum at fast"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/slow.spef
  file copy -force $out_dir/slow.spef $out_dir/fast.spef
  set source "estimated from placement, the same at both corners"
}

set file [open $out_dir/source.txt w]
puts $file "$design from $::env(STA_DB)"
puts $file "parasitics $source"
close $file
utl::report "$design: parasitics $source"
