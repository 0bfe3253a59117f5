.. ============================================================================
.. specification.rst : block specification, floorplan and clocking
.. ============================================================================

=========================
Issoire-L2C specification
=========================

1 Design
========

Issoire-L2C is the 128 KB unified L2 cache controller of an eight-issue VLIW
DSP, built in IHP SG13G2 for a 175 MHz core clock. It serves the misses of the
L1 program and L1 data caches from four line-interleaved banks, and software
can turn any of its four ways into addressable SRAM. The top level
``issoire_l2c`` holds the L1 ports and the miss pipeline, the write-merge
buffer, the bank crossbar, the memory-side port, the DMA port, the
configuration port and the clock and reset unit. Each bank is the hardened
partition ``l2c_bank``, placed four times as ``u_bank0`` to ``u_bank3``.

The block is planned at about 76,000 cells and 16 SRAM macros: about 15,000
cells in each partition and 16,000 in the top. These are estimates until the
first synthesis, which also sets the bank queue depth (section 2.3).

The ports, protocols, registers and the outcome of every collision of requests
are given in the interface description. The units, their files and the signals
between them are given in the microarchitecture description. This document
gives the function at block level, the derived sizes and budgets, the
floorplan and clocking, and the decisions that the design rests on.

2 Operation
===========

2.1 L1 misses
-------------

A line is 128 bytes, 8 rows of 128 bits or 16 beats of 64 bits. Lines are
interleaved over the banks by address bits [8:7]. An L1 program or L1 data
line read takes a miss entry (eight are shared by both ports) and is sent to
its bank through the crossbar. A hit streams the line back as 16 beats in 16
consecutive core cycles. Once the eight entries are in use, the miss pipeline
accepts a new miss every two core cycles as entries free, which is the miss
cost of two cycles given by the reference thesis abstract on the DSP L2 cache
controller. One port cannot return more than one line in 16 core cycles, so a
stream of misses on one port costs 16 cycles a line.

An L2 miss parks in its bank's queue. If its victim is dirty, the bank reads
the victim into its line buffer before the memory read is sent. Refill rows
reach the bank on a channel of their own and take the data macros in the bank
cycle they arrive, so a refill never waits for a queue credit or for its
victim. The line buffer then drains the victim to the memory-side port.

2.2 Write merging
-----------------

L1D write misses are posted into the write-merge buffer, which holds four
64-bit entries with byte strobes. A write to a beat already held is merged in
the same cycle, and two entries that complete one row go to the bank as one
full-row write. The buffer drains oldest first. An L1D read of a line held in
the buffer, or a DMA access to it, waits until that entry and every older one
have drained.

2.3 Banks
---------

Each bank holds 32 KB as 4 ways of 64 sets. Two 2048 x 64 macros hold the low
and high halves of each 128-bit row at {way, set, row}. Two 64 x 64 macros
hold the tags, two ways to a word, with valid, dirty and even parity in 20 bits
a way. The L2 is write-back and write-allocate, with true LRU over the ways in
cache mode. A write narrower than a row is a read-modify-write, so every data
macro write is a full row. A tag write drives the tag macro's bit masks so that
only its own way's 20 bits change.

A bank issues one macro access every bank cycle while it has work, in five
stages. Q captures the request in the input register and queues it. T presents
the set to the tag macros, compares the tags and drives the data macros'
address and enable in the same cycle. D makes every commit decision (hit,
parity error, miss, victim, tag and LRU writes). O captures the data macros'
output in registers at their pins, and P holds the response in the output
register at the partition edge.

The queue depth ``BANK_QUEUE_DEPTH`` may be set from 2 to 6. It was set to 2
after the first synthesis, the setting nearest the planned 15,000 cells
(18,249, 20,703 and 23,322 cells at depths 2, 4 and 6, in the run record
bank-synth-depth). The depth sets how many misses can park, not the bank rate,
because a fixed landing buffer of three entries covers the three-cycle request
credit loop.

2.4 DMA and coherence
---------------------

