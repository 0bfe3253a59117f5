.. ============================================================================
.. microarchitecture.rst : units of the top level and their connections
.. ============================================================================

=================================
Issoire-L2C microarchitecture
=================================

1 Units and files
=================

The top level ``issoire_l2c`` holds the units below, one module a file in
``rtl/``. The partition ``l2c_bank`` and its submodules are described in the
interface description, section 3.

==================  ======================  =========================================
Unit                Module                  Clock
==================  ======================  =========================================
top wiring          issoire_l2c             all
L1 ports, misses    l2c_l1_port             core_clk
write-merge buffer  l2c_wmb                 core_clk
crossbar            l2c_xbar                core_clk
memory-side port    l2c_mem_port            core_clk
DMA port            l2c_dma_port            dma_clk and core_clk
configuration       l2c_cfg_port            cfg_clk and core_clk
clock and reset     l2c_cru                 all
==================  ======================  =========================================

Wrappers hide every kit cell and every macro. No other module instantiates a
kit cell.

==================  ================================================  =====================
Wrapper             Ports                                             Content
==================  ================================================  =====================
l2c_clock_gate      clk_in, enable, test_en, clk_out                  sg13g2_slgcp_1
l2c_clock_mux       clk0, clk1, select, clk_out (select 1: clk1)      sg13g2_mux2_1
l2c_clock_buf       clk_in, clk_out                                   sg13g2_buf_8
l2c_reset_sync      clk, rst_in_n, test_mode, rst_out_n               two flops; test_mode
                                                                      passes rst_in_n
l2c_reset_sync      clk, rst_in_n, test_mode, rst_out_n               two flops sampling
_clocked                                                              rst_in_n; test_mode
                                                                      passes rst_in_n
l2c_bit_sync        clk, rst_n, d, q                                  two flops
l2c_data_sram       clk, enable, write, addr[10:0], wdata[63:0],      RM_IHPSG13_1P_2048x64
                    rdata[63:0]                                       _c2_bm_bist
l2c_tag_sram        clk, enable, write, addr[5:0], wmask[63:0],       RM_IHPSG13_1P_64x64
                    wdata[63:0], rdata[63:0]                          _c2_bm_bist
==================  ================================================  =====================

2 Clock phase at the bank boundary
==================================

The clock and reset unit gives the core domain ``bank_fall``, which is 1 in a
core cycle that ends with a falling edge of ``bank_clk_div``. It is given as a
set of core_clk flops, one for each group of loads (the request and the
response side of each bank in the crossbar, the refill handshake, the L1 ports
and the stop control). Every copy toggles with the divider from the same reset,
so all are in phase, and each carries a keep attribute so that synthesis does
not merge them. Every core_clk register
that drives a bank input loads only when ``bank_fall`` is 1, and every core_clk
register that captures a bank output loads only when ``bank_fall`` is 1. A bank
register therefore never samples a value that changes on its own edge, and the
top never samples a bank output on the edge that changes it. Each such transfer
is timed in one core period with no exception.

3 Requester ports of the crossbar
=================================

The crossbar has five requester ports: the L1 ports unit (line reads of both
L1 ports), the write-merge buffer, the DMA port's write stage, the DMA port's
read stage and the configuration port. Each is a valid/ready channel in the
core domain:

==================  =====  ====================================================
Signal              Width  Description
==================  =====  ====================================================
<r>_bank_valid      1      request
<r>_bank_ready      1      taken by the crossbar
<r>_bank_op         3      bank operation
<r>_bank_sram       1      SRAM window access
<r>_bank_addr       28     byte address bits [31:4]; the bank is bits [8:7]
<r>_bank_id         7      destination and requester index
<r>_bank_wdata      128
<r>_bank_wstrb      16
==================  =====  ====================================================

