# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# scan_replace crashes on ASAP7, and odb's swapMaster refuses masters with
# more pins, so each DFFHQNxN is rebuilt as SDFHxN under its own name. Both
# have only QN, so a chain inverts at every stage. SE joins the scan enable
# at once; SI stays open until the chains are stitched after placement.
proc swap_scan_flops {scan_enable {skip_pattern ""}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
    set name [$inst getName]
    if {$skip_pattern ne "" && [string match $skip_pattern $name]} continue

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $new_master ${name}_scan]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# The flops are sorted into columns of column_width um, walked north and south
# in turn, and cut into one chain per scan_in port of equal length.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc order_by_location {flops column_width} {
  set keyed {}
  set column_dbu [ord::microns_to_dbu $column_width]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_dbu}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A scan_out port that the RTL tied low is moved to a net of its own, and the
# tie cell goes once nothing else hangs on it.
# The constant that the RTL put on the port is removed with whatever drove
# it: a tie cell, and any port buffer between the tie and the pin.
proc free_output_net {port net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set new_net [odb::dbNet_create $block $net_name]
  $bterm connect $new_net

  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} break

    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} break
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  return $new_net
}

# Each chain ends on a buffer of its own, so that no flop output net also
# carries a functional port. The buffer starts on its flop's spot and is
# legalized with the rest.
proc stitch_scan_chains {flops scan_inputs scan_outputs buffer_master {column_width 5.0}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set ordered [order_by_location $flops $column_width]
  set chains [llength $scan_inputs]
  set length [expr {int(ceil(double([llength $ordered]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    set output_net [free_output_net [lindex $scan_outputs $chain] scan_chain${chain}_out]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_chain${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
      [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
  }
}
