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

The block holds 16 SRAM macros, four in each partition. It was planned at
about 76,000 cells, with 15,000 in each partition and 16,000 in the top. The
top came out about seven times its planned size, because its buffers are
flip-flops: the flow's flat synthesis of the RTL of commit 3e50d65 gives
109,493 cells and 1,932,703 um2 for the top and 18,716 cells for each
partition, against 64,569 cells and 1,104,943 um2 for the top in the same
count before the bank-rate redesign. The outlines of section 6 were derived
from layouts made before it. Section 2.6 gives the cells, flip-flops and area of every unit as
synthesized, and the depth of each buffer from the function it serves.

The ports, protocols, registers and the outcome of every collision of requests
are given in the interface description. The units, their files and the signals
between them are given in the microarchitecture description. The clocks,
resets, constraints and layout as the chip sees them are given in the
integration notes. This document gives the function at block level, the
derived sizes and budgets, the floorplan and clocking, and the decisions that
the design rests on.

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

An L2 miss parks in its bank's queue. A line read that misses while every
parking slot of its bank is taken is returned to its L1 port instead, and the
port sends it again once the bank reports room, so that it holds up no request
behind it (design review D2). A line read that finds its bank without request
credit for two bank cycles is withdrawn from its port's request register and
sent again in the same way, so the port's reads to other banks pass it while
that bank is busy. If its victim is dirty, the bank reads the victim
into its line buffer before the memory read is sent. Refill rows reach the bank
on a channel of their own and take the data macros in the bank cycle they
arrive, so a refill never waits for a queue credit or for its victim. The line
buffer then drains the victim to the memory-side port. The port holds two
notices, so the victim write and the fetch of one miss overlap those of the
next, and its requests leave in notice order, so a read never passes a victim
write of its line.

2.2 Write merging
-----------------

L1D write misses are posted into the write-merge buffer, which holds four
64-bit entries with byte strobes. A write to a beat already held is merged in
the same cycle, and two entries that complete one row go to the bank as one
full-row write. A full buffer refuses every write, also one that would merge,
until an entry has left. Each bank has a request register of its own, loaded from the
oldest row of that bank, so the rows of one bank leave in order and the rows of
different banks leave independently. A lone beat waits while the other beat
of its row is offered, so that a row does not leave as two partial writes. An
L1D read of a line held in the buffer, or a DMA access to it, waits until the
writes of its line have been taken by the crossbar, and with them every older
write of its bank. Writes of other banks are not waited for.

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
credit loop. Two more slots hold the requests in the T and D stages, since a
request leaves its slot only when the D stage commits it (run record rtl-01 for
the first, design review D2 for the second, which keeps one request a bank
cycle with two misses parked).

2.4 DMA and coherence
---------------------

The DMA port is an AXI4 slave on its own clock, with asynchronous FIFOs to the
core domain. It accepts up to eight read and four write bursts, each within one
line, and serves only the ways in SRAM mode. Reads and writes cross to the core
domain and issue to the banks independently, so a write burst that waits for
its beats holds back no read. The rows of several read lines are in flight at
once, and a read and a write burst take a bank in turn. Before an access to a line it looks up the snoop
history. A write burst does so only once all its beats are on the core side, so
that an L1D read that waits for it never waits on the DMA master or on dma_clk.
On a miss in the history the L1 data cache is snooped, with a write back before
a DMA read and a write back and invalidate before a DMA write. Dirty data from
the snoop is written to the bank before the DMA access. The history records
lines that L1D is known not to hold, and an accepted L1D read of a line removes
its record.

The rules that keep L1D, the history and the bank coherent are listed with the
other concurrency outcomes in the interface description, section 6. They were
checked in the protocol models of section 8.2 before the RTL was written.

2.5 Way modes and cache operations
----------------------------------

A way change acts only once the L1 accesses accepted before it, and the DMA
accesses to its window quarters that passed their history lookup before it,
have completed under the old way state (interface description, section 6). The
DMA accesses are waited for first, while L1 requests are still taken, because
a DMA access can wait for an L1D write-back. A way changing from
cache to SRAM then leaves victim choice in all four banks. The refills already
bound for it finish, and then every set of the way is written back and
invalidated. A way changing back to cache is invalidated before it is offered
for allocation. Accesses to the affected quarter of the SRAM window wait until
the change ends. The configuration port also runs clean, flush and invalidate
over a mask of ways.

2.6 Units and storage
---------------------

The cells, flip-flops and area of every unit of the top, and of the partition,
are listed below. They come from a synthesis of the RTL with the flow's
settings and the kit's typical Liberty that keeps each unit's hierarchy, so no
optimization crosses a unit's boundary and the totals are somewhat larger than
those of the flow's flat netlists, which the last two rows count the same way.
A unit's row includes the rows of its parts that follow it. Buffers and tie
cells are left out, because the floorplan stage removes the synthesis buffers,
and the SRAM macros are not counted. The table is generated by
``make unit-table``.

.. include:: unit_table.rst

Most of the top's flip-flops hold data in the storage structures below, and
the depth of each follows from the function it serves.

* Crossbar response buffers, five rows of 139 bits for each bank
  (``ROW_SLOTS``, 2,780 flip-flops in all). A bank spends one of its four
  response credits on each row, and a credit returned only when its row is
  forwarded reaches the bank five bank cycles after it was spent, so with
  four rows the bank would wait one cycle in five. With a fifth row the
  crossbar returns a credit as soon as the credits out and the rows it holds
  fit in the buffer, and a bank streams one row every bank cycle.
