# ============================================================================
# cts.tcl : clock tree of the top, with the divider's clock multiplexer apart
# ============================================================================

# The bank clock divider has a clock multiplexer of its own (core_clk in
# functional mode, core_clk_int, which carries scan_clk, in test mode). With
# its inputs on the core_clk and core_clk_int nets, the tree builder saw
# child trees of core_clk that end at the divider, balanced their latency
# against the partitions' clock pins behind it and put two chains of 25
# delay buffers each on core_clk (CTS-0033: 50 delay buffers; core_clk
# registers at a mean of 3.23 ns on estimates against about 2.6 before, the
# partitions' clock pins at 5.15 ns; route-10's first top run). The
# multiplexer's inputs are therefore taken off those nets while the tree is
# built and joined to them again after it: A0 then hangs behind the core_clk
# tree's root buffer, ahead of the rest of the tree, and A1 on the root of the core_clk_int
# tree, which the clock roots stage moves to a leaf. The rest of the stage
# is the common one.
rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
proc ::clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set mux [$block findInst u_cru.u_divider_clk_mux.u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 99 "u_cru.u_divider_clk_mux.u_mux not found"
  }
  set detached {}
  foreach pin {A0 A1} {
    set iterm [$mux findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 99 "[$mux getName]/$pin is not connected"
    }
    lappend detached $iterm $net
    $iterm disconnect
  }
  clock_tree_synthesis_stock {*}$args
  foreach {iterm net} $detached {
    # A net that the tree builder gave a root buffer alone is joined behind
    # that buffer, so that the port does not drive the route to the
    # multiplexer itself
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    $iterm connect $net
    utl::report "[$mux getName]/[[$iterm getMTerm] getName] joined to [$net getName] after the tree"
  }

  # The builder's cfg_clk root drove 16 loads against the fanout limit of
  # 8 (top-23). Such a net's loads are split in order of x into groups of at
  # most 8, each behind a buffer of its own at the group's centre.
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] - x y
        lappend loads [list [[$load getInst] getName]/[[$load getMTerm] getName] $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0; set index 0} {$first < [llength $loads]} {incr first $size; incr index} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
      insert_buffer -net [$net getName] -load_pins [lmap item $group {get_pins [lindex $item 0]}] \
        -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name clkbuf_split_${index}_[$net getName] -net_name clksplit_${index}_[$net getName]
    }
    utl::report "[$net getName]: [llength $loads] loads split over $groups buffers"
  }
}
source $::env(FLOW_COMMON_DIR)/cts.tcl
