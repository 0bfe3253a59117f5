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
l2c_reset_sync      clk, rst_in_n, test_mode, rst_out_n               two flops; test_mode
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
core cycle that ends with a falling edge of ``bank_clk_div``. It is a core_clk
flop that toggles with the divider from the same reset. Every core_clk register
that drives a bank input loads only when ``bank_fall`` is 1, and every core_clk
register that captures a bank output loads only when ``bank_fall`` is 1. A bank
register therefore never samples a value that changes on its own edge, and the
top never samples a bank output on the edge that changes it. Each such transfer
is timed in one core period with no exception.

3 Requester ports of the crossbar
=================================

The crossbar has one requester port for each of the L1 ports unit (line reads
of both L1 ports), the write-merge buffer, the DMA port and the configuration
port. Each is a valid/ready channel in the core domain:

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

The prefixes are ``l1``, ``wmb``, ``dma`` and ``cfg``. A request taken by the
crossbar is sent to its bank in the order taken, and requests of one requester
to one bank keep their order. The crossbar arbitrates round robin between
requesters for each bank. It loads a bank's request register in the cycle it
takes a request for an idle bank, and raises that bank's wake request in the
same cycle.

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
The crossbar gives a destination all rows of one response (up to its
``last``) from one bank before it serves another bank, and it returns a response
credit to a bank for each row taken. Every requester issues a read only when it
can take the whole response, so no destination blocks a bank indefinitely.

4 Refill channel
================

The memory-side port sends refill rows to the crossbar, which loads them into
the bank's refill register on the next ``bank_fall`` edge:
``fill_valid``, ``fill_ready``, ``fill_bank[1:0]``, ``fill_data[127:0]``. The
crossbar takes at most one refill row per bank cycle for each bank.

5 Signals between units
=======================

Snoop and ordering queries between the L1 ports unit, the write-merge buffer and
the DMA port are combinational and all in the core domain.

=========================  ==========  ===============================================
Signal                     From        Meaning
=========================  ==========  ===============================================
l1d_accept_valid           l1_port     an L1D line read was accepted this cycle
l1d_accept_line[24:0]      l1_port     its line address, bits [31:7]
dma_query_line[24:0]       dma_port    line of the DMA access that wants to snoop or
                                       to be sent to its bank
l1d_line_busy              l1_port     an accepted L1D read of dma_query_line has not
                                       delivered its last beat
wmb_line_busy              wmb         the buffer holds a write to dma_query_line
l1d_query_line[24:0]       l1_port     line of the L1D read that wants to be sent
dma_line_busy              dma_port    a DMA access to l1d_query_line has been snooped
                                       or sent and is not complete in its bank
wmb_query_line[24:0]       l1_port     same as l1d_query_line
wmb_older_busy             wmb         the buffer holds a write to wmb_query_line
=========================  ==========  ===============================================

The configuration port gives the way state to the others: ``way_sram[3:0]``
(way in SRAM mode), ``way_alloc[3:0]`` (way may be allocated) and
``way_changing[3:0]`` (accesses to that window quarter wait). The crossbar gives
the configuration port the error log: ``err_valid``, ``err_bank[1:0]``,
``err_set[5:0]``, ``err_way[1:0]``, from each RSP_DATA row with ``rsp_err`` that
it forwards. The clock and reset unit gives ``bank_running[3:0]`` for STATUS.

6 Clock and reset unit
======================

==========================  ====================================================
Output                      Meaning
==========================  ====================================================
core_clk_int                core_clk, or scan_clk in test mode
cfg_clk_int, dma_clk_int    alike
bank_clk[3:0]               gated divided clock, or scan_clk in test mode
core_rst_sync_n             core_rst_n synchronized to core_clk_int
cfg_rst_sync_n              cfg_rst_n and core_rst_n synchronized to cfg_clk_int
cfg_core_rst_sync_n         core_rst_n alone, synchronized to cfg_clk_int
dma_rst_sync_n              dma_rst_n and core_rst_n synchronized to dma_clk_int
dma_core_rst_sync_n         core_rst_n alone, synchronized to dma_clk_int
dma_rst_core_sync_n         dma_rst_n synchronized to core_clk_int
bank_fall                   see section 2
bank_running[3:0]           gate enable of each bank
==========================  ====================================================

Input ``bank_wake[3:0]`` from the crossbar is 1 while it holds a request, a
refill or an unreturned credit for the bank, or its request register is loaded
this cycle. Input ``bank_idle[3:0]`` is the bank's ``ctl_idle`` as captured by
the crossbar. The gate enable of bank *b* rises with ``bank_wake[b]`` and falls
after 16 bank cycles with ``bank_idle[b]`` 1 and ``bank_wake[b]`` 0. It is 1 out
of reset.

The divider ``bank_clk_div`` is a core_clk flop held at 0 in reset; its first
rising edge follows the first core_clk edge after the core reset is released.
The SDC defines ``bank_clk_div`` at the output of the clock buffer after it,
and ``bank_clk0`` to ``bank_clk3`` at the output of each bank's clock
multiplexer.
