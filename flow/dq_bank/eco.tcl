# ============================================================================
# eco.tcl : dq_bank repair after the detailed route
# ============================================================================
# The partition's round (flow/common/eco.tcl) with setup repair added:
# extraction, slew, setup and hold repair, legalization of the new and
# resized cells only, and a detailed route of the whole design on the
# incremental global route.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/ports.tcl

set ::clock_tree_built 1
open_bank_stage 8_route

# The round repairs slew and setup as well, which must reach the critical
# nets, so only the port nets are held here. Setup is repaired because the
# top's global-route estimate read at least 28 ps better than extraction on
# B-RT-AB's steering paths (-17.2 ps at SS in its final stage). scan_mode,
# which the functional constraints hold at 0 and the shift constraints at
# 1, is free for design repair.
repair_hold_inside_ports {
  repair_routed_design $hold_margin $stage_dir/8_2_eco.spef $setup_margin {scan_mode 0}
} -1e9
route_in_detail 8_2_eco $eco_router_iterations
save_stage 8_2_eco
