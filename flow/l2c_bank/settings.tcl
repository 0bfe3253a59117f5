# ============================================================================
# settings.tcl : floorplan and scan targets of the bank partition
# ============================================================================

set design             l2c_bank

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The growth is the placed cell area after routing over the synthesized
# area with scan flops: 445,150 over 354,834 um2 in release 1.0 (route-07d's
# 1.277 left it at 55.5%). The core height is rounded down to whole rows, so
# the partition lands at the target or just above it.
set target_utilization 0.56
set utilization_window {0.50 0.60}
set placement_growth   1.254
# One site under 240 um: at 240 the die of 273 rows came to 1,942,003 um2,
# 3 um2 over the specification's die-area goal of 1,942,000
set column_width       239.5
set core_margin        {7.68 7.56}
set macro_halo         10.0
set min_channel        40.0
set min_band           60.0
set pin_layers         {Metal3}
set pin_region_top     560.0

# The check of the placed partition scales its cells by the growth from
# detailed placement to routing (route-07d: 0.452 placed, 0.523 routed) and
# holds the result to the window; the die stays within the specification's
# outline.
set routing_growth     1.157
set die_area_max       1942000

# Die edge of the signal pins, first matching pattern wins
set pin_sides {
  * east
}

# Orientation of each macro kind, by master
set macro_orientation {
  RM_IHPSG13_1P_2048x64_c2_bm_bist R0
  RM_IHPSG13_1P_64x64_c2_bm_bist   MX
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
set min_routing_layer  Metal2
set max_routing_layer  Metal5
set supply_pin_layers  {TopMetal1}
set grid_layers        {Metal1 Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Scan chains: name, clocks, scan in, scan out
# ----------------------------------------------------------------------------
set scan_enable_port   scan_en
set scan_chains {
  {bank0 bank_clk scan_in[0] scan_out[0]}
  {bank1 bank_clk scan_in[1] scan_out[1]}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.58
set scan_band          40.0
set port_register_margin 12.0
set port_register_depth  150.0
set port_register_gap    12.0
# The port registers are clocked from a branch of their own off the pin's
# root buffer, ahead of the tree's leaves (cts.tcl). The branch stops growing
# once its earliest register lies within this much of the latest other clock
# pin at the slow corner on placement estimates. Routing shortens the other
# pins more than the branch (route-12: branch 0.96 to 1.03 ns on estimates
# and 0.84 ns in the slow view, latest clock pin 2.01 and 1.47 ns), so 1.0 ns
# here left the branch 0.63 ns (route-12) and 0.53 ns (route-13) ahead of the
# latest clock pin after routing, inside the skew limit of 0.7 ns.
set port_register_branch 1
set port_register_skew   1.0
# Only a gross imbalance is corrected on estimates: a step of 0.1 ns took
# the branch from 0.25 to 0.10 ns of spread on estimates, and it came out at
# 0.22 ns after routing
set branch_balance_step  0.15
set setup_repair       1
# Clock tree: repeaters 330 um apart took a level off the tree's path (6 to
# 7 buffers down to 5 to 6) and 0.1 ns off its bulk on estimates. At 400 um
# the builder left the eight level-3 buffers of route-12 driving 16 loads
# each, against the fanout limit of 8, which sign-off's electrical check
# failed; cts.tcl now stops on such a net. Leaves
# later than the bulk's 98th percentile by more than the margin are driven
# again from an earlier tree net (cts.tcl), which took the SRAM clock pins
# and the O-stage registers from 2.08 to 1.77 ns on estimates.
set tree_buffer_distance 330
set late_leaf_margin     0.05
set late_leaf_ns_per_um  0.0004


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set check_unconstrained 1

# ----------------------------------------------------------------------------
# Wire estimates, antennas and the ECO stages
# ----------------------------------------------------------------------------
# Sign-off's extraction read long nets about 1.3 times the platform's
# estimate at the typical corner, and the slow corner adds 12% (top-08's and
# route-05's routed nets whose global-route estimate exceeded 80 fF). At
# route-05 the repairs, working on the estimates, left 11 outputs over 300 fF
# and 2 slews over 2.507 ns, and 20 nets over the antenna ratio of 200 after
# repair with a margin of 10 at global route.
set wire_cap_scale         {slow 1.4 fast 1.0}
set antenna_ratio_margin   30
# The ECO stages' new routes left 11 nets over the antenna ratio (route-07):
# each ECO stage repairs antennas on its detailed routes
set antenna_eco_rounds     3
# route-07's ECO stages read setup +0.026 ns where sign-off read -0.005 ns
# on an input port, behind a hold delay cell that kept 0.35 ns of hold; and
# left a slew of 2.84 ns that their own extraction read under the limit.
# Slew and capacitance margins are in percent. A capacitance margin of 20%
# made the worst pin worse on route-07d's detailed route (327 fF against
# 288 fF at 10%, by the stage's own extraction), so it stays at 10%. The
# worst pin of route-07d and of its clean rebuild was an sg13g2_buf_1 that
# this repair had put on about 700 um of wire (300 fF limit), so the repair
# uses sg13g2_buf_2 (600 fF) and up.
set eco_setup_margin       0.05
set eco_hold_margin        0.03
set eco_hold_keep          0.2
set eco_slew_margin        10
set eco_cap_margin         10
set eco_repair_dont_use   {sg13g2_buf_1}
