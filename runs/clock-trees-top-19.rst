.. ============================================================================
.. clock-trees-top-19.rst : clock and reset trees of top-19 over route-07d
.. ============================================================================

====================================================
Clock and reset trees of top-19 over route-07d
====================================================

1 Run
=====

The reports come from the final databases of run top-19 (``issoire_l2c``)
and run route-07d (``l2c_bank``), copied from the working build. The
hand-off views were written from them by
``make -j3 handoff HANDOFF_THREADS=1 TREE_RUN="top-19 over route-07d"`` on
an empty ``build/handoff`` in 554 s, and ``make sdc-check`` then took 138 s.
The tree sessions read the hand-off netlists (SHA-256 ``ac7fca5c4874`` for
the top and ``7e195674dd36`` for the partition) with the slow and fast SPEF
of both levels, the partition's once for each copy, under the committed
constraints of ``flow/sdc``. Every clock and reset figure below is from that
run. Insertion and skew equal those of the flat clock check of the same
databases (``make clock-insertion-skew``, top-19) to the picosecond.

2 Clocks
========

Insertion is the earliest early and the latest late arrival at the flops
and macro clock pins, skew the spread of the late arrivals, in ns from the
clock's source port (a generated clock counts from core_clk). The limits
are those of the specification's clock latency budget.

=============  =====  ======  ======  ===============  ===============  ===========  ===========  =============
Clock          Mode   Sinks   Cells   Insertion slow   Insertion fast   Skew slow    Skew fast    Limit
=============  =====  ======  ======  ===============  ===============  ===========  ===========  =============
core_clk       func   12,724  2,636   1.797 to 2.361   0.801 to 1.043   0.372        0.155        2.7, skew 0.5
bank_clk_div   func   14,104  4       2.836 to 3.407   1.263 to 1.530   0.267        0.130        5.1, skew 0.7
bank_clk0      func   3,526   714     2.865 to 3.407   1.269 to 1.523   0.236        0.116        5.1, skew 0.7
bank_clk1      func   3,526   714     2.864 to 3.406   1.275 to 1.530   0.236        0.116        5.1, skew 0.7
bank_clk2      func   3,526   714     2.836 to 3.376   1.263 to 1.516   0.236        0.116        5.1, skew 0.7
bank_clk3      func   3,526   714     2.860 to 3.402   1.275 to 1.530   0.236        0.116        5.1, skew 0.7
cfg_clk        func   106     40      2.156 to 2.401   0.904 to 1.013   0.011        0.011        2.7, skew 0.5
dma_clk        func   796     149     2.019 to 2.305   0.846 to 0.982   0.068        0.043        2.7, skew 0.5
scan_clk       shift  27,731  5,684   1.010 to 3.151   0.411 to 1.389   2.035        0.934        none stated
=============  =====  ======  ======  ===============  ===============  ===========  ===========  =============

bank_clk_div has four cells of its own, the bank clock multiplexers, and
its sinks are those of the four bank clocks defined at their outputs. Each
bank clock passes its stop gate (``sg13g2_slgcp_1``) and one
``sg13g2_buf_16`` in the top and reaches ``u_bankN/bank_clk`` two levels
after its source, at 1.62 to 1.83 ns (slow), and the partition's tree then
adds 694 ``sg13g2_buf_16`` and 18 smaller cells for 10 or 11 levels in all.
The lines below are from ``clock-bank_clk0.rpt``:

.. code-block:: text

   kind               place    count  levels
   flops and latches  u_bank0  3522   10 to 11
   clock gates        top      1      0 to 0
   macro clock pins   u_bank0  4      11 to 11

   pin               levels  slow            fast
   u_bank0/bank_clk  2       1.647 to 1.825  0.709 to 0.788

In the shift mode the earliest scan_clk sink is the bank clock divider
``u_cru.bank_div_q`` at 1.010 ns, and the partitions' macro pins are the
latest at 3.151 ns, so the skew of 2.035 ns is mostly the divider's early
place. This is the shift-mode divider that sign-off's clocks check holds
open (pending row of the top's clocks).

3 Resets
========

Each reset's worst recovery and removal slack over all its synchronizers'
endpoints is given below (recovery / removal, in ns) for both modes and
corners.

==========  =============  ================  ================  ================  ================
Reset       Synchronizers  func, slow        func, fast        shift, slow       shift, fast
==========  =============  ================  ================  ================  ================
core_rst_n  7              +1.184 / +0.721   +3.801 / +0.249   +21.108 / +0.813  +27.266 / +0.318
cfg_rst_n   1              +8.090 / +1.018   +9.917 / +0.356   +27.533 / +0.813  +29.470 / +0.318
dma_rst_n   2              +2.440 / +0.744   +4.338 / +0.257   +25.557 / +1.356  +28.707 / +0.547
==========  =============  ================  ================  ================  ================

core_rst_n reaches its synchronizers in the clock and reset unit (core_clk,
cfg_clk, dma_clk) and each partition's ``u_reset_sync`` through 11 buffers.
The core synchronizer's output drives 12,165 reset pins through 2,098
cells, nine levels at most, and each partition's drives 3,520 through 640
``sg13g2_buf_1``. The lines below are from ``reset-core_rst_n.rpt``:

.. code-block:: text

   mode   corner  synchronizer               domain     endpoints  recovery  removal
   func   slow    u_bank0/u_reset_sync       bank_clk0  3520       +4.531    +2.349
   func   slow    u_cru.u_core_rst_sync      core_clk   12165      +1.184    +1.020
   func   fast    u_cru.u_cfg_core_rst_sync  cfg_clk    26         +10.384   +0.249

No endpoint fails and none is unchecked in either mode. The DMA port's
core side takes core_rst_n and dma_rst_n through a NAND gate and an
inverter, so its endpoints stand under both resets.

4 Not covered
=============

The typical corner is not in the tree reports. The SPEF are the flow's own
extraction (the kit's rules, capacitance 12% higher and lower), not
sign-off's, and the figures in section 2 equal the flat check's, which
reads sign-off's. The written SDC files are resolved at the slow corner,
where ``make sdc-check`` finds the same worst setup and hold slack as under
the committed files for both levels and modes (top func +0.0651 and
+0.2075 ns, shift +25.7302 and +0.0583 ns). Sign-off picks its reference
pins at each corner, so the fast corner's reference pins were not compared.
