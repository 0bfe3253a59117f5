.. ============================================================================
.. bank-route-09-outline-and-port-branch.rst : partition at its outline, input
.. port registers on an early branch
.. ============================================================================

==========================================================================
Runs route-09a to route-09f: outline, port register branch and route-08
==========================================================================

1 Purpose
=========

The partition had to take the outline of its die-area goal (1,942,000 um2 at
56% after routing), clock its port registers on a branch of their own next to
the ``bank_clk`` pin (clock latency budget, design review I3), and take the
RTL of commit 8003a45 (one request slot more per bank, run record rtl-01).
The trials ran from synthesis to global or detailed routing in build folders
of their own, on 8 threads; the last one (route-09f) ran to GDS and views with
the flow of commit 53b2539 and later, whose stages pin their thread count.

2 Why route-08 stopped at global routing
========================================

Route-08 has no global route database, so its cause was read from the
congestion report that the stopped stage wrote
(``5_1_global_route_congestion.rpt``):

::

    78 gcells over capacity, 112 tracks in all, every one horizontal
    x 1,720.8 to 1,843.2 um, y 0 to 273.6 um
    nets named in them: req_fill_data 275, netNNNN (repair cells) 330 distinct,
    fill_data_q 119, req_wdata 73, slot_wdata_q 70, in_wdata_q 42, portclk 29

Every overflow lies in the strip between the pin edge and the port registers,
at the foot of the pin column, where the request and fill pins enter. The
repair cells there are the 301 hold delay cells that the global route stage
put on the input paths. The input registers needed them because the branch
reached them later than estimated: its delay chain of ``sg13g2_buf_4`` cells
drove the branch's long top wires, which took 0.49 ns a stage after routing
against 0.30 ns on placement estimates (trial route-09b below shows the same
chain), so after global routing the input registers were clocked after the
tree's mean, against which the input budget counts, and missed hold.

Fix: the branch is driven by strong buffers only (the first buffer after the
root is a ``sg13g2_buf_16``, and the branch is built up to a single top
buffer), and only the input registers are on it, so that they stay ahead of
the mean and their input hold needs no cells at global routing.

3 Trials
========

The table gives each trial's branch, its arrivals at the slow corner on
placement estimates (E) and after detailed routing on extracted wires (X),
and the repair and routing figures.

=====  =========================================  ===============  ===============  =======  =========  ==========================
Trial  Branch                                     Branch E / X     Others E / X     Hold     GR         After detailed route
                                                  (ns)             (ns)             cells    overflow
=====  =========================================  ===============  ===============  =======  =========  ==========================
09a    466 inputs and outputs, 3 levels,          1.60-1.87 / -    -1.92 / -        349+50   0          not run
       4 x buf_4 ahead
09b    as 09a, groups balanced by delay cells     1.41-1.49 /      1.55-1.92 /      509+48   0          setup -0.605 (rsp_data
                                                  1.50-1.77        1.31-1.62                            output), hold -0.020
09c/d  outputs too, buf_16 first, one top         1.12-1.18 / -    1.61-1.92 / -    2 of 853 51, GRT-0116  not run
       buffer; output hold from -0.5 ns
09e    322 inputs only, 2 levels, balanced        1.17-1.28 /      1.61-1.92 /      386+41   0          setup +0.074, hold
                                                  1.13-1.35        1.41-1.61                            -0.008 (fast)
09f    322 inputs, one top buffer, RTL 8003a45,   1.37-1.44 /      1.71-2.12 /      499+46   0          setup +0.073, hold +0.026
       flow of 53b2539                            1.37-1.43        1.46-1.77
=====  =========================================  ===============  ===============  =======  =========  ==========================

What each trial showed:

- 09a: the first delay buffer parted the branch from the root net, whose load
  of the branch's three top buffers had slowed the rest of the tree by 0.32 ns
  on estimates (2.24 to 1.92 ns). The loop now measures the other clock pins
  again after each buffer.
- 09b: the other clock pins came out at 0.84 times their estimates, but the
  branch came out later than estimated (the chain of ``sg13g2_buf_4``), so
  the branch lay after the tree's mean, and the output registers on it
  launched late enough to miss their output budget by 0.605 ns.
