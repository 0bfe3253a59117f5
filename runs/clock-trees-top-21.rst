.. ============================================================================
.. clock-trees-top-21.rst : clock and reset trees of top-21 over route-10
.. ============================================================================

====================================================
Clock and reset trees of top-21 over route-10
====================================================

1 Run
=====

The reports come from the final databases of run top-21 (``issoire_l2c``)
and run route-10 (``l2c_bank``) in the working build. The hand-off views
were written from them by ``make -j3 handoff HANDOFF_THREADS=1`` on an empty
``build/handoff`` in 9 min 46 s, beside the top's sign-off run; the target
ran ``sdc-check`` too, which passed on both levels and modes (top, func:
setup +0.0800 ns, hold +0.3532 ns). The tree sessions read the hand-off
netlists (SHA-256 ``1b92600a557d`` for the top and ``299799277709`` for the
partition) with the slow and fast SPEF of both levels.

2 Clocks and resets
===================

The summary lines of ``make clock-trees`` follow, in ns. Insertion counts
from the clock's source port (a generated clock from core_clk), and skew is
the spread of the late arrivals at the slow and fast corners. The full
reports stand in ``build/handoff/trees``.

::

    core_clk      func   insertion slow 2.003 to 2.570, fast 0.881 to 1.145, skew 0.356 / 0.170
    bank_clk_div  func   insertion slow 2.724 to 3.571, fast 1.168 to 1.632, skew 0.556 / 0.338
    bank_clk0     func   insertion slow 2.755 to 3.555, fast 1.175 to 1.619, skew 0.508 / 0.317
    bank_clk1     func   insertion slow 2.769 to 3.571, fast 1.187 to 1.632, skew 0.507 / 0.317
    bank_clk2     func   insertion slow 2.724 to 3.522, fast 1.168 to 1.612, skew 0.508 / 0.317
    bank_clk3     func   insertion slow 2.753 to 3.553, fast 1.182 to 1.627, skew 0.507 / 0.317
    cfg_clk       func   insertion slow 2.169 to 2.419, fast 0.909 to 1.019, skew 0.015 / 0.012
    dma_clk       func   insertion slow 1.774 to 2.146, fast 0.748 to 0.927, skew 0.179 / 0.097
    scan_clk      shift  insertion slow 2.012 to 3.224, fast 0.823 to 1.468, skew 0.995 / 0.555
    core_rst_n    recovery, removal: func/fast +3.554 +0.240, func/slow +0.822 +0.690, shift/fast +27.309 +0.312, shift/slow +21.428 +0.768
    cfg_rst_n     recovery, removal: func/fast +10.066 +0.365, func/slow +8.448 +1.012, shift/fast +29.468 +0.312, shift/slow +27.541 +0.768
    dma_rst_n     recovery, removal: func/fast +4.529 +0.254, func/slow +2.944 +0.753, shift/fast +28.854 +0.552, shift/slow +26.015 +1.438

The bank clocks' skew of about 0.51 ns at the slow corner is the partition's
port register branch, which reaches its registers about 0.5 ns ahead of the
partition's other clock pins; it lies inside the budget's 0.7 ns. The
scan_clk skew of 0.995 ns in shift mode spans the top's and the partitions'
registers, which the budget does not bound in that mode; sign-off's clocks
check, which holds the port registers to the mean arrival, passes in both
modes.
