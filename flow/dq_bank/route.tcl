# ============================================================================
# route.tcl : dq_bank detailed route
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl

set ::clock_tree_built 1
open_bank_stage 8_1_grt

route_in_detail 8_route $router_iterations
save_stage 8_route