- 09c/d: output registers on the early branch miss hold against the output
  budget, which counts from the tree's mean, and whose minimum delay may not
  lie below 0 (the specification's port limits): 853 endpoints at up to
  -0.66 ns at the fast corner. A minimum output delay of -0.5 ns made it
  worse, since a negative minimum delay tightens the hold check, and was
  taken out. The output registers stay on the tree.
- 09e: with the input registers alone on the branch, global routing had no
  overflow and the route-08 cells did not return (41 hold cells at global
  routing). After routing the branch spread over 0.22 ns, while its
  estimate was balanced to 0.11 ns, because the first-level groups were
  balanced on estimates that missed by up to 0.1 ns each.
- 09f: built up to one top buffer and balanced only for gross misses (0.15
  ns), the branch spread over 0.06 ns after routing.

4 Route-09f
===========

Route-09f is the partition of this record's runs: RTL of commit 8003a45,
flow of commit 53b2539 with the branch of this record. Its floorplan came to
279 rows (1,838.88 x 1,054.62 um of core, a die of 1,854.24 x 1,069.74 um,
1,983,572 um2) at the target of 56%, since the request slot added 17,067 um2
of synthesized cells (300,750 against 283,683). The die lies 2.1% over the
die-area goal of 1,942,000 um2, which the specification derived for the
RTL before that slot; this is listed as pending with the outline.

====================================  ==========================================
Figure                                route-09f
====================================  ==========================================
synthesized cells                     300,750 um2, 3,726 flops
placed estimate at the floorplan      453,122 um2
hold cells after the tree             499
global route                          0 overflow; setup +0.242, hold +0.030 ns
detailed route                        0 markers; setup +0.073, hold +0.026 ns
ECO stages                            52 buffers for 38 capacitance and 14 slew
                                      misses, 2 hold cells, 14 antenna nets
                                      repaired; 0 markers
after the ECO stages                  setup +0.067, hold +0.030 ns (fast)
port register branch (extracted)      1.37 to 1.43 ns, other clock pins 1.46 to
                                      1.77 ns, spread 0.41 ns in all
slow view, clock tree path            1.226 (branch) to 1.615 ns
====================================  ==========================================

The congestion map of its global route (``runs/img/l2c_bank_congestion.png``,
``scripts/congestion``: usage over capacity of Metal2 to Metal5 per gcell)
was read before detailed routing:

::

    band      10212 gcells  Metal2  89.9%  Metal3  83.7%  Metal4  33.0%  Metal5  43.2%  busiest gcell  98.4%
    column     5180 gcells  Metal2  84.6%  Metal3  73.3%  Metal4  37.0%  Metal5  28.9%  busiest gcell 100.0%
    pins        624 gcells  Metal2  93.1%  Metal3  80.4%  Metal4  56.9%  Metal5  40.8%  busiest gcell 100.0%

The pins region is the strip within 65 um of the pin edge, level with the
band. It is the busiest part but has no overflow; the datapath band uses
Metal2 and Metal3 at 84 to 90% and has room on Metal4 and Metal5.

The picture in ``runs/img`` is of route-10's global route (same RTL and floorplan,
the branch one buffer shorter; run record bank-route-10), made again when
route-09f's build was gone. Its regions, drawn from the macro edges of that
floorplan, read alike:

::

    band      10829 gcells  Metal2  89.3%  Metal3  84.3%  Metal4  32.0%  Metal5  44.7%  busiest gcell 100.0%
    column     4964 gcells  Metal2  85.3%  Metal3  76.0%  Metal4  38.6%  Metal5  30.0%  busiest gcell 100.0%
    pins        666 gcells  Metal2  94.0%  Metal3  93.2%  Metal4  64.4%  Metal5  47.9%  busiest gcell 100.0%

5 Not done
==========

The branch is aimed on placement estimates, which missed its routed arrival
by up to 0.2 ns in these trials, and nothing corrects it on the routed
wires. The branch stands about 0.1 ns ahead of the tree's mean, less than
the latency budget's 0.6 ns, because the partition's own tree reaches its
flops 1.46 to 1.77 ns after the pin and the bank skew limit of 0.7 ns keeps
the branch within reach of its latest leaf. Trials 09a to 09e were not run
to GDS.
