.. ============================================================================
.. top-18-snoop-flops-setup-eco.rst : runs top-18 and top-19, and the clean
.. clone's make signoff
.. ============================================================================

=====================================================================
Runs top-18 and top-19: snoop state from flops, routed setup ECO
=====================================================================

1 Runs
======

- **top-18**: the RTL of commit 4b11fbe and the flow of commit 2340c65,
  from synthesis to GDS over route-07d's partition, under make on 8
  threads in the working build (synthesis 1 min, floorplan to detailed
  placement 1 h, the clock tree to GDS 1 h 10 min, beside the trial route-08
  and the clean clone below). Sign-off ``signoff run --record`` at commit 2340c65.
- **top-19**: top-18's database up to the routed ECO stage ``5_3_trim``,
  then the routed setup ECO stage ``5_4_setup`` of commit 7e3dc3d and the
  finish stage. Sign-off ``signoff run --record`` at commit 7e3dc3d with
  the pending row of the top's slack removed.
- **clean clone**: ``make -j2 signoff JOBS=6`` on a clean clone of commit
  2340c65 (the flow of top-18, without the setup ECO stage), started beside
  top-18.

2 Changes
=========

RTL (commit 4b11fbe), from top-17's sign-off (slow corner, func):

.. code-block:: text

   -0.366  29  u_dma_port.u_snoop.beat_valid_q -> u_l1_port.write_addr
   -0.363  21  u_dma_port.u_snoop.beat_valid_q -> u_l1_port.write_data
   -0.335  43  u_dma_port.u_snoop.state_q      -> u_l1_port.write_data
   -0.322   1  l1d_req_addr                    -> u_l1_port.data_window_q
   -0.306   1  u_dma_port.u_snoop.beat_valid_q -> u_dma_port.u_issue.set_same_q

- ``snoop_busy`` and ``dirty_valid`` of the DMA port's snoop unit are
  flops loaded with their own expressions at the registers' next values.
  A Yosys equivalence run of the old module against the new one
  (``equiv_make``, ``equiv_simple -seq 3``, ``equiv_induct -seq 3``) proves
  all 774 points; with one next value made wrong it leaves one unproven.
- The L1 data port checks the SRAM window on the registered address, and
  its two window flops are gone. The same run, with two wires that state
  the check on the registered addresses added to a copy, proves all 7,657
  points.

Flow (commit 2340c65): the hold stage and the routed ECO stage repair hold
on the crossings from core_clk into the partitions against 0.12 ns of
uncertainty in place of 0.05 ns (``partition_hold_uncertainty``), since the
partition's views hold its clock tree inside fixed hold constraints, which
the top's late derate does not reach: flat timing of top-17 read -0.017 ns
on 12 such crossings where sign-off over the views read +0.027 ns.

3 Results of top-18
===================

=================================  =================  =================
Stage                              top-17             top-18
=================================  =================  =================
detailed placement, core_clk       -1.443 ns,         -0.452 ns,
(ideal clocks, scaled wires)       TNS -450.5 (16)    TNS -31.6
repair after the tree (slow)       -1.425, TNS -307   -0.554, TNS -65.9
hold stage: buffers func, shift    778, 350           1,432, 188
global route: setup, overflow      -1.067, 4          -0.606, 0
detailed route: setup, TNS         -0.369, -24.2      -0.128, -1.39
detailed route: markers            0 after 5 passes   0 after 5 passes
routed ECO stage 5_3_trim          2 hold cells       4 chained cells
                                                      out, 4 hold cells
sign-off setup, slow corner        -0.366 ns, 110     -0.130 ns, 28
                                   endpoints          endpoints
sign-off hold, fast corner         +0.027 ns          +0.019 ns
=================================  =================  =================

The top-17 column of the first row is top-16's placement. Setup after the
tree comes from the repair with the slow corner alone on wires scaled by
1.4; global and detailed route from the flow's own reports.

Sign-off of top-18 (commit 2340c65) ends **SIGNOFF OPEN issoire_l2c**: 26
checks pass; size (64,569 cells against 48,000), slack, clocks and goals
stay open. The one slack item that fails is setup at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13041 ns (at least 0),
     u_l1_port.write_addr[22]$_DFFE_PN0P_/Q to u_l1_port.write_data[60]$_DFFE_PN0P_/D;
     28 of 28562 endpoints miss, by 1.45 ns in all

The path runs from the L1 data port's address register through the
write-merge buffer's match compare and ``write_ready`` into the 72 enables
of the write data, with a single-load ``rebuffer56301`` (``sg13g2_buf_1``,
0.19 ns) on the way and a chain of five buffers in the enables' fanout
tree, one of them a single-load ``rebuffer54428``.

4 Routed setup ECO stage and top-19
===================================