* L1 line buffers, four of eight 128-bit rows in each L1 port (8,192
  flip-flops in all). A port sends a line read only with a buffer left for
  it, so no bank holds rows for a port. A line takes 16 core cycles to leave
  a port, so a port that streams back to back needs a buffer for the line it
  streams, one for its next line while that waits in its bank behind a line
  of another source, and one for the line that fills meanwhile. The fourth
  buffer covers the deeper bank queues of the sustained workload, where it
  raises the bank rate by about 4%.
* DMA write-beat FIFO, 32 entries of 72 bits (beats with their strobes). A
  write burst enters the snoop stage only once all its beats are on the core
  side, so that no L1D read waits on dma_clk (design review D3). A burst of 16
  beats must therefore fit whole, and a second one fills in behind it while
  the first waits for its snoop.
* DMA command FIFOs, one for reads and one for writes, four entries of 34
  bits each. Each carries one command a burst, so a write that waits for its
  beats holds back no read.
* DMA read-beat FIFO, 32 entries of 65 bits. Each read row reserves slots for
  its beats in burst order when it is issued, so the rows of several lines may
  be in flight and return in any order while the beats leave in burst order.
  A line's 16 beats take 16 dma_clk cycles to leave, and 32 slots keep the
  rows of two more lines on their way meanwhile (commit e6ef4a3). With 16
  slots and the reads of one line at a time, reads reached 0.492 rows a bank
  cycle against the AXI read channel's 0.57, and with 32 they reach 0.571
  (section 3.3).
* Write-merge buffer, four entries of 64 bits with byte strobes, and a request
  register of one row for each bank. L1D writes arrive at one beat a core
  cycle, and a row of two beats leaves for its bank's request register once
  its second beat is in, at most one a bank cycle for each bank. Two entries
  hold the row that fills and two the row before it while it waits for its
  register, so a dirty line streams at one beat a core cycle (1.000 rows a
  bank cycle, section 3.3). A row that waits for its bank waits in that bank's
  register, so it holds back no row of another bank.
* Memory-side port, two notices and a victim buffer of four beats. A dirty miss
  takes 17 request beats, its 16 victim beats and its read. The next miss's
  notice is taken while the last one's write and read leave, so two notices
  are in hand. The victim buffer takes a row whenever two of its beats are
  free, and a bank sends at most one row a bank cycle, so a notice and its 8
  victim rows reach the port in 17 core cycles when the next notice comes from
  another bank, which matches the miss's 17 request beats, 0.94 rows a bank
  cycle (commit ae26483).
* Partition request slots, ``BANK_QUEUE_DEPTH`` + 3 + 2, so 7 at the depth of
  2. Three landing slots cover the three-cycle request credit loop, and two
  lookup slots hold the requests in the T and D stages, since a request leaves
  its slot only when the D stage commits it. With one lookup slot a bank with
  two misses parked took four requests in five bank cycles (commit 6f0665b).
  The queue of ``BANK_QUEUE_DEPTH`` holds the parked misses (section 2.3).
* DMA write-response FIFO, four 1-bit entries, one for each write burst that
  the slave may hold open, so it is never full.
* DMA burst records in the AXI4 slave, eight for reads and four for writes,
  which are the limits of bursts not yet completed in the interface
  description. Each keeps the identifier, the length and the error flag
  until the burst is answered.
* DMA burst tracker, four entries. An entry holds a burst from its history
  lookup until its rows are complete in the bank, and the L1 data port holds
  back a read of any line held there. Four entries cover a burst in its
  lookup and snoop, one sending its rows and earlier ones whose rows are
  still in their banks.

3 Performance
=============

3.1 Bank and port widths
------------------------

The main rates follow from the bank and port widths, as listed below.

========================  ========================================  ==========
Figure                    Derivation                                Value
========================  ========================================  ==========
bank rate                 16 bytes x 87.5 MHz                       1.4 GB/s
four banks                4 x 1.4 GB/s                              5.6 GB/s
one L1 port               8 bytes x 175 MHz                         1.4 GB/s
one line to an L1 port    128 bytes / 8 bytes a cycle               16 cycles
========================  ========================================  ==========

3.2 Full port rates
-------------------

Every port must be able to run at its full rate while every other port does,
as long as their lines lie in different banks. The full rate of each port is
listed below in rows of 128 bits a bank cycle (87.5 MHz), so that a 64-bit beat
in every core cycle is one row. Where two streams share one channel, the
channel is split between them.

========================  ======================================================  ==========
Port                      Channel and derivation                                  Rows
========================  ======================================================  ==========
L1P line reads            L1P response, 64 bits x 175 MHz                         1
L1D line reads            L1D response, 64 bits x 175 MHz                         1
L1D writes                L1D request, 64 bits x 175 MHz, less one cycle in 16    0.94
                          for the request of a line read
DMA reads                 AXI4 R, 64 bits x 100 MHz                               0.57
DMA writes                AXI4 W, 64 bits x 100 MHz                               0.57
refills                   memory-side response, 64 bits x 175 MHz                 1
victims                   memory-side request, 64 bits x 175 MHz, less one read   0.94
                          request for every 16 victim beats
all ports                 sum                                                     6.02
each bank                 sum over four banks, lines spread evenly                1.51
========================  ======================================================  ==========

The ports together offer 6.02 rows a bank cycle, or 1.51 for each bank when
their lines are spread evenly over the banks, against the one row that a bank
takes. L1 and DMA traffic alone offer 4.08, which leaves no margin for a source
that pauses, so the sustained workload of the testbench also drives refills and
dirty victims on the memory-side port.

3.3 Rates of the units on each path
-----------------------------------

