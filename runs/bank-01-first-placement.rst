.. ============================================================================
.. bank-01-first-placement.rst : first placement of the bank partition
.. ============================================================================

==========================================
Run bank-01: first placement of l2c_bank
==========================================

1 Run
=====

The first synthesized ``l2c_bank`` was taken through the project's stages to
detailed placement and timed at the slow corner with placement parasitics,
scan flops, 5% OCV and the specification's uncertainty (``make bank-timing``).
The detail stage then ran ``repair_design`` only. The floorplan stage sized the
partition from the netlist as below.

.. code-block:: text

   cells                334920 um2 synthesized
   scan                  55375 um2 for 3815 flops
   placed estimate      421519 um2
   core             1799.04 x 1024.38 um

The placed utilization came to 0.538 of the free core area, and both chains
(1907 and 1908 flops) were stitched.

2 Diagnosis
===========

The worst path started at a port and ran through a fanout tree that
``repair_design`` had built from ``sg13g2_buf_1`` alone:

.. code-block:: text

   Startpoint: req_fill_valid (input port clocked by bank_clk)
   Endpoint: fill_data_q[90]$_DFFE_PN0P_
        9.428    9.428 ^ input external delay
        0.998   10.568 ^ fanout3690/X (sg13g2_buf_1)
        0.821   11.388 ^ fanout3674/X (sg13g2_buf_1)
        ...
        0.364   13.665 v _31629_/X (sg13g2_mux2_1)
       -2.956   slack (VIOLATED)

Of 1107 failing endpoints, the groups below led. Two kinds of fault are mixed
in them. Every group was slowed by unsized repair buffers, which the flow can
fix. The port enables and the tag lookup are RTL structure, which it cannot.

================================================  =========  ========
Start and end                                     Endpoints  Worst ns
================================================  =========  ========
req_fill_valid to fill_data_q (enable)            128        -2.956
u_tag0 A_DOUT to slot_park_q, slot_valid_q        14         -2.911
look_slot_q to engine_victim_line_q               17         -2.823
u_tag0 A_DOUT to merge_data_q                     128        -2.770
req_valid to in_wdata_q (enable)                  128        -2.696
look_slot_q to u_lru.order_q                      237        -2.395
================================================  =========  ========

3 Fix
=====

A trial of ``repair_timing -setup`` on this database (sizing, swapping and
buffering, 82 s) took the worst slack to -0.449 ns, and to -0.603 ns once
legalized, for 0.3% more area. The detail stage now runs that repair after
the first legalization and legalizes again.

=====================================  ===========  ==============
Figure                                 bank-01      with repair
=====================================  ===========  ==============
WNS (ns)                               -2.956       -0.603
TNS (ns)                               -1803.9      -77.7
Failing endpoints, before legalizing   1107         325
=====================================  ===========  ==============

4 Not checked
=============

Hold was not repaired, so its figure (-0.213 ns at the fast corner) only
shows the placed netlist. No clock tree, routing or DRC was run.
