# ============================================================================
# finish.tcl : antennas, fill, final database, DEF and GDS
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report_dir [file dirname $::env(FLOW_OUT)]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# An instance name that ends in a bus index, such as the input diodes'
# antenna_scan_in[5], reads as a net in SPEF coupling entries, and the power
# analysis then rejects the parasitics
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {\]$} [$inst getName]]} {
    $inst rename [string map {[ _ ] {}} [$inst getName]]
  }
}

# Diodes are repaired in the routing stages, so this only reports
set violations [check_antennas -report_file $report_dir/6_antennas.rpt]
if {$violations > 0} {
  utl::warn FLW 50 "$violations nets still break the antenna rule"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells are left out, because they break Metal1 spacing in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
check_endpoints

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------
save_stage
write_def $report_dir/final.def
write_verilog $report_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the LEFs named in its technology file relative to the DEF,
# and a missing LEF only loses the vias with a warning. The file is written
# here with absolute paths.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds  [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend gds  $sram_dir/gds/$sram.gds
}
# A relative path would be read from the DEF's folder: given as
# build/flow/l2c_bank/l2c_bank_placed.lef, the partition's LEF was not found,
# KLayout made a dummy macro, and the mirrored partitions landed elsewhere in
# the GDS (run top-08's first stream)
lappend lefs {*}[lmap path [env_list FLOW_EXTRA_LEFS] {file normalize $path}]
lappend gds  {*}[lmap path [env_list FLOW_EXTRA_GDS] {file normalize $path}]
set file [open $platform_dir/sg13g2.lyt]
set tech [read $file]
close $file
set entries ""
foreach lef $lefs {
  append entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>\s*</lef-files>} $tech $entries tech
regsub {<map-file>[^<]*</map-file>} $tech "<map-file>$platform_dir/sg13g2.map</map-file>" tech
# Only the listed LEFs are read, since the folder also holds the level's own abstracts
regsub {<read-lef-with-def>true</read-lef-with-def>} $tech {<read-lef-with-def>false</read-lef-with-def>} tech
set file [open $report_dir/final.lyt w]
puts -nonewline $file $tech
close $file

# The SRAM views carry empty placeholder cells of the bit cell kit.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$report_dir/final.def \
  -rd in_files=[join $gds " "] \
  -rd seal_file= \
  -rd out_file=$report_dir/final.gds \
  -rd tech_file=$report_dir/final.lyt \
  -rd layer_map=$platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
utl::report "streamed $report_dir/final.gds"
