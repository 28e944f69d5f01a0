# ============================================================================
# cts.tcl : dq_bank timing repair after the clock trees
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl

# The SDC reads the mean clock arrival only once the tree is built, so the
# flag is set before the stage opens.
set ::clock_tree_built 1
open_bank_stage 7_1_tree

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Each move costs seconds once the tree is propagated and the port delays
# follow a register's clock pin, so the repair is bounded by a move count.
# Hold keeps a margin, since flat timing reads a partition's hold a few
# picoseconds worse than the partition alone.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {$repair_iterations > 0} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations -skip_last_gasp
  repair_timing -hold  -hold_margin  $hold_margin  -max_iterations $repair_iterations -max_buffer_percent 30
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
