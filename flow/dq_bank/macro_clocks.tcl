# ============================================================================
# macro_clocks.tcl : lead of the group-buffer macros' clock on the registers
# ============================================================================
# The tree stage hangs each group-buffer macro on a BUFx12f of its own, and
# the eight buffers on one driver, fed from the latest net of the register
# tree that arrives early enough for the branch's own delay and a margin
# (hang_macro_clocks in tree.tcl). The repair stage, on timing read afresh,
# pads the branch up to the registers' mean less the lead: first ahead of
# the driver, then ahead of each macro's buffer that is still early. The
# macros' write data, which the rename port drives, then need less hold
# delay, and their read data, which leave 196 ps or more after the clock,
# keep ample hold.
#
# Needs flow/common/tree.tcl.

# The top's register clock pins, and the clock pins of the given macro
# master. The partitions' clock pins are neither: B-RT-P's and B-RT-Q's
# padding counted them with the macros, and padded the macros 30 to 54 ps
# past the registers' mean.
proc register_and_macro_clock_pins {port master} {
  lassign [clock_leaves $port] leaves gates
  set registers {}
  set macros {}
  foreach leaf $leaves {
    lassign $leaf pins location gate macro
    if {!$macro} {
      lappend registers {*}$pins
      continue
    }
    foreach pin $pins {
      if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq $master} {
        lappend macros $pin
      }
    }
  }
  if {[llength $macros] == 0} {
    utl::error FLW 55 "no clock pin of $master is on the tree of $port"
  }
  return [list $registers $macros]
}

proc input_pin_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [sta_pin_name $iterm] }
  }
  utl::error FLW 52 "[$inst getName] has no input"
}

proc report_macro_lead {port master} {
  lassign [register_and_macro_clock_pins $port $master] registers macros
  set mean [mean_arrival $registers]
  set leads [lmap pin $macros { expr {$mean - [mean_arrival [list $pin]]} }]
  puts [format "figure macro_clock_lead_ps min %.1f max %.1f" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Moves the driver's input to the latest net of the ungated register tree
# that drives no register, arrives by the given time and has its driver
# within the given distance of the macro driver. Returns the net's name.
proc tap_macro_clock_driver {driver latest_ps reach_um} {
  set block [ord::get_db_block]
  lassign [iterm_location [$driver findITerm Y]] driver_x driver_y
  set reach [ord::microns_to_dbu $reach_um]
  set port_root [[[$block findBTerm clk] getNet] getName]
  set best ""
  set best_arrival -1e9
  foreach inst [$block getInsts] {
    if {![is_clock_repeater $inst] || [string match macro_clock* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [clock_root $net] ne $port_root} continue
    set drives_registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_clock_repeater [$load getInst]]} { set drives_registers 1 }
    }
    if {$drives_registers} continue
    lassign [iterm_location $output] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} continue
    set arrival [get_property [get_pins [sta_pin_name $output]] arrival_max_rise]
    if {$arrival <= $latest_ps && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 54 "no net of the clock tree within $reach_um um arrives by $latest_ps ps"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $best
  puts [format "figure macro_clock_tap %s arrival_ps %.1f latest_ps %.1f" [$best getName] $best_arrival $latest_ps]
  return [$best getName]
}

proc pad_macro_clocks {port master lead cell wide_cell tolerance} {
  set block [ord::get_db_block]
  set driver [$block findInst macro_clock_driver]
  if {$driver eq "NULL"} {
    utl::error FLW 53 "no macro_clock_driver: the tree stage hangs the macros on it"
  }
  lassign [register_and_macro_clock_pins $port $master] registers macros
  set target [expr {[mean_arrival $registers] - $lead}]
  report_macro_lead $port $master

  set driver_input [input_pin_name $driver]
  set trunk [list [list [list $driver_input] $macros [iterm_location [$driver findITerm Y]] $target]]
  set inserted [pad_branches $trunk $cell $wide_cell $tolerance 32]

  set branches {}
  foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer* [$buffer getName]]} continue
    set sinks {}
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [sta_pin_name $iterm] }
    }
    lappend branches [list [list [input_pin_name $buffer]] $sinks \
      [iterm_location [$buffer findITerm Y]] $target]
  }
  incr inserted [pad_branches $branches $cell $wide_cell $tolerance 16]
  puts "figure macro_balance_buffers $inserted"
  report_macro_lead $port $master
}
