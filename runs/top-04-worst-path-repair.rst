.. ============================================================================
.. top-04-worst-path-repair.rst : top placement with setup repair of worst paths
.. ============================================================================

=====================================================
Run top-04: top placement with worst-path repair
=====================================================

1 Run
=====

The top RTL of commit 448db0b (``bank_fall`` copies, a wake from registers,
request and row registers at the L1 ports and the write buffer, registered
crossbar pop) and the partition at queue depth 2 were taken from synthesis to
detailed placement in a build folder of their own, with the flow of commit
b76fd20 (``make top-timing`` with ``BUILD`` set to a folder of its own, 8 threads). The placement
stage now repairs setup on the worst path of each group only
(``repair_timing -repair_tns 0``), because full repair made no pass in 17
minutes on top-02.

.. code-block:: text

   synthesis hash       ff5e151121ca
   core                 4959.84 x 1980.72 um, column 1331 um
   placed               76,655 cells, 1,396,936 um2, 51.1% at global placement
   chains               core0 6217, core1 6218 (core_clk), cfg 106, dma 788 flops
   run time             35.9 minutes, of which about 25 in repair

2 Result
========

Repair took core_clk from -14.82 ns to -3.09 ns in 1083 passes and stopped with
5717 failing endpoints:

.. code-block:: text

      0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -14.816 | -3328.4 | -23836.8 | 6098
   final | 57 | 893 | 128 | 0 | 88 | +0.1% |  -3.085 | -1365.5 |  -9885.5 | 5717

The slow-corner report after the stage is summarized below, against the
specification's target at placement of 5% of each period.

=============  =========  ========  =========  ==============
Clock          Period ns  WNS ns    TNS ns     Target WNS ns
=============  =========  ========  =========  ==============
core_clk       5.714      -3.073    -9579.4    -0.29
bank_clk0..3   11.428     +4.62     0          -0.57
cfg_clk        11.428     +1.578    0          -0.57
dma_clk        10.0       -2.342    -117.9     -0.50
=============  =========  ========  =========  ==============

The fast-corner hold before any hold repair is +0.154 ns.

3 Diagnosis
===========

The worst paths now start in the crossbar's response buffers
(``u_xbar.g_buffer[3].read_ptr_q``, ``u_xbar.head_id``) and end in the L1
ports' row registers (``u_l1_port.u_data_beats.row_data``), and run inside the
write buffer from its valid flags to its data (``u_wmb.valid_q`` to
``u_wmb.data_q``, the one-cycle merge decision). Both are RTL structure: the
crossbar still selects a bank's head row and drives 128-bit multiplexers in
one cycle, and the merge decision compares and loads all four entries in one
cycle. The top is also far larger than planned (76,655 placed cells against
16,000), which lengthens every route in the 2 mm column.

4 Not checked
=============

Paths into and out of the partitions are not timed (no Liberty views yet), and
the endpoint check is off at the top. No clock tree, hold repair or routing.
