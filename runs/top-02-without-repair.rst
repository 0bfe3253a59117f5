.. ============================================================================
.. top-02-without-repair.rst : top placed without setup repair
.. ============================================================================

=============================================
Run top-02: top placed without setup repair
=============================================

1 Run
=====

The top was placed with setup repair off and the synthesis buffers removed
before sizing, over the abstract of the placed partition. The RTL changed
under the runs, so the table below gives two states of it beside the plan (top and
partition source hashes).

===================  ====================  ====================  ====================
Figure               0ad59f6c / 96c18cbb   2467a0ba / 08f1827a   plan
===================  ====================  ====================  ====================
Cells placed         50,830                78,091                16,000
Synthesized (um2)    700,442               1,081,477             n/a
Column width (um)    818                   1,256                 380
Top flops            8,384                 12,773                n/a
core_clk WNS (ns)    -12.622               -16.456               -0.29 target
core_clk TNS (ns)    -36,929.9             -73,221.7
cfg_clk WNS (ns)     1.309                 1.197
dma_clk WNS (ns)     -3.745                -3.022
bank clocks WNS      3.160                 3.296
Hold, fast (ns)      0.168                 0.078
Utilization          0.513                 0.513
===================  ====================  ====================  ====================

Every check of the floorplan and scan targets passed on both states, with
the four top chains at 3745, 3745, 106 and 788 flops, and later 5939, 5940,
106 and 788.

2 Diagnosis
===========

Without sizing, the core_clk paths are led by ``sg13g2_buf_1`` fanout trees
on long logic. The first state's worst path runs 17.3 ns from
``u_xbar.head_err`` through the response routing to the store of
``u_dma_port.u_rbeat_fifo``, and the second state's from
``u_l1_port.u_data_beats.stream_slot`` to ``rsp_data``. A separate session
ran ``repair_timing -setup -repair_tns 0`` on the first state's placement. It
took 747 s and left the worst slack at -3.789 ns (TNS -11,845 ns), so about
two thirds of the miss is sizing and the rest is logic depth in the RTL.

The top's cell count is three to five times the plan's, so the column that
56% utilization needs is two to three times the planned 380 um. Either the
top's registers come down or the plan's die grows.

3 Not checked
=============

The partition has no Liberty view, so no path into or out of it is timed and
the endpoint check is off at the top. Setup repair is off, because it runs
past the ten-minute limit of a stage. Hold, clock trees and routing were not
run.
