.. ============================================================================
.. bank-route-02-second-route.rst : rerun of the route stages on new RTL
.. ============================================================================

===========================================
Run route-02: route stages on the new RTL
===========================================

1 Run
=====

The route stages were run end to end on the next placement of the partition
(source state ``08f1827a29a1``, 23,248 cells placed), unchanged apart from one
fix that route-01 asked for. The port buffers are now ``sg13g2_buf_2``
instead of ``sg13g2_buf_4``, because 469 of the larger cells had helped fill
the pin column to 95%. The three stages up to global route took 56 s, 70 s
and 108 s on 8 threads.

2 Result
========

The table below compares the global-route stage of both runs. Timing is at
global-route parasitics with both corners loaded, 5% OCV and the
specification's uncertainty.

=========================  ============  ============
Figure                     route-01      route-02
=========================  ============  ============
Setup, slow (ns)           0.046         -0.135
Setup TNS (ns)             0.0           -0.190
Hold, fast (ns)            0.060         0.065
Overflow                   0             0
Extra rounds to remove it  14            5
Register latency, slow     1.71 ns       1.45 ns
Hold buffers               513           396
Cell area (um2)            465,023       467,399
Pin column, densest bin    95%           96%
=========================  ============  ============

The four endpoints still failing are output ports (``rsp_data[82]`` worst).
Their registers already missed by 0.326 ns at placement, so they lie too far
from their pins for the 2.0 ns that the partition keeps of the core period.

.. code-block:: text

   final |  1 |  18 |  2 |  0 |  0 |  +0.0% |  -0.134 |  -7.5 |  -0.2 |  4 | rsp_data[82]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The smaller port buffers did not relieve the pin column. Its densest 100 um
bin (x from 1,700 to 1,800 um, y from 600 to 700 um) went from 67% placed to
96%. The column takes the port
registers, the queue and the bank control of the floorplan, and now also the
port buffers, 328 input diodes and the hold buffers of the port paths. The
band between the macros runs at 70 to 80% on its own.

3 Detailed route
================

The first pass of the detailed router ended with 14,482 markers in 11.6 min,
against 15,515 in 13.4 min for route-01, most of them again shorts and
spacing on Metal2. The run was then stopped for lack of time.

4 Not checked
=============

No final database, GDS or timing view came out of this run, so sign-off
was not run on it.
