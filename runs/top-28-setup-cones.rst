.. ============================================================================
.. top-28-setup-cones.rst : top layout of the restructured control cones
.. ============================================================================

=====================================================
Run top-28: layout of the top after the setup cuts
=====================================================

1 Run
=====

Top-28 lays out the RTL of run record rtl-07 (commit 952bef1, synthesis
hash ``a1f0f52b059e``) with the flow of commit 9f0373b over route-16, under
``make top-final`` on 8 threads in the working build. Its stages up to
detailed placement are those of the placement trial top-28b, copied into the
working build: their inputs hold the same content, so the flow took them as
up to date and began at the clock tree stage at about 00:21. The partition's
stages and views were up to date as well.

2 Stages
========

Each stage read as follows (slow corner for setup, fast for hold, each
stage's own parasitics), against top-27 over the same partition.

==========================  ======================  ======================
Stage                       top-27                  top-28
==========================  ======================  ======================
detailed placement          -2.473 ns, TNS -5,718   -0.356 ns, TNS -27.9
clock tree                  -3.106 ns               -1.620 ns
clock roots                 -3.110 ns               -1.000 ns
repair after the tree       -2.616 ns, TNS -5,623   -0.542 ns, TNS -32.0
hold buffers, func / shift  1,761 / 486             1,793 / 839
hold after the stage        +0.109 / +0.120 ns      +0.092 / +0.120 ns
global route overflow       0                       0
global route setup          -2.683 ns, TNS -7,577   -0.832 ns, TNS -78.4
global route hold (fast)    -0.701 ns               -0.665 ns
detailed route setup        -2.069 ns, TNS -2,010   -0.180 ns, TNS -0.639
detailed route hold (fast)  -0.645 ns               -0.568 ns
==========================  ======================  ======================

The clock roots stage put the bank clock pins at 2.378 to 2.417 ns on
estimates, as in top-27. The repair after the tree ran 4,300 passes and
ended at -0.436 ns against its 0.1 ns margin, with 645 endpoints under it.
The global router's usage was 70% on Metal2, 64% on Metal3, 39% on Metal4
and 27% on Metal5 with no overflow, against 71, 65, 37 and 26% in top-27.
Detailed routing ran from 01:43 to 03:00. It went from 51,871 markers
after its first pass to none after its fifth, and its two antenna rounds
(347 and 9 nets) to none again. The fast-corner hold misses are left to the
routed hold trim stage, as in top-27.

3 Paths left at global route
============================

The global route stage's repair ended at -0.814 ns on 912 endpoints, its
worst the slot register ``u_l1_port.u_data_beats.g_slot[0].arriving_path[1]``,
as in top-28b. The stage's database timed again with placement parasitics
(OpenSTA in OpenROAD, slow corner, 5% OCV, the built clock tree) leaves 74
endpoints under zero, in these families:

==================================================  =========  ==========
Start to end                                        Endpoints  Worst (ns)
==================================================  =========  ==========
buffer's exported entry lines to the L1 port's             22      -0.364
counters (wait count, in flight, wait tail,
request valid, held entries)
crossbar ``pop_q`` to the L1D beat buffers' slots            6      -0.327
sweep ``l1_way_changing`` to the L1P beat select            23      -0.209
buffer's way state to the crossbar's write data             11      -0.116
write-beat FIFO's read slot to the DMA write data            4      -0.103
others                                                        8      -0.059
==================================================  =========  ==========

The first family is the L1D read's compare against the buffer's lines,
which the read must make in the cycle after it is accepted (run record
rtl-07, section 2), feeding the port's counters.

4 Open
======

- The routed stages (hold trim, channel ECO, slow-corner hold, hold cell
  trade), the GDS and sign-off had not run when this record was written; the
  hold trim stage began at 03:00.
