# ============================================================================
# ports.tcl : input port nets of the dq_bank top during hold repair
# ============================================================================
# A rename input feeds the group buffer's write data, whose macro pins need
# 50 ps of hold at every corner, and the head queue's class logic, which
# computes in the same cycle within the port's 500 ps input budget. The port
# net has one load, the port buffer, so hold repair padded that net and
# delayed both: in B-RT-M's global route ren_uop[126] passed three hold
# buffers ahead of its port buffer (157 ps at SS) on the worst setup path,
# into u_head_queue.head_class_first (-69.9 ps). The repair inserts a hold
# buffer ahead of the loads that miss hold alone, so with the port's own net
# held, the delay goes on the branch to the macro and the class logic keeps
# the direct path.

# Nets from an input port to its port buffer, the one load of the net, as
# odb nets. Clock ports and unbuffered inputs (scan_mode, which case
# analysis holds) are left out.
proc buffered_input_nets {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} continue
    if {![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    utl::error FLW 50 "no input port drives a port buffer alone"
  }
  return $nets
}

proc sta_net {net} {
  return [get_nets [string map {\\ {}} [$net getName]]]
}

# Each net that drives input pins of the given macro master and other loads
# gets a buffer of the given cell for its macro pins, beside them, so that
# the macro branch can take hold delay of its own. In B-RT-S the macro pins
# of four class bits hung behind a placement buffer that also fed the class
# logic, and missed hold by up to 35.3 ps at FF, since the floor held that
# net.
proc split_macro_loads {master cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set split 0
  dict for {name net} $nets {
    set macro_pins {}
    set others 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $master} {
        lappend macro_pins [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      } else {
        incr others
      }
    }
    if {[llength $macro_pins] == 0 || $others == 0} continue
    set count [llength $macro_pins]
    insert_buffer -net [sta_net $net] -load_pins $macro_pins \
      -buffer_cell $cell -buffer_name macro_write -net_name macro_write \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count - 2000}]] \
                      [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    incr split
  }
  puts "figure macro_write_buffers $split"
}

# The loads of each net of an input's buffer tree that the floor will hold
# and that miss hold by the margin with at least the floor of setup slack
# get a buffer of their own, when the net drives other loads too. The hold repair can then delay them without the
# port buffer's net, which the floor holds when one of its loads is
# critical: a head-queue entry's class register takes a class bit through
# one select from the port buffer, while the same port buffer feeds the
# class counts on the critical path.
proc split_hold_loads {margin_ps floor_ps cell} {
  set split 0
  foreach port_net [buffered_input_nets] {
    # the nets of the port's buffer tree
    set tree {}
    set frontier [list $port_net]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend tree [$output getNet]
        lappend frontier [$output getNet]
      }
    }
    foreach net $tree {
      # only a net that the floor will hold needs its hold loads apart
      set driver [$net getFirstOutput]
      set driver_slack [get_property [get_pins [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] slack_max]
      if {$driver_slack eq "INF" || $driver_slack >= $floor_ps} continue
      set hold_pins {}
      set others 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr others; continue }
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold ne "INF" && $hold < $margin_ps && ($setup eq "INF" || $setup >= $floor_ps)} {
          lappend hold_pins $pin
          set box [$iterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        } else {
          incr others
        }
      }
      if {[llength $hold_pins] == 0 || $others == 0} continue
      set count [llength $hold_pins]
      insert_buffer -net [sta_net $net] -load_pins $hold_pins \
        -buffer_cell $cell -buffer_name hold_split -net_name hold_split \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
                        [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      incr split
    }
  }
  puts "figure hold_split_buffers $split"
}

# Nets whose driver has less setup slack than the floor, as sta nets.
# OpenROAD's hold repair walks a failing path from its start and buffers
# the first net it may touch, ahead of every load of that net that misses
# hold, and it weighs the delay against the best setup slack among those
# loads. A shared net then carries the delay into a critical path: in a
# tree-stage trial with the port nets held, an HB4 (106 ps) went after
# ren_valid's port buffer, ahead of logic that feeds both a group-buffer
# macro's write enable and a head-queue entry's clock gate enable, which
# then missed setup by 105.2 ps. Holding every net on a path with less
# than the floor of setup slack sends the delay further along each failing
# path, to nets that only the hold-critical branch uses.
proc critical_nets {floor_ps} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set slack [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $floor_ps} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Hold repair after the tree and after global route leaves alone the nets
# whose driver has less setup slack than this. With 100 ps (B-RT-R), two
# HB4 cells (120 ps each at SS) went on one path: one after ren_count[2]'s
# port buffer and one at a head-queue entry's class register, whose D pin
# also has a path from ren_uop that is only a few gates long, and the repair
# stage read -154.3 ps there.
set hold_setup_floor 300.0

# Runs a hold repair command with the input port nets and the nets of
# paths under the setup floor held.
proc repair_hold_inside_ports {command setup_floor_ps} {
  set critical {}
  if {$setup_floor_ps > -1e6} { set critical [critical_nets $setup_floor_ps] }
  set nets [lmap net [concat [buffered_input_nets] $critical] { sta_net $net }]
  set_dont_touch $nets
  set status [catch {uplevel 1 $command} result options]
  unset_dont_touch $nets
  puts "figure held_nets [llength $nets] critical [llength $critical]"
  return -options $options $result
}
