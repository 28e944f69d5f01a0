# ============================================================================
# swap.tcl : dq_bank threshold swaps chosen on the extracted route
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/open.tcl
source $::env(PROJECT_DIR)/flow/common/route.tcl
source $::env(PROJECT_DIR)/flow/common/eco.tcl
source $::env(PROJECT_DIR)/flow/common/repair.tcl
source $::env(PROJECT_DIR)/flow/dq_bank/swap_list.tcl

set ::clock_tree_built 1
open_bank_stage 8_2_markers

# ----------------------------------------------------------------------------
# Threshold swaps on the extracted route
# ----------------------------------------------------------------------------
# The repair stage's reroute left setup short of its repair (B-RT-AD:
# +23.7 ps on the route stage's extraction, -4.2 ps at SS here). A threshold
# swap keeps a cell's footprint and pins, so the misses that remain are
# repaired by threshold swaps alone, on the extraction of the finished
# route, and the route stands as it is: the cells of paths within the
# margin go to SLVT, and then the registers that still capture a failing
# path, and then the clock leaf buffers of those registers. The swaps are
# made on the database and timed on the extraction, since the resizer's own
# threshold swaps crashed without an incremental global route and with one
# took the wires off every net that they touched (36 nets left open in
# B-RT-AD's first final stage). Any other change
# stops the stage, and so does a net that loses its wires. The swaps come
# ahead of the fill, which matches each filler's threshold to its
# neighbours'.
proc routed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  return $names
}

proc swap_failing_registers {} {
  set db [ord::get_db]
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set master [$db findMaster ${base}SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
  }
  puts "figure final_register_swaps $swapped"
}

# The clock buffers that the swaps below may take to another threshold:
# buffers only, never a clock gate, a port buffer or a macro.
proc clock_driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  if {![regexp {^BUF.*_ASAP7_75t_(SL|L|R)$} [get_property [get_cells -of_objects $driver] ref_name]]} { return "" }
  return $driver
}

proc clock_buffer_of {pin} {
  set driver [clock_driver_of $pin]
  if {$driver eq ""} { return "" }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

# A clock buffer's swap stands only where the endpoint gains, the worst
# hold slack of the design stays at or above the hold floor (or where it
# was, if lower), and the worst setup slack does not fall.
proc try_clock_swap {inst new_master endpoint slack hold_floor_ps} {
  set master [$inst getMaster]
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  $inst swapMaster $new_master
  # The slack is read before any other query, which frees the path.
  set after [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0] slack]
  set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$after <= $slack || $hold_now < min($hold_floor_ps, $worst_hold) ||
      $setup_now < $worst_setup} {
    $inst swapMaster $master
    return 0
  }
  return 1
}

# A path that still fails after the data swaps gets an earlier launch: the
# clock buffers nearest its launch register go to the next faster
# threshold, leaf first and then the buffer that drives it, up to the given
# depth. B-RT-AD's last endpoint (-1.4 ps) was launched 54 ps after its
# capture, through a leaf and a balance buffer on LVT that clock nine
# steering registers; both on SLVT gave +6.6 ps with the worst hold slack
# unchanged.
proc advance_failing_launches {target_ps hold_floor_ps depth} {
  set db [ord::get_db]
  set faster {R L L SL}
  set tried {}
  set swapped 0
  while {1} {
    set path [lindex [find_timing_paths -path_delay max -slack_max [expr {$target_ps - 1e-3}] -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$launch eq ""} break
    set pin [get_pins -quiet "[get_full_name $launch]/CLK"]
    if {$pin eq ""} break
    set candidate ""
    for {set level 0} {$level < $depth} {incr level} {
      set driver [clock_driver_of $pin]
      if {$driver eq ""} break
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> base vt
      if {$vt ne "SL"} {
        set candidate $buffer
        break
      }
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    }
    if {$candidate eq ""} break
    set key "[$candidate getName] $vt"
    if {$key in $tried} break
    lappend tried $key
    set new_master [$db findMaster ${base}[dict get $faster $vt]]
    if {$new_master eq "NULL"} break
    if {![try_clock_swap $candidate $new_master $endpoint $slack $hold_floor_ps]} break
    incr swapped
  }
  puts "figure final_launch_swaps $swapped"
}

# A register that still captures a failing path gets a later clock: the
# leaf buffer of its clock goes to the next slower threshold, under the
# same rule. B-RT-AD's last endpoint shared its leaf with 13 registers
# whose hold slack at D was 45.9 ps or more.
proc delay_failing_captures {target_ps hold_floor_ps} {
  set db [ord::get_db]
  set slower {SL L L R}
  set tried {}
  set swapped 0
  while {1} {
    set path [lindex [find_timing_paths -path_delay max -slack_max [expr {$target_ps - 1e-3}] -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} break
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} break
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin eq ""} break
    set leaf [clock_buffer_of $clock_pin]
    if {$leaf eq ""} break
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$leaf getMaster] getName] -> base vt
    if {$vt eq "R"} break
    set key "[$leaf getName] $vt"
    if {$key in $tried} break
    lappend tried $key
    set new_master [$db findMaster ${base}[dict get $slower $vt]]
    if {$new_master eq "NULL"} break
    if {![try_clock_swap $leaf $new_master $endpoint $slack $hold_floor_ps]} break
    incr swapped
  }
  puts "figure final_leaf_swaps $swapped"
}

