# ============================================================================
# trade_check.tcl : one corner and one mode of the hold cell trade: which of
# the hold cells listed can become plain buffers and keep hold
# ============================================================================

# Run by the hold cell trade stage (eco_trade.tcl), one session for each
# corner and mode, since with several corners loaded a divided clock takes
# the other corner's latency up to its divider. It reads the stage's input
# database and that corner's copy of the stage's extraction, then takes the
# listed cells in their order: each becomes the trade cell (replace_cell,
# wires unchanged) and stays so when every hold path through its output
# keeps trade_hold_margin, with the cells taken before it already changed.
# A cell that a path would miss with is put back. Only the cells on a
# changed path change its hold, and each such path passes the output of the
# last cell changed on it, so the check at each output holds for the set;
# the smaller input of the trade cell also speeds the other loads of its
# driver a little, which the margin covers.
#
#   FLOW_IN            routed database
#   FLOW_SDC           the mode's constraints
#   TRADE_CORNER       slow or fast
#   TRADE_SPEF         the corner's extraction
#   TRADE_MODE         func or shift
#   TRADE_CELLS        file with one cell name a line, worst setup first
#   TRADE_OUT          file for the cells kept as trade cells
#   TRADE_CELL         master of the trade cell
#   TRADE_MARGIN       hold slack that a path must keep, ns
set ::flow_corners [list $::env(TRADE_CORNER)]
source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage
read_spef -corner $::env(TRADE_CORNER) $::env(TRADE_SPEF)

# The crossings into the partitions keep the larger uncertainty of the hold
# stage in the functional mode, where the partitions' clocks exist
if {$::env(TRADE_MODE) eq "func"} {
  apply_partition_hold_uncertainty
}

set trade_cell        $::env(TRADE_CELL)
set trade_hold_margin $::env(TRADE_MARGIN)

set handle [open $::env(TRADE_CELLS)]
set cells [split [string trim [read $handle]] \n]
close $handle

# The worst hold slack of the paths through a pin is the pin's own minimum
# slack. find_timing_paths -through searches the whole design again for
# each pin, and a session of the first trial had not finished its first cell
# after 25 minutes.
proc worst_hold_through {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e10} {
    return ""
  }
  return $slack
}

set kept {}
foreach cell $cells {
  set instance [get_cells -quiet $cell]
  if {[llength $instance] != 1} {
    utl::error FLW 91 "hold cell $cell not found"
  }
  set master [get_property [get_property $instance liberty_cell] name]
  set before [worst_hold_through [get_pins $cell/X]]
  replace_cell $instance $trade_cell
  set after [worst_hold_through [get_pins $cell/X]]
  if {$after eq ""} {
    # no hold path passes the cell in this mode
    set verdict kept
    lappend kept $cell
  } elseif {$after >= $trade_hold_margin} {
    set verdict kept
    lappend kept $cell
  } else {
    replace_cell $instance $master
    set verdict "put back"
  }
  utl::report [format "trade %s %s %s (%s): hold %s ns, %s ns as %s, %s" $::env(TRADE_CORNER) $::env(TRADE_MODE) \
                 $cell $master [expr {$before eq "" ? "none" : [format %.3f $before]}] \
                 [expr {$after eq "" ? "none" : [format %.3f $after]}] $trade_cell $verdict]
}
set handle [open $::env(TRADE_OUT) w]
puts $handle [join $kept \n]
close $handle
utl::report "trade $::env(TRADE_CORNER) $::env(TRADE_MODE): [llength $kept] of [llength $cells] cells can be $trade_cell"
