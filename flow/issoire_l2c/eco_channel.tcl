# ============================================================================
# eco_channel.tcl : routed top, cells out of the channels between
# partitions, scan-clock delay of the DMA tree, and weak drivers buffered
# ============================================================================

# The stage loads the slow corner alone (FLOW_CORNERS from its make rule)
# and reads the extraction of its routed input. It makes three kinds of
# change, then routes the changed nets again:
#
# 1. The rows of the channels between two partitions, one above the other,
#    lay open to the placer, which put 173 cells there on top-24c (crossbar
#    fill-data gates, clock leaf buffers and registers). A channel is 22.7 um
#    high between partitions that block every routing layer, so their nets
#    had only the channel to leave by: two of them went round the die's east
#    edge to the partition pins 120 um away (4.7 kOhm, slew 4.0 ns against
#    2.5 at sign-off), and a register's clock pin, 800 um in, had 167 ps of
#    slew against 150. The cells move to the column's edge, and a placement
#    blockage over each channel keeps them and later cells out.
# 2. In the shift mode the DMA tree, behind its clock multiplexer, reached
#    scan_clk 1.3 ns before the core tree (top-24c sign-off at the slow
#    corner: DMA port registers at 1.742 ns against a mean of 3.057 over the
#    port registers, 1.2 allowed), and the DMA FIFOs' stores missed hold
#    into the core clock's snoop stage by up to 0.383 ns. Delay cells on the
#    multiplexer's scan input move that tree alone, in the shift mode alone:
#    in the functional mode the multiplexer passes dma_clk.
# 3. A net whose slew breaks the limit on the extracted wires, and that the
#    channel move does not route again, gets a buffer beside its driver.
set ::flow_corners $::env(FLOW_CORNERS)
source $::env(FLOW_COMMON_DIR)/setup.tcl
source $::env(FLOW_COMMON_DIR)/eco_procs.tcl
open_routed_stage
set dbu [$block getDbUnitsPerMicron]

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

# Pins whose slew on the extracted wires is over the floor given, from the
# timer's report of the flow's own tighter limit (0.75 ns)
proc slew_violators {file floor} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set found {}
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew] && $slew > $floor} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}
# The floor keeps a margin under the Liberty limit that sign-off holds the
# nets to (2.507 ns at the slow corner); the flow's limit of 0.75 ns had 370
# pins over it on top-24c, most of them inside sign-off's limits, and the
# stage changes only the nets that break, or nearly break, sign-off's.
set slew_floor 1.5
set slow_pins [slew_violators $report_dir/${stage}_slew_before.rpt $slew_floor]
utl::report "[llength $slow_pins] pins over $slew_floor ns of slew on the routed wires: [join $slow_pins { }]"

# ----------------------------------------------------------------------------
# 1. Channels between partitions
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "l2c_bank"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 90 "[llength $partitions] partitions found, 4 expected"
}
# A channel is the space between two partitions whose spans in x overlap and
# that face each other across it
set channels {}
foreach lower $partitions {
  foreach upper $partitions {
    set a [$lower getBBox]
    set b [$upper getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$x1 > $x0 && [$b yMin] > [$a yMax]} {
      lappend channels [list $x0 [$a yMax] $x1 [$b yMin]]
    }
  }
}
if {[llength $channels] != 2} {
  utl::error FLW 91 "[llength $channels] channels found, 2 expected"
}
# The column lies between the west and east partitions
set column_west 0
set column_east [[$block getCoreArea] xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getCoreArea] xMax] / 2} {
    set column_west [expr {max($column_west, [$box xMax])}]
  } else {
    set column_east [expr {min($column_east, [$box xMin])}]
  }
}
utl::report [format "column from %.2f to %.2f um" [expr {double($column_west) / $dbu}] [expr {double($column_east) / $dbu}]]

foreach channel $channels {
  utl::report [format "channel %.2f %.2f %.2f %.2f um" {*}[lmap v $channel {expr {double($v) / $dbu}}]]
  odb::dbBlockage_create $block {*}$channel
}

# Cells move and are added only after the incremental route has started, and
# the blockages go in before it: with them made after the start, the end of
# the incremental route crashed (a first run of this stage on top-24c).
global_route -start_incremental

set moved {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      utl::error FLW 92 "[$inst getName] is fixed in a channel"
    }
    # Set down at the column's edge on its own row; the legalizer below finds
    # it a free site nearby
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$x0 >= $column_east} {
      $inst setLocation [expr {$column_east - $width}] [$box yMin]
    } else {
      $inst setLocation $column_west [$box yMin]
    }
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
}
utl::report "[llength $moved] cells moved out of the channels"

# ----------------------------------------------------------------------------
# 2. Scan-clock delay of the DMA tree
# ----------------------------------------------------------------------------
# Two sg13g2_dlygate4sd3_1 move the DMA tree by 1.16 ns at the slow corner
# and 0.49 ns at the fast one (a trial of the timer on top-24c's sign-off
# extraction: three cells turned the misses round, onto the core tree's
# paths into the DMA registers, -0.146 ns slow and -0.112 fast).
set dma_mux [$block findInst u_cru.u_dma_clk_mux.u_mux]
if {$dma_mux eq "NULL"} {
  utl::error FLW 93 "u_cru.u_dma_clk_mux.u_mux not found"
}
lassign [$dma_mux getLocation] mux_x mux_y
set location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
foreach index {0 1} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_cru.u_dma_clk_mux.u_mux/A1] \
    -location $location -buffer_name scan_dly_dma_clk_$index -net_name scan_dly_dma_clk_net_$index
}
utl::report "scan input of u_cru.u_dma_clk_mux.u_mux on [[[$dma_mux findITerm A1] getNet] getName]"

# ----------------------------------------------------------------------------
# 3. Weak drivers
# ----------------------------------------------------------------------------
set moved_set [dict create]
foreach name $moved {
  dict set moved_set $name 1
}
# The nets are chosen before any buffer goes in, so that a load already
# moved behind a new buffer does not bring its net back
set slow_nets [dict create]
foreach pin_name $slow_pins {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
    continue
  }
  set skip 0
  foreach iterm [$db_net getITerms] {
    if {[dict exists $moved_set [[$iterm getInst] getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    dict set slow_nets [$db_net getName] $net
  }
}
set buffered {}
dict for {name net} $slow_nets {
  set db_net [$block findNet $name]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 95 "net $name has no driver or no loads"
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_buf_[llength $buffered] -net_name slew_net_[llength $buffered]
  utl::report "$name (driver [$driver getName], [[$driver getMaster] getName]) buffered for [llength $loads] loads"
  lappend buffered $name
}
utl::report "[llength $buffered] nets buffered for slew"

# ----------------------------------------------------------------------------
# Legalization of the changed cells alone
# ----------------------------------------------------------------------------
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && ![dict exists $moved_set $name] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
check_placement -verbose
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      utl::error FLW 94 "[$inst getName] is still in a channel after legalization"
    }
  }
}
# Changed nets are estimated from their pins, the others keep their
# extracted wires
report_corner_slack max

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Figures on the new wires
# ----------------------------------------------------------------------------
read_extracted_wires $::env(FLOW_OUT) [file rootname $::env(FLOW_OUT)]_rerouted.spef
report_corner_slack max
set left [slew_violators $report_dir/${stage}_slew_after.rpt $slew_floor]
utl::report "[llength $left] pins over $slew_floor ns of slew after the stage: [join $left { }]"
