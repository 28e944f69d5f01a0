# ============================================================================
# views.tcl : partition abstract and one-corner timing model
# ============================================================================

source flow/common/stage.tcl

set corner      $::env(FLOW_CORNER)
set source_name $::env(FLOW_VIEW_SOURCE)
set view_dir    $::env(FLOW_VIEW_DIR)

read_db $stage_dir/$source_name.odb
read_timing_views [list $corner]
apply_cell_restrictions
set_wire_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final views take the routed partition's extracted wires. Views from
# the tree stage let the top build its tree while the partition routes, and
# views from placement, with an ideal clock, let CI synthesize the top.
set ::timing_model_view 1
set ::clock_tree_built [expr {$source_name ne "6_place"}]
read_constraints $::env(FLOW_SDC)
if {$source_name eq "final"} {
  read_spef $stage_dir/final.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model \
  -library_name ${design_name}_$corner \
  -cell_name    $design_name \
  $view_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
