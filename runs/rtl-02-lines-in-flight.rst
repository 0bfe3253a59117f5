.. ============================================================================
.. rtl-02-lines-in-flight.rst : three line reads in flight per L1 port
.. ============================================================================

==================================================
Run rtl-02: three line reads in flight per L1 port
==================================================

1 Runs
======

The workload run of the top bench (testbench of commit 24f72e9) was run on
the RTL of commit 8003a45 and again with the change below, at the bench's own
seed and at ``+seed=2`` to ``+seed=4``. The idle cycles of each bank were
sorted by cause with the probe of run rtl-01, which also counts the core
cycles in which an L1 port sends no beat and what the port holds then.

2 Cause
=======

An L1 port sent two line reads freely and a third only once the line it
streams was in its second half. In the workload the L1 program port sent no
beat in 2,222 of the window's 8,192 core cycles (27%), and in every one of them
the port had line reads in flight. Those reads were waiting behind other work
in their banks, so the port ran dry and the next line read for a free bank
was held back by the port's limit. Two other limits were tried on the same
workload before this one.

The figures of the four rules are listed below.

=================================================  ========================
Third line read sent                               bench_bank_mbyte_per_s
=================================================  ========================
from the streamed line's beat 8 (commit 8003a45)   2700, 2616, 2629, 2703
from the streamed line's beat 4                    2684, 2779, 2740, 2714
at any time (three in flight)                      2817, 2803, 2740, 2735
four in flight                                     2740 (bench's seed only)
=================================================  ========================

The four figures of a row are the bench's own seed and seeds 2 to 4.

With four in flight the banks held rows that no line buffer could take, and
the response credit stalls rose from about 150 to about 520 bank cycles a bank.

3 Change
========

Each L1 port was let keep up to three line reads in flight
(``LINES_IN_FLIGHT`` in ``l2c_l1_port``), and the line buffers no longer
reported the streamed line's second half. The line buffers, the crossbar's
response buffers and the hit path were unchanged. The change failed the
function checks (section 5) and was not landed, so the RTL stays that of
commit 8003a45.

4 Results
=========

The table below gives the bench's figure and the probe's breakdown of each
bank's 4,096 bank cycles, as the mean of the four banks, at the bench's own
seed, before and with the change. The rows are those of run rtl-01.

==================================================  =========  =========
Bank cycles in the window, mean of four banks       Before     After
==================================================  =========  =========
row access                                          1,975      2,061
stopped clock                                       202        74
response credit                                     35         150
reply slot held by a line read or victim            47         48
tag write, miss engine                              57         63
request in the bank, no lookup this cycle           479        461
request in the crossbar or on its way               274        259
parked miss waiting for its refill                  109        128
line read waiting in the L1 program port            525        494
L1 data request or write-merge entry waiting        390        359
no work found                                       4          0
L1 program port beats in 8,192 core cycles          5,970      6,742
FIGURE bank_mbyte_per_s                             2,700      2,817
FIGURE port_mbyte_per_s                             2,336      2,466
==================================================  =========  =========

The change raised the figure by 117 MB/s at the bench's seed, but it was not
landed (section 5). The same probe shows two limits that no change here
reaches. The L1 data port waited for the write-merge buffer in 4,115 of the
8,192 core cycles, because the buffer drains oldest first through
one request register, and the line writes of the workload send eight row
writes in a row to one bank. The DMA port's issue stage held a burst in every
cycle of the window (3,540 cycles a write burst, 4,652 a read burst) and sent
720 read rows and 719 write rows, because it issues one burst at a time, so a
write burst that waits for its AXI beats holds back the reads behind it.

5 Checks
========

``signoff run --only design,bench,coverage,mutants`` on the top failed with
the change, with the testbench of commit 9e92943 and with that of commit
24f72e9 alike::

  fail run/test=miss_storm: BENCH FAIL, after: ERROR 29795 ns: only 3 of 4
  L1P reads (4 accepted) completed while the L1D port stalled for 120 cycles

The L1 data port stalls its beats in that run. Its third line read, now sent
before a line buffer is sure to be free, lands in a bank whose response buffer
then fills with rows that the stalled port cannot take, and the L1 program
read queued behind it in that bank waits for the stall to end. The second
half rule bounded that case, because the third read then went out only a few
beats before a buffer freed. The rule of beat 4 passes the miss storm and
every other run except the workload at the bench's own seed, where the
bench's check of the STATUS register after a bank pause fails; that check
also fails on the RTL of commit 9e92943 at ``+seed=4``, so it is not caused by
the rule. At the bench's seed that rule reads 2684 MB/s, below commit
8003a45, and it was not taken either.

Lines in flight can only be raised safely with a line buffer for every line
that may be in flight, or with a credit from the port for each line buffer,
so that no bank ever holds rows that its destination cannot take. Both add
storage or a new handshake to the L1 ports and the crossbar.
