.. ============================================================================
.. top-24-mended-rtl.rst : both levels laid out again from the mended RTL
.. ============================================================================

==============================================================
Runs route-14 and top-24: layout of the mended RTL
==============================================================

1 Purpose
=========

The completion, way-change and reset mends of run record rtl-05 change the
top's RTL and leave the partition's as it was. Both levels were built again
from synthesis with the RTL and flow of commit 4a25996, in a build folder of
their own, with ``make -j2 bank-final top-final``. The partition stages had
to run again because its settings file changed (a comment on
port_register_skew), and the top's because its RTL changed.

Run top-23 of the previous work item (RTL of commit 3e50d65) had reached the
repair after the clock tree with setup -2.627 ns (TNS -7,619 ns) and hold
-1.500 ns at the slow corner before the hold stage, and was stopped in global
routing when that work item ended. Its detailed placement stage had taken
about 85 minutes.

2 Partition route-14
====================

Route-14 repeats route-13 to the figure: sign-off reads the same slack, cell
area and wire length, and ``signoff run --record`` left runs/signoff.csv
unchanged.

==================================  ===========================
Figure                              route-14 (as route-13)
==================================  ===========================
rows, die                           284, 2,018,616 um2
placed cells after routing          469,780 um2
setup (slow), hold (fast)           +0.080 ns, +0.032 ns
wire length                         2,005,700 um
sign-off                            OPEN, 28 passed, goals open
==================================  ===========================

The whole partition flow took 33 minutes, of which 9 in detailed routing.
Sign-off took 18 minutes at ``-j 6``.

3 Top top-24
============

The top's stages up to global placement took 27 minutes. The detailed
placement stage then spent 2 hours 8 minutes in ``repair_design`` before its
legalization, against about 85 minutes in top-23. The repair itself was
small:

.. code-block:: text

    [INFO RSZ-0034] Found 2656 slew violations.
    [INFO RSZ-0035] Found 47 fanout violations.
    [INFO RSZ-0039] Resized 1915 instances.
    [INFO RSZ-0038] Inserted 2141 buffers in 2537 nets.
    [INFO RSZ-0094] Found 6857 endpoints with setup violations.

Trials on top-23's placement, each a session of its own with
``repair_design -verbose`` at four threads, showed where the time goes. The
first 118,000 drivers in the repair's order took about four minutes, and the
repair then stopped at the same driver in every trial, whatever else was
changed. Stack samples show the delay calculator reducing a very large RC
tree to its pi-Elmore model again and again. The trials are listed below.

=========================================================  ==================================
Change before repair_design                                Driver at which it stalled
=========================================================  ==================================
none                                                       118,000
scan_en (22,772 loads) set dont_touch                      118,000 reached in 4 minutes; the
                                                           trial was stopped there
scan_en and the 4,798-load tie net split into trees of 8    123,000 (its count of drivers)
  by location, the trees dont_touch or not
case analysis on scan_en and test_mode removed             118,000
``-max_wire_length`` 100,000 um                            118,000
partitions' 584 output nets dont_touch                     118,000
clock trees built first                                    118,000
tie cells spread first (repair_tie_fanout)                 118,000
=========================================================  ==================================

The trees' 5,850 buffers moved the stall by as many drivers, while tie cells
and clock buffers did not move it, so in the repair's order the stalled
driver comes after buffers one to four levels from a port and before the
lowest levels: a port, a flop output or a gate close to one. The repair after
the clock tree, which runs ``repair_design`` again with scan_en and test_mode
released from their case analysis, took eight minutes over it (4,385 buffers
in 392 nets, most of them on scan_en).

