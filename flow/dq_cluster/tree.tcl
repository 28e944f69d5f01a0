# ============================================================================
# tree.tcl : partition clock tree
# ============================================================================

source flow/common/stage.tcl
source flow/common/tree.tcl
source flow/dq_cluster/settings.tcl
source flow/dq_cluster/route_settings.tcl

open_stage 6_place

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set_routing_layers -clock  $clock_layer_bottom-$routing_layer_top

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
swap_clock_gates ICGx1_ASAP7_75t_R $clock_gate_cell
place_clock_gates_at_sinks ICG*
detailed_placement

set macro_clocks [detach_macro_clocks $macro_master {wclk rclk}]
buffer_clock_port clk BUFx16f_ASAP7_75t_$vt_tag

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$vt_tag \
  -buf_list [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12f_ASAP7_75t_$vt_tag] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

attach_macro_clocks $macro_clocks $macro_clock_buffer
move_far_leaf_buffers $leaf_buffer_reach

# After the tree each gate drives only its branch's root buffer, which the
# builder puts at the centre of the branch. The gate goes beside it, so that
# the strong leaf buffer above drives the long wire instead of the gate: at
# the clean run's global route, g_lane[3]'s ICGx1 drove 19.6 fF to its root
# buffer with 306 ps of slew.
place_clock_gates_at_sinks ICG*

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
detailed_placement
remove_tree_delay_buffers
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
balance_clock_branches clk $balance_buffer $balance_wide_buffer $balance_tolerance $macro_clock_lead

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/reports/7_1_tree.skew.rpt
report_stage 7_1_tree
save_stage 7_1_tree
