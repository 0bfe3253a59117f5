.. ============================================================================
.. top-13-shift-clocks-and-views.rst : cfg_clk and dma_clk trees delayed to
.. the core tree, partition views with their wires, routed slack read from an
.. extraction of its own (run top-13); spread pins as trials (runs top-14 and
.. top-15)
.. ============================================================================

=====================================================================
Runs top-13 and top-14: shift-mode clocks, partition views, pins
=====================================================================

1 Runs
======

Both runs take the top RTL of commit ff552a1 (synthesis hash
``3a30f2862779``) over route-07d's partition, whose Liberty views were
written again by the views stage of commit a0ce0f2 (section 3).

- **top-13** ran the flow of commit a0ce0f2 (the clock roots stage of
  commit d1b6735 and the views stage of a0ce0f2) from the clock tree stage
  on, over top-12's detailed placement, under make on 8 threads. Commit 819e4b7 changed only a constant of the
  clock roots stage that the core_clk insertion cap overrides (every
  crossing register's target stayed 2.650 ns); the stage's hash was
  rewritten for it. Sign-off ran on commit 819e4b7.
- **top-14** ran the same flow with the pins spread over the column's
  width (section 5), from the floorplan on, in a separate checkout and
  build folder. It is a trial and is not landed: its floorplan change is
  not in the repository.

2 Diagnosis from top-12
=======================

A session of OpenROAD on top-12's final database with sign-off's
slow-corner SPEF read -2.377 ns on 2,431 failing endpoints (sign-off:
-2.354 ns on 2,443). Three causes were found in it, one at a time.

**Hold cells of the shift pass on functional paths.** The hold stage
inserted 314 cells in its functional pass and 906 in its shift pass. 149
of the failing endpoints had hold cells on their worst path: 4 of them
cells of the functional pass, 147 cells of the shift pass, among them
dma_wready (five cells, 3.34 ns of delay at the slow corner, output setup
-0.709 ns), ``u_cfg_port.u_regs.ack_rdata[11]`` (nine cells, 5.73 ns) and
the four dma_clk to core_clk maximum-delay misses (five cells each). In
shift mode scan_clk clocks every domain, and the tree builder had given
cfg_clk's and dma_clk's small trees 0.94 and 1.33 ns of insertion against
core_clk's 2.66 ns (top-12's own clock check), so every path from those
two domains into core_clk registers, and every port whose budget is taken
at a core_clk register, needed up to 1.7 ns of hold padding there. The
specification's latency budget puts cfg_clk and dma_clk registers at
2.4 ns.

**Port nets detoured at the south edge.** The worst path's input net
(dma_arlen[0] to its input buffer 120 um away) read 183 fF in sign-off's
extraction against 12 fF in the estimate of the repair after the tree,
where the path had +0.855 ns. The cells had not moved (their positions
are the same from the hold stage to the final database); the routed net
runs about 900 um around the crowded pin field. The pin placer had packed
the south edge's 563 pins into 300 um of the column's 1,190 um, at its
least distance of two tracks (104 pins in each 50 um), and the north
edge's 397 into 200 um; 108 of global routing's 127 overflows lay along
the south stretch. 905 port nets had a median of 27 fF, the worst 256 fF.

**Slack read from an extraction inside the stage's session.** The detailed
route stage reported -0.491 ns at the slow corner from an extraction in
its own session; the ECO trial, which writes the extraction out in a
session of its own and reads it back, read -2.375 ns on the same routes.
The partition's views were written the same way: the slow view gave the
partition's clock tree path from bank_clk as 0.82 to 0.93 ns, and the
fast view an input hold of 0.03 ns, while top-12's flat timing put the
partitions' port registers about 1.7 ns behind their clock pins and found
hold misses of up to 0.066 ns on 160 crossings into them that sign-off,
reading the views, did not see. Written from the same extraction read back
for each corner, the views give:

.. code-block:: text

   pin, arc                          slow before   slow now   fast before   fast now
   bank_clk, min_clock_tree_path       0.820        1.223       0.364        0.566
   bank_clk, max_clock_tree_path       0.928        1.448       0.410        0.676
   req_wdata[3], hold_rising           0.041        0.364       0.029        0.228
   req_wdata[3], setup_rising          0.037       -0.286       0.000       -0.198
   rsp_data[5], rising_edge            1.364        2.074       0.592        0.910

3 Changes
=========

- **cfg_clk and dma_clk trees delayed towards the core tree** (commit
  d1b6735, clock roots stage): buffers (``sg13g2_buf_4``) right behind each
  clock's test multiplexer delay its whole tree until its registers' mean
  arrival reaches the core_clk registers' mean, at most the budget's
  2.4 ns. One buffer measures the step, a first round adds 80% of the
  count that the step gives and a second round closes the gap rounded
  down (timing the whole top after each buffer took half a minute). Port
  budgets are taken at a port register's clock pin, so they move with the
  tree; the crossings to and from core_clk are bounded without clock
  latency.
- **Slack after detailed routing** is read from ``extract.tcl`` run in a
  session of its own and read back for each corner (commit d1b6735), as
  the ECO stages already did; the partition's ECO stages report the same
  way (commit a0ce0f2).
- **Partition views with their wires** (commit a0ce0f2): the views stage
  extracts in a session of its own and reads the SPEF of the view's corner
  before ``write_timing_model``. Every top stage from the clock tree on
  reads the new views.

4 Results of top-13
===================

Stage figures against top-12 (same RTL, placement and partition layout).
The rows after the tree are the flow's own reports (slow corner alone
after the repair, both corners at global route); the detailed route row
is now read from an extraction of its own; the last rows are sign-off's.

.. code-block:: text

   stage                                     top-12                     top-13
   cfg_clk, dma_clk registers' mean (roots)  0.87, 1.15 ns              2.39, 2.29 ns (12 and 9 buffers)
   repair after the tree (slow alone)        -1.524 ns, TNS -1,745      -1.524 ns, TNS -1,756
   hold buffers (func, shift)                314, 906                   794, 323
   global route: setup, TNS                  -1.563 ns, -3,194          -1.482 ns, -3,131
   global route: overflow, wire length       127, 8.97 m                138, 8.94 m
   detailed route: passes to 0 markers       7 (145 left after 4)       8 (223 left after 4)
   antenna nets, rounds                      287 -> 6 -> 0              304 -> 3 -> 0 (399 diodes)
   detailed route stage's slack report       -0.491 ns (in-session)     -1.115 ns, TNS -582.3 (own session)
   sign-off setup, slow corner               -2.354 ns, 2,443 ends      -1.138 ns, 2,121 ends
   sign-off setup TNS, slow corner           -723.5 ns                  -589.6 ns
   sign-off core_clk, dma_clk, cfg_clk       -1.073, -2.354, -0.304     -1.138, -0.521, +1.645
   sign-off max-delay crossings              -0.814 ns (4 ends)         +1.152 ns

The functional pass of the hold stage found 829 endpoints instead of 353.
The partitions' views now ask 0.23 ns of hold at their inputs at the fast
corner where they asked 0.03 ns: a session on the database before the
hold stage (fast corner alone, placement parasitics, scan enable free, as
the stage runs) counts 829 endpoints within the 0.1 ns margin with the new
views, 556 of them partition inputs, 37 scan inputs and 236 others, and
with top-12's views the same 37 and 236 but 44 partition inputs. The shift
pass found 257 endpoints instead of 488.