The DMA port is an AXI4 slave on its own clock, with asynchronous FIFOs to the
core domain. It accepts up to eight read and four write bursts, each within one
line, and serves only the ways in SRAM mode. Before an access to a line it
looks up the snoop history. On a miss in the history the L1 data cache is
snooped, with a write back before a DMA read and a write back and invalidate
before a DMA write. Dirty data from the snoop is written to the bank before the
DMA access. The history records lines that L1D is known not to hold, and an
accepted L1D read of a line removes its record.

The rules that keep L1D, the history and the bank coherent are listed with the
other concurrency outcomes in the interface description, section 6. They were
checked in the protocol models of section 8.2 before the RTL was written.

2.5 Way modes and cache operations
----------------------------------

A way changing from cache to SRAM first leaves victim choice in all four
banks. The refills already bound for it finish, and then every set of the way
is written back and invalidated. A way changing back to cache is invalidated
before it is offered for allocation. Accesses to the affected quarter of the
SRAM window wait until the change ends. The configuration port also runs clean,
flush and invalidate over a mask of ways.

3 Performance
=============

The main rates follow from the bank and port widths, as listed below.

========================  ========================================  ==========
Figure                    Derivation                                Value
========================  ========================================  ==========
bank rate                 16 bytes x 87.5 MHz                       1.4 GB/s
four banks                4 x 1.4 GB/s                              5.6 GB/s
one L1 port               8 bytes x 175 MHz                         1.4 GB/s
one line to an L1 port    128 bytes / 8 bytes a cycle               16 cycles
========================  ========================================  ==========

L1 and DMA traffic alone cannot fill four banks. The sustained workload of the
testbench therefore adds refills and dirty victims on the memory-side port, and
counts each byte that a bank reads or writes once.

The first beat of an uncontended L2 hit to a running bank must return within 16
core cycles. The plan's budget below left at least one cycle of margin. The
design now takes 16 core cycles at the worse bank phase, because timing closure
at the top added a request register at each L1 port and a row register before
the L1 line buffers. The microarchitecture description, section 7.1, gives the
edges that the design reaches.

===============================================================  ===========
Segment                                                          Core cycles
===============================================================  ===========
L1 port register                                                 1
miss entry and crossbar request register, loaded together        1
wait for the bank edge that captures the request                 1 to 2
bank stages Q to P, 4 bank cycles                                8
response capture, beat split and L1 response register            3
total                                                            14 to 15
===============================================================  ===========

A stopped bank must start its first tag read within 3 bank cycles of a
request. The wake is raised by the core edge that loads the crossbar's request
register, the gate enable is timed from core_clk to bank_clk_div in one core
cycle, and the first gated edge captures the request. The tag read follows one
bank cycle later, which gives 2 bank cycles and one of margin. A bank clock
stops after 16 bank cycles in which the bank reports idle and nothing is
pending for it.

4 Clocks and modes
==================

The clocks are listed below. Their SDC names are fixed, because the sign-off
limits bind to them.

=====================  ===========================================  =========  ======================
Clock                  Source                                       Period     Relation
=====================  ===========================================  =========  ======================
core_clk               port, chip clock tree                        5.714 ns   main clock
bank_clk_div           divide-by-two flop on core_clk, at the       11.428 ns  generated
                       clock buffer after it
bank_clk0 to           stop gate and multiplexer of each bank       11.428 ns  generated, timed with
bank_clk3                                                                      core_clk both ways
cfg_clk                port, chip divider                           11.428 ns  synchronous, rising
                                                                               with every other
                                                                               core_clk edge
dma_clk                port                                         10.0 ns    asynchronous
scan_clk               port                                         40.0 ns    shift mode only
=====================  ===========================================  =========  ======================

Inside ``l2c_bank`` the clock port and its functional clock are both called
``bank_clk``. The mode ``func`` has ``test_mode`` and ``scan_en`` at 0. The
mode ``shift`` has both at 1, so a multiplexer in front of every domain selects
``scan_clk``, the stop gates pass it and every reset synchronizer passes its
raw reset.

