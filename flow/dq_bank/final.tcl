# ============================================================================
# final.tcl : dq_bank fill, final database and extracted timing
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/swap_list.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_markers

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# The swap stage chose them on the extraction of the finished route. Each
# keeps the cell's footprint and pins, so the route stands as it is.
set swaps [apply_swap_list $stage_dir/8_3_swaps.txt]
puts "figure final_vt_swaps $swaps"

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
# The fill list names the RVT fillers. Gaps beside LVT and SLVT cells need
# fillers of the same threshold voltage (DPL-0050, no fillers found for
# LVTN, in C-RT-G), so each filler is taken in all three.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt {R L SL} { lappend fill_masters [regsub {_R$} $cell _$vt] }
}
finish_layout $fill_masters
write_final_views final
report_extracted_timing final
