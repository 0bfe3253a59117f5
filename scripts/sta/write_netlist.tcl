# ============================================================================
# write_netlist.tcl : netlist and parasitics of a database
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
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

# A routed database is extracted by the flow's own extraction
# (flow/common/extract.tcl: the kit's nominal rules, capacitance 12% higher
# at the slow corner and 12% lower at the fast one, as sign-off takes them),
# in a session of its own. Extracted here with the kit's magic rules files,
# top-21 read 3,695 pF of net capacitance at the slow corner against
# sign-off's 1,146 pF at a unit of 1.12 pF, and the crossbar's crossing
# registers 3.7 to 4.2 ns after core_clk against 2.3 to 2.6 ns. A placed
# database only gets the placement estimate, the same for both corners.
if {$routed} {
  set spef $out_dir/extracted.spef
  exec env FLOW_IN=$::env(STA_DB) FLOW_SPEF=$spef \
    openroad -exit -no_init -threads 4 [file normalize [file join [file dirname [info script]] ../../flow/common/extract.tcl]] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    file rename -force $out_dir/extracted_$corner.spef $out_dir/$corner.spef
  }
  file delete $spef
  set source "extracted from routing by the flow's extraction, capacitance 1.12 times nominal at slow and 0.88 at fast"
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
