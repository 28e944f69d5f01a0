# ============================================================================
# markers.tcl : dq_bank repair of the re-root stage's last slew misses and markers
# ============================================================================
# The re-root stage routes the whole design again and can end with a few pins
# over their slew limit and a few router markers that its last passes no
# longer move. B-RT-AJ (ceded outline) ended with both: the scan_mode tree's
# chain buffer tree_buffer_27, a BUFx12 at y = 105.6 um, drove two loads 50 um
# to the north and to the south over 42.7 fF of wire, and the northern one,
# tree_buffer_25/A, read 346.9 ps of slew at SS (limit 320 ps); and two
# markers stood at the input fence's east edge, under the VSS and VDD via
# stacks of the M5 straps at x = 17.5 to 17.8 um (an M3 spacing of net
# _04583_ at the pin of INVx1 _53482_, and an M2 short of nets _23648_ and
# _23649_ at the pins of OA211x2 _53410_). Rerouting the nets that the
# markers named, while the cells stood where they were, left the same two
# markers after 10 passes.
#
# For the pins that the extraction of the re-root stage's route found over
# their slew limit (8_2_slew.txt, from slew.tcl), each net gets one buffer
# of the driver's cell halfway between the driver and those loads, which it
# then drives. Each cell with a pin on a net that a marker names, within
# marker_clearance_um of the marker, moves to the nearest free sites outside
# that distance. New and moved cells take free sites found here, and no
# other cell moves. The nets of new and moved cells and the nets that the
# markers name lose their wires, and the detailed router routes them again
# while every other net keeps its route. A round with markers left is
# followed by one that moves the cells at the new markers, up to
# marker_rounds rounds. The first round is kept if it added slew buffers;
# any other round only if it leaves fewer markers than the kept database.
# With no slew miss and no marker, the stage keeps the re-root stage's
# database as it is.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_reroot

set marker_clearance_um 0.4
set marker_rounds       3
set marker_iterations   10
set site_search_um      25.0
set slew_buffer_master  BUFx4f_ASAP7_75t_R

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

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# The nearest run of free sites for a cell of the given width to (tx, ty),
# by |dx| + |dy|, within site_search_um of it in x and in y. Other cells, the exclusive regions of which the cell is no member and
# the given keep-out boxes {x0 y0 x1 y1} block sites; a member of a region
# stays inside it. Returns {x y orient} or {} when no run fits.
proc free_site {inst tx ty keepouts} {
  global site_search_um
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach [expr {round($site_search_um * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $ty) > $reach} continue
    if {[$box xMax] < $tx - $reach || [$box xMin] > $tx + $reach} continue
    lappend rows $row
  }
  set region "NULL"
  if {[$inst getGroup] ne "NULL"} {
    set region [[$inst getGroup] getRegion]
  }
  set blocked $keepouts
  foreach other [$block getRegions] {
    if {$other eq $region} continue
    foreach box [$other getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box xMax] < $tx - $reach - $width || [$box xMin] > $tx + $reach + $width} continue
    if {[$box yMax] < $ty - $reach - $height || [$box yMin] > $ty + $reach + $height} continue
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  set best_cost ""
  foreach row $rows {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pitch [[$row getSite] getWidth]
    set spans {}
    if {$region ne "NULL"} {
      foreach rbox [$region getBoundaries] {
        if {[$rbox yMin] > $y0 || [$rbox yMax] < $y1} continue
        lappend spans [list [expr {max([$box xMin], [$rbox xMin])}] [expr {min([$box xMax], [$rbox xMax])}]]
      }
    } else {
      lappend spans [list [$box xMin] [$box xMax]]
    }
    set taken {}
    foreach item $blocked {
      lassign $item bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      lappend taken [list $bx0 $bx1]
    }
    set taken [lsort -integer -index 0 $taken]
    foreach span $spans {
      lassign $span sx0 sx1
      set cursor $sx0
      foreach item [concat $taken [list [list $sx1 $sx1]]] {
        lassign $item bx0 bx1
        if {$bx0 > $cursor} {
          # free from cursor to bx0, on the row's site grid
          set origin [$box xMin]
          set lo [expr {$origin + (($cursor - $origin + $pitch - 1) / $pitch) * $pitch}]
          set hi [expr {min($bx0, $sx1) - $width}]
          if {$hi >= $lo} {
            set x [expr {min(max($tx, $lo), $hi)}]
            set x [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
            if {$x < $lo} { set x [expr {$x + $pitch}] }
            if {$x <= $hi} {
              set cost [expr {abs($x - $tx) + abs($y0 - $ty)}]
              if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y0 [$row getOrient]]
              }
            }
          }
        }
        if {$bx1 > $cursor} { set cursor $bx1 }
      }
    }
  }
  return $best
}

