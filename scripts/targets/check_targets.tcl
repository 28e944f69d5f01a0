# ============================================================================
# check_targets.tcl : block targets outside the sign-off checks
# ============================================================================
package require json

set cluster_file   $::env(TARGETS_CLUSTER_ODB)
set bank_file      $::env(TARGETS_BANK_ODB)
set floorplan_file $::env(TARGETS_FLOORPLAN_ODB)
set cluster_report $::env(TARGETS_CLUSTER_SIGNOFF)/report.json
set bank_report    $::env(TARGETS_BANK_SIGNOFF)/report.json
set settings_file  $::env(PROJECT_DIR)/flow/dq_cluster/settings.tcl
set spec_file      $::env(PROJECT_DIR)/doc/specification.rst
set table_file     $::env(TARGETS_TABLE)

set slvt_limit        35.0
set utilization_goal  50.0
set utilization_slack 1.0
set channel_limit     12.0
set latency_limit     8
set ir_limit          2.0
set partitions        {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

set rows   {}
set failed 0

proc result {target measured limit ok} {
  global rows failed
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failed
  }
  lappend rows [list $target $measured $limit $verdict]
}

# A check that cannot run gets a failing row of its own
proc attempt {target body} {
  if {[catch {uplevel 1 $body} message]} {
    result $target "not measured: $message" - 0
  }
}

proc open_database {file} {
  if {![file isfile $file]} {
    error "missing database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "no design in $file"
  }
  return $db
}

