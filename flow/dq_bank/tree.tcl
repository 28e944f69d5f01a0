# ============================================================================
# tree.tcl : clock trees of the dq_bank top
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/tree.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/macro_clocks.tcl
open_bank_stage 6_place

# ----------------------------------------------------------------------------
# Partition clocks
# ----------------------------------------------------------------------------
# Mean of the rising minimum and maximum clock tree paths in a partition's
# timing model: the latency of its registers behind its clock pin.
proc model_insertion {liberty pin} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { set start [string first "pin($pin)" $text] }
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)\""
    if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
      utl::error FLW 26 "no $kind clock tree path on $pin in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The output net of an input port's buffer.
proc port_buffer_net {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 27 "$port has [llength $loads] loads, expected its port buffer alone"
  }
  return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}

# Each partition clock pin gets a buffer beside it on the given net, ahead
# of the top's tree. The top's registers are then padded at the tree's root,
# on the path they all share, up to the partitions' registers, or the
# partitions' buffers are padded if the top is the later.
proc hang_partition_clocks {detached port cell liberty trunk_cell tolerance} {
  set block [ord::get_db_block]
  set net [port_buffer_net $port]
  set master [[ord::get_db] findMaster $cell]

  # root buffer of the top's tree and the top's register pins
  set root_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend root_pins [sta_pin_name $iterm] }
  }
  lassign [clock_leaves clk] leaves gates
  set top_pins {}
  foreach leaf $leaves {
    lassign $leaf pins location gate macro
    if {!$macro} { lappend top_pins {*}$pins }
  }

  set partition_pins {}
  foreach entry $detached {
    lassign $entry name pin root
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[[$buffer_iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect $net }
      if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $output }
    }
    $iterm connect $output
    $buffer setLocation [expr {[$box xMin] - [$master getWidth] - 2000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend partition_pins [string map {\\ {}} "$name/$pin"]
  }

  set insertion [model_insertion $liberty $pin]
  set partition_latency [expr {[mean_arrival $partition_pins] + $insertion}]
  set top_latency [mean_arrival $top_pins]
  if {$partition_latency > $top_latency} {
    set location [[[$net getFirstOutput] getInst] getLocation]
    set branches [list [list $root_pins $top_pins $location $partition_latency]]
  } else {
    set branches {}
    foreach pin $partition_pins entry $detached {
      set location [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getBBox]
      lappend branches [list [list $pin] [list $pin] [list [$location xMin] [$location yMin]] \
        [expr {$top_latency - $insertion}]]
    }
  }
  set inserted [pad_branches $branches $trunk_cell $trunk_cell $tolerance 40]
  puts [format "figure partition_insertion_ps %.1f partition_latency_ps %.1f top_latency_ps %.1f trunk_buffers %d top_after_ps %.1f partition_after_ps %.1f" \
    $insertion $partition_latency $top_latency $inserted [mean_arrival $top_pins] \
    [expr {[mean_arrival $partition_pins] + $insertion}]]
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# Up to B-RT-M each group-buffer macro was hung on its nearest leaf net,
# beside registers, and the whole leaf was then balanced to the macros'
# lead. The macros still arrived at SS 0 to 30 ps after the registers'
# mean, so their write data took two to six hold buffers each, and the
# registers on those leaves were clocked early: u_head_queue.head_class_first
# captured 52 ps before the mean on the worst input path. Two tree-stage
# trials on B-RT-M's placement did not give the lead either. A BUFx4 for
# each macro, fed one level above its leaf, left the macros between 25 ps
# late and 11 ps early: the BUFx4 took 105 ps into the macros' clock pins
# (164 ps of slew at SS). BUFx12f buffers fed from the lowest net above
# their leaf that arrived 100 ps before the mean all landed on one upper
# net, whose wire out to the macro columns put them between 8 ps early and
# 66 ps late.
#
# The macros are therefore hung once the registers and partitions are
# balanced, each on a BUFx12f beside it, and the eight buffers on one driver
# of their own at their centre, fed from the latest net of the register
# tree that arrives early enough (macro_clocks.tcl). The repair stage pads
# the branch up to the lead on timing read afresh.

# The crossbar's lane registers launch into the partitions, whose timing
# model asks 188 ps of hold at a lane pin, so B-RT-U put a hold cell on
# nearly every lane bit (796 of them beside the partitions' west edges,
# where its route did not converge), while the steering's paths into the
# same registers were its worst setup paths. Each crossbar's clock gate
# branch is therefore padded the given delay past its balanced arrival,
# which moves time from the partition side of those registers to the
# steering side.
proc delay_gate_branches {port pattern delay cell wide_cell tolerance} {
  lassign [clock_leaves $port] leaves gates
  set branches {}
  foreach gate $gates {
    lassign $gate pin sinks location
    if {![string match $pattern $pin]} continue
    lappend branches [list [list $pin] $sinks $location [expr {[mean_arrival $sinks] + $delay}]]
  }
  if {[llength $branches] == 0} {
    utl::error FLW 56 "no clock gate matches $pattern"
  }
  set inserted [pad_branches $branches $cell $wide_cell $tolerance 8]
  puts "figure delayed_gate_branches [llength $branches] buffers $inserted"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  utl::error FLW 51 "[$inst getName] has no input"
}

# A driver of the given cell at the centre of the buffers' inputs, on the
# given net, feeding those inputs. Returns its input pin.
proc drive_macro_clock_buffers {buffers net cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set driver [odb::dbInst_create $block $master macro_clock_driver]
  set output [odb::dbNet_create $block macro_clock_root]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach buffer $buffers {
    set iterm [input_iterm $buffer]
    $iterm disconnect
    $iterm connect $output
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set input [input_iterm $driver]
  $input connect $net
  [$driver findITerm Y] connect $output
  set count [llength $buffers]
  $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $driver setPlacementStatus PLACED
  return $input
}

# Each macro's clock pins go on a buffer of its own beside the macro
# (macro_clock_buffer), fed at first from the clock port buffer's net, until
# the branch's driver below takes the buffers over. macro_clock_buffer takes
# the input net of the cell that it is given, here the first load of that
# net.
# attach_macro_clocks, which the partition runs before its branches are
# balanced, feeds them from the nearest leaf buffer that drives register
# clock pins; after the top's balance every leaf of the ungated tree may
# drive balance buffers alone, and in B-RT-X none was left (FLW-0020).
proc buffer_macro_clocks {detached cell net} {
  set block [ord::get_db_block]
  set feed [[[lindex [$net getITerms] 0] getInst] getFirstOutput]
  set buffers [dict create]
  foreach entry $detached {
    lassign $entry name pin root
    set iterm [[$block findInst $name] findITerm $pin]
    if {![dict exists $buffers $name]} {
      set box [$iterm getBBox]
      dict set buffers $name [macro_clock_buffer $name $feed $cell \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    $iterm connect [dict get $buffers $name]
  }
}

# The branch's delay from the driver's input to the macro pins is taken as
# given (branch_ps), since this session reads it wrong once the branch is
# built; the margin leaves the repair stage some padding to do.
proc hang_macro_clocks {detached port cell lead branch_ps margin_ps reach_um} {
  lassign [clock_leaves $port] leaves gates
  set registers {}
  foreach leaf $leaves {
    lassign $leaf pins location gate macro
    if {!$macro} { lappend registers {*}$pins }
  }
  set latest [expr {[mean_arrival $registers] - $lead - $branch_ps - $margin_ps}]
  set port_net [port_buffer_net $port]
  buffer_macro_clocks $detached $cell $port_net
  set buffers [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock_buffer* [$inst getName]]} { set inst } else continue
  }]
  drive_macro_clock_buffers $buffers $port_net $cell
  tap_macro_clock_driver [[ord::get_db_block] findInst macro_clock_driver] $latest $reach_um
  puts "figure macro_clock_buffers [llength $buffers]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
swap_clock_gates ICGx1_ASAP7_75t_R $clock_gate_cell
place_clock_gates_at_sinks ICG*
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# In B-RT-G the partitions stayed on the tree as sinks, and the builder put
# the top's registers on a tree of their own behind 30 delay buffers, apart
# from the clock gates. The worst path, steering to crossbar, launched on
# that tree at 776 ps and captured behind a gate at 625 ps, with 7.6 ps of
# common path. The tree is now built over the top's registers and gates
# alone, the partitions' clock pins are hung on the port buffer's net, and
# the top's tree gets a common delay ahead of its root.
set macro_clocks [detach_macro_clocks $macro_master {wclk rclk}]
set partition_clocks [detach_macro_clocks $partition_master {clk}]
buffer_clock_port clk  BUFx16f_ASAP7_75t_L
buffer_clock_port pclk BUFx16f_ASAP7_75t_L

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The builder gives every gated net a tree of its own, even one of three
# registers: each of the 128 length-register gates of the group buffer got
# three BUFx12f, 384 buffers in all, which stood with the gates in a strip
# 7 um wide at the input fence's edge (x = 15 to 23 um, y = 140 to 165 um),
# filled to 85 to 121% of its area at global route, where B-RT-L's route
# and B-RT-X's second pass left most of their markers. A gate with at most
# small_gate_sinks registers drives them itself.
proc collapse_small_gate_trees {max_sinks} {
  set collapsed 0
  set removed 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $gate]} continue
    set root [[$gate findITerm GCLK] getNet]
    set sinks {}
    set repeaters {}
    set nets [list $root]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_repeater $inst]} {
          lappend repeaters $inst
          lappend nets [[$inst getFirstOutput] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $repeaters] == 0 || [llength $sinks] > $max_sinks} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    foreach inst $repeaters {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    incr collapsed
  }
  puts [format "figure small_gate_trees %d buffers_removed %d" $collapsed $removed]
}
collapse_small_gate_trees $small_gate_sinks

detailed_placement

# ----------------------------------------------------------------------------
# Branch balancing and partition clocks
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/flow/dq_bank/flow.sdc
estimate_parasitics -placement
balance_clock_branches clk $balance_buffer $balance_wide_buffer $balance_tolerance $macro_clock_lead
delay_gate_branches clk $crossbar_gate_pins $crossbar_clock_delay \
  $balance_buffer $balance_wide_buffer $balance_tolerance

hang_partition_clocks $partition_clocks clk $partition_clock_buffer \
  $::env(CLUSTER_VIEWS)/dq_cluster_slow.lib $trunk_buffer $balance_tolerance

hang_macro_clocks $macro_clocks clk $macro_clock_buffer $macro_clock_lead \
  $macro_clock_branch $macro_clock_margin $macro_clock_reach

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/reports/7_1_tree.skew.rpt
report_stage 7_1_tree
save_stage 7_1_tree
