.. ============================================================================
.. top-26-shift-hold-and-outputs.rst : channel ECO of top-25 without the
.. DMA scan delay, with own branches for late outputs
.. ============================================================================

===================================================================
Run top-26: top-25 again from its hold trim, shift hold and outputs
===================================================================

1 Purpose
=========

Sign-off of top-25 (run record top-25, section 7) failed slack on three
kinds of miss. Two of them came from the layout, not the RTL:

- shift-mode hold, -0.437 ns slow, -0.286 ns typical and -0.222 ns fast, on
  47 to 95 endpoints, from the DMA FIFOs' write pointers (core_clk) into
  their DMA-side synchronizers' first stages;
- output setup on ``snp_req_addr[25]`` (-0.327 ns), ``[14]`` and ``[23]``.

Top-26 is top-25's database from the hold trim stage (``5_3_trim``) taken
again through the channel ECO stage, changed as below (commit 9c3e30d), the
slow-corner hold stage and the finish stage, with the RTL of commit 1669479
and the partition of route-15, eight threads a stage. Everything before the
channel ECO stage is top-25's, unchanged.

2 Shift-mode hold: the DMA tree's scan delay
============================================

The channel ECO stage put two ``sg13g2_dlygate4sd3_1`` on the scan input of
the DMA clock multiplexer (``u_cru.u_dma_clk_mux.u_mux``), which top-24c's
tree had needed. Sign-off's worst shift-mode path on top-25 at the slow
corner shows what they did to top-25's tree: the launching core tree reaches
``u_dma_port.u_bdone_fifo.wr_gray_q[2]`` at 2.393 ns, while the capturing DMA
tree passes the two cells (0.707 and 0.612 ns) and reaches the synchronizer
at 3.406 ns, a ns late. The DMA tree of top-25 was built with its own delay
buffers (``clkdly_dma_clk_1`` and ``_2``) and hold-repaired in the shift mode
before the pair went in.

``scripts/sta/scan_delay_trial.tcl`` read top-25's final database and
sign-off's extraction of each corner with the shift-mode constraints, made
each of the two cells each master of a variant in turn (``replace_cell``,
wires unchanged) and counted the hold paths under 0.1 ns:

============================  ===============  ===============  ===============
Cells on the scan input       slow             typical          fast
============================  ===============  ===============  ===============
dlygate4sd3, dlygate4sd3      -0.437 ns, 47    -0.286 ns, 54    -0.222 ns, 95
                              failing          failing          failing
dlygate4sd3, buf_1            +0.061 ns        +0.030 ns        -0.005 ns, 1
                                                                failing
dlygate4sd2, buf_1            none under 0.1   none under 0.1   +0.078 ns
dlygate4sd1, buf_1            none under 0.1   none under 0.1   +0.078 ns
buf_1, buf_1                  none under 0.1   none under 0.1   +0.078 ns
============================  ===============  ===============  ===============

The fast corner's +0.078 ns paths are scan paths inside the core domain
(``u_dma_port.u_write_issue.hold_q[60]`` to ``half_q[6]``), which the
multiplexer's scan input does not move. With two buffers in their place, no
path from the DMA tree into the core tree came within 0.1 ns either. The
channel ECO stage now adds no cell there: the tree stage and the hold stage
balance the DMA tree as they build it. The trial cannot show the margin of
the paths from the DMA tree into the core tree once the buffers are gone too
(about 0.2 ns less at the slow corner); sign-off of top-26 reads them.

3 Output setup: branches for late outputs
=========================================

On top-25's sign-off extraction, ``snp_req_addr[25]`` was driven from
``u_dma_port.u_snoop.alloc_line[18]`` through six placement buffers
(``place84190`` to ``place84185``: ``sg13g2_buf_16``, ``_4``, ``_2``,
``_1``, ``_1``, ``_2``) and its output buffer. The chain climbs about
1,500 um up the column from the snoop logic near y = 680 um to the port on
the die's north edge, and its weakest stages took 0.62 and 0.54 ns each
(slews 0.40 to 0.57 ns). The output arrived at 5.936 ns against 5.609 ns
required (-0.327 ns). ``snp_req_addr[14]`` (-0.25 ns) and ``[23]`` (-0.11 ns)
hang from their own address bits the same way.

The channel ECO stage now takes each output port under 0.1 ns of setup
slack on the routed wires, before any cell moves (the timer cannot be asked
while moved cells are not yet legal: EST-0104 on a first try). If the output
buffer sits behind two or more single-input buffers, the stage puts
``sg13g2_buf_8`` repeaters about every 600 um on the output buffer's net,
nearest the buffer first, and then moves the farthest repeater's input onto
the chain's first buffer, so that the port has a branch of its own. Moving
the output buffer's input first made the next ``insert_buffer`` stop with
EST-0104. The stage's log:

.. code-block:: text

    3 output ports under 0.1 ns of setup slack: snp_req_addr[25] -0.384549 snp_req_addr[14] -0.308437 snp_req_addr[23] -0.169853
    146 cells moved out of the channels
    snp_req_addr[25], slack -0.385 ns behind 6 buffers: its buffer output93566 now hangs on place84190 (net84171) through 3 repeaters over 2026 um
    snp_req_addr[14], slack -0.308 ns behind 6 buffers: its buffer output93555 now hangs on place84102 (net84094) through 3 repeaters over 1889 um
    snp_req_addr[23], slack -0.170 ns behind 8 buffers: its buffer output93564 now hangs on place84204 (net84184) through 3 repeaters over 2025 um
    3 output ports branched

4 Channel ECO, slow-corner hold and finish of top-26
====================================================

==================================  ===========================  ===========================
Figure                              top-25                       top-26
==================================  ===========================  ===========================
setup read on the trim's wires      -2.052 ns, TNS -2,722 ns     -2.052 ns, TNS -2,722 ns
cells out of the channels           146                          146
cells added                         2 delay cells, 2 slew        9 repeaters, 2 slew buffers
                                    buffers
nets routed again                   212                          224
detailed route                      no markers                   no markers after five
                                                                 passes, one antenna round (8
                                                                 nets) to no markers
setup on the stage's extraction     -2.054 ns, TNS -2,727 ns     -2.054 ns, TNS -2,741 ns
pins over 1.5 ns of slew after      none                         3, on one net at 1.96 ns
                                                                 (``_351168_/Y``, antenna
                                                                 diode, ``u_xbar.bank_fill_
                                                                 data[21]`` D)
late outputs on that extraction     n/a                          +1.49, +1.51, +1.53 ns
slow-corner hold stage              no miss (+0.036 ns)          no miss (+0.028 ns with the
                                                                 stage's 0.12 ns toward the
                                                                 bank clocks)
GDS written                         02:32                        04:45
==================================  ===========================  ===========================

The channel ECO stage took 36 minutes from 03:53 (its route 25), the
slow-corner hold stage and the finish stage 16 together. The net over 1.5 ns
of slew lies under sign-off's limit of 2.507 ns at the slow corner; it is
rerouted by the antenna round, not by the stage's own changes, and the
stage buffers only the nets that it reads over its floor before routing.

5 Sign-off of top-26
====================

``signoff run --only`` of every check but DRC and the record check ran on
top-26's GDS over route-15's run at ``-j 8``, from 04:48 to 05:25. The
verdict line reads SIGNOFF FAIL issoire_l2c (26 passed; failed: slack;
open: levels, goals; not run: drc, record).

==============  ============================================  ============================================
Check           top-25                                        top-26
==============  ============================================  ============================================
slack, setup    -2.054 ns, 6,675 of 46,944 endpoints, TNS     -2.054 ns, 6,706 of 46,944 endpoints, TNS
                -2,726 ns                                     -2,742 ns (``u_dma_port.u_snoop.snoop_busy``
                                                              to ``u_l1_port.write_data[56]``)
output setup    ``snp_req_addr[25]`` -0.327 ns, 3 endpoints   met, +0.309 ns slow (``snp_req_addr[12]``)
hold, func      met                                           met, +0.098 slow, +0.090 typical, +0.077
                                                              fast
hold, shift     -0.437 ns slow, -0.286 ns typical, -0.222     met, +0.219 slow, +0.103 typical, +0.040
                ns fast, 47 to 95 endpoints                   fast (``l1d_req_addr[15]`` to
                                                              ``u_dma_port.u_snoop.accept_line_q[8]``)
output hold     met                                           met; shift mode +0.160 ns fast
                                                              (``dma_awready``)
passed          26                                            26: lock, design, bench, size, antenna,
                                                              placement, structure, coverage (lines
                                                              99.7%, branches 98.9%), equiv, crossings
                                                              (11 of 11), grid, mutants, macros,
                                                              parasitics, electrical (19 of 19), corners,
                                                              power, gatesim, rtl, exceptions, clocks,
                                                              constrained, sdc, lvs, ir, routing
drc             not run                                       section 6
==============  ============================================  ============================================

The setup misses under the one failing item are not all core_clk's. Sign-off's
slow-corner report, read on top-25 and top-26 alike, also holds:

- dma_clk, -0.718 ns (10 endpoints in flat timing, section 7), from the AW channel's inputs
  (``dma_awlen[3]``) to ``u_dma_port.u_slave.aw_hold_q`` and
  ``write_error_q``: the path passes four ``sg13g2_dlygate4sd3_1`` hold
  cells (3.0 ns at the slow corner) that the hold stage put in for the
  inputs' zero minimum delay at the fast corner;
- the crossing group of ``set_max_delay`` (5.714 ns), -0.414 ns (13
  endpoints in flat timing), from the DMA write command FIFO's storage
  (``u_dma_port.u_write_cmd_fifo.store_q``) to the snoop stage's
  ``alloc_line`` and burst registers, through two such hold cells (1.3 ns).

