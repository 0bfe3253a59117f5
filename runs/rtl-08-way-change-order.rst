.. ============================================================================
.. rtl-08-way-change-order.rst : way change waits for DMA before L1
.. ============================================================================

=================================================================
Run rtl-08: a way change waits for earlier DMA bursts before L1
=================================================================

1 Fault
=======

A way change hung both L1 request channels and the DMA port when a DMA burst
to a changing quarter, admitted before the WAY_MODE write, waited for a snoop
that the L1 data cache answers only after the last beat of a write-back
(interface description, section 2.4). The sweep raised ``l1_hold`` on the
edge that took the write and released it only once ``quiet_q`` was set, and
``quiet_q`` waited for ``dma_change_idle``, which stays 0 while that burst
has a row not yet answered. The burst waited for its snoop, the snoop for the
last write-back beat, the beat for the hold, and the hold for the burst.
STATUS then read 0x099 (ways 0 and 3 changing, every bank clock stopped) until
a core reset. The fault came in with commit ba13fe9, which made the change
wait for earlier DMA bursts.

2 Change
========

Commit 51b06dd adds a state to the sweep (``rtl/l2c_cfg_sweep.sv``). On the
write the change raises ``way_changing``, as before, so that later bursts to
the changing quarters wait at their history lookup. It then waits in
``ST_DMA_WAIT``, with both L1 request channels open, until a register of
``dma_change_idle`` reads 1, from the third core edge after the one that
takes the write: an entry admitted on that edge shows in ``dma_change_idle``
one cycle later and in the register one more. Only then does it raise
``l1_hold`` and wait for the L1 side as before, with ``dma_change_idle``
still in that term. The L1 side cannot hold the change's DMA wait, because
``l1_way_changing`` and the hold both rise after it. The RTL gained one
state and one flop.

The order is stated once, in the two way-change rows of the interface
description, section 6 (commits 54e2eef, 2f08775 and cba288d):
``l1p_req_ready`` and ``l1d_req_ready`` now fall on the core_clk edge one
core cycle after the one that raises the write's ``cfg_bvalid``, or on the
fifth core_clk edge after the DMA port takes the bank's answer to the last
row of the earlier bursts to a changing quarter if that is later; before the
change they fell two core cycles before ``cfg_bvalid``. The specification
(section 2.5) and the microarchitecture description (section 5) say the same.

3 Tests
=======

Two runs were added to the extra build of the top's bench, each with bounded
waits, so that a hang ends in verdict lines and a core reset.

``way_change_snoop`` (commit 094d1f8) has 12 cases: lines 0x1001b600
(WAY_MODE 0x9 to 0x0, a two-beat wrapping burst at 0x1001b620) and
0x1000e780 (0x2 to 0x0, burst at 0x1000e7f8), a DMA read and a DMA write
each, with the WAY_MODE write taken after 1, 8 or 15 of the 16 write-back
beats. L1D holds the snoop until its last write-back beat is taken, and an
L1D read of the line waits right behind the write-back. Each case checks
that every beat is taken, the snoop is answered, the DMA read returns the
written-back line byte for byte (the DMA write its OKAY response, and the L1D
read the DMA bytes over the written-back ones), STATUS[7:4] returns to 0,
both readies return to 1 and later reads are served, with no error response
and ERR_LOG at 0. The L1D model gained a request budget for this; no other
run uses it.

``way_change_edge`` (commit 089e679) has 16 cases. Twelve with no DMA burst
open check the edge on which both readies fall, with L1 idle and with a read
offered on every edge from E-2 to E+2 (E the edge that raises
``cfg_bvalid``). Four with a DMA read of a changing quarter open check that
the readies stay 1 and reads are taken while the snoop is held, and that
they fall within 200 core cycles of the snoop's answer.

=====================================  ================  ================
Run                                    RTL of 363b692    RTL of 51b06dd
=====================================  ================  ================
``way_change_snoop`` (seeds 1, 2, 7)   12 of 12 fail     0 of 12 fail
``way_change_edge`` (old sweep)        15 of 16 fail     0 of 16 fail
``way_change_writes``                  not run           0 of 50 fail
``way_change_dma``                     not run           0 of 50 fail
=====================================  ================  ================

On 363b692 every ``way_change_snoop`` case ended the same way::

  ... DMA read, WAY_MODE 9 to 0 after 1 of 16 write-back beats: FAIL 1 of 16
      write-back beats of 1001b600 taken, the rest not taken within 8000 core
      cycles of the WAY_MODE answer
  ... FAIL snoop of 1001b600 not answered
  ... FAIL DMA read of 1001b620 returned 0 of 2 beats
  ... FAIL the change did not end, STATUS reads 00000099 14004 core cycles
      after the WAY_MODE answer
  ... FAIL l1d_req_ready 0 and l1p_req_ready 0 14203 core cycles after the
      WAY_MODE answer
  way_change_snoop: 12 of 12 cases failed

The ``way_change_edge`` row for 363b692 is a copy of the RTL with the old
sweep, on which the readies fell two core cycles before ``cfg_bvalid``. An
L1D write-back beat with one wrong byte failed 9 of the 12
``way_change_snoop`` cases; in the other three the DMA write covers that
byte. With the change, the way change ended about 1,150 core cycles after
the WAY_MODE answer for 0x9 to 0x0, and about 620 for 0x2 to 0x0.

4 Function checks
=================

``make function-top`` on commit cba288d (``signoff run --only
lock,design,bench,coverage,mutants``):

=========  ======================================================
Check      Result
=========  ======================================================
lock       2 of 2
design     14 of 14
bench      18 of 18; bank rate 3,431 MB/s, hit latency 16 cycles
coverage   lines 99.7%, branches 98.7%
mutants    all 96.7%, control 90.0%; survivors 90 and 104
=========  ======================================================

The survivors are those of run record rtl-07: 90, the row 6 write enable of
the L1D port's line buffer 2 stuck at 1 (argued equivalent, not proved), and
104, ``~ack`` of the configuration slave (shown equivalent by ``make
cfg-ack-proof``). Branch coverage reads 98.7% against rtl-07's 98.8%. Every
extra-build way-change run passed inside the mutant check's clean runs.

5 Open
======

- A cycle found by reasoning and not simulated: an L1D read accepted before
  the hold, of a line with a DMA access in a quarter that is not changing,
  waits for that access, whose snoop waits for an L1D write-back of the same
  line that the hold now refuses. It needs L1D to read a line in the middle
  of writing it back. No bench run does that.
- The refusal edge after an open burst is checked only from outside: the
  bench cannot see the DMA port's internal answer, so it checks that the
  readies stay 1 while the snoop is held and fall within 200 core cycles of
  its answer.
- The layout of this RTL is run record top-29.
