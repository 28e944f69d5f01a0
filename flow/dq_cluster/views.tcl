# ============================================================================
# views.tcl : partition abstract and one-corner timing model
# ============================================================================

source flow/common/stage.tcl

set corner      $::env(FLOW_CORNER)
set source_name $::env(FLOW_VIEW_SOURCE)
set view_dir    $::env(FLOW_VIEW_DIR)

read_db $stage_dir/$source_name.odb
read_timing_views [list $corner]
apply_cell_restrictions
set_wire_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final views take the routed partition's extracted wires. Views from
# the tree stage let the top build its tree while the partition routes, and
# views from placement, with an ideal clock, let CI synthesize the top.
set ::timing_model_view 1
set ::clock_tree_built [expr {$source_name ne "6_place"}]
read_constraints $::env(FLOW_SDC)
if {$source_name eq "final"} {
  read_spef $stage_dir/final.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model \
  -library_name ${design_name}_$corner \
  -cell_name    $design_name \
  $view_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract does not depend on the corner, so the slow session writes it.
#
# The supply pins are the partition's M6 straps, each one rectangle 211 um
# long. The top's drop analysis draws a block's current at the centre of each
# pin shape, so with whole straps a partition's 39 mA entered the top's grid
# at seven points on one vertical line, and the top read 6.2% of drop there
# (B-RT-D). Each strap is therefore written as abutting pieces of one M7
# strap pitch of the top: the same metal, with the current spread along it
# as the partition's cells draw it. In a drop analysis of B-RT-D with the
# pieces, the partitions were no longer the worst places.
set supply_piece_um 10.8

proc split_supply_pins {lef piece} {
  set in [open $lef r]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin in {VDD VSS} &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set from [expr {$horizontal ? $x1 : $y1}]
      set to   [expr {$horizontal ? $x2 : $y2}]
      set count [expr {max(1, int(ceil(($to - $from) / $piece - 1e-9)))}]
      for {set i 0} {$i < $count} {incr i} {
        set a [expr {$from + $i * $piece}]
        set b [expr {$i == $count - 1 ? $to : $from + ($i + 1) * $piece}]
        if {$horizontal} {
          lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a $y1 $b $y2]
        } else {
          lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 $a $x2 $b]
        }
        incr pieces
      }
      continue
    }
    lappend out $line
  }
  if {$pieces == 0} {
    utl::error FLW 30 "no supply pin shape was found in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "figure supply_pin_pieces $pieces"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  split_supply_pins $view_dir/$design_name.lef $supply_piece_um
}
