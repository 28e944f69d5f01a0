# ============================================================================
# tree.tcl : clock trees of the dq_bank top
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/tree.tcl
open_bank_stage 6_place

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The partitions stay on the tree as sinks. Their timing views give the
# latency inside each one as its clock tree path, and the builder balances
# the top's registers against it.
set macro_clocks [detach_macro_clocks $macro_master {wclk rclk}]
buffer_clock_port clk  BUFx16f_ASAP7_75t_L
buffer_clock_port pclk BUFx16f_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

attach_macro_clocks $macro_clocks

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/flow/dq_bank/flow.sdc
estimate_parasitics -placement

report_clock_skew -digits 1 > $stage_dir/reports/7_1_tree.skew.rpt
report_stage 7_1_tree
save_stage 7_1_tree
