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

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]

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
    $iterm connect [$best getNet]
    puts [format "macro clock %s/%s on %s, %.1f um away" $name $pin \
      [[$best getNet] getName] [ord::dbu_to_microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Hardened block clock pins
# ----------------------------------------------------------------------------
# A block's timing view gives the latency inside it as its clock tree path.
# Its clock pin is hung on the node of the top's tree that arrives that much
# ahead of the mean latency of the top's registers, so that the block's
# registers line up with the top's. Nodes near the pin are preferred, since
# the wire to the pin adds latency of its own.
set wire_delay_per_um    0.5
set distance_weight      0.2

proc mean_register_latency {clock corner} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set total [expr {$total + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc node_latency {iterm clock corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [dict get $arrivals $clock $corner]
}

proc attach_block_clocks {detached clock block_latency} {
  global wire_delay_per_um distance_weight
  set block [ord::get_db_block]

  set target [expr {[mean_register_latency $clock slow] * 1e12 - $block_latency}]
  puts [format "block clock target %.1f ps" $target]

  foreach entry $detached {
    lassign $entry name pin root
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_cost 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[clock_root [$output getNet]] ne $root} continue
      set inst_box [$inst getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$inst_box xMin] + [$inst_box xMax]) / 2 - $x) \
                                                + abs(([$inst_box yMin] + [$inst_box yMax]) / 2 - $y)}]]
      set latency [expr {[node_latency $output $clock slow] * 1e12 + $wire_delay_per_um * $distance}]
      set cost [expr {abs($latency - $target) + $distance_weight * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $output
        set best_cost $cost
        set best_latency $latency
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 21 "no node of the tree rooted at $root was found for $name/$pin"
    }
    $iterm connect [$best getNet]
    puts [format "block clock %s/%s on %s, %.1f ps estimated, %.1f um away" $name $pin \
      [[$best getNet] getName] $best_latency $best_distance]
  }
}

# The rise value of the view's max_clock_tree_path arc, in the view's unit
# (ps for ASAP7).
proc view_clock_latency {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
          $text -> latency]} {
    utl::error FLW 22 "$file has no max_clock_tree_path arc"
  }
  return $latency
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