Every transfer between core_clk and a bank clock is timed in one core period.
Core registers that drive a bank load only in cycles that end with a falling
edge of bank_clk_div, and core registers that capture a bank output load only
in the same cycles (``bank_fall``). No exception is needed on these paths.

5 Resets
========

Each domain asserts reset asynchronously and releases it through its own
two-stage synchronizer. A bank's reset input is the raw ``core_rst_n``,
synchronized inside the partition on its own clock. The clock and reset unit
keeps every bank clock running until 16 bank cycles after the bank's
synchronizer has released, so a stopped clock never holds a bank in reset. The
effect of each reset input asserted alone is given below.

===========  =====================================================================
Reset        Effect
===========  =====================================================================
core_rst_n   Every domain is reset. The bank clock divider restarts at a fixed
             phase. Each bank writes all 64 sets of both tag macros invalid with
             good parity, and only then returns its request credits, so a
             request accepted in the first cycle after reset waits for its bank.
             The cache is empty afterwards, dirty data is lost and every way is
             in cache mode. The DMA and configuration ports stop accepting, reset
             both halves of their asynchronous FIFOs, and answer every transfer
             they had accepted with SLVERR before they accept again.
cfg_rst_n    Only the AXI4-Lite slave is reset. The way configuration, the cache
             operations in progress and the error log live in the core domain and
             are kept. A transfer accepted but not yet answered is lost.
dma_rst_n    The DMA port stops accepting and drops queued requests that have not
             reached a bank. Bank accesses and snoops already issued complete,
             and their DMA responses are dropped. Dirty data returned by a snoop
             is written to the bank even when its DMA access is dropped. The core
             side never waits on dma_clk, which may be stopped. The port accepts
             again once both sides have left reset and the FIFOs are empty. No
             L1, memory-side or configuration transaction is lost or repeated.
===========  =====================================================================

Every reset input must be asserted at power-on. No port accepts a transfer
while the logic behind it is in reset.

6 Floorplan
===========

6.1 Arrangement
---------------

The top logic reaches both the north edge (L1 and snoop ports, core_clk) and
the south edge (memory-side, DMA and configuration ports, the other clocks,
resets and test pins). Partitions route on Metal1 to Metal5, so no top signal
can cross one. The top logic is therefore a central column from the north edge
to the south edge, with two partitions on each side facing it across channels
of at most 30 um. ``u_bank0`` (northwest) is placed R0 with its pins on its
east edge, ``u_bank1`` (southwest) MX, ``u_bank2`` (northeast) MY and
``u_bank3`` (southeast) R180, so every pin edge faces the column. From north
to south the column holds the L1 ports, miss pipeline and write-merge buffer,
then the crossbar with the clock and reset unit at the die centre between the
four partition clock pins, then the DMA, memory-side and configuration ports.
Each partition's clock pin sits at the same place on its pin edge, so the four
bank clock routes from the stop gates have equal length.

Inside ``l2c_bank`` the two data macros sit side by side along the north edge,
R0, with their pins facing south. The two tag macros sit side by side along
the south edge, MX, with their pins facing north. The datapath lies in the
band between them, each 64-bit half under its own data macro, with the O-stage
registers at the macro pins. A column 240 um wide along the east edge holds
the port registers, the request queue and the bank control. The partition pins
lie on that edge between 30 and 560 um from the south edge, level with the
datapath band, and each port register is placed next to its pin. Spread over
the whole edge, the upper pins' nets crossed a data macro, where only Metal5
is free (run record bank-route-03).

6.2 Sizes
---------

Utilization is the placed standard-cell area over the core area less the
macro footprints and their keep-out halos, and every partition is sized for
56%. The macro footprints, from the kit's abstracts, are listed below.

=================================  ==================  =====  ==============
Macro                              Size (um)           Count  Area (um2)
=================================  ==================  =====  ==============
RM_IHPSG13_1P_2048x64_c2_bm_bist   784.48 x 626.70     2      983,268
RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36      2      100,978
total per partition                                           1,084,246
=================================  ==================  =====  ==============

The outlines follow from the synthesized cell areas. With ``A_bank`` the
synthesized cell area of ``l2c_bank``, ``h`` the macro halo, ``g`` the gap
between the two macros of a row and ``W_pin`` the width of the pin column, the
partition is sized as follows:

* width ``W_b = 2 x 784.48 + g + 2h + W_pin``, set by the macro row;
* core area ``A_core = 1.25 x A_bank / 0.54 + 1,084,246 + A_halo``, where
  1.25 is the growth from the synthesized area with scan flops to the placed
  area after the clock tree and repair, measured on run bank-11, and 54%
  leaves room for the routing stages' buffers under the 56% limit;
* height ``H_b = A_core / W_b``, which must be at least
  ``626.70 + 64.36 + 4h`` plus the datapath band.

With ``A_top`` the synthesized cell area of the top's own logic and ``c`` the
channel width, the top is sized as follows:

* column width ``W_col = A_top / (0.56 x (2 x H_b + c))``;
* die width ``W_top = 2 x W_b + W_col + 2c``;
* die height ``H_top = 2 x H_b + c``.

The plan's estimates and the outlines that the floorplan stage derived from
the synthesized netlists are compared below. The top is far larger than
planned (about 63,900 cells of logic and 13,329 flops after synthesis, against
16,000 cells), so its column is over three times the planned width.

=============  ===================  ======================================  ==================================
Level          Outline (estimate)   Basis                                   From synthesis (run)
=============  ===================  ======================================  ==================================
l2c_bank       1,810 x 980 um       about 340,000 um2 of cells at 56%       core 1,839 x 1,062 um (bank-12)
issoire_l2c    4,050 x 2,050 um     column about 380 um wide, c = 30 um     core 4,923 x 2,177 um, column
                                                                            1,213 um, c = 20.16 um (top-05)
=============  ===================  ======================================  ==================================

6.3 Power grid
--------------

Partitions carry their grid on Metal5, with horizontal straps over the macros
that cross the macros' Metal4 supply pins, and on TopMetal1, where their supply
pins are. The top carries power on TopMetal1 and TopMetal2, and over the
partitions only on TopMetal2, joined to the partitions' TopMetal1 pins. The
drops of the two levels add, so the specification's limit of 3% static IR drop
per rail is split as 1.5% in the top and 1.5% in each partition. At the slow
corner (1.08 V) each level may therefore lose at most 16.2 mV on each rail.

7 Timing budgets
================

7.1 Partition ports
-------------------

Every partition port is registered at the partition edge, and so is the top
side of every crossing. A crossing has one core period (5.714 ns) from the
launching edge to the capturing edge (section 4). The partition keeps 2.0 ns of
it for its pin-to-register and register-to-pin paths, setup uncertainty
included, because a port such as ``req_fill_valid`` enables a whole 128-bit
register (a 1.5 ns share was missed by 0.34 ns in the first synthesized
netlist). The top takes the rest for its register, the bus route from the
central column and the 0.3 ns offset between the crossing registers of the two
sides (section 7.2). Seen from the bank clock, the outside part starts half a
bank period early. The derivation is given below.

========================================================  ===========================  ========
Item                                                      Derivation                   Value
========================================================  ===========================  ========
crossing window                                           one core period              5.714 ns
partition share, each direction, with uncertainty         port registers at the pins   2.000 ns
top share (clock to output, bus route, clock offset)      5.714 - 2.0                  3.714 ns
partition input and output delay, maximum, from the       11.428 - 5.714 + 3.714       9.428 ns
rising edge of bank_clk
========================================================  ===========================  ========

The partition's own configuration holds these delays. Hold across the boundary
is closed at the top level, where the clock offset is known, so the partition
is given a minimum input and output delay of 0 ns.

7.2 Clock latency
-----------------

The latency budget at the slow corner, measured from each clock's source port,
is given below.

==========================================================  ===================  ===================
Point                                                       Arrival target       Limit
==========================================================  ===================  ===================
core_clk trunk at the die centre and the divider's clock    0.5 ns
pin
core_clk registers                                          2.2 to 2.6 ns,       2.7 ns, skew 0.5 ns
                                                            crossing registers
                                                            at the late end
