# ============================================================================
# extract.tcl : parasitics of a routed database into SPEF
# ============================================================================

# Extraction runs in a session of its own, because afterwards the detailed
# router rejected the database's wires at the SRAM pins as non-orthogonal.
read_db $::env(FLOW_IN)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# The kit's rules are nominal. The slow and fast corners take the
# capacitance 12% higher and lower, as sign-off does.
set file [open $::env(FLOW_SPEF)]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open [file rootname $::env(FLOW_SPEF)]_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
}
