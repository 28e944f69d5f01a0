# ============================================================================
# tree.tcl : clock tree, macro clock pins and post-tree repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers around them. Their pins are taken
# off the clock net before the tree is built and hung on a leaf buffer of the
# register tree after it.
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] $pin [clock_root $net]]
      $iterm disconnect
    }
  }
  puts "detached [llength $detached] macro clock pins"
  return $detached
}

# Clock buffers and inverter-free repeaters are looked through when a net is
# traced back to its root, so a net behind a clock gate has a root of its
# own.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return [$net getName] }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}

# A leaf buffer is one that the tree builder added, that drives register
# clock pins, and whose tree has the given root with no clock gate between.
proc leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set registers 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} { incr registers }
    }
    if {$registers == 0} continue
    if {[clock_root [$output getNet]] ne $root} continue
    set box [$inst getBBox]
    lappend leaves [list $output [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

# With a buffer cell given, each macro gets a buffer of its own for its
# clock pins, fed from the net that feeds its nearest leaf buffer. The macro
# is then clocked about one leaf earlier, and its pins' load stays off the
# tree's upper nets.
proc attach_macro_clocks {detached {buffer_cell ""}} {
  set block [ord::get_db_block]
  set macro_buffers [dict create]

  foreach entry $detached {
    lassign $entry name pin root
    set leaves [leaf_buffers $root]
    if {[llength $leaves] == 0} {
      utl::error FLW 20 "no leaf buffer of the tree rooted at $root was found"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf output leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }

    set net [$best getNet]
    if {$buffer_cell ne ""} {
      if {![dict exists $macro_buffers $name]} {
        dict set macro_buffers $name [macro_clock_buffer $name $best $buffer_cell $x $y]
      }
      set net [dict get $macro_buffers $name]
    }
    $iterm connect $net
    puts [format "macro clock %s/%s on %s, %.1f um from the nearest leaf" $name $pin \
      [$net getName] [ord::dbu_to_microns $best_distance]]
  }
}

# A buffer beside the macro's clock pin at (x, y), driven by the net that
# feeds the given leaf buffer output. Returns the buffer's output net.
proc macro_clock_buffer {macro leaf_output cell x y} {
  set block [ord::get_db_block]
  set input ""
  foreach leaf_iterm [[$leaf_output getInst] getITerms] {
    if {[$leaf_iterm isInputSignal]} { set input $leaf_iterm }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} {
    utl::error FLW 21 "leaf [[$leaf_output getInst] getName] has no input net"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { utl::error FLW 22 "no master $cell" }

  set index [llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] macro_clock_buffer*]]
  set buffer [odb::dbInst_create $block $master macro_clock_buffer$index]
  set output_net [odb::dbNet_create $block macro_clock$index]
  $output_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    set type [[$buffer_iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect [$input getNet]
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $output_net
    }
  }
  set macro_box [[$block findInst $macro] getBBox]
  set halo [ord::microns_to_dbu 2.0]
  $buffer setLocation [expr {[$macro_box xMin] - $halo - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# The tree builder can leave a leaf buffer far from the registers it drives.
# In C-RT-L, clkbuf_3_1_0_g_lane[3].lane_clk stood at x = 67 um and its
# eight registers at x = 142 to 165 um, so the leaf wire ran 100 um and
# those clock pins saw 135.5 ps of slew at TT against 60 ps. Each leaf
# buffer that stands further than the given distance from the centre of its
# register clock pins is moved to that centre; the long wire is then on the
# net above it, driven by a buffer of the tree with one pin as its load.
proc move_far_leaf_buffers {max_um} {
  set limit [ord::microns_to_dbu $max_um]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    set leaf 1
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[is_clock_repeater $load_inst] || [is_clock_gate $load_inst] ||
          [[$load getMTerm] getSigType] ne "CLOCK"} {
        set leaf 0
        break
      }
      set box [$load getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {!$leaf || $sinks == 0} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $limit} continue
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "leaf buffer %s moved %.1f um to its %d registers" [$inst getName] \
      [ord::dbu_to_microns $distance] $sinks]
    incr moved
  }
  puts "figure leaf_buffers_moved $moved"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL instantiates ICGx1 in RVT. In C-RT-I that gate drove g_lane[3]'s
# branch with 288 ps of slew, which put its 75 registers 130 ps off the
# other lanes'. Every gate is swapped for a stronger one before the tree.
proc swap_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} { utl::error FLW 24 "no master $to" }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $from} continue
    if {![$inst swapMaster $master]} {
      utl::error FLW 25 "[$inst getName] cannot take master $to"
    }
    incr swapped
  }
  puts "figure clock_gates_swapped $swapped"
}

