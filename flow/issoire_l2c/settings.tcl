# ============================================================================
# settings.tcl : floorplan and scan targets of the top level
# ============================================================================

set design             issoire_l2c

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The column is held at the density at which top-19 routed, 64%. The growth
# is the routed cell area over the synthesized area with scan flops
# (1,712,244 over 1,302,902 um2, top-19).
set target_utilization 0.64
set utilization_window {0.30 0.70}
set placement_growth   1.314
set column_min_width   380.0
set channel_width      20.16
set core_margin        {10.08 11.34}
set macro_halo         2.0
set pin_layers         {Metal2 Metal4}

# The check of the placed top scales its cells by the growth from detailed
# placement to routing (top-19: 1,498,338 um2 placed, 1,712,244 routed) and
# holds the result to the window; the die stays within the specification's
# outline.
set routing_growth     1.143
set die_area_max       10690000

# Die edge of the signal pins, first matching pattern wins
set pin_sides {
  l1p_*    north
  l1d_*    north
  snp_*    north
  core_clk north
  *        south
}

# Partition copies: orientation and quadrant
set macro_orientation {
  u_bank0 R0
  u_bank1 MX
  u_bank2 MY
  u_bank3 R180
}
set partition_quadrant {
  u_bank0 northwest
  u_bank1 southwest
  u_bank2 northeast
  u_bank3 southeast
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set supply_pin_layers  {TopMetal1 TopMetal2}
set grid_layers        {Metal1 TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Scan chains of the top's own flops: name, clocks, scan in, scan out
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set scan_chains {
  {core0 {core_clk} scan_in[8]  scan_out[8]}
  {core1 {core_clk} scan_in[9]  scan_out[9]}
  {cfg   {cfg_clk}  scan_in[10] scan_out[10]}
  {dma   {dma_clk}  scan_in[11] scan_out[11]}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The column holds 1.37 mm2 of cells in 2.69 mm2, and at a density of 0.65
# the placer packed them into a block that left 12,395 overflows after ten
# rounds of global routing (run top-06)
set place_density      0.55
# Global placement is timing driven, with the pins' nets: top-11's placement
# (-skip_io, under which the placer runs neither its timing-driven nor its
# routability-driven mode) read -14.0 ns after the repair to the slew limit,
# with over half of each failing path's delay in buffers along long wires
set place_timing_driven 1
set scan_band          40.0

# Full setup repair at placement made no pass in 17 minutes on the top's 5285
# failing endpoints, so placement repairs only the worst path of each group.
# After the tree the repair covers every failing endpoint, with its passes
# capped, once the chains of rebuffer cells that the placement repair strung
# are taken out (run top-07: sixteen in a row on the worst path).
set setup_repair       2
set post_cts_setup_repair 1
set setup_repair_passes   3000
set remove_rebuffer_chains 1

# Hold is repaired in a stage of its own with the fast corner alone loaded,
# since with both corners the bank clocks take the slow corner's latency up
# to the divider at the fast corner too (run top-07: 6,938 hold buffers).
set hold_session       fast
# A margin of 0.05 ns left 7 scan inputs of the partitions 0.055 ns short in
# functional mode at sign-off (top-11), after routing lengthened their
# clocks' paths. At 0.10 ns, shift-mode hold came to +0.019 ns at sign-off
# (top-18) and +0.010 ns on a clean rebuild, so the margin is 0.12 ns.
set hold_margin        0.12
# and again with the scan shift constraints, in a second pass of that stage
set hold_shift_sdc     flow/sdc/issoire_l2c_shift.sdc
# Crossings into the partitions repair hold against a larger uncertainty:
# launch clock, capture clocks and the uncertainty, in place of the
# constraints' 0.05 ns. A partition's Liberty view holds its own clock tree
# inside fixed hold constraints, which the top's 5% late derate does not
# reach. Flat timing of top-17 derated that tree (0.77 ns behind the clock
# pin at the fast corner, and the partition's hold cell early) and read hold
# -0.017 ns on 12 crossings from the crossbar into the partitions, where
# sign-off over the views read the top met (+0.027 ns). 0.07 ns is 5% of the
# partition's slowest port-register clock path (1.45 ns, slow view).
set partition_hold_uncertainty {core_clk {bank_clk0 bank_clk1 bank_clk2 bank_clk3} 0.12}
proc apply_partition_hold_uncertainty {} {
  if {![info exists ::partition_hold_uncertainty]} {
    return
  }
  lassign $::partition_hold_uncertainty from to value
  set_clock_uncertainty -hold $value -from [get_clocks $from] -to [get_clocks $to]
  utl::report "hold uncertainty $value ns from $from to $to"
}
# and setup after the tree with the slow corner alone, as sign-off reads it
set repair_corners     slow

# ----------------------------------------------------------------------------
# Wire estimates and electrical repair
# ----------------------------------------------------------------------------
# On top-08's routed nets whose global-route estimate exceeded 80 fF (2,506
# nets), sign-off's extraction read a median of 1.27 times the estimate at
# the typical corner, and its slow corner scales that by 1.12: 1.4 in all.
# Repair at the slow corner sees that; the fast corner keeps the platform's
# values, which read short nets high. Sign-off then found sg13g2_buf_1
# fanout trees at 200 to 400 fF (slews up to 2.5 ns, 832 slew misses), and
# the fanout trees are built to a slew of 0.75 ns at the slow corner
# instead of the Liberty limit of 2.5 ns.
set wire_cap_scale         {slow 1.4 fast 1.0}
set repair_max_transition  0.75
# The electrical repair after the tree releases test_mode as well as the scan
# enable (top-10: 22 slews up to 4.05 ns on the test_mode net)
set repair_release_ports   {test_mode}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The partitions' abstracts carry no antenna values: diodes stand beside
# their input pins and beside the gates that their outputs drive
set diode_partitions       {l2c_bank}
set antenna_ratio_margin   10
# and two rounds of repair on the detailed routes: the repair on the global
# routes stopped with GRT-0232 (top-10), and top-11 left 372 nets over the
# ratio without either
set route_antenna_rounds   2

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------
# The ECO stage (make top-eco, a trial that top-final does not take yet)
# loads the slow corner alone (route.mk) and repairs every failing setup
# endpoint on the extracted wires, its passes capped. A trial
# on top-12's routed database with sign-off's slow-corner SPEF read -2.375 ns
# (sign-off: -2.354), and electrical and setup repair took it to -0.939 ns
# with 52 buffers, 729 resized cells and 283 pin swaps, before any routing.
set eco_setup_tns       100
set eco_setup_passes    2000
set antenna_eco_rounds  2
# The hold cells of the routed trim stage, and the setup margin of the
# routed sizing stage, which covers the change from the resized cells' old
# routes to their new ones (the trial stage above keeps it too)
set eco_hold_margin     0.02
set eco_setup_margin    0.05

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Paths through the partition stay unconstrained until its Liberty views
# exist, so the endpoint check waits for them.
set check_unconstrained 0
