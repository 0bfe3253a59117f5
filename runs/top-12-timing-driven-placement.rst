.. ============================================================================
.. top-12-timing-driven-placement.rst : timing-driven global placement of the
.. top, clock fanout split, antenna repair on detailed routes (run top-12)
.. ============================================================================

=====================================================================
Run top-12: timing-driven global placement of the top
=====================================================================

1 Run
=====

The top RTL is that of commit ff552a1 (synthesis hash ``3a30f2862779``),
with top-08's floorplan and scan insertion, over route-07d's views (the
partition signed off at commit 1cc1773). top-12 ran the flow of commit
5b82b60 from global placement on, under make on 8 threads. The make run was
started with the flow of commit 0ed1177, whose stage scripts and settings
are the same, and restarted between the detailed placement and the clock
tree stages, so that it read route.mk's detailed-route pass count of 8
(commit 5b82b60). Commit 307d2d6 changed only how an antenna round recovers
from DRT-0352, which top-12 did not meet; its stage hashes were rewritten
for that commit. Sign-off ran on commit 307d2d6 with the two pending rows
that top-12 closes (antenna, electrical) taken out.

2 Diagnosis from top-11
=======================

top-11's sign-off missed setup by 3.085 ns on 6,928 endpoints, spread over
every unit of the top (L1 port line buffers, write-merge buffer, memory-side
port, DMA port, crossbar). A session of OpenSTA on its sign-off database and
slow-corner SPEF reported the worst path into each of 30 endpoint groups:
in every one, buffers named by the repair for wires and fanout
(``wire*``, ``fanout*``, ``rebuffer*``, ``load_slew*``) took 3.5 to 5.4 ns
of a data path of 4.9 to 8.0 ns, for example:

.. code-block:: text

   -3.085 data 8.01 ns, buffers 3.97 ns  u_l1_port.u_data_beats.row_entry[1] -> row_data[16]
   -2.863 data 7.97 ns, buffers 4.05 ns  u_wmb.valid_q[2] -> u_wmb.data_q[71]
   -2.303 data 7.35 ns, buffers 5.44 ns  u_l1_port.u_data_beats.row_entry[2] -> line_q[0]
   -2.261 data 7.45 ns, buffers 5.07 ns  u_wmb.wmb_bank_addr[12] -> u_xbar.bank_req_wdata[377]

The detailed placement stage of top-11 read -14.0 ns before its setup repair.
Its global placement was run as ``global_placement -density 0.55
-routability_driven -skip_io``. A trial of the same command with
``-timing_driven`` added gave the same placement, to the last digit of the
placer's wire length (3.037486e+06 um at iteration 426 in both), and neither
log shows a timing-driven or routability iteration (no GPL-0100 or GPL-0040
message): with ``-skip_io`` the placer ignores the nets to the pins and runs
neither mode. Without ``-skip_io`` the same trial ran two timing-driven
iterations (GPL-0100, worst slack -5.7 ns at the first) and nine
routability iterations, and stopped in the stage's supply check, since the
placer's repair had added 20,223 buffers that no ``global_connect`` had
joined to the supplies (FLW-0004, 35,108 unconnected supply pins).

3 Changes (commit 0ed1177 and the route.mk pass count)
=======================================================

- **Timing-driven global placement** (``place_timing_driven`` in the top's
  settings): the top is placed with ``-routability_driven -timing_driven``
  and its pins' nets, the placer's own repair works to the Liberty slew
  limit (2.5 ns), and ``global_connect`` follows. The partition keeps its
  placement.
- **Clock nets over the fanout limit** are split in the clock roots stage:
  the loads of a clock net over 8 go by position into equal groups behind a
  ``sg13g2_buf_16`` each (top-11's sign-off: ``clkbuf_0_cfg_clk_int`` at a
  fanout of 16).
- **Antenna repair on the detailed routes**: two rounds
  (``route_antenna_rounds``) of ``repair_antennas`` and ``detailed_route``
  at the end of the top's detailed route stage (top-11: 372 nets over the
  ratio, none repaired).
- **Hold margin** 0.10 ns in the top's hold stage (top-11: 7 scan inputs of
  the partitions 0.055 ns short in functional mode at sign-off).
- **Detailed route passes** at the top: 8 (route.mk; top-10 left 10
  markers after 4).

4 Results
=========

Stage figures, against top-11 (same RTL, floorplan and partition views).
Placement rows are core_clk with ideal clocks and placement parasitics; the
rows after the tree are the flow's own reports (slow corner alone after the
repair, both corners at global route), and the last rows are sign-off's.