A bank idles whenever its next work waits anywhere on its path. Each unit must
therefore pass the full rate of every port whose path it lies on while the
other ports run, and no unit may hold work for one bank behind work for
another. The rate that each unit must pass and the rate that it passes as built
are listed below, in rows a bank cycle unless a row states otherwise, for the
RTL of commit 3e50d65, which holds every change of the bank-rate redesign. The
basis column gives the commits that made the unit as it is, or 1.0 for a unit
unchanged since release 1.0. D1 to D6 are the cases of the design review,
section 6. The measured figures are those of the directed cases of the
testbench (section 8.1) as ``make streams`` prints them on that RTL, where 6 of
its 61 checks miss, and of ``make bubbles``. A figure given for release 1.0 or
without a change was measured on that RTL with the bank access counters.

======================  ====================  ==============================================  ==============================  =======
Unit                    Must pass             Passes as built                                 Verdict                         Basis
======================  ====================  ==============================================  ==============================  =======
L1 request registers    L1P and L1D reads,    a miss entry every two core cycles, the ports   met                             f7ffcb9
                        one line in 16 core   in turn, eight entries shared, and a port that                                  34115ae
                        cycles each           holds four takes no more while the other waits
                                              with fewer. A read whose bank has no request
                                              credit at two bank edges is withdrawn and sent
                                              again as a returned read, so the port's reads
                                              to other banks pass it
L1 lines in flight      L1P and L1D reads, 1  four lines a port, each with its own line       met, 0.984 to 0.986 for the     f7ffcb9
                        each, behind one      buffer, sent while a buffer is left             port whose next line waits
                        line of another                                                       (run hit_latency, the six
                        source in the bank                                                    l1_follow cases). The other
                                                                                              port's rate is printed and not
                                                                                              judged
L1 line buffers         L1P and L1D reads, 1  one buffer of eight rows for every line in      met, 0.986 (run hit_latency,    dac8253
                        each                  flight, so every row that reaches the port has  cases l1p_alone and l1d_alone)
                                              a place
L1D request queue       L1D reads 1 and       two registers, one request a core cycle. A      met, 0.972 for the reads and    1.0
                        writes 0.94, one      read that waits for a write of its line or for  0.939 for the writes (run
                        request a core cycle  a DMA access holds the requests behind it       write_merge, case l1d_mixed)
                                                                                              with the write-merge drain
                                                                                              below, where release 1.0
                                                                                              reached 0.872 and 0.841
write merging           L1D writes, 0.94      one beat a core cycle, merged or allocated in   met, 1.000 (run write_merge,    1.0
                                              the cycle it arrives, so 1                      case wmb_dirty_lines)
write-merge drain       L1D writes, 0.94, in  a request register for each bank, loaded from   met, 1.000 on dirty and on      ec3bfba
                        order for each bank   the oldest row of that bank, so up to 1 for     clean lines, 0.997 past a       de23072
                        and independent       each bank. A lone entry also waits while the    store held behind a dirty       39f33fa
                        across banks          other beat of its row is offered, so that a     snoop answer and 0.975 beside
                                              full buffer does not send the row as two        L1P line hits (run
                                              partial writes                                  write_merge, cases
                                                                                              wmb_dirty_lines,
                                                                                              wmb_clean_lines,
                                                                                              wmb_independent and
                                                                                              wmb_beside_l1p), where release
                                                                                              1.0 reached 0.735 on clean
                                                                                              lines and 0.007 past the held
                                                                                              store
crossbar requests       each bank 1, each     each bank one request a bank cycle with three   met (make bubbles, case         f7ffcb9
                        requester its own     request credits, set operations first and       request_credit, no bank cycle   ec3bfba
                        rate                  round robin over the other four requesters.     without a row while L1D and     64cf7de
                                              Each requester one request a bank cycle, the    DMA both offer writes to bank
                                              write-merge buffer one for each bank and the    0), and the rows below
                                              DMA port one each for reads and writes
