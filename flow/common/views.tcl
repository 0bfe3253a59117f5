# ============================================================================
# views.tcl : LEF abstract or one Liberty corner of a level
# ============================================================================

# Each Liberty view is written in a session with only its own corner loaded.
# With several corners loaded, the fast view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
source $::env(FLOW_LEVEL_DIR)/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set view         $::env(FLOW_VIEW)

read_db $::env(FLOW_IN)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the partition uses is blocked whole, so the top routes
# nothing across it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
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
if {![dict exists $cell_corners $view]} {
  utl::error FLW 60 "unknown view $view"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $view].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $view].lib
}

# The top drives the ports itself, so the view is written from a copy of the
# constraints without set_driving_cell. write_timing_model would otherwise
# count that driver into every arc, and the top would read hold too well.
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints]
if {$dropped == 0} {
  utl::warn FLW 61 "no set_driving_cell found in $::env(FLOW_SDC)"
}
set view_sdc [file rootname $::env(FLOW_OUT)].sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc

# The wires come from an extraction in a session of its own, read back for
# the view's corner. Extracted in this session, the partition's slow view
# (route-07d) gave its clock tree path from bank_clk as 0.82 to 0.93 ns;
# from the same extraction written out and read back, 1.22 to 1.45 ns. Flat
# timing of top-12 put the partitions' port registers 1.7 ns behind their
# clock pins at the slow corner, and found hold misses on 160 crossings into
# them that sign-off of the top, reading the views, did not see.
set spef [file rootname $::env(FLOW_OUT)]_extracted.spef
exec env FLOW_IN=$::env(FLOW_IN) FLOW_SPEF=$spef \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/extract.tcl >@ stdout 2>@ stderr
set corner_suffix [dict get {slow _slow typ {} fast _fast} $view]
read_spef [file rootname $spef]$corner_suffix.spef
write_timing_model -library_name ${design}_$view -cell_name $design $::env(FLOW_OUT)
