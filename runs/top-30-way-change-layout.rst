.. ============================================================================
.. top-30-way-change-layout.rst : the rtl-08 RTL laid out to GDS and signed off
.. ============================================================================

==============================================================
Run top-30: the layout of the rtl-08 RTL to GDS and sign-off
==============================================================

1 Run
=====

Top-29 (run record top-29) stopped in its channel ECO stage when its
machine was replaced, and its build folder was lost with it. Top-30 builds
the same inputs again from an empty build folder at commit b20a884: the RTL
of commit 51b06dd (run record rtl-08, synthesis hash ``6ccdd2b21908``), the
flow of commit 245bfd3, 8 threads. ``make bank-final`` built the partition
(route-18) and ``make top-place`` and ``make top-final`` the top over it.

Route-18 repeats route-16 and route-17 to the figure. Its ``signoff run
signoff/l2c_bank.toml -j 6`` ended SIGNOFF OPEN, 29 checks passed, DRC
among them (1,094 s), and the die-area goal open; its record check passed
15 of 15 items (cell area 469,780 um2, wire 2,005,700 um, setup +0.080 ns,
hold +0.032 ns, 43.09 mW). Its layout picture, rendered from its final
DEF with ``scripts/layout_png.py``, is byte for byte route-13's
(``runs/img/l2c_bank_route13.png``).

Every top stage that top-29 finished gave top-29's figures again
(detailed placement -0.951 ns, TNS -28.807 ns; detailed route -0.366 ns,
TNS -9.211 ns, fast hold -0.581 ns; hold trim one hold buffer, +0.021 ns;
channel ECO 256 cells out of the channels, -0.351 ns before its route).

2 Routed stages
===============

The routed stages, each on its own extraction (slow corner for setup, each
stage's corner for hold):

- Hold trim (fast corner alone): -0.073 ns of fast hold on the routed
  wires, one hold buffer in, +0.021 ns; the incremental route went from 385
  markers to none, one antenna round (1 net) to none again (17:37 to 18:12).
- Channel ECO (slow corner alone), as the flow stood at commit b20a884: 256
  cells out of the channels, no output port branched, -0.351 ns (TNS -8.97
  ns) before its incremental route. The route went from 2,978 markers to
  none; its antenna round (16 nets, 18 diodes) met DRT-0352, cleared 316
  congested guides and routed again to none (18:12 to 18:56). On its own
  extraction after the route the stage read -2.583 ns (TNS -32.8 ns) and 48
  pins over 1.5 ns of slew, the worst 3.20 ns at
  ``u_xbar.bank_fill_data[142]/D``. The moved cells were mostly the
  crossbar's fill-data registers and their gates, which the legalizer spread
  along the column's edge: the net from ``_322178_`` (moved from x = 1,802 to
  1,889 um) to that register (moved from 1,784, 1,107 to 1,932, 1,262 um)
  grew from 3.8 fF to 189 fF, and the register's reset and scan-enable
  fanout nets from 26 and 36 fF to 214 and 144 fF. The hold trim's database
  had no pin over 1.5 ns (worst 1.32 ns, ``u_bank0/test_mode``).
- The slow-corner hold stage had run on the channel ECO's database (no hold
  miss) and the hold cell trade stage was running on it when it was
  stopped. Commit 6ccfaef makes the slow-corner hold stage read the hold
  trim's database, so that ``top-final`` no longer takes the channel ECO
  stage, which stays as ``make top-channel``.
- Slow-corner hold, from the hold trim's database: no hold miss (+0.276
  ns), setup -0.351 ns; nothing changed.
- Hold cell trade: 47 hold cells on paths under 0.05 ns of setup slack; the
  four sessions kept 47 (slow, func), 26 (slow, shift), 47 (fast, func) and
  25 (fast, shift), and the 24 that all four kept became ``sg13g2_buf_1``;
  the incremental route went from 21 markers to none; -0.343 ns, TNS from
  -8.97 to -7.83 ns.
- Finish: GDS written at 19:52.


3 Sign-off
==========

The layout run started on the GDS at 19:54 (``signoff run --only`` every
check but DRC, coverage and mutants, ``-j 6``, into the sign-off folder that
the own flat checks read), and DRC in a run of its own beside it (``--only
drc -j 8``). With both, the trial stage below and the own checks on the
machine, memory ran out twice: the kernel killed the rtl check's yosys at
27 GB (the check ended ERROR, ``yosys exited with -9``), and at about 20:32
the layout run itself, after its power check, so it wrote no verdict and no
report. Its checks that had ended:

==============  ==========================================================
Check           top-30
==============  ==========================================================
lock, design    2 of 2, 14 of 14
bench           18 of 18
size            2 of 2
antenna         1 of 1 (the partitions' inputs not checked, no antenna
                values in their LEF)
