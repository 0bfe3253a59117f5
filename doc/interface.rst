.. ============================================================================
.. interface.rst : ports, protocols and registers of Issoire-L2C
.. ============================================================================

=================================
Issoire-L2C interface description
=================================

1 Conventions
=============

Every channel is a valid/ready channel. A transfer takes place at a rising
edge of the channel's clock when valid and ready are both 1. Once valid is
raised, valid and the payload must hold until the transfer. Ready may depend
on valid. All addresses are byte addresses. A line is 128 bytes, a row is 16
bytes (128 bits) and a beat is 8 bytes (64 bits). A line has 8 rows and 16
beats, numbered from its lowest address.

Every reset input is active low and asynchronous, and must stay low for at
least two periods of every clock that samples it (core_clk and cfg_clk for
``core_rst_n``, cfg_clk for ``cfg_rst_n``, core_clk for ``dma_rst_n``). Each
clock domain releases its reset through its own two-stage synchronizer, so the logic
behind a reset input leaves reset two or three of its own clock edges after the
input rises. No channel accepts a transfer (its ready output is 0) while the
logic behind it is in reset. The core ports stop at once, and the DMA and
configuration ports as sections 2.6 and 2.7 give.

1.1 Address map
---------------

The address fields are listed in the table below.

=========  ========  =====================================================
Field      Bits      Use
=========  ========  =====================================================
Beat       [3]       64-bit half of the row
Row        [6:4]     128-bit row within the line
Bank       [8:7]     bank number
Set        [14:9]    set within the bank
Tag        [31:15]   17-bit tag
SRAM way   [16:15]   way that serves an address in the SRAM window
=========  ========  =====================================================

The SRAM window is the 128 KB at ``SRAM_BASE`` (0x1000_0000, a package
constant). Quarter *w* of the window (address bits [16:15] equal to *w*) is
served by way *w* of every bank, once way *w* is in SRAM mode. Every address
outside the window is cacheable. An access to a quarter whose way is in cache
mode, or is changing mode, is handled as listed in section 6.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

===============  ===  =====  ====================================================
Port             Dir  Width  Description
===============  ===  =====  ====================================================
core_clk         in   1      core clock, 175 MHz
cfg_clk          in   1      configuration clock, core_clk / 2, rising edges on
                             every other core_clk rising edge
dma_clk          in   1      DMA clock, 100 MHz, asynchronous, may stop
scan_clk         in   1      scan shift clock, 25 MHz
core_rst_n       in   1      core reset, resets every domain but the burst
                             records of the AXI4 and AXI4-Lite slaves
cfg_rst_n        in   1      configuration port reset
dma_rst_n        in   1      DMA port reset
test_mode        in   1      1: every clock from scan_clk, reset synchronizers
                             bypassed, bank stop gates open
scan_en          in   1      1: scan shift
scan_in          in   12     scan chain inputs
scan_out         out  12     scan chain outputs
===============  ===  =====  ====================================================

2.2 L1 program port (core_clk)
------------------------------

The L1 program cache reads whole lines.

================  ===  =====  ===================================================
Port              Dir  Width  Description
================  ===  =====  ===================================================
l1p_req_valid     in   1      line read request
l1p_req_ready     out  1
l1p_req_addr      in   32     byte address, bits [6:0] ignored
l1p_req_id        in   4      request identifier, returned with the response
l1p_rsp_valid     out  1      response beat
l1p_rsp_ready     in   1
l1p_rsp_data      out  64     read data
l1p_rsp_id        out  4      identifier of the request
l1p_rsp_last      out  1      last beat of the response
l1p_rsp_err       out  1      error response, data is zero
================  ===  =====  ===================================================

