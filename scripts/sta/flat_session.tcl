# ============================================================================
# flat_session.tcl : views and netlists of a flat session
# ============================================================================

set mode      $::env(STA_MODE)
set corner    $::env(STA_CORNER)
set top       $::env(STA_TOP)
set partition $::env(STA_PARTITION)
set out_dir   $::env(STA_OUT)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

file mkdir $out_dir
set results [open $out_dir/$mode.$corner.txt w]

# Every figure goes to the results file as one line of key=value fields.
proc result {kind args} {
  puts $::results "$kind [join $args { }]"
  flush $::results
}

proc ns {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# The kit's SRAM views stop at -55 C, so their fast view goes with the -40 C cells.
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
}

# ----------------------------------------------------------------------------
# Netlists, linked flat
# ----------------------------------------------------------------------------
read_verilog $::env(STA_PARTITION_NETLIST)
read_verilog $::env(STA_TOP_NETLIST)
link_design $top

set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $partition} {
    lappend copies [get_full_name $inst]
  }
}