The prefixes are ``l1``, ``wmb``, ``dma``, ``dma_read`` and ``cfg``. The
write-merge buffer has a request register for each bank, so its valid, ready,
SRAM flag, address, data and strobes carry an index [3:0], one line for each
bank, and its operation and identifier are shared. It also gives
``wmb_bank_pending[3:0]``, 1 while an entry or the request register holds a row
of the bank, for the bank clock wake. The DMA port's read stage sends only
OP_READ_ROW of the SRAM window, so ``dma_read`` carries the valid, ready,
address and identifier alone. A request taken by the crossbar is sent to its
bank in the order taken, and requests of one requester to one bank keep their
order. The crossbar arbitrates round robin between requesters for each bank,
except that a request of the configuration port goes first, because a way
change holds every access to its window quarter until its sweep of set
operations has ended. It loads a bank's request register in the cycle it takes
a request for an idle bank. The bank's wake request is already 1 in that cycle,
because it is raised by any requester register that offers a request for the
bank and by any row of the bank that the write-merge buffer holds. The payload
of a bank's request register loads at every ``bank_fall`` edge and means
something only while ``req_valid`` is 1. Only the write-merge buffer and the
DMA port send write data, and the L1 ports and the configuration port drive
``<r>_bank_wdata`` and ``<r>_bank_wstrb`` with 0.

Each destination gets rows on a response channel:

==================  =====  ====================================================
Signal              Width  Description
==================  =====  ====================================================
<d>_rsp_valid       1      response row
<d>_rsp_ready       1      taken by the destination
<d>_rsp_kind        2      RSP_DATA, RSP_NOTE or RSP_VICTIM
<d>_rsp_id          7
<d>_rsp_last        1
<d>_rsp_err         1
<d>_rsp_data        128
<d>_rsp_bank        2      bank that sent the row
==================  =====  ====================================================

The destinations are ``l1p``, ``l1d``, ``wmb``, ``dma``, ``cfg`` and ``mem``.
The ``l1p`` and ``l1d`` channels have no ready and two paths each, so their
valid, identifier, error and data signals carry an index [1:0]. An L1 port
holds a line buffer for every line read it has in flight (section 7.1), so it
takes every row that reaches it, on either path. A bank sends at most one row
a bank cycle, so two paths of one row a core cycle carry the rows of all four
banks at once and no bank waits for an L1 port. Each port gives the crossbar
the entry of the line it streams (``<d>_stream_valid``,
``<d>_stream_entry[2:0]``), which the crossbar registers. A row of that line
goes first, on path 0, so that the port's beats never wait on another line, and
path 1 takes the last bank in round-robin order among the others. In the first
cycle of a port's next line the register still names the line that ended, whose
rows have all arrived, so the banks then go in round-robin order on both paths.
Lines from different banks therefore interleave on the two paths.

In place of the kind, each path of ``l1p`` and ``l1d`` carries
``<d>_rsp_return``, which is 1 for an RSP_RETURN row, the one row of a line
read that its bank returned (interface description, section 3.3). Such a row
is routed like any other and takes no line buffer. The crossbar captures each
bank's ``ctl_miss_room`` on the response side's ``bank_fall`` edge and gives
it to the L1 ports as ``bank_room[3:0]``. Every partition has
``ctl_line_return`` at 1.

The crossbar gives every other destination all rows of one response (up to its
``last``) from one bank before it serves another bank. Every requester issues a
read only when it can take the whole response, so no destination blocks a bank
indefinitely. The DMA port takes every row as it arrives, because each read row
reserved its slots in the R FIFO before it was sent (section 7.5). A bank's
notice and victim rows still wait in that bank's response buffer while the
memory-side port takes rows of another bank (design review D1). Write
completions for ``wmb`` carry nothing the buffer needs, so the crossbar takes
them itself and only logs their errors.

The routing decision depends on the heads of every bank, so it ends in a
register, and a buffer moves its head in the cycle after a row is taken. A bank
is not offered in that cycle, so it sends at most one row every two core
cycles, which matches the rate at which it produces them.

Each bank has a response buffer of five rows. A credit that went back only when
its row is forwarded would reach the bank five bank cycles after the bank spent
it, which is one cycle too long for four credits. The crossbar therefore counts
the credits held by the bank or spent on rows not yet captured, and returns a
credit whenever those credits and the rows it holds fit in the five slots. A
bank then streams one row every bank cycle to a destination that keeps up, and
the buffer never overflows when a destination stalls.

4 Refill channel
================