Sign-off (``signoff run --record`` on commit 819e4b7, 90 minutes at -j 8
beside top-14's detailed route, DRC most of it) ends SIGNOFF OPEN
issoire_l2c: 26 checks pass and none fails, among them routing, DRC
(density not checked), LVS, antenna, electrical, IR drop, power,
parasitics, equivalence, RTL comparison, bench, gatesim, coverage, mutants,
crossings, structure, SDC and levels; size, slack, clocks and goals stay
open under their pending rows. Setup misses by 1.138 ns at the slow corner
on 2,121 endpoints (TNS -589.6 ns); every other timing item is met: hold
+0.026 ns (functional) and +0.080 ns (shift) at the fast corner,
typical-corner setup +0.597 ns, recovery +1.286 ns, the outputs and the
crossings' maximum delays. It reads a wire length of 6.84 m, a placed cell
area of 1,719,300 um2 and 354.3 mW. In shift mode one of 12,640 port
registers lies more than 1.2 ns from the scan_clk registers' mean (374 in
top-12): the bank clock divider (u_cru.bank_div_q, 1.465 ns against a mean
of 2.907), whose clock pin the clock plan takes early from the core_clk
trunk.

The worst path is an L1 data port input (the reference register's clock
at 2.231 ns plus the 2.3 ns budget), through an ``sg13g2_nand2_1`` on
105 fF:

.. code-block:: text

   2   53.6817    0.1062    0.0759    4.6064 ^ l1d_rsp_ready (in)
   2   40.0772    0.1402    0.2353    4.8417 ^ input52250/X (sg13g2_buf_2)
   ...
   8  117.8328    0.0639    0.1953    6.9942 ^ place34678/X (sg13g2_buf_16)
   1  105.0260    0.9769    0.8364    7.8306 v _232275_/Y (sg13g2_nand2_1)
   1   15.7148    0.3157    0.4425    8.2731 ^ _232276_/Y (sg13g2_o21ai_1)
                                      -1.1384   slack (VIOLATED)

The failing setup endpoints by unit (OpenROAD on the final database with
sign-off's slow-corner SPEF, no derating: -1.115 ns, 2,119 endpoints, TNS
-582.3 ns; count, TNS in ns, worst slack in ns):

.. code-block:: text

   u_dma_port.u_issue          315    -86.4   -0.528
   u_wmb.data_q                256    -98.8   -0.653
   u_l1_port.u_prog_beats      233   -119.8   -0.915
   u_l1_port.u_data_beats      205    -42.7   -1.115
   u_xbar.bank_req_wdata       133    -15.7   -0.392
   u_wmb.wmb_bank_wdata        108    -24.9   -0.604

212 of them miss by more than 0.5 ns and 1,316 by more than 0.2 ns. Their
worst paths start at the write-merge buffer's valid bits (697), the DMA
issue registers (354), the configuration sweep (185), the L1 data port's
write address (176), the L1 ports' row and data beat registers (262) and
the core_clk inputs l1p_rsp_ready, mem_req_ready, l1d_rsp_ready and
mem_rsp_valid (320). Four hold cells lie on them (two of each pass of the
hold stage), on those inputs and on DMA port inputs, such as an
``sg13g2_dlygate4sd3_1`` of 0.81 ns behind dma_awaddr[21], whose port net
reads 115 fF.

Own checks on top-13 over route-07d (``make`` targets): scan shift passes
on all 12 chains; recovery +1.286 ns and removal +0.187 ns on 26,315 reset
endpoints; clock insertion and skew within their limits (core_clk
2.46/0.43 ns, cfg_clk 2.50/0.03, dma_clk 2.40/0.17, bank clocks 3.54 to
3.59/0.24); hold buffers 1.06% of the top's cell area (1,117); flat setup
-1.138 ns on core_clk (2,108 endpoints) and -0.521 ns on dma_clk (13); flat
hold -0.008 ns on 2 bank_clk0 endpoints at the fast corner (top-12: -0.066
ns on 160), shift mode met (top-12: -0.288 ns); crossing registers 1.18 to
1.25 ns apart; the partition's utilization 52.3%.

5 Trial top-14: pins spread over the column
===========================================

The floorplan stage gave ``place_pins`` a least distance that lets the
larger edge's pins fill 85% of the column's width on the two vertical pin
layers (7 tracks instead of 2): the south edge's 563 pins then stood over
1,270 um, at most 60 in each 100 um, and the north edge's 397 over 730 um.
The change to the floorplan stage, in place of the least distance of 2:

.. code-block:: tcl

   set pin_fill 0.85
   set column_span [expr {$column_x2 - $column_x1 - 2 * $margin}]
   set most_pins [expr {max([llength $north], [llength $south])}]
   set pin_tracks [expr {max(2, int($pin_fill * [llength $pin_layers] * $column_span / ($most_pins * $site_width)))}]
   place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance $pin_tracks -min_distance_in_tracks

The rest of the flow was top-13's. Figures against top-13:

.. code-block:: text

   stage                                     top-13                     top-14
   detailed placement, after its repair      (top-12) -1.566, TNS -1,638  -1.375 ns, TNS -1,429
   repair after the tree (slow alone)        -1.524 ns, TNS -1,756      -1.505 ns at the start, TNS -2,282 after
   hold buffers (func, shift)                794, 323                   1,035, 177
   global route: setup, TNS                  -1.482 ns, -3,131          -1.606 ns, -3,726
   global route: overflow, wire length       138, 8.94 m                0, 8.72 m
   detailed route: markers by pass           32,943 6,709 5,996 223     30,870 5,659 4,950 42 2 2 0
                                             87 51 48 0
   detailed route stage's slack report       -1.115 ns, TNS -582.3      -1.184 ns, TNS -903.7
   sign-off setup (slack check only)         -1.138 ns, TNS -589.6      -1.184 ns, TNS -903.9, 2,524 ends
   sign-off dma_clk, core_clk                -0.521, -1.138             +0.712, -1.184
   sign-off hold, fast corner (func)         +0.026 ns                  -0.050 ns on 2 (scan_in[1] into u_bank0)

The spread pins removed the global router's overflow and the DMA port's
misses, and the detailed router converged in seven passes; but core_clk
lost 0.05 ns and 314 ns of TNS, and the repair after the tree ended with
a larger TNS than it started with (the endpoint count rose from 4,221 to
5,110 at its 1,700th pass). The L1 ports' pins, spread from 200 to 730 um
on the north edge, may be the cause; the DMA port's pins are all on the
south edge. top-14's sign-off ran only its parasitics, slack and clocks
checks.

A third trial, top-15, placed the pins as top-13 did, held the north
edge's pins where they were (``place_pin`` on each) and placed the south
edge's again at 7 tracks. It was stopped after its detailed placement
stage, where the repair of each group's worst path started from -2.565 ns
(3,221 endpoints) and ended at -1.960 ns, TNS -2,027 ns; top-12's
placement, which top-13 keeps, ended that repair at -1.566 ns, TNS
-1,638, and top-14's at -1.375 ns, TNS -1,429. One placement of each is
too few to tell the pin edges' share from the placer's spread between
runs.

6 Open
======

- Setup at the slow corner: -1.138 ns on 2,121 endpoints. The core_clk
  paths are spread over the L1 ports, the write-merge buffer, the DMA issue
  path and the crossbar: the logic into the L1 ports' row registers
  through the crossbar's response selection, the write-merge buffer's head
  selection and the DMA issue path need RTL changes with these report
  lines as their reason, and cells that end on long routed nets (the worst
  path's ``nand2_1`` on 105 fF) need repair on the routed wires, which the
  ECO stage trial of top-12 could not yet route back.
- The DMA port's inputs (-0.521 ns): spreading the pins fixed them in
  top-14 but cost core_clk TNS, and spreading the south edge alone read
  worse at placement in top-15 (section 5); the pin edges need more than
  one placement each to judge.
- The hold stage repairs with the fast corner alone and so puts delay
  cells on paths that are critical at the slow corner (four cells on
  failing paths in top-13).
- In shift mode the divider lies 1.44 ns before the scan_clk mean, since
  the clock plan takes it early; the clocks row stays open.
- Crossing registers 1.18 to 1.25 ns apart (design review I3): the
  partition's tree puts its port registers at its leaves, 1.22 to 1.45 ns
  behind its clock pin, and core_clk's insertion limit caps the crossbar's
  registers at 2.7 ns.
- Size (64,410 cells against 48,000) and throughput (2,567 MB/s against
  5,600) are unchanged: both need RTL work.
