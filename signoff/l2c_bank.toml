# ============================================================================
# l2c_bank.toml : sign-off configuration of the bank partition
# ============================================================================
include = "signoff/l2c_bank.limits.toml"
design  = "designs/l2c_bank.json"

[files]
synth = "build/flow/l2c_bank/1_synth.v"
odb   = "build/flow/l2c_bank/final.odb"
gds   = "build/flow/l2c_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/l2c_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/l2c_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets, derived from the core period in the specification
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["req_*", "rsp_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 9.428]
output_ns = [0.0, 9.428]

# Test pins in both modes and every port in scan shift: 20% of the period,
# with the top's input driver and output load
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

# ----------------------------------------------------------------------------
# Port registers clocked apart
# ----------------------------------------------------------------------------
# The registers behind the request, fill and control inputs, by name
[[timing.offset]]
name = ["in_valid_q*", "in_op_q*", "in_sram_q*", "in_id_q*", "in_addr_q*", "in_wstrb_q*", "in_wdata_q*",
        "fill_valid_q*", "fill_data_q*", "credit_back_q*", "way_alloc_q*", "way_sram_q*"]
reason = "port registers, clocked on a branch of their own next to the bank_clk pin ahead of the partition's other flops and SRAM clock pins, so that they meet the top's late crossing registers within 0.3 ns at the slow corner (clock latency budget of the specification)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
scheme = "reset"
from = ["bank_rst_n"]
modes = ["func"]
reason = "raw core reset, released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["bank_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses the reset synchronizer; the reset input is timed on scan_clk"

# ----------------------------------------------------------------------------
# Runs beyond the bench's twelve
# ----------------------------------------------------------------------------
# The bench takes at most twelve runs, and designs/l2c_bank.json holds twelve,
# so these run in a second build of the same bench. They count for coverage
# and mutants, but not for the bench check or gatesim.
[[extra_bench]]
top = "l2c_bank_tb"
files = ["tb/l2c_bank_tb.sv"]
plusargs = ["+test=reset_noise", "+test=lookup_timing"]
