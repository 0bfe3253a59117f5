.. ============================================================================
.. top-05-clock-roots-and-density.rst : top clock roots and column density
.. ============================================================================

=====================================================
Runs top-05 to top-07: clock roots and column density
=====================================================

1 Runs
======

The top RTL is that of commit ff552a1 (synthesis hash ``3a30f2862779``),
placed over the abstract of the partition of bank-12 (core 4,923 x 2,177 um,
column 1,213 um). top-05 is its placement, top-06 took it through the clock
tree, the new clock roots stage, repair and global routing, and top-07 places
it again at a lower density. Every stage ran on 8 threads. The clock tree of
top-06 was built over the partition's views of the first ECO pass (route-03),
not those of route-04.

2 Placement
===========

top-05 repaired only the worst path of each group and ended at core_clk
-2.833 ns (TNS -7,571 ns) and dma_clk -2.151 ns. Its worst path is dominated
by 48 single-load ``rebuffer`` cells that the repair strung in series on one
side path:

.. code-block:: text

   0.360    0.360 ^ u_wmb.valid_q[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   0.145    0.857 ^ rebuffer12614/X (sg13g2_buf_1)
   ...
   0.110    6.928 ^ rebuffer12513/X (sg13g2_buf_1)
   0.098    8.026 ^ u_wmb.out_snooped_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Removing the 144 single-load ``rebuffer`` cells of the database without any
other change took the worst slack from -2.833 to -3.347 ns on another path,
so they were left in place.

3 Clock roots
=============

On the stock tree the divider of the bank clocks hung on a leaf of core_clk
about 2 ns from the port, so the bank clocks reached the partition pins at
up to 3.1 ns, and every crossing into a partition missed hold by up to
2.9 ns at the fast corner:

.. code-block:: text

   u_bank0/req_wdata[65] (l2c_bank)        4.085    1.231   -2.855 (VIOLATED)

The repair then reached its buffer limit (RSZ-0060, 8,285 hold buffers). The
new clock roots stage hangs the divider's clock pin on the net of the
core_clk root buffer after the tree is built, as the specification's clock
latency budget asks. The bank clocks' source latency fell from 1.37 to
3.09 ns to 1.13 to 2.06 ns, and the repair ended with 7,003 hold buffers
(6.97% of the cell area), setup -4.572 ns and hold -0.016 ns at placement
parasitics.

4 Global route and density
==========================

Global routing of top-06 had not removed its overflow after 25 of 50 rounds
(half an hour), and a copy with ten rounds allowed ended with 12,395 overflows,
most of them on Metal2 and Metal4 in the column:

.. code-block:: text

   Metal2          246765        165872           67.22%             1 /  5 / 3948
   Metal4          714168        431440           60.41%             1 /  7 / 5686
   Total          2267024       1206083           53.20%            13 / 15 / 12395

The placement picture shows the cause. At a target density of 0.65 the
placer packed the column's 1.37 mm2 of cells into a block and left its
corners empty, while 0.52 would fill the column. top-07 places it at 0.55,
and the top now goes on to detailed routing after ten rounds of overflow
removal, with its detailed router limited to four passes.

5 Route of top-07
=================

top-07's clock tree and repair were built over the partition's views of
route-04. The partition's views of route-05 arrived afterwards, so ``make``
would build the top's tree again. To finish within the session, the route and
finish stages of top-07 were run on its repaired database with the flow's own
scripts and settings outside ``make`` (so their databases carry no content
hash, and ``make`` builds them again). Global routing ended with 2,193
overflows after ten rounds. One round of antenna repair on those routes had
not ended after half an hour, so the top's routing stage now leaves antennas
to the finish stage's report.

6 Detailed route and sign-off of top-07
=======================================

The detailed router ran five passes in an hour (56,779 markers after the
first, 15,064 after the second, 717 after the fifth), and the finish stage
streamed the GDS with the partition's GDS merged. The flow's own extraction
then read setup -0.821 ns and hold +0.024 ns. Sign-off on the same database
read far worse, because nets that the router left open or crowded carry no
or partial parasitics:

.. code-block:: text

   fail slow_1p08V_125C: 477 of 90389 loaded nets have no or partial parasitics
   fail setup/func/slow_1p08V_125C: -4.9205 ns (at least 0), u_l1_port.out_valid_q[0]$_DFFE_PN0P_/Q
     to u_xbar.bank_req_wdata[196]$_DFFE_PN0P_/D; 10146 of 27974 endpoints miss
   fail recovery/func/slow_1p08V_125C: -3.9639 ns (at least 0), u_cru.u_core_rst_sync.u_stage2/Q
     to u_dma_port.u_rbeat_fifo.g_sync[3].u_rd_to_wr.u_stage1/RESET_B; 9394 of 12227 endpoints miss

Placement, grid, macros, corners, equivalence, the bench and coverage passed.
The project's flat timing over both levels (``FLAT_FROM=flow``) gave setup
-23.2 ns on the same open nets, 26,315 reset endpoints with recovery
-17.1 ns and removal +0.258 ns, and core_clk insertion 4.43 ns with 0.67 ns
skew. A weak multiplexer at the root of core_clk (``u_cru.u_core_clk_mux``,
1.49 ns at the slow corner, select slew 4.4 ns) takes a third of that
insertion. The bank clocks' skew (0.59 ns) is within its 0.7 ns limit, their
insertion (9.0 to 10.4 ns) is not.

7 Scan shift on the final netlists
==================================

The project's scan shift check on top-07 over route-05 passed eleven chains
and failed chain 8:

.. code-block:: text

   8         6220    6220        -  LOST best delay 381 with 99 of 256 bits wrong, first at bit 1
   scan-shift: FAIL chain 8: pattern not reproduced

In the final netlist the divider flop ``u_cru.bank_div_q``, a member of
chain 8, is clocked by ``net13389``, the output of the core_clk pin's root
buffer, which feeds the ``A0`` input of the core clock multiplexer. In shift
mode the multiplexer selects scan_clk, so the divider kept the functional
clock. The clock roots stage now follows the tree up from the divider's leaf
to the multiplexer's output; on a fresh clock tree of top-07 it moved the
divider to ``core_clk_int``, with the bank clocks' source latency at 1.24 to
2.88 ns. top-07 itself was not rebuilt.

8 Routing faults of top-07
==========================

Sign-off's routing check found 208 shorts and 689 rule misses, among them
274 Metal2 shorts and 149 Metal2 spacing misses, most of them between x =
1,860 and 2,015 um and y = 700 and 1,510 um:

.. code-block:: text

   fail rules/Short/Metal2: 274 ... VDD and bank_req_wdata[34] at 1962.250 1262.497 um
   fail shorts: 208 shorts: net17505 to net18007 on Metal2 at 1866.240 982.800 um, ...

That is the channel beside the west partitions' pin edges near the die's
horizontal middle, where the pins of all four partitions now lie (30 to
560 um of each partition's edge, run record bank-route-03), together with
the crossbar's bus registers. Spread over the whole edge, the pins had given
the partition 4,306 global-route overflows over its data macros (bank-09), so
the pin plan has to serve both levels; a plan for the top was not tried.
