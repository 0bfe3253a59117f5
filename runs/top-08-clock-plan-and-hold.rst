.. ============================================================================
.. top-08-clock-plan-and-hold.rst : top clock plan, late crossing registers
.. and hold repair with one corner
.. ============================================================================

=====================================================================
Run top-08: clock plan, late crossing registers, hold with one corner
=====================================================================

1 Run
=====

The top RTL is that of commit ff552a1 (synthesis hash ``3a30f2862779``),
placed as in top-07 (density 0.55) over the partition of route-05. The
placement was made again from the floorplan because a settings edit changed
the stage hashes; it ended at core_clk -2.837 ns, against -2.839 ns in
top-07. From the clock tree to detailed routing, the flow is that of commit
35e1b48, and the finish stage that of commit 8051059: every
stage ran under make on 8 threads, and the route and finish stages ran with
the flow's own targets (top-07's ran outside make). The partition's views
are route-05's.

2 Diagnosis from top-07
=======================

top-07's sign-off showed three causes behind most of its misses.

- **Hold repair with both corners loaded.** The crossbar's registers into a
  partition carried up to seven ``sg13g2_dlygate4sd3_1`` each (6,938 hold
  buffers), and sign-off then read 1.0 ns of spare hold on them at the fast
  corner and 1.33 ns of lost setup at the slow one:

  .. code-block:: text

     8.097 ^ u_xbar.bank_req_wdata[115]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     9.757 v hold19706/X (sg13g2_dlygate4sd3_1)
     ...
    15.285 v hold19709/X (sg13g2_dlygate4sd3_1)
    -1.3327   slack (VIOLATED)

  The same placed database read with both corners and with the fast corner
  alone gave a worst hold of -1.574 and -0.718 ns on
  ``u_xbar.bank_req_wdata[65]`` into ``u_bank0``. With both corners loaded,
  the bank clocks' latency up to the divider is taken from the other
  corner: at the slow corner the core clock multiplexer read 0.413 ns, its
  fast value, and at the fast corner 0.847 ns, its slow value.

- **Bank clock path.** The partition clock pins were reached at 3.04 ns at
  the slow corner: the divider hung on the core_clk pin's buffer, the core
  clock multiplexer was a ``sg13g2_mux2_1`` (0.58 ns), and each stop gate
  (``sg13g2_slgcp_1``) drove its route to the partition alone, 1.02 ns at a
  slew of 1.42 ns, behind which the net repair put a wire buffer of 0.5 ns.

- **Crossing registers not clocked late.** The specification's latency
  budget puts the crossbar's registers into the partitions at the late end
  of core_clk, near the partitions' port registers; top-07 clocked them
  with every other register.

3 Changes
=========

- The clock roots stage (``flow/issoire_l2c/clock_roots.tcl``) hangs the
  divider on the core clock multiplexer's output, makes every clock
  multiplexer a ``sg13g2_mux2_2``, sets the divider, its buffer, the bank
  clock multiplexers and the stop gates down together at the die centre
  (2,471.5, 1,100.0 um), takes out the tree's buffers behind the divider and
  the net-repair buffer ahead of each partition pin, puts a ``sg13g2_buf_16``
  beside each stop gate, moves the divider's two data loads behind a buffer,
  and clocks the 1,260 registers that drive partition inputs late. It
  measures with the slow corner alone.
- The repair after the tree reads the slow corner alone, takes out 32
  chained ``rebuffer`` cells and repairs every failing endpoint (passes
  capped at 3,000).
- Hold is repaired in a new stage, ``4_3_hold``, with the fast corner alone
  loaded and the scan enable released. The global route stage of the top
  repairs no hold.

Two trials of the clock roots stage failed before this run and are kept
here: remove_buffers, given names that get_cells did not match, removed all
14,598 buffers of the top, the clock trees' too, and in the repair stage a
list given as one argument removed 17,590. Both stages now take buffers out
by name, and fail if more buffers go than were meant.

A trial of repeaters on the 1,071 um from the core_clk pin's buffer to the
multiplexer at the centre took the divider's clock pin from 0.67 to
0.88 ns, so that route keeps the pin buffer alone.

4 Clock roots
=============

The stage's own report, at the slow corner with placement parasitics:

