# ============================================================================
# pins.tcl : port placement of the dq_bank top level by edge
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/setup.tcl
source $::env(PROJECT_DIR)/flow/common/stage.tcl
read_db $::env(STAGE_DIR)/2_floorplan.odb
read_constraints $::env(PROJECT_DIR)/flow/dq_bank/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Track of a layer nearest to a coordinate, in microns
proc track {layer_name coordinate} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu_value [expr {round($coordinate * $::dbu)}]
  set n [expr {round(double($dbu_value - $origin) / $step)}]
  return [microns [expr {$origin + $n * $step}]]
}

# Port names in bit order
proc ports_matching {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set die        [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set core       [$block getCoreArea]
set core_top   [microns [$core yMax]]
set core_west  [microns [$core xMin]]

# place_pin reports each pin that it centres inside the die edge
suppress_message PPL 70

set horizontal_layer M4
set vertical_layer   M5

# ----------------------------------------------------------------------------
# West edge: rename link
# ----------------------------------------------------------------------------
# From north to south: control, then the 64 bits of each lane in lane order,
# all below the ceded strip so that both outlines keep them.
set west_ports [concat \
  {ren_valid ren_ready} \
  [ports_matching {ren_count[*]}] \
  [ports_matching {ren_uop[*]}]]
set west_top    [expr {$core_top - 1.0}]
set west_bottom [expr {[microns [$core yMin]] + 1.0}]
set west_step   [expr {($west_top - $west_bottom) / ([llength $west_ports] - 1)}]
set index 0
foreach name $west_ports {
  set y [track $horizontal_layer [expr {$west_top - $index * $west_step}]]
  place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# East edge: insert packets and credit returns
# ----------------------------------------------------------------------------
# Each east port goes straight out from the partition pin that it serves, so
# cluster k's pins lie within the span of u_clusterk, in cluster order.
set taken [dict create]
foreach port [get_ports {ins_c*_* crd_c*_*}] {
  set name [get_full_name $port]
  if {![regexp {^(ins|crd)_c([0-3])_(.*)$} $name -> kind cluster field]} {
    error "east port $name does not name its cluster"
  }
  set inst [$block findInst u_cluster$cluster]
  set iterm [$inst findITerm ${kind}_$field]
  if {$iterm eq "NULL"} {
    error "u_cluster$cluster has no pin ${kind}_$field for port $name"
  }
  set box [$iterm getBBox]
  set y [track $horizontal_layer [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set pitch [microns [[$tech findLayer $horizontal_layer] getPitch]]
  while {[dict exists $taken $y]} {
    set y [expr {$y - $pitch}]
  }
  dict set taken $y 1
  place_pin -pin_name $name -layer $horizontal_layer -location [list $die_width $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# North edge: clocks, resets and APB
# ----------------------------------------------------------------------------
# The core clock and reset enter over the boundary between the logic region
# and the partition column, which their trees serve on both sides. The APB
# port sits over the west half of the logic region.
set partition_west [microns [[[$block findInst u_cluster0] getBBox] xMin]]
set north_pitch 0.48
set x [track $vertical_layer [expr {$partition_west - 8.0}]]
foreach name {clk rst_n} {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  set x [track $vertical_layer [expr {$x + 2.0}]]
}
set apb_ports [concat \
  {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} \
  [ports_matching {apb_paddr[*]}] \
  [ports_matching {apb_pwdata[*]}] \
  [ports_matching {apb_prdata[*]}]]
set x [track $vertical_layer [expr {$core_west + 20.0}]]
foreach name $apb_ports {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -force_to_die_boundary
  set x [track $vertical_layer [expr {$x + $north_pitch}]]
}

# ----------------------------------------------------------------------------
# South edge: scan
# ----------------------------------------------------------------------------
# The top's own chains enter and leave under the logic region, and so do
# the chains of every partition but the southmost. Their partition pins lie
# on the partition's south edge, and a route from there under the column
# would cross the partitions below, where the abstracts leave no track: with
# the port west of the column, the route round the column through the
# channel and the logic region is no longer than one across it. The
# southmost partition's chains enter and leave under the column.
proc chain_partition {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dq_cluster"} {
      return [$iterm getInst]
    }
  }
  error "scan port $port_name reaches no partition"
}

set southmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dq_cluster"} continue
  if {$southmost eq "" || [[$inst getBBox] yMin] < [[$southmost getBBox] yMin]} {
    set southmost $inst
  }
}

set south_pitch 0.96
set top_chains {scan_en scan_mode}
set partition_chains {}
foreach bit [lsort -integer [lmap port [ports_matching {scan_in[*]}] {regexp -inline {[0-9]+} $port}]] {
  set names [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  if {$bit >= 16 || [chain_partition [lindex $names 0]] ne $southmost} {
    lappend top_chains {*}$names
  } else {
    lappend partition_chains {*}$names
  }
}
foreach {names start} [list $top_chains [expr {$core_west + 20.0}] $partition_chains [expr {$partition_west + 10.0}]] {
  set x [track $vertical_layer $start]
  foreach name $names {
    place_pin -pin_name $name -layer $vertical_layer -location [list $x 0] -force_to_die_boundary
    set x [track $vertical_layer [expr {$x + $south_pitch}]]
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(STAGE_DIR)/3_pins.odb
