# ============================================================================
# slew.tcl : dq_bank pins over their slew limit on the re-root stage's route
# ============================================================================
# The pins that the extraction of the re-root stage's route finds over their
# slew limit, scan_mode free as in the repair stage, one a line, for the
# marker stage. The extraction runs in a session of its own: on B-RT-AJ's
# re-root route, a detailed route in the session that had extracted took
# every net up again over its old wires (2,283,114 markers after the first
# pass), where the same stage without extraction had started from 15.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_reroot

read_extracted_parasitics $stage_dir/8_2_slew.spef
set pins [slew_violators {scan_mode 0}]
set stream [open $stage_dir/8_2_slew.txt w]
foreach pin $pins {
  puts $stream $pin
}
close $stream
puts [format "figure %-16s %s" slew_misses [llength $pins]]