The cause was found later on top-24's stitched placement, with gdb
breakpoints timing each wire estimate and delay update (commit 6ae6b1c). The
repair never stalled at one driver. The flops come last in its order, from
about driver 118,000, and after each flop that it resized the repair estimated
the wires of scan_en again (22,813 loads, 5.3 to 6.3 s) and recomputed the
delays of the unbuffered core_clk_int net (19,721 clock pins) and of every
register behind it (2.0 to 3.2 s). About 860 resized flops at 8.7 s each make
the two hours. The trials above each took away only one of the two costs. The
top's detailed placement stage now takes the registers' clock pins and the
scan enable's loads off their nets for that repair and joins them again
after it (``flow/issoire_l2c/detail_place.tcl``). On top-24's stitched
placement, at four threads, the repair then took under a minute and the stage
15 minutes, with the same repair counts, setup slack (-2.993 ns, TNS -6,694.6
ns) and placement: every instance's master, location and orientation and
every net's pin set matched top-24's saved database. The whole flow has not
been run with it.

4 Placement and clock tree
==========================

After its repair, the detailed placement stage read setup -2.993 ns at the
slow corner (TNS -6,695 ns on 6,760 endpoints, placement parasitics). The
repair fixed only the worst path of each group, as the level's settings ask.
The worst core_clk path runs from the crossbar's request credit register
(``u_xbar.req_credit_q[6]``) through 45 cells into the L1 port's wait queue
(``u_l1_port.wait_count_q[7]``), 8.17 ns in all, and the twelve worst
core_clk endpoints all lie in that queue (``wait_count_q``, ``wait_entry_q``).
This is the logic that sends returned line reads again (run record rtl-04),
and it is not changed by the mends. The worst crossing path, from the DMA
write command FIFO's storage into the snoop stage's claim register, missed
its 5.714 ns maximum delay by 1.067 ns.

The clock tree stage built 3,287 clock buffers (core_clk_int 19,719 sinks,
dma_clk_int 2,983, cfg_clk_int 106), 11 to 12 buffers deep, and read setup
-3.245 ns and hold -1.941 ns after its clock roots step. The picture shows the
database after that step (``runs/img/issoire_l2c_top24_cts.png``), the four
partitions' abstracts beside the central column of the top's own cells.

5 Repair, hold, routing and what was not reached
================================================

The repair after the clock tree took setup from -3.577 ns on 8,096 endpoints
to -3.098 ns on 8,058, and read -3.361 ns (TNS -7,225 ns) and hold -1.927 ns
at the slow corner at its end. The hold stage, with the fast corner alone
loaded, inserted 2,529 hold buffers in the functional mode (worst hold +0.088
ns) and 1,311 in the shift mode (+0.119 ns). The global router's first pass
left 94 overflows after its ten extra rounds (Metal3 21, Metal4 23, Metal5 50,
Metal2 none) at 42% of the routing resource. The congestion map
(``runs/img/issoire_l2c_top24_congestion.png``, rendered with
``scripts/congestion``) puts them at the west mouth of the channel between the
two eastern partitions, where the central column meets it (purple, over
capacity). The column's centre reads 80 to 95% of its gcells' capacity
(orange) and the rest mostly 60 to 80% (yellow). The setup repair on its wires
started at -7.460 ns on 9,240 endpoints. At its end, in 18 minutes, the stage
read setup -3.492 ns (TNS -10,312 ns) and hold +0.054 ns at the slow corner,
and hold -0.858 ns at the fast corner with both corners loaded, which the
hold stage, with the fast corner alone, had left at +0.088 ns; that
difference was not traced.

Detailed routing took its markers from 52,593 after the first pass to none
after the seventh. The two antenna rounds that follow each ran the router
again (5,987 and 131 markers, both to none) and left one net over the antenna
ratio by the flow's own check. On the stage's extraction, read in a session of
its own with both corners loaded, setup was -2.718 ns (TNS -4,513 ns) at the
slow corner, and hold -0.221 ns at the slow corner and -0.857 ns at the fast
corner. The stage ended 4 hours 39 minutes after the floorplan stage began. The hold trim
stage, which loads the fast corner alone, read hold -0.116 ns on the routed
wires, not -0.857 ns, so most of the detailed route stage's hold miss came
from the two corners loaded together. It inserted 50 hold buffers (+0.020 ns)
and routed 917 nets again, to no markers after five passes. The session that
ran these stages ended during the trim stage, which the next session ran
again from the same detailed route (34 minutes, the same figures).

6 Setup ECO, finish and the first sign-off (top-24a)
====================================================

