.. ============================================================================
.. top-16-rtl-timing.rst : RTL changes for the routed paths (run top-16)
.. ============================================================================

=====================================================
Run top-16: RTL changes for the routed setup paths
=====================================================

1 Run
=====

top-16 is the first top run from synthesis since top-12. It takes the RTL
of commit c86e8d2 (synthesis hash ``cc542730b1e4``) and the flow of
commit c3aa98f, whose floorplan spreads the pins over the column's width,
from synthesis to GDS, over route-07d's partition and its views of commit
a0ce0f2, under make on 8 threads in the working build. Sign-off ran on
commit faebeaa (testbench of commit 055918d), beside other runs.
The stage of commit faebeaa that takes chained rebuffer cells out after the
repair, and the routed ECO stage of commit d90fa33, came after top-16 and
are not in its layout (section 5).

2 Diagnosis from top-13
=======================

top-13's sign-off missed setup on 2,121 endpoints. Grouped by startpoint
and endpoint register (OpenSTA on its final netlist with sign-off's
slow-corner SPEF), the largest families were:

.. code-block:: text

   worst ns  ends  from -> to
   -1.138     51   l1d_rsp_ready -> u_l1_port.u_data_beats.rsp_data
   -0.915    128   u_l1_port.u_prog_beats.row_entry -> row_data
   -0.785    120   u_l1_port.u_data_beats.row_entry -> row_data
   -0.746     64   l1p_rsp_ready -> u_l1_port.u_prog_beats.rsp_data
   -0.680     45   mem_req_ready -> u_mem_port.mem_req_wdata
   -0.653    228   u_wmb.valid_q -> u_wmb.data_q
   -0.604    108   u_wmb.valid_q -> u_wmb.wmb_bank_wdata
   -0.544     18   u_xbar.err_pending_q -> u_mem_port.mem_req_wdata
   -0.528     72   u_dma_port.u_issue.issue_line -> u_dma_port.u_issue.hold_q
   -0.455     25   mem_rsp_valid -> u_mem_port.fill_data
   -0.392    133   u_cfg_port.u_sweep.way_changing -> u_xbar.bank_req_wdata

Each family was logic: a late input or a registered state that steered a
wide register through a decision of ten to twenty gates, with a buffer
tree to the enables at its end.

3 Changes
=========

The RTL changes keep every port's behaviour, the hit latency (16 core
cycles, the limit) and the workload's throughput. The function checks
(lock, design, bench, coverage, mutants) passed on each change and on the
combined RTL.

.. code-block:: text

   commit   unit                    change
   d3a7a95  DMA issue, sweep        wmb_issue_busy registered (wmb_held_q), set compare as a flag,
                                    per-step room checks; the sweep reloads only when its register is empty
   18e5426  memory-side port        victim rows wait in a row and a spare half-row register, so
                                    mem_req_ready steers only the request register's enable;
                                    response beats captured without mem_rsp_valid on the wide enables
   1f84965  L1 beats                skid register behind the port register; buffer state to the
                                    crossbar loaded into flops from the row handed over
   9ce9c6d  write-merge buffer      one-hot registered head, entry and request registers loaded
                                    whenever free, accept logic worked out for both out_load values
   4556105  write-merge buffer      way_changing and way_sram sampled into flops of its own
   c86e8d2  asynchronous FIFO       write side's free count registered after the push

