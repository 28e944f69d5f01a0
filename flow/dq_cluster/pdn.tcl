# ============================================================================
# pdn.tcl : partition power grid, M1 and M2 rails to M6 pins
# ============================================================================

source flow/common/stage.tcl
source flow/dq_cluster/settings.tcl

open_stage 4_scan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top's M7 straps
# land on. The payload macros bring their supplies out as M4 bars across
# their width; extra M5 straps at 2.16 um pitch tie every bar to the M6
# straps above.
#
# The core's M5 straps stop at the macros' halo, and the rows beside a macro
# then end in a stub of M1 and M2 rails without a via up. In C-RT-L the
# macro clock buffer and its branch-balance buffer stood at the end of such a
# stub, 5.2 um from the nearest M5 strap, and the partition's worst static
# drop was there: 0.724% on VDD against 0.5%, while the drop averaged 0.05%.
# Each row segment end further than the reach below from an M5 strap gets a
# strap pair of its own, just inside the end.
set row_end_reach_um 1.35
set row_end_inset_um 0.20

proc define_grids {extra_offsets} {
  global macro_master macro_row_halo
  define_pdn_grid -name core -voltage_domains CORE -pins M6

  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
  foreach offset $extra_offsets {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset $offset -number_of_straps 1
  }
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # V5 arrays keep pdngen's 34 nm cut spacing, which the deck's 33 nm rule
  # allows. Only V6 and above need -cut_pitch, and this grid ends on M6.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name payload -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
  add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid payload -layers {M4 M5}
  add_pdn_connect -grid payload -layers {M5 M6}
}

# Centres of a net's core straps on M5, those that run the core's height.
proc m5_straps {net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tall [expr {([$core yMax] - [$core yMin]) / 2}]
  set centres {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMax] - [$box yMin] < $tall} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# Each row segment end {x inward}, inward +1 at a segment's west end.
proc row_segment_ends {} {
  set ends {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend ends [list [$box xMin] 1] [list [$box xMax] -1]
  }
  return [lsort -unique $ends]
}

# Row segment ends with no VDD or no VSS strap within the reach inside them.
proc bare_row_ends {reach} {
  set bare {}
  foreach end [row_segment_ends] {
    lassign $end x inward
    foreach net {VDD VSS} {
      set covered 0
      foreach strap [m5_straps $net] {
        set inside [expr {($strap - $x) * $inward}]
        if {$inside >= 0 && $inside <= $reach} { set covered 1; break }
      }
      if {!$covered} { lappend bare $end; break }
    }
  }
  return $bare
}

set reach [ord::microns_to_dbu $row_end_reach_um]
define_grids {}
pdngen
set bare [bare_row_ends $reach]

# pdngen puts each VSS strap 0.192 um west of its VDD strap, so a pair spans
# 0.312 um with VDD on its east side. The offsets are given for VDD, from
# the place where the regular straps' offset put the first one.
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set first_strap [lindex [m5_straps VDD] 0]
set shift [expr {$first_strap - $core_x - [ord::microns_to_dbu 0.300] - [ord::microns_to_dbu 0.060]}]
set extra {}
foreach end $bare {
  lassign $end x inward
  set inset [ord::microns_to_dbu $row_end_inset_um]
  set left [expr {$inward > 0 ? $x + $inset + [ord::microns_to_dbu 0.192] : $x - $inset - [ord::microns_to_dbu 0.120]}]
  lappend extra [format %.3f [ord::dbu_to_microns [expr {$left - $core_x - $shift}]]]
}
puts "figure row_end_straps [llength $extra]"

if {[llength $extra] > 0} {
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_grids $extra
  pdngen
  set left [bare_row_ends $reach]
  if {[llength $left] > 0} {
    utl::error FLW 31 "[llength $left] row ends are still further than $row_end_reach_um um from an M5 strap, the first at [ord::dbu_to_microns [lindex $left 0 0]] um"
  }
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 5_pdn 0
save_stage 5_pdn