proc place_at_free_site {inst tx ty keepouts} {
  set site [free_site $inst $tx $ty $keepouts]
  if {$site eq {}} {
    utl::error FLW 74 "no free sites for [$inst getName] near ([expr {$tx / 1000.0}], [expr {$ty / 1000.0}]) um"
  }
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Slew buffers
# ----------------------------------------------------------------------------
# One buffer of the driver's cell, or of slew_buffer_master where the
# driver is no BUFx buffer, for each net with pins over the limit,
# halfway between the driver's pin and the centroid of the loads over the
# limit, or of all loads where the driver's own pin is over it; the buffer
# drives those loads. Over a macro, the nearest free sites take it.
proc add_slew_buffers {pins} {
  global slew_buffer_master
  set block [ord::get_db_block]
  set by_net {}
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "NULL"} {
      utl::error FLW 75 "slew miss at $pin, which is no cell pin"
    }
    dict lappend by_net [[$iterm getNet] getName] [list $iterm $pin]
  }
  set added {}
  set count 0
  dict for {name items} $by_net {
    set net [$block findNet $name]
    set driver "NULL"
    set all_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend all_loads $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 76 "slew miss on net $name, which no cell drives"
    }
    set loads {}
    set pins {}
    foreach item $items {
      lassign $item iterm pin
      if {$iterm eq $driver} {
        set loads $all_loads
        set pins {}
        break
      }
      lappend loads $iterm
      lappend pins $pin
    }
    lassign [pin_location $driver] dx dy
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [pin_location $load] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set tx [expr {round(($dx + $sx / double([llength $loads])) / 2.0)}]
    set ty [expr {round(($dy + $sy / double([llength $loads])) / 2.0)}]
    while {[$block findInst slew_buffer_$count] ne "NULL" || [$block findNet slew_net_$count] ne "NULL"} {
      incr count
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUFx} $cell]} {
      set cell $slew_buffer_master
    }
    if {[llength $pins] > 0} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name slew_buffer_$count -net_name slew_net_$count
    } else {
      insert_buffer -buffer_cell $cell -net [get_nets $name] \
        -buffer_name slew_buffer_$count -net_name slew_net_$count
    }
    # insert_buffer may add a number to the names given: the buffer is the
    # loads' new driver.
    set inst "NULL"
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "NULL" || [$inst getName] eq [[$driver getInst] getName]} {
      utl::error FLW 77 "insert_buffer gave the loads of $name no new driver"
    }
    place_at_free_site $inst $tx $ty {}
    puts [format "slew buffer %s (%s) on %s: %d loads, at (%.3f, %.3f) um" [$inst getName] $cell $name \
      [llength $loads] {*}[lmap v [$inst getLocation] { expr {$v / 1000.0} }]]
    lappend added $inst
  }
  return $added
}

# ----------------------------------------------------------------------------
# Cells at markers
# ----------------------------------------------------------------------------
# Cells with a pin on a signal net that a marker names, within the clearance
# of the marker, move outside it.
proc move_marker_cells {markers clearance_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($clearance_um * $dbu)}]
  set keepouts {}
  set cells {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    set keepout [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lappend keepouts $keepout
    lassign $keepout kx0 ky0 kx1 ky1
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0 &&
            ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  set moved {}
  foreach inst [dict values $cells] {
    lassign [$inst getLocation] x y
    place_at_free_site $inst $x $y $keepouts
    lassign [$inst getLocation] nx ny
    puts [format "moved %s (%s) from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
    lappend moved $inst
  }
  return $moved
}

# Signal nets of the given cells and the nets that the markers name.
proc nets_to_reroute {insts markers} {
  set block [ord::get_db_block]
  set chosen {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set chosen [$net getName] $net
    }
  }
  foreach marker $markers {
    foreach name [lindex $marker 4] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set chosen $name $net }
    }
  }
  return [dict values $chosen]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set stream [open $stage_dir/8_2_slew.txt]
set slew_pins [split [string trim [read $stream]] "\n"]
close $stream
set report $stage_dir/reports/8_2_reroot.drc.rpt
set markers [read_markers $report]
set best [llength $markers]
puts "slew misses: [llength $slew_pins] ([join $slew_pins {, }]); markers: $best in $report"

set saved 0
set round 0
set slew_buffers 0
set moved_cells 0
while {$round < $marker_rounds && ($best > 0 || ($round == 0 && [llength $slew_pins] > 0))} {
  incr round
  global_route -start_incremental
  set touched {}
  if {$round == 1} {
    set added [add_slew_buffers $slew_pins]
    set slew_buffers [llength $added]
    lappend touched {*}$added
  }
  set moved [move_marker_cells $markers $marker_clearance_um]
  incr moved_cells [llength $moved]
  lappend touched {*}$moved
  check_placement -verbose
  global_connect
  check_supply_pins
  set nets [nets_to_reroute $touched $markers]
  puts [format "markers round %d: %d cells added or moved, %d nets rerouted, %d markers before" \
    $round [llength $touched] [llength $nets] [llength $markers]]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  route_in_detail 8_2_markers_$round $marker_iterations
  set report $stage_dir/reports/8_2_markers_$round.drc.rpt
  set markers [read_markers $report]
  set count [llength $markers]
  if {$count >= $best && !($round == 1 && $slew_buffers > 0)} {
    puts "markers round $round: $count markers, not fewer than $best; the last kept database stands"
    break
  }
  set best $count
  save_stage 8_2_markers
  set saved 1
}
if {!$saved} {
  file copy -force $stage_dir/8_2_reroot.odb $stage_dir/8_2_markers.odb
  file mtime $stage_dir/8_2_markers.odb [clock seconds]
}
puts [format "figure %-16s %s" slew_buffers $slew_buffers]
puts [format "figure %-16s %s" moved_cells $moved_cells]
puts [format "figure %-16s %s" marker_rounds $round]
puts [format "figure %-16s %s" router_violations $best]
