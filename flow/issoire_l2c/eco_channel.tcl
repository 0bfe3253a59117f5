# ============================================================================
# eco_channel.tcl : routed top, cells out of the channels between
# partitions, own branches for late output ports, and weak drivers buffered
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
# 2. An output port whose path misses its budget at the end of a chain of
#    placement buffers gets a branch of its own: its output buffer moves
#    onto the chain's first buffer, through repeaters. On top-25,
#    snp_req_addr[25] hung six buffers down such a chain, which grew weaker
#    from sg13g2_buf_16 to sg13g2_buf_1 on its way 1,500 um up the column,
#    and missed its budget by 0.327 ns at sign-off (slow corner).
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

# Output ports under the margin on the routed wires. They are chosen here,
# since once cells move the timer cannot be asked until they are legal again.
set output_margin 0.1
set late_outputs {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $output_margin -sort_by_slack] {
  lappend late_outputs [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
utl::report "[expr {[llength $late_outputs] / 2}] output ports under $output_margin ns of setup slack: [join $late_outputs { }]"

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
# 2. Output ports at the end of buffer chains
# ----------------------------------------------------------------------------
# The DMA clock multiplexer's scan input has no delay cells. The stage of
# top-24d to top-25 put two sg13g2_dlygate4sd3_1 there, which top-24c's tree
# needed; top-25's tree, built and hold-repaired with them absent, missed
# shift-mode hold with them by 0.437 ns, and a trial of the timer on
# top-25's sign-off extraction with both made sg13g2_buf_1 found no
# shift-mode hold slack under 0.078 ns at any corner (run record top-26).

# The buffers from a net's driver back to the first cell that is not a
# single-input buffer, nearest the load first
proc buffer_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}
set output_spacing 600.0
set branched {}
foreach {port slack} $late_outputs {
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::warn FLW 96 "$port has no output buffer; left as it is"
    continue
  }
  set load [$buffer findITerm A]
  set chain [buffer_chain [$load getNet]]
  if {[llength $chain] < 2} {
    utl::warn FLW 97 [format "%s, slack %.3f ns behind %d buffers, left as it is" $port $slack [llength $chain]]
    continue
  }
  set head [lindex $chain end]
  set head_net [[$head findITerm X] getNet]
  lassign [$head getLocation] x0 y0
  lassign [$buffer getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set repeaters [expr {int($length / $output_spacing)}]
  # The repeaters go in on the output buffer's own net, nearest the buffer
  # first, and the farthest one's input then moves onto the chain's first
  # buffer. Moved first, the output buffer's input left the timer's wires
  # of both nets inconsistent (EST-0104 at the next insert_buffer).
  set next "[$buffer getName]/A"
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set f [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {($x0 + $f * ($x1 - $x0)) / $dbu}] [expr {($y0 + $f * ($y1 - $y0)) / $dbu}]]
    set name out_rep_[llength $branched]_$index
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $next] -location $location \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name given
    set next "[get_full_name [lindex [get_cells ${name}*] 0]]/A"
  }
  set far [$block findITerm $next]
  $far disconnect
  $far connect $head_net
  utl::report [format "%s, slack %.3f ns behind %d buffers: its buffer %s now hangs on %s (%s) through %d repeaters over %.0f um" \
    $port $slack [llength $chain] [$buffer getName] [$head getName] [$head_net getName] $repeaters $length]
  lappend branched $port
}
utl::report "[llength $branched] output ports branched"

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
proc report_branched {ports} {
  if {[llength $ports] > 0} {
    report_checks -path_delay max -to [get_ports $ports] -endpoint_path_count 1 -group_path_count [llength $ports] -format end
  }
}
report_branched $branched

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
report_branched $branched
set left [slew_violators $report_dir/${stage}_slew_after.rpt $slew_floor]
utl::report "[llength $left] pins over $slew_floor ns of slew after the stage: [join $left { }]"