The memory-side port sends refill rows to the crossbar, which loads them into
the bank's refill register on the next ``bank_fall`` edge:
``fill_valid``, ``fill_ready``, ``fill_bank[1:0]``, ``fill_data[127:0]``. The
crossbar takes at most one refill row per bank cycle for each bank.

5 Signals between units
=======================

Snoop and ordering queries between the L1 ports unit, the write-merge buffer and
the DMA port are combinational and all in the core domain. The DMA port
registers the answers to its own queries (``l1d_line_busy``, ``wmb_line_busy``
and its history lookup) and the L1D accepts before it acts on them, because
they cross the column. The history lookup of a burst is therefore the cycle
before its tracker entry is allocated, and the rules of the interface
description, section 6, apply to that cycle. Its history record is written one
cycle after the snoop response ends, once the accepts of that cycle are seen.

Two further checks are arranged so that no path goes across the column and
back in one cycle. The DMA tracker gives the L1 port its entries
(``dma_entry_busy``, ``dma_entry_line``), and the L1 port compares them with
the read at the head of its queue itself. The comparison starts from registers
at both ends, so it crosses the column once and its answer is exact in the
cycle the read is sent.

The DMA port's read and write stages each hold the line of their burst, and the
buffer answers one issue query a cycle. ``dma_issue_line`` is a register that
takes the write stage's line while its burst waits for a clear answer, and
otherwise the read stage's, so the buffer answers for a stage's line one cycle
after the stage has the query. In the cycle of the answer the stage compares
``l1d_write_line`` with its line and registers the result together with the
answer of ``wmb_issue_busy``. A write accepted up to the history lookup of an
access is in the L1 port until the buffer takes it and in the buffer until the
crossbar takes it, so the registered answer misses none of them. A burst sends
its first row only after one clear answer for its line taken after the burst
entered its stage, so its first row leaves two cycles after it enters at the
earliest, and a read burst waits while a write burst holds the query. Later
writes are concurrent with the access. A write queued behind an L1D read that
waits for a DMA access is not reported, to avoid a deadlock with that access.
Such a write was accepted after the access's history lookup, and any other
access to its line is still held at its lookup by ``l1d_line_busy``.

The DMA tracker counts a response row one cycle after the crossbar hands it
over, so an entry stays busy one cycle longer than its last row. It takes the
rows that the issue stages send and the ends of their bursts one cycle late as
well, so an entry is never complete before its last row is counted.

=========================  ==========  ===============================================
Signal                     From        Meaning
=========================  ==========  ===============================================
l1d_accept_valid           l1_port     an L1D line read was accepted this cycle
l1d_accept_line[24:0]      l1_port     its line address, bits [31:7]
dma_query_line[24:0]       dma_port    line of the DMA access that wants to snoop or
                                       to be sent to its bank
l1d_line_busy              l1_port     an accepted L1D read of dma_query_line has not
                                       delivered its last beat, or an accepted L1D
                                       write to it has not yet entered the buffer
wmb_line_busy              wmb         the buffer holds a write to dma_query_line in
                                       an entry or in a request register not yet
                                       taken by the crossbar
snoop_active               dma_port    the answer to a snoop has turned out dirty and
                                       its last dirty row has not yet been taken by
                                       the crossbar
snoop_line[24:0]           dma_port    its line; the buffer sends no write to this line
                                       while snoop_active is 1
dma_issue_line[24:0]       dma_port    line of the write stage's burst while it waited
                                       for a clear answer in the cycle before,
                                       otherwise of the read stage's burst
wmb_issue_busy             wmb         the buffer holds a write to dma_issue_line in
                                       an entry or in a request register not yet
                                       taken by the crossbar
l1d_write_held[1:0]        l1_port     an accepted L1D write has not yet entered the
                                       buffer, one bit for each request register
l1d_write_line[1:0][24:0]  l1_port     its line; the DMA port sends no row of
                                       dma_issue_line while such a write or
                                       wmb_issue_busy matches it
dma_entry_busy[3:0]        dma_port    the tracker entry holds a DMA access that has
                                       looked up the snoop history and is not
                                       complete in its bank, or dirty data of its
                                       snoop is not yet written there; an L1D read
                                       of its line is not sent
