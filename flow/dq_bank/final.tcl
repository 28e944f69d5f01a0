# ============================================================================
# final.tcl : dq_bank fill, final database and extracted timing
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl

set ::clock_tree_built 1
open_bank_stage 8_route

finish_layout $fill_cells
write_final_views final
report_extracted_timing final
