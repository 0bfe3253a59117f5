.. ============================================================================
.. rtl-07-top-timing.rst : control cones of the top cut for setup
.. ============================================================================

====================================================
Run rtl-07: the top's control cones cut for setup
====================================================

1 Cause
=======

Top-27 (RTL of commit 1669479 over route-16) missed setup at the slow corner
by 2.096 ns on 4,740 of 46,944 endpoints (TNS -1,976 ns). The misses were the
top's own control decisions, most of them added by the bank-rate redesign of
run record rtl-04: 15 to 30 gates between units that sit up to 1 mm apart in
the column, ending on the enables of wide registers. Sizing and buffering do
not reach them (run record top-24, section 9), and the repair after the tree
took top-27 only from -2.737 to -2.522 ns in 3,700 passes. The largest
families on top-27's sign-off extraction (OpenSTA, slow corner, every failing
endpoint with its worst path's start) are listed below.

==================================================  =========  ==========
Start to end                                        Endpoints  Worst (ns)
==================================================  =========  ==========
snoop and buffer state to the L1D data stage              110      -2.096
crossbar request credit to the L1 wait queue              ~100      -1.793
L1D data stage address to miss entries and queue          ~250      -1.643
beat buffer stream entry to its line rows                  206      -1.607
crossbar response heads to the beat buffers                ~300      -1.408
buffer request registers to the crossbar requests          ~240      -1.136
DMA snoop stage within itself                               ~140      -1.093
DMA issue stages, write stage busy to held flags              3      -1.077
crossbar response heads to the memory-side beat data        256      -1.019
DMA tracker to the read-beat FIFO storage                 1,857      -0.610
DMA write command FIFO to the snoop (maximum delay)           4      -0.114
==================================================  =========  ==========

Each family needed its decision cut or moved onto flops. The hit latency of
16 core cycles is the limit, so no cycle could be added on the L1 read path.

2 Changes
=========

The changes below keep the hit latency, the ordering rules of run records
rtl-05 and rtl-06, and every register's reset. Each unit's change is a commit
of its own.

=========  ===================  ==================================================================
Commit     Unit                 Change
=========  ===================  ==================================================================
a6dd37c    write-merge buffer   ``write_ready`` from the entries' valid flags alone: a full buffer
                                refuses every write with bytes, also one that would merge, so the
                                merge, drain and snoop checks leave the L1D port's enables; the
                                order and pair bits of a free entry are written on every edge
7f10ae8    L1 port, buffer      the L1D data stage and its queue form a two-slot FIFO whose empty
                                slot copies the request inputs on every edge; the buffer exports
                                the lines of its entries and request registers and the port
                                compares both slots against them and the DMA tracker's lines, so
                                the address no longer goes to the buffer and back in one cycle;
                                entries, the wait-queue slot past its tail and the request
                                registers are written while free; ``bank_room`` and
                                ``bank_credit`` are sampled into flops
81a5f07    crossbar, memory     responses route from registered offers with one-hot picks; the
           port                 request registers load their payload at every ``bank_fall``
                                edge and pick the late L1 and buffer valids last; each L1 port's
                                stream entry is registered in the crossbar
7679c1e    L1 beat buffers      the line-end decision starts from registered flags and one-hot
                                copies, and every register that depends on it takes one of two
                                values formed ahead
428afa9    DMA tracker          a register between the tracker and the read-beat FIFO, so that a
                                beat's slot and its write into the storage take a cycle each
effbb11    DMA snoop stage      each command FIFO's head moves into a register first, so no path
                                from the FIFO storage (dma_clk) runs through the snoop logic
a8c04cc,   DMA issue stages     the issue query line, the kind of the next row step and the
c8ae035                         tracker's events are registered; a stage takes a burst only when
                                idle
91f6f8f    DMA port             ``snoop_line`` comes from a register that follows the burst's line
=========  ===================  ==================================================================

The design's behaviour at its ports changes as follows. None of it reaches a
figure that the specification states.

- A full write-merge buffer refuses a write that would merge (specification
  section 2.2 and microarchitecture section 7.2 say so now).
- With one miss entry left and the L1D read blocked, that entry stays unused
  for a cycle and the L1P port takes the turn, so ``l1p_req_ready`` can rise
  a cycle later in that case.
- DMA read data reaches the R channel one core cycle later, a burst's first
  row leaves its issue stage one cycle later, a DMA write is answered one
  cycle later, and a burst that the snoop history passes frees the snoop
  stage's burst register one cycle later (microarchitecture section 5).
- The crossbar's registered stream entry names the finished line in the first
  cycle of a port's next line, which lets the banks take their round-robin
  turn there.

The sign-off configuration's list of merged Gray-pointer top bits now names
the flops that synthesis keeps for them (commit 4da397f): a Gray pointer's top
bit equals its binary count's, and synthesis names the merged flop after the
write side's kept count in three of the FIFOs and after the write-beat FIFO's
read count.