Listed from top-26's sign-off extraction, the failing paths of the two
groups pass 23 hold cells, all ``sg13g2_dlygate4sd3_1`` (``hold100654`` to
``hold100675`` and ``hold100703`` on the DMA inputs, ``hold103147`` to
``hold103300`` into the snoop stage); two endpoints of the max-delay group,
``alloc_line[10]`` (-0.141 ns) and ``alloc_line[5]`` (-0.121 ns), pass none.
``scripts/sta/hold_cell_trial.tcl`` made each of the 23 an
``sg13g2_buf_1`` alone on the same extraction and read the hold of the
paths through it:

==========  =======================  ========================
Mode        typical corner           fast corner
==========  =======================  ========================
func        +0.744 ns with the cell  +0.450 ns with the cell
            (least), +0.450 ns       (least), +0.247 ns
            without                  without
shift       +0.482 / +0.199 ns       +0.279 / +0.084 ns
==========  =======================  ========================

Each cell alone can go at both corners in both modes; cells in series on
one path cannot all go, since each takes about 0.2 ns of the margin, and the
slow corner's hold was not read. A trade of these cells has to be judged
jointly, and it leaves the two endpoints without hold cells to the RTL or to
placement. No stage of top-26 changes them.

6 DRC of top-26
===============

``signoff run --only drc -j 1`` started at 06:22 on top-26's GDS spent
until at least 09:03 in its first deck, the kit's maximal deck
(``sg13g2_maximal.drc``), on one thread and up to 18 GB, and died with the
session.

In the next session, top-26's final database and GDS were copied aside
before top-27 replaced them, and ``signoff run --only drc -j 4`` ran on the
copies through a copy of the top's configuration that names them (in the
build folder, not committed), from 09:46 to 11:50 beside top-27's flow and
the hold cell trade trial. It passed, 3 of 3 items, in 7,398 s: the GDS held
to the database in about 14 minutes, then the maximal deck in six parts
(27 to 46 minutes each, one of 103 minutes), the wells deck (19 minutes) and
the main deck's front and back ends (16 and 17 minutes), four at a time. Its notes: the partition is a black box there, passed in route-15's
sign-off, and density was not checked.

7 Own checks of top-26
======================

On top-26's sign-off extraction and route-15's (``make flat-timing
recovery-removal clock-insertion-skew crossing-skew``, four sessions, and
``make scan-shift hold-buffer-share utilization``). The bad case of each of
the six timing and layout checks failed first, as it should; the scan-shift
check's bad case runs in the project's test target and was not run here.

====================  ==========================================================
Check                 top-26
====================  ==========================================================
scan shift            PASS, 12 chains (1,968 x 8, 9,861, 9,862, 108, 2,986)
hold buffers          PASS, 2.33% of the top's cell area (4,399), 1.71% of the
                      partition's (493)
utilization           64.9% (information); partition 56.1%
recovery, removal     PASS, 33,765 endpoints, recovery +0.486 ns, removal
                      +0.240 ns (``u_cfg_port.u_slave.lost_q``, fast)
clock insertion,      PASS: core_clk 2.477 ns / 0.278 ns (limits 2.7 / 0.5),
skew                  dma_clk 2.004 / 0.280, cfg_clk 2.389 / 0.049, bank clocks
                      4.46 to 4.63 / 0.54 (limits 5.1 / 0.7)
crossing skew         FAIL: the crossbar's registers into each partition and the
                      partition's port registers that take them spread 1.657 to
                      1.835 ns at the slow corner, against 0.3
flat timing           FAIL: func/slow core_clk setup -2.054 ns (7,107
                      endpoints), dma_clk setup -0.718 ns (10), the max-delay
                      group -0.414 ns (13), as sign-off reads them; and
                      shift/fast hold -0.099 ns on 147 output ports
====================  ==========================================================

The flat shift-mode hold miss is on output ports alone: 147, of them 19 of
the DMA port (``dma_awready``, ``dma_wready``, 12 read data bits, the read
ID and one response bit), 64 of the L1D response (58 data bits, ID, error
and last), 63 of the memory-side request (37 data and 24 address bits,
valid and last) and ``scan_out[11]``, read by a
listing of the failing endpoints in a session of the same inputs. The
shift-mode constraints take their budgets against the mean arrival of
scan_clk at the registers. Flat, that mean counts the partitions'
own registers, which the bank clocks reach about 1.3 ns after scan_clk at
the fast corner; sign-off, which reads the partitions through their views,
puts it earlier, and reads the same worst port at +0.160 ns. Since top-26's
DMA tree is no longer delayed in the shift mode, its outputs change before
that mean.

Flat timing also notes 1,862 drivers of the top without parasitics in every
session; they were not looked into in this run.

The crossing skew was 1.03 to 1.34 ns on top-24e and stands in the pending
list with this run's figures.