# A pin over the slew limit gets a driver on SLVT, which drives harder from
# the same footprint. B-RT-AD's two pins (341 ps at SS against 320 ps) were
# the input of a buffer and the output of its LVT driver on scan_mode's
# tree; the driver on SLVT brought both under the limit. The swap stands
# where the number of slew violations falls and setup and hold keep to the
# rule above.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] ||
        [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      utl::error FLW 67 "unparsed line of the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc swap_slew_drivers {hold_floor_ps} {
  set db [ord::get_db]
  set swapped 0
  set tried {}
  while {1} {
    set pins [slew_violations]
    if {[llength $pins] == 0} break
    set candidate ""
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $driver] != 1} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[$inst getName] in $tried} continue
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} break
    lappend tried [$candidate getName]
    set master [$candidate getMaster]
    set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $candidate swapMaster [$db findMaster ${base}SL]
    if {[llength [slew_violations]] >= [llength $pins] ||
        [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold_floor_ps, $worst_hold) ||
        [sta::time_sta_ui [sta::worst_slack_cmd max]] < min(0.0, $worst_setup)} {
      $candidate swapMaster $master
      continue
    }
    incr swapped
  }
  puts "figure final_slew_swaps $swapped slew_violations [llength [slew_violations]]"
}

# The checks of both steps: threshold swaps only, and every routed net
# keeps its wires.
proc check_swaps {before routed} {
  set still_routed [routed_nets]
  if {[llength $still_routed] != [llength $routed]} {
    utl::error FLW 63 "the threshold swaps left [expr {[llength $routed] - [llength $still_routed]}] nets without wires"
  }
  set changed [changed_cells $before]
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 61 "the threshold swaps added $name"
    }
    lassign [dict get $before $name] master x y
    set now [[$inst getMaster] getName]
    if {[list $x $y] ne [$inst getLocation] ||
        [regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} $now {}]} {
      utl::error FLW 62 "the threshold swaps changed $name from $master to $now or moved it"
    }
  }
  puts "figure final_vt_swaps [llength $changed]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $changed
}

set final_setup_margin 10
# The clock swaps aim a few picoseconds above zero, for the difference
# between this stage's timing and sign-off's (0.05 ps on B-RT-AD's worst
# path).
set final_setup_target 3

# The list names each swapped cell and its new master. The final stage
# applies it to the repair stage's database, which no extraction has
# touched: on B-RT-AD the DEF written after an extraction lacked 12 of the
# router's M2 shapes, and sign-off's LVS found them missing from the GDS.
set routed [routed_nets]
set before [cell_snapshot]
read_extracted_parasitics $stage_dir/8_3_swaps.spef
report_worst_slack -max -digits 1
swap_vt_on_failing_paths $final_setup_margin $slvt_budget_pct 0.1
swap_failing_registers
advance_failing_launches $final_setup_target $hold_margin 2
delay_failing_captures $final_setup_target $hold_margin
swap_slew_drivers $hold_margin
write_swap_list $stage_dir/8_3_swaps.txt [check_swaps $before $routed]
