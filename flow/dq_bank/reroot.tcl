# ============================================================================
# reroot.tcl : dq_bank ECO on the routed database for misplaced tree roots
# ============================================================================
# An inverter that drives a buffer tree has the same wire length under the
# global placer's bounding-box model anywhere inside its loads' box, so it
# can be placed at one end of the box. Design repair then buffers from there:
# B-RT-AI's inverted crossbar select (head_pointer[0]) was placed at
# y = 3 um, below loads that run from y = 13 to 203 um, and its path went
# south 96 um from the pointer register and north again 198 um through 20
# buffers, -67.7 ps at SS after the swap stage.
#
# On the extraction of the repair stage's route, each inverter on a failing
# setup path whose tree (through buffers) has at least min_leaves loads and
# lies farther than max_offset_um from their median is re-rooted: the
# buffers of its tree are removed, its input is taken from the net ahead of
# the buffers that feed it, it is moved to its loads' median, and design
# repair buffers the net again from there. Setup (by sizing, threshold and
# pin swaps) and hold are then repaired as in the repair stage, on placement
# estimates, and only new and changed cells are legalized.
#
# The design is then routed again as a whole, as in the repair stage: a
# moved cell's pins leave the incremental global route without a segment
# (GRT-0703), so the global route is made again for every net, and the
# detailed route of every net follows it.
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/ports.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_eco

set reroot_min_leaves   32
set reroot_max_offset_um 40.0

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}

# Buffers and loads of the tree below a net, through buffers only.
proc tree_of {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend buffers $inst
      lassign [tree_of [$out getNet]] more_buffers more_loads
      lappend buffers {*}$more_buffers
      lappend loads {*}$more_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}

# The net ahead of the buffers that feed an input.
proc source_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} { return $net }
    set net [[input_iterm $driver] getNet]
  }
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc misplaced_roots {min_leaves max_offset_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set roots {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_inverter $inst] || [dict exists $roots [$inst getName]]} continue
      lassign [tree_of [$iterm getNet]] buffers loads
      if {[llength $loads] < $min_leaves} continue
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      lassign [$inst getLocation] x y
      set mx [median $xs]
      set my [median $ys]
      set offset [expr {hypot($x - $mx, $y - $my) / double($dbu)}]
      if {$offset > $max_offset_um} {
        dict set roots [$inst getName] [list $inst $buffers $mx $my $offset [llength $loads]]
      }
    }
  }
  return $roots
}

# ----------------------------------------------------------------------------
# Extraction of the repair stage's route
# ----------------------------------------------------------------------------
rename_nets_named_as_cells
read_extracted_parasitics $stage_dir/8_2_reroot_input.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [cell_snapshot]

# ----------------------------------------------------------------------------
# Re-rooting
# ----------------------------------------------------------------------------
set roots [misplaced_roots $reroot_min_leaves $reroot_max_offset_um]
puts "figure reroot_roots [dict size $roots]"
if {[dict size $roots] == 0} {
  # Nothing to re-root: the repair stage's route stands as it is.
  save_stage 8_2_reroot
  exit
}
dict for {name root} $roots {
  lassign $root inst buffers mx my offset leaves
  set input [input_iterm $inst]
  set source [source_net $input]
  puts [format "reroot %s: %d loads, %d buffers, %.1f um from the loads' median" \
    $name $leaves [llength $buffers] $offset]
  set names [lmap buffer $buffers { $buffer getName }]
  if {[llength $names] > 0} {
    # remove_buffers with no argument removes every buffer of the design.
    remove_buffers {*}$names
  }
  $input disconnect
  $input connect $source
  $inst setLocation $mx $my
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and hold, as in the repair stage
# ----------------------------------------------------------------------------
set partition_clock_pins [get_pins u_cluster*/clk]
set_clock_uncertainty -setup 35 $partition_clock_pins
set_clock_uncertainty -hold [expr {8 + 22}] $partition_clock_pins
repair_hold_inside_ports {
  repair_timing -setup -setup_margin 25 -skip_last_gasp \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
} -1e9
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------------
set edited [changed_cells $before]
set edited_names [lmap inst $edited { $inst getName }]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $edited_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route of the whole design
# ----------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts [format "figure %-16s %s" reroot_cells [llength $edited]]
puts [format "figure %-16s %s" reroot_unrouted_nets $unrouted]

route_globally 8_2_reroot
global_connect
check_supply_pins
route_in_detail 8_2_reroot $eco_router_iterations
save_stage 8_2_reroot
