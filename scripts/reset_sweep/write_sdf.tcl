# ============================================================================
# write_sdf.tcl : delays of the top netlist for simulation
# ============================================================================
foreach file $::env(SWEEP_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(SWEEP_NETLIST)
link_design dq_bank

# The functional constraints are left out, because their driving cell on
# every input would put a buffer's delay on the clock and reset ports.
if {$::env(SWEEP_SPEF) ne ""} {
  read_spef $::env(SWEEP_SPEF)
}

write_sdf -divider . -digits 3 $::env(SWEEP_SDF)
