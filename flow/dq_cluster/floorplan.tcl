# ============================================================================
# floorplan.tcl : partition outline, payload macro row and taps
# ============================================================================

source flow/common/stage.tcl
source flow/dq_cluster/settings.tcl

read_physical_views
read_timing_views
read_verilog $stage_dir/1_synth.v
link_design $design_name

# The stages time func only. The shift SDC is read here once, ahead of func,
# so that its queries are held to the netlist as well. A second mode in one
# session crashes OpenSTA when it creates the clock.
read_constraints $::env(FLOW_SHIFT_SDC)
read_constraints $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site       [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set synthesized [cell_figures]
set fixed_area  [expr {[dict get $synthesized cell_area_um2] + [dict get $synthesized macro_area_um2]}]

set core_height [expr {$core_rows * $row_height}]
set core_sites  [expr {int(ceil($fixed_area / $core_utilization / $core_height / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_margin_x}]
set die_top     [expr {$core_top + $core_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "core %.3f x %.3f um from %.1f um2 at %.2f" $core_width $core_height $fixed_area $core_utilization]

# ----------------------------------------------------------------------------
# Payload macro row
# ----------------------------------------------------------------------------
# Bank 0 is westmost. The row is built from the east strip inward, and each
# macro is moved to the next whole site so that no channel falls below its
# width. The row stands on the south core edge, or as few rows above it as
# the pin tracks allow, which leaves one band of full rows along the north.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set macro_count [llength $macros]

set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_object getWidth]]

set row_span [expr {$macro_count * $macro_width + ($macro_count - 1) * $macro_channel + ($macro_count - 1) * $site_width}]
set row_west [expr {$core_right - $macro_east_strip - $row_span}]
set x [expr {$core_left + floor(($row_west - $core_left) / $site_width) * $site_width}]

if {$x < $core_left + $core_width / 2.0} {
  utl::warn FLW 1 [format "macro row starts at %.2f um, west of the core centre" $x]
}

# Every signal pin of the macro sits half an M4 pitch off the M4 tracks when
# the macro stands on the core edge, and the router then finds no planar
# access to any of them (DRT-0255). The row is raised by the fewest rows that
# put the pins on the tracks.
set pin_track_layer [[ord::get_db_tech] findLayer M4]
lassign [[[ord::get_db_block] findTrackGrid $pin_track_layer] getGridPatternY 0] track_origin track_count track_step
set pin_y ""
foreach mterm [$macro_master_object getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [$mterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  break
}
set row_step_dbu [$site getHeight]
set macro_bottom_dbu ""
for {set rows 0} {$rows < 20} {incr rows} {
  set bottom [expr {[ord::microns_to_dbu $core_bottom] + $rows * $row_step_dbu}]
  if {($bottom + $pin_y - $track_origin) % $track_step == 0} {
    set macro_bottom_dbu $bottom
    break
  }
}
if {$macro_bottom_dbu eq ""} {
  utl::error FLW 15 "no row puts the macro pins on the M4 tracks"
}
set macro_bottom [ord::dbu_to_microns $macro_bottom_dbu]
puts [format "macro row raised %d rows, to %.3f um" $rows $macro_bottom]

foreach macro $macros {
  place_macro -macro_name $macro -location [list $x $macro_bottom] -orientation $macro_orientation -exact
  set next [expr {$x + $macro_width + $macro_channel}]
  set x [expr {$core_left + ceil(($next - $core_left) / $site_width - 1e-6) * $site_width}]
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# Every macro must be fixed, inside the core, on the manufacturing grid, on
# the site and row grid of the core, and clear of every other macro.
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set mfg_grid  [[ord::get_db_tech] getManufacturingGrid]
set site_step [$site getWidth]
set row_step  [$site getHeight]

set faults {}
set checked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {$x0 % $mfg_grid != 0 || $y0 % $mfg_grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {($x0 - [$core xMin]) % $site_step != 0 || ($y0 - [$core yMin]) % $row_step != 0} {
    lappend faults [format "%s is off the site grid at %.3f %.3f" $name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
  }
  foreach {other other_box} $checked {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend checked $name [list $x0 $y0 $x1 $y1]
}
if {[llength $faults] > 0} {
  utl::error FLW 13 "illegal macro placement: [join $faults {, }]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master   TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x    $macro_row_halo \
  -halo_width_y    $macro_row_halo

# ----------------------------------------------------------------------------
# Pin keep-outs
# ----------------------------------------------------------------------------
# Every signal pin of the macro sits on M4 along its west edge, about 200 of
# them in 28 um. With cells up to the halo, the detailed router found no path
# into some of them (DRT-0255), so no cell is placed in a strip west of each
# macro, where the pin wires fan out. The strip stops short of the end caps
# that tapcell puts beside the halo.
set endcap_clearance 0.54
foreach macro $macros {
  set box [[[ord::get_db_block] findInst $macro] getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - [ord::microns_to_dbu $macro_pin_keepout]}] [$box yMin] \
    [expr {[$box xMin] - [ord::microns_to_dbu [expr {$macro_row_halo + $endcap_clearance}]]}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Macro region
# ----------------------------------------------------------------------------
# A partial blockage over the macro row and its channels keeps the logic of
# the west out of them (macro_region_density in settings.tcl).
set first_box [[[ord::get_db_block] findInst [lindex $macros 0]] getBBox]
set last_box  [[[ord::get_db_block] findInst [lindex $macros end]] getBBox]
set region [list \
  [expr {[ord::dbu_to_microns [$first_box xMin]] - $macro_pin_keepout}] [ord::dbu_to_microns [$core yMin]] \
  [expr {[ord::dbu_to_microns [$last_box xMax]] + $macro_row_halo}]      [ord::dbu_to_microns [$core yMax]]]
create_blockage -region $region -max_density [expr {100.0 * $macro_region_density}]
puts [format "macro region %.2f %.2f %.2f %.2f at %.0f%%" {*}$region [expr {100.0 * $macro_region_density}]]

report_stage 2_floorplan 0
save_stage 2_floorplan
