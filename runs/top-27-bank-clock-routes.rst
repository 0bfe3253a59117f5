.. ============================================================================
.. top-27-bank-clock-routes.rst : the top again from its clock roots stage,
.. with the stop gates' repeaters in order and the hold cell trade stage
.. ============================================================================

================================================================
Run top-27: bank clock routes in order, and hold cells traded
================================================================

1 Purpose
=========

The project's own check ``make crossing-skew`` read 1.66 to 1.84 ns on
top-26 at the slow corner between the crossbar's registers that drive each
partition and the partition's port registers that take them, against the
plan's 0.3 ns and against 0.72 to 0.75 ns on top-21 (release 1.0's
figure). Sign-off of top-26 also missed setup on the DMA AW inputs
(dma_clk, -0.718 ns) and on the DMA write command FIFO's crossing into the
snoop stage (maximum-delay group, -0.414 ns), through hold cells (run record
top-26, section 5).

The build folder of top-26 was lost with its machine, so both levels were
built again from a clean build folder with the RTL of commit 1669479 and
the flow of commit 9f0373b: ``make bank-final`` (run route-16), then
``make top-final`` (run top-27), eight threads a stage. Up to detailed
placement the top's flow is top-25's; from the clock roots stage on it
carries commits 9019afd (clock roots) and 4e4ec52 (hold cell trade stage).

2 Where the bank clocks lost their time
=======================================

A timer session on top-26's sign-off extraction (slow corner, functional
mode; ``report_checks -format full_clock_expanded`` to ``u_bank0/req_valid``)
gives the bank clock path from the core_clk port to ``u_bank0``'s clock pin:

==========================================  ========  ==========
Stage                                       Delay     Arrival
==========================================  ========  ==========
core_clk port and pin buffer                0.162     0.162
route to the centre, divider multiplexer    0.365     0.527
divider clock to output                     0.378     0.906
divider buffer, bank clock multiplexer      0.356     1.263
stop gate (``sg13g2_slgcp_1``)              0.802     2.065
first repeater (``_2``), wire               0.408     2.474
second repeater (``_1``), wire              0.295     2.769
==========================================  ========  ==========

The stop gate drove 0.167 pF at a slew of 1.05 ns. In top-26's database the
gates stand at the die centre (x = 2,901 to 2,949 um), each gate's repeater
``_1`` beside it, and repeater ``_2`` halfway to the partition pin
(x = 2,387 to 2,399 um for the western partitions, 3,454 to 3,472 um for the
eastern): the gate drove its net 510 to 560 um out to ``_2``, ``_2`` drove
back to ``_1`` beside the gate, and ``_1`` drove the whole route of 1,050 to
1,100 um to the pin. The clock roots stage's repeater procedure put its
buffers in from the sink back to the driver, on the belief that each new
buffer drives the last; ``insert_buffer -net`` keeps the net's name on the
sink's side, so each buffer put on that net came to stand after the one
before it, and the order was reversed. Gate to pin took 1.51 ns against
the specification's budget (section 7.2) of 1.7 ns from the core_clk port
to the partition pin in all.

The partition's own branch to its port registers is not the cause: flat,
the port registers lie 1.32 to 1.39 ns behind the pin, the partition view's
``max_clock_tree_path`` (1.378 ns); its ``min_clock_tree_path`` (0.858 ns),
which the clock roots stage and the run records took for the port branch,
belongs to other registers of the partition.

3 Clock roots stage (commit 9019afd)
====================================

- The repeaters are put in from the driver towards the sink, and a walk of
  each chain fails the stage (FLW 85) when a buffer stands nearer the driver
  than the one ahead of it. A copy of the stage with the old order and a
  spacing of 800 um, on top-25's tree database, stopped there::

      [ERROR FLW-0085] u_cru.u_bank0_gate.u_gate: clkrep_u_cru.u_bank0_gate.u_gate_193642
      stands 13 um from the driver, nearer than the 528 um of the buffer ahead of it

  and a copy with the new order at 800 um passed it with two repeaters on
  each route.
