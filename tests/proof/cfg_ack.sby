# ============================================================================
# cfg_ack.sby : the configuration slave's ~ack term is redundant
# ============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang l2c_pkg.sv l2c_cfg_slave.sv l2c_cfg_regs.sv
expose l2c_cfg_slave/state_q l2c_cfg_slave/ar_full_q l2c_cfg_slave/aw_full_q l2c_cfg_slave/w_full_q
read_verilog -formal -sv cfg_ack_harness.sv
prep -top cfg_ack_harness

[files]
../../rtl/l2c_pkg.sv
../../rtl/l2c_cfg_slave.sv
../../rtl/l2c_cfg_regs.sv
cfg_ack_harness.sv
