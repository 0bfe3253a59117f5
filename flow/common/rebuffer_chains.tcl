# ============================================================================
# rebuffer_chains.tcl : chained rebuffer cells taken out
# ============================================================================

# repair_timing can string a dozen or more rebuffer cells in a row on a
# path: the top's worst path at placement ran through sixteen (1.5 ns, run
# top-07), and top-16's repair after the tree put 22 in a row (2.4 ns) in
# front of u_dma_port.u_issue.read_set_q[6] right after taking out the
# placement's 27. A cell counts when it drives or is driven by another
# rebuffer cell alone. The names of the removed cells are returned.
proc remove_chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    set in  [[$inst findITerm A] getNet]
    set linked 0
    if {$out ne "NULL" && [llength [$out getITerms]] == 2 && [llength [$out getBTerms]] == 0} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$in ne "NULL" && [llength [$in getITerms]] == 2} {
      foreach iterm [$in getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  utl::report "[llength $chained] chained rebuffer cells removed"
  # remove_buffers takes its instances as separate arguments; with none, or
  # with a list in one argument, it strips every buffer, the tree's too
  # (17,590 buffers in this stage's first trial on the top)
  set buffers_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  set buffers_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]]
  set removed [expr {$buffers_before - $buffers_after}]
  if {$removed > [llength $chained]} {
    utl::error FLW 78 "$removed buffers removed, [llength $chained] rebuffer cells were meant"
  } elseif {$removed < [llength $chained]} {
    utl::warn FLW 80 "$removed of [llength $chained] chained rebuffer cells removed"
  }
  return $chained
}
