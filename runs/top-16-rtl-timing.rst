.. ============================================================================
.. top-16-rtl-timing.rst : RTL changes for the routed paths (runs top-16
.. and top-17)
.. ============================================================================

================================================================
Runs top-16 and top-17: RTL changes for the routed setup paths
================================================================

1 Runs
======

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
(commit 055918d, written from the specification apart from the RTL changes).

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

6 Run top-17
============

top-17 takes top-16's database up to the clock roots stage (same RTL,
placement and tree) and runs the flow of commit faebeaa from the repair
after the tree, and the routed ECO stage as of commit 0a38340, in a
separate build folder on 8 threads, beside top-16's sign-off. Its layout is
the one now in the working build.

.. code-block:: text

   stage                                       top-16                 top-17
   repair after the tree: chained cells left   106                    0 (106 taken out after the repair)
   repair after the tree (slow alone)          -1.583, TNS -569       -1.425, TNS -307
   hold buffers (func, shift)                  778, 350               778, 350
   global route: setup, TNS                    -1.195, -817           -1.067, -406
   global route: overflow, wire length         4, 8.62 m              4, 8.61 m
   detailed route: passes to 0 markers         5                      5
   antenna nets, rounds                        248 -> 3 -> 0          221 -> 3 -> 0
   detailed route stage's slack report         -0.524, TNS -96.2      -0.369, TNS -24.2
   routed ECO: chained cells, hold cells       not run                0, 2 (fast hold -0.067 -> +0.027)
   routed ECO: nets routed again, markers      not run                196, 0
   sign-off setup, slow corner                 -0.524, 432 ends       -0.366, 110 ends
   sign-off setup TNS, slow corner             -96.2                  -24.3
   sign-off hold, fast corner                  -0.054 (1 path)        +0.027 (every corner met)

Sign-off (``signoff run --record`` on commit 7cdebbb, 48 minutes at -j 10,
DRC most of it) ends SIGNOFF OPEN issoire_l2c: 26 checks pass and none
fails, among them routing, DRC (density not checked), LVS, antenna, IR drop
(0.16%), power (352.5 mW), parasitics, equivalence, RTL comparison,
structure, crossings, bench, gatesim, coverage (99.4% of lines, 98.4% of
branches) and mutants (30 of 30, 18 of 20). Size (64,598 cells), slack,
clocks and goals stay open under their pending rows. Hold is met at every
corner (+0.027 ns functional and +0.053 ns shift at the fast corner),
typical-corner setup is +1.103 ns and recovery +0.799 ns. The wire length
is 6.58 m and the placed cell area 1,711,025 um2.

The 110 failing endpoints are all on core_clk. Grouped by startpoint and
endpoint register (sign-off's slow-corner report):

.. code-block:: text

   worst ns  ends  from -> to
   -0.366     29   u_dma_port.u_snoop.beat_valid_q -> u_l1_port.write_addr
   -0.363     21   u_dma_port.u_snoop.beat_valid_q -> u_l1_port.write_data
   -0.335     43   u_dma_port.u_snoop.state_q -> u_l1_port.write_data
   -0.322      1   l1d_req_addr -> u_l1_port.data_window_q
   -0.306      1   u_dma_port.u_snoop.beat_valid_q -> u_dma_port.u_issue.set_same_q
   -0.283      8   u_dma_port.u_snoop.state_q -> u_l1_port.write_strb
   -0.258      1   u_dma_port.u_snoop.beat_valid_q -> u_l1_port.data_write_q
   -0.253      4   u_dma_port.u_snoop.state_q -> u_l1_port.data_id_q
   -0.050      1   u_xbar.err_pending_q -> u_mem_port.victim_line_q
   -0.003      1   u_xbar.err_pending_q -> u_mem_port.row_q

The worst path runs from the DMA port's snoop beat valid flag to the L1
data port's write address register through about 24 gates and buffers,
with no chain of rebuffer cells left (which unit each gate belongs to was
not traced):

.. code-block:: text

   2   37.2304    0.1607    0.4523    2.5932 ^ u_dma_port.u_snoop.beat_valid_q$_DFFE_PN0P_/Q
   ...
   1   42.4803    0.2891    0.2786    5.5062 ^ _125398_/Y (sg13g2_nor2_2)
   ...
   1    5.8402    0.0616    0.0913    7.6476 ^ _166074_/Y (sg13g2_nand2_2)
                                      -0.3656   slack (VIOLATED)

Own checks on top-17 over route-07d: scan shift passes on all 12 chains
(1,761 flops in each partition chain, 6,362, 6,363, 106 and 796 in the
top's); the four-state reset simulation (50 control outputs) and the
restart latency (3.0 bank cycles from the wake) pass; recovery +0.799 ns
and removal +0.132 ns on 26,607 reset endpoints; clock insertion and skew
within their limits (core_clk 2.26/0.27 ns, cfg_clk 2.37/0.01, dma_clk
2.10/0.17, bank clocks 3.40 to 3.45/0.24); hold buffers 1.08% of the
top's cell area (1,130); flat setup -0.366 ns on core_clk (110 endpoints,
TNS -24.3 ns), flat hold at the fast corner -0.017 ns on 12 crossings from
the crossbar's registers into the partitions (bank_clk0, bank_clk2,
bank_clk3), shift mode, cfg_clk, dma_clk and the maximum delays met;
crossing registers 1.21 to 1.27 ns apart (fails, design review I3).

A setup ECO trial ran the ECO stage that ``make top-eco`` uses (slow
corner alone, repair_design and setup repair over every failing endpoint)
on top-17's routed ECO database, in a scratch folder, with its passes
capped at 300. Its repairs read -0.099 ns and TNS -0.7 ns before routing
(14 buffers, 89 resized cells, 61 pin swaps); 441 nets were routed again
to 0 markers, and the extraction afterwards read -0.743 ns and TNS
-148.0 ns, worse than before the stage (-0.366, -24.3). Why the routed
nets read so much worse was not looked into; the trial is not landed.

7 Open
======

- Setup at the slow corner, -0.366 ns on 110 endpoints (top-17): the DMA
  port's snoop state into the L1 data port's write registers; RTL work,
  with these report lines as reason. The synthesis estimate made for the
  write-merge buffer's change already put this path next (+0.17 to +0.25
  ns there, without wires), through ``snoop_active`` and ``snoop_line``,
  which cross the column.
- Hold on the crossings into the partitions in flat timing (-0.024 ns),
  and the crossing registers' spread (I3).