The synthesized top grew from 13,329 to 13,627 flops (the skid registers,
the memory-side port's row registers) and the size check counts 64,598
cells against 64,410. The memory-side port no longer reads the partitions'
``rsp_kind``, so the four-state reset simulation stopped watching those
wires (commit 45278cc), and the sign-off configuration lost two entries
that the new netlist no longer matches (commit c48955d). The testbench
gained checks that catch four of the six mutants that survived the draw
(commit 055918d, written by an engineer who did not write the RTL).

The floorplan spreads the pins over the column's width (commit c3aa98f),
as trial top-14 did.

4 Results
=========

Stage figures against top-13 (old RTL, packed pins) and top-14 (old RTL,
spread pins). The placement and tree rows are the flow's own reports on
wires scaled by 1.4; the detailed route row is read from an extraction in a
session of its own; the last rows are sign-off's.

.. code-block:: text

   stage                                     top-13               top-14               top-16
   placement, worst-path repair: WNS, TNS    -1.566, -1,638       -1.375, -1,429       -1.443, -451
   placement: failing endpoints              n/a                  2,945                1,354
   repair after the tree (slow alone)        -1.524, -1,756       n/a                  -1.583, -569
   hold buffers (func, shift)                794, 323             n/a                  778, 350
   global route: setup, TNS                  -1.482, -3,131       -1.606, -3,726       -1.195, -817
   global route: overflow, wire length       138, 8.94 m          0, 8.72 m            4, 8.62 m
   detailed route: passes to 0 markers       8                    7                    5 (34 minutes)
   antenna nets, rounds                      304 -> 3 -> 0        n/a                  248 -> 3 -> 0
   detailed route stage's slack report       -1.115, TNS -582     n/a                  -0.524, TNS -96.2
   sign-off setup, slow corner               -1.138, 2,121 ends   -1.184, 2,524 ends   -0.524, 432 ends
   sign-off setup TNS, slow corner           -589.6               -903.9               -96.2

Sign-off (``signoff run --record`` on commit faebeaa, 61 minutes at -j 8
beside other runs, DRC most of it) ends SIGNOFF FAIL issoire_l2c: 24
checks pass, among them routing, DRC (density not checked), LVS, antenna,
IR drop, power (352.5 mW), equivalence, RTL comparison, bench, gatesim,
coverage (99.4% of lines, 98.4% of branches) and mutants (30 of 30, 18 of
20). Structure and crossings fail on configuration entries that the new
netlist no longer matches: the constant-output entries of mem_req_addr[6:0],
which the memory-side port now holds in flops that load themselves, and
the FIFOs' binary pointer names, since every top Gray bit is now a
register of its own. Commit c48955d removes them, and both checks then
pass on top-16 (``--only structure,crossings``). Size (64,598 cells),
slack, clocks and goals stay open. The worst path runs from the DMA port's snoop
beat register into its issue stage, through six chained rebuffer cells
(0.6 ns) that the repair after the tree put in:

.. code-block:: text

   2    0.012    0.366    2.527 v u_dma_port.u_snoop.snoop_beat_q[0]$_DFFE_PN0P_/Q
   ...
   2    0.010    0.260    4.460 ^ _119376_/Y (sg13g2_nor3_2)
   1    0.003    0.156    4.616 ^ rebuffer54027/X (sg13g2_buf_1)
   ...  (six in a row)
   1    0.005    0.107    7.782 ^ _175488_/Y (sg13g2_nand2_2)
                            -0.524   slack (VIOLATED)

The other failing families start at the DMA port's snoop state
(``u_dma_port.u_snoop.beat_valid_q``, ``snoop_beat_q``, ``state_q``) and
end in its issue stage, the L1 data port's write registers and the
write-merge buffer (-0.36 to -0.52 ns), and one path runs from the
crossbar's err_pending_q into its pop_q (-0.32 ns). In the repair after
the tree, a chain of 22 rebuffer cells (2.4 ns) stood in front of
``u_dma_port.u_issue.read_set_q[6]``, put in by that repair right after it
had taken out the placement's 27; 106 chained cells were left.

Hold at the fast corner misses by 0.054 ns on one functional path, from
scan_in[0] into u_bank0's scan input, behind a hold cell of the hold stage.

Own checks on top-16 over route-07d: scan shift passes on all 12 chains;
the four-state reset simulation and the restart latency pass; recovery
+0.790 ns and removal +0.156 ns on 26,607 reset endpoints; clock insertion
and skew within their limits (core_clk 2.28/0.28 ns, cfg_clk 2.37/0.01,
dma_clk 2.10/0.17, bank clocks 3.41 to 3.45/0.24); hold buffers 1.07% of
the top's cell area (1,128); flat setup -0.523 ns on core_clk (432
endpoints, TNS -96.2 ns), flat hold at the fast corner -0.024 ns on 13
crossings from the crossbar's registers into the partitions (bank_clk0,
bank_clk2, bank_clk3), shift mode, cfg_clk, dma_clk and the maximum
delays met; crossing registers 1.21 to 1.26 ns apart (fails, design
review I3).

5 Flow changes after top-16
===========================

- **Chains taken out after the repair** (commit faebeaa, moved to a file
  of its own in d90fa33): the repair after the tree takes chained rebuffer
  cells out before and after its setup repair.
- **Routed ECO stage** (commit d90fa33, ``5_3_trim``, taken by
  top-final): on the detailed routes, with the fast corner alone loaded,
  it takes chained rebuffer cells out, repairs hold to a margin of 0.02 ns,
  and routes the changed nets again. The cells come out before the
  incremental route starts, since the global router stopped on their pins
  inside it (GRT-0703). Run on top-16's detailed route (trial, not in the
  landed layout), it took out 103 chained cells, put in one hold cell
  (fast hold -0.055 to +0.032 ns), routed 221 nets again to 0 markers in
  four passes, and the slow corner then read -0.505 ns with TNS -27.1 ns
  (before: -0.524, -96.2), on an extraction of its own.

6 Open
======

- Setup at the slow corner, -0.524 ns on 432 endpoints: the DMA port's
  snoop state into its issue stage, the L1 data port's write registers and
  the write-merge buffer; RTL work, with these report lines as reason.
- The chains of rebuffer cells that the repairs put in.
- Hold on the crossings into the partitions in flat timing (-0.024 ns),
  and the crossing registers' spread (I3).
