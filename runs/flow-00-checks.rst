.. ============================================================================
.. flow-00-checks.rst : the flow's stop conditions, each seen to fail
.. ============================================================================

=====================================
Run flow-00: stop conditions of CI
=====================================

1 Run
=====

Before the RTL arrived, the stages were brought up on a scratch netlist of
``l2c_bank`` with its ports, its four SRAM macros and port registers only,
which is not kept. Each condition on which the CI flow must stop was then
given one bad input, and each stage stopped as listed below.

=====================================  ================  ==========
Bad input                              Stage             Message
=====================================  ================  ==========
false path from a missing port         floorplan         FLW-0001
input delays removed                   floorplan         FLW-0002
tag macro turned to R0                 global placement  FLW-0009
no connection rule for VDDARRAY!       power grid        FLW-0004
=====================================  ================  ==========

The tool lines were these:

.. code-block:: text

   [ERROR FLW-0001] constraints in build/flow/negative/nomatch.sdc match nothing (2 warnings)
   [ERROR FLW-0002] 317 unconstrained endpoints
   [WARNING FLW-0007] g_tag\[1\].u_tag is R0, the floorplan wants MX
   [ERROR FLW-0009] 1 macro placement faults
   [WARNING FLW-0003] g_data\[0\].u_data/VDDARRAY! has no supply net
   [ERROR FLW-0004] 4 supply pins are unconnected

The floorplan and scan check failed on its own bad case
(``tests/cases/check_floorplan_bad.def``) with every planted fault reported,
which ``make check-floorplan-test`` repeats on each call.

2 Findings
==========

Two faults of the flow itself were found on the scratch netlist and fixed.

- With the core equal to the die, pdngen turned every grid shape at the edge
  into a supply pin, so the partition had pins on Metal1 and Metal5. The core
  now sits 7.68 um by 7.56 um inside the die, and only the TopMetal1 straps
  reach the edge.
- Placement repair buffers the scan nets. The check now follows a chain
  through buffers from each scan input to its scan output.

Before the chains are stitched, the open scan pins of every flop are
unconstrained endpoints (7630 on the real partition), so the endpoint check
leaves out SCD and SCE pins until then.
