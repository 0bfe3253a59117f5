.. ============================================================================
.. bank-route-01-first-route.rst : first clock tree and route of l2c_bank
.. ============================================================================

===========================================
Run route-01: first clock tree and routing
===========================================

1 Run
=====

The placed partition (detail stage hash ``d6d5523a036a``, 22,727 instances)
was taken through the new stages with ``make bank-cts bank-repair
bank-global-route bank-detail-route``. The synthesis hash behind it was
overwritten by a later synthesis before it was recorded, so the placement
hash stands for the source state. Every stage ran on 8 threads.

2 Clock tree
============

2.1 SRAM clock pins
-------------------

With the SRAM clock pins on the net, the tree builder gave them a tree of
their own and clocked them well ahead of the registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "bank_clk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "bank_clk_regs" for registers has 3911 sinks.
      0.89         network latency u_data_low.u_macro/A_CLK
              2.42 network latency line_buffer_q[550]$_DFFE_PN0P_/CLK

The SRAM clock pins are now taken off the net before the tree is built and
joined to the nearest leaf net with fewer than eight loads afterwards. The
four pins then lie within the register spread at the slow corner (1.64 to
1.74 ns against 1.58 to 1.74 ns for the registers).

2.2 Buffer distance
-------------------

The table below gives the latency range of the registers at the slow corner
with placement parasitics, for three distances between tree buffers. The
ranges came from a histogram of every register clock pin. Leaf clusters
hold 8 sinks within 60 um in each case.

==============  ==================  =======================
Distance (um)   Registers (ns)      Tree levels to a leaf
==============  ==================  =======================
100             2.42 at most        13
150             up to 2.12          not counted
250             1.65 to 1.81        8
400             up to 1.89          not counted
==============  ==================  =======================

A distance of 250 um is kept. A ``sg13g2_buf_16`` at the clock pin took the
range down to 1.58 to 1.74 ns, because the port's driving cell had driven the
trunk to the first buffer (0.44 ns). Adding the 1.7 ns that the top takes to
the partition pin, the registers arrive at about 3.4 ns, inside the 5.1 ns
limit and 0.16 ns apart, but 0.1 ns past the 3.3 ns target of the clock
latency budget. The tree is balanced, so the port registers arrive with the
rest at about 1.7 ns inside the partition, not at the 1.0 ns that the budget
plans for the first branch.

3 Port buffers and scan enable
==============================

After the tree the worst setup path ran from ``req_wdata[69]`` straight into
a port register 1,000 um from its pin:

.. code-block:: text

     1    0.395    0.423    1.072   12.181 ^ req_wdata[69] (in)
                   1.550    0.000   12.181 ^ in_wdata_q[69]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -0.162   slack (VIOLATED)

Every signal port now gets a ``sg13g2_buf_4`` before the tree is built (325
inputs, 144 outputs, and ``insert_buffer`` for the inputs that case analysis
holds). The scan enable was still a single net of 3,911 scan flops, because
case analysis hid it from ``repair_design``. The repair stage now releases it
for the electrical repair, which built a tree of 686 buffers.

4 Global route
==============

The global route failed on overflow with the usual layer adjustments, all of
it at the south-east corner of ``u_data_low`` where the band under the data
macros meets the pin column. The table below gives the final overflow of
each setting with 50 rounds unless stated.

=======================  ==============  ==========
Metal2, Metal3, above    Overflow        Runtime
=======================  ==============  ==========
0.65, 0.5, 0.15          2,612 (10)      1.7 min
0.4, 0.3, 0.15           80              6 min
0.3, 0.2, 0.1            0               1.5 min
0.4, 0.3, 0.05           0               1.5 min
=======================  ==============  ==========

The stage runs 0.4, 0.3 and 0.05. Its result is below.

.. code-block:: text

   Total           696019        278586           40.03%             0 /  0 /  0
   [INFO GRT-0012] Found 0 antenna violations.
   slow max worst slack   0.046 ns
   slow min worst slack   0.086 ns
   fast max worst slack   0.970 ns
   fast min worst slack   0.060 ns

5 Result
========

The figures of each stage are listed below. Timing uses placement
parasitics up to the repair stage and global-route parasitics after it,
with both corners loaded, 5% OCV and the specification's uncertainty.

==================  =========  =========  =========  =========  ========
Stage               Setup      TNS ns     Hold slow  Hold fast  Runtime
                    slow ns               ns         ns
==================  =========  =========  =========  =========  ========
placed (input)      -0.069     -2.5       n/a        n/a        n/a
clock tree          -0.532     -23.0      n/a        -0.619     1.0 min
repair              -0.012     -0.012     0.092      0.039      1.3 min
global route        0.046      0.0        0.086      0.060      3.0 min
==================  =========  =========  =========  =========  ========

The repairs added 450 hold buffers after the tree and 63 at global route.
Together they take 8,377 um2, 1.8% of the cell area, against the
specification's 10%. The cell area grew from 406,847 um2 placed to
465,023 um2, so the partition's free area is 64% used instead of 56%. Port
buffers, input diodes, hold buffers and the scan enable tree crowd the pin
column most, where 100 um bins reach 82 to 95% against 62 to 66% placed.

6 Detailed route
================

Detailed routing did not converge in the time of this run. The markers of
its first passes are listed below. After pin access (3.1 min) the first
pass found mostly shorts and spacing on Metal2, where every pin of the
cells is reached, in the band under the data macros (70 to 80% full) and
the pin column. The third pass had not ended 7 minutes in, so the run was
stopped there, 54 minutes after it started.

==========  ==========  ==========  ==========
Pass        Markers     Metal2      Runtime
==========  ==========  ==========  ==========
0           15,515      9,849       13.4 min
1           7,560       6,170       13.6 min
2           6,752       5,393       14.8 min
==========  ==========  ==========  ==========

7 Not checked
=============

No final database, GDS or timing view came out of this run, so sign-off
was not run on it. Port register skew against the mean arrival, which
sign-off judges, was not measured on its own.

The finish and view stages were tried only on the global-route database of
this run, which has no detailed wires. Fill (24,172 cells), the DEF and the
GDS stream ran clean, and in the GDS every pin shape on Metal1 to TopMetal1
(datatype 2) lies on drawn metal (datatype 0). The LEF abstract and the fast
Liberty view were written from the repair database, without parasitics. None
of these outputs is a result.
