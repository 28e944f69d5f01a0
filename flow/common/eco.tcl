# ============================================================================
# eco.tcl : slew and hold repair on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
proc read_extracted_parasitics {spef} {
  global platform_dir

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Cell snapshot
# ----------------------------------------------------------------------------
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Legalization of new and changed cells, and removal of signal wires
# ----------------------------------------------------------------------------
# The cells that differ from the snapshot are legalized with every other
# placed cell locked in place; returns the changed cells.
proc legalize_changed_cells {before} {
  set block [ord::get_db_block]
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
  return $edited
}

# Every wire of a signal net is destroyed; returns how many nets had one.
proc remove_signal_wires {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Slew misses and pin locations
# ----------------------------------------------------------------------------
# Pins over their slew limit, with the given ports' case analysis lifted.
# The report is printed, and a violation line that cannot be read stops the
# session.
proc slew_violators {free_ports} {
  foreach {port value} $free_ports {
    unset_case_analysis [get_ports $port]
  }
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  foreach {port value} $free_ports {
    set_case_analysis $value [get_ports $port]
  }
  puts $text
  set pins {}
  set flagged 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    incr flagged
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $flagged} {
    utl::error FLW 72 "slew report: $flagged violations, [llength $pins] read"
  }
  return $pins
}

# A pin's location in database units: its shapes' centre, or its cell's
# origin where it has none.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only new and resized cells may move in legalization. The detailed router
# then routes the whole design again on the incremental global route: with
# only the touched nets' wires removed it took every net up again over the
# old wires and stood at over a million markers in its first pass.
# With a setup margin given, setup is repaired as well, after the slew and
# before hold, by sizing, threshold swaps and pin swaps alone: on the routed
# database the resizer's buffer moves estimate from global routes that the
# session does not hold and stop (RSZ-0074). On B-RT-AB's final database with
# its SPEF (-17.2 ps at SS, where global route had read no path under
# +10.9 ps) those moves gave +7.7 ps with 39 cells resized and 11 pin swaps.
# Ports that the mode constraints hold by case analysis are given as
# {port value ...}; design repair leaves a constant net alone, so their case
# analysis is lifted for design repair only. B-RT-AB's scan_mode port
# buffer drove its seven loads with 405.4 ps of slew at SS in sign-off, and
# on its final database design repair found that net only with scan_mode
# free (three buffers).
proc repair_routed_design {hold_margin spef {setup_margin ""} {free_ports {}}} {
  set block [ord::get_db_block]

  rename_nets_named_as_cells
  read_extracted_parasitics $spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -violators -digits 1

  global_route -start_incremental
  set before [cell_snapshot]

  foreach {port value} $free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach {port value} $free_ports {
    set_case_analysis $value [get_ports $port]
  }
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
      -skip_buffer_removal -skip_buffering -skip_gate_cloning
    report_worst_slack -max -digits 1
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

  set edited [legalize_changed_cells $before]
  set nets [remove_signal_wires]
  puts [format "figure %-16s %s" eco_cells [llength $edited]]
  puts [format "figure %-16s %s" eco_unrouted_nets $nets]

  global_route -end_incremental -allow_congestion
  global_connect
  check_supply_pins
}
