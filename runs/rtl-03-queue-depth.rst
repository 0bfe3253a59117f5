.. ============================================================================
.. rtl-03-queue-depth.rst : bank queue depth against the workload
.. ============================================================================

=================================================
Run rtl-03: bank queue depth against the workload
=================================================

1 Runs
======

The RTL of commit 8003a45 was built with ``BANK_QUEUE_DEPTH`` set to 2 to 6
and run through the workload of the top bench (testbench of commit 24f72e9) at
the bench's own seed and at ``+seed=2`` to ``+seed=4``, with the probe of run
rtl-01. ``l2c_bank`` was synthesized alone by Yosys at depths 2, 4 and 6 with
the script of run rtl-01.

2 Cause
=======

After run rtl-01 the probe found the write-merge buffer full in 3,762 of the
window's 8,192 core cycles, so the L1 data port waited for it. In 1,573 of
those cycles the crossbar held no request credit for the bank of the
buffer's oldest row. The workload writes whole lines from the L1 data port, so eight full-row
writes to one line follow each other into one bank. When the first of them
misses, it parks, and the next ones wait in their slots behind it for the
refill, because requests to one set go in arrival order. At depth 2 the six
slots are then full, no credit goes back, and the bank takes nothing else
until the refill is written, while the write-merge buffer holds the L1 data
port and the other banks run out of work.

3 Results
=========

The figures at each depth are listed below. The cells, flip-flops and area
are those of the Yosys run, standard cells alone.

=====  ========================  ======  ==========  ==========
Depth  bench_bank_mbyte_per_s    Cells   Flip-flops  Area um2
=====  ========================  ======  ==========  ==========
2      2700, 2616, 2629, 2703    11,941  3,726       2.93E+05
3      2736, 2752, 2746, 2728
4      2736, 2755, 2730, 2665    13,499  4,174       3.30E+05
5      2917, 3180, 3037, 2944
6      3206, 3335, 3294, 3280    15,685  4,638       3.70E+05
=====  ========================  ======  ==========  ==========

The four figures of a row are the bench's own seed and seeds 2 to 4. At depth
6 the write-merge buffer was full in 636 core cycles instead of 3,762, and
bank 0 had a row in 2,356 bank cycles of the window instead of 1,982.

4 Decision
==========

The depth was left at 2. Depth 6 is the only setting that gains much (about
620 MB/s on the mean of the four seeds), and it still misses the goal of
5,600 MB/s by about 2,400. It adds 26% to the partition's standard cell area over
depth 2, which would take the partition's utilization from about 55% (route-07d
at 52.3%, with the area of run rtl-01 added) to about 70% against the
specification's 56%, so its outline and die-area goal would not hold. The
specification also sets the depth by the partition's size. The runs show that
at this workload the slots measure how many requests to one set can wait
behind a miss without stopping the bank, which a change of the specification
would have to weigh.

At depths 3, 5 and 6 the workload run ended in the bench's check of the
STATUS register after a bank pause, as it does on the RTL of commit 9e92943 at
``+seed=4``: the register shows a bank running that the bench has just seen
stopped, because work queued before the pause wakes it. The figures above are
printed before that check.
