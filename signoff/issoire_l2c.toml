# ============================================================================
# issoire_l2c.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/issoire_l2c.limits.toml"
design  = "designs/issoire_l2c.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/issoire_l2c/1_synth.v"
odb   = "build/flow/issoire_l2c/final.odb"
gds   = "build/flow/issoire_l2c/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/issoire_l2c_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/issoire_l2c_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "l2c_bank"
lef = "build/flow/l2c_bank/l2c_bank.lef"
gds = "build/flow/l2c_bank/final.gds"
lib = { slow = "build/flow/l2c_bank/l2c_bank_slow.lib", typical = "build/flow/l2c_bank/l2c_bank_typ.lib", fast = "build/flow/l2c_bank/l2c_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_bank*.bank_rst_n"]
reason = "each partition releases the reset through its own two-stage synchronizer on bank_clk (l2c_reset_sync in l2c_bank), which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "dma_rst_n"]
modes = ["func"]
reason = "reset inputs, asserted asynchronously. Release: every domain releases through a two-stage synchronizer on its own clock. Assertion: a domain's own logic clears at once (core domain, AXI4 slave and its link flag on dma_rst_n, since dma_clk may stop, and the AXI4-Lite slave's ready and valid outputs on cfg_rst_n), and every copy that clears flops read on a clock that the reset leaves running samples the input through two flops on the reader's clock (l2c_reset_sync_clocked: cfg_rst_n and core_rst_n on cfg_clk, core_rst_n on core_clk for the configuration answer, dma_rst_n on core_clk), so those flops clear just after a reader's edge and never between its edges; the DMA domain's copy of core_rst_n (l2c_reset_catch) clears a catch flop at once, which two flops on dma_clk pass out, and sets it again only once the core domain has seen the copy low, so a pulse while dma_clk is stopped still reaches the DMA domain on its first edges; both halves of the DMA FIFOs clear together from the AND of the DMA and core copies, so no Gray pointer jumps while the other half's synchronizer samples it (specification, section 5)"

[[crossing]]
scheme = "other"
from = ["u_cru.u_dma_rst_core_sync.u_stage2", "u_cru.u_dma_core_rst_sync.u_stage2"]
to = ["u_cru.u_core_link_rst_sync.u_stage*", "u_cru.u_dma_link_rst_sync.u_stage*"]
reason = "the DMA link reset: the AND of the core_clk and dma_clk copies, each already asserted on its own clock's edge, asserts both link synchronizers at once and is released by each of them on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "dma_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses every reset synchronizer; the reset inputs are timed on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.u_*_fifo.wr_gray_q", "u_dma_port.u_*_fifo.rd_gray_q"]
reason = "the DMA port's asynchronous FIFOs pass their Gray-coded pointers through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.u_bdone_fifo.wr_bin_kept[2]", "u_dma_port.u_read_cmd_fifo.wr_bin_kept[2]", "u_dma_port.u_write_cmd_fifo.wr_bin_kept[2]",
        "u_dma_port.u_wbeat_fifo.rd_bin_q[5]", "u_dma_port.u_wbeat_fifo.wr_bin_kept[5]",
        "u_dma_port.u_rbeat_fifo.rd_bin_q[5]", "u_dma_port.u_rbeat_fifo.wr_bin_q[5]"]
reason = "top bits of Gray-coded FIFO pointers: a Gray pointer's top bit equals its binary count's, so synthesis keeps one flop for both, and the bit passes through the pointer's two-stage synchronizer like the others"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.u_track.linked"]
reason = "level flag of the DMA tracker, passed to dma_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cru.dma_core_rst_seen_q", "u_cru.u_dma_core_rst_sync.u_stage2"]
reason = "handshake of the DMA domain's copy of core_rst_n: the core domain's flag that it has seen the copy low passes to dma_clk, and the copy to core_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dma_port.u_*_fifo.store_q"]
reason = "FIFO words, written one cycle before the write pointer moves and read only where the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Structure: constant outputs and unread inputs that the interface defines
# ----------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["snp_req_addr[0]", "snp_req_addr[1]", "snp_req_addr[2]", "snp_req_addr[3]",
         "snp_req_addr[4]", "snp_req_addr[5]", "snp_req_addr[6]"]
reason = "line addresses of 128-byte lines: the interface specification gives bits [6:0] as zero"

[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]",
         "mem_req_addr[4]", "mem_req_addr[5]", "mem_req_addr[6]"]
reason = "every memory-side request is line aligned: the interface specification gives bits [6:0] as zero on every beat"

[[allow]]
what = "constant_output"
names = ["dma_bresp[0]", "dma_rresp[0]"]
reason = "the DMA port answers OKAY or SLVERR only, whose low response bit is zero"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]"]
reason = "no register of the register map has a field in bits [15:13] (ID reads 0x4C32_0100, STATUS ends at bit 12, ERR_LOG's count starts at bit 16)"

[[allow]]
what = "unread_input"
names = ["l1p_req_addr[0]", "l1p_req_addr[1]", "l1p_req_addr[2]", "l1p_req_addr[3]",
         "l1p_req_addr[4]", "l1p_req_addr[5]", "l1p_req_addr[6]"]
reason = "the L1 program port reads whole lines: the interface specification has it ignore bits [6:0]"

[[allow]]
what = "unread_input"
names = ["l1d_req_addr[0]", "l1d_req_addr[1]", "l1d_req_addr[2]"]
reason = "the L1 data port writes whole 8-byte beats with byte strobes and reads whole lines: bits [2:0] are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
         "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable field lies in the low byte and a write acts only when wstrb[0] is set (register map of the interface specification)"

# ----------------------------------------------------------------------------
# Runs beyond the bench's twelve
# ----------------------------------------------------------------------------
# The bench takes at most twelve runs, and designs/issoire_l2c.json holds
# twelve, so the cases of the protocol models, the sweep of the history
# lookup cycle, the dropped write, the write completion cases and the reset
# pins in test mode run in a second build of the same bench. They count for
# coverage and mutants, but not for the bench check or gatesim.
[[extra_bench]]
top = "issoire_l2c_tb"
files = ["tb/l2c_ref_model.sv", "tb/issoire_l2c_tb.sv"]
plusargs = ["+test=model_findings", "+test=lookup_cycle", "+test=write_drop", "+test=dma_bresp_order",
            "+test=way_change_writes", "+test=way_change_dma", "+test=way_change_snoop", "+test=way_change_edge",
            "+test=test_mode_resets", "+test=dma_clk_stop_core_reset", "+test=dma_reset_readies",
            "+test=cfg_reset_answers"]
