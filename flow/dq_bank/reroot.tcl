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
# Design repair on placement estimates buffered B-RT-AI's re-rooted net (515
# loads) with seven buffers, and its route then read 409.6 ps of slew at SS
# (limit 320 ps) on the last 74 loads of one BUFx24. The repair stage's
# design repair, on extraction, placed the three buffers of the scan_mode
# net beside its port buffer, and the BUFx2 among them drove the four
# partitions' pins, up to 300 um away, with 523.4 ps. The stage therefore
# builds both kinds of tree itself, by the loads' positions (build_tree):
# the re-rooted nets, and every net that the extraction finds over its slew
# limit (scan_mode free, as in the repair stage), from the net ahead of its
# buffers; a buffer that a port drives stays.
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
    set out [output_iterm $inst]
    if {[is_buffer $inst] && [$inst getPlacementStatus] ne "FIRM" &&
        $out ne "NULL" && [$out getNet] ne "NULL" &&
        [llength [[$out getNet] getBTerms]] == 0} {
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
    if {$driver eq "NULL" || ![is_buffer $driver] || [is_port_buffer $driver]} {
      return $net
    }
    set net [[input_iterm $driver] getNet]
  }
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Trees built by position
# ----------------------------------------------------------------------------
# Loads are split in two along the longer side of their box until a group
# has at most fanout members within span_um (half perimeter); a split of
# more than fanout loads keeps whole groups of fanout on one side. Each
# group gets a buffer at its centroid, and the buffers are grouped again,
# with the upper fanout and span, until a round adds no buffer; above the
# leaves a group of one stays as it is. A load that is then still farther
# than the upper span from the driver gets a buffer every upper span along
# the line between them.
set tree_leaf_fanout   32
set tree_leaf_span_um  40.0
set tree_fanout        8
set tree_span_um       100.0
set tree_leaf_master   BUFx8_ASAP7_75t_R
set tree_master        BUFx12_ASAP7_75t_R
set tree_count         0

proc group_box {items} {
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# items: {iterm x y} in database units
proc split_loads {items fanout span} {
  set count [llength $items]
  lassign [group_box $items] x0 y0 x1 y1
  if {$count <= 1 || ($count <= $fanout && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
    return [list $items]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  if {$count > $fanout} {
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set left [expr {$fanout * (($groups + 1) / 2)}]
  } else {
    set left [expr {$count / 2}]
  }
  if {$left >= $count} {
    set left [expr {$count / 2}]
  }
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$left - 1}]] $fanout $span] \
    [split_loads [lrange $sorted $left end] $fanout $span]]
}

proc tree_buffer {master_name x y input_net} {
  global tree_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 71 "no buffer master $master_name"
  }
  while {[$block findInst tree_buffer_$tree_count] ne "NULL" ||
         [$block findNet tree_net_$tree_count] ne "NULL"} {
    incr tree_count
  }
  set inst [odb::dbInst_create $block $master tree_buffer_$tree_count]
  set net [odb::dbNet_create $block tree_net_$tree_count]
  incr tree_count
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [input_iterm $inst] connect $input_net
  [output_iterm $inst] connect $net
  return $inst
}

proc net_loads {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend items [list $iterm {*}[pin_location $iterm]]
  }
  return $items
}

proc build_tree {driver} {
  global tree_leaf_fanout tree_leaf_span_um tree_fanout tree_span_um
  global tree_leaf_master tree_master
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$driver getNet]
  set fanout $tree_leaf_fanout
  set span [expr {$tree_leaf_span_um * $dbu}]
  set master $tree_leaf_master
  set buffers 0
  set level 0
  while {1} {
    set groups [split_loads [net_loads $net] $fanout $span]
    if {[llength $groups] <= 1} break
    set added 0
    foreach group $groups {
      # Above the leaves a group of one stays on the net.
      if {$level > 0 && [llength $group] == 1} continue
      set cx [expr {([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]) / double([llength $group])}]
      set cy [expr {([::tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]]) / double([llength $group])}]
      set inst [tree_buffer $master $cx $cy $net]
      set out [[output_iterm $inst] getNet]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr added
    }
    incr buffers $added
    if {$added == 0} break
    incr level
    set fanout $tree_fanout
    set span [expr {$tree_span_um * $dbu}]
    set master $tree_master
  }
  # A chain from the driver to each load that is still farther than the
  # upper span.
  set limit [expr {$tree_span_um * $dbu}]
  lassign [pin_location $driver] dx dy
  foreach item [net_loads $net] {
    lassign $item iterm x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    while {$distance > $limit} {
      set step [expr {$limit / $distance}]
      set x [expr {$x + ($dx - $x) * $step}]
      set y [expr {$y + ($dy - $y) * $step}]
      set inst [tree_buffer $tree_master $x $y $net]
      $iterm disconnect
      $iterm connect [[output_iterm $inst] getNet]
      set iterm [input_iterm $inst]
      set distance [expr {$distance - $limit}]
      incr buffers
    }
  }
  return $buffers
}

# The driver of a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# A buffer whose input net a port drives is that port's buffer.
proc is_port_buffer {inst} {
  set input [input_iterm $inst]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL" &&
                [llength [[$input getNet] getBTerms]] > 0}]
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

# Nets over their slew limit, by the net ahead of their buffers.
set slew_nets {}
foreach pin [slew_violators {scan_mode 0}] {
  if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "NULL"} {
    puts "slew: $pin is not a cell pin, left to design repair"
    continue
  }
  set source [source_net $iterm]
  set driver [net_driver $source]
  if {$driver eq "NULL" || [$source getSigType] eq "CLOCK" ||
      [dict exists $roots [[$driver getInst] getName]]} continue
  dict set slew_nets [$source getName] $driver
}
puts "figure slew_nets [dict size $slew_nets]"

if {[dict size $roots] == 0 && [dict size $slew_nets] == 0} {
  # Nothing to re-root or rebuild: the repair stage's route stands as it is.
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
  puts "tree $name: [build_tree [output_iterm $inst]] buffers"
}
dict for {name driver} $slew_nets {
  lassign [tree_of [$driver getNet]] buffers loads
  puts [format "rebuild %s: %d loads, %d buffers" $name [llength $loads] [llength $buffers]]
  set names [lmap buffer $buffers { $buffer getName }]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "tree $name: [build_tree $driver] buffers"
}

estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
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
set edited [legalize_changed_cells $before]

# ----------------------------------------------------------------------------
# Route of the whole design
# ----------------------------------------------------------------------------
set unrouted [remove_signal_wires]
puts [format "figure %-16s %s" reroot_cells [llength $edited]]
puts [format "figure %-16s %s" reroot_unrouted_nets $unrouted]

route_globally 8_2_reroot
global_connect
check_supply_pins
route_in_detail 8_2_reroot $eco_router_iterations
save_stage 8_2_reroot
