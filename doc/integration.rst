.. ============================================================================
.. integration.rst : clocks, resets, constraints and layout for chip assembly
.. ============================================================================

=============================
Issoire-L2C integration notes
=============================

1 Block
=======

Issoire-L2C is delivered as the hardened top level ``issoire_l2c``, which the
chip places as one macro. It contains four placed copies (``u_bank0`` to
``u_bank3``) of the hardened bank partition ``l2c_bank``, whose views are
delivered beside the top's, because flat timing and LVS of the top read them.
The function, the port protocols and the registers are given in the
specification and the interface description. These notes give what the chip
must provide to the block and what it must respect around it.

These notes go with release 1.0, the ``make signoff`` run of a clean clone
of commit 755760e (runs rel-b and rel-t), which repeats the working runs
route-10 and top-21. Neither level is signed off. The partition passes every
sign-off check but its die-area goal (SIGNOFF OPEN), and the top meets
timing and passes every check but its goals, the bench's probes and the
partition's level (SIGNOFF OPEN), for the items listed in section 10.

2 Clocks
========

2.1 Clock inputs
----------------

The block has four clock inputs. The chip must deliver them with the
relations listed below.

=========  =========  ======================================  ============================================
Port       Frequency  Relation                                Provided by the chip
=========  =========  ======================================  ============================================
core_clk   175 MHz    main clock                              chip clock tree, into the north edge
cfg_clk    87.5 MHz   core_clk divided by two, rising edges   divider of core_clk, with its edges at the
                      on every other core_clk rising edge     cfg_clk pin aligned to those at core_clk
dma_clk    100 MHz    asynchronous to every other clock       peripheral clock, which may stop at any time
scan_clk   25 MHz     used in the shift mode only             tester clock, may be held at 0 otherwise
=========  =========  ======================================  ============================================

The constraints time cfg_clk against core_clk as if both rose together at
their pins. A chip tree that delivers them with different latencies must add
that difference as clock latency when it times the block, or match the two
trees.

The block was closed with a setup uncertainty of 3% of each period and a hold
uncertainty of 50 ps. Jitter and skew between the chip's clock pins must fit
within these margins, or the block must be timed again with larger ones.

2.2 Clocks made inside the block
--------------------------------

The bank clocks are made inside the block and need nothing from the chip.
``bank_clk_div`` is a divide-by-two register on core_clk, defined at the
buffer after it (``u_cru/u_bank_div_buf/u_buf/X``). Each bank clock
``bank_clk0`` to ``bank_clk3`` is defined at its scan multiplexer
(``u_cru/u_bank<b>_clk_mux/u_mux/X``) and then passes the bank's stop gate. A
bank clock stops after 16 idle bank cycles and restarts on demand, which is
invisible at the ports apart from the latency of section 8. A chip that
times the block flat must define these clocks as the block's functional
constraints do. The block's Liberty view holds them inside.

2.3 Clock insertion
-------------------

The insertion delay and skew of each clock, from its pin to the registers and
macro pins, are listed below at the slow corner. They come from flat timing of
release 1.0, rel-t over rel-b (``make clock-insertion-skew``).

===============  ==================  =========  ================
Clock            Insertion (ns)      Skew (ns)  Limit (ns)
===============  ==================  =========  ================
core_clk         2.57                0.36       2.7, skew 0.5
cfg_clk          2.42                0.02       2.7, skew 0.5
dma_clk          2.15                0.18       2.7, skew 0.5
bank_clk0 to 3   3.52 to 3.57        0.51       5.1, skew 0.7
===============  ==================  =========  ================

3 Resets
========

3.1 Reset sequence
------------------

