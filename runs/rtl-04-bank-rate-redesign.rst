.. ============================================================================
.. rtl-04-bank-rate-redesign.rst : first attempt of the bank-rate redesign
.. ============================================================================

==========================================================
Run rtl-04: first attempt of the bank-rate redesign
==========================================================

1 Cause
=======

Release 1.0 read 2,700 MB/s of the specification's 5,600 MB/s bank rate. The
ports could not keep four banks supplied at once: the write-merge buffer
drained oldest first through one request register, the DMA port issued one
burst at a time, the memory-side port took one miss notice at a time, and an
L1 port could not keep enough lines in flight to ride over a line of another
source in its bank (architecture section 4, design review D1 to D6). The
release also counted the rate through probes bound into the design, which the
sign-off bench may not do.

The workload was rewritten at the same time (testbench of commit d66a28d and
after): every port at its full rate at once, lines spread evenly over the
banks, every L1D access a miss with a dirty victim, and the window opened by
the design's own bank access counters after 2,048 core cycles of full load.
The "before" figures below are therefore the release 1.0 RTL with the
counters added (commit b986bbf) under this workload, and not the 2,700 of the
old workload.

2 Changes
=========

The changes of this attempt are listed below, each with its reason.

=====================================  ==========================  =================================================
Change                                 Commits                     Reason
=====================================  ==========================  =================================================
bank access counters, ctl_row_toggle   7ae8ecd, cc916be, 86701eb   the bench reaches nothing inside the design
four lines in flight an L1 port, a     dac8253, f7ffcb9, db12529,  D1, L1 ports at their full rate behind another
line buffer for each, two row paths    31781ed                     source's line
DMA reads and writes issued apart,     5eb1246, 64cf7de            DMA port at its full rate, D3
write snooped once its beats crossed
DMA read lines in flight in reserved   e6ef4a3, fd1c69a            DMA reads at 0.57 rows a bank cycle
R FIFO slots, bank turns
memory-side port: two notices, a       ae26483                     victim and fetch of one miss overlap the next
four-beat victim buffer
line read returned by a full queue     6f0665b, 057e5f0            D2
(RSP_RETURN), sent again on
ctl_miss_room; second lookup slot
line read withdrawn from a bank        34115ae                     L1P held behind a bank that write misses hold
without request credit
write-merge buffer drains each bank    de23072, ec3bfba, 39f33fa   rows for one bank no longer hold others back
through its own request register
=====================================  ==========================  =================================================

3 Results
=========

The workload figure at the four seeds of ``make throughput`` is given below.

===================  ======  ======  ======  ======
RTL                  seed 1  seed 2  seed 3  seed 4
===================  ======  ======  ======  ======
b986bbf (before)     2,432   2,406   2,376   2,409
d66a28d              2,395   2,368   2,397   2,397
3e50d65 (after)      3,392   3,384   3,295   3,415
===================  ======  ======  ======  ======

The L1 port, DMA and memory-side changes alone left the figure where it was
(d66a28d): the workload's L1D traffic is all misses, and write misses ran one
at a time. The withdrawal of line reads from a bank without credit and the
per-bank drain of the write-merge buffer, with its lone entry waiting while
its partner is offered, took it to 3,392.

Each port's rate in the window at seed 1, in rows a bank cycle counted at the
block's ports, is listed below. The full rates are those of architecture
section 4.

==============  =========  ========  =========
Port            Full rate  b986bbf   3e50d65
==============  =========  ========  =========
L1P reads       1.00       0.708     0.921
L1D reads       1.00       0.071     0.121
L1D writes      0.94       0.135     0.231
DMA reads       0.57       0.167     0.163
DMA writes      0.57       0.167     0.152
refills         1.00       0.209     0.352
victims         0.94       0.209     0.352
all             6.02       1.666     2.292
==============  =========  ========  =========

The bank cycles of the window at seed 1 by cause, per bank (``make
throughput``), are listed below.

======================  =======================  =======================
Cause                   b986bbf, banks 0 to 3    3e50d65, banks 0 to 3
======================  =======================  =======================
row                     1782 1788 1776 1771      2489 2494 2481 2461
lookup without a row    69 80 67 75              131 132 150 126
response credit         38 30 40 43              61 85 51 51
line buffer             227 235 220 219          387 375 358 381
refill or victim order  206 222 230 223          166 227 179 149
bank order              59 60 59 61              82 85 99 83
request credit          0 0 0 0                  0 0 0 0
crossbar                549 622 582 548          167 172 159 169
L1P issue limit         286 243 289 264          114 118 138 123
L1D read issue limit    0 0 6 24                 34 0 2 52
L1D write issue limit   36 37 49 55              91 86 112 93
DMA read issue limit    138 85 87 74             10 0 0 0
DMA write issue limit   125 110 93 123           77 106 128 112
no work                 243 302 285 295          218 171 160 211
stopped                 338 282 313 321          69 45 79 85
======================  =======================  =======================

In both, the probe's own count of row accesses agreed exactly with the
design's counters at every seed, and 2,970 STATUS reads matched the bank
clocks.

4 What limits it now
====================

A miss timeline taken in the workload window (a scratch probe of this run,
not committed) found misses almost never waiting on the miss engine, the
parking slots or the memory side. The largest causes left:

- The eight rows of a written line go to one bank. The first misses and
  parks, the next wait behind it on their set, and the bank then returns no
  request credit until the refill, so write misses to one bank follow each
  other (line buffer and refill order in the table above).
- A miss's read waits for all 16 beats of its own victim, as the interface
  description's rule that the victim write is sent before the read of the
  miss requires; about 44 of the 86 core cycles to a read's first beat pass
  before the read leaves.
- Every DMA row is a request of its own, and the DMA port found its bank
  without request credit in 2,993 of its 4,338 tries at seed 1 (RTL of
  commit e6ef4a3), against 1,088 grants.

5 Directed cases
================

``make streams`` runs the stream cases with their rates enforced. On
3e50d65, 6 of 61 checks miss: the partial-write rate (1,024 row accesses in
4,096 bank cycles against 2,048, design review D6), victims alone (0.768
against 0.941, with their refills), victims beside L1P (0.451) and refills
beside L1P (0.653 against 1.000). On d66a28d, 13 missed. ``make bubbles``
fails on each of its eight refill streams (2 bank cycles between a refill and
its read, 1 allowed), a bubble that release 1.0's bench could not see because
Verilator dropped the update of its maximum.

6 Not done
==========

A write that misses while its bank's queue is full is not returned (D2
holds for line reads only). The second and third attempts that the work item
allows were not made. No RTL change of this run was timed apart from the
layout runs of run records bank-route-11 and top-24 (which gives top-23's
figures).
