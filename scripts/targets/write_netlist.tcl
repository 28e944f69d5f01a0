# ============================================================================
# write_netlist.tcl : netlist and estimated parasitics of a placed database
# ============================================================================
source $::env(PROJECT_DIR)/scripts/targets/libraries.tcl

foreach file [flat_libraries slow $::env(NETLIST_LIBERTY_DIR)] {
  read_liberty $file
}
foreach file $::env(NETLIST_EXTRA_LIBERTY) {
  read_liberty $file
}
read_db $::env(NETLIST_ODB)

# Taps, fill and decap have no Liberty view and carry no timing
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Placement estimate
set_wire_parasitics
estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
