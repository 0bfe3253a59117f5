.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=========================
Issoire-L2C design review
=========================

1 Plan review
=============

The plan was reviewed against the requirements by engineers who had no part in
it. Each fault below was shown with a concrete failing case. The fix is in the
specification and the interface description. Bench runs are the ``+test=NAME``
runs of ``issoire_l2c_tb``, and model checks are the runs of ``make model``.
Runs marked (extra) belong to the second build of the bench that the sign-off
configuration lists under ``[[extra_bench]]``, because the bench itself holds
its limit of twelve runs. Targets of ``make`` are the project's own checks.

The faults of the first review are listed in the table below.

====  =================================================  ========  ==============================================  ====================================
Case  Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ====================================
R1    Four L1D read misses to one bank fill its queue,   serious   Refill rows take their own channel and the      miss_storm (eight misses on one
      and the first refill waits for a queue credit                data macros ahead of queued requests. The       bank, every victim dirty)
      that only a finished miss can return.                        memory read goes out once a dirty victim is in
                                                                   the line buffer.
R2    Two line hits to banks 0 and 1 for one port        serious   Bank responses are credited, with a response    miss_storm (four banks to one
      arrive together, and the second line has no place            buffer per bank in the crossbar and one line    stalled port, DMA reads with RREADY
      to wait.                                                     at a time to each destination.                  low)
R3    A DMA read snoops line X, an L1D read of X is      serious   No record is written when an L1D read of the    l2c_message.m, l2c_dma_pipeline.m,
      accepted, L1D answers "not held" while its fill              line was accepted from the history lookup on,   races
      is on the way, and the history then hides a later            and L1D reads wait for a DMA access that has
      dirty line from a DMA read.                                  looked up the history.
R4    With a queue depth of 2, a request credit comes    serious   A landing buffer of three entries is credited   workload (bank_mbyte_per_s) and
      back after three bank cycles, so a bank takes two            apart from the queue.                           make bubbles, case request_credit, at
      rows in three cycles (3.7 GB/s).                                                                             the depth of 2 that the RTL has;
                                                                                                                   not met: five rows in six bank
                                                                                                                   cycles
R5    Eight back-to-back L1D misses take 8 x 16 core     serious   The miss pipeline accepts a miss every two      miss_storm (acceptance of a hit
      cycles on one 64-bit port, so a miss cost of two             core cycles once full, and each port returns a  stream)
      cycles cannot be seen at the port.                           line in 16 core cycles.
R6    Bank port registers at 3.2 ns or later against     serious   The divider takes its clock early from the      partly: the top's clock roots stage
      core registers at 2.7 ns need about 1,400 delay              trunk, partition port registers are clocked     (top-06) hangs the divider on the
      cells on the request buses.                                  early and crossing registers late, within 0.3   root buffer; port registers and
                                                                   ns.                                             crossing registers are not placed on
                                                                                                                   their branches, and 6,938 hold
                                                                                                                   buffers remain (top-07)
R7    In the shift mode no reset endpoint is checked     serious   In the shift mode the reset inputs get input    sign-off timing of both modes
      for removal.                                                 delays on scan_clk.                             (route-05, top-07) and the flat
                                                                                                                   recovery and removal script
R8    A crossbar register loaded on a core edge that is  minor     The miss entry and the crossbar request         hit_latency (hit_latency_cycles,
      also a bank edge makes the worst hit exactly 16              register load in one cycle, giving 14 to 15     both phases): 16 since the timing
      cycles.                                                      cycles. Registers added for timing at the top   registers were added, no margin left
                                                                   took the margin back (16 cycles).
R9    A write miss is allocated into an already swept    serious   The way leaves victim choice in every bank and  way_change
      set of a way changing to SRAM, and its dirty line            its refills finish before the sweep.
      is never written back.
R10   A core reset clears the core halves of the DMA     serious   The core reset reaches the cfg_clk and dma_clk  core_reset
      FIFOs while the dma_clk halves keep their                    domains through their own synchronizers, and
      pointers.                                                    accepted transfers end with SLVERR.
R11   A DMA read of a line with a store in the write-    serious   A DMA access waits until every store of its     write_merge, races, l2c_message.m,
      merge buffer returns the old data.                           line, and every older store of that bank, has   l2c_wmb_snoop.m
                                                                   gone to the bank.
R12   An upset tag field of a dirty line looks invalid,  serious   Error response, no refill, the way written      make tag-parity (one tag bit of a
      and the line is refilled without a report.                   invalid and logged. Tag writes change only      dirty line flipped in the macro
                                                                   their own way.                                  model, outside the sign-off bench,
                                                                                                                   also with a refill into the
                                                                                                                   neighbouring way after the upset)