.. code-block:: text

   stage                                   top-11                     top-12
   global placement, cell area             1.37 mm2 (no repair)       1.58 mm2 (+15.2%, placer's repair)
   detailed placement, before setup repair -14.005 ns, 9,069 ends     -2.678 ns, 3,238 ends
   detailed placement, after it            -5.920 ns, TNS -19,899     -1.566 ns, TNS -1,638
   repair after the tree (slow alone)      -3.854 ns, TNS -13,449     -1.524 ns, TNS -1,745
   hold buffers (func, shift)              120, 161                   314, 906
   global route: setup, TNS                -3.257 ns, -12,561         -1.563 ns, -3,194
   global route: overflow, wire length     63, 10.25 m                127, 8.97 m
   detailed route: passes to 0 markers     5                          7 (145 left after 4, 7 after 5)
   antenna nets after routing, rounds      372, none                  287 -> 6 -> 0, 372 diodes
   detailed route stage's own extraction   -0.905 ns                  -0.491 ns
   sign-off setup, slow corner             -3.085 ns, 6,928 ends      -2.354 ns, 2,443 ends
   sign-off setup TNS, slow corner         -9,213 ns                  -723.5 ns
   sign-off core_clk setup                 -3.085 ns                  -1.073 ns
   sign-off setup, typical corner          -0.774 ns                  +0.388 ns
   sign-off recovery, slow corner          -0.444 ns, 155 ends        +1.252 ns
   sign-off hold, fast corner (func)       -0.055 ns, 7 ends          +0.050 ns
   sign-off output setup                   -1.099 ns                  -0.733 ns (dma_wready)
   sign-off output hold, shift mode        met                        -0.165 ns on 2 (scan_out[10], dma_awready)
   sign-off antenna, electrical            372 nets; 1 fanout miss    pass; pass

The sign-off's failing setup endpoints by unit (slow corner, count, TNS in
ns, worst slack in ns):

.. code-block:: text

   u_l1_port.u_prog_beats      426   -173.9   -1.073
   u_wmb                       539   -162.2   -0.681
   u_dma_port.u_issue          333   -100.6   -0.981
   u_mem_port                  248    -59.9   -0.680
   u_l1_port.u_data_beats      191    -42.8   -0.837
   u_dma_port.u_slave           11    -21.0   -2.354
   u_xbar                      150    -20.6   -0.616

The worst path is an input of the DMA port, whose cells the repairs did not
size for the routed wires (slow corner):

.. code-block:: text

   2  186.5234    0.3037    0.2697    7.0463 ^ dma_arlen[0] (in)
   2   91.0146    0.2979    0.4401    7.4864 ^ input52004/X (sg13g2_buf_2)
   3  125.6231    0.6497    0.7185    8.2049 v _188426_/Y (sg13g2_inv_1)
   1   29.9240    0.8698    0.9534    9.1582 ^ _218752_/Y (sg13g2_nor4_1)
   1   70.3219    1.0424    1.2089   10.3671 v _218756_/Y (sg13g2_nand3_1)
                                     -2.3536   slack (VIOLATED)

Its slews of 0.65 to 1.04 ns lie over the 0.75 ns to which the stages
repair, so the placement and global-route estimates of those nets read
short; top-11's flat timing had dma_clk at -2.248 ns as well. The worst
core_clk path runs from the L1 port's row register through the crossbar's
response selection back to the row register (u_l1_port.u_prog_beats,
row_entry to row_data), now with 0.41 ns of a 6.5 ns data path in
wire and fanout buffers (placement parasitics after the repair following
the tree), against 4.0 of 8.0 ns in top-11: what is left there is logic.

Sign-off (``signoff run --record`` on commit 307d2d6, 74 minutes at -j 12,
DRC most of it) ends SIGNOFF OPEN issoire_l2c: 26 checks pass and none
fails, among them routing, DRC (density not checked), LVS, antenna,
electrical, IR drop, power, parasitics, equivalence, RTL comparison, bench,
gatesim, coverage, mutants, crossings, structure, SDC and levels; size,
slack, clocks and goals stay open under their pending rows. It reads a wire
length of 6.87 m (top-11: 8.04 m), a placed cell area of 1,720,700 um2
(1,673,830) and 354.3 mW (354.0). In shift mode 374 port registers lie more
than 1.2 ns from the scan_clk registers' mean (107 in top-11), the worst a
cfg_clk register at 1.50 ns.

Own checks on top-12 over route-07d (``make`` targets, this session): scan
shift passes on all 12 chains; recovery +1.252 ns and removal +0.182 ns on
26,315 reset endpoints; clock insertion and skew within their limits
(core_clk 2.66/0.42 ns, against 2.72/0.46 in top-11); hold buffers 1.15% of
the top's cell area (1,212); flat setup -1.073 ns on core_clk (2,440
endpoints), -2.354 ns on dma_clk (12), -0.304 ns on cfg_clk (9) and -0.814
ns on 4 maximum-delay paths from dma_clk to core_clk; flat hold -0.066 ns on
160 crossings into the partitions at the fast corner and -0.288 ns on 2 to 4
scan_clk endpoints in shift mode; crossing registers 1.20 to 1.25 ns apart.
The flat sessions found 1,090 drivers without parasitics (1,120 in top-11).