3 Function and own checks
=========================

The function checks ran on the merged RTL (``signoff run --only
design,bench,coverage,mutants -j 4``, merge commit c144830), and the own
simulations on the same tree.

=============================  ==========================  ==========================
Check                          Before (1669479)            After (c144830)
=============================  ==========================  ==========================
design, bench                  14 of 14, 18 of 18          14 of 14, 18 of 18
hit latency, cycles            16 (16 with a stopped       16 (16)
                               bank)
bank rate at seed 1            3,369 MB/s                  3,431 MB/s
``make throughput``, seeds     3,369, 3,476, 3,313, 3,371  3,431, 3,431, 3,394, 3,343
1 to 4 (MB/s)
coverage, lines and branches   99.7%, 98.8%                99.7%, 98.8%
mutants, all and control       96.7%, 95.0%                96.7%, 90.0%
``make streams``               7 of 62 miss                the same 7, same figures
``make bubbles``               8 streams fail              the same 8
``make restart-latency``       PASS, 3.0 bank cycles       PASS, 3.0 bank cycles
``make reset-crossings``       PASS, 64, 12, 16 trials     PASS, 64, 12, 16 trials
``make reset-sim``             PASS                        PASS
=============================  ==========================  ==========================

The mutant run left one new survivor (number 90): ``arriving[2]`` stuck at 1
in the write enable of line buffer 2's rows in ``l2c_l1_beats.sv``. In the
mutated netlist its switch feeds one gate, the write enable of row 6 of the
L1D port's buffer 2, so the mutant writes row 6 only while the buffer waits
for row 6, and the real row 6 overwrites it on the edge that it arrives.
Beats 12 and 13 are taken from the buffer only once row 6 has arrived, so
the mutant changes nothing that leaves the port. That is an argument from the
netlist and the RTL, not a proof: sign-off's own proof of the mutant ended
undecided after about 60 s. A SymbiYosys proof on ``l2c_l1_beats`` alone,
that no beat is read from a buffer row before the row's write for its line
(assumptions: a line is eight rows or one error row, a bank sends at most one
row every two core cycles, at most four lines in flight, an entry reused only
after its last beat), found the counterexample of a bad case at step 4, but
on the design ``abc pdr`` had not decided after 20 minutes, with both covers
reached. It was not added to the project's checks. A bench
phase was added to run ``miss_storm`` (commit d2af135): both L1 ports hold
ready low for 20 to 40 cycles at a time with six line reads each, so that
every line buffer fills before its first beats leave. It passes, keeps the
mutant score, and fails on a copy of the RTL whose buffer 2 writes its next
row on every edge; the bench caught that copy without the phase as well.

Two tool faults came up on the way. Strict slang rejected a signal used in
the L1 port before its declaration, and yosys elaborated an indexed
assignment with a cast in a generate block (``l1_tag[1'(d)]``) wrongly, which
broke the L1D tags in the netlist while the RTL bench still passed. Both
forms were rewritten before the runs above.

4 Placement trials
==================

Two trials ran the top's flow of commit 9f0373b from synthesis to detailed
placement over route-16's abstract, on 8 threads, in a build folder of their
own: top-28a with the L1 port, buffer and DMA changes only (merge commit
aaa72d3), and top-28b with all of them (c144830). The figures are those of
the detailed placement stage's repair (slow corner, placement parasitics,
ideal clocks).

=========================  ============  ===========  =========  ==========
Run                        Source state  WNS (ns)     TNS (ns)   Endpoints
=========================  ============  ===========  =========  ==========
top-27 (RTL 1669479)       ea70d7e376c7  -2.473       -5,718.4   6,753
top-28a                    39e36b2b4294  -1.386       -1,654.4   3,775
top-28b                    a1f0f52b059e  -0.356       -27.9      355
=========================  ============  ===========  =========  ==========

On top-28b the worst paths run from the crossbar's ``pop_q`` into the L1D
beat buffers' slot registers (-0.357 ns), from the L1 port's ordering slots
into its counters (-0.252 ns), and from the sweep's ``l1_way_changing`` into
the L1P beat select (-0.244 ns). ``signoff run --only crossings,structure``
on top-28b's placed database, through a copy of the configuration that names
it, passed both after the change of the merged-bit list (11 of 11 and 7 of
7), and the early checks on its netlist (``make early-top``) passed.

The full layout, top-28, starts from top-28b's placed database in the
working build (its stages hold the same content), with the flow of commit
9f0373b.

5 Open
======

- Survivor 90 is argued equivalent, not proved.
- Top-28 was not routed or signed off in this record.
- The logic changes above were timed only by the placement trials; the
  families under 0.4 ns at placement were not changed.
