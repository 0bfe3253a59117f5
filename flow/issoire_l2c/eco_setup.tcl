# ============================================================================
# eco_setup.tcl : routed top, setup repaired by cell sizing on extracted wires
# ============================================================================

# The stage loads the slow corner alone (FLOW_CORNERS from its make rule)
# and reads the extraction of its routed input. It takes out the buffers
# that drive a single pin on the failing paths, then repairs setup by sizing
# up cells and swapping pins, without new buffers. Wires are estimated from
# the placement before the extraction is read, so that a net that changes is
# estimated again from its pins, where it would otherwise fall back to
# wire-load models: an earlier routed ECO without that (make top-eco's stage
# on top-17) read -0.099 ns before its route and -0.743 ns after it. Every
# cell that the repair leaves alone is locked while the others are legalized,
# so only the changed cells and nets move.
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]
set stage      [file rootname [file tail $::env(FLOW_OUT)]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.05

proc report_setup {} {
  foreach corner $::flow_corners {
    set path [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
    utl::report [format "%-4s max worst slack %7.3f ns" $corner [get_property [lindex $path 0] slack]]
  }
  report_tns -digits 3
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
set spef [file rootname $::env(FLOW_OUT)]_routed.spef
exec env FLOW_IN=$::env(FLOW_IN) FLOW_SPEF=$spef \
  openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner $::flow_corners {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
report_setup

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Setup by sizing
# ----------------------------------------------------------------------------
# The margin covers the change from the resized cells' old routes to their
# new ones
set margin 0.05
# Single-pin buffers on the failing paths go before the incremental route
# starts, since the router stops on the pins of a removed buffer (GRT-0703).
# On top-18 a rebuffer cell with one load stood on the worst path, and
# another in the chain of fanout buffers of the L1 port's 72 write-data
# enables.
set series [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$iterm isInputSignal]} {
      continue
    }
    set out [$iterm getNet]
    if {$out ne "NULL" && [$out getSigType] eq "SIGNAL" && [llength [$out getITerms]] == 2
        && [llength [$out getBTerms]] == 0} {
      dict set series [$inst getName] 1
    }
  }
}
set removed [dict keys $series]
set merged {}
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend merged [$net getName]
    }
  }
}
utl::report "[llength $removed] single-pin buffers on failing paths: $removed"
# remove_buffers with no argument strips every buffer, the tree's too
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
set buffers_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
if {$buffers_before - $buffers_after != [llength $removed]} {
  utl::error FLW 52 "[expr {$buffers_before - $buffers_after}] buffers removed, [llength $removed] were meant"
}
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_setup

global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin $margin -sequence "sizeup,swap"} message]} {
  utl::warn FLW 50 "setup repair stopped: $message"
}
report_setup

set resized {}
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    utl::error FLW 51 "the sizing repair added $name; this stage only resizes"
  }
  if {[lindex [dict get $locations $name] 2] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
utl::report "[llength $resized] cells resized"
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Nets whose pins changed, and the nets of every moved or resized cell, lose
# their wires; after the start a cell on each is set down in its place again,
# which marks the net for routing
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $locations $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[dict size $touched] nets routed again"
dict for {name net} $touched {
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set inst [[lindex $iterms 0] getInst]
    $inst setLocation {*}[$inst getLocation]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt

detailed_route \
  -output_drc $report_dir/${stage}_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
antenna_rounds 2 10 $report_dir/${stage}_drc.rpt 20

check_antennas -report_file $report_dir/${stage}_antennas.rpt
set markers [regexp -all -line {^violation type} [exec cat $report_dir/${stage}_drc.rpt]]
utl::report "$markers routing markers"
if {$markers > 0} {
  utl::warn FLW 44 "$markers routing markers remain, see ${stage}_drc.rpt"
}
check_supplies
check_endpoints
save_stage