The setup ECO stage (``5_4_setup``, slow corner alone) read -2.866 ns (TNS
-4,509 ns) on the trim stage's extraction. It took 186 single-pin buffers off
the failing paths (103 placement repeaters, 41 rebuffer cells, 28 hold
buffers, 12 wire repeaters, 2 port buffers), which took the worst slack to
-4.102 ns, and its sizing (1,105 cells up, 197 pin swaps) brought it back to
-3.196 ns (TNS -4,053 ns). 1,601 nets were routed again to no markers after
one antenna round. The finish stage placed 205,545 fillers and wrote the GDS.
Own checks on that database: hold buffers 2.00% of the top's cell area (3,769
buffers), utilization 64.4% (``make hold-buffer-share utilization``).

``signoff run --record`` on it was killed by the kernel's memory limit (the
signoff process at 14.9 GB, beside two flow stages of about 11 GB and a DRC
deck of 8 GB) after 21 of its checks had reported:

==============  ======================================================================
Check           top-24a
==============  ======================================================================
pass            lock, design (14), bench (18), size, antenna, placement, equiv,
                coverage (lines 99.7%, branches 98.8%), grid, gatesim (24),
                parasitics, mutants (all 96.7%, control 95.0%), macros, corners,
                power
structure       FAIL: mem_req_addr[6:0] are tie cells, not listed as constant outputs
crossings       FAIL: five top bits of Gray pointers, which synthesis merged into the
                binary counts' flops, not listed
electrical      FAIL: slew on 3 nets at every corner, worst 4.045 ns (antenna_pin_996/A)
slack           FAIL: setup -2.900 ns (5,948 of 46,928 endpoints, 3,865 ns in all),
                dma_arready output -0.932 ns, shift-mode hold -0.441 ns (slow), -0.348
                ns (typical), -0.292 ns (fast, 68 endpoints)
not reported    drc, lvs, routing, ir, clocks, levels, goals, record and the rest
==============  ======================================================================

The DRC deck that was running went on alone and reported no errors for its
rule set (``extra0``, 87 minutes). The structure and crossings items were
mended by entries in the top's sign-off configuration (commit edfdab6). The
28 hold buffers that the setup ECO took out fed ``u_dma_port.u_snoop``'s
``alloc_line`` registers and their neighbours (read on the trim stage's
database), where the shift-mode hold misses lie, so the stage now keeps hold
buffers (commit 05f8512), which its slow-corner, functional-mode session
cannot judge. Top-24c shows that this was not the main cause of the misses. A new mutant survived in the all set, the bypass input of
``u_cru.u_dma_core_rst_sync``, since no bench run set ``test_mode``. The
second bench build now holds ``test_mode_resets`` (commits f7ab5ae, ef2a61c).

7 Electrical stage trial (top-24b)
==================================

The partition's electrical stage was tried on the top after the setup ECO
with hold buffers kept (commit 37df7b6). It found 402 pins over the tightened
limits (1.881 ns, 240 fF), sized 2 drivers up and put 531 repeaters on 363
nets. 896 nets were routed again to no markers. On its own extraction it then
read 256 pins over the tightened limits and 90 over the Liberty limits, and
TNS went from -3,918 to -4,374 ns. On 195 of the 363 nets the stage puts one
repeater at the loads' centre, so the driver still drives the whole wire to
it. The stage's spacing was set for the partition's shorter nets, and the top
goes from the setup ECO to the finish stage again.

8 Final database (top-24c)
==========================

Top-24c is top-24's detailed route and hold trim with the setup ECO of commit
05f8512 and the finish stage. The ECO read -2.866 ns, took 158 single-pin
buffers out (-4.102 ns), sized 1,109 cells up and swapped pins on 201
(-3.196 ns, TNS -4,057 ns), and routed 1,605 nets again to no markers. The
finish stage placed 205,542 fillers. The picture
(``runs/img/issoire_l2c_top24_routed.png``, rendered from its final DEF) shows
the four partitions beside the filled column.

9 What limits the top's setup
=============================