placement       3 of 3
structure       7 of 7
equiv           6 of 6 (scan_en and test_mode at 0)
crossings       11 of 11
rtl             ERROR: yosys killed for memory, no verdict
grid            7 of 7
macros          7 of 7
parasitics      3 of 3
electrical      19 of 19
slack           FAIL, 35 of 42 (below)
corners         12 of 12
power           5 of 5
==============  ==========================================================

The checks that had not ended (gatesim, ir, lvs, routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record, with bench for
the goals' figures) started again at 21:31 in a run of their own (``-j 4``,
``--out build/signoff/top30-rest``), beside DRC. By 22:05 bench (18 of 18),
lvs (10 of 10), exceptions (3 of 3), constrained (19 of 19), sdc (23 of
23) and ir (2 of 2) had passed, and clocks had failed 1 of 16 items:
``port_skew/shift/slow_1p08V_125C/scan_clk``, 1.802 ns against 1.2, the
DMA write beat FIFO's registers at 1.964 ns against a mean of 3.767 ns,
2,710 of 21,045 port registers over; the cause is the one of the
shift-mode hold misses below. Gatesim (24 of 24) and routing (6 of 6)
passed; levels stayed open on the partition's goal; goals open on the bank
rate, with an error on the die area, which that run did not measure; the
record check failed 5 of 11 items against the figures recorded for release
1.0's top (wire 12,431,000 um against 6,571,500, timed endpoints 134,240
against 82,953, excepted endpoints 1,016 against 890, port rate 3,247
against 2,336 MB/s, among them), which were not recorded again. The run
ended SIGNOFF FAIL (8 passed; failed clocks and record). The rtl check ran
again alone (``--only rtl -j 2``) from 22:05 and ended ERROR again after
644 s: the kernel killed its yosys (``read_slang`` of the written netlist)
at 48 GB of resident memory, all that the machine has. It passed on
top-27.

DRC (``--only drc -j 8 --out build/signoff/top30-drc``, 19:54 to 22:01)
passed 3 of 3 items in 7,622 s, the partitions black boxes (passed in their
own run) and density not checked.

Slack: functional setup -0.343 ns at the slow corner on 26 of 48,120
endpoints (TNS -3.316 ns), from ``u_xbar.pop_q[3]`` into the L1 beat
buffers' ``arriving_path`` registers (-0.343 to -0.239 ns) and from
``u_l1_port.withdraw_q[1]`` into ``u_dma_port.u_write_issue.dirty_held``
(-0.332 ns); functional hold met at every corner; shift-mode hold missed at
every corner:

==================  ===========  =========  ==========================================
Corner              Worst (ns)   Endpoints  Worst path
==================  ===========  =========  ==========================================
slow                -0.928       153        ``u_dma_port.u_wbeat_fifo.store_q[15][37]``
                                            to ``u_dma_port.u_write_issue.hold_q[37]``
typical             -0.586       160        the same
fast                -0.379       176        the same
==================  ===========  =========  ==========================================

and ``scan_out[10]`` from ``u_cfg_port.u_slave.req_write`` by 0.030 to
0.053 ns. The slow-corner path: both branches of scan_clk share the port
buffer and ``wire18455``; the DMA branch then takes one ``sg13g2_buf_8`` to
its clock multiplexer (0.85 ns after the port), the core branch
``place156039`` and ``place156038`` (``sg13g2_buf_2``, the second driving
214 fF at 0.69 ns of slew) and two ``sg13g2_buf_8`` (2.35 ns). The FIFO
register's clock arrives at 1.97 ns, the issue stage's at 4.23 ns, and
the data path takes 1.07 ns. The hold stage
repaired the shift mode at the fast corner on placement estimates
(+0.118 ns); the routed stages load the functional constraints only, so
nothing repaired it after routing. Top-27 met shift-mode hold at every
corner.

Trial top-30b: ``make top-hold-shift`` (commit dff03b0, stage
``5_8_hold_shift``, the slow-corner hold stage with the shift constraints)
on the trade stage's database put in 5 hold buffers (-0.928 to +0.020 ns
on its own extraction) and routed 322 nets again to no markers; the finish
stage wrote its GDS into a folder of its own, and a copy of the top's
configuration naming it (in the build folder, not committed) ran
``--only slack,electrical -j 4``. Electrical passed; slack read shift-mode
hold -0.0006 ns (slow, 1 endpoint), -0.039 ns (typical, 4) and -0.044 ns
(fast, 23, ``mem_rsp_data[59]`` into the memory port), and functional setup
-0.984 ns on 120 endpoints, from the FIFO's ``rd_slot_q`` into
``u_write_issue.half_q``: the hold buffers stand on the read path that the
functional mode needs. ``top-final`` does not take the stage. The mend
belongs on the clock side, with the scan_clk branch to the DMA multiplexer
delayed to the core branch or the core branch made faster.


