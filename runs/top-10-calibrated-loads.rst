.. ============================================================================
.. top-10-calibrated-loads.rst : top repair on calibrated wire loads, hold in
.. both modes, diodes at the partitions' edges (runs top-09 to top-11)
.. ============================================================================

=====================================================================
Runs top-09 to top-11: calibrated wire loads, shift-mode hold
=====================================================================

1 Runs
======

The top RTL is that of commit ff552a1 (synthesis hash ``3a30f2862779``),
with top-08's floorplan, scan and global placement. top-09 ran the flow of
commits 03228fd and 3845dbd from detailed placement over route-05's views
and was stopped in its global route stage, once top-10 had caught up with
it. top-10 took top-09's detailed placement and ran from the clock tree over
route-07d's views (the partition signed off at commit 1cc1773); its first
global route stage stopped (section 4), and the stage was run again with
the flow of commit 1d6fdfa, which leaves the top's antennas to be
reported. Every stage ran under make on 8 threads.

2 Diagnosis from top-08
=======================

top-08's sign-off missed setup by 5.154 ns and recovery by 3.213 ns at the
slow corner, with 832 slew and 363 capacitance misses. Its worst paths ran
through fanout trees of ``sg13g2_buf_1``, the worst recovery path through
one that drove 403 fF:

.. code-block:: text

   3  217.0663    1.3692    1.1069    3.9653 ^ u_cru.u_core_rst_sync.u_bypass/X (sg13g2_mux2_1)
   5  402.8841    2.5234    2.2164    6.1817 ^ fanout6742/X (sg13g2_buf_1)
   4  109.9304    0.7007    1.0353    7.2169 ^ fanout6575/X (sg13g2_buf_1)

The global route stage's estimate of that net was 203 fF and the stage's
electrical repair found 8 slew violations where sign-off found 832. Over all
nets whose global-route estimate exceeded 80 fF (2,506), sign-off's
typical-corner extraction read a median of 1.27 times the estimate, and the
slow corner adds 12%. A histogram of top-08's failing endpoints (a session
of OpenSTA on its sign-off netlist and slow-corner SPEF) put 9,019 of its
16,776 failing endpoints behind the core reset synchronizer (recovery), and
most of the rest behind the line buffers' write enables and row selects
(``u_l1_port.u_data_beats``: 3,936; ``u_xbar.g_buffer``: 2,388;
``u_l1_port.u_prog_beats``: 2,179).

In shift mode, top-08 missed hold by up to 0.26 ns on the cfg_clk outputs
and on synchronizer inputs: all domains run on scan_clk there, and the
cfg_clk and dma_clk trees are shorter than the core tree that the ports'
reference follows.

3 Changes
=========

- **Wire loads.** The slow corner's wire capacitance is scaled by 1.4 in
  every stage's estimate (``wire_cap_scale``); the fast corner keeps the
  platform's values.
- **Electrical repair to 0.75 ns.** The flow sets a maximum transition of
  0.75 ns (``repair_max_transition``) before each repair, against the
  Liberty limit of 2.5 ns, so that fanout trees are built strong enough
  before the wires are known. In detailed placement, the repair took about
  60 minutes (3,197 slew violations, 17,001 buffers in 3,550 nets; top-08:
  614 and 11,107 in 1,531). A trial of 1.0 ns on the same placement had not
  finished after 35 minutes and was stopped.
- **Hold in shift mode.** The hold stage runs a second pass with the scan
  shift constraints: 214 hold buffers there, after 128 in the functional
  pass (top-08: 335 in one pass).
- **Diodes at the partitions' edges.** Before global routing, a diode
  stands beside each of the 1,308 partition input pins, outside the edge,
  and beside each of the 580 gates that partition outputs drive.

4 Antenna repair at global route
================================

With the antenna repair of the global route stage turned on for the top,
``repair_antennas`` found 437 nets over the ratio, put in 11 jumpers and
700 diodes, and after 25 minutes of rerouting stopped the stage with
GRT-0232 (routing congestion too high). The top leaves its antennas to be
reported again (commit 1d6fdfa), and the stage was run again without it.

5 Results to global route
=========================