L1 row paths            each L1 port 1, from  two row paths into each port, one row a core    met (make bubbles, case         db12529
                        any bank              cycle each, every L1 row forwarded as it        two_ports, no bank cycle        31781ed
                                              arrives and the streamed line's rows first      without a row)
crossbar responses      each bank 1 to any    five rows and four credits a bank, one row a    not met for victims, D1: a      db12529
                        destination that has  bank cycle. The L1 ports take every row as it   bank starts a victim read with  e6ef4a3
                        room                  arrives, and so does the DMA port, since each   a credit and not with room at
                                              read row reserves its R FIFO slots before it    the memory-side port, so its
                                              is sent. The memory-side port takes every row   notice and victim rows wait in
                                              of one response before another bank's           its response buffer while the
                                                                                              port takes another bank's rows
                                                                                              (memory request side below)
bank queue              each bank 1 request   three landing slots, two lookup slots and a     met, 3,982 row accesses in      6f0665b
                        a bank cycle          queue of two. A line read that misses while     4,096 bank cycles with 38       057e5f0
                                              both parking slots are taken is returned to     misses (run miss_storm, case
                                              its L1 port, which sends it again once the      parked_misses), and 4,022 with
                                              bank reports room. A write that misses then     L1D hits behind the misses
                                              still waits in its slot                         (case parked_misses_l1d_hits),
                                                                                              which read 1,584 on release
                                                                                              1.0
bank data macros        each bank 1           one row access a bank cycle, refills first. A   met for full rows. Partial      1.0
                                              partial write takes two accesses for one row,   writes into one bank reach
                                              and a refill's tag write takes one T-stage      0.25, not 0.5: 1,024 row
                                              cycle                                           accesses in 4,096 bank cycles
                                                                                              against 2,048 (run
                                                                                              write_merge, case
                                                                                              partial_writes, D6)
bank miss engine        victims, 0.24 a bank  one miss at a time. A dirty victim is read      met while the memory-side port  1.0
                                              into the line buffer, announced and drained in  takes the rows
                                              about 17 bank cycles, so about 0.47
DMA slave               DMA reads and         eight read and four write bursts open, one R    met                             1.0
                        writes, 0.57 each     and one W beat a dma_clk cycle
DMA command FIFOs       one burst in 16       four read and four write commands, each kind    met                             5eb1246
                        beats each way        in its own FIFO
DMA write-beat FIFO     DMA writes, 0.57      32 beats, so two bursts of 16 fit whole on the  met, 0.571 (run dma, case       5eb1246
                                              core side                                       dma_writes_alone)
DMA read-beat FIFO      DMA reads, 0.57       32 beats, each slot reserved in burst order by  met, 0.571 alone and beside     e6ef4a3
                                              the row that fills it when the row is issued,   writes, 0.563 beside L1P line
                                              so the rows of two lines are on their way       hits (run dma, cases
                                              while a third line's beats leave                dma_reads_alone, dma_both and
                                                                                              dma_reads_beside_l1p)
DMA snoop stage         one burst in 16       one burst at a time, passed in the cycle after  met, D3 (run dma, case          5eb1246
                        beats each way, and   a history hit. A write enters only once all     dma_write_held: an L1D read of
                        no L1D read waits on  its beats are on the core side                  a held write's line completes
                        dma_clk                                                               in each bank, also with
                                                                                              dma_clk stopped)
DMA issue stages        DMA reads and         a read stage and a write stage with request     met, 0.571 for reads and 0.563  5eb1246
                        writes, 0.57 each,    registers of their own, read rows of several    for writes together (run dma,   e6ef4a3
                        issued independently  lines in flight. A burst does not start in a    case dma_both), 0.571 for       fd1c69a
                                              bank while the other stage sends a burst        writes and 0.563 for reads
                                              there, and of two that would start in one bank  beside L1P line hits (cases
                                              the stage that did not start last goes first    dma_writes_beside_l1p and
                                                                                              dma_reads_beside_l1p)
DMA tracker             DMA reads and writes  four bursts, one in its lookup, one sending     met                             1.0
                                              and two completing in their banks
memory request side     victims, 0.94, and    two notices in hand and a victim buffer of      not met on the path: 0.768      ae26483
                        one read a miss       four beats, so the next miss's notice and rows  (run miss_storm, case victims)
                                              are taken while the last one's write and read   and 0.451 beside L1P line hits
                                              leave, 16 victim beats and one read in 17       (case victims_beside_l1p),
                                              cycles, so 0.94                                 held at the crossbar responses
                                                                                              above (D1). The path read
                                                                                              0.700 without this change and
                                                                                              0.486 on release 1.0
memory response side    refills, 1            one beat a core cycle into refill rows, eight   met alone, 0.990 (run           1.0
                                              reads outstanding, one refill row a bank cycle  miss_storm, case refills). Not
                                              into the crossbar and the bank                  met beside L1P line hits,
                                                                                              0.653 (case
                                                                                              refills_beside_l1p), with its
                                                                                              cause not yet traced
configuration port      no rows, and its      cache operations at one set operation a bank    met, one count for each         cc916be
                        counters 1 a bank     cycle. The bank access counters take            partial write, 1,024 for 1,024
                        cycle                 ctl_row_toggle of every partition in every      (run write_merge, case
                                              bank cycle                                      partial_writes)
======================  ====================  ==============================================  ==============================  =======

With these limits the sustained workload of release 1.0 reached 2,700 of the
5,600 MB/s (run record rtl-01). The workload of the present testbench, counted
by the bank access counters, read 2,432 MB/s on the RTL of release 1.0 with
the counters. On the RTL of commit 3e50d65, ``make throughput`` reads 3,392,
3,384, 3,295 and 3,415 MB/s at seeds 1 to 4. At seed 1 each bank moves a row
in 2,461 to 2,494 of the window's 4,096 bank cycles. The largest causes of the
other cycles are a line buffer (358 to 387 bank cycles a bank), no work (160
to 218), refill or victim order (149 to 227), crossbar arbitration (159 to 172)
and lookups that moved no row (126 to 150), and request credit costs none.

3.4 Hit latency
---------------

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

3.5 Restart latency
-------------------

A stopped bank must start its first tag read within 3 bank cycles of a
request. The gate enable is timed from core_clk to bank_clk_div in one core
cycle, the first gated edge captures the request and the tag read follows one
bank cycle later. As built, the crossbar raises the wake as soon as a
requester offers a request for the bank, up to three core cycles before its
request register loads (design review I1). The tag read therefore starts
less than two bank cycles after the request register loads, and counted from
the earlier wake it meets the limit with no margin. The measured latency is
given in the integration notes, section 8. A bank clock stops after 16 bank
cycles in which the bank reports idle and nothing is pending for it.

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

Every reset input is asserted asynchronously. Each domain clears its own
logic at once and releases it through its own two-stage synchronizer. Where
a reset clears flops that logic on a clock it leaves running reads, its copy
for those flops samples the input on the reader's clock, so the flops clear
just after an edge of that clock, two edges after the input falls (three when
the first stage resolves late). These copies reset the configuration slave
(``cfg_rst_n`` and ``core_rst_n`` on cfg_clk), the core flops that answer it
(``core_rst_n`` on core_clk), the DMA slave's core-reset logic (``core_rst_n``
on dma_clk) and the core side of the DMA link (``dma_rst_n`` on core_clk).
The dma_clk copy of ``core_rst_n`` starts from a flop that the input clears
at once, so a pulse that comes and goes while dma_clk is stopped reaches the
DMA slave on the first edges once dma_clk runs again. That copy is released
only after the core domain has seen it low, and the core side of the DMA
link does not link again before. Both halves of the DMA FIFOs and the link
flag reset together once either copy has asserted, and each half releases on
its own clock. ``dma_rst_n`` clears the DMA slave and its link flag at once,
because dma_clk may be stopped, and ``cfg_rst_n`` drops the configuration
slave's ready and valid outputs at once. A reset input must stay low for at
least two periods of every clock on which one of these copies samples it. A bank's reset input is the raw ``core_rst_n``, synchronized inside
the partition on its own clock, and every reader of a bank output is in the
same reset. The clock and reset unit
keeps every bank clock running until 16 bank cycles after the bank's
synchronizer has released, so a stopped clock never holds a bank in reset. The
effect of each reset input asserted alone is given below.