bank clock at each partition pin                            1.7 ns
partition port registers, first branch of the tree          2.7 ns
other bank flops and macro pins                             3.3 ns at most       5.1 ns, skew 0.7 ns
cfg_clk and dma_clk registers                               2.4 ns               2.7 ns, skew 0.5 ns
==========================================================  ===================  ===================

The divider's clock pin is the root of the bank trees. It is taken early from
the core_clk trunk and is not counted as a core_clk sink in the skew figure.
Inside each partition the port registers are clocked early and the far flops
and macros late, within the 0.7 ns bank skew, and in the top the crossing
registers are clocked late. The crossing registers of the two sides then lie
within 0.3 ns of each other, which is the offset used in section 7.1.

7.3 Hold padding on the crossing buses
--------------------------------------

The static timing sees a core_clk launch on every core edge, including the
edges that coincide with a bank clock edge, so each crossing has a hold check
against the same edge. The padding needed on a bit is at most the clock offset
plus the hold uncertainty less the fastest clock-to-output, which is below one
delay cell with the 0.3 ns offset. The crossing bits per bank are counted from
the partition interface below.

===============================================  ==========
Direction                                        Bits
===============================================  ==========
top to bank (``req_``, ``ctl_`` inputs)          322
bank to top (``rsp_``, ``ctl_`` outputs)         142
per bank                                         464
four banks                                       1,856
===============================================  ==========

One ``sg13g2_dlygate4sd3_1`` on every crossing bit would take 1,856 x 16.33 um2,
about 30,300 um2. The plan limits crossing padding to 5% of the top's cell
area, so with ``A_top`` from synthesis at most ``0.05 x A_top / 16.33`` bits may
be padded (about 980 bits if ``A_top`` is 320,000 um2). Hold buffers on any
level must also stay under the specification's 10% of that level's cell area.

8 Verification
==============

8.1 Testbench
-------------

The self-checking testbench ``issoire_l2c_tb`` is written from this
specification and the interface description by an engineer other than the RTL's
author. Its sustained workload keeps all four banks busy and prints
``FIGURE bank_mbyte_per_s``, and its hit run prints
``FIGURE hit_latency_cycles`` at the worse bank phase. The restart latency is
measured at the tag macros' enable and clock pins by the project's own
script. The runs that cover each review case are named in the design review.

8.2 Protocol models
-------------------

The coherence between DMA, the snoop history and L1D misses, and the order of
the write-merge buffer against L1D reads and DMA, were model-checked in Murphi
(rumur) before their RTL was written. The pipeline model and the buffer model
were brought to the RTL afterwards. ``make model`` builds and runs the three
models, and ``make model-bad`` runs only the runs that must fail. Each rule of
the interface description, section 6, that a model uses is a constant in the
model, and the run changes each of them once and requires the model to stop on
the error named in the run script, so every check is seen to fail on a bad
input.

The message model (``model/l2c_message.m``) has one L1D, one DMA engine, the
snoop history, the write-merge buffer, a bank and the next memory level. Every
unit reacts to messages, and a message that its receiver does not expect in its
state is an error. It follows one line at a time. The SRAM line is reached by
L1D and DMA, and the cacheable line by L1D, its eviction and the memory side.
The two lines share only the capacity of the write-merge buffer, and both
together run far past five minutes, so each run follows one line. Data is two
parts of a line with two values each, so a partial DMA write over dirty L1D data
shows lost bytes. It checks that L1D holds only the latest data, that a DMA
read returns a value no older than the latest write before it was accepted,
that the history never records a line that L1D holds, and that from every state
all requests can complete.

The pipeline model (``model/l2c_dma_pipeline.m``) is cycle by cycle. One rule
firing is one core cycle, with the inputs of that cycle as rule parameters. It
holds the DMA port's burst register with its check, request, response and
hand-over stages, its hand-over register and tracker, the history table, the L1
miss entries, the write register and buffer of the write-merge buffer, and the
bank queue. It has only the stalls and bypasses of the interface description,
section 6, and the microarchitecture description, section 5. The DMA port
registers its query answers, its history lookup and the L1D accepts as the RTL
does. A burst therefore passes in the cycle after its lookup, an accepted L1D
read removes its record one cycle after the accept, and a record is written one
cycle after the snoop response ends. The check of the write register and the
buffer before a DMA access is sent is registered as well. The model checks the
properties of the message model with this timing.

