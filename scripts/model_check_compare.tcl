# ============================================================================
# model_check_compare.tcl : partition model against flat boundary slack
# ============================================================================
# tclsh model_check_compare.tcl FOLDER TOLERANCE_PS CORNER...
lassign $argv folder tolerance
set corners [lrange $argv 2 end]
if {$folder eq "" || ![string is double -strict $tolerance] || [llength $corners] == 0} {
  puts stderr "usage: model_check_compare.tcl FOLDER TOLERANCE_PS CORNER..."
  exit 2
}

source [file join [file dirname [info script]] model_check_figures.tcl]

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------
# A difference is the model's slack less the flat slack, so a positive one
# is a model that is optimistic at the top.
set rows {}
set one_sided {}
foreach corner $corners {
  set flat  [read_figures $folder/flat_$corner.tsv]
  set model [read_figures $folder/model_$corner.tsv]
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    if {![dict exists $model $key]} {
      lappend one_sided "$corner [join $key { }]: flat only"
      continue
    }
    if {![dict exists $flat $key]} {
      lappend one_sided "$corner [join $key { }]: model only"
      continue
    }
    lassign [dict get $flat $key] flat_slack other
    set model_slack [lindex [dict get $model $key] 0]
    lappend rows [list $corner {*}$key $flat_slack $model_slack \
                    [expr {$model_slack - $flat_slack}] $other]
  }
}

proc over {row} {
  global tolerance
  return [expr {abs([lindex $row 6]) > $tolerance}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report {}
lappend report "Partition timing model against flat timing, slack in ps"
lappend report "Difference is model less flat, positive where the model is optimistic."
lappend report "Tolerance $tolerance ps."
lappend report ""
lappend report [format "%-7s %-6s %-8s %7s %9s %9s %7s  %s" \
                  Corner Check Path Figures "Max diff" "Min diff" Over "Worst port"]
foreach corner $corners {
  foreach check {setup hold} {
    foreach kind {input output through} {
      set group [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 \
                   [lsearch -all -inline -index 2 $rows $kind] $check] $corner]
      if {[llength $group] == 0} continue
      set sorted [lsort -real -index 6 $group]
      set low  [lindex $sorted 0]
      set high [lindex $sorted end]
      set worst [expr {abs([lindex $high 6]) >= abs([lindex $low 6]) ? $high : $low}]
      set count [llength [lsearch -all [lmap row $group {over $row}] 1]]
      lappend report [format "%-7s %-6s %-8s %7d %9.1f %9.1f %7d  %s" \
                        $corner $check $kind [llength $group] \
                        [lindex $high 6] [lindex $low 6] $count [lindex $worst 3]]
    }
  }
}

set path_count 20
lappend report ""
lappend report "Largest differences"
lappend report [format "%-7s %-6s %-8s %-24s %9s %9s %7s  %s" \
                  Corner Check Path Port Flat Model Diff "Inner end"]
set ranked [lsort -decreasing -real -command {apply {{a b} {
  expr {abs([lindex $a 6]) < abs([lindex $b 6]) ? -1 : abs([lindex $a 6]) > abs([lindex $b 6]) ? 1 : 0}
}}} $rows]
set listed [lrange $ranked 0 [expr {$path_count - 1}]]
foreach row $rows {
  if {[lindex $row 3] eq "rst_n" && $row ni $listed} {
    lappend listed $row
  }
}
foreach row $listed {
  lassign $row corner check kind key flat_slack model_slack difference other
  lappend report [format "%-7s %-6s %-8s %-24s %9.1f %9.1f %7.1f  %s" \
                    $corner $check $kind $key $flat_slack $model_slack $difference $other]
}

set failing [llength [lsearch -all [lmap row $rows {over $row}] 1]]
if {[llength $one_sided] > 0} {
  lappend report ""
  lappend report "Paths timed on one side only"
  foreach line $one_sided {
    lappend report "  $line"
  }
}
lappend report ""
lappend report "model check: $failing of [llength $rows] figures beyond $tolerance ps,\
  [llength $one_sided] on one side only"

set channel [open $folder/model_check.txt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

if {[llength $rows] == 0 || $failing > 0 || [llength $one_sided] > 0} {
  exit 1
}
