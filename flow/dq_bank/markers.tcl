# ============================================================================
# markers.tcl : dq_bank reroute of the nets at the router's last markers
# ============================================================================
# The re-root stage's detailed route of the whole design can end with a few
# markers that its last passes no longer move: B-RT-AI kept 2 from pass 21
# to pass 30 (M3 spacing of two nets to a VSS via pad at the input fence's
# east edge, x = 17.6 um), and its repair stage 5 at the same place. Here
# the nets that have a wire inside a window around each marker lose their
# wires, and the detailed router routes them again while every other net
# keeps its route. A round that leaves markers is followed by one with a
# window twice as wide, up to marker_rounds rounds; the markers that remain
# stay in the stage's report and figure.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_reroot

set marker_rounds      3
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
set window $marker_window_um
for {set round 1} {$round <= $marker_rounds} {incr round} {
  set markers [read_markers $report]
  puts "markers round $round: [llength $markers] markers in $report"
  if {[llength $markers] == 0} break
  set nets [nets_at_markers $markers $window]
  puts [format "markers round %d: %d nets within %.1f um rerouted" $round [llength $nets] $window]
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  route_in_detail 8_2_markers_$round $marker_iterations
  set report $stage_dir/reports/8_2_markers_$round.drc.rpt
  set window [expr {$window * 2}]
}
set remaining [llength [read_markers $report]]
puts [format "figure %-16s %s" router_violations $remaining]
save_stage 8_2_markers
