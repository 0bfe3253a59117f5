# ============================================================================
# detail_place.tcl : detailed placement of the top, large loads held apart
# ============================================================================

# Before the clock tree, one net reaches the clock pin of every register in
# a domain (19,721 on core_clk_int), and one the SCE pin of every scan flop.
# The electrical repair leaves both nets alone, but after each flop that it
# resizes it estimates and times such a net again, with every register
# behind it. Those pins are taken off their nets for the repair and joined
# again after it. The clocks are still ideal and the scan enable is held by
# case analysis, so neither net changes what the repair does.
rename ::repair_design ::repair_design_stock
proc ::repair_design {args} {
  set block [ord::get_db_block]
  set enable [$block findNet $::scan_enable_port]
  if {$enable eq "NULL"} {
    utl::error FLW 104 "net $::scan_enable_port not found"
  }

  # Loads held apart: instance, pin and net
  set held {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend held [$iterm getInst] [[$iterm getMTerm] getName] [$iterm getNet]
  }
  foreach iterm [$enable getITerms] {
    lappend held [$iterm getInst] [[$iterm getMTerm] getName] $enable
  }
  foreach {inst pin net} $held {
    [$inst findITerm $pin] disconnect
  }
  utl::report "[expr {[llength $held] / 3}] clock and scan enable pins held apart for the repair"

  # The estimates must match the connections for each repair command
  estimate_parasitics -placement
  repair_design_stock {*}$args

  # Resizing replaces a flop's master, so each pin is looked up again by name
  foreach {inst pin net} $held {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 105 "[$inst getName]/$pin not found after the repair"
    }
    $iterm connect $net
  }
  estimate_parasitics -placement
}
source $::env(FLOW_COMMON_DIR)/detail_place.tcl
