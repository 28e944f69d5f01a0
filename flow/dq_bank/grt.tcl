# ============================================================================
# grt.tcl : dq_bank global route and repair
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/ports.tcl

set ::clock_tree_built 1
open_bank_stage 7_cts
set_wire_parasitics $rc_scale_global_route

route_globally 8_1_grt
# The partition's round (repair_after_global_route in flow/common/route.tcl)
# with the hold repair alone run with the port nets and the critical nets
# held (ports.tcl), so that setup repair may still buffer those nets.
estimate_parasitics -global_routing
repair_design
incremental_placement

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations -skip_last_gasp
split_macro_loads $macro_master $macro_write_buffer
split_hold_loads $hold_margin $hold_setup_floor $macro_write_buffer
repair_hold_inside_ports {
  repair_timing -hold -hold_margin $hold_margin -max_iterations $repair_iterations -max_buffer_percent 30
} $hold_setup_floor
incremental_placement

check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -global_routing

report_stage 8_1_grt
write_guides $stage_dir/8_1_grt.guide
save_stage 8_1_grt