The buffer model (``model/l2c_wmb_snoop.m``) is cycle by cycle in the same way
and holds the snoop hold rule as the RTL has it. It contains the L1 data port's
two request registers, the write-merge buffer with its request register to the
crossbar, the DMA port's snoop stage with its two answer beat registers, its
hand-over register, its issue stage with the registered write checks and its
request register, a crossbar that takes one request a cycle from either
requester, and the bank. A buffer entry waits while ``snoop_active`` is 1,
which is from the cycle after the first dirty answer beat is taken until the
crossbar has taken the last dirty row, and a row in the buffer's request
register waits on a registered copy of that check. L1D writes a dirty line back
in four beats, so the write-back is longer than the port registers and the
single buffer entry together. It checks that L1D holds only the latest data,
that the bank holds it once nothing is in flight, that a DMA read returns a
value the line held after the read was accepted, and that from every state all
requests can complete.

The runs with every rule in force are given below. Each finished with no
error, on two threads, in the ``make model`` run that passed 26 of 26 runs on
the branch that brought the pipeline model to the registered lookup.

==================  ======================================  ===========  ==========
Run                 Size                                    States       Time
==================  ======================================  ===========  ==========
message_sram        one DMA access, queue of 2, buffer 1    1,844,376    28 s
message_cache       queue of 2, memory queue of 2           1,454        below 1 s
pipeline            one line, history 1, tracker 2,         905,726      240 s
                    buffer 1, bank queue 2, no DMA reset
pipeline_reset      as pipeline, tracker 1, DMA reset       212,584      36 s
wmb_snoop           one line of 4 beats, buffer 1           371,754      211 s
==================  ======================================  ===========  ==========

The pipeline model with the DMA reset and two tracker entries ran past five
minutes (1,851,884 states in 333 s, most of it in the liveness check), so
``make model`` splits it into the two runs above. The case that the split
leaves out is a DMA reset while one access waits at its lookup and another is
in its bank.

Every run with one rule changed failed, except in the cases named below. In the
pipeline model a snoop response has a fixed length, and its dirty row enters the
ordered bank queue in the cycle the response ends. The pipeline model therefore
cannot fail on the two rules that order that dirty data (the line stays busy
until it is written, and the buffer holds a write to a line being snooped), and
the message model and the buffer model check them. The pipeline model also
shows that the buffer check before sending is enough for data, with the check
at the history lookup cleared. Neither cycle model can fail on the rule that a
write accepted but not yet in the buffer counts. The pipeline model without it
reached 1,069,248 states with no error, with two tracker entries and no DMA
reset (268 s). Both models follow one line, so a write waits in the L1 port
for at most one cycle before the buffer takes it. The rule is needed when the
buffer is full with writes of other lines, as in M4 of the design review, and
the testbench must cover that case. Runs that cannot fail are not part of
``make model``.

The models leave out the L1 program port, whose reads meet no write, way mode
changes and cache operations, tag parity errors, the clock stop, the credits
at the partition boundary, and the core and configuration resets. The DMA
reset is in the message and pipeline models. The bank is one queue of requests
per line in the order the crossbar took them. More than one outstanding DMA
access is left to the pipeline model, which has a single line, a two-cycle
dirty snoop response instead of 16 beats and a one-cycle line return. The
buffer model has one line, no L1D line reads and no snoop history, so every DMA
access snoops and L1D holds the line only in the state it starts in. It takes
one DMA burst at a time, of one row, and no DMA reset. Its data is followed in
the first and the last beat of the line, one in each dirty row.

8.3 Model findings
------------------

The models found three faults in the concurrency rules as first written. Each
is listed with its failing case in the design review (M1 to M3) and is fixed in
the interface description, section 6.

* A DMA access that skips its snoop on a history record was not busy for L1D
  reads until it was sent. An L1D read accepted in between reached the bank
  first and kept the old line. A DMA access is now busy from its history
  lookup.
