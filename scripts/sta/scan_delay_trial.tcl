# ============================================================================
# scan_delay_trial.tcl : shift-mode hold with the DMA clock multiplexer's
# scan-input delay cells swapped for other cells, on a sign-off extraction
# ============================================================================
#
# A trial of the timer, not a check: it reads the top's final database and
# one corner's extraction from a sign-off run folder, the partition's view
# of that corner and the shift-mode constraints, then makes each delay cell
# on the multiplexer's scan input each master of a variant in turn
# (replace_cell, wires unchanged) and prints the worst shift-mode hold
# paths. Run record top-26 gives its figures on top-25.
#
#   TRIAL_SIGNOFF    sign-off run folder of the top
#   TRIAL_VIEW_DIR   folder of the partition's Liberty views
#   TRIAL_CORNER     slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#
#   openroad -no_init -exit scripts/sta/scan_delay_trial.tcl

set trial_mode shift
source [file join [file dirname [info script]] trial_session.tcl]

set cells [lsort [lmap cell [get_cells scan_dly_dma_clk_*] {get_full_name $cell}]]
if {[llength $cells] == 0} {
  puts "FAIL no delay cells scan_dly_dma_clk_* in [file join $signoff_dir layout final.odb]"
  exit 1
}
puts "delay cells: $cells"

set variants {
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd3_1 sg13g2_buf_1}
  {sg13g2_dlygate4sd2_1 sg13g2_buf_1}
  {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  {sg13g2_buf_1 sg13g2_buf_1}
}
foreach variant $variants {
  foreach cell $cells master $variant {
    replace_cell $cell $master
  }
  set paths [find_timing_paths -path_delay min -group_path_count 400 -sort_by_slack -slack_max 0.1]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts "$corner $variant: [llength $paths] hold paths under 0.1 ns, $failing failing"
  foreach path [lrange $paths 0 3] {
    puts [format "  %.4f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
