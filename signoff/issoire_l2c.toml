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
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "dma_rst_n"]
modes = ["func"]
reason = "reset inputs, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "dma_rst_n"]
modes = ["shift"]
reason = "scan shift bypasses every reset synchronizer; the reset inputs are timed on scan_clk"
