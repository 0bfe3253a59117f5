.. ============================================================================
.. bank-02-placement-repair.rst : setup repair added to the detail stage
.. ============================================================================

==============================================
Run bank-02: setup repair in the detail stage
==============================================

1 Run
=====

The detail stage gained ``repair_timing -setup`` after the first
legalization. The first run of it stopped on the supply check:

.. code-block:: text

   [WARNING FLW-0003] rebuffer4515/VDD has no supply net
   [WARNING FLW-0003] rebuffer4515/VSS has no supply net
   [ERROR FLW-0004] 238 supply pins are unconnected

2 Diagnosis and fix
===================

The repair inserted its buffers after the stage's only ``global_connect``, so
119 of them had no supply. A second ``global_connect`` now follows the
repair. The same check is what CI relies on to catch an unconnected supply.

3 Result
========

The table below compares the placed partition before the repair (bank-01)
with the two runs after the fix. The RTL changed between them, so the
source state of each is the hash of its synthesis inputs.

=====================  ============  ============  ============
Figure                 bank-01       bank-03       bank-04
=====================  ============  ============  ============
Source state           first RTL     later RTL     9757adf51609
WNS (ns)               -2.956        -0.897        -1.078
TNS (ns)               -1803.9       -204.7        -446.7
Hold, fast (ns)        -0.213        -0.217        -0.220
Utilization            0.538         n/a           0.545
=====================  ============  ============  ============

The worst groups in bank-03 are listed below. They are RTL structure and go
back to the RTL engineers.

================================================  =========  ========
Start and end                                     Endpoints  Worst ns
================================================  =========  ========
u_tag0 A_DOUT to reply1_info_q                    9          -0.897
u_tag0 A_DOUT to tag_commit_way_q                 2          -0.874
req_valid to in_wdata_q (enable)                  128        -0.642
req_fill_valid to fill_data_q (enable)            79         -0.556
u_data_high A_DOUT to out_data_q                  20         -0.542
req_valid to in_addr_q (enable)                   28         -0.539
u_tag0 A_DOUT to engine_victim_line_q             18         -0.520
look_slot_q to u_lru.order_q                      29         -0.462
================================================  =========  ========

The tag macro paths are the T stage, whose clock-to-output takes 5.2 ns of
the 11.428 ns bank period before compare and way select. The port paths use
``req_valid`` and ``req_fill_valid`` as the load enable of the 128-bit input
registers, so a port with a 9.428 ns input delay drives a 128-way enable tree.
Loading those registers unconditionally, and qualifying the data one stage
later, would leave only a port-to-flop wire. The data macro path ends on the
O-stage register and misses by 0.54 ns after a 9.05 ns clock-to-output.

4 Not checked
=============

Hold is not repaired at placement. Clock tree, routing and DRC were not run.