dma_entry_line[3:0][24:0]  dma_port    line of each tracker entry
wmb_entry_valid[3:0]       wmb         the buffer's entry holds a beat
wmb_entry_line[3:0][24:0]  wmb         line of each entry
wmb_row_pending[3:0]       wmb         the bank's request register holds a row not
                                       yet taken by the crossbar
wmb_row_line[3:0][22:0]    wmb         line bits [31:9] of that row; the bank gives
                                       bits [8:7]
=========================  ==========  ===============================================

The configuration port gives the way state to the others: ``way_sram[3:0]`` (way
in SRAM mode), ``way_alloc[3:0]`` (way may be allocated), ``way_changing[3:0]``
(DMA accesses to that window quarter wait, and STATUS) and
``l1_way_changing[3:0]`` (L1 accesses to that window quarter wait, for the L1
ports and the write-merge buffer).

A way change first raises ``way_changing`` and waits, with both L1 request
channels still open, for ``dma_change_idle`` from the DMA tracker (no entry
without error whose quarter is in ``way_changing`` still waits for a row answer
or for its last row to be issued). The DMA snoop stage passes no burst to a
changing quarter, so only bursts that passed before ``way_changing`` rose can
hold ``dma_change_idle`` low, and the wait ends. Such a burst can wait for a
snoop that L1D answers only after the last beat of a write-back, so the L1
channels must stay open until it is done. An entry admitted on the edge that
raises ``way_changing`` shows in ``dma_change_idle`` one cycle later, and the
sweep registers it once more and reads it from the third core edge after the
one that takes the write.

The sweep then raises ``l1_hold``, which the L1 port registers to hold both
request readies at 0, and waits for ``l1_idle`` from the L1 port (no request
in its input registers and no miss entry in use) and ``wmb_idle`` from the
crossbar (no row in the write-merge buffer and no row write of it taken and not
yet answered), with ``dma_change_idle`` still in the same term. All three are
flops, and the sweep registers them once more and reads them from the fourth
core edge after the one that raises ``l1_hold``, so the last access accepted
before the readies fall is seen. An access leaves each unit on the edge that
puts it into the next, so it shows in one of them in every cycle. Only then
does the sweep take the leaving ways out of ``way_alloc``, raise
``l1_way_changing`` and drop ``l1_hold``.

The crossbar gives the configuration port the error log: ``err_valid``,
``err_bank[1:0]``, ``err_set[5:0]``, ``err_way[1:0]``, from each RSP_DATA row
with ``rsp_err`` that it forwards. The clock and reset unit gives
``bank_running[3:0]`` for STATUS.

6 Clock and reset unit
======================

The reset outputs are listed below. An output that asserts at once follows
its input within the reset tree's delay. One that asserts on its clock falls
just after the second edge of that clock after its input falls (the third
when the first stage resolves late). Every output releases on the second or
third edge of its clock after its input rises.

=====================  ======================  ===========  ====================================================
Output                 Input                   Asserts      Resets
=====================  ======================  ===========  ====================================================
core_rst_sync_n        core_rst_n              at once      the core domain
core_rst_edge_n        core_rst_n              on core_clk  ``core_up``, ``ack``, ``ack_rdata``, ``ack_resp``
                                                            and ``answer_q`` of the configuration registers
cfg_rst_sync_n         cfg_rst_n               on cfg_clk   the AXI4-Lite slave
cfg_core_rst_sync_n    core_rst_n              on cfg_clk   ``lost_q``, ``live_q``, ``open_q`` and the request
                                                            flops ``req`` to ``req_wstrb`` of the slave
dma_rst_sync_n         dma_rst_n               at once      the AXI4 slave
dma_core_rst_sync_n    core_rst_n              on dma_clk   ``flush_q`` and ``core_live_q`` of the AXI4 slave
dma_rst_core_sync_n    dma_rst_n               on core_clk  the link resets only
core_link_rst_sync_n   both copies above       at once      the core halves of the DMA FIFOs and ``linked``
dma_link_rst_sync_n    both copies above       at once      the DMA halves of the DMA FIFOs and the link
                                                            synchronizer
=====================  ======================  ===========  ====================================================

The clock outputs are listed below.