===========  =====================================================================
Reset        Effect
===========  =====================================================================
core_rst_n   Every domain but the burst records of the AXI4 and AXI4-Lite slaves
             is reset. The bank clock divider restarts at a fixed
             phase. Each bank writes all 64 sets of both tag macros invalid with
             good parity, and only then returns its request credits, so a
             request accepted in the first cycle after reset waits for its bank.
             The cache is empty afterwards, dirty data is lost and every way is
             in cache mode. The DMA and configuration ports stop accepting and
             reset both halves of their asynchronous FIFOs. Read beats and write
             responses raised on the first two dma_clk edges after the fall
             (three when the first stage resolves late), and a configuration
             answer raised on the first cfg_clk edge (the second when it resolves
             late), carry the bank's or the core's own answer. After these
             edges, and before the ports accept again, they answer every beat
             of an accepted read burst with SLVERR and data zero, and every
             accepted write with SLVERR once its W beats are taken.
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
registers at the macro pins. A column about 240 um wide along the east edge holds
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

The outlines were derived at RTL freeze from the routed design, and replace
the first estimates (1,810 x 980 um and 4,050 x 2,050 um), which were set
before synthesis. The partition's width is set by its macro row and its pin
column, and its height by the room that its placed cells need at 56%. The
top's height is set by two partitions and the channel between them. Its
column is held at the density at which it was routed and signed off, over
partitions of the new height. Rows are 3.78 um high and sites 0.48 um wide,
and the die adds a margin of 7.68 um and 7.56 um to each side of the
partition's core and 10.08 um and 11.34 um to the top's. The partition's
outline is derived below.

=====================================  ==========================================  ==============
Item                                   Derivation                                  Value
=====================================  ==========================================  ==============
core width                             two macros, 20 um gap, 10 um ring, pin      1,838.88 um
                                       column, in whole sites
macros and their rings in the core     route-07d floorplan, rings cut at the core  1,136,305 um2
                                       edge
placed cells after routing             route-07d                                   427,514 um2
room for the cells                     427,514 / 0.56                              763,418 um2
core height                            (1,136,305 + 763,418) / 1,838.88, whole     273 rows,
                                       rows rounded down                           1,031.94 um
utilization                            427,514 / (1,838.88 x 1,031.94 -            56.2%
                                       1,136,305)
die                                    1,854.24 x 1,047.06 um                      1,941,500 um2
=====================================  ==========================================  ==============

A die of 1,854.72 um width, one site wider, would be 1,942,003 um2, which
exceeds the goal of 1,942,000 um2. The top's outline is derived below.

=====================================  ==========================================  ==============
Item                                   Derivation                                  Value
=====================================  ==========================================  ==============
core height                            2 x 1,047.06 + 20.16 um channel, rounded    560 rows,
                                       up to whole rows                            2,116.80 um
placed cells of the top                top-19                                      1,712,244 um2
column density as routed               1,712,244 / (1,229.28 x 2,177.28), top-19   64%
column width                           1,712,244 / (0.64 x 2,116.80), in whole     1,264.32 um
                                       sites
die                                    4,992.96 x 2,139.48 um                      10,682,338 um2
=====================================  ==========================================  ==============

The sign-off goals hold the die areas to at most 1,942,000 um2 and
10,690,000 um2, which both outlines meet. A later RTL change that moves the partition's placed cell area moves
its outline with it at 56%, and the top's with its column at the same
density.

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

As built, the partition's tree places its port registers at its leaves and
core_clk's insertion limit caps how late the crossbar's registers can be
clocked, so the two sides lie much further apart than 0.3 ns. Hold on the
crossings is repaired at the top against a larger uncertainty instead, and
setup and hold are met in flat timing of top-19 over route-07d. The measured insertion delays and the
spread of the crossing registers are given in the integration notes,
sections 2.3 and 10.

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
bank to top (``rsp_``, ``ctl_`` outputs)         143
per bank                                         465
four banks                                       1,860
===============================================  ==========

One ``sg13g2_dlygate4sd3_1`` on every crossing bit would take 1,860 x 16.33 um2,
about 30,400 um2. The plan limits crossing padding to 5% of the top's cell
area. The top's placed cell area is 1,712,244 um2 (top-19 sign-off), so its
5% would pad 0.05 x 1,712,244 / 16.33 = 5,242 bits, and one delay cell on
every crossing bit is 1.77% of the top. The limit therefore no longer bounds
the crossings. Hold buffers on any level must also stay under the
specification's 10% of that level's cell area. In top-19, with the larger
offset of section 7.2, every hold buffer of the top together takes 1.55% of
its cell area (1,624 buffers, ``make hold-buffer-share``).

7.4 Repair margins
------------------

Two builds of one level from the same inputs do not give the same layout, so
the repairs on routed wires keep margins that cover the spread seen between
builds as well as the difference between the flow's extraction and sign-off's.
Each level has been built twice by one flow: the partition as the working run
route-07d and as clean-b on a clean clone, and the top as top-18 and as
clean-t over those partitions, both without the routed setup ECO stage. Their
sign-off figures are given below, at the slow corner for slew, capacitance and
setup and at the fast corner for hold.

