.. ============================================================================
.. bank-synth-depth.rst : choice of the bank queue depth
.. ============================================================================

===========================================
Run bank-synth-depth: bank queue depth
===========================================

1 Run
=====

``l2c_bank`` at commit 9142d2e was synthesized by ORFS with the partition's
settings (``flow/l2c_bank/config.mk``: ABC area script, slow and fast corners,
ABC buffers removed) three times, with ``BANK_QUEUE_DEPTH`` set to 2, 4 and 6
through ``VERILOG_TOP_PARAMS``. The counts are taken from ``synth_stat.txt`` and
include the buffers that repair later adds back.

The results are listed in the table below.

=====  ======  =====  =======  ============
Depth  Cells   Flops  Buffers  Area um2
=====  ======  =====  =======  ============
2      18,249  3,522  1,575    1.38E+06
4      20,703  3,964  1,832    1.42E+06
6      23,322  4,422  2,080    1.46E+06
=====  ======  =====  =======  ============

The area column includes the four SRAM macros (1.084E+06 um2).

2 Decision
==========

The specification sets the depth once, after the first synthesis, to bring the
partition nearest its planned 15,000 cells. Depth 2 is nearest, and the
partition is still about 20% over the estimate there. The depth sets how many
misses can be parked, not the bank rate, because the three-entry landing
buffer is credited apart from the queue.

The top bench (12 runs) passes at depth 2 and at depth 4. The workload figure
moved from 2723 MB/s at depth 4 to 2556 MB/s at depth 2, both far below the
goal of 5600 MB/s, so the depth is not what limits it. The bank bench passes
all 12 runs at depths 2, 4 and 6. The default became 2 in commit 6aea7b6.
