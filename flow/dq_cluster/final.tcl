# ============================================================================
# final.tcl : partition fill, final database and extracted timing
# ============================================================================

source flow/common/stage.tcl
source flow/common/route.tcl
source flow/dq_cluster/settings.tcl
source flow/dq_cluster/route_settings.tcl

set ::clock_tree_built 1
open_stage 8_route

finish_layout $fill_cells
write_final_views final
report_extracted_timing final