4 Own checks
============

On top-30's sign-off netlist and extraction and route-18's:

================================  ==========================================
Check                             top-30
================================  ==========================================
``make crossing-skew``            FAIL: 0.546, 0.496, 0.505, 0.555 ns
                                  (crossbar's registers 2.37 to 2.53 ns,
                                  port registers 2.79 to 2.93 ns)
``make clock-insertion-skew``     PASS: core_clk 2.56 / 0.33 ns, cfg_clk
                                  2.20 / 0.04, dma_clk 1.92 / 0.24, bank
                                  clocks 3.33 to 3.40 / 0.54
``make recovery-removal``         PASS: 34,355 endpoints, +0.690 / +0.234 ns
``make flat-timing``              FAIL: setup -0.343 ns (core_clk, func,
                                  slow, 26 endpoints); shift-mode hold
                                  -0.928 ns (slow, 154) and -0.379 ns (fast,
                                  159); maximum-delay group +0.177 ns,
                                  functional hold +0.032 ns
``make scan-shift``               PASS: 12 chains (1,968 flops in each
                                  partition chain; 10,158, 10,158, 108 and
                                  2,983 in the top's)
``make hold-buffer-share``        PASS: top 1.62% (2,980), partition 1.71%
                                  (493)
``make utilization``              PASS: partition 56.1%; top 62.1%
                                  (information)
================================  ==========================================

Flat timing noted 1,499 drivers without parasitics in each session; the
list was not read.

``make -j1 handoff HANDOFF_THREADS=2`` ran on top-30 and route-18 from
21:34: it wrote the 20 views and ``MANIFEST.sha256``, and its clock and
reset tree reports (``make clock-trees``) failed on one item: ``reset
cfg_rst_n: synchronizer u_cru.u_cfg_port_rst_sync reaches no asynchronous
reset pin``. The tree reports read, at the slow corner: core_clk 2.019 to
2.564 ns, bank clocks up to 3.399 ns, cfg_clk 1.956 to 2.203, dma_clk 1.524
to 1.923, and scan_clk in the shift mode 1.866 to 4.460 ns (skew 2.397 ns).
``make sdc-check``, which follows in the target, did not run.

5 Function checks on the RTL laid out
=====================================

``make function-top JOBS=6`` at commit b20a884 (``signoff run --only
lock,design,bench,coverage,mutants``): lock, design 14 of 14, bench 18 of
18, coverage (lines 99.7%, branches 98.7% by the bench alone) and mutants
(all 96.7%, control 90.0%; survivors 90 and 104 as in run record rtl-08)
pass; bank rate 3,431 MB/s, hit latency 16 cycles. In the mutant check's
clean runs of the second bench build, ``way_change_snoop`` passed its 12
cases and ``way_change_edge`` its 16 (``0 of 12 cases failed``, ``0 of 16
cases failed``, both ``BENCH PASS``, in both runs of each).

The RTL checks of the own scripts on the same commit: ``reset-sim``,
``restart-latency`` (3.0 bank cycles from the wake, 1.5 from the request
register, 35 restarts), ``tag-parity``, ``cfg-ack-proof``,
``reset-crossings`` (trials a 64, b 12, c 16, no fault) and ``throughput``
(3,431, 3,431, 3,394 and 3,343 MB/s at seeds 1 to 4) pass; ``bubbles``
fails its eight refill streams and ``streams`` 7 of 62 checks, the listed
misses as before.

6 Open
======

- Functional setup, -0.343 ns on 26 endpoints (pending list): the beat
  buffers' row match on the crossbar's ``pop_q`` and the L1 port's
  withdraw into the DMA issue stage; both need RTL cuts within the hit
  latency of 16 cycles.
- Shift-mode hold, -0.928 ns at the slow corner, not on the pending list:
  the scan_clk branches to the DMA and core clock multiplexers (section 3).
- Shift-mode port skew, 1.802 ns against 1.2 (clocks), from the same
  cause.
- The layout run ended without a verdict (memory); the rtl check ended
  ERROR there and again alone (yosys killed at 48 GB); the
  record check fails against release 1.0's recorded figures, and top-30's
  were not recorded, since no single run measured them all.
- The hand-off tree reports fail on ``cfg_rst_n``, and ``make sdc-check``
  did not run.
- The crossing skew, 0.496 to 0.555 ns against 0.3 ns (pending list).
- The die-area goals of both levels and the bank-rate goal (pending list).

