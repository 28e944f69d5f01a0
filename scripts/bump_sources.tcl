# ============================================================================
# bump_sources.tcl : M9 feed points under the supply bumps
# ============================================================================
# Bumps sit on a square grid of BUMP_PITCH, each rail's grid offset by half
# a pitch from the other's. Each bump feeds the M9 strap of its own net that
# lies nearest under its centre, at three points along the strap.

set bump_pitch   43.2
set point_offset 5.4

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $centres] == 0} {
    utl::error FLW 40 "$net_name has no M9 strap"
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
puts "\[power\]"
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set straps [strap_centres $net]
  set points {}
  for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
    set y [expr {($row + 0.5) * $bump_pitch}]
    for {set column 0} {($column + 0.5 + $shift) * $bump_pitch < $die_width} {incr column} {
      set x [expr {($column + 0.5 + $shift) * $bump_pitch}]
      set nearest ""
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {$y < $bottom || $y > $top} continue
        if {$nearest eq "" || abs($strap_x - $x) < abs([lindex $nearest 0] - $x)} {
          set nearest $strap
        }
      }
      if {$nearest eq ""} continue
      lassign $nearest strap_x bottom top
      foreach offset [list [expr {-$point_offset}] 0 $point_offset] {
        set point_y [expr {min(max($y + $offset, $bottom + 1), $top - 1)}]
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
