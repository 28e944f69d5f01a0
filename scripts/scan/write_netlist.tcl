# ============================================================================
# write_netlist.tcl : logic netlist of a placed database for scan
# ============================================================================
read_db $::env(SCAN_ODB)

# Physical-only cells
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

set physical {}
foreach master [dict values $masters] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [$master getName]
  }
}

puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