A normal response is 16 beats, beat 0 first, with ``l1p_rsp_last`` on beat 15.
An error response is a single beat with ``l1p_rsp_err`` and ``l1p_rsp_last``
set. Responses can return in any order, but the beats of one response are never
interleaved with those of another response on the same port. The L1 program
cache must not reuse an identifier while a request with it is outstanding.
A cacheable read that reaches its bank while no way can be allocated (every
way in SRAM mode or changing mode) gets an error response, and ``ERR_LOG``
counts it with way 0.

2.3 L1 data port (core_clk)
---------------------------

The L1 data cache reads whole lines and writes single beats. The request
channel carries both.

================  ===  =====  ===================================================
Port              Dir  Width  Description
================  ===  =====  ===================================================
l1d_req_valid     in   1      request
l1d_req_ready     out  1
l1d_req_write     in   1      0: line read, 1: beat write
l1d_req_addr      in   32     byte address; a read ignores bits [6:0], a write
                              bits [2:0]
l1d_req_id        in   4      read identifier, returned with the response
l1d_req_wdata     in   64     write data
l1d_req_wstrb     in   8      byte strobes of the write
l1d_rsp_valid     out  1      response beat
l1d_rsp_ready     in   1
l1d_rsp_data      out  64
l1d_rsp_id        out  4
l1d_rsp_last      out  1
l1d_rsp_err       out  1
================  ===  =====  ===================================================

Reads follow the rules of the L1 program port. A write is posted: it gets no
response and enters the write-merge buffer when accepted. A write with no
strobe set is accepted and has no effect. The L1 data cache writes a dirty
line back as 16 beat writes with every strobe set. A write that meets a tag
parity error is dropped and logged in ``ERR_LOG``. A cacheable write that
reaches its bank while no way can be allocated is dropped, and ``ERR_LOG``
counts it with way 0. A write to an SRAM window quarter in cache mode is
dropped and logged nowhere, as for reads (section 6).

2.4 L1 snoop port (core_clk)
----------------------------

The DMA port snoops the L1 data cache through this port.

================  ===  =====  ===================================================
Port              Dir  Width  Description
================  ===  =====  ===================================================
snp_req_valid     out  1      snoop request
snp_req_ready     in   1
snp_req_addr      out  32     line address, bits [6:0] zero
snp_req_inv       out  1      0: write back dirty data and keep the line clean;
                              1: write back dirty data and invalidate the line
snp_rsp_valid     in   1      snoop response beat
snp_rsp_ready     out  1
snp_rsp_dirty     in   1      1: the line was dirty and this beat carries data
snp_rsp_held      in   1      1: the L1 data cache holds the line after the snoop
snp_rsp_data      in   64     dirty data, beat order
snp_rsp_last      in   1      last beat of the response
================  ===  =====  ===================================================

A clean or absent line is answered with one beat, ``snp_rsp_dirty`` = 0 and
``snp_rsp_last`` = 1. A dirty line is answered with 16 beats of the whole line,
``snp_rsp_dirty`` = 1 on each, ``snp_rsp_last`` on beat 15. ``snp_rsp_held``
is sampled on the last beat. At most one snoop is outstanding. A snoop of a
line that the L1 data cache is writing back is answered only after the last
beat of that write has been accepted.
The L1 data cache forms its answer, and changes the line's state, in the cycle
its first answer beat is accepted. A write of the line on the L1 data port is
accepted in that cycle at the earliest, because the write-merge buffer starts
to hold the line's writes one cycle after a dirty first beat.

2.5 Memory-side port (core_clk)
-------------------------------

The memory-side port reads and writes whole lines of the next level, in order.

================  ===  =====  ===================================================
Port              Dir  Width  Description
================  ===  =====  ===================================================
mem_req_valid     out  1      request beat
mem_req_ready     in   1
mem_req_write     out  1      0: line read (one beat), 1: line write (16 beats)
mem_req_addr      out  32     line address, bits [6:0] zero, on every beat
mem_req_wdata     out  64     write data, beat order
mem_req_last      out  1      last beat of the request
mem_rsp_valid     in   1      read data beat
mem_rsp_ready     out  1
mem_rsp_data      in   64
mem_rsp_last      in   1      last beat of a line
================  ===  =====  ===================================================