===================================  ===========  ==============  ==============  ==========
Figure                               Limit        First build     Clean rebuild   Spread
===================================  ===========  ==============  ==============  ==========
partition capacitance, worst pin     300 fF       287.8 fF        318.9 fF        31.1 fF
partition slew, worst pin            2.507 ns     2.240 ns        2.213 ns        0.027 ns
partition setup                      0            +0.023 ns       +0.030 ns       0.007 ns
partition hold                       0            +0.043 ns       +0.054 ns       0.011 ns
top setup                            0            -0.130 ns       -0.090 ns       0.040 ns
top hold, functional mode            0            +0.034 ns       +0.033 ns       0.001 ns
top hold, shift mode                 0            +0.019 ns       +0.010 ns       0.009 ns
===================================  ===========  ==============  ==============  ==========

The partition's last repairs run in its routed ECO stages, on the flow's own
extraction, which read route-07d's worst pin within 0.2 fF of sign-off. They
repair capacitance to 270 fF (a margin of 10%), and the rebuild read 318.9 fF
at sign-off, 1.181 times that. A margin of at least 1 - 1/1.181, or 15.3%,
would hold that pin under 300 fF if the repair reached it. It does not: both
worst pins (``wire6170/X`` and ``wire6177/X``) are ``sg13g2_buf_1`` cells that
the repair itself puts on about 700 um of wire, sized on estimated wires, and
the routes that follow passed the 10% target on both builds. A trial of 20%
on route-07d's detailed route made the worst pin worse (327 fF against 288 fF
after the first ECO stage, by the stage's own extraction). The margin
therefore stays at 10%, and the repair uses ``sg13g2_buf_2`` (600 fF) and up
for the buffers it inserts. On route-07d's detailed route that left every
pin with the 300 fF limit at 281 fF or less after the first ECO stage.
Slew was repaired to 2.256 ns with the same 10%, and the worst build
read 2.240 ns, so even with the spread added (2.267 ns, 90.4% of the limit) the
slew margin can stay at 10%. Setup at sign-off fell up to 0.027 ns short of
the stages' 0.05 ns target. With the spread of 0.007 ns the shortfall is
0.034 ns, which leaves 0.016 ns of the 0.05 ns margin. Hold at sign-off stayed
above the stages' 0.03 ns target on both builds, and the worse build less the
spread is still +0.032 ns.

The top's worst slew and capacitance at sign-off are below half their limits
on both builds (top-19 and clean-t: 0.941 ns and 149.8 fF at most), so its
repairs keep their settings for both. The hold stage repairs both modes on
the placement's wires, and routing took up to 0.090 ns of its 0.10 ns margin
in shift mode (+0.010 ns at sign-off of clean-t). With the spread of 0.009 ns
that margin has 0.001 ns to spare. It is raised to 0.12 ns, which leaves the
0.02 ns that the routed trim stage keeps in functional mode. The routed setup ECO
stage reached +0.065 ns at sign-off on its 0.05 ns target (top-19), and its
margin covers the 0.040 ns spread that the builds showed before it.

The 10% margins of the routed ECO stages did not hold route-09f: its
sign-off read a slew of 2.847 ns (1.136 times the limit) and 357.6 fF (1.192
times) on pins that the stages' own extraction had read inside them, behind
a ``sg13g2_nand2_1`` on 355 um of wire and an ``sg13g2_buf_1`` that an earlier
repair had put on a long net. A stage of its own after the ECO stages
(``5_5_electrical``) therefore judges every pin on the extracted wires against
limits tightened by 1 - 1/1.136 and 1 - 1/1.192, rounded up to 25% for slew
(1.881 ns) and 20% for capacitance (240 fF), and puts repeaters every 450 um
on the nets that reach further. On route-10 it left no pin over the limits by
its own extraction, and sign-off's electrical check passed.

The margins and the settings that hold them are given below.

==========================================  =========================  =========  =====================
Repair                                      Setting                    Before     Now
==========================================  =========================  =========  =====================
partition routed ECO stages, capacitance    ``eco_cap_margin``         10%        10%
partition routed ECO stages, new buffers    ``eco_repair_dont_use``    any        no ``sg13g2_buf_1``
partition routed ECO stages, slew           ``eco_slew_margin``        10%        10%
partition routed ECO stages, setup          ``eco_setup_margin``       0.05 ns    0.05 ns
partition routed ECO stages, hold           ``eco_hold_margin``        0.03 ns    0.03 ns
top hold stage, both modes                  ``hold_margin``            0.10 ns    0.12 ns
top routed trim stage, hold                 ``eco_hold_margin``        0.02 ns    0.02 ns
top routed setup ECO stage, setup           ``eco_setup_margin``       0.05 ns    0.05 ns
partition electrical stage, slew            electrical_slew_margin     none       25%
partition electrical stage, capacitance     electrical_cap_margin      none       20%
==========================================  =========================  =========  =====================

No full build has yet been made with these margins, so the figures above are
the grounds for them and not a result.

8 Verification
==============

8.1 Testbench
-------------

The self-checking testbench ``issoire_l2c_tb`` was written from this
specification and the interface description, without reference to the RTL.
Its hit run prints ``FIGURE hit_latency_cycles`` at the worse bank
phase. The restart latency is measured at the tag macros' enable and clock pins
by the project's own script. The runs that cover each review case are named in
the design review.

The sustained workload offers every port at once (L1P and L1D line reads, L1D
line writes and read misses with dirty victims and their refills, DMA reads and
writes of two SRAM ways), spread over the four banks in turn. It prints
``FIGURE bank_mbyte_per_s``, the rate of the data macros' row accesses as the
bank access counters of the interface description, section 5.1, count them.
The testbench reaches nothing inside the design, so it cannot see when every
bank queue holds work. It opens the window after a fixed time of full load,
four times the longer of the DMA port's time to reach every bank (four write
bursts of 16 beats, about 120 core cycles) and that of eight dirty misses in
flight (about 480 core cycles). The window is set as follows.

