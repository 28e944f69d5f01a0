# ============================================================================
# sizing.tcl : the top's synthesized cells by unit
# ============================================================================
proc fail {message} {
  puts "SIZING FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "expected the hierarchical stat, the flat stat and the limits file"
}
lassign $argv hierarchical_path flat_path limits_path

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Every instance of the top's RTL maps to one unit by the first name of its
# path, and the top module's own cells are the port gates, the reset
# registers and the partition release registers.
set units {
  input      "Head queue"            {u_head_queue}
  buffer     "Group buffer"          {u_group_buffer}
  steering   "Steering"              {u_steering}
  occupancy  "Occupancy counts"      {u_occupancy}
  crossbar   "Crossbar, 4 instances" {g_crossbar}
  registers  "Registers and bridge"  {u_apb u_bridge_apb u_bridge_core u_registers}
  resets     "Reset synchronizers"   {u_core_reset_sync u_apb_reset_sync u_core_reset_on_pclk u_apb_reset_on_clk}
  top        "Top module's own"      {}
}
set unit_of [dict create]
foreach {key title roots} $units {
  foreach root $roots {
    dict set unit_of $root $key
  }
}

set kinds {registers gates buffers inverters ties macros logic}

proc kind_of {cell} {
  switch -glob -- $cell {
    DFF*         {return registers}
    ICG*         {return gates}
    BUF*         {return buffers}
    INV*         {return inverters}
    TIE*         {return ties}
    fakeregfile* {return macros}
    default      {return logic}
  }
}

# ----------------------------------------------------------------------------
# Hierarchical statistics
# ----------------------------------------------------------------------------
# A module section lists its own cells as count, area and name. Submodule
# instances carry no area and are skipped, since each uniquified module has
# its own section.
set text [read_text $hierarchical_path]
set counts [dict create]
set partitions 0
set module ""
set modules_seen 0
set hierarchy_total ""
set in_hierarchy 0
foreach line [split $text "\n"] {
  if {[regexp {^=== design hierarchy ===} $line]} {
    set in_hierarchy 1
    set module ""
    continue
  }
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    incr modules_seen
    if {$module eq "dq_bank"} {
      set unit top
    } elseif {[regexp {^[^$]+\$dq_bank\.([^.]+)} $module -> root]} {
      regsub {\[\d+\]$} $root {} root
      if {![dict exists $unit_of $root]} {
        fail "module $module belongs to no unit"
      }
      set unit [dict get $unit_of $root]
    } else {
      fail "module $module has no instance path"
    }
    continue
  }
  if {$in_hierarchy} {
    if {$hierarchy_total eq "" && [regexp {^\s+(\d+)\s+\S+\s+dq_bank$} $line -> total]} {
      set hierarchy_total $total
    }
    continue
  }
  if {$module eq "" || [regexp {^\s+\d+\s+-\s} $line]} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+[0-9.E+-]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
    if {$cell eq "dq_cluster"} {
      incr partitions $count
    } else {
      dict incr counts "$unit [kind_of $cell]" $count
    }
  }
}

if {$modules_seen == 0} {
  fail "$hierarchical_path holds no module statistics"
}
if {$hierarchy_total eq ""} {
  fail "$hierarchical_path has no design hierarchy total for dq_bank"
}

# ----------------------------------------------------------------------------
# Flat run and limit
# ----------------------------------------------------------------------------
if {![regexp {=== dq_bank ===.*?\n\s+(\d+)\s+\S+\s+cells\n} [read_text $flat_path] -> flat_total]} {
  fail "$flat_path has no cell count of dq_bank"
}
if {![regexp {(?n)^cells\s*=\s*(\d+)} [read_text $limits_path] -> limit]} {
  fail "$limits_path sets no cells"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set rule "=====================  =========  =====  =======  =========  ======  =====  ======"
puts $rule
puts [format "%-21s  %-9s  %-5s  %-7s  %-9s  %-6s  %-5s  %-6s" \
  Unit Registers Gates Buffers Inverters Macros Logic Total]
puts $rule
set sum 0
set column_totals [dict create]
foreach {key title roots} $units {
  set row 0
  set cells {}
  foreach kind $kinds {
    set value [expr {[dict exists $counts "$key $kind"] ? [dict get $counts "$key $kind"] : 0}]
    dict incr column_totals $kind $value
    incr row $value
    lappend cells $value
  }
  lassign $cells registers gates buffers inverters ties macros logic
  incr sum $row
  puts [format "%-21s  %9d  %5d  %7d  %9d  %6d  %5d  %6d" \
    $title $registers $gates $buffers $inverters $macros [expr {$logic + $ties}] $row]
}
puts $rule
set totals {}
foreach kind $kinds {
  lappend totals [dict get $column_totals $kind]
}
lassign $totals registers gates buffers inverters ties macros logic
puts [format "%-21s  %9d  %5d  %7d  %9d  %6d  %5d  %6d" \
  "All units" $registers $gates $buffers $inverters $macros [expr {$logic + $ties}] $sum]
puts $rule

# The hierarchy total also counts the partition instances.
if {$sum + $partitions != $hierarchy_total} {
  fail "units add up to $sum and $partitions partitions, the hierarchy total is $hierarchy_total"
}

puts ""
puts "partition instances    $partitions"
puts "hierarchical total     $hierarchy_total"
puts "flat total             $flat_total"
puts "cells setting          $limit"
puts [format "flat total / setting   %.3f" [expr {double($flat_total) / $limit}]]
