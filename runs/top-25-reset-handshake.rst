.. ============================================================================
.. top-25-reset-handshake.rst : both levels laid out from the mended RTL
.. ============================================================================

==============================================================
Runs route-15 and top-25: layout of the reset handshake RTL
==============================================================

1 Purpose
=========

The mends of run record rtl-06 change the top's RTL and leave the
partition's as it was. The build folder of top-24 was lost with its machine,
so both levels were built again from a clean build folder with the RTL of
commit 1669479 and the flow of main: ``make -j1 bank-final``, then ``make
-j1 top-final``, eight threads a stage. This is the first whole top run
with the detailed placement wrapper of commit 6ae6b1c.

2 Partition route-15
====================

Route-15 repeats route-14 to the figure. The whole partition flow, views
included, took about 25 minutes, and ``signoff run`` at ``-j 6`` 19
minutes.

==================================  ===========================
Figure                              route-15 (as route-14)
==================================  ===========================
rows, die                           284, 2,018,600 um2
placed cells after routing          469,777 um2
setup (slow), hold (fast)           +0.080 ns, +0.032 ns
wire length                         2,005,717 um
power                               43.09 mW
sign-off                            OPEN, 29 passed, die-area goal
==================================  ===========================

3 Top top-25 up to global route
===============================

The stages up to global placement took 11 minutes and the detailed
placement stage 13, against 2 hours 8 minutes of ``repair_design`` in
top-24. The table compares the two runs at each stage (slow corner, setup
with the stage's own parasitics).

==========================  ======================  ======================
Stage                       top-24 (4a25996)        top-25 (1669479)
==========================  ======================  ======================
detailed placement repair   -2.993 ns, 6,760 ends   -2.473 ns, 6,753 ends
clock roots                 -3.245 ns               -3.110 ns
repair after the tree       -3.361 ns, TNS -7,225   -2.602 ns, TNS -6,719
hold buffers, func / shift  2,529 / 1,311           3,885 / 515
hold after the stage        +0.088 / +0.119 ns      +0.109 / +0.120 ns
global route overflow       94 (Metal3 to Metal5)   0
global route setup          -3.492 ns, TNS -10,312  -2.714 ns, TNS -8,611
==========================  ======================  ======================

The worst core_clk endpoints after the repairs lie in the L1 port's write
data and strobe registers (``u_l1_port.write_data``), the logic of run
record rtl-04, which the mends do not change. The global router's usage was
71% on Metal2, 65% on Metal3, 38% on Metal4 and 27% on Metal5, with no
overflow after its first pass. The fast corner's hold read -0.576 ns at the
end of the global route stage, with both corners loaded, which the hold
stage, with the fast corner alone, had left at +0.109 ns (run record top-24,
section 5, saw the same).

4 Detailed route
================

Detailed routing took its markers from 57,376 after the first pass to none
after the fifth. The two antenna rounds that follow ran the router again
(373 and 10 nets, both to no markers) and left one net over the antenna
ratio by the flow's own check, as in top-24. On the stage's extraction,
read with both corners loaded, setup was -2.070 ns (TNS -2,759 ns) at the
slow corner, and hold +0.036 ns at the slow corner and -0.693 ns at the fast
corner (the mixed-corner reading that the hold trim stage, with the fast
corner alone, replaces). The stage ended at 00:46, 3 hours 4 minutes after
the floorplan stage began (top-24: 4 hours 39 minutes, of which 2 hours 8
minutes in the detailed placement repair).

5 Hold trim and the setup ECO taken out
=======================================

The hold trim stage, with the fast corner alone, read hold -0.026 ns on the
routed wires, inserted 2 hold buffers (+0.030 ns), took 6 chained rebuffer
cells out and routed 496 nets again to no markers, with one antenna diode
added.

The setup ECO stage (``5_4_setup``, slow corner alone) read -2.052 ns (TNS
-2,722 ns) on the trim stage's extraction. Taking 125 single-pin buffers off
the failing paths took the worst slack to -3.896 ns, and its sizing (1,121
cells up, 168 pin swaps) brought it back only to -2.919 ns (TNS -3,435 ns)
before its incremental route:

.. code-block:: text

    slow max worst slack  -2.052 ns
    [INFO RSZ-0026] Removed 125 buffers.
    slow max worst slack  -3.896 ns
    [INFO RSZ-0051] Resized 1121 instances: 1121 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    slow max worst slack  -2.919 ns
    tns max -3434.613

On top-24 the same stage had also ended worse than it began (-2.866 ns to
-3.196 ns, sign-off -2.918 ns). The buffers it removes are the repeaters and
rebuffer cells that earlier repairs put on long wires, and sizing the drivers
cannot make up their loss. The stage was stopped during its route, and
``top-final`` now takes the channel ECO stage straight from the trim stage;
``make top-setup`` still builds the setup ECO as a trial stage.

6 Channel ECO, slow-corner hold and finish
==========================================

The channel ECO stage, on the trim stage's database, read -2.052 ns (TNS
-2,722 ns) and six pins over 1.5 ns of slew on the routed wires (two hold
cells' outputs, two antenna diodes, two partition inputs). It moved 146
cells out of the two channels between partitions (179 in top-24d), put the
DMA tree's two delay cells on its scan input and buffered two nets for slew.
It routed 212 nets again to no markers, and one antenna round (9 nets) again
to none, and read -2.054 ns (TNS -2,727 ns) with no pin over 1.5 ns after
it. The slow-corner hold stage found no hold miss (+0.036 ns) and changed
nothing. The finish stage placed the fillers and wrote the GDS.

7 Sign-off of top-25
====================

``signoff run --only`` of every check but DRC ran on top-25's GDS over
route-15's run, at ``-j 8``; DRC was left out for time (on top-24 its
largest deck ran for over 100 minutes alone). The table gives the result
against top-24e.