.. code-block:: text

   1260 crossing registers drive the partitions' inputs
   323 leaf branches clocked late with 712 cells
   u_bank0: crossing registers at 2.551 to 2.643 ns, target 2.650 ns
   u_bank3: crossing registers at 2.550 to 2.643 ns, target 2.650 ns
   buffers: 14598 at the start of the stage, 14987 at its end

The bank clock reaches ``u_bank0/bank_clk`` at 1.796 ns (top-07: 3.04 ns
after routing), against the budget's 1.7 ns:

.. code-block:: text

   0.133   11.590 ^ clkbuf_pin_core_clk13393/X (sg13g2_buf_16)
   0.474   12.064 ^ u_cru.u_core_clk_mux.u_mux/X (sg13g2_mux2_2)
   0.395   12.459 ^ u_cru.bank_div_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.152   12.611 ^ u_cru.u_bank_div_buf.u_buf/X (sg13g2_buf_8)
   0.176   12.787 ^ u_cru.u_bank0_clk_mux.u_mux/X (sg13g2_mux2_2)
   0.210   12.997 ^ u_cru.u_bank0_gate.u_gate/GCLK (sg13g2_slgcp_1)
   0.157   13.155 ^ clkrep_u_cru.u_bank0_gate.u_gate_113397/X (sg13g2_buf_16)
   0.069   13.224 ^ u_bank0/bank_clk (l2c_bank)

The partition's slow view adds 0.727 to 0.835 ns to its port registers, so
they lie at about 2.5 to 2.6 ns, beside the crossing registers. On this
database, before any hold repair, the fast corner alone reads the crossings
into the partitions at +0.063 to +0.147 ns of hold slack, where top-07's
placed database read -0.718 ns; 124 paths missed hold at the fast corner,
most of them from cfg_clk into core_clk and the partitions' scan inputs.

5 Repair, hold, routing
=======================

========================  ==========  =========  ========  ===========================
Stage                     WNS ns      TNS ns     Hold ns   Notes
========================  ==========  =========  ========  ===========================
after the tree, roots     -3.515      n/a        n/a       slow corner alone
repair (4_2)              -2.894      -13,229    n/a       12,625 failing endpoints at
                                                           the start, -4.654 ns
hold (4_3), fast alone    n/a         n/a        +0.047    350 endpoints, 335 hold
                                                           buffers (top-07: 6,938)
global route (5_1)        -3.268      -12,035    -0.825    overflow 38 (top-07: 2,193);
                                                           both corners loaded
detailed route (5_2)      -0.772      -193       -0.630    0 markers after five passes
                                                           (35,733, 6,045, 5,287, 52,
                                                           0); flow's own extraction
========================  ==========  =========  ========  ===========================

The hold figures of the route rows come from sessions with both corners
loaded, which read the bank clocks wrongly as described above; sign-off's
figure is in section 6. Detailed routing took 25 minutes. The finish stage
counts 813 nets over the antenna ratio: the top's route stages still add no
diodes beyond one at each top-level input.

6 Sign-off
==========

The first GDS of this run lacked the partition's LEF: the finish stage gave
KLayout its path relative to the project, KLayout read it relative to the
DEF's folder, made a dummy macro, and placed the mirrored partitions
elsewhere, so sign-off's LVS reported:

.. code-block:: text

   fail gds/cells: 6 cells differ between the GDS and the database: u_bank1
   (l2c_bank) is not at (937.44, 549.99) in the GDS, ...

That sign-off run was stopped, the finish stage now gives absolute paths,
and the figures below come from ``signoff run --record`` on the second
stream.

Passed: lock, design, bench, placement, grid, structure, coverage, macros,
crossings, equivalence, parasitics (every net connected; top-07 had 477
open), corners, constrained, exceptions, SDC, power, IR drop, gatesim,
mutants, the comparison with the RTL, routing (top-07: 208 shorts and 689
rule misses) and LVS (top-07: 62 shorts). Open:

.. code-block:: text

   fail cells: 64410 cells (at most 48000), buffers and ties aside
   fail nets: 813 nets break an antenna rule: net15240 on Metal4 at
        fanout14661/A (ratio 369.43, at most 200.00), ...
   fail slew/func/slow_1p08V_125C: 832 pins over; worst _139343_/A 4.487 ns
   fail capacitance/func/slow_1p08V_125C: 363 pins over; worst
        u_wmb.wmb_bank_wdata[91]$_DFFE_PN0P_/Q 569.6 fF (at most 300)
   fail recovery/func/slow_1p08V_125C: -3.2126 ns, 9112 of 12227 endpoints
   fail setup/func/slow_1p08V_125C: -5.1542 ns ... 8073 of 27974 endpoints
   fail hold/func/fast_1p32V_m40C: -0.038018 ns ... 8 of 27934 endpoints
   fail hold/shift/slow_1p08V_125C: -0.18607 ns ... 12 of 27961 endpoints
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4695 ns (at most 1.2),
        u_cru.bank_div_q$_DFF_PN0_/CLK at 1.694, mean 3.163

The worst setup path runs through three ``sg13g2_buf_1`` fanout buffers
that routing loads with 204 to 239 fF (1.02 to 1.26 ns each) and two more
at 224 and 251 fF; the repair after the tree sized these trees on
placement estimates, and the top has no stage that repairs on its routed
wires. The hold misses at the fast corner are between cfg_clk and core_clk
registers; none is on a crossing into a partition.

The kit's DRC on the GDS passed every deck in 83 minutes (front and back
end, wells, and the extra decks; sign-off notes that density was not
checked), with the partitions as black boxes checked by their own run; the
routing check and LVS also pass. The run ends SIGNOFF OPEN once the pending
rows of the items it now passes are removed: size, antenna, slack, clocks,
electrical, levels (the partition is OPEN) and the throughput goal.

7 Own checks
============

Scan shift passes on the final netlists for all 12 chains (chain 8 failed
in top-07). Hold buffers take 0.35% of the top's cell area (335 buffers).
The flat checks read both sign-off runs' netlists and extraction (top-08,
route-05), both modes and corners:

.. code-block:: text

   flat-timing: FAIL setup WNS -5.154 ns (func/slow core_clk), hold WNS
     -0.414 ns (shift/slow scan_clk); 13 faults
   recovery-removal: FAIL 26315 endpoints, recovery WNS -3.213 ns,
     removal WNS +0.237 ns
   clock-insertion-skew: FAIL insertion/skew ns: core_clk 3.14/0.76,
     bank_clk0 3.91/0.27, bank_clk1 3.93/0.27, bank_clk2 3.89/0.27,
     bank_clk3 3.91/0.27, cfg_clk 0.90/0.02, dma_clk 2.10/0.29
   crossing-skew: FAIL spread ns: u_bank0 0.924, u_bank1 0.955,
     u_bank2 0.924, u_bank3 0.945

top-07 read setup -23.2 ns, recovery -17.1 ns and bank clock insertion of
9.0 to 10.4 ns. The bank clocks now meet their budget. On the routed wires
the crossbar's registers arrive at 2.88 to 3.14 ns and the partitions' port
registers at 3.77 to 3.84 ns: the stage's target, taken at placement
estimates (partition pins at 1.80 ns), falls short by about 0.8 ns once the
routes from the die centre to the partitions are extracted, and the cap of
2.7 ns on core_clk keeps the crossing registers from following them.

8 ECO trial on the routed top, stopped
======================================

The partition's ECO stage in the form of trial route-06c (run record
bank-eco-trials), with hold left to the fast-corner stage, was started on
top-08's detailed route in a separate build folder. Its own extraction,
written in a session of its own and read for each corner, gave the slow
corner's worst setup as -5.154 ns, as sign-off does; the detailed route
stage's report of -0.772 ns comes from an extraction inside that stage's
session, which the flow does not otherwise use. The trial split 1,325
drivers over 85% of the load limits, put diodes at 697 gate pins over the
antenna ratio, and its setup repair ended at -4.251 ns on estimated wires;
its incremental global route of 14,246 touched nets had not ended after 25
minutes, and the trial was stopped before the end of the session. A repair
of the top on its routed wires needs fewer touched nets in each pass.

9 Next
======

- A repair stage of the top on its routed wires: the partition's ECO stage
  with hold left to the fast corner alone.
- Antenna diodes at the top, on the nets into the partitions and wherever
  the routed check finds a gate over the ratio.
- Some paths miss without any routed load: at placement estimates after the
  tree, l1p_rsp_ready, with its input delay of 2.3 ns, runs through 4.2 ns
  of logic to ``u_l1_port.u_prog_beats.row_select_q[8]`` (-3.52 ns). Such
  paths need changes of the RTL, each with its report line.