====================  =========================================================
Item                  Rule
====================  =========================================================
start                 a write of 1 to RATE_CTRL after 2,048 core cycles of full
                      load, and the window opens at the next bank_clk_div
                      rising edge
length                4,096 bank cycles (8,192 core cycles), stopped bank
                      cycles included, read back from RATE_WINDOW
load                  full load is offered until RATE_CTRL shows the window
                      closed
figure                1,400 x the sum of RATE_ROWS0 to RATE_ROWS3 /
                      RATE_WINDOW, in integer arithmetic
====================  =========================================================

One access in every bank cycle of every bank gives exactly 5,600 and a single
missing access gives 5,599. The run also prints ``FIGURE port_mbyte_per_s``,
each data byte at the block's ports that a bank read or wrote counted once,
which has no goal. After the window the traffic of each bank is held back in
turn until its clock stops and then resumed, and the DMA domain is stopped and
reset in mid-burst. A scoreboard counts every L1P and L1D line read, L1D write,
memory-side read and write and configuration access over the whole run, and
fails when one is answered twice or not at all.

The directed runs ``hit_latency``, ``write_merge``, ``dma`` and
``miss_storm`` also drive each port at its full rate, with lines rotating over
the banks, alone, beside L1P line hits and against a second source in the same
bank. Each case prints its measured rate in rows a bank cycle against the full
rate of section 3.2, less an allowance for its start, and the run fails when a
case misses. Section 3.3 gives the figures, and the design review names the
cases that cover its bank-rate cases.

The run ``bubbles`` of the testbench drives short streams that show whether a
bank idles inside them. The testbench only marks each stream, and
``make bubbles`` judges the bank cycles inside each mark with probes of the
project's own throughput script. The run is not among the sign-off runs, which
are limited to twelve and must all pass for the coverage and mutant checks. A
bank cycle without a row between the first and the last row of a stream is a
bubble. The cases and the bubbles each may have are listed below.

=================  ==========================================================  =======
Case               Stream                                                      Bubbles
=================  ==========================================================  =======
request_credit     full-row writes to bank 0 from L1D and DMA at once, more    0
                   than one request a bank cycle, judged while both run
response_credit    32 line hits of bank 0 to L1P, which is always ready        0
two_ports          L1P line hits of bank 0 and L1D line hits of bank 1 at      0
                   once
refill             a read miss to an empty set: eight refill rows, then the    0, 1, 0
                   requester's eight rows (inside the refill, between the
                   two, inside the read)
dma                16 line reads of an SRAM way at the full AXI rate           printed
=================  ==========================================================  =======

The one bank cycle allowed between a refill and its read is the refill's tag
write, since the tag macro is single-port. On the RTL of commit 3e50d65 each
of the eight refill streams has 2 bank cycles between the refill and its read,
charged to refill or victim order and to bank order, so the refill case
misses. The other cases meet their limits. The banks are faster than the DMA
port, so the DMA case only prints its bubbles and the port's idle cycles, and
fails when a row is read more than once. ``make throughput`` runs the workload
on the RTL with probes of the bank's queue, miss engine and credits and of the
crossbar, and prints the window's bank cycles of each bank by cause: a row,
response credit, line buffer, refill or victim order, other order inside the
bank (set order, tag and partial writes), request credit, crossbar (a request
for the bank offered to it or held in the write-merge buffer, or on its way to
the bank), a request held at an L1 port, no work, and stopped. A bank that is empty is charged to
the crossbar's state three bank cycles before, when a request would have had
to leave it.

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
follows one line of the SRAM window and holds the DMA port's command queues
for reads and writes, its snoop stage with its check, request, response and
hand-over steps, one issue register for reads and one for writes, its tracker,
the history table, the L1 miss entries, the write register and buffer of the
write-merge buffer, and the bank queue. It has only the stalls and bypasses of
the interface description, section 6, and the microarchitecture description,
section 5. The DMA port registers its query answers, its history lookup and
the L1D accepts as the RTL does. A burst therefore passes in the cycle after
its lookup, an accepted L1D read removes its record one cycle after the
accept, and a record is written one cycle after the snoop response ends. The
snoop stage takes a write only once its beat is on the core side, each issue
register sends its first row only after one clear registered answer of the
write-merge buffer, the buffer answers one query a cycle with the write
register first, and a DMA reset unlinks the port until the accesses already
issued and their snoops are done. L1D keeps up to ``L1D_LINES`` line reads in
flight, and a history lookup waits until a read of its line has delivered its
last beat. The model checks the properties of the message model with this
timing, and that no L1D read waits for a DMA write beat.

The buffer model (``model/l2c_wmb_snoop.m``) is cycle by cycle in the same way
and holds the snoop hold rule and the per-bank drain as the RTL has them. It
follows two lines in two banks. The SRAM line in bank 0 is written by L1D and
reached by DMA, and the second line in bank 1 is written and read by L1D
alone, so the buffer holds rows of both banks at once. It contains the L1
data port's two request registers, the write-merge buffer with a request
register for each bank, rows of each bank leaving in order, the DMA port's
snoop stage with its two answer beat registers, its hand-over register, its
issue stage with the registered write checks and its request register, the
L1D line reads of the second line with their ordering query, and the banks. A
buffer entry waits while ``snoop_active`` is 1, which is from the cycle after
the first dirty answer beat is taken until the crossbar has taken the last
dirty row, and a row in a request register waits on a registered copy of that
check. L1D writes a dirty line back in four beats, so the write-back is longer
than the port registers and a single buffer entry together. It checks that
L1D holds only the latest data, that the bank holds it once nothing is in
flight, that a DMA read returns a value no older than that of every store
miss accepted before it, that no row leaves the buffer ahead of an older row
of its bank, and, in the runs that include it, that from every state all
requests can complete.