The detailed route stage's extraction (slow corner alone, functional mode)
was read again in a session of its own and every failing endpoint listed
with its worst path's start. The misses are spread over the top's own units
rather than one path. The table gives the largest groups by start and end
unit, with the number of endpoints, the worst slack and the sum of their
slack.

==================================================  =========  ==========  ===========
Start unit to end unit                              Endpoints  Worst (ns)  Sum (ns)
==================================================  =========  ==========  ===========
DMA tracker to DMA read-beat FIFO storage               2,100      -1.412     -1,377.2
crossbar response heads to L1D beat buffers               276      -2.014       -365.3
crossbar response heads to L1P beat buffers               277      -1.965       -341.4
DMA write-beat FIFO to DMA write issue stage              409      -1.937       -318.2
DMA snoop stage within itself                             191      -2.067       -203.0
L1D request register to miss entries                      200      -1.027       -164.5
write-merge buffer rows to its bank write data            448      -1.609       -138.9
crossbar response heads to memory-side beat data          256      -1.242       -135.4
crossbar request credit to the L1 wait queue              48      -2.710       -117.9
==================================================  =========  ==========  ===========

The worst path (8.17 ns at placement, 7.58 ns of data on the routed wires)
runs from the crossbar's request credit through the returned-read logic of
run record rtl-04 (``resend_ready``, ``resend``, the candidate line and
``behind_return``) into the wait queue's push and pop, about 40 cells with
13 repeaters on long wires. The groups into FIFO storage and beat buffers are
write enables decoded from a pointer or a response head and spread over
hundreds of flops. None of them is within reach of sizing or buffering:
each needs its logic cut by a register, which is RTL work outside the
mends of this record, and the top's layout was not changed for it.

10 Channel ECO (top-24d)
========================

Top-24c's sign-off left three kinds of miss that its layout, not its RTL,
caused. The paths and wires behind them were read on its sign-off
extraction:

- The rows of the two channels between the partitions (22.68 um high,
  between partitions that block every routing layer) held 173 of the top's
  cells: gates and registers of the crossbar's fill data, and clock leaf
  buffers, up to 600 um in from the column. Two of their nets ran along the
  die's east edge to partition pins about 120 um from their drivers (4.7
  kOhm and 845 fF on ``net102184``), which gave the slew of 4.045 ns at
  ``antenna_pin_996/A``; the clock pin of ``u_xbar.bank_fill_data[351]``,
  800 um into a channel, gave the clock slew of 167 ps.
- In the shift mode scan_clk reached the DMA tree through its clock
  multiplexer 1.3 ns before the core tree at the slow corner (a DMA write
  command FIFO store at 1.756 ns against 3.435 ns at the snoop register that
  it feeds), which gave the port-skew miss and the shift-mode hold misses
  into ``u_dma_port.u_snoop``.
- One net, ``l1d_row_data[166]``, was driven by an ``sg13g2_o21ai_1``
  through 700 um of wire (3.578 ns).

A timer session on top-24c's sign-off extraction with the shift constraints
tried delay cells on the multiplexer's scan input: three
``sg13g2_dlygate4sd3_1`` turned the misses round onto the core tree's paths
into the DMA registers (-0.146 ns slow, -0.112 ns fast, 60 and 105
endpoints); two left none (worst hold +0.193 ns slow, +0.107 typical, +0.054
fast).

The new stage ``5_5_channel`` (slow corner alone) puts a placement blockage
over each channel, moves the cells there to the column's edge, puts the two
delay cells on the DMA multiplexer's scan input, buffers each net whose
slew is over 1.5 ns on the extracted wires and that the move does not route
again, legalizes the changed cells alone and routes their nets again. On
top-24c's setup ECO database it moved 179 cells (the 173 whose origin lay in a
channel and 6 that overlapped one), buffered 3 nets
(``l1d_row_data[166]``, ``l1d_row_data[226]``, ``_173108_``) and routed 257
nets again, to no markers after four passes and one antenna round (2 nets).
On its own extraction the worst setup slack stayed at -2.918 ns (TNS from
-3,918.1 to -3,912.8 ns) and no pin was over 1.5 ns of slew. Two earlier
runs of the stage were not kept. The first read the flow's slew limit of
0.75 ns (370 pins) and buffered nets again behind its own new buffers; it
was stopped. The second crashed at the end of the incremental route (a
segmentation fault in the global router) after it had made the blockages
after the incremental route's start and estimated every wire again after
the legalization. The stage now chooses its nets before it adds a buffer,
over a floor of 1.5 ns, and does neither of the other two.