N1    A request accepted in the first cycle after a      serious   The divider leaves reset at a fixed phase, the  core_reset (access in the first
      core reset reaches a bank whose synchronizer has             crossbar starts with no credits, and each bank  cycle, both phases)
      not yet released.                                            returns credits only after its own reset.
====  =================================================  ========  ==============================================  ====================================

2 Second review
===============

The second review worked through the corrected plan. Its cases are listed in
the table below.

====  =================================================  ========  ==============================================  ====================================
Case  Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ====================================
S1    A read miss of a line whose dirty victim is still  serious   A memory read waits behind every victim of its  l2c_message.m (cacheable line),
      in the memory-side port goes out first and                   line that has not sent its last beat.           miss_storm (read right behind the
      returns the old data.                                                                                        miss that evicts its line)
S2    An L1D read of line X is in flight when the snoop  serious   The history lookup waits for L1D reads of the   l2c_message.m, l2c_dma_pipeline.m,
      of a DMA access to X is sent, so L1D answers "not            line in flight, and later reads wait for the    races
      held" and the history records X.                             DMA access.
S3    A bank reports idle with response credits still    serious   A bank reports idle only with all response      stopped_bank
      out, its clock stops, and a returned credit                  credits home.
      reaches a stopped bank.
S4    A partial DMA write merges the dirty L1D line      serious   The snoop writes back and invalidates. Its      l2c_message.m, races (partial
      into its own write, and a DMA reset between the              dirty data is written to the bank first and     write), model_findings (extra, M2:
      snoop and the write loses the bytes it does not              kept across a DMA reset.                        a partial DMA write's beats are held
      cover.                                                                                                       with no snoop while L1D dirties the
                                                                                                                   line, which D3 allows, then released
                                                                                                                   for the dirty snoop, and a DMA reset
                                                                                                                   drops the write while it waits for
                                                                                                                   its busy bank)
S5    Tag writes to ways 0 and 1 of one set in           serious   Tag writes use the macros' bit masks, so only   miss_storm (two ways of one set stay
      consecutive bank cycles: the second rewrites the             the written way changes.                        dirty)
      first way's field from an old read and loses its
      dirty bit.
S6    The tag macros keep their contents through a       serious   Every reset is followed by tag initialization   races (tag state after reset),
      reset, so stale tags hit and old dirty lines are             of all sets before the bank returns credits,    core_reset; make tag-init (final
      written back.                                                and a core reset empties the cache.             netlists from random macro contents
                                                                                                                   and from every tag valid and dirty)
====  =================================================  ========  ==============================================  ====================================

3 Protocol model findings
=========================

The protocol models were run against the concurrency rules of the interface
description, and the buffer model and the pipeline model again against the
RTL's registered timing. They found the faults in the table below, which
changed that description.

====  =================================================  ========  ==============================================  ====================================
Case  Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ====================================
M1    A DMA write skips its snoop on a history record,   serious   A DMA access counts as busy for L1D reads from  l2c_message.m, l2c_dma_pipeline.m
      and an L1D read accepted before the write is sent            its history lookup, snooped or not.             with the registered lookup
      reaches the bank first and caches the old line.                                                              (pipeline_without_busy_from_lookup);
                                                                                                                   model_findings (extra)
M2    An L1D read waits for a snooped DMA write, a DMA   serious   The line stays busy until the dirty data of     l2c_message.m, l2c_dma_pipeline.m;
      reset drops the write, and the read reaches the              the snoop is written, also when the access is
      bank ahead of the snoop's dirty data.                        dropped.                                        model_findings (extra)
M3    L1D answers a snoop with dirty data, then stores   serious   The write-merge buffer sends no write to a      l2c_wmb_snoop.m checks the RTL's
      to the line again; the store leaves the write-               line once its snoop answer is dirty, until the  rule (wmb_snoop, and its runs
      merge buffer before the snoop's dirty data and is            crossbar has taken the last dirty row. A hold   without the hold and without the
      overwritten by it.                                           from the snoop request on deadlocks when L1D    hold up to the grant fail) and shows
                                                                   must first finish a write-back of the line      the deadlock of a hold from the
                                                                   that is longer than the buffer.                 request; l2c_message.m checks the
                                                                                                                   stronger rule; races (store after
                                                                                                                   beat 0 of the answer), model_findings
                                                                                                                   (extra, after beats 7 and 15)
