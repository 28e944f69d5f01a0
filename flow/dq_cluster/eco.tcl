# ============================================================================
# eco.tcl : partition repair after the detailed route
# ============================================================================

source flow/common/stage.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
source flow/dq_cluster/settings.tcl
source flow/dq_cluster/route_settings.tcl

set ::clock_tree_built 1
open_stage 8_route

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set_routing_layers -clock  $clock_layer_bottom-$routing_layer_top
set_global_routing_layer_adjustment $routing_layer_bottom-$routing_layer_top $layer_adjustment

repair_routed_design $hold_margin $stage_dir/8_2_eco.spef
route_in_detail 8_2_eco $router_iterations
save_stage 8_2_eco