The three reset inputs are active low. Each is asserted asynchronously and
released through a two-stage synchronizer in every domain it resets, so the
logic behind it leaves reset two or three edges of its own clock after the
input rises. The copies that reach a running domain's readers sample the
input on the reader's clock (specification, section 5). A pulse must therefore
last at least two periods of every clock that samples it, so that one edge
always samples it cleanly. This is 22.9 ns for ``core_rst_n`` (sampled on
core_clk and cfg_clk) and for ``cfg_rst_n`` (cfg_clk), and 11.4 ns
for ``dma_rst_n`` (core_clk). The DMA domain's own reset asserts at once, so
``dma_rst_n`` needs no dma_clk edge. All three must be asserted at power-on
with the clocks running. They may be released in any order, and each domain
releases only while its clock runs.

The block leaves a core reset in the steps listed below. Each is given as
the latest edge at which it happens, counted on the clock named from the
rising edge of ``core_rst_n``, so that edge 1 is the first edge after that
rise. Core edge n comes at most n core periods (5.714 ns) after the rise, and
bank edge m is core edge 2m + 2 in the latest case. A port accepts at the
edge that completes its first handshake. The steps assume that ``cfg_rst_n``
and ``dma_rst_n`` rise no later than ``core_rst_n``. Requests accepted before
a bank is ready wait in their ports and are not lost.

=====================================================  ================================================
Step                                                   Latest edge after core_rst_n rises
=====================================================  ================================================
core domain released                                   core edge 3 (17.1 ns)
L1 program and L1 data ports accept requests           core edge 5 (28.6 ns)
bank clock divider starts, at a fixed phase            core edge 4 (22.9 ns), which is bank edge 1
each bank's own synchronizer released                  bank edge 2 (core edge 6, 34.3 ns)
tag initialization, all 64 sets of both tag macros     bank edges 3 to 66 (core edge 134, 766 ns)
first request credit returned, first request taken     bank edge 67, bank edge 69 (core edge 140, 800 ns)
bank clocks may stop when idle                         after bank edge 86 (core edge 174, 994 ns)
DMA and configuration ports accept                     dma_clk edge 17 (170 ns), cfg_clk edge 6 (68.6 ns)
=====================================================  ================================================

The steps are derived from the RTL of commit ee00c0e, and the DMA port's
from the RTL of commit 1669479 (specification, section 5). Each figure holds
the one edge that a synchronizer adds when its first stage resolves late. For the core and bank
steps this is the core domain's synchronizer and for the configuration port
the cfg_clk copy of ``core_rst_n``. The DMA port opens once ``linked`` has
passed the link synchronizer. The dma_clk copy of ``core_rst_n`` is released
five dma_clk edges after the core domain has seen it low, which it does on
the first core edge after its own release. The DMA link reset then holds the
link synchronizer for two more edges, and the core side links once its half
of the link reset has released. An RTL simulation gave dma_clk edge 12, and
the figure adds one edge for each of the five synchronizers on the way. A bank's own synchronizer
adds none, because the bank clock starts more than two core periods after
``core_rst_n`` has risen. The stop gates pass every bank edge during tag
initialization. A bank that receives no request first reports idle at bank
edge 70, and its gate withholds the edges after the 16th idle bank cycle.

An RTL simulation of the top, which models no late resolution, gave the bank
edges as listed and every other figure one edge earlier. It was run five
times, releasing ``core_rst_n`` between clock edges at different phases of
cfg_clk and dma_clk, with an L1 program request, a configuration read and a
DMA read held valid from reset. In one run ``cfg_rst_n`` and ``dma_rst_n``
rose 200 ns earlier, and in another the DMA link reset was released by the
core_clk copy of ``dma_rst_n``.

3.2 Each reset alone
--------------------

The effect of each reset asserted alone is given in the specification,
section 5. The consequences for the chip are listed below.

===========  ===========================================  ==============================================
Reset        Seen at the ports                            Required of the chip
===========  ===========================================  ==============================================
core_rst_n   every ready output is 0 until its domain is  dirty lines are lost, so software must flush
             released. DMA and configuration transfers    the L2 before a core reset if memory must stay
             already accepted end with SLVERR, apart      current. Every way returns to cache mode
             from answers raised on the first edges
             after the fall (interface description,
             sections 2.6 and 2.7)
