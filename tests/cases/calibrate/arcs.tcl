# ============================================================================
# arcs.tcl : the clock-to-output arcs that OpenSTA takes from a test model
# ============================================================================
# sta -no_init -exit arcs.tcl, with ARCS_LIB the model and ARCS_DIR this
# folder. Prints the latest arrival at q in a max analysis and the earliest
# in a min analysis, from the slack against a 1000 ps period and no output
# delay.
read_liberty $::env(ARCS_LIB)
read_verilog $::env(ARCS_DIR)/arcs.v
link_design arcs
create_clock -name clk -period 1000 [get_ports clk]
set_load 1 [get_ports q]
set_output_delay 0 -clock clk [get_ports q]
foreach side {max min} {
  set path [lindex [find_timing_paths -to [get_ports q] -path_delay $side] 0]
  if {$path eq ""} {
    error "no $side path to q"
  }
  set slack [get_property $path slack]
  puts [format "%s %.2f" $side [expr {$side eq "max" ? 1000 - $slack : $slack}]]
}