==========================  ====================================================
Output                      Meaning
==========================  ====================================================
core_clk_int                core_clk, or scan_clk in test mode
cfg_clk_int, dma_clk_int    alike
bank_clk[3:0]               gated divided clock, or scan_clk in test mode
bank_fall[9:0]              see section 2; bits 0 to 8 to the crossbar,
                            bit 9 to the L1 ports
bank_running[3:0]           gate enable of each bank
==========================  ====================================================

A copy that asserts on its clock resets flops that logic on another running
clock reads, so those flops change only between that reader's edges. The
reader of the configuration request flops is core_clk, whose edges include
every cfg_clk edge. The answer flops of the configuration registers rise two
core cycles after the request executes, so that an answer taken from
registers that a core reset is clearing is wiped by ``core_rst_edge_n`` before
the slave can see it. The two link resets start from the AND of
``dma_rst_core_sync_n`` and ``dma_core_rst_sync_n``, so both halves of every
DMA FIFO clear together after one side's copy has asserted on its edge, and a
Gray pointer never jumps to zero while the other half's synchronizer can take
it in. ``dma_rst_sync_n`` asserts at once because dma_clk may be stopped.

The AXI4 and AXI4-Lite slaves are reset by ``dma_rst_sync_n`` and
``cfg_rst_sync_n`` alone, so that they keep their record of accepted transfers
through a core reset and can answer them with SLVERR. The logic behind them
takes the core reset from the copies ``dma_core_rst_sync_n`` and
``cfg_core_rst_sync_n``. Every reset input must be asserted at power-on.

Input ``bank_wake[3:0]`` from the crossbar is 1 while a requester register
offers a request for the bank, or the crossbar holds a request, a refill or an
unreturned credit for it. It is built from registers only, and the write-merge
buffer gives ``wmb_bank_pending[3:0]`` (the banks of the rows it holds) for
it. Input ``bank_idle[3:0]`` is the bank's ``ctl_idle`` as captured by
the crossbar. The gate enable of bank *b* rises with ``bank_wake[b]`` and falls
after 16 bank cycles with ``bank_idle[b]`` 1 and ``bank_wake[b]`` 0. It is 1 out
of reset.

The divider ``bank_clk_div`` is a core_clk flop held at 0 in reset; its first
rising edge follows the first core_clk edge after the core reset is released.
The SDC defines ``bank_clk_div`` at the output of the clock buffer after it,
and ``bank_clk0`` to ``bank_clk3`` at the output of each bank's clock
multiplexer. Each bank's stop gate follows its multiplexer and has
``test_mode`` on its test enable, so in test mode it passes scan_clk and its
enable check stays on a live clock. The top instantiates the unit as
``u_cru``, and the SDC finds these clocks at ``u_cru/u_bank_div_buf/u_buf/X``
and ``u_cru/u_bank<b>_clk_mux/u_mux/X``.

The unit samples ``bank_wake`` and ``bank_idle`` only in cycles where
``bank_fall`` is 1, which are the cycles in which the crossbar loads anything
bound for a bank. The gate enable therefore changes only at a falling edge of
``bank_clk_div``, while the gate's latch is open. A wake is 1 at the latest on
the edge that loads the request register, so the next rising edge passes and
captures the request.

7 L1 ports, write-merge buffer and memory-side port
===================================================

7.1 L1 ports and miss entries
-----------------------------

The L1 program port holds one request in its input register. The L1 data port
has a queue of two, so that beat writes can be accepted in every cycle. Both
ports refuse requests until the cycle after the core reset has been released,
and while ``l1_hold`` holds them for a way change (section 5). A
line read leaves its input register as soon as it takes a miss entry, and the
two ports take entries in turn, so misses are accepted at one every two core
cycles while entries are free. The eight miss entries are shared by both ports.
A request carries its entry number in ``req_id[2:0]``, with ``req_id[3]`` 0 and
the destination DEST_L1P or DEST_L1D. An entry is freed when the last beat of
its response leaves the port.

A port that holds four of the eight entries takes no more while the other port
has a read waiting and holds fewer than four, so a stream on one port cannot
starve the other. A port alone still takes all eight entries, and misses are
still accepted at one every two core cycles.