cfg_rst_n    only the AXI4-Lite slave is reset. A         reset the configuration master with it, or
             transfer accepted but not answered is lost   assert it only when that master is idle
dma_rst_n    DMA bursts not yet in a bank are dropped,    reset the DMA master with it, because dropped
             and the responses of issued ones are         bursts are never answered. dma_clk may stop
             dropped. No other port is affected           while dma_rst_n is low
===========  ===========================================  ==============================================

Recovery and removal are timed at every asynchronous reset endpoint in both
modes. Flat timing of release 1.0, rel-t over rel-b (``make recovery-removal``),
reads recovery +0.822 ns and removal +0.087 ns over 27,423 reset endpoints.

4 Test mode and scan
====================

4.1 Modes
---------

The block has the two modes listed below, selected by two static pins.

=====  =========  =======  ===============================================================
Mode   test_mode  scan_en  Effect
=====  =========  =======  ===============================================================
func   0          0        every domain on its own clock, reset synchronizers in use
shift  1          1        every domain and bank clock from scan_clk, stop gates open,
                           every reset synchronizer passes its raw reset input
=====  =========  =======  ===============================================================

In the functional mode both pins must be held at 0, since the constraints
take them as constants. Only these two modes are constrained and signed off.
A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not timed by either set
of constraints, so a chip that runs scan capture must add and time that mode.
Scan flip-flops are ``sg13g2_sdfrbp`` and the clock gates have a test enable.

4.2 Scan chains
---------------

The block has 12 chains, each in one clock domain, shifted in parallel. Chains
0 to 7 run through the partitions, two in each, and 8 to 11 are the top's. The
lengths below are those of the final netlists of release 1.0 (runs rel-t over
rel-b), all of which shift correctly (``make scan-shift``).

=======  ==========================  ==========  ==========
Chain    Instance                    Domain      Flip-flops
=======  ==========================  ==========  ==========
0, 1     u_bank0                     bank_clk0   1,863 each
2, 3     u_bank1                     bank_clk1   1,863 each
4, 5     u_bank2                     bank_clk2   1,863 each
6, 7     u_bank3                     bank_clk3   1,863 each
8        top                         core_clk    6,362
9        top                         core_clk    6,363
10       top                         cfg_clk     106
11       top                         dma_clk     796
=======  ==========================  ==========  ==========

5 Constraints
=============

5.1 Constraint files
--------------------

Each level has one constraint file for each mode, listed below.

================================  =====  ===================================  ======================
File                              Mode   Clocks                               Case analysis
================================  =====  ===================================  ======================
flow/sdc/issoire_l2c_func.sdc     func   core_clk, bank_clk_div, bank_clk0    test_mode 0, scan_en 0
                                         to bank_clk3, cfg_clk, dma_clk
flow/sdc/issoire_l2c_shift.sdc    shift  scan_clk                             test_mode 1, scan_en 1
flow/sdc/l2c_bank_func.sdc        func   bank_clk                             test_mode 0, scan_en 0
flow/sdc/l2c_bank_shift.sdc       shift  scan_clk, on the bank_clk pin        test_mode 1, scan_en 1
================================  =====  ===================================  ======================

The committed files source the SDC procedures of the sign-off tool, whose
``at_mean_arrival`` refers each port delay to the mean clock arrival at the
block's port registers once the clock tree is built. The hand-off constraints
(section 9) are the same files written back by OpenSTA on the final layout,
so they need neither those procedures nor the layout. Every file sets a derate of
5% on cell and net delays, the driving cell ``sg13g2_buf_4`` on every input
and a load of 15 fF on every output.

5.2 Port budgets
----------------

Each budget below is the share of the clock period left to the chip, outside
the block, on both inputs and outputs, with a minimum delay of 0. It is
counted from the mean clock arrival at the block's port registers. The chip's
interface timing must fit within it. With the hand-off Liberty views the chip
sees the block's own delays directly.