- The spacing is 1,200 um, so each route of 1,059 to 1,103 um gets one
  ``sg13g2_buf_16`` beside its gate; in top-26 such a buffer drove the last
  1,050 um in 0.26 ns.
- The crossing registers' cap on estimates rises from 2.8 to 2.95 ns, about
  2.6 ns flat, the late end of the specification's 2.2 to 2.6 ns for core_clk
  registers.

On estimates, the stage's log:

=====================================  ======================  ======================
Figure                                 top-25/26               top-27
=====================================  ======================  ======================
repeaters a gate                       2                       1
bank clock pins, worst rising arrival  3.371 to 3.430 ns       2.376 to 2.415 ns
crossing registers aimed at            2.800 ns                2.950 ns
leaf branches delayed                  1 (1 cell)              273 (277 cells)
crossing registers reached             2.715 to 2.862 ns       2.853 to 2.977 ns
core_clk registers' mean               2.775 ns                2.785 ns
=====================================  ======================  ======================

4 Hold cell trade stage (commit 4e4ec52)
========================================

The hold stages load one corner at a time, so none sees what a delay cell
costs setup at the slow corner. The new routed stage ``5_7_trade`` lists
every hold cell whose output lies on a path with less than 0.05 ns of setup
slack at the slow corner, worst first. One session for each corner (slow,
fast) and mode (func, shift) makes each an ``sg13g2_buf_1`` in turn, with
those before it already changed, and keeps it only while its output's
minimum slack stays at 0.05 ns or more; the cells that all four sessions
keep are changed in place and their nets routed again.

Trial on top-26's slow-corner hold database (four threads, 10:24 to 10:58):
141 candidates, all kept by the four sessions, the least hold through a
changed cell 0.084 ns (fast, shift; 0.102 ns fast, func; 0.447 and 0.469 ns
slow), 282 nets routed again to no markers and no antenna violation. On the
stage's own extraction of the result, slow corner, functional mode:

=======================  ================================  ================================
Group                    top-26 sign-off                   trial on top-26
=======================  ================================  ================================
core_clk                 -2.054 ns                         -2.05 ns
dma_clk                  -0.718 ns                         +0.13 ns
maximum delay            -0.414 ns                         -0.15 ns (``alloc_line[10]``),
                                                           -0.13 ns (``alloc_line[5]``)
=======================  ================================  ================================

The two endpoints left in the maximum-delay group pass no hold cell: the
path to ``alloc_line[10]`` ends in three ``sg13g2_buf_2`` wire buffers and
an ``sg13g2_buf_8`` (0.85 ns) on its way to the register. A first version of
the sessions read the slack through each cell with ``find_timing_paths
-through``, which searches the design again for each call; none had finished
its first cell after 25 minutes, and the sessions were stopped.

5 Partition route-16 and the top's stages
=========================================

Route-16 repeats route-15 to the figure: the partition's ``signoff run``
(``-j 6``, 14:00 to 14:22) ended SIGNOFF OPEN with 29 checks passed and the
die-area goal open, and its record check passed 15 of 15 items against the
recorded figures (cell area 469,780 um2, wire 2,005,700 um, setup +0.080
ns, hold +0.032 ns, 43.09 mW).

The top's stages up to detailed placement ran from 13:55 to 14:20. Each
later stage read as follows (slow corner for setup, each stage's own
parasitics), against top-25, whose tree had the old repeater order:

==========================  ======================  ======================
Stage                       top-25                  top-27
==========================  ======================  ======================
clock roots                 -3.110 ns               -3.110 ns
repair after the tree       -2.602 ns, TNS -6,719   -2.616 ns, TNS -5,623
hold buffers, func / shift  3,885 / 515             1,761 / 486
hold after the stage        +0.109 / +0.120 ns      +0.109 / +0.120 ns
global route overflow       0                       0
global route setup          -2.714 ns, TNS -8,611   -2.683 ns, TNS -7,577
detailed route setup        -2.070 ns, TNS -2,759   -2.069 ns, TNS -2,010
==========================  ======================  ======================

