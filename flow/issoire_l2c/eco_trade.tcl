# ============================================================================
# eco_trade.tcl : routed top, hold cells on failing setup paths made plain
# buffers where hold allows it
# ============================================================================

# The stage loads the slow corner alone (FLOW_CORNERS from its make rule)
# and reads the extraction of its routed input. Hold is repaired with one
# corner loaded at a time, so the hold stages cannot see what a delay cell
# costs setup at the slow corner. On top-26, sign-off missed setup on the AW
# inputs into the DMA slave (dma_clk, -0.718 ns) and on the DMA write
# command FIFO into the snoop stage (DMA to core maximum delay, -0.414 ns),
# through 23 hold cells (sg13g2_dlygate4sd3_1 of 0.64 to 0.80 ns there).
#
# Every hold cell whose output lies on a path with less than
# trade_setup_limit of setup slack here is a candidate, worst setup first.
# A session for each corner and mode (trade_check.tcl) keeps each candidate
# as the trade cell only while every hold path through it keeps
# trade_hold_margin; the cells that all four sessions keep become the trade
# cell, in place, and their nets are routed again. The stage's first trial,
# on top-26's slow-corner hold database, listed 136 candidates, and each of
# the four sessions kept all of them, with the least hold through a changed
# cell at 0.084 ns (fast corner, shift mode).
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

set trade_cell        sg13g2_buf_1
set trade_hold_margin 0.05
set trade_setup_limit 0.05
set trade_pattern     {^hold[0-9]+$}
set trade_threads     2

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
set spef [file rootname $::env(FLOW_OUT)]_routed.spef
read_extracted_wires $::env(FLOW_IN) $spef 1
report_corner_slack {min max}

set places [cell_places]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $trade_pattern $name] || [[$inst getMaster] getName] eq $trade_cell} {
    continue
  }
  set pin [get_pins $name/X]
  if {[llength $pin] != 1} {
    utl::error FLW 92 "hold cell $name has no output X"
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $trade_setup_limit} {
    lappend candidates [list $name $slack [[$inst getMaster] getName]]
  }
}
set candidates [lsort -real -index 1 $candidates]
utl::report "[llength $candidates] hold cells lie on paths under $trade_setup_limit ns of setup slack"
foreach candidate $candidates {
  lassign $candidate name slack master
  utl::report [format "candidate %s (%s): setup %.3f ns" $name $master $slack]
}

# ----------------------------------------------------------------------------
# Hold in each corner and mode, each in a session of its own
# ----------------------------------------------------------------------------
set kept_by_all [lmap candidate $candidates {lindex $candidate 0}]
if {[llength $candidates] > 0} {
  set work [file rootname $::env(FLOW_OUT)]_trade
  file mkdir $work
  set list_file $work/candidates.txt
  set handle [open $list_file w]
  puts $handle [join $kept_by_all \n]
  close $handle
  set sessions {
    slow func
    slow shift
    fast func
    fast shift
  }
  set commands {}
  foreach {corner mode} $sessions {
    set sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $hold_shift_sdc}]
    set out $work/kept_${corner}_$mode.txt
    file delete -force $out $out.rc
    lappend commands "( env FLOW_IN=$::env(FLOW_IN) FLOW_SDC=$sdc TRADE_CORNER=$corner\
      TRADE_SPEF=[file rootname $spef]_$corner.spef TRADE_MODE=$mode TRADE_CELLS=$list_file TRADE_OUT=$out\
      TRADE_CELL=$trade_cell TRADE_MARGIN=$trade_hold_margin\
      openroad -exit -no_init -threads $trade_threads $::env(FLOW_LEVEL_DIR)/trade_check.tcl\
      > $work/${corner}_$mode.log 2>&1; echo \$? > $out.rc ) &"
  }
  exec bash -c "[join $commands \n]\nwait" >@ stdout 2>@ stderr
  foreach {corner mode} $sessions {
    set out $work/kept_${corner}_$mode.txt
    set status [expr {[file exists $out.rc] ? [string trim [exec cat $out.rc]] : "none"}]
    if {$status ne "0" || ![file exists $out]} {
      utl::error FLW 93 "hold cell trade session $corner $mode ended with status $status, see $work/${corner}_$mode.log"
    }
    set handle [open $out]
    set kept [split [string trim [read $handle]] \n]
    close $handle
    utl::report "$corner $mode keeps [llength $kept] of [llength $candidates] candidates"
    set still {}
    foreach name $kept_by_all {
      if {$name in $kept} {
        lappend still $name
      }
    }
    set kept_by_all $still
  }
}
utl::report "[llength $kept_by_all] hold cells become $trade_cell"

# ----------------------------------------------------------------------------
# Trade
# ----------------------------------------------------------------------------
# The trade cell is narrower than any delay cell, so it stays legal in the
# delay cell's place
foreach name $kept_by_all {
  replace_cell [get_cells $name] $trade_cell
  utl::report "$name is now $trade_cell"
}
report_corner_slack {min max}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set touched [changed_cell_nets $places [dict create]]
destroy_wires $touched
utl::report "[dict size $touched] nets routed again"
mark_for_routing [dict values $touched]

route_changed_nets 20 2 10
save_stage
