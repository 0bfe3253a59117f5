# ============================================================================
# setup.tcl : views, corners and checks shared by all stages
# ============================================================================

# The make rules set the thread count and hash it into each stage, because
# placement and routing results change with it.
if {![info exists ::env(FLOW_THREADS)]} {
  utl::error FLW 93 "FLOW_THREADS is not set; the flow's make rules set it"
}
set_thread_count $::env(FLOW_THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

source $::env(FLOW_LEVEL_DIR)/settings.tcl

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# A stage may load one corner alone by setting ::flow_corners before it
# sources this file: with both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, and hold repair
# then pads paths that the fast corner alone does not need padded.
if {![info exists ::flow_corners]} {
  set ::flow_corners {slow fast}
}
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
# The kit's SRAM views stop at -55 C, so their fast view goes with the -40 C cells.
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

define_corners {*}$::flow_corners
foreach corner $::flow_corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_views $corner].lib
}
foreach sram $srams {
  foreach corner $::flow_corners {
    read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_views $corner].lib
  }
}
foreach {corner lib} [env_list FLOW_EXTRA_LIBS] {
  if {$corner in $::flow_corners} {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Physical views, for the stage that starts from the netlist
# ----------------------------------------------------------------------------
proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $::srams {
    read_lef $::sram_dir/lef/$sram.lef
  }
  foreach lef [env_list FLOW_EXTRA_LEFS] {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing stops the stage, because OpenSTA only warns.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {STA-0(349|351|361|363|366|471|472|473)} $messages]
  if {$misses > 0} {
    utl::error FLW 1 "constraints in $::env(FLOW_SDC) match nothing ($misses warnings)"
  }
  source $::platform_dir/setRC.tcl
  scale_wire_rc
  # A level may repair to a tighter slew than the Liberty limit, so that
  # fanout trees are built strong enough before the wires are known
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
  }
}

# The platform's wire values are a fit to small designs. A level may scale
# their capacitance per corner (wire_cap_scale in its settings) to what
# sign-off's extraction reads on its own routed nets, so that repair sees
# the loads of long wires.
proc scale_wire_rc {} {
  if {![info exists ::wire_cap_scale]} {
    return
  }
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach {corner scale} $::wire_cap_scale {
    if {$corner ni $::flow_corners} {
      continue
    }
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
        set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      }
    }
  }
  # Five layers and two wire kinds a corner; a changed platform file stops here
  set wanted 0
  foreach corner [dict keys $::wire_cap_scale] {
    if {$corner in $::flow_corners} {
      incr wanted 7
    }
  }
  if {$count != $wanted} {
    utl::error FLW 90 "wire_cap_scale set $count wire values, $wanted expected"
  }
}

proc check_endpoints {} {
  if {!$::check_unconstrained} {
    utl::warn FLW 15 "unconstrained endpoints not checked at this level"
    return
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set messages [sta::redirect_string_end]

  # Scan pins count only once the chains are stitched
  set count 0
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![regexp {/SC[DE]$} $pin]} {
      incr count
      if {$count <= 10} {
        utl::warn FLW 16 "unconstrained endpoint $pin"
      }
    }
  }
  if {$count > 0} {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
}

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# The buffers that ABC leaves are removed before the outline is sized. A cell
# that carries a generated clock is kept, since the constraints name its pin.
# It is released again afterwards, because global_connect skips dont_touch
# cells and would leave it without supply.
proc remove_synthesis_buffers {} {
  set kept {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin [get_pins -quiet [get_full_name $source]]
      if {[llength $pin] > 0} {
        lappend kept {*}[get_cells -of_objects $pin]
      }
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  remove_buffers
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
}

# ----------------------------------------------------------------------------
# Antenna repair on detailed routes
# ----------------------------------------------------------------------------

# Each round puts diodes on the nets over the antenna ratio, and the router
# then mends the nets that changed. The repair takes the wires of the nets
# it reroutes, and its global reroute may mark their new guides congested,
# which the router refuses (DRT-0352, on a clean rebuild of the partition at
# commit 5b82b60, after 12 diodes; the stage stopped there, and taking the
# diodes out again left 120 nets without wires). The guides are then written
# again without the mark, and the router resolves the crowding itself.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set layer    [$guide getLayer]
      set via      [$guide getViaLayer]
      set box      [$guide getBox]
      set terminal [$guide isConnectedToTerm]
      set jumper   [$guide isJumper]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsConnectedToTerm $terminal
      $copy setIsJumper $jumper
      incr cleared
    }
  }
  return $cleared
}

proc antenna_rounds {rounds margin drc_report iterations} {
  for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
    utl::report "antenna round $round"
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin]} {
      continue
    }
    global_connect
    set route [list detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
    if {[catch $route message]} {
      if {![string match *DRT-0352* $message]} {
        error $message
      }
      utl::warn FLW 92 "antenna round $round: $message; [clear_congested_guides] congested guides cleared"
      {*}$route
    }
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc open_stage {} {
  read_db $::env(FLOW_IN)
  read_constraints
}

proc save_stage {} {
  write_db $::env(FLOW_OUT)
}

# optimize_mirroring gave another result on each run of one stage when it
# followed repairs in the same session (11,061 to 11,063 cells mirrored in
# the partition's detailed placement), and the same result on every run on
# a database read afresh. A stage that mirrors therefore saves its database
# and mirrors it in a session of its own.
proc save_stage_mirrored {} {
  save_stage
  exec env FLOW_IN=$::env(FLOW_OUT) \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) $::env(FLOW_COMMON_DIR)/mirror.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A synchronizer's first stage takes its data from a tie, a port or another
# chain's clock, and feeds exactly one flop directly. The owner dictionary
# gives the chain clocks of each flop.
proc sync_first_stage {inst owner} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }

  # Scan connections do not count
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return 0
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL" || [llength [$d getBTerms]] > 0} {
    return 1
  }

  # A reset synchronizer that asserts on its clock takes the reset port
  # into D, through the buffers that the flow put on the port
  while {1} {
    set buffer ""
    foreach iterm [$d getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set d [[$buffer findITerm A] getNet]
    if {$d eq "NULL"} {
      break
    }
    if {[llength [$d getBTerms]] > 0} {
      return 1
    }
  }
  set d [[$inst findITerm D] getNet]

  foreach iterm [$d getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        return 1
      }
      if {[dict exists $owner [$driver getName]]} {
        return [expr {[dict get $owner [$driver getName]] ne [dict get $owner [$inst getName]]}]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }
}

# Macros must be fixed inside the core, apart from each other and in the
# orientation that the floorplan gives their instance or master.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bad 0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 5 "$name is [$inst getPlacementStatus], not fixed"
      incr bad
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      utl::warn FLW 6 "$name lies outside the core"
      incr bad
    }
    foreach key [list [$master getName] $name] {
      if {[dict exists $::macro_orientation $key]} {
        set wanted [dict get $::macro_orientation $key]
      }
    }
    if {![info exists wanted]} {
      utl::warn FLW 14 "$name has no orientation in the floorplan"
      incr bad
    } elseif {[$inst getOrient] ne $wanted} {
      utl::warn FLW 7 "$name is [$inst getOrient], the floorplan wants $wanted"
      incr bad
    }
    unset -nocomplain wanted
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        utl::warn FLW 8 "$name overlaps $other_name"
        incr bad
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {$bad > 0} {
    utl::error FLW 9 "$bad macro placement faults"
  }
}