With the bank clock pins about a nanosecond earlier, the hold stage needed
fewer than half the functional-mode hold buffers of top-25. The global
router's usage was 71% on Metal2, 65% on Metal3, 37% on Metal4 and 26% on
Metal5 with no overflow. Detailed routing went from 53,078 markers after
its first pass to none after its seventh, and its two antenna rounds (352
and 6 nets) to none again; the stage ended at 17:38, 3 hours 43 minutes
after the floorplan stage began. The stage's own timing report skipped the
pins of antenna diodes in reading its parasitics back (1,955 warnings, each
on an ``antenna_*`` name); no timed pin was skipped.

The routed stages:

- Hold trim (fast corner alone): -0.009 ns on the routed wires; 8 chained
  rebuffer cells out and 1 hold buffer in (+0.064 ns); 568 nets routed
  again to no markers (17:38 to 18:00).
- Channel ECO: -2.095 ns (TNS -2,012 ns) on the trim stage's extraction;
  106 cells out of the two channels (146 in top-26); ``snp_req_addr[25]``
  and ``[14]`` (-0.241 and -0.233 ns) each on a branch of three repeaters
  over 2,026 and 1,889 um, read +1.54 and +1.59 ns after it; no net
  buffered for slew; 167 nets routed again to no markers, one antenna round
  (2 nets) to none; -2.096 ns (TNS -2,025 ns) and no pin over 1.5 ns of
  slew on its own extraction (18:00 to 18:45).
- Slow-corner hold stage: no hold miss (+0.276 ns); nothing changed.
- Hold cell trade: 136 candidates under 0.05 ns of setup slack, each kept
  by all four sessions; the least hold through a changed cell 0.056 ns
  (fast corner, shift mode), 0.097 ns (fast, func), 0.488 and 0.405 ns
  (slow, func and shift); 272 nets routed again to no markers; -2.096 ns
  with TNS from -2,025 to -1,976 ns on its own extraction (19:00 to
  19:24). The finish stage wrote the GDS at 19:27.

6 Sign-off of top-27
====================

Two ``signoff run --only`` runs over route-16's files. The function checks
ran while the top was being laid out (``--only
lock,design,bench,coverage,mutants -j 6 --out build/signoff/top27-function``,
commit 9f0373b): lock 2 of 2, design 14 of 14, bench 18 of 18, coverage
(lines 99.7%, branches 98.8% by the bench alone) and mutants (all 96.7%,
control 95.0%, the survivor ``~ack``) pass. The layout checks ran on
top-27's GDS at ``-j 14`` from 19:27 (every check but the function checks,
DRC and the record check):

==============  ============================================  ============================================
Check           top-26                                        top-27
==============  ============================================  ============================================
slack, setup    -2.054 ns, 6,706 of 46,944 endpoints, TNS     -2.096 ns, 4,740 of 46,944 endpoints, TNS
                -2,742 ns                                     -1,976 ns (``u_wmb.addr_q[5]`` to
                                                              ``u_l1_port.write_addr[16]``)
dma_clk         -0.718 ns (AW inputs, four delay cells)       +0.040 ns
maximum delay   -0.414 ns                                     -0.114 ns, 4 endpoints (``alloc_line[5]``,
                                                              ``claim_q[5]``, ``claim_q[4]``,
                                                              ``alloc_line[6]``)
hold            met (+0.040 ns)                               met (+0.034 ns)
other checks    26 passed                                     21 passed in the layout run, 5 in the
                                                              function run
DRC             passed (3 of 3 items, 7,398 s at ``-j 4``)    passed (3 of 3 items, 6,635 s at ``-j 4``,
                                                              section 9)
goals           open (die area)                               failed: die area as listed, and the two
                                                              bench items for want of the bench figures
                                                              in the layout run
==============  ============================================  ============================================

