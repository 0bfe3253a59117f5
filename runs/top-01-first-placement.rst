.. ============================================================================
.. top-01-first-placement.rst : first placement of the top level
.. ============================================================================

=============================================
Run top-01: first placement of issoire_l2c
=============================================

1 Run
=====

The first complete top RTL was synthesized with ``l2c_bank`` as a black box
and placed over the abstract of the placed partition (``make top-timing``).
The floorplan stage sized the central column from the top's own cell area.

.. code-block:: text

   cells                803215 um2 synthesized
   column           907.20 um, 907 um by area
   core             4536.00 x 2094.12 um

The four partitions landed in their quadrants and orientations (u_bank0 R0,
u_bank1 MX, u_bank2 MY, u_bank3 R180), 20.16 um apart, with every pin edge on
the column. Global placement and stitching finished, with all 8379 top flops
in the four chains (3744 and 3744 on core_clk, 104 on cfg_clk, 787 on
dma_clk).

2 Diagnosis
===========

The top is far larger than planned. Synthesis gave 54,191 cells, of which
13,326 were buffers that ABC leaves and 8,379 were flops, against the plan's
16,000 cells. The column then needs 907 um at 56% instead of about 380 um,
and the die grows from about 4,050 x 2,050 um to 4,556 x 2,117 um.

Setup repair in the detail stage made no pass in 17 minutes and was stopped.
A separate session with ``repair_design`` alone found 3627 failing endpoints
on core_clk, led by the groups below.

================================================  =========  ========
Start and end                                     Endpoints  Worst ns
================================================  =========  ========
u_xbar.head_id to u_xbar.head_kind                8          -5.431
_91473_ (a renamed flop) to u_xbar.bank_req_*     121        -5.044
l1d_rsp_ready to u_l1_port.u_data_beats           51         -4.715
l1d_req_addr to u_dma_port.u_track entries        116        -4.531
u_xbar.head_id to u_xbar.head_id                  28         -4.534
================================================  =========  ========

The L1 port paths start from a 2.3 ns input budget and run through the
combinational line queries between the L1 port, the write-merge buffer and
the DMA port. The crossbar paths run through the response head selection.
Both are RTL structure.

3 Fix
=====

Setup repair is off at the top (``setup_repair`` in its settings) until the
RTL paths come down, and the synthesis buffers are now removed before the
column is sized (see bank-05).

4 Not checked
=============

The partition has no Liberty view yet, so paths into and out of it are not
timed at the top, and the endpoint check is off there. Hold, clock trees and
routing were not run.