===============================  ==========================  ==========  =======================  =====
Ports                            Interface                   Clock       Delay, func mode         Edge
===============================  ==========================  ==========  =======================  =====
l1p\_, l1d\_, snp\_              L1 program, data, snoop     core_clk    2.3 ns                   north
mem\_                            memory side                 core_clk    2.6 ns                   south
dma\_                            AXI4 slave                  dma_clk     5.5 ns                   south
cfg\_                            AXI4-Lite slave             cfg_clk     5.7 ns                   south
test_mode, scan_en               test pins                   core_clk    20% of the period        south
scan_in[k], scan_out[k]          chain k                     its domain  20% of the period        south
core_rst_n, cfg_rst_n,           resets                      none        maximum delay of         south
dma_rst_n                                                                section 5.3
===============================  ==========================  ==========  =======================  =====

In the shift mode every port except the clocks, the resets included, gets
20% of the scan_clk period (8.0 ns), so recovery and removal are timed from
the reset pins while the synchronizers are bypassed. The memory-side port
drives ``mem_req_addr[6:0]`` at a constant 0 from tie cells, because every
request is line aligned.

5.3 Timing exceptions
---------------------

The functional constraints of the top hold the exceptions below. Those of
the partition hold only the two reset exceptions, on ``bank_rst_n``, and the
shift-mode constraints hold none. Each exception is written with its reason in
the file.

====================================  ===========================================  ============================
Exception                             Paths                                        Reason
====================================  ===========================================  ============================
set_max_delay 5.714 ns                from the three reset inputs                  reset reaches every
                                                                                   synchronizer in one core
                                                                                   period
set_false_path -hold                  from the three reset inputs                  asynchronous assertion
set_max_delay 5.714 ns, both ways     between dma_clk and core_clk                 Gray pointers and the words
                                                                                   they guard settle within one
                                                                                   cycle of either side
set_false_path -hold, both ways       between dma_clk and core_clk                 resolved by synchronizers
====================================  ===========================================  ============================

5.4 What the chip must add
--------------------------

The chip's constraints must cover the items below, which the block's own
files cannot know.

* The chip's clocks at the four clock pins, with their source latencies and
  the alignment of cfg_clk to core_clk (section 2.1).
* dma_clk as asynchronous to every chip clock other than the DMA master's.
* The paths from the chip's reset controller to the three reset pins, as
  asynchronous resets.
* ``test_mode`` and ``scan_en`` held at 0 in the functional mode, and the
  shift mode on scan_clk.
* A capture mode, if scan capture is used (section 4.1).
* The chip side of each interface, against the budgets of section 5.2.

6 Outline and pins
==================

6.1 Outlines
------------

The outlines of both levels are listed below, as routed in the last runs and
against the sign-off goals on die area. Both lie about 2% over their goals,
which were derived before the request slot of run record rtl-01 made the
partition's cells larger; the partition is laid out at 56% after routing.
Their derivation is given in the specification, section 6.2. Rows are 3.78 um
high, and the core sits 7.68 um (east and west) and 7.56 um (north and south)
inside the partition's die, and 10.08 um and 11.34 um inside the top's.

===========  ==========================================  ==============================================
Level        As routed (run)                             Goal
===========  ==========================================  ==============================================
l2c_bank     1,854.24 x 1,069.74 um, 1,983,555 um2,      at most 1,942,000 um2
             core of 279 rows (route-10)
issoire_l2c  4,965.60 x 2,184.84 um, 10,849,040 um2,     at most 10,690,000 um2, channels at most 30 um
             core of 572 rows (top-21)
===========  ==========================================  ==============================================

The pin positions of the top move with the width of its column, so the chip
must take them from the hand-off LEF of the final run and not from these
notes.

6.2 Partitions in the top
-------------------------

The four partitions are placed as listed below, so that every partition's pin
edge faces the central column of the top's own logic. The channel between the
north and south partitions is 20.16 um wide in top-19.