The layout run took 36 minutes (19:27 to 20:03) and ended SIGNOFF FAIL:
21 passed; failed slack and goals; open levels, on the partition's open
goal. Its figures: 3,039,300 um2 of cells, 11,938,000 um of wire,
496.34 mW, die 13,004,000 um2. The goals check failed two items because
the bench figures (3,369 MB/s, hit latency 16 cycles) were measured in the
function run and not in this one; a single run of all checks measures
both. DRC was not run in that session: top-27's GDS came at 19:27, six
hours into it, and the DRC of top-26 took 2 hours 3 minutes. It ran in the
next session (section 9).

The four maximum-delay endpoints are the DMA write command FIFO's path
into the snoop stage; the path passes no hold cell, so the trade stage
did not touch it, and it ends in wire buffers on its way across the
column. The core_clk misses are the logic of run record rtl-04.

7 Own checks on top-27
======================

On top-27's sign-off files and route-16's, after the layout run:

================================  ==========================================  ==============================
Check                             top-27                                      top-26
================================  ==========================================  ==============================
``make crossing-skew``            FAIL: 0.547, 0.558, 0.554, 0.602 ns         1.66 to 1.84 ns
                                  (crossbar's registers 2.42 to 2.65 ns,
                                  port registers 2.95 to 3.04 ns)
``make clock-insertion-skew``     PASS: core_clk 2.65 / 0.43 ns, cfg_clk      PASS: core_clk 2.477 / 0.278,
                                  2.39 / 0.06, dma_clk 1.99 / 0.27, bank      bank clocks up to 4.63 / 0.54
                                  clocks 3.49 to 3.51 / 0.54
``make recovery-removal``         PASS: 33,765 endpoints, +0.656 / +0.181 ns  PASS: +0.486 / +0.240 ns
``make flat-timing``              FAIL: setup -2.096 ns (core_clk, func,      FAIL: setup, and shift-mode
                                  slow, 4,740 endpoints) and -0.114 ns        hold -0.099 ns on 147
                                  (maximum-delay group, 4 endpoints); hold    output ports
                                  +0.032 ns (func, fast, bank_clk0)
``make scan-shift``               PASS: 12 chains (1,968 flops in each        PASS
                                  partition chain, 9,861, 9,862, 108 and
                                  2,986 in the top's)
``make hold-buffer-share``        PASS: top 1.16% (2,246), partition 1.71%    PASS: top 2.33% (4,399)
                                  (493)
``make utilization``              PASS: partition 56.1%; top 64.3%            top 64.9%
                                  (information)
================================  ==========================================  ==============================

The crossing skew is within the 0.72 to 0.75 ns of
top-21 and over the plan's 0.3 ns, so it stays in the pending list with
top-27's figures. core_clk's flat insertion of 2.65 ns leaves 0.05 ns
below its limit of 2.7 ns, so the crossbar's registers cannot be clocked
much later; the bank clock paths and the partition's branch to its port
registers bound what is left (README, known weaknesses).

Flat timing noted 1,861 drivers without parasitics in each of its four
sessions (top-26: 1,862, read in the README's known weaknesses); top-27's
list was not read.

8 Open
======

- Setup: core_clk -2.096 ns on the logic of run record rtl-04, which needs
  RTL work; the maximum-delay group -0.114 ns on four endpoints.
- The crossing skew, 0.547 to 0.602 ns against 0.3 ns (pending list).

9 DRC of top-27
===============

In the next session top-27's final database, GDS and synthesized netlist
were copied aside, and ``signoff run --only drc -j 4 --out
build/signoff/top27-drc`` ran on the copies through a copy of the top's
configuration that names them (in the build folder, not committed), from
20:33 to 22:24. It passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6635 s
           note: black boxes, not checked inside: l2c_bank (passed in
           build/signoff/l2c_bank/report.json)
           note: density was not checked

Its items: no shape of the database missing from the GDS, no cell that
differs between the GDS and the database, and 862 KLayout rules run with no
marker. The partition is a black box there, passed in route-16's
sign-off, and density was not checked.