A read is one request beat with ``mem_req_last`` set, and its 16 response beats
return in request order. A write is 16 request beats and gets no response.
The next level must complete requests in the order it accepts them, so a read
accepted after a write to the same line returns the written data.

2.6 DMA port (dma_clk)
----------------------

The DMA port is an AXI4 slave with 64-bit data and 4-bit identifiers. It
carries the AXI4 signals below, each named ``dma_`` and the AXI4 name in lower
case.

==========================================================  ===========================
Signals                                                     Notes
==========================================================  ===========================
awid[3:0] awaddr[31:0] awlen[7:0] awsize[2:0] awburst[1:0]  write address
awvalid awready
wdata[63:0] wstrb[7:0] wlast wvalid wready                  write data
bid[3:0] bresp[1:0] bvalid bready                           write response
arid[3:0] araddr[31:0] arlen[7:0] arsize[2:0] arburst[1:0]  read address
arvalid arready
rid[3:0] rdata[63:0] rresp[1:0] rlast rvalid rready         read data
==========================================================  ===========================

INCR and WRAP bursts of 1 to 16 beats with ``awsize``/``arsize`` = 3 are
served. The port accepts up to eight read bursts and four write bursts that
have not completed. Read data and write responses return in the order the
bursts were accepted, whatever their identifiers. A write response is given
only once the bank has written every row of the burst, so a read of its bytes
that any port accepts after the B handshake returns the written data. A burst
gets SLVERR on every beat (read data zero, writes dropped) when any of these
holds: its size is not 3, its burst type is FIXED or reserved, it is a WRAP
burst whose length is not 2, 4, 8 or 16 or whose address is not aligned to 8
bytes, it leaves its 128-byte line, or it touches an address outside the SRAM
window or a quarter in cache mode. A burst to a quarter whose way is changing
mode waits until the change has finished. A DMA access never reaches a cache
way.

Before a DMA read of a line, the L1 data cache is snooped with
``snp_req_inv`` = 0, and before a DMA write with ``snp_req_inv`` = 1. Dirty data
returned by the snoop is written to the bank before the DMA access. A snoop is
skipped when the snoop history records that the L1 data cache does not hold the
line. A snoop answered with ``snp_rsp_held`` = 0 records its line, and the
history keeps its four latest records.

