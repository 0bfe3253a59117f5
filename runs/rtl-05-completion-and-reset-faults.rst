.. ============================================================================
.. rtl-05-completion-and-reset-faults.rst : write completion and reset faults
.. ============================================================================

==============================================================
Run rtl-05: write completion, way change and reset assertion
==============================================================

1 Faults
========

Three faults of the RTL of commit 9520c55 were mended together. Each has a
run of the project's own testbench that fails on the old RTL and passes on the
new one.

1. A DMA write got its response when its last row was loaded into the write
   stage's own request register. The crossbar grants the write stage, the
   read stage and the L1 ports as separate requesters, so a DMA or L1P read
   sent on the response could reach the bank ahead of that row and return old
   bytes.
2. A WAY_MODE write took the leaving ways out of allocation on the edge that
   started the change, while L1D writes and L1 reads accepted before it were
   still in the L1 port, the write-merge buffer, the crossbar or a bank queue.
   With no way left, the bank answered such a write with the no-way error row
   and the write was lost. A DMA burst admitted before a change of its quarter
   back to cache could likewise write into a way that a refill had since
   taken.
3. Flops cleared by one reset input were read, with no synchronization, by
   logic on a clock that this reset leaves running: the configuration slave's
   request flops (read on core_clk), the DMA and configuration readies (gated
   by flops of the other reset) and the core halves of the DMA FIFOs (read by
   the write issue stage). Their clears spread over the reader's edge.

2 Mends
=======

The mends are listed below with their commits.

======  ===========================  =================================================
Fault   Commits                      Mend
======  ===========================  =================================================
1       e0a36b2                      the write response waits until the write's
                                     tracker entry is complete, every row and the
                                     snoop's dirty rows answered by the bank; a
                                     queue of write entries keeps B in burst order
2       57b2ab2, f84f4b1, ba13fe9    a way change first holds both L1 request
                                     channels and waits until the L1 port is idle,
                                     the write-merge buffer empty with every taken
                                     row answered, and every earlier DMA access to
                                     a changing quarter answered; only then do the
                                     ways leave allocation and the sweep starts
3       ead25ca, 72ae747, d36f0ca    reset copies read by another running clock
                                     assert on the reader's clock (a synchronizer
                                     that samples the reset input as data); the
                                     DMA FIFOs take a link reset from both clocked
                                     copies; configuration answers rise two core
                                     cycles after the request executes
======  ===========================  =================================================

3 Tests
=======

Each fault's test is listed below with its result before and after the mend.
The bench runs were made with Verilator 5.046 at seed 1 unless stated.

=====================  ===================================  ==========================  =====================
Test                   Cases                                Before                      After (ee00c0e)
=====================  ===================================  ==========================  =====================
dma_bresp_order        DMA write to an SRAM line, DMA and   12 of 16 fail (cfb4818;     pass
                       L1P reads on its B handshake, with   11 and 10 at seeds 2, 3)
                       and without CACHE_OP running
way_change_writes      L1D write-backs, WAY_MODE to all     33 of 50 fail (cfb4818)     pass
                       SRAM and back, L1 reads ahead
way_change_dma         DMA bursts admitted just ahead of a  25 of 50 fail (1f7788e)     pass
                       change of their quarter to cache
make reset-crossings   four-state Icarus run, each flop's   a, b and c each fail        64, 12 and 16 trials,
                       reset and D pin delayed on its own,  (cfb4818)                   no fault
                       resets off the clock edge
=====================  ===================================  ==========================  =====================

The three bench runs stand under ``[[extra_bench]]``, since the bench holds
the twelve runs that sign-off allows, so coverage and mutants run them and the
bench check does not. ``make reset-crossings`` takes about six minutes and
runs outside CI. Its bad case is the RTL of cfb4818, on which case a found a
RATE_CTRL write landing in WAY_MODE, case b a DMA write response for a burst
that the slave had not recorded, and case c a row written with another
burst's strobes. Each case catches its fault in only some trials (a in trial
15 of 64, b in 2 of 12, c in 10 of 16), so a pass is moderate evidence.

The bench's reset monitors counted edges from the bench's own reset rather
than from the reset pins, which move on the next falling edge of core_clk.
With the readies now falling two edges after the pin, core_reset failed at
seeds 1 to 4 until the monitors were corrected (commit 57927f0).

4 Not checked
=============

No proof covers the assertion path of the clocked reset copies, which static
timing sees only as recovery and removal at the reset pins. The residual race
inside one port's own reset (a push on the DMA side while its own flops
clear) rests on reset-tree delays, not on a check.