Each port has four line buffers of eight rows (``LINES_IN_FLIGHT``), one for
every line read it may have in flight. A line read is in flight from the edge
that loads it into the port's request register until its last beat is loaded
into the beat register, or until its RSP_RETURN row reaches the port, and a
port sends one only while it has fewer than four in flight. A buffer is taken
by the first row of a line and freed with that line's last beat, so every row
that reaches the port finds its buffer, and no bank holds rows for a port,
also while the L1 cache stalls. Four lines let a port stream back to back
while its next line waits in its bank behind a line of another source and the
line after it fills. Lines are streamed in the order of
their first rows, and each line's 16 beats leave without another line's beats
between them. Reads that have an entry but may not be sent wait in order of
acceptance, one queue for each port. Each port has a request register that drives the crossbar, and the first
read of a port goes straight from its input register into it when that queue is
empty, on the edge that takes its entry. A read granted on a ``bank_fall`` edge
is replaced on the next edge, when no grant can occur, so the grant never
reaches the register enables. The two ports take the crossbar request channel
in turn at every ``bank_fall`` edge, so a port whose bank has no request credit
does not hold up the other.

A returned read keeps its miss entry, which is marked until the read is sent
again, and it leaves the lines in flight when its RSP_RETURN row arrives, since
it never took a line buffer. A port sends its marked reads again, lowest entry
first and ahead of its waiting reads and new misses, once ``bank_room`` and
``bank_credit`` of their bank are 1 (design review D2). The port samples both
into flops. The crossbar changes them only at ``bank_fall`` edges, so the
copies are exact in every cycle that ends in a ``bank_fall`` edge, where grants
and withdrawals are decided, and at most one bank cycle old in the cycle
between. The crossbar grants a request only with a credit in hand, so a stale
copy can only move a resend by a cycle.

A read in a port's request register that finds its bank without request
credit at two ``bank_fall`` edges is withdrawn on the next edge, when no grant
can occur. It is marked and sent again as a returned read, and it leaves the
lines in flight at once. The port's reads to other banks then pass it while
write misses hold that bank's queue, which in the workload held the L1P
stream for a whole refill at each of about 70 write misses in the window. A
read whose port has a marked read for the same bank waits until that read is
sent again, so one port's reads of one set keep their order. ``bank_credit``
is 1 while the crossbar holds a request credit of the bank. Misses are still accepted at one every two
core cycles meanwhile, because a new miss takes its entry and waits in its
port's queue. The read is sent again without the ordering
checks below, which it passed before it took its entry. Its entry counts for
``l1d_line_busy`` until its last beat, so a DMA history lookup of the line
waits for a returned read as for any other accepted one.

An L1D read waits at the head of its queue while the write-merge buffer holds a
write to its line, in an entry or in a request register not yet taken by the
crossbar, or while a tracker entry of the DMA port holds its line, and later
L1D requests wait behind it. The buffer exports the lines of its entries and
request registers from flops, and the port compares both of its request
registers against them and against the tracker's lines, so the address does
not travel to the buffer and back within the cycle. A read of a
window quarter whose way is changing waits as well. A read of a quarter in
cache mode is answered with one error beat, placed between two responses.

Each port registers the rows of both paths before they reach its buffers. The
buffer that each registered row goes to is loaded into flops from the rows that
the crossbar hands over, and a first row on path 1 takes the second free buffer
when path 0 also brings a first row. The stream entry given to the crossbar is a
register as well, so the crossbar's selection starts from flops. Each port has a beat
register with a skid register behind it. A beat is made whenever the skid
register is empty, and it goes straight to the beat register when that frees
in the same cycle, so ``l1p_rsp_ready`` and ``l1d_rsp_ready`` steer only the
beat register's enable and the skid register's valid flag. A registered row that the port waits
for is loaded into the beat register at the edge that writes it into its buffer,
and the upper beat follows from the buffer, so a line leaves in 16 consecutive
cycles while the L1 cache holds ready at 1. The latency of an uncontended hit
to a running bank builds up as listed below, in core clock edges after the edge
that accepts the request.

