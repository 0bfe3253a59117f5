# ============================================================================
# hold_cell_trial.tcl : hold through each named hold cell, with the cell and
# with an sg13g2_buf_1 in its place, on a sign-off extraction
# ============================================================================
#
# A trial of the timer, not a check. It reads the top's final database and
# one corner's extraction from a sign-off run folder, the partition's view
# of that corner and one mode's constraints, then makes each cell named an
# sg13g2_buf_1 alone (replace_cell, wires unchanged), prints the worst hold
# slack of the paths through its output with and without it, and puts the
# cell back. Run record top-26 (section 5) gives its figures.
#
#   TRIAL_SIGNOFF    sign-off run folder of the top
#   TRIAL_VIEW_DIR   folder of the partition's Liberty views
#   TRIAL_CORNER     slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   TRIAL_MODE       func or shift
#   TRIAL_CELLS      instance names, separated by spaces
#
#   openroad -no_init -exit scripts/sta/hold_cell_trial.tcl

set trial_mode $::env(TRIAL_MODE)
set cells      $::env(TRIAL_CELLS)
source [file join [file dirname [info script]] trial_session.tcl]

foreach cell $cells {
  set instance [get_cells -quiet $cell]
  if {[llength $instance] != 1} {
    puts "FAIL no instance $cell"
    exit 1
  }
  set master [get_property [get_property $instance liberty_cell] name]
  set with [get_property [get_pins $cell/X] slack_min]
  replace_cell $cell sg13g2_buf_1
  set without none
  foreach path [find_timing_paths -through [get_pins $cell/X] -path_delay min \
                  -group_path_count 1 -endpoint_path_count 1] {
    set without [format %.3f [get_property $path slack]]
  }
  replace_cell $cell $master
  puts [format "%s %s %s (%s): hold through it %.3f ns, %s ns as sg13g2_buf_1" \
    $trial_mode $corner $cell $master $with $without]
}