==============  ============================================  ============================================
Check           top-24e                                       top-25
==============  ============================================  ============================================
slack, setup    -2.918 ns, 6,013 endpoints, TNS -3,914 ns     -2.054 ns, 6,675 of 46,944 endpoints, TNS
                                                              -2,726 ns (``u_dma_port.u_snoop.snoop_busy``
                                                              to ``u_l1_port.write_data[56]``)
output setup    met                                           ``snp_req_addr[25]`` -0.327 ns, 3 endpoints
shift hold      met at every corner                           -0.437 ns slow, -0.286 ns typical, -0.222 ns
                                                              fast, 47 to 95 endpoints, from the DMA
                                                              FIFOs' Gray pointers into their core-side
                                                              synchronizers
passed          electrical, clocks, crossings, power,         lock, design, bench, size, placement,
                gatesim, mutants and the rest (26)            antenna, structure, crossings (11 of 11),
                                                              equiv, coverage, grid, mutants, macros,
                                                              parasitics, electrical (19 of 19), corners,
                                                              power, gatesim (24), rtl, exceptions,
                                                              clocks, constrained, sdc, lvs, routing, ir
                                                              (26); levels and goals open as before
drc             not finished                                  not run
==============  ============================================  ============================================

The shift-mode hold miss is the one that top-24c had on the DMA snoop stage
(run record top-24, section 10). The channel ECO stage puts a fixed pair of
delay cells on the DMA clock multiplexer's scan input, which top-24d's tree
needed, and top-25's tree differs, so the pair no longer covers the DMA
tree's shift-mode lead over the core tree (README, known weaknesses). The
output miss lies on the snoop request address, and the setup miss on the
L1 port's write data, the logic of run record rtl-04.

Own checks on top-25's database: scan shift passes through all 12 chains
(lengths 1,968 x 8, 9,861, 9,862, 108, 2,986); hold buffers are 2.33% of the
top's cell area (4,399) and 1.71% of the partition's; utilization 64.9%
(information). Flat timing, recovery and removal, clock insertion and skew
and crossing skew, which read sign-off's extraction, were not run on top-25.

The verdict line reads SIGNOFF FAIL issoire_l2c (26 passed; failed: slack;
open: levels, goals; not run: drc, record).
