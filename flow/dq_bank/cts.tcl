# ============================================================================
# cts.tcl : dq_bank timing repair after the clock trees
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/repair.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/ports.tcl
source $::env(PROJECT_DIR)/flow/common/tree.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/macro_clocks.tcl

# The SDC reads the mean clock arrival only once the tree is built, so the
# flag is set before the stage opens.
set ::clock_tree_built 1
open_bank_stage 7_1_tree

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# B-RT-G repaired setup only at placement, on ideal clocks, and met it
# there at -3.0 ps; after the tree the worst path stood at -157.9 ps and
# nothing repaired it. Cells on failing paths go to SLVT at once, and a
# bounded repair follows, since each move takes seconds on the propagated
# tree. Hold keeps a margin, since flat timing reads a partition's hold a
# few picoseconds worse than the partition alone.
estimate_parasitics -placement
pad_macro_clocks clk $macro_master $macro_clock_lead $balance_buffer $balance_wide_buffer $balance_tolerance
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
swap_vt_on_failing_paths $vt_swap_slack $slvt_budget_pct
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_moves -skip_last_gasp -verbose
if {$hold_repair} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  split_macro_loads $macro_master $macro_write_buffer
  split_hold_loads $hold_margin $hold_setup_floor $macro_write_buffer
  repair_hold_inside_ports {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  } $hold_setup_floor
  set_dont_use $::env(DONT_USE_CELLS)
  set hold_cells [get_cells -quiet hold*]
  if {[llength $hold_cells] > 0 && $hold_cell_padding > 0} {
    set_placement_padding -instances $hold_cells -left $hold_cell_padding -right $hold_cell_padding
  }
  puts "figure hold_cells [llength $hold_cells]"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/reports/7_cts.skew.rpt
report_stage 7_cts
save_stage 7_cts
