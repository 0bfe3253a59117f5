# ============================================================================
# trial_session.tcl : the top of a sign-off run, one corner and one mode,
# loaded for a trial of the timer
# ============================================================================
#
#   TRIAL_SIGNOFF    sign-off run folder of the top
#   TRIAL_VIEW_DIR   folder of the partition's Liberty views
#   TRIAL_CORNER     slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   trial_mode       func or shift, set by the sourcing script

set signoff_dir $::env(TRIAL_SIGNOFF)
set view_dir    $::env(TRIAL_VIEW_DIR)
set corner      $::env(TRIAL_CORNER)
set view        [dict get {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast} $corner]
# The kit's SRAM views stop at -55 C, so their fast view goes with the -40 C cells.
set sram_corner [string map {m40C m55C} $corner]
set lib_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

suppress_message STA 1212
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $signoff_dir/liberty$lib_dir/${sram}_$sram_corner.lib
}
read_liberty $view_dir/l2c_bank_$view.lib
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../flow/sdc/issoire_l2c_$trial_mode.sdc