# Global placement puts a clock gate by its enable logic, and the gated
# branch's wire then runs from there to registers that may stand far off:
# after C-RT-G, g_lane[3]'s gate drove its registers through 395.9 ps of
# slew, and the tree balanced the late gated branches with delay buffers.
# Each gate of the given masters is moved to the centre of its output's
# sinks before the tree is built; the detailed placer then legalises it.
# In a tree-stage session on C-RT-G's placement this cut the spread of the
# registers' clock latency from 194 to 96 ps.
proc place_clock_gates_at_sinks {pattern} {
  set moved 0
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$sinks == 0} continue
    set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
    set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    set box [$inst getBBox]
    set distance [expr {$distance + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 23 "no clock gate of master $pattern was found"
  }
  puts [format "figure clock_gates_moved %d mean_move_um %.1f" $moved \
    [expr {[ord::dbu_to_microns $distance] / $moved}]]
}

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------
# The tree's root buffer lands amid its sinks, far from the pin, and the
# weak driver that sign-off puts on the port would then drive that whole
# wire. A strong buffer just inside the pin drives it instead.
proc buffer_clock_port {port cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box   [$bterm getBBox]
  set core  [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  insert_buffer \
    -net [get_nets [[$bterm getNet] getName]] \
    -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_port_buffer \
    -net_name ${port}_port
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The tree builder balances each gated branch against the rest by delay
# buffers on the trunk, and on C-RT-I's tree the registers behind the 45
# gates still arrived between 300 and 486 ps at SS. Queue entry 13 launched
# 129 ps after entry 21 captured, which cost the queue loop that much setup.
# Each branch is padded here up to the latest one: first by buffers ahead
# of each clock gate and of each leaf net of the ungated tree, then by
# buffers ahead of the registers of each leaf net that is still early.
# Macro clock pins keep their lead on the registers, since the write data
# needs it for the macros' hold time.
proc is_clock_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# odb escapes the brackets of flattened names, which the timer reads unescaped
proc sta_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Walks the tree below a net. Each leaf net, one that drives register or
# macro clock pins, is listed as {pins location gate macro}, and each gate
# as {clock_pin sinks location}.
proc walk_clock_net {net gate leaves_name gates_name} {
  upvar $leaves_name leaves $gates_name gates
  set pins {}
  set macro 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_repeater $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[walk_clock_net [$output getNet] $gate leaves gates]
      }
    } elseif {[is_clock_gate $inst]} {
      set below [walk_clock_net [[$inst findITerm GCLK] getNet] [$inst getName] leaves gates]
      lappend gates [list [sta_pin_name $iterm] $below [iterm_location $iterm]]
      lappend sinks {*}$below
    } else {
      lappend pins [sta_pin_name $iterm]
      if {[[$inst getMaster] isBlock]} { set macro 1 }
    }
  }
  if {[llength $pins] > 0} {
    set driver [$net getFirstOutput]
    lappend leaves [list $pins [iterm_location $driver] $gate $macro]
  }
  return [concat $sinks $pins]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Pads each branch {load_pins sinks location target} towards its target,
# one buffer a round, while the last buffer's delay says that one more does
# not overshoot. Returns the count of buffers.
proc pad_branches {branches cell wide_cell tolerance rounds} {
  set means [lmap branch $branches { mean_arrival [lindex $branch 1] }]
  set steps [lmap mean $means { expr {0.0} }]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed {}
    set index 0
    foreach branch $branches mean $means step $steps {
      lassign $branch pins sinks location target
      set short [expr {$target - $mean}]
      if {$short > $tolerance && $short > $step / 2} {
        lassign $location x y
        set buffer [expr {[llength $pins] > 12 ? $wide_cell : $cell}]
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer \
          -buffer_name clock_balance -net_name clock_balance \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend changed $index
        incr inserted
      }
      incr index
    }
    if {[llength $changed] == 0} break
    foreach index $changed {
      set mean [mean_arrival [lindex $branches $index 1]]
      lset steps $index [expr {$mean - [lindex $means $index]}]
      lset means $index $mean
    }
  }
  return $inserted
}

# The builder's own balancing buffers are taken out before the branches are
# padded: they sit on the trunk, where every picosecond is paid again as
# on-chip variation on both sides of a path. In a tree-stage session on
# C-RT-I's placement, removing the 47 of them and padding the branches gave
# the same setup slack as the builder's tree with 110 ps less insertion.
proc remove_tree_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "figure tree_delay_buffers_removed $removed"
}

proc clock_leaves {port} {
  set leaves {}
  set gates {}
  walk_clock_net [[[ord::get_db_block] findBTerm $port] getNet] "" leaves gates
  return [list $leaves $gates]
}

proc leaf_spread {leaves} {
  set means [lmap leaf $leaves { if {[lindex $leaf 3]} continue; mean_arrival [lindex $leaf 0] }]
  return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

proc balance_clock_branches {port cell wide_cell tolerance macro_lead} {
  lassign [clock_leaves $port] leaves gates
  set before [leaf_spread $leaves]

  set coarse {}
  foreach gate $gates {
    lassign $gate pin sinks location
    lappend coarse [list [list $pin] $sinks $location]
  }
  foreach leaf $leaves {
    lassign $leaf pins location gate macro
    if {$gate eq "" && !$macro} { lappend coarse [list $pins $pins $location] }
  }
  set target [tcl::mathfunc::max {*}[lmap branch $coarse { mean_arrival [lindex $branch 1] }]]
  set coarse [lmap branch $coarse { linsert $branch end $target }]
  set inserted [pad_branches $coarse $cell $wide_cell $tolerance 16]

  lassign [clock_leaves $port] leaves gates
  set fine {}
  foreach leaf $leaves {
    lassign $leaf pins location gate macro
    set leaf_target [expr {$macro ? $target - $macro_lead : $target}]
    lappend fine [list $pins $pins $location $leaf_target]
  }
  incr inserted [pad_branches $fine $cell $wide_cell $tolerance 16]

  lassign [clock_leaves $port] leaves gates
  puts [format "figure clock_leaves %d clock_gates %d balance_buffers %d target_ps %.1f leaf_spread_before_ps %.1f leaf_spread_after_ps %.1f" \
    [llength $leaves] [llength $gates] $inserted $target $before [leaf_spread $leaves]]
}