========  ==========  ===========
Instance  Quadrant    Orientation
========  ==========  ===========
u_bank0   northwest   R0
u_bank1   southwest   MX
u_bank2   northeast   MY
u_bank3   southeast   R180
========  ==========  ===========

6.3 Pins
--------

The signal pins of both levels are placed as listed below, with the pin
counts of top-19 and route-07d.

===========  =========  =========================================  ==============  ==============================
Level        Edge       Pins                                       Layers          Placement
===========  =========  =========================================  ==============  ==============================
issoire_l2c  north      l1p\_, l1d\_, snp\_ (397) and core_clk     Metal2, Metal4  over the column's width less
                                                                                   10 um at each end, core_clk at
                                                                                   the column's middle on Metal4
issoire_l2c  south      every other signal pin (563)               Metal2, Metal4  as the north edge
l2c_bank     east (R0)  bank_clk                                   Metal3          20.16 um from the south edge
l2c_bank     east (R0)  every other signal pin (471), in groups    Metal3          between 30.16 and 560 um from
                        from reset and test pins to rsp_data                       the south edge
===========  =========  =========================================  ==============  ==============================

6.4 Layers and keep-outs
------------------------

Both levels route signals on Metal2 to Metal5 and carry their grids on
Metal1, Metal5 (partition only), TopMetal1 and TopMetal2 (top only). No chip
signal route over the block has been checked, so chip signals must be routed
around it. The keep-outs inside the block are listed below.

===========  =================================================================  ========
Level        Keep-out                                                           Size
===========  =================================================================  ========
l2c_bank     ring around each SRAM macro, rows cut                              10 um
l2c_bank     soft blockage in the gap between the two data macros and           20 um
             between the two tag macros
l2c_bank     macro grid halo                                                    2 um
issoire_l2c  ring around each partition, rows cut                               2 um
===========  =================================================================  ========

The project sets no keep-out outside the top's die, so the chip's own halo
rule for macros applies.

7 Power
=======

7.1 Supply pins and grid
------------------------

The block has one supply pair, VDD and VSS. The SRAM macros' array supply
(``VDDARRAY!``) is joined to VDD inside the partition. The grid of each level
is listed below.

===========  =========  ==========  =====  ======  ==================================================
Level        Layer      Direction   Width  Pitch   Use
===========  =========  ==========  =====  ======  ==================================================
l2c_bank     Metal1     horizontal  0.44   row     cell rails
l2c_bank     Metal5     horizontal  2.0    30, 15  straps over the data and tag macros, on their
                                                   Metal4 supply pins
l2c_bank     TopMetal1  vertical    2.2    50.4    straps over the whole height, the supply pins
issoire_l2c  Metal1     horizontal  0.44   row     cell rails of the column and channels
issoire_l2c  TopMetal1  vertical    2.2    50.4    straps in the column and channels, supply pins
issoire_l2c  TopMetal2  horizontal  4.0    50.4    straps over the whole width, joined to the
                                                   partitions' TopMetal1 pins, supply pins
===========  =========  ==========  =====  ======  ==================================================

Widths and pitches are in um, and each pitch is that of one net. TopMetal2 is
the kit's top layer, so the chip grid cannot reach the block from above. It
must join the top's TopMetal2 straps where they end, at the east and west
edges of the die.

7.2 IR drop
-----------

The static IR drop of the two levels adds, so the specification's limit of 3%
on each rail is shared as 1.5% in the top and 1.5% in each partition. The
chip's own drop up to the block's supply pins is outside this share. The
drops found by sign-off's static IR check are listed below.

===========  =====  ===============  ===============  ==================
Level        Limit  VDD              VSS              Run
===========  =====  ===============  ===============  ==================
issoire_l2c  1.5%   0.130%, 1.56 mV  0.188%, 2.25 mV  rel-t sign-off
l2c_bank     1.5%   0.077%, 0.93 mV  0.068%, 0.82 mV  rel-b sign-off
===========  =====  ===============  ===============  ==================