proc read_report {file} {
  if {![file isfile $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Standard cells are masters of class CORE, ties included. Taps, fill and
# decap (CORE WELLTAP and CORE SPACER), macros and partitions are not counted.
proc vt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  return [list $cells $slvt]
}

proc share_row {target cells slvt} {
  global slvt_limit
  set share [expr {100.0 * $slvt / $cells}]
  result $target [format "%.1f%% (%d of %d)" $share $slvt $cells] "<= $slvt_limit%" \
    [expr {$share <= $slvt_limit}]
}

set cluster_block ""
set bank_block ""
attempt "SLVT share, dq_cluster" {
  set cluster_block [[[open_database $cluster_file] getChip] getBlock]
  lassign [vt_count $cluster_block] cluster_cells cluster_slvt
  share_row "SLVT share, dq_cluster" $cluster_cells $cluster_slvt
}
attempt "SLVT share, dq_bank top" {
  set bank_block [[[open_database $bank_file] getChip] getBlock]
  lassign [vt_count $bank_block] bank_cells bank_slvt
  share_row "SLVT share, dq_bank top" $bank_cells $bank_slvt
}
attempt "SLVT share, whole block" {
  if {![info exists cluster_cells] || ![info exists bank_cells]} {
    error "needs both levels"
  }
  set copies 0
  foreach inst [$bank_block getInsts] {
    if {[[$inst getMaster] getName] eq "dq_cluster"} {
      incr copies
    }
  }
  if {$copies != 4} {
    error "$copies dq_cluster instances in the top, not 4"
  }
  share_row "SLVT share, whole block" \
    [expr {$bank_cells + $copies * $cluster_cells}] [expr {$bank_slvt + $copies * $cluster_slvt}]
}

# ----------------------------------------------------------------------------
# Partition starting utilization
# ----------------------------------------------------------------------------
# The setting sizes the core from the synthesized netlist, so it is measured
# on the floorplan database: standard cells and macros over the core, before
# taps, scan and repair add area.
attempt "starting utilization, setting" {
  source $settings_file
  if {![info exists core_utilization]} {
    error "no core_utilization in $settings_file"
  }
  set setting [expr {100.0 * $core_utilization}]
  result "starting utilization, setting" [format "%.1f%%" $setting] "$utilization_goal%" \
    [expr {abs($setting - $utilization_goal) < 1e-6}]
}
attempt "starting utilization, floorplan" {
  set block [[[open_database $floorplan_file] getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  if {$core_area <= 0} {
    error "empty core in $floorplan_file"
  }
  set measured [expr {100.0 * $area / $core_area}]
  result "starting utilization, floorplan" [format "%.1f%%" $measured] \
    "$utilization_goal +/- $utilization_slack%" [expr {abs($measured - $utilization_goal) <= $utilization_slack}]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# A channel is the gap between two facing edges whose spans overlap. Gaps
# from a partition to a group-buffer macro or to the die edge are listed as
# well, and are not channels between partitions.
proc facing_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$x_overlap > 0 && $y_overlap <= 0} {
    return [expr {max($ay0, $by0) - min($ay1, $by1)}]
  }
  if {$y_overlap > 0 && $x_overlap <= 0} {
    return [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
  }
  return ""
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

attempt "channels between partitions" {
  if {$bank_block eq ""} {
    error "no top database"
  }
  set boxes {}
  foreach name $partitions {
    set inst [$bank_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dq_cluster"} {
      error "no dq_cluster instance $name"
    }
    dict set boxes $name [box_of $inst]
  }

  set channels {}
  foreach first $partitions {
    foreach second [lrange $partitions [expr {[lsearch $partitions $first] + 1}] end] {
      set gap [facing_gap [dict get $boxes $first] [dict get $boxes $second]]
      if {$gap eq ""} continue
      # Only neighbours: no third partition may stand in the channel
      set between 0
      foreach other $partitions {
        if {$other in [list $first $second]} continue
        set to_first  [facing_gap [dict get $boxes $other] [dict get $boxes $first]]
        set to_second [facing_gap [dict get $boxes $other] [dict get $boxes $second]]
        if {$to_first ne "" && $to_second ne "" && $to_first >= 0 && $to_second >= 0 && $to_first < $gap && $to_second < $gap} {
          set between 1
        }
      }
      if {!$between} {
        lappend channels [list "$first-$second" [um $bank_block $gap]]
      }
    }
  }
  if {![llength $channels]} {
    error "no two partitions face each other"
  }
  foreach channel $channels {
    lassign $channel pair width
    result "channel $pair" [format "%.3f um" $width] "<= $channel_limit um" \
      [expr {$width >= 0 && $width <= $channel_limit}]
  }

  set die [$bank_block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set macro_boxes {}
  foreach inst [$bank_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "dq_cluster"} {
      lappend macro_boxes [list [$inst getName] [box_of $inst]]
    }
  }
  foreach name $partitions {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set nearest ""
    foreach macro $macro_boxes {
      lassign $macro macro_name macro_box
      set gap [facing_gap $macro_box [dict get $boxes $name]]
      if {$gap ne "" && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $macro_name $gap]
      }
    }
    set edges [format "W %.2f E %.2f S %.2f N %.2f um" \
                 [um $bank_block [expr {$x0 - [lindex $die_box 0]}]] \
                 [um $bank_block [expr {[lindex $die_box 2] - $x1}]] \
                 [um $bank_block [expr {$y0 - [lindex $die_box 1]}]] \
                 [um $bank_block [expr {[lindex $die_box 3] - $y1}]]]
    if {$nearest ne ""} {
      set edges [format "%s, macro %.2f um" $edges [um $bank_block [lindex $nearest 1]]]
    }
    lappend rows [list "$name to die and macros" $edges - info]
  }
}

# ----------------------------------------------------------------------------
# Rename-to-insert latency
# ----------------------------------------------------------------------------
# The bench of the top's sign-off run measures it on every run that idles.
# Its worst figure is read, so that a run that is never idle fails here.
attempt "idle latency" {
  set report [read_report $bank_report]
  set figure bench_max_idle_latency_cycles
  if {![dict exists $report figures $figure]} {
    error "no $figure in $bank_report"
  }
  set latency [dict get $report figures $figure]
  result "idle latency, rename to insert" "$latency cycles" "<= $latency_limit cycles" \
    [expr {$latency <= $latency_limit}]
}

# ----------------------------------------------------------------------------
# Static IR drop shared between the levels
# ----------------------------------------------------------------------------
proc rail_drops {file} {
  set report [read_report $file]
  if {![dict exists $report checks ir items]} {
    error "no ir check in $file"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> net]} continue
    set text [dict get $item text]
    if {![regexp {^([-0-9.eE+]+) % \(at most [-0-9.eE+]+\)} $text -> value]} {
      error "unparsed ir item $name: $text"
    }
    dict set drops $net $value
  }
  if {![dict size $drops]} {
    error "no drop per rail in $file"
  }
  return $drops
}

attempt "IR drop" {
  set channel [open $spec_file]
  set text [read $channel]
  close $channel
  set text [regsub -all {\s+} $text " "]
  if {[regexp {at most ([0-9.]+)% inside a partition and ([0-9.]+)% in the top} $text -> partition_share top_share]} {
    set split_source "split of the specification"
  } else {
    set partition_share 0.5
    set top_share       1.5
    set split_source    "assumed split, none stated in the specification"
  }
  result "IR split, partition + top" [format "%.2f%% + %.2f%% (%s)" $partition_share $top_share $split_source] \
    "<= $ir_limit%" [expr {$partition_share + $top_share <= $ir_limit + 1e-9}]

  set cluster_drops [rail_drops $cluster_report]
  set bank_drops    [rail_drops $bank_report]
  foreach net [lsort -unique [concat [dict keys $cluster_drops] [dict keys $bank_drops]]] {
    if {![dict exists $cluster_drops $net] || ![dict exists $bank_drops $net]} {
      result "IR drop $net" "measured at one level only" "<= $ir_limit%" 0
      continue
    }
    set partition_drop [dict get $cluster_drops $net]
    set top_drop       [dict get $bank_drops $net]
    set sum [expr {$partition_drop + $top_drop}]
    result "IR drop $net, partition" [format "%.3f%%" $partition_drop] "<= $partition_share%" \
      [expr {$partition_drop <= $partition_share}]
    result "IR drop $net, top" [format "%.3f%%" $top_drop] "<= $top_share%" \
      [expr {$top_drop <= $top_share}]
    result "IR drop $net, sum" [format "%.3f%%" $sum] "<= $ir_limit%" [expr {$sum <= $ir_limit}]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set widths {0 0 0 0}
set header {Target Measured Limit Result}
foreach row [linsert $rows 0 $header] {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set lines {}
foreach row [linsert $rows 0 $header] {
  lappend lines [format "%-*s  %-*s  %-*s  %s" \
                   [lindex $widths 0] [lindex $row 0] [lindex $widths 1] [lindex $row 1] \
                   [lindex $widths 2] [lindex $row 2] [lindex $row 3]]
}
lappend lines "" "inputs: $cluster_file, $bank_file, $floorplan_file, $cluster_report, $bank_report"
lappend lines "targets: $failed failed"

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$failed} {
  exit 1
}