M4    L1D evicts a dirty line in the cycle the snoop of  serious   A DMA access checks the buffer again before it  l2c_dma_pipeline.m with the
      a DMA write arrives, the snoop finds it gone, and            is sent, and a write accepted but not yet in    registered check before sending
      the write-back leaves the buffer after the DMA               the buffer counts.                              (pipeline_without_send_waits_for_wmb);
      write and overwrites it.                                                                                     the count of a write not yet in the
                                                                                                                   buffer needs other lines and is not
                                                                                                                   modelled; model_findings (extra,
                                                                                                                   write-backs started 0 to 15 cycles
                                                                                                                   after the burst is taken)
M5    L1D takes a snoop request for a dirty line,        serious   L1D forms its answer and changes the line's     l2c_wmb_snoop.m
      invalidates the line and accepts a store to it               state in the cycle its first answer beat is     (wmb_snoop_without_answer_at_first_beat);
      before its first answer beat. The store misses,              accepted, so a store of the line is accepted    bench not yet covered
      passes the buffer before the hold starts, and the            in that cycle at the earliest (interface
      dirty rows overwrite it.                                     description, section 2.4).
====  =================================================  ========  ==============================================  ====================================

4 Implementation findings
=========================

The project's own checks on the RTL, the placed and the routed netlists found
the items below. I1 to I3 are open and are listed in the README; I4 has its
fix in the flow.

====  =================================================  ========  ==============================================  ====================================
Case  Finding                                            Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ====================================
I1    The crossbar raises a stopped bank's wake as soon  minor     None yet. The specification's 3 bank cycles     restart latency script: 3.0 bank
      as any requester holds a request for it, up to               are met from the earlier wake with no margin,   cycles at worst from the wake, 1.5
      three core cycles before its request register                and the specification's derivation of 2 bank    from the request register
      loads, where section 3.5 of the specification                cycles from the register load reads 1.5 in
      places the wake.                                             the RTL.
I2    The gate enable of a stopped bank has no timing    minor     None. A wake one bank cycle late loses the      restart latency script, bad case
      margin: the crossbar holds a request for one bank            request instead of delaying it, so the enable
      cycle only.                                                  must stay on the core edge that raises it.
I3    The crossing registers on the two sides of the     major     None yet. The top's clock roots stage clocks    crossing-skew check: 0.92 to 0.96 ns
      partition inputs lie 0.92 to 0.96 ns apart at the            its registers late towards the partitions'      in top-08 over route-05, 1.23 to
      slow corner after routing, against the 0.3 ns of             port registers at placement estimates; the      1.28 ns in top-10 over route-07d,
      the clock latency budget: the partitions' port               routes from the die centre to the partitions
      registers at 3.77 to 3.84 ns, the top's at 2.88              add about 0.8 ns, and core_clk's 2.7 ns limit   1.20 to 1.24 ns in top-11,
      to 3.14 ns (top-08). In top-10 core_clk's                    keeps the top's registers from following.       1.20 to 1.25 ns in top-12 and
      insertion fell to 2.61 ns, the bank clocks'                  The partition's own tree puts its port          1.18 to 1.25 ns in top-13,
      stayed at 3.7 ns, and flat timing finds hold                 registers at its leaves, 1.22 to 1.45 ns        1.21 to 1.26 ns in top-16
      misses of up to 0.129 ns on 254 crossings at                 behind its clock pin (slow view), where the
      the fast corner.                                             plan leaves 1.0 ns.
                                                                   A trial with the partition's input port         1.20 to 1.25 ns in top-19,
                                                                   registers on a branch of their own (route-08)   0.72 to 0.75 ns in top-21
                                                                   stopped at global route. Since route-09 the
                                                                   input port registers hang on such a branch,
                                                                   listed under the timing offsets, 1.097 ns
                                                                   behind the pin in route-10; the partition pin
                                                                   is reached about 1.95 ns after core_clk.
I4    With both corners loaded, the flow's timing        major     Setup is repaired with the slow corner alone    hold repair stage (top-08: 335 hold
      reads a divided clock's latency up to its divider            and hold in a stage of its own with the fast    buffers against 6,938 in top-07)
      from the other corner, so a hold repair with both            corner alone.
      padded the crossings into the partitions with up
      to seven delay cells a bit (top-07).
====  =================================================  ========  ==============================================  ====================================

5 Closure review
================

The changes to the throughput figure, the outlines and the shift-mode clock
that came with the closure of both levels were reviewed against the
requirements. Each fault below was shown with a failing case; the right-hand
column names the run or check that now covers it.