* An L1D read that waited for a snooped DMA write went on as soon as a DMA reset
  dropped the write, ahead of the snoop's dirty data. The line now stays busy
  until that data is written.
* L1D answered a snoop with dirty data and then stored to the line again. The
  store left the write-merge buffer before the snoop's dirty data, which then
  overwrote it. The buffer now sends no write to a line whose snoop answer is
  dirty.

The buffer model, run on the hold rule of the RTL, found one further fault
(M5) and settled three questions about the rule.

* The hold starts one cycle after the first dirty answer beat is taken. If L1D
  takes its answer when it accepts the snoop request and sends the first beat
  later, a store to the line accepted in between misses L1D, passes the buffer
  before the hold starts and is overwritten by the dirty rows. The interface
  description now requires L1D to change the line's state in the cycle its
  first answer beat is taken.
* A hold from the snoop request on deadlocks. The run with that rule fails its
  liveness check, for which rumur gives no trace. The case it cannot leave is
  an eviction of the dirty line while the request waits. The four write-back
  beats fill the port registers and the buffer entry, and L1D answers only
  after its last write-back beat has been accepted.
* The hold must last until the crossbar has taken the last dirty row, not only
  until that row is loaded into the DMA port's request register. Without
  ``dirty_held`` a store's row is taken first and the last dirty row then
  overwrites it.
* The registered re-check of the row in the buffer's request register never
  decides. A run without it, outside ``make model``, reaches the same 371,754
  states with no error (233 s). A burst passes its lookup only when the buffer
  holds no write of its line, and a store newer than the answer reaches the
  buffer at least one cycle after the hold has started. The re-check stays in
  the RTL, and no run counts on it.

The pipeline model with the registered lookup found no new fault. Each of the
rules of the lookup (an accept in the lookup cycle holds the burst back, an
accept from the lookup cycle on or in the cycle the response ends cancels the
record, an access is busy for L1D reads from its lookup, and L1D reads wait
for DMA accesses) fails when cleared, and so does the registered check of the
buffer before a DMA access is sent.

8.4 Decisions
-------------

The decisions below were taken where the requirements and the plan left the
outcome open.

* A memory read is held behind every victim of its line that has not sent its
  last beat.
* A snoop waits for the L1D reads of its line in flight, and later L1D reads
  wait for the DMA access. The wait is taken at the history lookup, and an L1D
  read accepted in the lookup cycle counts as in flight. Reads accepted later
  wait for the DMA access instead, because a snoop that waited for them while
  they waited for the DMA access would deadlock.
* No history record is written for a snoop if an L1D read of its line was
  accepted in or after the lookup cycle, including the cycle in which the
  snoop response ends.
* A DMA access checks the write-merge buffer at its lookup and again before it
  is sent to its bank. A write accepted but not yet in the buffer counts, so an
  L1D eviction that crosses a snoop is not overtaken.
* A DMA write's snoop is a write back and invalidate. Its dirty data is written
  to the bank first and kept across a DMA reset.
* A bank reports idle only with all response credits home, so a credit is never
  returned to a stopped bank.
* Tag writes use the tag macros' bit masks, so only the written way changes.
* Every reset is followed by tag initialization of all sets before the bank
  returns credits, and a core reset empties the cache.
* The L1 data cache does not post a write to a line whose read it has
  outstanding. Its own miss handling covers that case, so the models do not
  check it.
* The L1 data cache changes the state of a snooped line in the cycle its first
  answer beat is taken, so it posts no write of the line before that cycle.
* The write-merge buffer holds a line from the first dirty answer beat, not
  from the snoop request, because a hold from the request deadlocks with a
  write-back of the line.
* In the models a store that hits L1D is ordered where L1D takes it, and a
  store that misses where it leaves the buffer for the bank. The registered
  check before sending does not see a store accepted in the cycle before a DMA
  write's row is loaded, so that DMA write can reach the bank first. The two
  are concurrent and either order is correct, since every later L1D or DMA
  access to the line waits for both.
