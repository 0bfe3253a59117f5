.. ============================================================================
.. rtl-01-lookup-slot.rst : request slot for the lookup in flight
.. ============================================================================

=================================================
Run rtl-01: request slot for the lookup in flight
=================================================

1 Runs
======

The workload run of the top bench (``+test=workload``, seed 1) was run on the
RTL of commit 9e92943 with the testbench of commit 24f72e9, and again with the
change below. The bench counts row accesses at the data macros' ``A_MEN`` and
``A_CLK`` pins over its window of 4,096 bank cycles. The idle cycles of each
bank were sorted by cause with a probe bound into the bench build in the build
folder, which is not part of the repository. It samples the banks at every
``bank_clk_div`` rising edge of the bench's own window and reproduces the
bench's row count within two accesses.

The partition was also run alone behind a model of the crossbar's credit
timing: the request credit counter loads on the core edge at which the bank
clock falls, and a request is driven on the next such edge only from a
counter that already holds a credit. Response credits come back on the first
falling edge after each row. The model drove 256 row reads, 256 full-row
writes, the two alternating, and 64 line reads to SRAM ways.

2 Cause
=======

A request keeps its slot from the input register until the D stage commits
it. At one request a bank cycle, the slots hold the request in the input
register, the lookup in the T stage and the one in the D stage. The request
credit is given only while every credit out still finds a slot with room left
for the queue, so with a queue depth of 2 and three landing slots the credit
of the third request in a row waits one cycle. The three-cycle credit loop then
leaves one bank cycle in six without a request.

========================================  ===============  ===============
Stream into one bank (partition alone)    Before           After
========================================  ===============  ===============
256 row reads                             307 cycles       256 cycles
256 full-row writes                       307 cycles       256 cycles
256 reads and writes alternating          307 cycles       256 cycles
64 line reads (512 rows)                  512 cycles       512 cycles
========================================  ===============  ===============

Line reads were not affected, because a line read takes eight macro cycles on
one request.

3 Change
========

The bank holds one slot more than the queue depth and the landing buffer
(``LOOKUP_SLOTS``), and the credit condition counts it. A credit is now given
whenever the slots hold room for the queue, the lookup in flight and every
credit out. ``BANK_QUEUE_DEPTH`` stays 2, and the number of misses that can be
parked is unchanged.

A Yosys synthesis of ``l2c_bank`` alone (``synth``, ``abc`` on the kit's
typical Liberty, no buffering) reads 11,284 cells and 3,522 flip-flops before
and 11,941 cells and 3,726 flip-flops after the change (standard cell area
2.77E+05 and 2.93E+05 um2). These counts come from a plain script in the build
folder and are lower than the flow's, which includes its buffers.

4 Results
=========

The table below gives the bench's figure and the probe's breakdown of the
4,096 bank cycles of each bank, averaged over the four banks. A cause is
counted when the bank had no macro access and the condition held, in the
order of the rows. The write-merge row counts any entry in the buffer, whatever
its bank.

==================================================  =========  =========
Bank cycles in the window, mean of four banks       Before     After
==================================================  =========  =========
row access                                          1,702      1,975
stopped clock                                       481        202
response credit                                     32         35
reply slot held by a line read or victim            17         47
tag write, miss engine                              73         57
request in the bank, no lookup this cycle           466        479
request in the crossbar or on its way               154        274
parked miss waiting for its refill                  113        109
line read waiting in the L1 program port            638        525
L1 data request or write-merge entry waiting        391        390
no work found                                       30         4
FIGURE bank_mbyte_per_s                             2,326      2,700
FIGURE port_mbyte_per_s                             2,021      2,336
==================================================  =========  =========

The bench's own table for the change reads::

     bank  rows  running  stopped  low half  high half
        0  1980     3896      200      1980       1980
        1  1971     3952      144      1971       1971
        2  1972     3889      207      1972       1972
        3  1977     3840      256      1977       1977
  7900 row accesses in 4096 bank cycles of 4 banks
  FIGURE bank_mbyte_per_s 2700

The goal of 5,600 MB/s is still missed. Most of the idle cycles left are
cycles in which no request for the bank has reached it yet: requests still in
the L1 ports or the write-merge buffer, requests in transit, the Q and D
stages of a lone request, and bank clocks stopped in the window after 16 idle
cycles.

5 Checks
========

``signoff run`` with ``--only design,bench,coverage,mutants`` passes on both
levels with the change (bank: bench 15 of 15, coverage 3 of 3, mutants with
the four survivors listed in the README; top: bench 12 of 12 on the
testbench of commit 9e92943, coverage, mutants with its two survivors).
With the testbench of commit 24f72e9 the top's bench (12 of 12) and coverage
pass, and the mutant check stops on the testbench itself, whose queue probes
find no ``l2c_bank`` in the flattened Yosys model.
``make reset-sim restart-latency`` passes (restart 3.0 bank cycles from the
wake). The hit latency stays at 16 core cycles. Gate-level simulation,
equivalence and the physical levels were not run.

A directed test of the bubble is not yet in a bench. In the partition's bench
it must model the crossbar's credit timing (a returned credit is counted on
the core edge at which the bank clock falls, and a request is sent only from a
count that already held a credit at that edge), send 256 row reads, 256
full-row writes and 256 of the two alternating to SRAM ways of one bank, and
check that the data macros are enabled in every bank cycle from the first
access to the last. In the top bench the L1 data port can drive the same
stream as full-row writes to SRAM window lines of one bank, checked at the
data macros' ``A_MEN`` pins.