====  =================================================  ========  ==============================================  ====================================
Case  Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ====================================
C1    A throughput window that has a start and no        serious   The window is 4,096 bank cycles long. It opens  workload run (``make throughput``):
      length passes a window of one bank cycle at                  at the first bank_clk_div rising edge at which  the window's start, its length and
      5,600.28 MB/s with the banks busy half the time,             every bank's queue holds work, the load stays   the per-bank breakdown are printed
      and a window left open to the end of the run                 full until it closes, and the bank stops and
      takes in the bank stops and fails a correct                  the DMA reset mid-burst come after it.
      design at 5,589.
C2    Rows counted at the partition boundary differ      serious   Row accesses are counted at the data macros'    workload run, through the probes
      from the macro accesses by up to eight rows a                enable and clock pins (A_MEN and A_CLK), where  bound into the macro model; the
      bank in a window (line buffer, landing buffer,               an access happens, not where a request or a     same figure on the final netlists
      queue), and an error response crosses the                    response crosses.                               (gatesim)
      boundary with no access.
C3    64 B in 11.428 ns reads 5,600.28 MB/s only         serious   The figure is 1,400 times the row accesses of   workload run: the figure is printed
      because the period is 0.6 ps short of 87.5 MHz;              the four banks divided by the bank cycles of    beside the access and cycle counts
      at 10 ps of time precision it reads 5,594, and               the window, in integers, so one access in       that form it
      floating point can give 5,599.                               every bank cycle of every bank gives exactly
                                                                   5,600.
C4    A die-area ceiling of 1,950,000 um2 admitted a     serious   Both limits files carry a goal on the die       sign-off's goals item on both
      partition at 55.6% utilization, and the top's                area, and the floorplan check holds the placed  levels; ``make check-floorplan``
      first ceiling assumed its partition column at                partition to the outline's utilization after    and its bad cases (a tall outline
      56% where it routes at 64%.                                  the routing growth, with a bad case that must   and an over-full core must fail)
                                                                   fail.
C5    In shift mode the bank clock divider lay 1.52 ns   minor     The divider is clocked in shift mode through a  sign-off's clocks item in the
      before the scan_clk registers' mean, against a               clock multiplexer of its own from a leaf of     shift mode (top level)
      window of 1.2 ns. Listing it as a register                   the balanced core clock tree, so it lies with
      clocked apart for pin timing would hide that; it             the scan_clk registers; it is not listed under
      is not one, since in that mode every bank clock              the timing offsets.
      comes from scan_clk through the multiplexers and
      the divider drives nothing timed.
====  =================================================  ========  ==============================================  ====================================

6 Bank-rate review
==================

Release 1.0 reached 2,700 of the 5,600 MB/s bank rate, because its ports could
not keep four banks supplied at once. The change after it lets every port run
at its full rate while the others do, and counts the bank rate in the design,
since the testbench may not reach inside it. The changed plan was reviewed
against the requirements in one round, and its cases are listed in the table
below with their fixes as committed. The stream cases are those of the
testbench's directed runs (specification, section 8.1). A case passes or
misses on the RTL of commit 3e50d65, which holds every change of the
redesign, as ``make streams`` runs it, unless the row says otherwise. There 6
of its 61 checks miss: the victim cases of D1 (four checks), the rate of the
partial-write case of D6, and the refills beside L1P line hits, at 0.653
against 1.000, which no case of this review explains yet. The write-merge
buffer's drain for each bank, which no case names, is covered by run
write_merge, case wmb_independent, and by the make model runs wmb_banks_read
and wmb_banks_snoop, beside wmb_banks_without_bank_order and
wmb_banks_without_l1d_read_waits_for_wmb, which fail as they must.

====  =================================================  ========  ==============================================  ========================================
Case  Failing case                                       Severity  Fix, or reason for none                         Covered by
====  =================================================  ========  ==============================================  ========================================
D1    L1P streams line A from bank 0 while its next      serious   A bank starts a line read, a DMA read or a      run hit_latency, cases
      line B waits in bank 1 with an L1D line C behind             victim read only when its destination has room  l1_pair_lead1_delay0 to
      it. Bank 1 reads four rows of B into its response            for the whole response and takes it at the      l1_pair_lead3_delay8 and
      buffer, which cannot forward them before A ends,             bank's rate, and the crossbar forwards each     l1_follow_l1p_offset0_delay0 to
      so bank 1 runs out of credits and idles with C. A            row as it arrives. Done for the L1 ports, with  l1_follow_l1d_offset1_delay8, which
      victim behind another bank's victim, or a DMA                four lines in flight, a line buffer for every   pass; run dma, case
      line at 0.57 rows a bank cycle, stops a bank the             line in flight and two row paths a port         dma_reads_beside_l1p, which passes at
      same way.                                                    (commits f7ffcb9, dac8253, db12529 and          0.563; run miss_storm, cases victims
                                                                   31781ed), and for DMA reads, each row of which  (0.768) and victims_beside_l1p (0.451),
                                                                   reserves its slots in an R FIFO of 32 beats     which miss
                                                                   before it is sent, so the DMA port takes every
                                                                   row (commits 5eb1246 and e6ef4a3). Open for
                                                                   the memory-side port: a bank starts a victim
                                                                   read with a credit, and its rows wait in its
                                                                   response buffer while the port takes another
                                                                   bank's rows.
