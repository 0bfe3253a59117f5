.. ============================================================================
.. top-29-way-change-order.rst : top layout of the rtl-08 RTL
.. ============================================================================

===================================================
Run top-29: layout of the top after the way change
===================================================

1 Run
=====

Top-29 lays out the RTL of run record rtl-08 (commit 51b06dd, synthesis
hash ``6ccdd2b21908``) over route-17 with ``make top-final`` on 8 threads,
from an empty build folder. Route-17 is the partition built again by ``make
bank-final`` from the same inputs as route-16. It repeats route-16 to the
figure (469,780 um2 of cells, 2,005,700 um of wire, setup +0.080 ns, hold
+0.032 ns), and its ``signoff run`` ends SIGNOFF OPEN with 29 checks passed
and the die-area goal open, DRC included (1,254 s at ``-j 6``).

2 Placement
===========

The rtl-08 netlist differs from top-28b's only in the sweep's new state, yet
the stock flow placed it at -1.543 ns (TNS -326 ns, 1,609 endpoints) against
top-28b's -0.356 ns. Top-28b's RTL, placed again here, repeated top-28b
exactly, so the tools are the same and the outcome is that sensitive to the
netlist. The worst paths of the -1.543 ns placement crossed the column
between units with a third or more of their delay in wire buffers (seven
``sg13g2_buf_2`` in a row from ``u_wmb.way_changing_q[2]`` to the crossbar's
``bank_req_wstrb``, two ``sg13g2_buf_16`` on ``u_xbar.pop_q[3]`` into the
L1P beat buffers' slots). The placer's timing-driven mode reweights only 10%
of the nets, in two rounds and at most 1.9 times, and it read a worst slack
of -5.7 ns in every round, against which the real -1.5 ns paths weigh little.

Commit 245bfd3 gives the top's timing-driven placement six reweighting
rounds (at overflows 79, 64, 49, 29, 21 and 15%) and weights up to 5. The
partition places without timing and is unchanged. Detailed placement, slow
corner, placement parasitics:

================================  ============  ===========  =========  ==========
Netlist, placement weights        Source state  WNS (ns)     TNS (ns)   Endpoints
================================  ============  ===========  =========  ==========
top-28b's RTL, stock              a1f0f52b059e  -0.357       -22.1      355
top-28b's RTL, new weights        a1f0f52b059e  -0.553       -10.7      116
rtl-08, stock                     6ccdd2b21908  -1.543       -326.2     1,609
rtl-08, new weights (top-29)      6ccdd2b21908  -0.951       -28.8      185
================================  ============  ===========  =========  ==========

The new weights cut TNS and the failing endpoints on both netlists, and the
worst slack on rtl-08's; on top-28b's RTL the worst slack is 0.2 ns worse.
Endpoints are those of the stage's repair log, TNS that of the timing
report. Top-29 took the placement of the last row.

At top-29's placement 140 endpoints fail (OpenSTA, every failing endpoint
with its worst path). The families, by start and end:

====================================================  =========  ==========
Start to end                                          Endpoints  Worst (ns)
====================================================  =========  ==========
L1 port ``out_valid_q`` to the DMA write issue stage          3      -0.951
crossbar ``pop_q`` to the L1D beat buffers' slots            23      -0.918
crossbar ``pop_q`` to the L1P beat buffers' slots             6      -0.786
L1D beat buffers within themselves                            6      -0.509
L1 port ordering slots to the L1D beat buffers               67      -0.279
others                                                       35      -0.249
====================================================  =========  ==========

The first family is the crossbar's grant to the DMA port: ``dma_bank_ready``
depends on the L1 ports' requests and sets ``dirty_held`` and the request
register of ``u_dma_port.u_issue`` in the same cycle, across the column. The
second and third are the beat buffers' row match, which compares the
crossbar's picked entry against every buffer's line in the cycle of the
pick (run record rtl-07, section 5).

3 Stages
========

Each stage read as follows (slow corner for setup, fast for hold, each
stage's own parasitics), against top-28.

==========================  ======================  ======================
Stage                       top-28                  top-29
==========================  ======================  ======================
detailed placement          -0.356 ns, TNS -27.9    -0.951 ns, TNS -28.8
clock tree                  -1.620 ns               -2.035 ns
clock roots                 -1.000 ns               -1.221 ns
repair after the tree       -0.542 ns, TNS -32.0    -1.051 ns, TNS -13.0
hold buffers, func / shift  1,793 / 839             1,657 / 1,384
hold after the stage        +0.092 / +0.120 ns      +0.102 / +0.118 ns
global route overflow       0                       97
global route setup          -0.832 ns, TNS -78.4    -1.047 ns, TNS -137.4
global route hold (fast)    -0.665 ns               -0.688 ns
detailed route setup        -0.180 ns, TNS -0.639   -0.366 ns, TNS -9.2
detailed route hold (fast)  -0.568 ns               -0.581 ns
==========================  ======================  ======================

The clock roots stage put the bank clock pins at 2.400 to 2.439 ns on
estimates. The repair after the tree ended with 98 endpoints under zero,
the worst ``u_dma_port.u_write_issue.dirty_held``. The global router left 97
overflows after its extra rounds (46 on Metal3, 45 on Metal5, 6 on Metal2
and Metal4); the flow goes on to detailed routing after ten rounds (routing
settings of the top). Detailed routing went from 53,518 markers after its
first pass to none after its fifth; its first antenna round found 404 nets
and put in 557 diodes, the second found 10, and one net was left after it.
The fast-corner hold misses are left to the routed hold trim stage, as in
top-28.

4 Routed stages
===============

The routed hold trim stage (19:15) put in one hold buffer and took the
fast-corner hold from -0.073 ns on its own extraction to +0.021 ns; its
incremental route ran two antenna rounds (385 and 196 markers after the
first passes, none after). The channel ECO stage, from 19:15, moved 256
cells out of the channels and branched no output port, and read -0.351 ns
at the slow corner before its incremental route; that route was in its
antenna rounds at 19:49, when this record was written. The slow-corner
hold, hold cell trade and finish stages and the GDS come after it.

5 Open
======

- The routed stages from the channel ECO on, the GDS, sign-off and the own
  checks had not run when this record was written. Each incremental route
  of the routed stages took about 20 minutes here with its antenna rounds.
- Setup at detailed route, -0.366 ns (TNS -9.2 ns). The families left at
  placement are the crossbar's grant to the DMA issue stage and the beat
  buffers' row match (section 2); both need RTL cuts that keep the hit
  latency of 16 cycles, and neither was tried here.
- The placement weights were judged on two netlists at detailed placement
  only; on top-28b's netlist they cost 0.2 ns of worst slack while cutting
  TNS by half.
- Top-29's build folder was lost with its machine before the channel
  ECO's route ended. Run record top-30 builds the same inputs again from an
  empty build folder, to GDS and sign-off.
