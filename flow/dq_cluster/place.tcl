# ============================================================================
# place.tcl : partition timing repair and detailed placement
# ============================================================================

source flow/common/stage.tcl
source flow/dq_cluster/settings.tcl

open_stage 6_1_global

# The detailed placer treats the macro region's partial blockage as a full
# one (DPL-0036 on 805 cells that global placement had put there), so it is
# removed once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    puts "macro region blockage removed"
  }
}

set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set_routing_layers -clock  $clock_layer_bottom-$routing_layer_top
set_global_routing_layer_adjustment $routing_layer_bottom-$routing_layer_top 0.25

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
# Hold is repaired once the tree is built. Before it the clocks are ideal,
# and buffers added now would mostly be wasted.
estimate_parasitics -placement

# scan_en is constant in the functional SDC, and repair_design leaves a
# constant net alone: in C-RT-E the port drove all 2,166 scan flop and clock
# gate pins itself. Its case analysis is lifted for the design repair only,
# so that the net gets a buffer tree for its slew and capacitance limits.
unset_case_analysis [get_ports scan_en]

# Every input port gets a buffer of its own. Without one, in the clean build
# of 36f3f7a, ten inputs (crd_return[0], [1], [2], [10], [11] and others) met
# logic directly, which signoff's electrical check fails (port_buffers), and
# the top's net then ran on into the partition's logic. The clock port has
# the tree's own buffer, and scan_en is buffered by repair_design below.
buffer_ports -inputs
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
# With every cell on its row, the grid check now also proves that each cell
# touches both rails.
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
