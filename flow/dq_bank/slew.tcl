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

# Pins over their slew limit, with the given ports' case analysis lifted.
proc slew_violators {free_ports} {
  foreach {port value} $free_ports {
    unset_case_analysis [get_ports $port]
  }
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  foreach {port value} $free_ports {
    set_case_analysis $value [get_ports $port]
  }
  puts $text
  set pins {}
  set flagged 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    incr flagged
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $flagged} {
    utl::error FLW 72 "slew report: $flagged violations, [llength $pins] read"
  }
  return $pins
}

read_extracted_parasitics $stage_dir/8_2_slew.spef
set pins [slew_violators {scan_mode 0}]
set stream [open $stage_dir/8_2_slew.txt w]
foreach pin $pins {
  puts $stream $pin
}
close $stream
puts [format "figure %-16s %s" slew_misses [llength $pins]]