===============================================  ========
Step                                             Edge
===============================================  ========
port request register loaded                     1
crossbar request register loaded (bank_fall)     2 or 3
bank input register (Q)                          3 or 4
bank output register (P)                         11 or 12
response buffer capture                          12 or 13
row register at the port                         13 or 14
line buffer and beat register at the port        14 or 15
first beat transferred                           15 or 16
===============================================  ========

The worse bank phase gives 16 core cycles, which is the specification's limit.

7.2 Write-merge buffer
----------------------

The buffer holds four beats with their byte strobes. A write to a beat that an
entry holds is merged into that entry in the same cycle, and the later bytes
win. At most one entry holds a given beat, since a beat that is held is always
merged. A write with no strobe set is accepted and dropped. A full buffer
refuses every write with bytes, also one that would merge, so that
``write_ready`` depends on the entries' valid flags alone and not on the merge
or drain decision. A refused write stays in the L1D port's request register,
and the buffer frees an entry without it, as below.

Each bank has a request register that drives the crossbar. The oldest entry
of each bank leaves for its bank's register, so rows of one bank leave in the
order they were written and rows of different banks leave independently. A
row that has left the entries is closed to merging, and a later write to it
takes a new entry. A row granted on a ``bank_fall`` edge is replaced on the
next edge, when no grant can occur. The row in a request register still counts
for the ordering queries until the crossbar has taken it, so a line that no
entry and no register holds has no older write of its bank left in the buffer
either. The queries do not look at rows of other banks.

If another entry holds the other beat of the oldest entry's row, both leave as
one row write, which is a full-row write when both carry every strobe. A lone
entry, with no other entry of its bank, waits while it was written in the
previous cycle, because a dirty line arrives as pairs of beats on consecutive
cycles. It also waits while the other beat of its row is offered at the write
port: a full buffer may refuse that beat for several cycles while other banks
drain, and the row would then leave as two partial writes, each a
read-modify-write in the bank. The offered beat needs only an entry freed by
another bank, so the wait ends.

An entry waits while its line is ``snoop_line`` and ``snoop_active`` is 1. An
entry in the SRAM window waits while its quarter is changing. The oldest entry
of a bank is dropped unsent when its quarter is in cache mode, without waiting
for the row in that bank's request register, so it takes no room that a later
write could use. A row in a request register is checked again against the way
state and the snoop, since either may change while it waits for its bank, and
it waits or is dropped there under the same rules. The snoop check of the
request register is registered, because ``snoop_line`` comes from across the
column. The buffer samples ``l1_way_changing`` and ``way_sram`` into flops of
its own, so it follows a way change one cycle late, which the sweep's 16
settling cycles cover.

7.3 Memory-side port
--------------------

The port keeps two notices in hand, oldest first. The oldest sends the 16-beat
write of its victim, if it has one, and then its one-beat read, if the fetch
is wanted. Meanwhile the next notice is taken and its victim rows are
collected, so the write and the read of one miss overlap those of the next,
and the request channel carries a victim beat or a read in every core cycle
while the banks supply the rows. Requests leave in the order of the notices,
so a read never passes a victim write taken before it, and the refills of each
bank return in the order of its notices.

The victim rows wait in a buffer of four beats, two from each row, which takes
a row whenever two beats are free. A bank sends at most one row a bank cycle,
so a notice and its 8 victim rows reach the port in 17 core cycles when the
next notice comes from another bank. That matches the 17 request beats of the
miss (16 write beats and the read), so victims leave at 8 rows in 17 core
cycles, 0.94 rows a bank cycle, when the dirty misses rotate over the banks. The ready to the crossbar, the notice entries and the beat slots
load from registers, and ``mem_req_ready`` steers only the request register's
enable and the port's pointers and flags. The bank of each outstanding read is
kept in a FIFO of eight, and no read is sent while it is full. Pairs of
response beats form the refill rows, which go to the bank at the head of the
FIFO at one row a bank cycle.

7.4 Scan ports
--------------

Of the top's 12 scan chains, chains 0 to 7 run through the partitions, two each, with ``u_bank``\ *b* on ``scan_in[2b+1:2b]`` and
``scan_out[2b+1:2b]``. Chains 8 and 9 are the top's core_clk chains, chain 10
its cfg_clk chain and chain 11 its dma_clk chain. The top's own chains are
stitched at scan insertion, and their outputs are tied to 0 in the RTL.