7.3 Power
---------

Sign-off's power check of rel-t (release 1.0) reads 350.1 mW for the block
on the testbench's sustained workload at the typical corner, of which 88.9 mW
is in the top's clock network; the share of the partitions' views was not
read from this run (top-19 gave 165.0 mW of 352.1 mW). These figures
rest on the SRAMs' Liberty models and are estimates.

8 Latency and throughput
========================

The latencies and rates that the chip's cores see are listed below.

=========================================  =======================  ==========================  ===================================
Figure                                     Limit                    Measured                    Run
=========================================  =======================  ==========================  ===================================
stopped bank, first tag read after a       3 bank cycles            3.0 bank cycles from the    ``make restart-latency``, RTL of
request                                                             wake, 1.5 from the request  755760e (40 restarts, four banks,
                                                                    register; final netlists:   both phases); ``make
                                                                    1.5 from the request        restart-latency-netlist``, rel-t
                                                                                                over rel-b (39 restarts)
first beat of an L2 hit, running bank      16 core cycles           16                          bench hit_latency, rel-t sign-off
first beat of an L2 hit, stopped bank      none                     16                          bench stopped_bank, rel-t sign-off
interval between misses of a stream        2 core cycles            2                           bench miss_storm, rel-t sign-off
sustained bank throughput                  5,600 MB/s               2,700 MB/s                  bench workload, rel-t sign-off
=========================================  =======================  ==========================  ===================================

The restart latency is measured at the tag macros' enable and clock pins. The
throughput misses its goal (section 10).

9 Hand-off views
================

``make handoff`` writes the views below for each level into
``build/handoff/LEVEL/`` from the final databases, and none of them is
committed. LEVEL is ``issoire_l2c`` or ``l2c_bank``.

=========  =======================  =====================================
View       Corners or modes         File
=========  =======================  =====================================
GDS                                 LEVEL.gds
LEF                                 LEVEL.lef
Liberty    slow, typical, fast      LEVEL_slow.lib, LEVEL_typ.lib,
                                    LEVEL_fast.lib
netlist                             LEVEL.v
SPEF       slow, fast               LEVEL_slow.spef, LEVEL_fast.spef
SDC        func, shift              LEVEL_func.sdc, LEVEL_shift.sdc
=========  =======================  =====================================

The corners are the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
The views of release 1.0 are those that ``make signoff`` wrote on a clean
clone of commit 755760e (runs rel-b and rel-t). That build gave every stage
figure of the working runs route-10 and top-21 again at the committed 8
threads, but later stages were not compared byte for byte, so views should
come from the databases that were signed off and not from a rebuild.

10 Open items
=============

10.1 Sign-off pending list
--------------------------

The items below stand in the sign-off pending list, each with its figure.

====  ==================================================  ==============================================================
Item  Open                                                Figure and run
====  ==================================================  ==============================================================
O1    partition die over its goal                         routed die of section 6.1: 1,983,555 um2 against 1,942,000
                                                          (route-10). The goal was derived before the request slot of
                                                          run record rtl-01
O2    top die over its goal                               routed die of section 6.1: 10,849,040 um2 against
                                                          10,690,000 (top-21), over the taller partition
O3    sustained bank throughput below its goal            section 8. Banks are busy about half of the bank cycles, and
                                                          the L1 lines in flight per port, the DMA request rate and the
                                                          refills (a bank write and then a bank read each) are the
                                                          largest losses
O4    closed: shift-mode clock of the bank clock divider  the divider has a clock multiplexer of its own and hangs on a
                                                          leaf of the scan clock tree in shift mode; the clocks check
                                                          passes in both modes (top-21 sign-off)
O5    crossing registers of the top and the partitions    0.72 to 0.75 ns apart against 0.3 ns at the slow corner (flat,
      far apart                                           top-21 over route-10). The partition's port registers sit on
                                                          a branch 1.097 ns behind its clock pin, but the pin is reached
                                                          about 1.95 ns after core_clk, and core_clk's insertion limit
                                                          caps the crossbar's registers. Timing is met, with hold
                                                          repaired on the crossings against 0.12 ns of uncertainty
