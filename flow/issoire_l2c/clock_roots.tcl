# ============================================================================
# clock_roots.tcl : bank clock divider taken early from the core trunk
# ============================================================================

source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider clock pin on the trunk
# ----------------------------------------------------------------------------

# The tree builder hung the divider on a leaf of core_clk, about 2 ns from the
# port, so the bank clocks reached the partitions after 3.1 ns and every
# crossing into them missed hold by up to 2.9 ns. The divider's clock pin is
# the root of the bank trees and joins the trunk instead.
set divided [lindex [get_property [get_clocks bank_clk_div] sources] 0]
set buffer  [[sta::sta_to_db_pin $divided] getInst]
set divider ""
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider [$iterm getInst]
  }
}
if {$divider eq "" || [$divider findITerm CLK] eq "NULL"} {
  utl::error FLW 70 "no divider register behind [get_full_name $divided]"
}
# The trunk is followed up from the divider's leaf through the tree's buffers
# to the first net that a buffer does not drive: the output of the core clock
# multiplexer, so that scan shift still clocks the divider from scan_clk.
# Hung on the core_clk pin's own buffer ahead of that multiplexer, the divider
# left scan chain 8 in shift mode (run top-07).
set clock_pin [$divider findITerm CLK]
set trunk [$clock_pin getNet]
while {1} {
  set driver ""
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    break
  }
  set trunk [[$driver findITerm A] getNet]
}
if {$driver eq "" || [$trunk getName] eq [[$clock_pin getNet] getName]} {
  utl::error FLW 71 "no clock trunk above [$divider getName]"
}
utl::report "divider [$divider getName] from [[$clock_pin getNet] getName] to [$trunk getName], driven by [$driver getName]"
$clock_pin disconnect
$clock_pin connect $trunk

estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_supplies
check_endpoints
save_stage
