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
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
read_extracted_wires $::env(FLOW_IN) [file rootname $::env(FLOW_OUT)]_routed.spef 1
report_corner_slack max

set places [cell_places]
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
set margin $eco_setup_margin
# Single-pin buffers on the failing paths go before the incremental route
# starts, since the router stops on the pins of a removed buffer (GRT-0703).
# On top-18 a rebuffer cell with one load stood on the worst path, and
# another in the chain of fanout buffers of the L1 port's 72 write-data
# enables. Hold buffers stay, since this stage sees neither the fast corner
# nor the shift mode (on top-24 it took out 28, in front of DMA snoop
# registers that missed shift-mode hold at sign-off).
set series [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getInst] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [$iterm isInputSignal]
        || [regexp {^hold[0-9]+$} [$inst getName]]} {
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
set count [remove_named_buffers $removed]
if {$count != [llength $removed]} {
  utl::error FLW 52 "$count buffers removed, [llength $removed] were meant"
}
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_corner_slack max

global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin $margin -sequence "sizeup,swap"} message]} {
  utl::warn FLW 50 "setup repair stopped: $message"
}
report_corner_slack max

set resized {}
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::error FLW 51 "the sizing repair added $name; this stage only resizes"
  }
  if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} {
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
set touched [changed_cell_nets $places $touched]
destroy_wires $touched
utl::report "[dict size $touched] nets routed again"
mark_for_routing [dict values $touched]

route_changed_nets 20 2 10
save_stage