D2    At a queue depth of 2, two misses to bank 1        serious   A request that misses when every parking slot   run miss_storm, cases parked_misses
      within one memory latency take both parking                  of its bank is taken holds up no request        (3,982 row accesses of 4,096 with 38
      slots. A third miss to bank 1 then holds the                 behind it. A line read is returned to its L1    misses) and parked_misses_l1d_hits
      requests behind it, and the data macros idle                 port with one RSP_RETURN row and sent again     (4,022), which pass; the second read
      until a refill frees a slot, so the depth sets               once the bank reports room on ctl_miss_room,    1,584 on release 1.0. l2c_bank_tb, runs
      the bank rate.                                               and a second lookup slot keeps one request a    order and credits (returned reads and
                                                                   bank cycle with two misses parked (commits      ctl_miss_room) and random at seed 2 with
                                                                   6f0665b and 057e5f0). A write that misses then  returns; make model, runs message_cache
                                                                   still waits in its slot, passed over by         (1,464 states) and message_sram with the
                                                                   requests of other sets. A line read that finds  return and resend of an L1D read, no
                                                                   its bank without request credit at two bank     error
                                                                   edges, as while such writes hold the bank, is
                                                                   withdrawn from its port and sent again the
                                                                   same way, so the port's reads to other banks
                                                                   pass it (commit 34115ae).
D3    A DMA write burst to line X, issued apart from     serious   A DMA write looks up the snoop history, snoops  run dma, case dma_write_held (a held
      the reads, snoops X and writes two rows before               and holds L1D reads of a line only once all     write's line read by L1D in each bank,
      its master holds back the other beats, or before             its beats for that line are on the core side,   also with dma_clk stopped), which
      dma_clk stops and the DMA domain is reset. An L1D            in a write-beat FIFO of 32 beats. A DMA reset   passes; races (its write-back case with
      read of X then waits on the DMA master.                      still releases every hold once the bank writes  a DMA write's beats held);
                                                                   already issued and the snoop's dirty data are   model_findings (extra, M1 and M2 with
                                                                   done (commit 5eb1246).                          held beats); make model, run
                                                                                                                   pipeline_beats, and
                                                                                                                   pipeline_without_write_waits_for_beats,
                                                                                                                   which fails as it must; run workload,
                                                                                                                   the DMA clock stop and reset in
                                                                                                                   mid-burst
D4    An L1D read of X waits 16 core cycles behind a     serious   None needed. A snoop already waits for every    run dma, case dma_read_behind_l1d (the
      line of another source. A DMA read of X snoops               L1D read of its line accepted up to its         DMA read taken first and the later DMA
      L1D, which does not hold X yet, and a history                lookup, and no record is written when such a    write's invalidate in each bank), which
      record for X would let a later DMA write skip its            read was accepted in or after the lookup.       passes; make model, runs pipeline_lines3
      invalidate.                                                  These rules stay with more lines in flight.     and pipeline_lines4 with three and four
                                                                                                                   L1D lines in flight, no error, and
                                                                                                                   pipeline_without_busy_until_last_beat,
                                                                                                                   which fails as it must
D5    L1D writes share the L1D request channel with      minor     The full rates are stated with the shared       specification, sections 3.2 and 3.3
      line reads, and victims share the memory-side                channels split.
      request channel with read requests, so each of
      the two gives 0.94 rows a bank cycle and the
      ports together about 6.0.
D6    The read and the write of a read-modify-write      minor     The partition's row-access event on             l2c_bank_tb, run partial (ctl_row_toggle
      both enable the data macros, so unpaired 64-bit              ctl_row_toggle leaves out the read of a         against the accesses); run write_merge,
      writes that keep every bank busy would count                 read-modify-write.                              case partial_writes, whose count passes
      5,600 MB/s while each bank completes one partial                                                             (1,024 for 1,024 partial writes) and
      write every two bank cycles.                                                                                 whose rate misses at 0.25 of the bank
                                                                                                                   rate against 0.5 (1,024 row accesses of
                                                                                                                   2,048)
====  =================================================  ========  ==============================================  ========================================