``5_4_setup`` (``flow/issoire_l2c/eco_setup.tcl``) reads its input's
extraction with the slow corner alone, takes out the buffers that drive a
single pin on the paths within 0.05 ns of failing, repairs setup by sizing
and pin swaps alone, locks every other cell while the changed ones are
legalized, and routes the changed nets again. Wires are estimated from the
placement before the extraction is read, so that a changed net is
estimated from its pins and not from wire-load models.

==========================================  ================  ================
Form (on top-18's ``5_3_trim``)             before its route  after its route
==========================================  ================  ================
sizing and pin swaps alone (11 resized,     -0.088 ns         -0.126 ns,
3 swaps, 27 nets routed again)                                TNS -1.25
``unbuffer`` inside ``repair_timing``,      crashed (1)       n/a
ahead of the incremental route's start
11 single-pin buffers out, then sizing      -0.001 ns, then   +0.065 ns,
(1 resized, 13 nets routed again, 0         +0.065 ns         TNS 0
markers)
==========================================  ================  ================

(1) Signal 11 in ``grt::GlobalRouter::addDirtyNet``, called from a pin
swap's ``dbITerm::disconnect``. The figures after the route come from the
flow's extraction of the stage's output, read with the slow corner alone. The third form was landed (commit
7e3dc3d) and ``top-final`` now takes it; top-19 is its output.


5 Clean clone, make signoff
===========================

``make -j2 signoff JOBS=6`` on a clean clone of commit 2340c65 built both
levels from synthesis, in 1 h 57 min to the top's GDS beside top-18, and ran
both sign-offs and the own checks (section 6). The partition rebuilt from
the clean clone is not route-07d: results do not repeat to the bit (README,
known weaknesses). Its sign-off ends **SIGNOFF FAIL l2c_bank**, on one
capacitance limit at the slow corner in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire6177/X 318.9 fF (at most 300)

and its setup and hold pass (42 of 42 slack items). The top over that
partition reads setup -0.090 ns at the slow corner on 2 endpoints
(``u_xbar.g_buffer[0].read_ptr_q[0]`` to ``u_mem_port.row_q[37]``); it
ran without the setup ECO stage, which came after commit 2340c65.

6 Sign-off of top-19 and the own checks
========================================

``signoff run --record`` on top-19 at commit 7e3dc3d (with the pending row
of the top's slack removed; a first run on the same database, stopped after
its slack check, failed that check only because the row had nothing left
under it) ends
**SIGNOFF OPEN issoire_l2c (not signed off)**: 27 checks pass and none
fails; size (64,569 cells against 48,000), clocks (in shift mode the bank
clock divider 1.52 ns before the mean of the scan_clk port registers, 1.063
against 2.582 ns) and goals (2,571 MB/s against 5,600) stay open. All 42
slack items pass:

==================================  ==================================
Figure                              top-19
==================================  ==================================
setup, slow / typical / fast        +0.065 / +1.356 / +1.998 ns
hold, func: fast / typical / slow   +0.034 / +0.097 / +0.207 ns
hold, shift: fast                   +0.019 ns
IR drop, VSS and VDD                0.145%, 0.137%
power                               352.1 mW
wire length                         6.58 m
cell area                           1,712,244 um2
coverage, lines and branches        99.4%, 98.4%
mutants, all and control            30 of 30, 18 of 20
==================================  ==================================

The own checks, on the netlists and SPEF of the two sign-off runs (top-19
over route-07d):

- pass: scan shift (all 12 chains), reset simulation, restart latency (3.0
  bank cycles), flat timing (setup +0.029 ns on bank_clk0 at the slow
  corner, hold +0.034 ns on cfg_clk at the fast corner; top-17: -0.366 ns
  and -0.017 ns on 12 crossings into the partitions), recovery and removal
  (+1.184 / +0.094 ns over 26,607 endpoints), clock insertion and skew
  (core_clk 2.36/0.37 ns, bank clocks 3.38 to 3.41/0.24 ns), hold-buffer
  share (top 1.55%, 1,624 buffers; partition 2.39%), utilization (partition
  52.3%);
- fail: crossing skew, 1.20 to 1.25 ns against 0.3 ns (design review I3).

On the clean clone (commit 2340c65, no setup ECO stage), ``make signoff``
ended with 4 of its steps failed: both sign-offs (the partition's
electrical check; the top's levels and record checks), flat timing (setup
-0.090 ns on 2 endpoints; hold +0.033 ns) and crossing skew (1.24 to 1.29
ns). Scan shift, reset simulation, restart latency, recovery and removal,
clock insertion and skew, hold-buffer share (top 1.54%) and utilization
passed.

7 Open
======

- The top's size, the throughput goal, the shift-mode divider skew and the
  crossing skew of design review I3 (``signoff/pending``).
- A clean rebuild of the partition misses one capacitance limit by 6%; the
  partition's results do not repeat to the bit, and route-07d stays the
  signed-off partition.
- The setup ECO stage was seen on one database only.
