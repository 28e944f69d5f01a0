# ============================================================================
# route.tcl : partition detailed route
# ============================================================================

source flow/common/stage.tcl
source flow/common/route.tcl
source flow/dq_cluster/settings.tcl
source flow/dq_cluster/route_settings.tcl

set ::clock_tree_built 1
open_stage 8_1_grt

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set_routing_layers -clock  $clock_layer_bottom-$routing_layer_top
set_global_routing_layer_adjustment $routing_layer_bottom-$routing_layer_top $layer_adjustment

route_in_detail 8_route $router_iterations
save_stage 8_route