7.5 DMA port read and write issue
---------------------------------

Read and write bursts issue to the banks through request registers of their
own, one row at a time. Each read row reserves slots in the R FIFO for its
beats when it is issued, in burst order, so rows of several read lines are in
flight at once and may return in any order. A row returns to the slots given
by its burst's start beat, length and burst type, which the tracker keeps for
each entry, since the rows of one burst go to one set of one bank and return
in the order they were sent. The R FIFO's storage is on core_clk and its write
pointer passes a slot only once it holds its beat, one slot a core cycle, so
the DMA side sees the beats in burst order. The first row of a WRAP burst that
starts on a high beat also holds the burst's last beat and reserves the whole
burst. SLVERR beats of a read in error take their slots as they are reserved.
The FIFO holds 32 beats, so that rows of two lines are on their way while a
third line's beats leave (bank-rate goal).

A write row that has left the write stage's request register is not yet in
its bank. It waits at the crossbar, which grants the read stage, the L1 ports
and the other requesters in turn, so a later read of its line can reach the
bank first. The tracker therefore answers a write only once the write's entry
is complete, when the bank has answered every row of the burst and of its
snoop's dirty data. The entries of write bursts wait for their answers in a
queue of four, so writes are answered in burst order and the read bursts in
the tracker do not hold them back.

A read or write burst does not start in a bank while the other stage sends a
burst there. Of two bursts that would start in one bank, the stage that did
not start a burst last goes first. Every DMA row takes one of its bank's
request credits, so read and write rows of one bank would otherwise take those
credits in turn and hold each other back (bank-rate goal).

8 Bank queue and returned misses
================================

A request keeps its slot from its capture until the D stage commits it, so at
one request a bank cycle it holds two slots, in the T and the D stage, beside
the three slots that cover the request credits in flight. The pool therefore
holds ``BANK_QUEUE_DEPTH`` + 3 + 2 slots. With one lookup slot, as in release
1.0, a bank whose queue held two parked misses took four requests in five bank
cycles, so the parked misses set the rate of a stream of row hits.

A miss that finds the queue full cannot wait in a slot without taking a
request credit from the requests behind it, and it cannot park, because the
depth sets how many misses overlap (design review D2). The designs below were
weighed for that case.

=============================  ==============================================  ==========================
Design                         Effect on misses beyond the queue               Cost
=============================  ==============================================  ==========================
waiting slots in the bank      two wait without a credit, a third takes one    two slots, the cells of a
                                                                               queue of depth 4
line reads returned (chosen)   every line read leaves the bank and is sent     no slot, two port bits,
                               again once the queue has room                   crossbar and L1 port logic
writes returned                every write leaves the bank                     rows kept after they are
                                                                               sent, see below
=============================  ==============================================  ==========================

Waiting slots only move the limit. Every miss that the bank keeps needs a slot
of 128 bits of write data, and any number of them can be exceeded, so they cost
what a deeper queue costs and still let the depth set the rate. A returned line
read needs nothing kept, because its miss entry in the L1 ports holds the line
and the identifier until its last beat. Its order is free, as the interface
description section 3.3 shows. The bank returns it with one RSP_RETURN row,
the crossbar hands the row to its L1 port without a line buffer, and the port
gives back the line buffer reserved for it and sends the read again, ahead of
its waiting reads, once ``ctl_miss_room`` of its bank is 1. A read sent again
at once, without that wait, was returned again every round trip and took a
lookup and a response row each time.

Writes from the write-merge buffer are not returned. The buffer lets a row go
when the crossbar takes it, and a returned write would have to be kept until
it is sent again: up to eight rows across the banks at the buffer's full rate,
and an L1D read of the line, which the buffer's ordering query lets go once the
row has left, would have to wait for it as well. A write that misses while the
queue is full therefore waits in its slot and takes a request credit until a
refill frees a parking slot. Such a write is the first row of a line that the
L1 data cache writes without holding it, and the rows behind it of the same
line wait for it in any case.
