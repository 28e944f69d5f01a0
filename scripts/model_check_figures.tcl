# ============================================================================
# model_check_figures.tcl : boundary slacks that model_check.tcl writes
# ============================================================================
# One line a figure: check (setup or hold), path (input, output or through),
# port, slack in ps and the path's inner end, separated by tabs.

# {check kind key} -> {slack other_end}
proc read_figures {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty $file"
  }
  set figures {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields check kind key slack other
    if {[llength $fields] != 5 || ![string is double -strict $slack]
        || $check ni {setup hold} || $kind ni {input output through}} {
      error "$file: unreadable line '$line'"
    }
    dict set figures [list $check $kind $key] [list $slack $other]
  }
  close $channel
  return $figures
}