====  ==================================================  ==============================================================

10.2 Design and verification
----------------------------

The items below are known weaknesses of the design and its verification.

====  ==================================================  ==============================================================
Item  Open                                                Figure and run
====  ==================================================  ==============================================================
O6    hit latency at its limit                            section 8, none of the plan's one-cycle margin
O7    restart latency at its limit                        section 8. The crossbar raises the wake as soon as a
                                                          requester holds a request (design review I1)
O8    scan capture not timed                              section 4.1
O9    top larger than first planned                       64,503 cells, buffers and ties aside, and 13,627 flip-flops
                                                          (rel-t sign-off) against a plan of 16,000 cells, within the
                                                          limit of 130,000. Its buffers are flip-flops (specification,
                                                          section 2.6)
O10   same-cycle L1D accept and DMA history lookup        the testbench run lookup_cycle puts an L1D read accept on
                                                          every core cycle from 1 to 24 after a DMA read is taken
                                                          (second bench build, counted for coverage and mutants only)
O11   write-merge buffer hold of a snooped line           the buffer model checks the RTL's rule and the pipeline model
                                                          the registered history lookup (make model). Neither can fail
                                                          on a write not yet in the buffer, which needs other lines
O12   surviving mutants                                   one control mutant of the top (the configuration slave's
                                                          ~ack, top-21 sign-off), shown equivalent by make
                                                          cfg-ack-proof; the partition's bench alone leaves three of 30
                                                          (route-10 sign-off), which the second bench build catches
O13   tag parity fault injection                          covered by the testbench run tag_parity (make tag-parity,
                                                          three seeds)
O14   four-state reset simulation                         runs on the RTL as elaborated by Yosys, since Icarus cannot
                                                          read three of the RTL files as written
O15   simulator re-evaluation                             Verilator 5.046 missed a change of a design input made #1
                                                          after a clock edge, so both testbenches change inputs only on
                                                          clock edges
====  ==================================================  ==============================================================

10.3 Layout, flow and checks
----------------------------

The items below concern the layout, the flow and the checks.

====  ==================================================  ==============================================================
Item  Open                                                Figure and run
====  ==================================================  ==============================================================
O17   density rules of DRC                                not checked at either level
O18   antennas on the nets into the partitions            not checked by sign-off, because the partitions' abstracts
                                                          carry no antenna values. Diodes stand beside the partitions'
                                                          1,308 input pins and 580 output loads (top-10)
O19   results of a rebuild differ                         a clean clone's make signoff (release 1.0) gave the stage and
                                                          sign-off figures of route-10 and top-21 again, and three
                                                          partition builds wrote identical databases from synthesis
                                                          to detailed placement (run record bank-route-10); the later
                                                          stages were not compared byte for byte
O20   corners in one timing session                       with both corners loaded, OpenSTA takes a divided clock's
                                                          latency up to its divider from the other corner. The flow
                                                          repairs each corner in a session of its own, and a chip that
                                                          times the block flat in OpenSTA must do the same
O21   repairs string single-load buffers                  up to 22 chained cells in a row on one top path (top-16). The
                                                          flow takes them out after the repair and in the routed ECO
                                                          stages, and the setup ECO stage ran on one run only (top-19)
O22   hold cells on setup paths                           the hold stage sees the fast corner alone, and four of its
                                                          cells stood on failing setup paths in top-13
O23   detailed route                                      up to eight passes to 0 markers, and no route repair stage on
                                                          the routed database
O24   partition pins near the die's middle                all four partitions' pins lie within about 1 mm of the die's
                                                          horizontal middle, where top-07's shorts lay
O25   closed: routed ECO scripts repeat each other        the routed stages share their procedures
                                                          (flow/common/eco_procs.tcl)
====  ==================================================  ==============================================================