The runs with every rule in force are given below. Each finished with no
error, on two threads, in a ``make model`` run of the models of commit
3e50d65 that passed 38 of 38 runs.

=====================  ================================================  ===========  ==========
Run                    Size                                              States       Time
=====================  ================================================  ===========  ==========
message_sram           SRAM line, one DMA access, queue of 2, buffer 1   1,844,376    27 s
message_cache          cacheable line, queue of 2, memory queue of 2     1,464        1 s
pipeline_lines3        history 1, tracker 2, buffer 1, bank queue 2,     71,544       15 s
                       three L1D lines in flight with reads of other
                       lines, write beats with their command, no
                       stores, no DMA reset
pipeline_lines4        as pipeline_lines3, four L1D lines in flight      89,430       19 s
pipeline_beats         as pipeline_lines3, write beats that cross late   105,536      32 s
pipeline_stores        one L1D line in flight, stores, write beats with  678,524      124 s
                       their command, snoop requests taken at once,
                       DMA reset
pipeline_reset         as pipeline_stores, write beats that cross late,  156,464      35 s
                       tracker 1
wmb_snoop              SRAM line alone, 4 beats in 2 rows, buffer 1, no  352,018      45 s
                       completion check
wmb_snoop_completion   as wmb_snoop, one value for stores and DMA        48,675       33 s
                       writes, with the completion check
wmb_banks_read         two lines in two banks, buffer 2, L1D reads of    173,478      69 s
                       the second line, no DMA, no completion check
wmb_banks_snoop        two lines in two banks, 2 beats in 1 row,         403,560      106 s
                       buffer 2, no L1D and no DMA reads, no
                       completion check
=====================  ================================================  ===========  ==========

The message model also returns an L1D line read that misses at the head of its
line's queue to its source, which sends it again without the ordering checks
of its first send (design review D2). Both message runs above include that
rule.

The other 27 runs of ``make model`` each change one rule and must stop on the
error named in the run script: 11 of the message model, 8 of the pipeline
model and 8 of the buffer model. Every rule of the message model fails when
cleared. In the pipeline model a snoop response has a fixed length, and its
dirty row enters the ordered bank queue in the cycle the response ends. The
pipeline model therefore cannot fail on the two rules that order that dirty
data (the line stays busy until it is written, and the buffer holds a write to
a line being snooped), and the message model and the buffer model check them.
The pipeline model also covers the buffer check at the history lookup with the
check before sending, which fails when cleared. The rule that a write accepted
but not yet in the buffer counts has no run in ``make model``. The pipeline
model follows one line, so a write waits in the L1 port for at most one cycle
before the buffer takes it, and on that model before the DMA port's
independent issue a run without the rule reached 1,069,248 states with no
error (268 s). The rule is needed when the buffer is full with
writes of other lines, as in M4 of the design review, and the testbench must
cover that case. Runs that cannot fail are not part of ``make model``.

Each run stays within five minutes, so each takes only the inputs its rules
need, and the cases that the split leaves out are not checked together: lines
in flight with stores and with the DMA reset, write beats that cross late with
two tracker entries and the DMA reset, and in the buffer model DMA reads with
two lines, L1D reads of the second line together with a snoop, and the
completion check with two lines.

The models leave out the L1 program port, whose reads meet no write, way mode
changes and cache operations, tag parity errors, the clock stop, the credits
at the partition boundary, and the core and configuration resets. The DMA
reset is in the message and pipeline models. The message model's bank is one
queue of requests per line in the order the crossbar took them. The pipeline
model follows a single line, with a two-cycle dirty snoop response instead of
16 beats and a one-cycle line return. L1D reads of lines that no DMA access
touches are only counted there, since they act on the followed line only
through the line buffers they hold, and its one issue register of each kind
stands for the RTL's hand-over register and issue stage together. Its snoop
stage takes a write first where the RTL alternates. The buffer model has no
snoop history, so every DMA access snoops, and L1D holds the SRAM line only in
the state it starts in and writes the second line only while it does not hold
it. It takes one DMA access at a time and no DMA reset. Its data is followed
in the first and the last beat of the SRAM line, one in each dirty row, and in
the first beat of the second line.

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
  decides. On the buffer model of one request register, a run without it,
  outside ``make model``, reached the same 371,754 states as the run with it,
  with no error (233 s). A burst passes its lookup only when the buffer
  holds no write of its line, and a store newer than the answer reaches the
  buffer at least one cycle after the hold has started. The re-check stays in
  the RTL, and no run counts on it.

The pipeline model with the registered lookup found no new fault. Each of the
rules of the lookup (an accept in the lookup cycle holds the burst back, an
accept from the lookup cycle on or in the cycle the response ends cancels the
record, an access is busy for L1D reads from its lookup, and L1D reads wait
for DMA accesses) fails when cleared, and so does the registered check of the
buffer before a DMA access is sent.

The pipeline model with the DMA port's independent read and write issue and
up to four L1D lines in flight, and the buffer model with a request register
for each of two banks, found no new fault. In the pipeline model a DMA write
taken into the snoop stage before its beat is on the core side fails the check
that no L1D read waits for a DMA write beat, and a lookup that does not wait
for the last beat of an L1D read of its line lets a record be written for a
line that L1D holds. In the buffer model a row that leaves ahead of an older
row of its bank fails, and so do an L1D read and a DMA read that do not wait
for the buffer.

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