The four maximum-delay misses are dma_clk to core_clk data paths into
``u_dma_port.u_issue.dma_bank_wdata``, each with up to five
``sg13g2_dlygate4sd3_1`` hold cells:

.. code-block:: text

   0.366    0.366 v u_dma_port.u_wbeat_fifo.store_q[2][55]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
   0.687    1.053 v hold56843/X (sg13g2_dlygate4sd3_1)
   0.923    2.150 v hold56844/X (sg13g2_dlygate4sd3_1)
   0.633    3.350 ^ hold56993/X (sg13g2_dlygate4sd3_1)
   0.669    4.118 v hold56994/X (sg13g2_dlygate4sd3_1)
   0.874    5.162 v hold56995/X (sg13g2_dlygate4sd3_1)
            6.169   data arrival time, against 5.356 required: -0.814

In functional mode these crossings have no hold check (the constraints make
their hold a false path), so the cells come from the hold stage's shift
pass, where both ends run on scan_clk; its margin rose from 0.05 to 0.10 ns
in top-12 and its cell count from 161 to 906. The cells' names agree: the
final netlist's 1,212 hold cells are numbered hold56270 to hold57489, 1,220
numbers for the 314 cells of the functional pass and the 906 of the shift
pass in turn, and these five are hold56843 to hold56995, past the first
314. A session that would have timed the shift-mode hold of one of these
pins on the hold stage's database was stopped unfinished after ten minutes.

The detailed route stage's antenna rounds met no DRT-0352 at the top. On a
clean rebuild of the partition at commit 5b82b60 the first ECO stage's
antenna round stopped with it after 12 diodes, and the stage failed. With
the round's new cells taken out again, the database had 120 nets without
wires, since the repair takes the wires of the nets it reroutes; with the
guides written again unmarked (commit 307d2d6) the same database routed to
0 markers and 0 antenna nets.


5 ECO trial on the routed top (not landed as a layout)
=====================================================

A session of OpenROAD on top-12's detailed route database with sign-off's
slow-corner SPEF and the slow corner alone read -2.375 ns and TNS -719.9 ns
(sign-off: -2.354 and -723.5). ``repair_design`` to the 0.75 ns slew found
86 slew, 13 fanout violations and put 52 buffers on 99 nets (-1.525 ns);
``repair_timing -setup`` over every failing endpoint, capped at 2,000
passes, resized 729 cells and swapped pins on 283 (-0.939 ns, TNS -346.9
ns, 1,625 endpoints), with ``makeBufferedNet failed`` warnings on the
annotated nets. Nets that the repair changed read without parasitics there,
so these figures are optimistic; nothing was routed.

The ECO stage was then written for the top (``make top-eco``: the partition's
ECO stage with the slow corner alone loaded, hold repair left out, and every
failing endpoint repaired with the passes capped) and run on top-12. It made
the same repairs and routed 4,874 nets again: the incremental global route
took about 25 minutes, and the detailed router went from 21,665 markers to
3,955, 3,417, 1,170, 809, 678 and 640 in its first seven passes (42
minutes). The run was stopped there, as it was not converging within the
session; top-final does not take the stage, and top-12's database stands.
Upsized cells change their pins, so every net of a resized cell is routed
again; in the crowded column that is too many. A next trial should bound the
repair (fewer resized cells, or sizes that keep the footprint) or route the
changed nets in a session that holds the others.

6 Open
======

- Setup at the slow corner: -2.354 ns on 2,443 endpoints. The DMA port's
  inputs need their cells sized for the routed wires, which an ECO stage on
  the routed top would do; it must load the slow corner alone for setup,
  since both corners mix the divided clocks' latencies. The core_clk paths
  (-1.073 ns and 2,440 endpoints) are now logic: the crossbar's response
  selection into the L1 ports' row registers, the write-merge buffer's head
  selection into its merge and into the L1 data port's write queue, and the
  DMA issue path. They need RTL changes, with these report lines as their
  reason.
- The shift pass of the hold stage needs a margin of its own (0.05 ns), or
  the dma_clk to core_clk data paths excluded, so that it does not break
  their functional maximum delay.
- Output setup -0.733 ns on dma_wready, output hold -0.165 ns in shift mode
  on scan_out[10] and dma_awready, and the shift-mode spread of the
  cfg_clk registers and the divider against the scan_clk mean (1.50 ns,
  limit 1.2).
- Crossing registers 1.20 to 1.25 ns apart (design review I3), with flat
  hold misses of up to 0.066 ns on 160 crossings into the partitions.
- Size (64,410 cells against 48,000) and throughput (2,567 MB/s against
  5,600) are unchanged: both need RTL work.