11 Slow-corner hold stage (top-24e)
===================================

Sign-off of top-24d, the channel ECO's database after the finish stage (all
checks but DRC, section 12), passed electrical, clocks and the shift mode's hold at every corner, and
found one new hold miss: ``u_xbar.bank_fill_data[351]``, set down by the
channel ECO beside ``u_bank2``'s pins, to ``u_bank2/req_fill_data[95]``,
-0.058 ns at the slow corner and -0.008 ns at the typical one, none at the
fast one. The partition's slow view puts its port registers' clock deepest,
and the hold trim loads the fast corner alone. The new stage
``5_6_hold_slow`` repairs hold with the slow corner alone on the extracted
wires, with the partitions' hold uncertainty on their crossings as in the
hold stage. On the channel ECO's database it read -0.058 ns, added 11 hold
cells (+0.024 ns), left setup at -2.918 ns and routed 22 nets again to no
markers. Top-24e is top-24d's channel ECO database taken through this
stage and the finish stage.

12 Sign-off of top-24d and top-24e
==================================

Each database was signed off with ``signoff run --only`` of every check but
DRC (4 jobs, about 48 minutes each), with the partition's own run of
route-14 in the run's folder, so that lvs and levels read it. DRC ran on
top-24e's GDS alone afterwards (section 13).

==============  ============================================  ============================================
Check           top-24d                                       top-24e
==============  ============================================  ============================================
passed          26: lock, design, bench, size, structure,     26, the same
                placement, equiv, crossings, coverage
                (99.7%, 98.8%), antenna, grid, macros,
                parasitics, electrical (19 of 19), corners,
                power (492.8 mW), lvs, exceptions,
                constrained, clocks (16 of 16), sdc, ir,
                gatesim (24), mutants (96.7%, 95.0%),
                routing, rtl
slack           FAIL: setup -2.918 ns (6,013 of 46,928        FAIL: setup -2.918 ns (6,013 endpoints,
                endpoints, TNS -3,914 ns); functional hold    TNS -3,914 ns); hold met in both modes at
                -0.058 ns slow, -0.008 ns typical on one      every corner (worst +0.052 ns)
                crossing into ``u_bank2``; shift-mode hold
                met at every corner
levels, goals   OPEN: the partition's run is OPEN; bank rate  OPEN, the same
                and die area (pending rows)
drc             not run                                       section 13
==============  ============================================  ============================================

Against top-24c, electrical (5 pins), clocks (clock slew and shift-mode port
skew) and the shift mode's hold (38 to 64 endpoints) now pass, and the
output ``dma_arready`` no longer misses on its own item. The own checks on
top-24e: scan shift passes through all 12 chains; hold buffers are 2.01% of
the cell area (3,808); recovery and removal pass on flat timing. Flat timing
fails on setup (core_clk -2.918 ns, dma_clk -0.894 ns on 31 endpoints,
maximum-delay bounds -1.243 ns on 142) and on one hold path that sign-off
passes through the partition's view (``u_xbar.bank_req_op[2]`` to
``u_bank0/in_id_q[6]``, -0.014 ns at the slow corner); clock insertion
fails on core_clk (3.438 ns against 2.7), and crossing skew on every
partition (1.03 to 1.34 ns against 0.3).


13 DRC of top-24e
=================

``signoff run --only drc -j 1`` was started on top-24e's GDS with nothing
else running. Its largest deck ran single-threaded for more than 1 hour 40
minutes without an end, and the machine was then replaced, which stopped the
run. No DRC result exists for top-24e, and its build folder is gone. The
layout of the next reset mends (run record top-25) replaces top-24.
