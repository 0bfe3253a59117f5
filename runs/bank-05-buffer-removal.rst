.. ============================================================================
.. bank-05-buffer-removal.rst : synthesis buffers removed before sizing
.. ============================================================================

=================================================
Run bank-05: synthesis buffers out of the sizing
=================================================

1 Run
=====

Until bank-04 the buffers that ABC leaves were removed in the detail stage,
after the floorplan stage had already sized the outline with them. The top
showed the cost (13,326 ``sg13g2_buf_1`` of 54,191 cells), so buffer removal
now runs in the floorplan stage, ahead of the area count, as ORFS does for
``REMOVE_ABC_BUFFERS``. A cell that carries a generated clock is set
dont_touch first, because the constraints name its pin (``bank_clk_div`` on
``u_cru.u_bank_div_buf.u_buf/X`` at the top). The partition lost 1838
buffers this way.

.. code-block:: text

   [INFO RSZ-0026] Removed 1838 buffers.
   cells                312409 um2 synthesized
   scan                  55361 um2 for 3814 flops
   placed estimate      397191 um2
   core             1799.04 x 997.92 um

2 Result
========

The source changed as well (c045c08f1f31), so the two runs below differ in
RTL too. The placed partition is compared with bank-04 below.

=====================  ============  ============
Figure                 bank-04       bank-05
=====================  ============  ============
Core (um)              1799 x 1021   1799 x 998
Utilization            0.545         0.570
Cells placed           23,337        22,843
Area (um2)             409,750       405,598
WNS (ns)               -1.078        -1.156
TNS (ns)               -446.7        -144.3
Hold, fast (ns)        -0.220        -0.219
=====================  ============  ============

The new RTL has a deeper victim path. Before setup repair it read -8.165 ns
from ``look_slot_q`` to ``engine_victim_line_q`` through about 40 levels of
logic and ``sg13g2_buf_1`` fanout trees, and the repair took 5 minutes
instead of 1.5. After repair the worst groups are listed below.

================================================  =========  ========
Start and end                                     Endpoints  Worst ns
================================================  =========  ========
u_tag0 A_DOUT to engine_victim_line_q             14         -1.156
look_slot_q to u_tag0 A_MEN                       1          -1.036
req_fill_valid to fill_data_q (enable)            100        -0.907
req_valid to in_addr_q, in_wstrb_q, in_wdata_q    156        -0.892
u_tag0 A_DOUT to merge_data_q                     35         -0.705
look_slot_q to u_tag0 A_ADDR                      6          -0.637
================================================  =========  ========

The partition stays within the utilization window (0.52 to 0.60). Its placed
area came out 2% above the floorplan's estimate, so the 8% growth allowance
covers less than the repairs need. Hold is still unrepaired.
