# ============================================================================
# route.tcl : routing, fill and final views of a level
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The tree builder gives its nets double spacing, and the router then
# retries one net at a time without it, a full round of iterations each.
# The clock nets route with the default rule instead.
proc clear_clock_rules {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  puts "non-default rules cleared on $cleared nets"
}

# A remaining overflow is reported with its figure and left to the detailed
# router, so that a first pass reaches a routed database.
proc route_globally {stage} {
  global stage_dir

  clear_clock_rules
  pin_access
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $stage_dir/reports/$stage.congestion.rpt \
    -allow_congestion \
    -verbose
}

proc incremental_placement {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::stage_dir/reports/incremental.congestion.rpt
}

# With the move count at 0, the stage keeps the repair of the tree stage,
# since repair_design on global-route parasitics also crawls after the tree.
proc repair_after_global_route {stage setup_margin hold_margin iterations} {
  if {$iterations > 0} {
    estimate_parasitics -global_routing
    repair_design
    incremental_placement

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -max_iterations $iterations -skip_last_gasp
    repair_timing -hold  -hold_margin  $hold_margin  -max_iterations $iterations -max_buffer_percent 30
    incremental_placement
  }

  check_placement -verbose
  global_connect
  check_supply_pins
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc route_in_detail {stage iterations} {
  global stage_dir

  detailed_route \
    -output_drc $stage_dir/reports/$stage.drc.rpt \
    -output_maze $stage_dir/reports/$stage.maze.log \
    -droute_end_iter $iterations \
    -drc_report_iter_step 1 \
    -verbose 1

  check_antennas -report_file $stage_dir/reports/$stage.antenna.rpt
  if {![design_is_routed]} {
    utl::error FLW 30 "the design has unrouted nets after detailed routing"
  }

  set markers 0
  if {[file exists $stage_dir/reports/$stage.drc.rpt]} {
    set stream [open $stage_dir/reports/$stage.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
  }
  puts [format "figure %-16s %s" router_violations $markers]
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
proc finish_layout {fill_cells} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supply_pins
}

# insert_buffer numbers a balance buffer and its output net alike, and no
# Verilog reader takes a net named as a cell. Such nets get a suffix.
proc rename_nets_named_as_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "figure nets_renamed $renamed"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
proc write_final_views {name} {
  global stage_dir

  rename_nets_named_as_cells
  write_db      $stage_dir/$name.odb
  write_def     $stage_dir/$name.def
  write_verilog $stage_dir/$name.v
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
proc report_extracted_timing {name} {
  global stage_dir platform_dir

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$name.spef
  }

  report_clock_skew -digits 1 > $stage_dir/reports/$name.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/$name.electrical.rpt
  report_stage $name
}
