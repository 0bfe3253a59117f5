.. ============================================================================
.. rtl-06-reset-handshake.rst : reset faults left by the reset mends
.. ============================================================================

==============================================================
Run rtl-06: stopped dma_clk, DMA readies and AXI4-Lite outputs
==============================================================

1 Faults
========

Three faults of the RTL of commit 82c5c16 (the RTL of 4a25996) came from the
reset mend of run record rtl-05, whose other mends hold.

1. The DMA domain's copy of ``core_rst_n`` sampled the pin on dma_clk. A core
   reset pulse that came and went while dma_clk was stopped never reached the
   DMA slave's flush and live flags nor the DMA link reset. The FIFOs' core
   halves kept their commands and beats, while the tracker and the issue
   stages, on the core reset, lost the bursts that they held. After the
   restart a write burst open at the reset was answered OKAY, the port took
   new bursts while old ones were unanswered, and one read burst was never
   answered, which stopped the R channel for good.
2. The DMA link flag's synchronizer (``u_link_sync``) took only the DMA half's
   link reset, which asserts two core edges after ``dma_rst_n`` falls.
   ``dma_arready`` and ``dma_awready`` were 1 on the first dma_clk edge after
   the fall, with the AXI4 slave in reset.
3. The whole configuration slave was reset by the cfg_clk copy of
   ``cfg_rst_n``, which falls two cfg_clk edges after the pin. On those edges
   the slave took the core's answer and raised ``cfg_bvalid`` or
   ``cfg_rvalid``, and its readies stayed 1.

2 Mends
=======

The mends are listed below. All three are in commit 1669479.

======  ==================================================================
Fault   Mend
======  ==================================================================
1       the dma_clk copy of ``core_rst_n`` (``l2c_reset_catch``) starts from
        a catch flop that the pin clears at once, and two flops on dma_clk
        pass it out, so the copy still falls and rises only just after a
        dma_clk edge. The catch flop is set again only once the core domain
        has seen the copy low (a flag of its own, two synchronizer stages
        each way), and the DMA tracker links again only after that, so the
        core side never takes the stale contents of the FIFOs' core halves
2       ``u_link_sync`` is also cleared at once by the DMA domain's own reset
3       the five AXI4-Lite ready and valid outputs are gated by a copy of
        ``cfg_rst_n`` that asserts at once (``u_cfg_port_rst_sync``); the
        request flops that the core domain reads still clear on a cfg_clk
        edge, so fault 3a of run record rtl-05 stays mended
======  ==================================================================

A core reset with dma_clk running reaches the DMA slave on the same edges as
before (two after the fall). After a release the DMA port opens later,
because the copy is released only after the handshake: an RTL simulation of
the power-on release gave dma_clk edge 12 (was 7), and integration notes
section 3.1 gives 17 as the latest.

3 Tests
=======

Each fault's run of the top bench is listed below, with Verilator 5.046.
The before column is the RTL of commit 20b964d, which has the RTL of
4a25996.

========================  =================================  ====================  ==============
Run                       Case                               Before (20b964d)      After
========================  =================================  ====================  ==============
dma_clk_stop_core_reset   DMA bursts open, dma_clk stopped,  fails at seeds 1 to   seeds 1 to 6
                          core_rst_n pulsed for 114 ns,      6: bursts never       pass
                          dma_clk started again; then new    answered, OKAY from
                          bursts                             edge 3 on
dma_reset_readies         dma_rst_n off the dma_clk edge     8 of 8 rounds fail    seeds 1 to 6
                          under DMA traffic                  at seeds 1 to 4       pass
cfg_reset_answers         cfg_rst_n off the cfg_clk edge     16 of 16 trials fail  seeds 1 to 6
                          over a taken transfer, answers     at seeds 1 to 4       pass
                          held by the master
========================  =================================  ====================  ==============

The three runs stand under ``[[extra_bench]]``. The bench's DMA scoreboard
now judges an answer across a core reset by the dma_clk edge that raised it,
counted from the fall of the pin, in place of the time since the fall, which
a stopped dma_clk made wrong (commit 965a0cb). A beat or response raised
before the fall or on the first two edges after it must carry the bank's
answer, and every later one SLVERR with data zero. With a third synchronizer
stage added in a scratch copy of ``l2c_reset_catch``, the changed check fails
``dma_clk_stop_core_reset`` at seeds 1 to 3 (OKAY raised on edge 3) and
``core_reset`` at seed 2. Delaying only the DMA slave's flush flag by one
edge failed no run, since the link reset empties the FIFOs on the same edge
and leaves no bank answer to carry.

The clock and reset unit's bench (``tests/cru/run.sh``) checks the five
dma_clk edges from the core domain's flag to the copy's release and a core
reset pulse with dma_clk stopped. ``make reset-crossings`` passes on the new
RTL (64, 12 and 16 trials, no fault), and so do ``make reset-sim`` and its
bad case. The first bench build's twelve runs pass (``signoff run --only
lock,design,bench``), with the workload's bank rate unchanged at 3,369 MB/s.

4 Not checked
=============

The handshake's own metastability (the catch flop's release, its two
synchronizers) is covered by the timing of its synchronizers, not by a
simulation with random resolution. ``make reset-crossings`` has no case with
dma_clk stopped.