When ``dma_rst_n`` falls, every ready and valid output of the port falls at
once, since dma_clk may be stopped. When ``core_rst_n`` falls, the ready
outputs fall just after the second rising edge of dma_clk that follows (the
third when the synchronizer's first stage resolves late), also when dma_clk
stops before the fall and starts again after the rise. A burst taken on those
edges counts as accepted before the reset and is answered with SLVERR. Read
beats and write responses raised on the first two rising edges of dma_clk
after ``core_rst_n`` falls (three when the first stage resolves late) carry
the bank's answer.

2.7 Configuration port (cfg_clk)
--------------------------------

The configuration port is an AXI4-Lite slave with 32-bit data and a 12-bit
address: ``cfg_awaddr[11:0] cfg_awvalid cfg_awready cfg_wdata[31:0]
cfg_wstrb[3:0] cfg_wvalid cfg_wready cfg_bresp[1:0] cfg_bvalid cfg_bready
cfg_araddr[11:0] cfg_arvalid cfg_arready cfg_rdata[31:0] cfg_rresp[1:0]
cfg_rvalid cfg_rready``. The registers are listed in section 5.

When ``cfg_rst_n`` falls, every ready and valid output falls at once, and a
transfer taken before it is done whole or lost. When ``core_rst_n`` falls, the
ready outputs fall just after the second rising edge of cfg_clk that follows
(the third when the synchronizer's first stage resolves late), and a transfer
taken before it is answered with SLVERR. An answer raised on the first rising
edge of cfg_clk after ``core_rst_n`` falls (the second when the first stage
resolves late) is the core's own.

3 Partition interface (l2c_bank)
================================

The bank partition is clocked by ``bank_clk`` alone. Every input and output is
registered at the partition edge. The top drives bank inputs from registers that
load only on core_clk edges where bank_clk_div falls, and samples bank outputs
only on those edges, so every crossing is timed in one core period.

=================  ===  =====  ==================================================
Port               Dir  Width  Description
=================  ===  =====  ==================================================
bank_clk           in   1      bank clock (gated, or scan_clk in test mode)
bank_rst_n         in   1      raw core_rst_n; synchronized inside
test_mode          in   1      bypasses the reset synchronizer
scan_en            in   1
scan_in            in   2
scan_out           out  2
req_valid          in   1      request, one per bank cycle at most
req_op             in   3      operation (table below)
req_sram           in   1      1: SRAM window access, way in req_addr[12:11]
req_addr           in   28     byte address bits [31:4]
req_id             in   7      destination in [6:4] (DEST_L1P 0, DEST_L1D 1,
                               DEST_WMB 2, DEST_DMA 3, DEST_CFG 4, DEST_MEM 5),
                               requester index in [3:0]
req_wdata          in   128    row write data
req_wstrb          in   16     row byte strobes
req_fill_valid     in   1      refill row, one per bank cycle at most
req_fill_data      in   128    refill data, rows 0 to 7 of the line in order
rsp_valid          out  1      response row, one per bank cycle at most
rsp_kind           out  2      RSP_DATA 0, RSP_NOTE 1, RSP_VICTIM 2, RSP_RETURN 3
rsp_id             out  7      identifier of the request
rsp_last           out  1      last row of the response
rsp_err            out  1      tag parity error; rsp_data[7:0] = {way, set}
rsp_data           out  128
ctl_way_sram       in   4      ways in SRAM mode: never looked up or allocated
ctl_way_alloc      in   4      ways that may be chosen as victims
ctl_line_return    in   1      1: a line read that finds the queue full may be
                               returned (section 3.3)
ctl_rsp_credit     in   1      one response credit returned this bank cycle
ctl_req_credit     out  1      one request credit returned this bank cycle
ctl_miss_room      out  1      the queue has room for another miss
ctl_idle           out  1      bank idle with all response credits home
ctl_row_toggle     out  1      inverts once for each bank cycle with a row access
=================  ===  =====  ==================================================

The operations are listed below. A set/way operation takes the set from
``req_addr[10:5]`` (address bits [14:9]) and the way from ``req_addr[12:11]``
(address bits [16:15]).

=============  ====  ==========================================================
Operation      Code  Response
=============  ====  ==========================================================
OP_READ_LINE   0     8 RSP_DATA rows, row 0 first, rsp_last on row 7
OP_READ_ROW    1     1 RSP_DATA row
OP_WRITE_ROW   2     1 RSP_DATA completion, data zero
OP_CLEAN       4     set/way: write back if valid and dirty, keep it clean;
                     1 RSP_DATA completion
OP_FLUSH       5     set/way: write back if valid and dirty, then invalidate;
                     1 RSP_DATA completion
OP_INVAL       6     set/way: invalidate, no write-back; 1 RSP_DATA completion
=============  ====  ==========================================================

An error (tag parity) replaces the whole response by one RSP_DATA row with
``rsp_err`` and ``rsp_last`` set.

3.1 Credits
-----------

The top leaves reset with no request credits. After its reset and tag
initialization, the bank returns three request credits, one each bank cycle,
and afterwards one for each request that leaves its landing buffer. The top
sends a request only with a credit in hand. The bank starts with four response
credits, spends one for each response row, and starts a data read, a write
completion or a notice only with a credit in hand. The top returns one credit
for each row, at most one each bank cycle, and at the latest once it has
forwarded the row. Refill rows need no credit: the bank writes each into
the data macros in the bank cycle after it arrives, ahead of queued requests.

The bank ignores ``req_valid`` and ``req_fill_valid`` while it is in reset,
which lasts until its synchronizer releases on the second ``bank_clk`` edge
after ``bank_rst_n`` rises. A request in the input register is work, so
``ctl_idle`` is 0 from the edge after the request is captured.

3.2 L2 miss and victim
----------------------

A cacheable request that misses chooses a victim by true LRU among the ways in
``ctl_way_alloc`` and not in ``ctl_way_sram``, invalid ways first, and parks in
the queue. If the victim is valid and dirty, the bank first reads its 8 rows
into the line buffer. It then sends one RSP_NOTE row with destination
DEST_MEM: ``rsp_data[31:0]`` the line to fetch, ``rsp_data[63:32]`` the victim's
line, ``rsp_data[64]`` fetch wanted, ``rsp_data[65]`` victim follows. When the
victim follows, 8 RSP_VICTIM rows follow the notice without a gap in the
bank's response order, the last with ``rsp_last``. A notice without a victim
has ``rsp_last``. A notice and its victim rows carry DEST_MEM and the
requester index of the request that caused them in ``rsp_id``. OP_CLEAN and OP_FLUSH of a dirty line send a notice with
fetch 0 and victim 1, then the victim rows, then their completion. The refill
rows for the bank's fetches arrive in the order of its notices. When the 8th
row is written, the tag is written valid and clean, and the parked request is
served as if it had hit. A refill never waits on a queue credit or on its
victim.

Among several invalid ways the lowest-numbered is chosen. A hit or a refill
makes its way the most recently used, and set/way operations and SRAM accesses
leave the order unchanged.

If no way may be allocated (every way in SRAM mode or leaving), a cacheable
request is answered with an error row that has ``rsp_data[8]`` set and the set
in ``rsp_data[5:0]``. A parity error row has ``rsp_data[8]`` clear.

3.3 Order inside a bank
-----------------------

Requests to one set are served in the order the bank received them. Requests
to different sets can pass a request that waits for its refill.

The queue holds ``BANK_QUEUE_DEPTH`` misses, parked for their refills or
waiting for the miss engine. When ``ctl_line_return`` is 1, a cacheable
OP_READ_LINE that misses while the queue is full is returned instead of
waiting: it gets one RSP_RETURN row with its identifier, ``rsp_last`` set and
data zero, and leaves the bank, so it holds no slot and no request credit. Its
source sends it again as a new request. A read is looked up only as the oldest
request of its set in the bank, so every write that reached the bank before it
is done when it is returned, and sent again it can only see newer data. The
return therefore moves the read only behind later requests, which is free for
a read. ``ctl_miss_room`` is 1 while the queue has room for another miss, and a
source sends a returned read again only then. A read sent on it can still find
the queue taken by another miss and be returned again. Writes, set/way
operations, and every request while ``ctl_line_return`` is 0, wait in the bank
for a parking slot. A bank issues
one macro access in every bank cycle while it holds work that can go, with no
bubble between reads and writes. A request with no older request of its own
set in the bank is looked up in the bank cycle after its capture, unless a tag
write or a read-modify-write holds the tag macros, so a hit
then takes as many bank cycles to its first response row as on an idle bank,
also while misses of other sets wait for their refills. Hits to one set that
arrive in consecutive bank cycles are answered in consecutive bank cycles. A write that makes a clean line dirty also
writes its tag macro, which is single-port, so it may delay the next lookup by
one bank cycle.

3.4 Tag storage
---------------

The two 64x64 tag macros are indexed by set. Macro 0 holds ways 0 and 1, macro
1 ways 2 and 3, 20 bits a way at bits [19:0] and [39:20]: tag[16:0], valid,
dirty and even parity over the other 19 bits. A tag write drives the macro's bit
masks so that it changes only its own way's 20 bits. After every reset the bank
writes all 64 sets of both tag macros invalid, with good parity, before it
returns its first request credit, and reports itself busy until then.

4 Clock stop and restart
========================

Each bank clock is stopped by its gate after 16 bank cycles in which
``ctl_idle`` is 1 and the top holds no request, refill or credit for that bank.
A request, a refill or a credit return for a stopped bank raises the gate
enable on the core edge that loads it, so the first gated edge captures it and
the first tag read follows one bank cycle later. A bank reports idle only with
its four response credits home, so a credit is never returned to a stopped
bank.

5 Registers
===========

The registers lie in the configuration port's address space and live in the
core domain. Unlisted addresses answer DECERR. Reads of write-only fields
return zero, and writes to read-only registers are ignored with OKAY.

=========  ===========  ====  =====================================================
Offset     Name         Type  Fields
=========  ===========  ====  =====================================================
0x000      ID           RO    [31:0] 0x4C32_0100
0x004      WAY_MODE     RW    [3:0] requested mode per way, 1 = SRAM; reset 0
0x008      STATUS       RO    [3:0] way in SRAM mode, the old mode while the
                              way changes; [7:4] way changing;
                              [8] cache operation busy; [12:9] bank clock running
0x00C      CACHE_OP     WO    [1:0] operation: 1 clean, 2 flush, 3 invalidate;
                              [7:4] way mask
0x010      ERR_LOG      RW1C  [0] valid; [2:1] bank; [8:3] set; [10:9] way;
                              [31:16] errors counted, saturating; write 1 to [0]
                              clears the register
0x014      RATE_CTRL    RW    write [0] = 1: start a window; read [0] window
                              open, [1] window closed with counts held
0x018      RATE_WINDOW  RO    [12:0] bank cycles counted in the window
0x020      RATE_ROWS0   RO    [12:0] row accesses of bank 0 in the window
0x024      RATE_ROWS1   RO    [12:0] row accesses of bank 1 in the window
0x028      RATE_ROWS2   RO    [12:0] row accesses of bank 2 in the window
0x02C      RATE_ROWS3   RO    [12:0] row accesses of bank 3 in the window
=========  ===========  ====  =====================================================

A read returns every register as it stood before the core_clk edge that takes
the read. A write acts only when ``wstrb[0]`` is set. A write to WAY_MODE or
CACHE_OP while a way change or a cache operation is in progress answers SLVERR,
whatever its strobes, and has no effect. A cache operation acts on the masked
ways that are in cache mode, and operation 0 does nothing. ERR_LOG keeps the
first error until cleared and counts all: tag parity errors, and cacheable L1
accesses that found no way to allocate, which it records with way 0.
Registers are addressed by whole words, so an offset that is not a multiple of
4 answers DECERR.

The core side takes a read or a write on the core_clk edge after the cfg_clk
edge that passes it over, and the cfg_clk edge that raises ``cfg_rvalid`` or
``cfg_bvalid`` comes three core cycles after the edge that takes it.
STATUS[9 + *n*] is the enable of bank *n*'s clock gate on the core_clk edge
that takes the read. It reads 1 exactly when bank *n*'s clock rises on the latest
rising edge of bank_clk_div at or before that core_clk edge. Work for a
stopped bank wakes it wherever the work was queued, including an L1 port, the
write-merge buffer or the DMA port before the bank's traffic was paused. The
bit then reads 1 from the bank's first restarted edge (section 4), so a bank
that was seen stopped when the read was sent can read 1.

5.1 Bank access counters
------------------------

The bank access counters measure the bank rate. A row access is a bank cycle
in which a bank's data macros are enabled to move a row to or from a
requester, a refill or a victim. The read of a read-modify-write moves no row
and is not counted, so a bank busy with partial writes counts half its cycles.
Each partition reports its row accesses on ``ctl_row_toggle``.

Bank cycle *k* runs from the *k*-th rising edge of bank_clk_div (bank edge
*k*) to bank edge *k* + 1, on which the data macros act. For a row access in
bank cycle *k*, ``ctl_row_toggle`` inverts on bank edge *k* + 2, and the top
samples it on the core_clk edge where bank_clk_div next falls.

A start is a write to RATE_CTRL with ``wstrb[0]`` set and ``wdata[0]`` = 1.
The core side takes it on the core_clk edge three core cycles before the
cfg_clk edge that raises ``cfg_bvalid``, and clears the five counts there. The
window opens on the next rising edge of bank_clk_div, bank edge *s*. That is
two core cycles before the edge that raises ``cfg_bvalid`` when bank_clk_div
rises with cfg_clk, and one core cycle before it otherwise. The window closes
on bank edge *s* + 4,096, on the same edges for all four banks whether their
bank clocks run or not. RATE_WINDOW counts the bank edges after edge *s* and
then reads 4,096.

RATE_ROWSn counts the row accesses of bank *n* in bank cycles *s* to
*s* + 4,095, which are those whose toggle inverts on bank edges *s* + 2 to
*s* + 4,097, so the toggle's lag is taken alike at the opening and at the
closing edge. A row access in cycle *s* - 1 or *s* + 4,096 is not counted. A
bank whose clock is stopped adds nothing.

RATE_CTRL[0] reads 1 from the core_clk edge that takes the start until the
counts are complete, on bank edge *s* + 4,098. RATE_CTRL[1] reads 1 from that
edge until the next start, and the counts are held until then. A start while
RATE_CTRL[0] reads 1 answers SLVERR and has no effect. Any other write to
RATE_CTRL answers OKAY and does nothing.

The counters live in the core domain and are cleared by ``core_rst_n``, which
also ends an open window with RATE_CTRL reading 0. ``cfg_rst_n`` alone leaves
them and an open window running.

The bank rate in MB/s is 1,400 times the sum of the four RATE_ROWSn counts
divided by RATE_WINDOW, in integer arithmetic, since a row of 16 bytes in each
87.5 MHz bank cycle is 1,400 MB/s. One access in every bank cycle of every
bank gives exactly 5,600.

6 Concurrent requests and their outcome
=======================================

This section lists every case in which requests meet on one address or
resource, with the outcome or the statement that the order is free.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
L1P and L1D reads of one line              order free; both get the line as in L2
L1D read after L1D write to its line       the read waits until every write to its line in
                                           the write-merge buffer has been taken by the
                                           crossbar; rows of one bank leave in the order
                                           written, so every older write of the line's bank
                                           has been taken before them, and writes of other
                                           banks are not waited for; the read returns the
                                           written data
two L1D writes to one beat                 the later write's bytes win
L1D writes that complete a row             merged and sent as one full-row write
DMA access after an L1D write to its line  waits until every write to its line in the
                                           write-merge buffer has been taken by the crossbar,
                                           and with them every older write of the line's
                                           bank, at its history lookup and again before its
                                           first row is sent; a write accepted but not yet in
                                           the buffer counts; writes of other banks are not
                                           waited for
L1D read of a line with a DMA access that  the read is sent to its bank only once the DMA
has looked up the snoop history            access and the dirty data of its snoop are done in
                                           the bank, also when a DMA reset drops the access
DMA access to a line with an L1D read in   the history lookup waits until every L1D read of
flight                                     the line accepted up to its cycle has delivered its
                                           last beat; L1D reads accepted later wait for the
                                           DMA access
snoop history and an L1D read              an accepted L1D read removes the line's record; no
                                           record is written for a snoop if an L1D read of the
                                           line was accepted in or after the cycle of the
                                           history lookup
L1D write to a line being snooped          the write leaves the buffer only after the dirty
                                           data of the snoop has been sent to the bank
DMA write and dirty L1D data               the snoop writes back and invalidates; the dirty
                                           line is written to the bank before the DMA write,
                                           and is kept even if a DMA reset drops the write
DMA write, then a DMA read or an L1P read  the read returns the written data
of its line issued after the write
response
DMA read and DMA write of one line, both   order free
open
L2 miss whose victim is dirty              victim write to memory is sent before the read of
                                           the miss; a later read of the victim's line is
                                           sent after the victim's last beat
two misses to one set in a bank            served one after the other, in arrival order
requests to one bank from several ports    order free between ports; one port's requests to one
                                           set keep their order
responses of several banks to one port     one line at a time; order free
L1 access accepted before a WAY_MODE       completes as without the change; the change first
write that changes a way                   waits for the earlier DMA bursts to its quarters
                                           while both L1 request channels still take
                                           requests; l1p_req_ready and l1d_req_ready then
                                           fall on the core_clk edge one core cycle after the
                                           one that raises the write's cfg_bvalid, or on the
                                           fifth core_clk edge after the DMA port takes the
                                           bank's answer to the last row of those bursts if
                                           that is later, and requests accepted up to and on
                                           that edge are the earlier ones;
                                           the change waits until every earlier L1 read has
                                           delivered its last beat and every earlier L1D
                                           write is done in its bank, and only then do its
                                           ways leave victim choice and its window quarters
                                           hold L1 accesses; the ready outputs return to 1
                                           on the next core_clk edge; DMA accesses and
                                           STATUS see the change from the core_clk edge
                                           that takes the write, three core cycles before
                                           the one that raises cfg_bvalid
DMA burst to a window quarter whose way    completes as without the change; a DMA burst to a
changes, accepted before the WAY_MODE      changing quarter passes its history lookup only
write                                      after the change ends, and bursts that passed it up
                                           to the edge on which DMA accesses see the change
                                           are the earlier ones; the change waits until every
                                           row of every earlier burst to a changing quarter has
                                           been answered by its bank before it holds the L1
                                           request channels, since such a burst can wait for
                                           a snoop that the L1 data cache answers only after
                                           a write-back (section 2.4); its ways leave victim
                                           choice and its set operations start only after the
                                           earlier L1 accesses are done as well; bursts to
                                           other quarters are not held and not waited for
way change to SRAM under traffic           the way leaves victim choice in every bank, refills
                                           already bound for it finish, then every set is
                                           flushed; window accesses to the quarter wait
way change to cache                        every set of the way is invalidated, then it is
                                           offered for allocation
access to a window quarter in cache mode   error response (L1: one beat with err, DMA: SLVERR),
                                           logged nowhere
L1D write to a window quarter in cache     dropped as soon as it is the oldest entry of its
mode behind a row that waits for its bank  bank in the write-merge buffer, without waiting for
                                           the row in that bank's request register, so it
                                           takes no room that a later write could use; a row
                                           of such a quarter in a request register is dropped
                                           there
cacheable L1 access while no way can be     a read gets an error response (one beat with err), a
allocated (every way in SRAM mode or       write is dropped; ERR_LOG records bank, set and
changing mode)                             way 0
tag parity error                           the access gets an error response and is not
                                           refilled, the way is written invalid, ERR_LOG
                                           records bank, set and way
bank clock stop with a request arriving    the request is captured by the first gated edge
core_rst_n alone                           every domain but the burst records of the AXI4 and
                                           AXI4-Lite slaves is reset; the cache is emptied
                                           (tags invalid, dirty data lost), ways return to
                                           cache mode; the slaves answer every beat of an
                                           accepted read burst with SLVERR and data zero, and
                                           every accepted write with SLVERR once its W beats
                                           are taken, before they accept again
cfg_rst_n alone                            only the AXI4-Lite slave is reset; register state
                                           and operations in progress are kept; a transfer
                                           accepted but not answered is lost
dma_rst_n alone                            the DMA port stops accepting, drops queued requests
                                           that have not reached a bank, lets issued bank
                                           accesses and snoops complete and drops their
                                           responses; no L1, memory or configuration
                                           transaction is affected
=========================================  ====================================================