============================  ==============  ==============  ================
Stage (slow-corner setup)     top-08          top-10          Note
============================  ==============  ==============  ================
Detailed placement, start     -12.050 ns      -14.005 ns      top-10 on
                              (12,296 ends)   (9,069 ends)    scaled wires
Detailed placement, end       -2.837 ns       -5.920 ns       worst path
                                                              repair only
After the tree and repair     -2.894 ns       -3.846 ns
Global route                  -3.268 ns       -3.384 ns
Overflow after global route   38              64
============================  ==============  ==============  ================

top-10's figures are read on wires 1.4 times heavier at the slow corner
than top-08's, so the two columns compare the repairs, not the designs.

6 Detailed route and finish
===========================

The detailed router stopped after its four passes (41,288, 8,148, then
fewer violations) with 10 markers, all within 35 um of one spot at the
south edge of the column (x 2484 to 2517 um, y 14 to 46 um): 6 shorts, 4
of them to VDD or VSS, and 4 spacing violations on Metal2, Metal4 and
Metal5. top-08's router had ended with none. The stage's own extraction
read setup -0.874 ns, against sign-off's -2.963 ns.

7 Sign-off
==========

``signoff run --record`` on the build of commit 1d6fdfa (partition of
route-07d) gave, against top-08's run:

====================  ==============================  ==============================
Check                 top-08                          top-10
====================  ==============================  ==============================
slack, setup slow     -5.154 ns, 8,073 endpoints      -2.963 ns, 7,338 endpoints
slack, recovery       -3.213 ns, 9,112 endpoints      -0.395 ns, 72 endpoints
slack, output setup   -1.340 ns                       -1.058 ns, 3 endpoints
slack, setup typical  -0.709 ns                       -0.660 ns, 189 endpoints
slack, hold fast      -0.038 ns (func), -0.26 ns      -0.057 ns on 4 scan inputs of
                      (shift)                         the partitions (func), shift
                                                      met
electrical            832 slews, 363 capacitance      22 slews (all on test_mode),
                                                      no capacitance miss
antenna               813 nets                        386 nets
routing               pass                            10 markers
parasitics            pass                            552 nets without parasitics
clocks                divider 1.47 ns early (shift)   divider 1.46 ns early (shift)
====================  ==============================  ==============================

The run ends SIGNOFF FAIL with 17 checks passed (equivalence, the RTL
comparison, bench, gatesim, coverage, mutants, structure, crossings,
placement, grid, macros, corners, the SDC checks). routing, DRC (5 spacing
violations, M2.b, M4.b, M5.b) and LVS (4 shorts) fail at the router's 10
markers; power and IR drop stop without a result, since their parasitics do
not fit the layout (net ``port_buffer_l1d_req_wdata\[16\]19023`` not
found); levels failed only on its pending row, written while the partition
was still open, which this commit removes.

The worst setup path now starts at a row entry register of the L1 data
port's line buffers and ends at the port's row register, through 35
cells of which 9 are wire buffers: 7.4 ns from the register output to the
data pin in a 5.714 ns cycle. The netlist is flat, so the report does not say which unit
each cell belongs to; the path is left for an RTL change with this report
line as its reason:

.. code-block:: text

   2.4062 ^ u_l1_port.u_data_beats.row_entry[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   2.8949 v u_l1_port.u_data_beats.row_entry[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...
   5.0342 v wire6063/X (sg13g2_buf_16)          300.97 fF
   ...  35 cells in all, 9 of them wire buffers
   9.2492 v _134039_/Y (sg13g2_nand2_2)         150.15 fF
  10.2800 v u_l1_port.u_data_beats.row_data[49]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
          -2.9626   slack (VIOLATED)

The 22 slews lie on the ``test_mode`` net (port buffer, clock and reset
multiplexers, stop gates and the partitions' pins), which no repair
buffered because the constraints hold it by case analysis; commit 75e0888
releases it in the repair after the tree. The 552 nets without parasitics
are the nets of 276 input port buffers that the clock tree stage named
after their bus ports (``port_buffer_snp_rsp_data[46]19122``): the same
database with those names written without brackets passed the parasitics
check (``signoff run --only parasitics``), and commit 85dd478 names them so.

8 Own checks
============

On top-10 over route-07d (sign-off netlists and extraction for the flat
checks): flat setup -2.963 ns (core_clk, 8,142 endpoints with recovery),
dma_clk -2.218 ns, cfg_clk -0.276 ns; hold -0.129 ns on 254 endpoints of the
bank clocks at the fast corner (crossings into the partitions) and -0.060
ns on 5 scan_clk endpoints in shift mode; recovery -0.396 ns, removal
+0.222 ns. Clock insertion and skew pass for every clock: core_clk 2.61 /
0.44 ns, bank clocks 3.71 to 3.75 / 0.24 ns, cfg_clk 0.91 / 0.03 ns,
dma_clk 2.06 / 0.41 ns. The crossing registers lie 1.23 to 1.28 ns apart
(0.3 ns allowed). Scan shift passes on all 12 chains; hold buffers are
0.33% of the top's cell area (342) and 2.39% of the partition's (633); the
partition's utilization is 52.3%. The flat sessions read 1,120 drivers
without parasitics, the same port buffer names.

9 Run top-11
============

top-11 ran from the clock tree with the flow of commit 75e0888, over
top-10's detailed placement and route-07d's views: the clock tree stage
names its input port buffers without brackets (85dd478), and the repair
after the tree releases ``test_mode`` as well as the scan enable (75e0888).
Hold took 120 buffers in the functional pass and 161 in the shift pass;
setup after the tree read -3.854 ns and after global routing -3.257 ns on
scaled wires (63 overflows); the detailed router ended with no marker, after
passes of 40,652, 7,980, 7,514, 80 and 0 violations.

``signoff run --record`` on top-11 (in a worktree of commit 75e0888, whose
pending rows it read), against top-10:

====================  ==============================  ==============================
Check                 top-10                          top-11
====================  ==============================  ==============================
slack, setup slow     -2.963 ns, 7,338 endpoints      -3.085 ns, 6,928 endpoints
                      (TNS -9,640 ns)                 (TNS -9,213 ns)
slack, recovery       -0.395 ns, 72 endpoints         -0.444 ns, 155 endpoints
slack, output setup   -1.058 ns, 3 endpoints          -1.099 ns, 3 endpoints
slack, setup typical  -0.660 ns, 189 endpoints        -0.774 ns, 190 endpoints
slack, hold           -0.057 ns fast, 4 scan inputs   -0.055 ns fast, 7 scan inputs
                      of the partitions               of the partitions
electrical            22 slews (test_mode), fanout    fanout of clkbuf_0_cfg_clk_int
                      of clkbuf_0_cfg_clk_int (16)    (16) only
antenna               386 nets                        372 nets
routing               10 markers                      pass
parasitics            552 nets without parasitics     pass
power, IR drop        not run (port buffer names)     power pass, IR drop pass
DRC, LVS              fail at the 10 markers          pass (DRC density not checked)
clocks                divider 1.46 ns early (shift)   divider 1.44 ns early (shift)
====================  ==============================  ==============================

Own checks on top-11 over route-07d: flat setup -3.085 ns (core_clk, 7,614
endpoints with recovery), dma_clk -2.248 ns, cfg_clk -0.425 ns; hold -0.099
ns on 175 endpoints of the bank clocks and -0.003 ns on 3 of core_clk at
the fast corner, -0.051 ns on 6 scan_clk endpoints in shift mode; recovery
-0.444 ns, removal +0.224 ns; clock insertion and skew core_clk 2.72 /
0.46 ns (2.7 allowed), bank clocks 3.78 to 3.79 / 0.24 ns, cfg_clk 0.88 /
0.03 ns, dma_clk 2.09 / 0.44 ns; crossing registers 1.20 to 1.24 ns apart;
scan shift passes on all 12 chains; hold buffers 0.27% of the top's cell
area (281). top-10's timing figures left the wires of 552 port nets out,
so the two runs' setup and recovery figures do not compare exactly.

The run ends SIGNOFF FAIL with 23 checks passed. Its one failed check,
levels, failed only on the pending row that the run read at its start,
which still said the partition was open; that row had already left
``signoff/pending`` on main, and the rows that top-11 no longer needs
(routing, parasitics, DRC, LVS, power, IR drop) leave it with this record. Open: size, antenna, slack,
clocks (the shift-mode divider), electrical (one clock buffer's fanout)
and goals (throughput).
