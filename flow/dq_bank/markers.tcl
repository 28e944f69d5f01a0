# ============================================================================
# markers.tcl : dq_bank reroute of the nets at the router's last markers
# ============================================================================
# The re-root stage's detailed route of the whole design can end with a few
# markers that its last passes no longer move: B-RT-AI kept 2 from pass 21
# to pass 30 (M3 spacing of two nets to a VSS via pad at the input fence's
# east edge, x = 17.6 um), and its repair stage 5 at the same place. Here
# the nets at the markers lose their wires, and the detailed router routes
# them again while every other net keeps its route: first the signal nets
# that the markers name, then, if markers remain, every signal net with a
# wire within marker_window_um of one. A round is kept only if it leaves
# fewer markers than it found; otherwise the stage ends with the database of
# the last round that did (or the re-root stage's). B-RT-AJ's first version
# of this stage, which began with the 0.5 um window (151 nets around 2
# markers), stood at 94 markers after 8 passes.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_reroot

set marker_window_um   0.5
set marker_iterations  10

# Markers of a router report: {x0 y0 x1 y1} in database units, with the
# signal nets that the marker names.
# A route with no marker may leave no report, which the route stages count
# as no marker too (route_in_detail).
proc read_markers {report} {
  if {![file exists $report]} {
    return {}
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  set nets {}
  set count [regexp -all -line {^\s*violation type:} $text]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $nets]
      set nets {}
    }
  }
  if {[llength $markers] != $count} {
    utl::error FLW 73 "router report $report: $count markers, [llength $markers] read"
  }
  return $markers
}

# Signal nets named by a marker or with a wire shape inside its window.
proc nets_at_markers {markers window_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($window_um * $dbu)}]
  set windows {}
  set chosen {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set chosen $name $net }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  if {$window_um < 0} {
    return [dict values $chosen]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1
          if {$sx0 <= $wx1 && $sx1 >= $wx0 && $sy0 <= $wy1 && $sy1 >= $wy0} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      dict set chosen [$net getName] $net
    }
  }
  return [dict values $chosen]
}

set report $stage_dir/reports/8_2_reroot.drc.rpt
set best [llength [read_markers $report]]
puts "markers: $best in $report"
set saved 0
set round 0
foreach window [list "" $marker_window_um] {
  if {$best == 0} break
  incr round
  set markers [read_markers $report]
  if {$window eq ""} {
    set nets [nets_at_markers $markers -1]
    puts [format "markers round %d: %d nets named by %d markers rerouted" $round [llength $nets] [llength $markers]]
  } else {
    set nets [nets_at_markers $markers $window]
    puts [format "markers round %d: %d nets within %.1f um of %d markers rerouted" \
      $round [llength $nets] $window [llength $markers]]
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  route_in_detail 8_2_markers_$round $marker_iterations
  set report $stage_dir/reports/8_2_markers_$round.drc.rpt
  set count [llength [read_markers $report]]
  if {$count >= $best} {
    puts "markers round $round: $count markers, not fewer than $best; the last kept database stands"
    break
  }
  set best $count
  save_stage 8_2_markers
  set saved 1
}
if {!$saved} {
  file copy -force $stage_dir/8_2_reroot.odb $stage_dir/8_2_markers.odb
}
puts [format "figure %-16s %s" marker_rounds $round]
puts [format "figure %-16s %s" router_violations $best]
